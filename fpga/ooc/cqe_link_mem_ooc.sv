// Top level for timing the link's memory-clock part alone: the receiver, with its lane FIFO
// write sides on the two side clocks, and the return link. The lane receivers and the capture
// PHYs stay outside, so symbols, locks and clock-lost flags are ports. Out of context the
// return link's DDR output cells cannot sit in I/O cells, so the flow maps them to flops
// (fpga/ooc/oddr_flops.v).
module cqe_link_mem_ooc (
  input  logic                                  clk_mem,
  input  logic                                  rst_mem_n,
  input  logic                                  rst_hold_n,
  input  logic                                  side_clk_left,
  input  logic                                  side_clk_right,
  input  logic [1:0]                            side_rst_n,
  input  logic [cqe_pkg::NUM_LANES-1:0]         symbol_valid,
  input  logic [cqe_pkg::NUM_LANES-1:0][9:0]    symbol,
  input  logic [cqe_pkg::NUM_LANES-1:0]         lane_locked,
  input  logic [1:0]                            clock_lost,
  input  logic                                  clk_engine,
  input  logic                                  rst_engine_n,
  output logic                                  rst_link_n,
  output logic                                  record_valid,
  input  logic                                  record_ready,
  output cqe_pkg::record_t                      record,
  output cqe_pkg::link_status_t                 status,
  output logic                                  return_clk,
  output logic [1:0]                            return_data
);

  logic        running;
  logic [31:0] acknowledge;
  logic [31:0] limit;

  cqe_link_receiver #(.LANES(cqe_pkg::NUM_LANES)) receiver (
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .rst_hold_n   (rst_hold_n),
    .rst_link_n   (rst_link_n),
    .side_clk     ({side_clk_right, side_clk_left}),
    .side_rst_n   (side_rst_n),
    .symbol_valid (symbol_valid),
    .symbol       (symbol),
    .lane_locked  (lane_locked),
    .clock_lost   (clock_lost),
    .clk_engine   (clk_engine),
    .rst_engine_n (rst_engine_n),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record       (record),
    .running      (running),
    .acknowledge  (acknowledge),
    .limit        (limit),
    .status       (status)
  );

  cqe_link_tx tx (
    .clk         (clk_mem),
    .rst_n       (rst_link_n),
    .running     (running),
    .acknowledge (acknowledge),
    .limit       (limit),
    .return_clk  (return_clk),
    .return_data (return_data)
  );

endmodule
