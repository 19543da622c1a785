module cqe_link_record_fifo (
  input  logic                  clk_mem,
  input  logic                  rst_hold_n,
  input  logic                  write_enable,
  input  logic [8:0]            write_address,
  input  logic [127:0]          write_data,
  input  logic [9:0]            committed,
  output logic [9:0]            read_count,
  input  logic                  clk_engine,
  input  logic                  rst_engine_n,
  output logic                  record_valid,
  input  logic                  record_ready,
  output cqe_pkg::record_t      record,
  output logic [15:0]           ecc_single,
  output logic [15:0]           ecc_double
);

  // the engine side keeps its pointers through an engine reset, so only a
  // full reset moves them
  logic rst_engine_hold_n;

  cqe_reset_sync engine_hold_reset (
    .clk         (clk_engine),
    .async_rst_n (rst_hold_n),
    .rst_n       (rst_engine_hold_n)
  );

  // write stage
  // The SECDED check bits of each 64-bit half are formed over two cycles: the parity of each
  // 16-bit part is registered here with the record, and the parts are folded as the word goes
  // into the memory. In one cycle the encoder took five LUT levels ahead of the block RAM. The
  // commit count is registered with the record, so a commit never passes its last write.
  localparam int HALVES = 2;
  localparam int PARTS = 4;
  localparam int CHECK_W = cqe_secded_pkg::check_width(64);

  function automatic logic [63:0] code_mask(input int check_index);
    if (check_index == CHECK_W - 1)
      return cqe_secded_pkg::parity_mask(64);
    return cqe_secded_pkg::check_mask(64, check_index);
  endfunction

  logic                                           stage_enable;
  logic [8:0]                                     stage_address;
  logic [127:0]                                   stage_data;
  logic [9:0]                                     stage_committed;
  logic [HALVES-1:0][CHECK_W-1:0][PARTS-1:0]      part_parity;
  logic [HALVES-1:0][CHECK_W-1:0][PARTS-1:0]      stage_parity;
  logic [HALVES-1:0][CHECK_W-1:0]                 stage_check;

  for (genvar half = 0; half < HALVES; half++) begin : g_half
    for (genvar check_index = 0; check_index < CHECK_W; check_index++) begin : g_check
      localparam logic [63:0] MASK = code_mask(check_index);
      for (genvar part = 0; part < PARTS; part++) begin : g_part
        assign part_parity[half][check_index][part] =
          ^(write_data[64*half + 16*part +: 16] & MASK[16*part +: 16]);
      end
      assign stage_check[half][check_index] = ^stage_parity[half][check_index];
    end
  end

  always_ff @(posedge clk_mem or negedge rst_hold_n) begin
    if (!rst_hold_n) begin
      stage_enable <= 1'b0;
      stage_committed <= '0;
    end else begin
      stage_enable <= write_enable;
      stage_committed <= committed;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (write_enable) begin
      stage_address <= write_address;
      stage_data <= write_data;
      stage_parity <= part_parity;
    end
  end

  // commit pointer to the engine
  logic [9:0] commit_gray;
  logic [9:0] commit_at_engine;

  cqe_count_send #(.WIDTH(10)) commit_send (
    .clk    (clk_mem),
    .rst_n  (rst_hold_n),
    .target (stage_committed),
    .gray   (commit_gray)
  );

  cqe_count_receive #(.WIDTH(10)) commit_receive (
    .clk   (clk_engine),
    .rst_n (rst_engine_hold_n),
    .gray  (commit_gray),
    .count (commit_at_engine)
  );

  // read pointer back for the credit limit
  logic [9:0] pop_pointer;
  logic [9:0] pop_gray;

  cqe_count_send #(.WIDTH(10)) read_send (
    .clk    (clk_engine),
    .rst_n  (rst_engine_hold_n),
    .target (pop_pointer),
    .gray   (pop_gray)
  );

  cqe_count_receive #(.WIDTH(10), .SPLIT(1'b1)) read_receive (
    .clk   (clk_mem),
    .rst_n (rst_hold_n),
    .gray  (pop_gray),
    .count (read_count)
  );

  // record memory, coded outside the wrapper because of the write stage
  logic                     fetch;
  logic [9:0]               fetch_pointer;
  logic [127:0]             fetched;
  logic [HALVES*72-1:0]     stored;
  logic [HALVES-1:0]        half_single;
  logic [HALVES-1:0]        half_double;

  cqe_mem_dual #(.DEPTH(512), .WIDTH(HALVES * 72), .ECC(0)) record_memory (
    .write_clk     (clk_mem),
    .write_rst_n   (rst_hold_n),
    .write_enable  (stage_enable),
    .write_address (stage_address),
    .write_data    ({stage_check, stage_data}),
    .read_clk      (clk_engine),
    .read_rst_n    (rst_engine_hold_n),
    .read_enable   (fetch),
    .read_address  (fetch_pointer[8:0]),
    .read_data     (stored),
    .read_single   (),
    .read_double   (),
    .single_count  (),
    .double_count  (),
    .count_clear   (1'b0)
  );

  for (genvar half = 0; half < HALVES; half++) begin : g_decode
    cqe_secded_decode #(.DATA_W(64)) decode (
      .data         (stored[64*half +: 64]),
      .check        (stored[128 + CHECK_W*half +: CHECK_W]),
      .corrected    (fetched[64*half +: 64]),
      .single_error (half_single[half]),
      .double_error (half_double[half])
    );
  end

  // two-entry output buffer covers the read latency
  logic                  engine_run;
  logic                  in_flight;
  logic [1:0]            held;
  logic                  head;
  logic [1:0][127:0]     entry;
  logic [1:0]            entry_uncorrectable;
  logic                  discard;
  logic                  pop;
  logic [1:0]            occupied;

  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n)
      engine_run <= 1'b0;
    else
      engine_run <= 1'b1;
  end

  // a record with a double error is never dispatched, and it is popped like a taken one
  assign record_valid = engine_run && held != 2'd0 && !entry_uncorrectable[head];
  assign discard = engine_run && held != 2'd0 && entry_uncorrectable[head];
  assign record = entry[head];
  assign pop = record_valid && record_ready || discard;
  assign occupied = held + 2'(in_flight) - 2'(pop);
  assign fetch = commit_at_engine != fetch_pointer && occupied < 2'd2;

  always_ff @(posedge clk_engine or negedge rst_engine_hold_n) begin
    if (!rst_engine_hold_n) begin
      fetch_pointer <= '0;
      pop_pointer <= '0;
      in_flight <= 1'b0;
      held <= '0;
      head <= 1'b0;
      entry_uncorrectable <= '0;
    end else begin
      if (in_flight)
        entry_uncorrectable[head ^ held[0]] <= |half_double;
      in_flight <= fetch;
      if (fetch)
        fetch_pointer <= fetch_pointer + 10'd1;
      if (pop) begin
        pop_pointer <= pop_pointer + 10'd1;
        head <= !head;
      end
      held <= held + 2'(in_flight) - 2'(pop);
    end
  end

  always_ff @(posedge clk_engine) begin
    if (in_flight)
      entry[head ^ held[0]] <= fetched;
  end

  // error counters, a cycle behind the flags as in the memory wrapper
  logic single_seen;
  logic double_seen;

  always_ff @(posedge clk_engine or negedge rst_engine_hold_n) begin
    if (!rst_engine_hold_n) begin
      single_seen <= 1'b0;
      double_seen <= 1'b0;
      ecc_single <= '0;
      ecc_double <= '0;
    end else begin
      single_seen <= in_flight && |half_single;
      double_seen <= in_flight && |half_double;
      if (single_seen && ecc_single != 16'hffff)
        ecc_single <= ecc_single + 16'd1;
      if (double_seen && ecc_double != 16'hffff)
        ecc_double <= ecc_double + 16'd1;
    end
  end

endmodule
