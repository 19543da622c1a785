module cqe_link_encoder_tables (
  input  logic [7:0] data,
  input  logic       control,
  output logic [5:0] six_minus,
  output logic       six_balanced,
  output logic       six_flip,
  output logic       k28,
  output logic       alternate_low,
  output logic       alternate_high,
  output logic [2:0] high
);

  logic [4:0] low;

  assign low = data[4:0];
  assign high = data[7:5];

  // negative forms in transmission order, 'a' and 'f' in the top bit
  always_comb begin
    case (low)
      5'd0:  six_minus = 6'b100111;
      5'd1:  six_minus = 6'b011101;
      5'd2:  six_minus = 6'b101101;
      5'd3:  six_minus = 6'b110001;
      5'd4:  six_minus = 6'b110101;
      5'd5:  six_minus = 6'b101001;
      5'd6:  six_minus = 6'b011001;
      5'd7:  six_minus = 6'b111000;
      5'd8:  six_minus = 6'b111001;
      5'd9:  six_minus = 6'b100101;
      5'd10: six_minus = 6'b010101;
      5'd11: six_minus = 6'b110100;
      5'd12: six_minus = 6'b001101;
      5'd13: six_minus = 6'b101100;
      5'd14: six_minus = 6'b011100;
      5'd15: six_minus = 6'b010111;
      5'd16: six_minus = 6'b011011;
      5'd17: six_minus = 6'b100011;
      5'd18: six_minus = 6'b010011;
      5'd19: six_minus = 6'b110010;
      5'd20: six_minus = 6'b001011;
      5'd21: six_minus = 6'b101010;
      5'd22: six_minus = 6'b011010;
      5'd23: six_minus = 6'b111010;
      5'd24: six_minus = 6'b110011;
      5'd25: six_minus = 6'b100110;
      5'd26: six_minus = 6'b010110;
      5'd27: six_minus = 6'b110110;
      5'd28: six_minus = control ? 6'b001111 : 6'b001110;
      5'd29: six_minus = 6'b101110;
      5'd30: six_minus = 6'b011110;
      default: six_minus = 6'b101011;
    endcase
  end

  localparam logic [31:0] SIX_UNBALANCED = 32'hE981_8117;

  // balance is taken from the input value, not from the table output, so
  // that the disparity terms do not wait for the table
  assign k28 = control && low == 5'd28;
  assign six_balanced = !SIX_UNBALANCED[low] && !k28;
  assign six_flip = !six_balanced || low == 5'd7;

  // x.7 takes the alternate form where the primary one would make a run of five
  assign alternate_low = low == 5'd17 || low == 5'd18 || low == 5'd20;
  assign alternate_high = low == 5'd11 || low == 5'd13 || low == 5'd14;

endmodule
