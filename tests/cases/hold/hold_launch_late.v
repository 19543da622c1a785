module hold_case (input wire clk_in, input wire d, output wire q);
  wire [10:0] chain;

  // clock delayed through ten lut4 cells
  assign chain[0] = clk_in;
  genvar i;
  generate for (i = 0; i < 10; i = i + 1) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'haaaa)) delay (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
  end endgenerate

  reg launch;
  reg capture;

  always @(posedge chain[10]) launch <= d;
  always @(posedge clk_in) capture <= launch;

  assign q = capture;
endmodule
