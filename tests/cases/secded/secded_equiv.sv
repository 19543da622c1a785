// Both SECDED decoders side by side for every data width from 1 to 64 bits, on shared inputs;
// mismatch[w - 1] is set where they differ at width w. The reference module is named by the
// REFERENCE macro, so that a broken copy can be checked the same way.
`ifndef REFERENCE
`define REFERENCE secded_decode_reference
`endif
module secded_equiv (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] mismatch
);

  for (genvar w = 1; w <= 64; w++) begin : g_width
    localparam int CHECK_W = cqe_secded_pkg::check_width(w);
    logic [w-1:0] corrected_mapped;
    logic [w-1:0] corrected_reference;
    logic         single_mapped;
    logic         single_reference;
    logic         double_mapped;
    logic         double_reference;

    cqe_secded_decode #(.DATA_W(w)) mapped (
      .data         (data[w-1:0]),
      .check        (check[CHECK_W-1:0]),
      .corrected    (corrected_mapped),
      .single_error (single_mapped),
      .double_error (double_mapped)
    );

    `REFERENCE #(.DATA_W(w)) reference (
      .data         (data[w-1:0]),
      .check        (check[CHECK_W-1:0]),
      .corrected    (corrected_reference),
      .single_error (single_reference),
      .double_error (double_reference)
    );

    assign mismatch[w-1] = corrected_mapped != corrected_reference || single_mapped != single_reference
                        || double_mapped != double_reference;
  end

endmodule
