module cqe_link_group #(
  parameter int LANES = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold_rst_n,
  input  logic                   hold_n,
  input  logic                   aligned,
  input  logic                   slot_valid,
  output logic                   slot_ready,
  input  logic [LANES-1:0][11:0] slot,
  input  logic                   slot_training,
  input  logic                   slot_bad,
  input  logic [9:0]             read_count,
  output logic                   retrain,
  output logic                   running,
  output logic                   write_enable,
  output logic [8:0]             write_address,
  output logic [127:0]           write_data,
  output logic [31:0]            committed,
  output logic [15:0]            code_errors,
  output logic [15:0]            group_errors,
  output logic [15:0]            retrains,
  output logic [31:0]            replay_discards
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // reflected CRC-32 over 10 bytes, byte 0 and bit 0 first; the update is
  // a constant matrix so that each output bit is one balanced XOR tree,
  // because the bit-serial form maps to a chain of over 20 LUT levels
  localparam int CRC_INPUTS = 32 + 80;

  function automatic logic [32*CRC_INPUTS-1:0] crc_matrix();
    logic [32*CRC_INPUTS-1:0]    matrix;
    logic [31:0]                 value;
    logic [79:0]                 data;
    logic                        feedback;
    matrix = '0;
    for (int input_index = 0; input_index < CRC_INPUTS; input_index++) begin
      value = '0;
      data = '0;
      if (input_index < 32)
        value[input_index] = 1'b1;
      else
        data[input_index - 32] = 1'b1;
      for (int bit_index = 0; bit_index < 80; bit_index++) begin
        feedback = value[0] ^ data[bit_index];
        value = value >> 1;
        if (feedback)
          value = value ^ POLYNOMIAL;
      end
      for (int output_index = 0; output_index < 32; output_index++)
        matrix[output_index*CRC_INPUTS + input_index] = value[output_index];
    end
    return matrix;
  endfunction

  localparam logic [32*CRC_INPUTS-1:0] CRC_MATRIX = crc_matrix();

  typedef enum logic [1:0] {
    TRAIN,
    WAIT,
    GROUP
  } mode_t;

  mode_t mode;
  logic  error_code;
  logic  error_group;
  logic  error_any;
  logic  error_seen;
  logic  aligned_previous;

  assign running = mode != TRAIN;

  // slot to position gear, 4 slots give 5 positions
  logic [1:0]             phase;
  logic [11:0][11:0]      carry;
  logic                   second;
  logic [15:0][11:0]      second_chars;
  logic                   slot_take;
  logic                   slot_header;
  logic                   assemble;
  logic [15:0][11:0]      assembled;

  // a slot character is {header mark, idle, symbol}, the two flags formed
  // on the lane side so that the position checks start from flops

  logic crc_first_half;

  // Whether a slot would be taken in this cycle is registered from the next
  // state of the mode, the second cycle and the CRC half, so that the take
  // is one lookup of four flops: accept_any is slot_ready in GROUP and
  // accept_header is slot_ready in WAIT.
  logic accept_any;
  logic accept_header;

  assign slot_ready = !second && !crc_first_half;
  assign slot_take = slot_valid && slot_ready;
  assign slot_header = slot[0][11];
  assign assemble = slot_valid && (accept_any || (accept_header && slot_header));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_any <= 1'b0;
      accept_header <= 1'b0;
    end else begin
      accept_any <= mode == GROUP && !error_seen && !assemble;
      accept_header <= (mode == TRAIN && aligned && !aligned_previous)
                       || (mode == WAIT && !error_seen && !assemble);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && (accept_any != (slot_ready && mode == GROUP)
                  || accept_header != (slot_ready && mode == WAIT)))
      $error("%m: registered take flags differ from the mode and slot_ready");
  end
