// The SECDED decoder as first written, one compare of the syndrome per data bit, kept as the
// reference that the mapped form of cqe_secded_decode is proved equal to (make secded-equiv),
// which also makes a broken copy of it that must be found different.
module secded_decode_reference #(
  parameter int DATA_W = 64,
  parameter int CHECK_W = cqe_secded_pkg::check_width(DATA_W)
) (
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [DATA_W-1:0]  corrected,
  output logic               single_error,
  output logic               double_error
);

  localparam int HAMMING_W = CHECK_W - 1;

  logic [HAMMING_W-1:0] syndrome;
  logic                 parity_error;

  for (genvar check_index = 0; check_index < HAMMING_W; check_index++) begin : g_syndrome
    localparam logic [DATA_W-1:0] MASK =
      DATA_W'(cqe_secded_pkg::check_mask(DATA_W, check_index));
    assign syndrome[check_index] = check[check_index] ^ (^(data & MASK));
  end

  assign parity_error = ^{data, check};

  for (genvar bit_index = 0; bit_index < DATA_W; bit_index++) begin : g_correct
    localparam logic [HAMMING_W-1:0] POSITION =
      HAMMING_W'(cqe_secded_pkg::data_position(bit_index));
    assign corrected[bit_index] = data[bit_index] ^ (parity_error && syndrome == POSITION);
  end

  assign single_error = parity_error;
  assign double_error = !parity_error && syndrome != '0;

endmodule
