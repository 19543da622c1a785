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

  // Every piece of the decoder is a truth table of four inputs, placed as a LUT of its own on
  // the FPGA. The mapper does not know that block RAM outputs arrive late, so it otherwise
  // shares XOR terms between the trees and chains them, even across kept wires.
`ifdef CQE_FPGA
`ifdef SYNTHESIS
`define CQE_SECDED_PIECE(TABLE, IN, OUT) \
  LUT4 #(.INIT(TABLE)) lut (.A(IN[0]), .B(IN[1]), .C(IN[2]), .D(IN[3]), .Z(OUT));
`endif
`endif
`ifndef CQE_SECDED_PIECE
`define CQE_SECDED_PIECE(TABLE, IN, OUT) \
  assign OUT = TABLE[IN];
`endif

  localparam int HAMMING_W = CHECK_W - 1;
  localparam int CODE_W = DATA_W + CHECK_W;
  localparam int SUMS = HAMMING_W + 1;
  localparam logic [15:0] XOR_TABLE = 16'h6996;

  // code word by position, the overall parity bit at position 0
  logic [CODE_W-1:0] code;

  assign code[0] = check[HAMMING_W];
  for (genvar check_index = 0; check_index < HAMMING_W; check_index++) begin : g_check_position
    assign code[1 << check_index] = check[check_index];
  end
  for (genvar bit_index = 0; bit_index < DATA_W; bit_index++) begin : g_data_position
    assign code[cqe_secded_pkg::data_position(bit_index)] = data[bit_index];
  end

  // leaves and groups of all sums, in one list each
  function automatic int leaf_at(input int sum);
    int at;
    at = 0;
    for (int earlier = 0; earlier < sum; earlier++)
      at += cqe_secded_pkg::sum_leaves(CODE_W, HAMMING_W, earlier);
    return at;
  endfunction

  function automatic int group_at(input int sum);
    int at;
    at = 0;
    for (int earlier = 0; earlier < sum; earlier++)
      at += (cqe_secded_pkg::sum_leaves(CODE_W, HAMMING_W, earlier) + 3) / 4;
    return at;
  endfunction

  // a leaf or group that covers the same positions as an earlier one is taken from it
  function automatic int first_leaf(input int sum, input int leaf);
    logic [127:0] mask;
    mask = cqe_secded_pkg::sum_leaf_mask(CODE_W, HAMMING_W, sum, leaf);
    for (int earlier = 0; earlier <= sum; earlier++)
      for (int index = 0; index < cqe_secded_pkg::sum_leaves(CODE_W, HAMMING_W, earlier); index++)
        if (cqe_secded_pkg::sum_leaf_mask(CODE_W, HAMMING_W, earlier, index) == mask)
          return leaf_at(earlier) + index;
    return -1;
  endfunction

  function automatic int first_group(input int sum, input int group);
    logic [127:0] mask;
    mask = cqe_secded_pkg::sum_group_mask(CODE_W, HAMMING_W, sum, group);
    for (int earlier = 0; earlier <= sum; earlier++)
      for (int index = 0; 4 * index < cqe_secded_pkg::sum_leaves(CODE_W, HAMMING_W, earlier);
           index++)
        if (cqe_secded_pkg::sum_group_mask(CODE_W, HAMMING_W, earlier, index) == mask)
          return group_at(earlier) + index;
    return -1;
  endfunction

  localparam int LEAF_TOTAL = leaf_at(SUMS);
  localparam int GROUP_TOTAL = group_at(SUMS);

  logic [LEAF_TOTAL-1:0]  leaf;
  logic [GROUP_TOTAL-1:0] group;
  logic [HAMMING_W-1:0]   syndrome;
  logic                   lower_parity;

  // syndrome and lower parity, three levels of XOR pieces
  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    localparam int LEAVES = cqe_secded_pkg::sum_leaves(CODE_W, HAMMING_W, sum);
    localparam int GROUPS = (LEAVES + 3) / 4;
    localparam int LEAF_AT = leaf_at(sum);
    localparam int GROUP_AT = group_at(sum);

    if (GROUPS > 4) begin : g_too_wide
      $error("cqe_secded_decode: sum %0d takes %0d groups, at most 4", sum, GROUPS);
    end

    for (genvar index = 0; index < LEAVES; index++) begin : g_leaf
      localparam logic [127:0] MASK = cqe_secded_pkg::sum_leaf_mask(CODE_W, HAMMING_W, sum, index);
      localparam int FIRST = first_leaf(sum, index);
      if (FIRST == LEAF_AT + index) begin : g_piece
        logic [3:0] in;
        for (genvar input_index = 0; input_index < 4; input_index++) begin : g_input
          localparam int POSITION = cqe_secded_pkg::mask_position(MASK, input_index);
          if (POSITION >= 0) begin : g_code
            assign in[input_index] = code[POSITION];
          end else begin : g_zero
            assign in[input_index] = 1'b0;
          end
        end
        `CQE_SECDED_PIECE(XOR_TABLE, in, leaf[LEAF_AT + index])
      end else begin : g_shared
        assign leaf[LEAF_AT + index] = leaf[FIRST];
      end
    end

    for (genvar index = 0; index < GROUPS; index++) begin : g_group
      localparam int FIRST = first_group(sum, index);
      if (FIRST == GROUP_AT + index) begin : g_piece
        logic [3:0] in;
        for (genvar input_index = 0; input_index < 4; input_index++) begin : g_input
          if (4 * index + input_index < LEAVES) begin : g_leaf
            assign in[input_index] = leaf[LEAF_AT + 4 * index + input_index];
          end else begin : g_zero
            assign in[input_index] = 1'b0;
          end
        end
        `CQE_SECDED_PIECE(XOR_TABLE, in, group[GROUP_AT + index])
      end else begin : g_shared
        assign group[GROUP_AT + index] = group[FIRST];
      end
    end

    logic [3:0] in;
    logic       root;
    assign in = 4'(group[GROUP_AT +: GROUPS]);
    `CQE_SECDED_PIECE(XOR_TABLE, in, root)

    if (sum < HAMMING_W) begin : g_syndrome
      assign syndrome[sum] = root;
    end else begin : g_lower
      assign lower_parity = root;
    end
  end

  // A bit is corrected when the overall parity fails and the syndrome is its position. The
  // positions with the top syndrome bit are the upper half of the code word, so the parity
  // then fails when the lower half's parity differs from that bit. {lower_parity, syndrome} is
  // decoded in 4-bit pieces into flags that all bits share, one for every value that some
  // bit's target takes.
  localparam int KEY_W = HAMMING_W + 1;
  localparam int PIECES = (KEY_W + 3) / 4;

  function automatic logic [4*PIECES-1:0] target(input int bit_index);
    logic [HAMMING_W-1:0] position;
    position = HAMMING_W'(cqe_secded_pkg::data_position(bit_index));
    return (4*PIECES)'({!position[HAMMING_W-1], position});
  endfunction

  function automatic logic [15:0] used_values(input int piece);
    logic [15:0] used;
    logic [4*PIECES-1:0] bit_target;
    used = '0;
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      bit_target = target(bit_index);
      used[bit_target[4*piece +: 4]] = 1'b1;
    end
    return used;
  endfunction

  logic [4*PIECES-1:0]        key;
  logic [PIECES-1:0][15:0]    piece_equal;

  assign key = (4*PIECES)'({lower_parity, syndrome});

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
    localparam logic [15:0] USED = used_values(piece);
    for (genvar value = 0; value < 16; value++) begin : g_value
      if (USED[value]) begin : g_used
        localparam logic [15:0] EQUAL_TABLE = 16'(1 << value);
        logic [3:0] in;
        assign in = key[4*piece +: 4];
        `CQE_SECDED_PIECE(EQUAL_TABLE, in, piece_equal[piece][value])
      end else begin : g_unused
        assign piece_equal[piece][value] = 1'b0;
      end
    end
  end

  for (genvar bit_index = 0; bit_index < DATA_W; bit_index++) begin : g_correct
    localparam logic [4*PIECES-1:0] TARGET = target(bit_index);
    logic [PIECES-1:0] hit;
    for (genvar piece = 0; piece < PIECES; piece++) begin : g_hit
      assign hit[piece] = piece_equal[piece][TARGET[4*piece +: 4]];
    end
    assign corrected[bit_index] = data[bit_index] ^ (&hit);
  end

  // flags from the overall parity and the syndrome's 4-bit pieces
  localparam logic [15:0] ANY_TABLE = 16'hfffe;

  logic [3:0]              parity_in;
  logic                    parity_error;
  logic [4*PIECES-1:0]     syndrome_padded;
  logic [PIECES-1:0]       syndrome_nonzero;

  assign parity_in = {2'b00, syndrome[HAMMING_W-1], lower_parity};
  `CQE_SECDED_PIECE(XOR_TABLE, parity_in, parity_error)

  assign syndrome_padded = (4*PIECES)'(syndrome);
  for (genvar piece = 0; piece < PIECES; piece++) begin : g_nonzero
    logic [3:0] in;
    assign in = syndrome_padded[4*piece +: 4];
    `CQE_SECDED_PIECE(ANY_TABLE, in, syndrome_nonzero[piece])
  end

  assign single_error = parity_error;
  assign double_error = !parity_error && syndrome_nonzero != '0;

`undef CQE_SECDED_PIECE

endmodule