`endif

  always_comb begin
    case (phase)
      2'd0: assembled = slot[15:0];
      2'd1: assembled = {slot[11:0], carry[3:0]};
      2'd2: assembled = {slot[7:0], carry[7:0]};
      default: assembled = {slot[3:0], carry[11:0]};
    endcase
  end

  // position register
  logic             position_valid;
  logic [4:0]       position_index;
  logic             position_first;
  logic [15:0][11:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      second <= 1'b0;
      position_valid <= 1'b0;
      position_index <= '0;
      position_first <= 1'b1;
    end else if (mode == TRAIN) begin
      phase <= '0;
      second <= 1'b0;
      position_valid <= 1'b0;
      position_index <= '0;
      position_first <= 1'b1;
    end else begin
      position_valid <= assemble || second;
      if (position_valid) begin
        position_index <= (position_index == 5'd19) ? 5'd0 : position_index + 5'd1;
        position_first <= position_index == 5'd19;
      end
      if (second)
        second <= 1'b0;
      else if (assemble) begin
        phase <= phase + 2'd1;
        second <= phase == 2'd3;
      end
    end
  end

  // Only the carry waits for the take itself. The position register loads in
  // every cycle and is used only while position_valid is set, and the second
  // half of a phase 3 slot loads while such a slot waits, because the slot
  // register holds it until it is taken. The take then reaches 144 enables
  // and not over 600 spread across the group.
  always_ff @(posedge clk) begin
    position <= second ? second_chars : assembled;
    if (slot_valid && phase == 2'd3)
      second_chars <= slot[19:4];
    if (assemble) begin
      case (phase)
        2'd0: carry[3:0] <= slot[19:16];
        2'd1: carry[7:0] <= slot[19:12];
        2'd2: carry <= slot[19:8];
        default: ;
      endcase
    end
  end

  // classify
  logic [31:0]  next_sequence;
  logic [31:0]  next_sequence_plus;
  logic [31:0]  accepted;
  logic         check_valid;
  logic         check_header;
  logic         check_record;
  logic         check_code_error;
  logic         check_misplaced;
  logic [127:0] check_bytes;
  logic         check_sequence_match;
  logic [1:0]   check_sequence_half;
  logic [31:0]  check_replay_gap;

  logic         position_error;
  logic         position_any_control;
  logic         position_tail_control;
  logic         position_idle;
  logic [127:0] position_bytes;

  logic [15:0] character_error;
  logic [15:0] character_control;
  logic [15:0] character_idle;

  for (genvar index = 0; index < 16; index++) begin : g_character
    assign character_error[index] = position[index][9];
    assign character_control[index] = position[index][8];
    assign character_idle[index] = position[index][10];
    assign position_bytes[8*index +: 8] = position[index][7:0];
  end

  assign position_error = |character_error;
  assign position_any_control = |character_control;
  assign position_tail_control = |character_control[15:1];
  assign position_idle = &character_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= position_valid && !error_seen && mode != TRAIN;
  end

  // header comparisons made a stage early: the sequence against the value the
  // count will have once the position ahead is done, and the replay gap,
  // which only the first header uses, while the accepted count stands still
  logic [31:0] position_sequence;
  logic [31:0] position_gap;
  logic        advance_sequence;
  logic [1:0]  sequence_match;
  logic [1:0]  sequence_match_plus;

  // the compares are kept in 2-bit pieces, because the mapper otherwise
  // chains them into seven LUT levels
  (* keep *) logic [15:0] sequence_piece;
  (* keep *) logic [15:0] sequence_piece_plus;

  assign position_sequence = position_bytes[47:16];
  assign position_gap = accepted - position_sequence;
  assign advance_sequence = check_valid && check_record;
  for (genvar piece = 0; piece < 16; piece++) begin : g_sequence_piece
    assign sequence_piece[piece] = position_sequence[2*piece +: 2] == next_sequence[2*piece +: 2];
    assign sequence_piece_plus[piece] = position_sequence[2*piece +: 2] == next_sequence_plus[2*piece +: 2];
  end

  // each half of the compare is registered on its own and the halves are
  // joined where the flag is used
  assign sequence_match = {&sequence_piece[15:8], &sequence_piece[7:0]};
  assign sequence_match_plus = {&sequence_piece_plus[15:8], &sequence_piece_plus[7:0]};
  assign check_sequence_match = &check_sequence_half;

  always_ff @(posedge clk) begin
    if (position_valid) begin
      check_header <= position_first;
      check_record <= !position_first && !position_any_control;
      check_code_error <= position_error;
      check_misplaced <= position_first
                         ? (!position[0][11] || position_tail_control)
                         : (position_any_control && !position_idle);
      check_bytes <= position_bytes;
      check_sequence_half <= advance_sequence ? sequence_match_plus : sequence_match;
      check_replay_gap <= position_gap;
    end
  end

  // group check, sequence and commit
  logic [31:0] crc;
  logic        first_header;
  logic [31:0] header_sequence;
  logic [31:0] header_crc;
  logic        replaying;
  logic [9:0]  credit_used;
  logic        credit_below;
  logic        credit_below_one;
  logic        credit_below_two;
  logic        credit_ok_idle;
  logic        credit_ok_busy;
  logic        took;
  logic        credit_ok;
  logic        check_clean;
  logic [31:0] replay_left;
  logic        take_record;
  logic        discard_record;
  logic        header_pass;
  logic        header_checked;
  logic        header_waiting;
  logic        header_crc_good;
  logic        crc_error;
  logic [31:0] accepted_at_header;

  assign header_sequence = check_bytes[47:16];
  assign header_crc = check_bytes[127:96];
  // the credit check uses the fill of two cycles ago and the records taken
  // since, to keep the subtraction and its compare out of the take decision;
  // the outcome for a take in the last cycle or none is registered ahead, and
  // the read count only grows, so the check is never looser than the true one
  always_comb begin
    credit_below = !credit_used[9];
    credit_below_one = !credit_used[9] && credit_used[8:0] != 9'h1FF;
    credit_below_two = !credit_used[9] && credit_used[8:1] != 8'hFF;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_used <= '0;
      credit_ok_idle <= 1'b0;
      credit_ok_busy <= 1'b0;
      took <= 1'b0;
    end else begin
      credit_used <= accepted[9:0] - read_count;
      credit_ok_idle <= took ? credit_below_one : credit_below;
      credit_ok_busy <= took ? credit_below_two : credit_below_one;
      took <= take_record;
    end
  end

  assign credit_ok = took ? credit_ok_busy : credit_ok_idle;

  // a header and a record position exclude each other
  assign check_clean = check_valid && !check_code_error && !check_misplaced;
  assign error_code = check_valid && check_code_error;
  assign error_group = check_valid && !check_code_error
                       && (check_misplaced
                           || (check_header && (first_header ? check_replay_gap[31] : !check_sequence_match))
                           || (check_record && !replaying && !credit_ok));
  assign header_checked = check_clean && check_header && !first_header && check_sequence_match;
  assign take_record = check_clean && check_record && !replaying && credit_ok;
  assign discard_record = check_clean && check_record && replaying && !error_seen;

  // before the first header only training characters may arrive; the check
  // is registered, which is harmless because nothing is committed before the
  // first header
  logic wait_fault;
  logic wait_fault_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_fault <= 1'b0;
      wait_fault_code <= 1'b0;
    end else begin
      wait_fault <= mode == WAIT && slot_take && !slot_header && (!slot_training || slot_bad);
      wait_fault_code <= slot_bad;
    end
  end

  // a lane losing lock drops alignment, which ends the group like an error;
  // an error is acted on from a register a cycle later, and what the extra
  // cycle lets through is harmless: a record taken lies beyond the commit,
  // a header checked cannot commit once the mode is training, and discards
  // and error counts are held back
  assign error_any = error_code || error_group || crc_error || wait_fault
                     || (mode != TRAIN && !aligned);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_seen <= 1'b0;
    else
      error_seen <= error_any;
  end

  // the header CRC is compared a cycle after the check, once the last slot of
  // the group before is folded in, into a register that is acted on a cycle
  // later; the commit takes the accepted count from the header's own cycle,
  // and a record taken in between lies beyond the commit and is dropped on an
  // error
  logic        header_pending;
  logic [31:0] header_crc_held;

  (* keep *) logic [15:0] header_crc_piece;

  for (genvar piece = 0; piece < 16; piece++) begin : g_header_crc_piece
    assign header_crc_piece[piece] = ~crc[2*piece +: 2] == header_crc_held[2*piece +: 2];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_waiting <= 1'b0;
      header_crc_good <= 1'b0;
    end else begin
      header_pending <= header_checked && mode != TRAIN;
      header_waiting <= header_pending && mode != TRAIN;
      header_crc_good <= &header_crc_piece;
    end
  end

  always_ff @(posedge clk) begin
    if (header_checked) begin
      accepted_at_header <= accepted;
      header_crc_held <= header_crc;
    end
  end

  assign header_pass = header_waiting && header_crc_good && mode != TRAIN;
  assign crc_error = header_waiting && !header_crc_good && mode != TRAIN;

  // error and discard counts one cycle after the event
  logic count_code;
  logic count_group;
  logic count_retrain;
  logic count_discard;

  // A discard takes hold_n of its own cycle, so that the count is the same as if the counter
  // took the discard at once. The flop is still set in the cycle after the hold is raised,
  // and the link reset one cycle later only confirms the 0 it then loads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_code <= 1'b0;
      count_group <= 1'b0;
      count_retrain <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      count_code <= !error_seen && (error_code || (wait_fault && wait_fault_code));
      count_group <= !error_seen && (error_group || crc_error || (wait_fault && !wait_fault_code));
      count_retrain <= mode != TRAIN && error_seen;
      count_discard <= hold_n && discard_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= TRAIN;
      aligned_previous <= 1'b0;
      first_header <= 1'b1;
      retrain <= 1'b0;
    end else begin
      aligned_previous <= aligned;
      retrain <= 1'b0;
      if (error_seen && mode != TRAIN) begin
        mode <= TRAIN;
        retrain <= 1'b1;
        first_header <= 1'b1;
      end else begin
        case (mode)
          TRAIN: if (aligned && !aligned_previous) mode <= WAIT;
          WAIT: if (assemble) mode <= GROUP;
          default: ;
        endcase
        if (check_valid && check_header)
          first_header <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid && check_header) begin
      next_sequence <= header_sequence;
      next_sequence_plus <= header_sequence + 32'd1;
    end else if (check_valid && check_record) begin
      next_sequence <= next_sequence_plus;
      next_sequence_plus <= next_sequence_plus + 32'd1;
    end
  end

  // replayed records still to be dropped, counted down from the first header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_left <= '0;
      replaying <= 1'b0;
    end else if (mode == TRAIN) begin
      replay_left <= '0;
      replaying <= 1'b0;
    end else if (check_valid && check_header && first_header) begin
      replay_left <= check_replay_gap;
      replaying <= check_replay_gap != 32'd0;
    end else if (discard_record) begin
      replay_left <= replay_left - 32'd1;
      replaying <= replay_left != 32'd1;
    end
  end

  // crc over each slot in two halves of 10 bytes, one slot every two cycles,
  // each half in four registered parts of 20 bits, so no XOR tree is wider
  // than the 32 state bits; a slot is folded in four and five cycles after
  // it is taken, and the header CRC is compared three cycles after its slot
  // is taken, after the group before it is complete and before its own slot
  // restarts the value
  logic [3:0]  slot_number;
  logic [79:0] crc_low;
  logic [79:0] crc_high;
  logic        crc_second_half;
  logic        crc_group_start;
  logic        chunk_valid;
  logic        chunk_start;
  logic        partial_valid;
  logic        partial_start;
  logic [3:0][31:0] chunk;
  logic [31:0] partial;
  logic [3:0][31:0] chunk_data;
  logic [159:0] slot_bytes;
  logic [31:0] crc_state;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot_byte
    assign slot_bytes[8*lane +: 8] = slot[lane][7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_number <= '0;
      crc_first_half <= 1'b0;
      crc_second_half <= 1'b0;
      crc_group_start <= 1'b0;
      chunk_valid <= 1'b0;
      chunk_start <= 1'b0;
      partial_valid <= 1'b0;
      partial_start <= 1'b0;
    end else if (mode == TRAIN) begin
      slot_number <= '0;
      crc_first_half <= 1'b0;
      crc_second_half <= 1'b0;
      crc_group_start <= 1'b0;
      chunk_valid <= 1'b0;
      chunk_start <= 1'b0;
      partial_valid <= 1'b0;
      partial_start <= 1'b0;
    end else begin
      if (assemble)
        slot_number <= slot_number + 4'd1;
      crc_first_half <= assemble;
      crc_second_half <= crc_first_half;
      crc_group_start <= assemble && slot_number == 4'd0;
      chunk_valid <= crc_first_half || crc_second_half;
      chunk_start <= crc_first_half && crc_group_start;
      partial_valid <= chunk_valid;
      partial_start <= chunk_start;
    end
  end

  // the halves load from the slot register in every cycle but the one after a
  // take, in which the low half takes the high one
  always_ff @(posedge clk) begin
    if (crc_first_half) begin
      crc_low <= crc_high;
    end else begin
      crc_low <= slot_bytes[79:0];
      crc_high <= slot_bytes[159:80];
    end
    chunk <= chunk_data;
    partial <= chunk[0] ^ chunk[1] ^ chunk[2] ^ chunk[3];
    if (partial_valid)
      crc <= crc_state ^ partial;
  end

  // the state term is kept in 4-bit pieces, because the mapper otherwise
  // chains the XOR trees of the 32 outputs into six LUT levels
  (* keep *) logic [31:0][7:0] crc_piece;

  for (genvar output_index = 0; output_index < 32; output_index++) begin : g_crc
    localparam logic [CRC_INPUTS-1:0] ROW = CRC_MATRIX[output_index*CRC_INPUTS +: CRC_INPUTS];
    localparam logic START = ^ROW[31:0];

    for (genvar part = 0; part < 4; part++) begin : g_part
      assign chunk_data[part][output_index] = ^(ROW[32 + 20*part +: 20] & crc_low[20*part +: 20]);
    end
    for (genvar piece = 0; piece < 8; piece++) begin : g_piece
      assign crc_piece[output_index][piece] = ^(ROW[4*piece +: 4] & crc[4*piece +: 4]);
    end
    assign crc_state[output_index] = partial_start ? START : ^crc_piece[output_index];
  end

  // held state, updated only while hold_n is high
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      accepted <= '0;
      committed <= '0;
      code_errors <= '0;
      group_errors <= '0;
      retrains <= '0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= hold_n && take_record;
      if (hold_n) begin
        if (mode == TRAIN)
          accepted <= committed;
        else if (take_record)
          accepted <= accepted + 32'd1;
        if (header_pass)
          committed <= accepted_at_header;
        if (count_code)
          code_errors <= code_errors + 16'd1;
        if (count_group)
          group_errors <= group_errors + 16'd1;
        if (count_retrain)
          retrains <= retrains + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n)
      replay_discards <= '0;
    else if (count_discard)
      replay_discards <= replay_discards + 32'd1;
  end

`ifndef SYNTHESIS
  // the discard count trails by exactly one cycle the count of discards taken under hold_n
  logic [31:0] discards_direct;
  logic [31:0] discards_direct_previous;

  always @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      discards_direct <= '0;
      discards_direct_previous <= '0;
    end else begin
      if (hold_n && discard_record)
        discards_direct <= discards_direct + 32'd1;
      discards_direct_previous <= discards_direct;
      if (replay_discards != discards_direct_previous)
        $error("%m: replay_discards %0d differs from the direct count %0d of one cycle before",
               replay_discards, discards_direct_previous);
    end
  end
`endif

  always_ff @(posedge clk) begin
    write_address <= accepted[8:0];
    write_data <= check_bytes;
  end

endmodule
