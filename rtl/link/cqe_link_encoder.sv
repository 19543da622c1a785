module cqe_link_encoder (
  input  logic [7:0] data,
  input  logic       control,
  input  logic       disparity_in,
  output logic [9:0] code,
  output logic       disparity_out
);

  logic [5:0] six_minus;
  logic       six_balanced;
  logic       six_flip;
  logic       k28;
  logic       alternate_low;
  logic       alternate_high;
  logic [2:0] high;

  cqe_link_encoder_tables tables (
    .data           (data),
    .control        (control),
    .six_minus      (six_minus),
    .six_balanced   (six_balanced),
    .six_flip       (six_flip),
    .k28            (k28),
    .alternate_low  (alternate_low),
    .alternate_high (alternate_high),
    .high           (high)
  );

  cqe_link_encoder_forms forms (
    .six_minus      (six_minus),
    .six_balanced   (six_balanced),
    .six_flip       (six_flip),
    .k28            (k28),
    .alternate_low  (alternate_low),
    .alternate_high (alternate_high),
    .high           (high),
    .control        (control),
    .disparity_in   (disparity_in),
    .code           (code),
    .disparity_out  (disparity_out)
  );

endmodule
