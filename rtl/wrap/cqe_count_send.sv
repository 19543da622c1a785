module cqe_count_send #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] target,
  output logic [WIDTH-1:0] gray
);

  // the sent value follows the target one step per cycle, so the receiver can
  // never sample a Gray word that is more than one bit from a true value
  logic [WIDTH-1:0] sent;
  logic [WIDTH-1:0] sent_after;
  logic             behind;

  // The step is taken from a register holding sent + 1, so the compare only drives the
  // enables. The compare is kept as two-bit pieces because the mapper otherwise folds it
  // into the Gray logic and deepens it.
  localparam int PAIRS = (WIDTH + 1) / 2;

  logic [2*PAIRS-1:0] sent_wide;
  logic [2*PAIRS-1:0] target_wide;
  (* keep *) logic [PAIRS-1:0] pair_differs;

  assign sent_wide = (2*PAIRS)'(sent);
  assign target_wide = (2*PAIRS)'(target);

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign pair_differs[pair] = sent_wide[2*pair +: 2] != target_wide[2*pair +: 2];
  end

  assign behind = |pair_differs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
      sent_after <= WIDTH'(1);
      gray <= '0;
    end else begin
      if (behind) begin
        sent <= sent_after;
        sent_after <= sent_after + 1'b1;
      end
      gray <= sent ^ (sent >> 1);
    end
  end

`ifndef SYNTHESIS
  logic [WIDTH-1:0] gray_previous;
  logic             checking;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_previous <= '0;
      checking <= 1'b0;
    end else begin
      gray_previous <= gray;
      checking <= 1'b1;
      if (checking && $countones(gray ^ gray_previous) > 1)
        $error("gray crossing %m changed %0d bits in one cycle",
               $countones(gray ^ gray_previous));
    end
  end
`endif

endmodule
