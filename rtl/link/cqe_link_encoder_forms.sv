module cqe_link_encoder_forms (
  input  logic [5:0] six_minus,
  input  logic       six_balanced,
  input  logic       six_flip,
  input  logic       k28,
  input  logic       alternate_low,
  input  logic       alternate_high,
  input  logic [2:0] high,
  input  logic       control,
  input  logic       disparity_in,
  output logic [9:0] code,
  output logic       disparity_out
);

  logic [5:0] six;
  logic       middle;
  logic       use_alternate;
  logic [3:0] four_minus;

  assign six = (disparity_in && six_flip) ? ~six_minus : six_minus;
  assign middle = six_balanced ? disparity_in : !disparity_in;
  assign use_alternate = control || (!middle && alternate_low) || (middle && alternate_high);

  always_comb begin
    case (high)
      3'd0: four_minus = 4'b1011;
      3'd1: four_minus = 4'b1001;
      3'd2: four_minus = 4'b0101;
      3'd3: four_minus = 4'b1100;
      3'd4: four_minus = 4'b1101;
      3'd5: four_minus = 4'b1010;
      3'd6: four_minus = 4'b0110;
      default: four_minus = use_alternate ? 4'b0111 : 4'b1110;
    endcase
  end

  localparam logic [7:0] FOUR_UNBALANCED = 8'b1001_0001;

  logic [3:0] four;
  logic       four_balanced;

  assign four_balanced = !FOUR_UNBALANCED[high];

  // K28 after a positive disparity is the whole negative form complemented
  always_comb begin
    if (k28 && !middle)
      four = (four_balanced && high != 3'd3) ? ~four_minus : four_minus;
    else
      four = (middle && (!four_balanced || high == 3'd3)) ? ~four_minus : four_minus;
  end

  assign disparity_out = four_balanced ? middle : !middle;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++)
      code[bit_index] = six[5 - bit_index];
    for (int bit_index = 0; bit_index < 4; bit_index++)
      code[6 + bit_index] = four[3 - bit_index];
  end

endmodule
