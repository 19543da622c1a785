// Check case for fpga/reset_polarity.py: active-low asynchronous resets that cross kept module
// boundaries (an inverter on each side, two leaves that get a copy of the source flop each),
// a reset made from two resets (not an inverter) and a flop without reset. tb.v drives it and
// the rewritten netlist with the same stimulus.
module rp_leaf (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [3:0] d,
  output reg  [7:0] q
);
  always @(posedge clk or negedge rst_n)
    if (!rst_n) q <= 8'b10100110;
    else        q <= {q[6:0], q[7]} ^ {d, ~d};
endmodule

module rp_case (
  input  wire       clk,
  input  wire       async_rst_n,
  input  wire       other_rst_n,
  input  wire [3:0] d,
  output wire [35:0] q
);
  reg [1:0] stage;
  wire      rst_n;

  always @(posedge clk or negedge async_rst_n)
    if (!async_rst_n) stage <= 2'b11;
    else              stage <= {stage[0], 1'b0};

  assign rst_n = !stage[1];

  rp_leaf leaf_a (.clk(clk), .rst_n(rst_n), .d(d), .q(q[7:0]));
  rp_leaf leaf_b (.clk(clk), .rst_n(rst_n & other_rst_n), .d(~d), .q(q[15:8]));
  rp_leaf leaf_c (.clk(clk), .rst_n(rst_n), .d(d ^ 4'b0101), .q(q[23:16]));

  reg [3:0] plain;
  always @(posedge clk) plain <= d + plain;
  assign q[27:24] = plain;

  reg [7:0] direct;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) direct <= 8'b01100011;
    else        direct <= direct + {d, d};
  assign q[35:28] = direct;
endmodule
