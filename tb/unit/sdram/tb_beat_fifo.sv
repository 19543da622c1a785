`timescale 1ps/1ps

module tb_beat_fifo #(
  parameter int SEED  = 1,
  parameter int WORDS = 4000
);

  localparam int WIDTH      = 128;
  localparam int DEPTH_LOG2 = 9;

  logic clk_write = 1'b0;
  logic clk_read  = 1'b0;
  logic rst_write_n = 1'b0;
  logic rst_read_n  = 1'b0;

  always #10000 clk_write = !clk_write;
  always #4000  clk_read  = !clk_read;

  logic              write_valid;
  logic              write_ready;
  logic [WIDTH-1:0]  write_data;
  logic              read_valid;
  logic              read_ready;
  logic [WIDTH-1:0]  read_data;
  logic [15:0]       single_count;
  logic [15:0]       double_count;

  cqe_async_fifo #(
    .WIDTH           (WIDTH),
    .DEPTH_LOG2      (DEPTH_LOG2),
    .ECC             (1),
    .MEMORY          ("ebr"),
    .OUTPUT_REGISTER (1)
  ) fifo (
    .write_clk    (clk_write),
    .write_rst_n  (rst_write_n),
    .write_valid  (write_valid),
    .write_ready  (write_ready),
    .write_data   (write_data),
    .write_count  (),
    .read_clk     (clk_read),
    .read_rst_n   (rst_read_n),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_data    (read_data),
    .read_count   (),
    .single_count (single_count),
    .double_count (double_count)
  );

  function automatic logic [WIDTH-1:0] word_of(input int index);
    return {32'(index) ^ 32'h5a5a_0f0f, 32'(index * 7), ~32'(index), 32'(index)};
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, message);
  endtask

  // writer, with gaps
  int written = 0;

  always @(posedge clk_write) begin
    if (write_valid && write_ready) written <= written + 1;
  end

  always @(negedge clk_write) begin
    write_valid <= rst_write_n && written < WORDS && ($urandom_range(0, 3) != 0 || written > WORDS / 2);
    write_data  <= word_of(written);
  end

  // Every fifth word is stored with one bit flipped and every tenth with two bits of one code
  // word, so that the output register holds a bad word for as long as the reader stalls. Each
  // must be counted once, and single errors corrected. The last word has one flipped bit too,
  // because a count made at the wrong stage would show only there, with no word behind it.
  function automatic int error_bits(input int index);
    return index % 10 == 0 ? 2 : index % 5 == 0 || index == WORDS - 1 ? 1 : 0;
  endfunction

  logic [WIDTH + 15:0] flipped;

  always @(negedge clk_write) begin
    release fifo.g_registered.memory.store_in;
    #1;
    if (write_valid && write_ready && error_bits(written) > 0) begin
      flipped = fifo.g_registered.memory.store_in;
      flipped[(written * 13) % (WIDTH + 16)] = !flipped[(written * 13) % (WIDTH + 16)];
      if (error_bits(written) == 2)
        flipped[((written * 13) % (WIDTH + 16)) ^ 1] = !flipped[((written * 13) % (WIDTH + 16)) ^ 1];
      force fifo.g_registered.memory.store_in = flipped;
    end
  end

  // reader, with stalls in the first half and none in the second
  int taken = 0;
  int singles = 0;
  int doubles = 0;

  always @(negedge clk_read) read_ready <= taken < WORDS / 2 ? $urandom_range(0, 2) != 0 : 1'b1;

  always @(posedge clk_read) begin
    if (read_valid && read_ready) begin
      if (error_bits(taken) < 2 && read_data !== word_of(taken))
        fail($sformatf("word %0d read as %h", taken, read_data));
      if (error_bits(taken) == 1) singles++;
      if (error_bits(taken) == 2) doubles++;
      taken <= taken + 1;
    end
  end

  initial begin
    void'($urandom(SEED));
    write_valid = 1'b0;
    read_ready = 1'b0;
    repeat (5) @(posedge clk_write);
    rst_write_n = 1'b1;
    rst_read_n = 1'b1;
    fork
      begin
        wait (taken == WORDS);
        repeat (10) @(posedge clk_read);
      end
      begin
        repeat (WORDS * 20) @(posedge clk_read);
        fail($sformatf("time-out with %0d of %0d words read", taken, WORDS));
      end
    join_any
    if (single_count != 16'(singles))
      fail($sformatf("single errors counted %0d, injected %0d", single_count, singles));
    if (double_count != 16'(doubles))
      fail($sformatf("double errors counted %0d, injected %0d", double_count, doubles));
    if (taken != WORDS)
      fail($sformatf("%0d words read, %0d written", taken, WORDS));
    $display("fifo: %0d words, %0d single and %0d double errors injected and counted %0d, %0d",
             taken, singles, doubles, single_count, double_count);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
