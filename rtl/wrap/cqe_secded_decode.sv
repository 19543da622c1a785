module cqe_secded_decode #(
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

  // A bit is corrected when the parity fails and the syndrome is its position. The compare is
  // split into 4-bit pieces of {parity_error, syndrome}, each decoded once into kept flags, one
  // for every value that some bit's position takes, which all bits share, so that a bit's
  // correction is one lookup of its flags and its data bit behind the parity tree; the mapper otherwise chains each bit's compare into the parity tree
  // and reached ten LUT levels from a block RAM output (run record *Units out of context on
  // the final RTL*).
  localparam int KEY_W = HAMMING_W + 1;
  localparam int PIECES = (KEY_W + 3) / 4;

  function automatic logic [15:0] used_values(input int piece);
    logic [15:0] used;
    logic [4*PIECES-1:0] target;
    used = '0;
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      target = (4*PIECES)'({1'b1, HAMMING_W'(cqe_secded_pkg::data_position(bit_index))});
      used[target[4*piece +: 4]] = 1'b1;
    end
    return used;
  endfunction

  logic [4*PIECES-1:0] key;
  (* keep *) logic [PIECES-1:0][15:0] piece_equal;

  assign key = (4*PIECES)'({parity_error, syndrome});

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
    localparam logic [15:0] USED = used_values(piece);
    for (genvar value = 0; value < 16; value++) begin : g_value
      if (USED[value]) begin : g_used
        assign piece_equal[piece][value] = key[4*piece +: 4] == 4'(value);
      end else begin : g_unused
        assign piece_equal[piece][value] = 1'b0;
      end
    end
  end

  for (genvar bit_index = 0; bit_index < DATA_W; bit_index++) begin : g_correct
    localparam logic [4*PIECES-1:0] TARGET = (4*PIECES)'({1'b1,
      HAMMING_W'(cqe_secded_pkg::data_position(bit_index))});
    logic [PIECES-1:0] hit;
    for (genvar piece = 0; piece < PIECES; piece++) begin : g_hit
      assign hit[piece] = piece_equal[piece][TARGET[4*piece +: 4]];
    end
    assign corrected[bit_index] = data[bit_index] ^ (&hit);
  end

  assign single_error = parity_error;
  assign double_error = !parity_error && syndrome != '0;

endmodule
