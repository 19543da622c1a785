`timescale 1ps/1ps
module tb_link_record_fifo;

  localparam int RECORDS = 4000;
  localparam int TRIGGERS = 4;
  localparam int DELAYS = 4;
  localparam int LENGTHS = 3;

  // clocks
  logic clk_mem = 1'b0;
  logic clk_engine = 1'b0;

  always #4000 clk_mem = ~clk_mem;
  initial begin
    #1700;
    forever #10000 clk_engine = ~clk_engine;
  end

  // resets: the hold reset once at the start, the engine reset from a
  // register on the engine clock as in the top level, or at mid-cycle
  logic rst_hold_n = 1'b0;
  logic soft_engine = 1'b1;
  logic engine_register_n = 1'b0;
  logic engine_async = 1'b0;
  logic rst_engine_n;

  always_ff @(posedge clk_engine)
    engine_register_n <= !soft_engine;

  assign rst_engine_n = engine_register_n && !engine_async;

  initial begin
    repeat (4) @(posedge clk_mem);
    rst_hold_n <= 1'b1;
    repeat (3) @(posedge clk_engine);
    soft_engine <= 1'b0;
  end

  // device under test
  logic         write_enable = 1'b0;
  logic [8:0]   write_address = '0;
  logic [127:0] write_data = '0;
  logic [9:0]   committed = '0;
  logic [9:0]   read_count;
  logic         record_valid;
  logic         record_ready;
  cqe_pkg::record_t record;
  logic [15:0]  ecc_single;
  logic [15:0]  ecc_double;

  cqe_link_record_fifo fifo (
    .clk_mem       (clk_mem),
    .rst_hold_n    (rst_hold_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .committed     (committed),
    .read_count    (read_count),
    .clk_engine    (clk_engine),
    .rst_engine_n  (rst_engine_n),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record        (record),
    .ecc_single    (ecc_single),
    .ecc_double    (ecc_double)
  );

  function automatic logic [127:0] record_bits(input int number);
    return {32'(number) ^ 32'h5A5A5A5A, 32'(number) * 32'h9E3779B1, ~32'(number), 32'(number)};
  endfunction

  // memory side: records written one per cycle within the credit and
  // committed in groups of one to seven
  int written = 0;
  int pending = 0;

  always @(posedge clk_mem) begin
    write_enable <= 1'b0;
    if (rst_hold_n && written < RECORDS && 10'(written) - read_count < 10'd511
        && $urandom_range(3, 0) != 0) begin
      write_enable <= 1'b1;
      write_address <= 9'(written);
      write_data <= record_bits(written);
      written++;
      pending++;
    end
    if (pending != 0 && ($urandom_range(7, 0) == 0 || pending >= 7 || written == RECORDS)) begin
      committed <= 10'(written);
      pending = 0;
    end
  end

  // engine side consumer, ready while in reset like the dispatch skid buffer
  logic ready_draw;

  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n)
      ready_draw <= 1'b1;
    else
      ready_draw <= $urandom_range(3, 0) != 0;
  end

  assign record_ready = ready_draw;

  // every handshake must carry the next record; a handshake seen while the
  // consumer is in reset is a loss because nothing takes the record
  int expected = 0;
  int errors = 0;
  int handshakes = 0;

  always @(posedge clk_engine) begin
    if (record_valid && record_ready) begin
      handshakes++;
      if (!rst_engine_n) begin
        errors++;
        if (errors < 10)
          $display("[%0t] record %0d popped during the engine reset", $time, record[31:0]);
      end else if (record !== record_bits(expected)) begin
        errors++;
        if (errors < 10)
          $display("[%0t] record %0d taken, %0d expected", $time, record[31:0], expected);
        if (record[31:0] > 32'(expected))
          expected = int'(record[31:0]) + 1;
      end else begin
        expected++;
      end
    end
  end

  // sweep: the engine reset is asserted a chosen number of cycles after each
  // step of one record's way out (fetch from the memory, output buffer load,
  // valid, handshake) and held for one to three cycles
  int trials = 0;
  int async_trials = 0;

  task automatic wait_trigger(input int trigger);
    case (trigger)
      0: do @(posedge clk_engine); while (!fifo.fetch);
      1: do @(posedge clk_engine); while (!fifo.in_flight);
      2: do @(posedge clk_engine); while (!(record_valid && !record_ready));
      default: do @(posedge clk_engine); while (!(record_valid && record_ready));
    endcase
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    wait (soft_engine == 1'b0);
    repeat (20) @(posedge clk_engine);
    for (int trigger = 0; trigger < TRIGGERS; trigger++)
      for (int delay = 0; delay < DELAYS; delay++)
        for (int length = 1; length <= LENGTHS; length++) begin
          wait_trigger(trigger);
          // soft_engine set before edge n makes the reset register assert at edge n + 1
          repeat (delay) @(posedge clk_engine);
          soft_engine <= 1'b1;
          @(posedge clk_engine);
          repeat (length) @(posedge clk_engine);
          soft_engine <= 1'b0;
          repeat ($urandom_range(12, 2)) @(posedge clk_engine);
          trials++;
        end
    // the same steps with the reset asserted between two edges
    for (int trigger = 0; trigger < TRIGGERS; trigger++)
      for (int delay = 0; delay < DELAYS; delay++) begin
        wait_trigger(trigger);
        repeat (delay) @(posedge clk_engine);
        #($urandom_range(19000, 1000));
        engine_async = 1'b1;
        repeat ($urandom_range(3, 1)) @(posedge clk_engine);
        engine_async <= 1'b0;
        repeat ($urandom_range(12, 2)) @(posedge clk_engine);
        async_trials++;
      end
  end

  // end of test
  initial begin
    int failures;
    failures = 0;
    fork
      wait (expected >= RECORDS);
      #2_000_000_000;
    join_any
    repeat (50) @(posedge clk_engine);
    $display("records %0d, next expected %0d, handshakes %0d, errors %0d", RECORDS, expected,
             handshakes, errors);
    $display("trials %0d synchronous, %0d between edges", trials, async_trials);
    if (expected != RECORDS) failures++;
    if (handshakes != RECORDS) failures++;
    if (errors != 0) failures++;
    if (trials != TRIGGERS * DELAYS * LENGTHS || async_trials != TRIGGERS * DELAYS) failures++;
    if (read_count != 10'(RECORDS)) failures++;
    if (record_valid) failures++;
    if (failures == 0)
      $display("PASS record fifo engine reset sweep");
    else
      $display("FAIL record fifo engine reset sweep: %0d checks", failures);
    $finish;
  end

endmodule
