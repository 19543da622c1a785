module cqe_link (
  input  logic                  link_left_clk,
  input  logic [9:0]            link_left_data,
  input  logic                  link_right_clk,
  input  logic [9:0]            link_right_data,
  output logic                  return_clk,
  output logic [1:0]            return_data,
  input  logic                  clk_mem,
  input  logic                  rst_mem_n,
  input  logic                  rst_hold_n,
  input  logic                  soft_reset_left,
  input  logic                  soft_reset_right,
  input  logic                  clk_engine,
  input  logic                  rst_engine_n,
  output logic                  record_valid,
  input  logic                  record_ready,
  output cqe_pkg::record_t      record,
  output cqe_pkg::link_status_t status
);

  localparam int LANES = cqe_pkg::NUM_LANES;
  localparam int HALF = cqe_pkg::LANES_PER_SIDE;

  logic rst_link_n;

  // capture, one phy per side
  logic [1:0]                   side_clk;
  logic [1:0]                   side_rst_n;
  logic [1:0][HALF-1:0][3:0]    side_bits;
  logic [1:0]                   side_ready;
  logic [1:0]                   clock_lost;
  logic [1:0]                   soft_reset;
  logic [1:0]                   link_clk;
  logic [1:0][HALF-1:0]         link_data;

  assign soft_reset = {soft_reset_right, soft_reset_left};
  assign link_clk = {link_right_clk, link_left_clk};
  assign link_data = {link_right_data, link_left_data};

  for (genvar side = 0; side < 2; side++) begin : g_side
    cqe_link_phy #(.LANES(HALF)) phy (
      .clk_mem    (clk_mem),
      .rst_mem_n  (rst_link_n),
      .soft_reset (soft_reset[side]),
      .link_clk   (link_clk[side]),
      .link_data  (link_data[side]),
      .sclk       (side_clk[side]),
      .sclk_rst_n (side_rst_n[side]),
      .lane_bits  (side_bits[side]),
      .ready      (side_ready[side]),
      .clock_lost (clock_lost[side])
    );
  end

  logic unused_side_ready;
  assign unused_side_ready = ^side_ready;

  // gearing, word lock and decode per lane
  logic [LANES-1:0]       symbol_valid;
  logic [LANES-1:0][9:0]  symbol;
  logic [LANES-1:0]       lane_locked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cqe_link_lane lane_receiver (
      .clk          (side_clk[lane / HALF]),
      .rst_n        (side_rst_n[lane / HALF]),
      .bits         (side_bits[lane / HALF][lane % HALF]),
      .symbol_valid (symbol_valid[lane]),
      .symbol       (symbol[lane]),
      .locked       (lane_locked[lane])
    );
  end

  // memory domain
  logic        running;
  logic [31:0] acknowledge;
  logic [31:0] limit;

  cqe_link_receiver #(.LANES(LANES)) receiver (
    .clk_mem      (clk_mem),
    .rst_mem_n    (rst_mem_n),
    .rst_hold_n   (rst_hold_n),
    .rst_link_n   (rst_link_n),
    .side_clk     (side_clk),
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

  // return link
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
