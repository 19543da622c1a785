module cqe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // The stages hold the reset active high and rst_n is their inverse. The ECP5 mapping takes
  // only active-high flop resets, so an active-low last stage would be inverted once in a LUT
  // that every reset load then waits behind; this way the two inversions cancel and the reset
  // net runs from the last stage straight to the flop reset inputs.
  (* async_reg = "true" *)
  logic [2:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n)
      stage <= '1;
    else
      stage <= {stage[1:0], 1'b0};
  end

  assign rst_n = !stage[2];

endmodule
