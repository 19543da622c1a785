`timescale 1ps/1ps

module cqe_tb_stimulus (
  output logic       link_left_clk,
  output logic [9:0] link_left_data,
  output logic       link_right_clk,
  output logic [9:0] link_right_data,
  input  wire        return_clk,
  input  wire  [1:0] return_data
);
  import cqe_pkg::*;
  import cqe_tb_line_pkg::*;

  localparam int LANES = 20;
  localparam int GROUP_SLOTS = 16;
  localparam int GROUP_BYTES = 320;
  localparam int MARKER_PERIOD = 16;
  localparam int MAX_SKEW = 4;

  localparam logic [1:0] CORRUPT_NONE = 2'd0;
  localparam logic [1:0] CORRUPT_SWAP = 2'd1;
  localparam logic [1:0] CORRUPT_CODE = 2'd2;

  // weight 8, so invalid at either disparity, and no comma when placed beside valid codes
  localparam logic [9:0] INVALID_CODE = 10'b1110111011;

  int records_queued = 0;
  longint acknowledged = 0;
  longint limit = 0;
  bit running = 0;
  int retrains = 0;
  int replays = 0;
  int protocol_errors = 0;

  longint next_record = 0;
  longint records_sent = 0;
  int groups_sent = 0;
  int messages_received = 0;
  int return_errors = 0;
  int corruptions = 0;
  int idle_percent = 0;

  record_t records[$];

  typedef struct packed {
    logic [LANES-1:0][1:0] corrupt;
    character_t [LANES-1:0] character;
  } slot_t;

  slot_t slots[longint];
  longint slots_made = 0;
  longint side_slot[2] = '{0, 0};
  int lane_skew[LANES];
  int clock_period[2] = '{4000, 4000};
  int stop_request[2] = '{0, 0};
  bit stopped[2] = '{0, 0};
  bit lane_negative[LANES];

  int training_phase = 0;
  int active_phase = 0;
  longint training_start = 0;
  bit sending_groups = 0;
  bit first_header = 1;
  int group_slot = 0;
  character_t group_characters[GROUP_BYTES];
  logic [1:0] group_corrupt[GROUP_BYTES];
  byte unsigned previous_block[$];
  bit corrupt_header_pending = 0;
  bit corrupt_record_pending = 0;

  initial begin
    build_tables();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = 0;
      lane_negative[lane] = 1;
    end
    link_left_clk = 0;
    link_right_clk = 0;
    link_left_data = '0;
    link_right_data = '0;
  end

  function automatic void protocol_error(input string message);
    protocol_errors++;
    if (protocol_errors <= 20) $display("%0t stimulus error: %s", $realtime, message);
  endfunction

  // per-queue completion numbering and the CRC of the expanded stream, as the consumer keeps them
  int          queue_count [1024];
  logic [31:0] queue_crc [1024];
  bit          queue_layout [1024];

  initial
    for (int cq = 0; cq < 1024; cq++) begin
      queue_count[cq] = 0;
      queue_crc[cq] = 32'hffff_ffff;
      queue_layout[cq] = 0;
    end

  function automatic void start_queue(input int cq, input bit layout);
    queue_count[cq] = 0;
    queue_crc[cq] = 32'hffff_ffff;
    queue_layout[cq] = layout;
  endfunction

  // gives the record the next wqe counter of its queue
  function automatic cqe_pkg::record_t numbered(input cqe_pkg::record_t record);
    int cq;
    cq = int'(record.cq);
    record.wqe_counter = 16'(queue_count[cq]);
    queue_count[cq]++;
    queue_crc[cq] = cqe_tb_ref_pkg::stream_crc(queue_crc[cq], record, queue_layout[cq]);
    return record;
  endfunction

  task automatic send_record(input cqe_pkg::record_t record);
    records.push_back(record);
    records_queued++;
  endtask

  function automatic cqe_pkg::record_t record_at(input longint sequence_number);
    if (sequence_number < 0 || sequence_number >= longint'(records.size())) begin
      protocol_error($sformatf("record %0d was never queued", sequence_number));
      return '0;
    end
    return records[sequence_number];
  endfunction

  task automatic set_lane_skew(input int lane, input int symbols);
    if (lane < 0 || lane >= LANES || symbols < 0 || symbols > MAX_SKEW)
      $fatal(1, "stimulus: skew of %0d symbols on lane %0d is outside 0..%0d", symbols, lane, MAX_SKEW);
    lane_skew[lane] = symbols;
  endtask

  task automatic set_clock_period(input int side, input int period_ps);
    if (side < 0 || side > 1 || period_ps < 8)
      $fatal(1, "stimulus: bad clock period %0d ps on side %0d", period_ps, side);
    clock_period[side] = period_ps;
  endtask

  // returns once the clock runs again
  task automatic stop_clock(input int side, input int duration_ns);
    if (side < 0 || side > 1 || duration_ns <= 0)
      $fatal(1, "stimulus: bad clock stop of %0d ns on side %0d", duration_ns, side);
    stop_request[side] = duration_ns;
    wait (stopped[side]);
    wait (!stopped[side]);
  endtask

  task automatic set_training_phase(input int slot);
    if (slot < 0 || slot >= MARKER_PERIOD)
      $fatal(1, "stimulus: training phase %0d is outside 0..%0d", slot, MARKER_PERIOD - 1);
    training_phase = slot;
  endtask

  task automatic corrupt_next_header_sequence();
    corrupt_header_pending = 1;
  endtask

  task automatic corrupt_next_record_symbol();
    corrupt_record_pending = 1;
  endtask

  // data character whose code, at the same disparity, differs in exactly two bits and
  // leaves the same disparity, so the error passes the 8b/10b decoder
  function automatic int swap_partner(input byte unsigned value, input bit negative);
    logic [9:0] value_code;
    logic [9:0] other_code;

    value_code = encode('{k: 1'b0, value: value}, negative);
    for (int other = 0; other < 256; other++) begin
      if (other == int'(value)) continue;
      other_code = encode('{k: 1'b0, value: other[7:0]}, negative);
      if ($countones(value_code ^ other_code) == 2 &&
          next_disparity(other_code, negative) == next_disparity(value_code, negative)) return other;
    end
    return -1;
  endfunction

  // group assembly
  function automatic void build_group();
    byte unsigned header[16];
    byte unsigned block[$];
    logic [31:0] crc;

    header = '{default: 8'h00};
    header[0] = K27_7;
    for (int i = 0; i < 4; i++) header[2 + i] = 8'(next_record >> (8 * i));
    crc = first_header ? 32'h0 : crc32(previous_block);
    for (int i = 0; i < 4; i++) header[12 + i] = crc[8 * i +: 8];

    for (int i = 0; i < GROUP_BYTES; i++) group_corrupt[i] = CORRUPT_NONE;
    for (int i = 0; i < 16; i++) begin
      group_characters[i] = '{k: i == 0, value: header[i]};
      block.push_back(header[i]);
    end

    if (corrupt_header_pending) begin
      for (int i = 2; i < 6; i++) begin
        if (swap_partner(header[i], 1'b0) >= 0 && swap_partner(header[i], 1'b1) >= 0) begin
          group_corrupt[i] = CORRUPT_SWAP;
          corrupt_header_pending = 0;
          corruptions++;
          break;
        end
      end
    end

    for (int position = 1; position < 20; position++) begin
      bit idle = next_record >= longint'(records_queued) || next_record >= limit ||
                 (idle_percent > 0 && $urandom_range(99) < idle_percent);
      if (!idle) begin
        record_t record = records[next_record];
        if (next_record >= limit) begin
          protocol_error($sformatf("record %0d would pass the limit %0d", next_record, limit));
        end
        if (next_record < records_sent) replays++;
        for (int i = 0; i < 16; i++) begin
          group_characters[16 * position + i] = '{k: 1'b0, value: record[8 * i +: 8]};
          block.push_back(record[8 * i +: 8]);
        end
        if (corrupt_record_pending) begin
          group_corrupt[16 * position] = CORRUPT_CODE;
          corrupt_record_pending = 0;
          corruptions++;
        end
        next_record++;
        if (next_record > records_sent) records_sent = next_record;
      end else begin
        for (int i = 0; i < 16; i++) begin
          group_characters[16 * position + i] = '{k: 1'b1, value: K28_5};
          block.push_back(K28_5);
        end
      end
    end

    previous_block = block;
    first_header = 0;
    groups_sent++;
  endfunction

  // next slot, following the link state reported on the return link
  function automatic void make_slot();
    slot_t slot;
    int position;

    if (slots_made == 0) active_phase = training_phase;
    if (sending_groups && !running) begin
      sending_groups = 0;
      training_start = slots_made;
      active_phase = training_phase;
      retrains++;
    end

    if (!sending_groups) begin
      position = int'((slots_made - training_start + longint'(active_phase)) % longint'(MARKER_PERIOD));
      if (running && position == 0) begin
        sending_groups = 1;
        first_header = 1;
        group_slot = 0;
        next_record = acknowledged;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          slot.character[lane] = '{k: 1'b1, value: position == 0 ? K28_3 : K28_5};
          slot.corrupt[lane] = CORRUPT_NONE;
        end
      end
    end

    if (sending_groups) begin
      if (group_slot == 0) build_group();
      for (int lane = 0; lane < LANES; lane++) begin
        slot.character[lane] = group_characters[20 * group_slot + lane];
        slot.corrupt[lane] = group_corrupt[20 * group_slot + lane];
      end
      group_slot = (group_slot + 1) % GROUP_SLOTS;
    end

    slots[slots_made] = slot;
    slots_made++;
  endfunction

  function automatic logic [9:0] lane_code(input int lane, input longint number);
    slot_t slot;
    logic [9:0] code;
    bit negative;
    int other;

    negative = lane_negative[lane];
    if (number < 0) begin
      code = encode('{k: 1'b1, value: K28_5}, negative);
      lane_negative[lane] = next_disparity(code, negative);
      return code;
    end
    slot = slots[number];
    code = encode(slot.character[lane], negative);
    lane_negative[lane] = next_disparity(code, negative);

    case (slot.corrupt[lane])
      CORRUPT_SWAP: begin
        other = swap_partner(slot.character[lane].value, negative);
        if (other >= 0) begin
          code = encode('{k: 1'b0, value: other[7:0]}, negative);
        end else begin
          protocol_error($sformatf("no two-bit partner for %02h", slot.character[lane].value));
        end
      end
      CORRUPT_CODE: code = INVALID_CODE;
      default: ;
    endcase
    return code;
  endfunction

  // Serializers, one per side, bit 'a' first with the clock edge in the middle of each
  // bit. Edge times are kept as absolute real times, so a period that is not a multiple
  // of 4 ps still drifts by the right amount instead of rounding on every bit.
  task automatic serialize(input int side);
    logic [9:0] codes[10];
    realtime bit_start;
    bit_start = $realtime;
    forever begin
      longint number;
      longint oldest;

      if (stop_request[side] > 0) begin
        int duration = stop_request[side];
        stopped[side] = 1;
        if (side == 0) begin
          link_left_clk = 0;
          link_left_data = '0;
        end else begin
          link_right_clk = 0;
          link_right_data = '0;
        end
        #(longint'(duration) * 1000);
        bit_start = $realtime;
        stop_request[side] = 0;
        if (side_slot[1 - side] > side_slot[side]) side_slot[side] = side_slot[1 - side];
        stopped[side] = 0;
      end

      number = side_slot[side];
      while (slots_made <= number) make_slot();
      for (int index = 0; index < 10; index++) begin
        int lane = 10 * side + index;
        codes[index] = lane_code(lane, number - longint'(lane_skew[lane]));
      end
      side_slot[side]++;

      oldest = stopped[1 - side] ? side_slot[side] : (side_slot[0] < side_slot[1] ? side_slot[0] : side_slot[1]);
      while (slots.first(number) != 0 && number < oldest - longint'(MAX_SKEW) - 1) slots.delete(number);

      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        logic [9:0] bits;
        for (int index = 0; index < 10; index++) bits[index] = codes[index][bit_index];
        if (side == 0) link_left_data = bits;
        else link_right_data = bits;
        #(bit_start + clock_period[side] / 4.0 - $realtime);
        if (side == 0) link_left_clk = ~link_left_clk;
        else link_right_clk = ~link_right_clk;
        bit_start += clock_period[side] / 2.0;
        #(bit_start - $realtime);
      end
    end
  endtask

  initial begin
    #1;
    fork
      serialize(0);
      serialize(1);
    join_none
  end

  // return link: two lanes at double data rate on return_clk, edge aligned, so each bit
  // is sampled a quarter clock period after the edge that launched it
  logic [9:0] return_window[2];
  bit return_aligned[2] = '{0, 0};
  int return_bit_count[2];
  bit return_negative[2];
  byte unsigned return_message[2][6];
  int return_index[2] = '{0, 0};
  bit return_complete[2] = '{0, 0};
  int return_wait[2] = '{0, 0};
  realtime return_last_edge = 0;
  realtime return_quarter = 2000;

  always @(return_clk) begin
    if (return_last_edge > 0 && $realtime - return_last_edge < 20000)
      return_quarter = ($realtime - return_last_edge) / 2.0;
    // The device stops the return clock in a memory reset, in any bit of a message. The
    // receiver starts again from comma search, so that no cut message is joined to new bits.
    if (return_last_edge > 0 && $realtime - return_last_edge >= 20000)
      for (int lane = 0; lane < 2; lane++) begin
        return_aligned[lane] = 0;
        return_index[lane] = 0;
        return_complete[lane] = 0;
        return_wait[lane] = 0;
      end
    return_last_edge = $realtime;
    #(return_quarter);
    for (int lane = 0; lane < 2; lane++) return_bit(lane, return_data[lane] === 1'b1);
    return_pair();
  end

  function automatic void return_fault(input int lane);
    return_errors++;
    return_aligned[lane] = 0;
    return_index[lane] = 0;
    return_complete[lane] = 0;
  endfunction

  function automatic void return_bit(input int lane, input bit value);
    decode_entry_t entry;
    character_t character;

    return_window[lane] = {value, return_window[lane][9:1]};
    if (!return_aligned[lane]) begin
      if (!is_comma(return_window[lane])) return;
      return_aligned[lane] = 1;
      return_bit_count[lane] = 0;
      entry = decode_any(return_window[lane]);
    end else begin
      return_bit_count[lane]++;
      if (return_bit_count[lane] < 10) return;
      return_bit_count[lane] = 0;
      entry = decode(return_window[lane], return_negative[lane]);
    end

    if (!entry.valid) begin
      return_fault(lane);
      return;
    end
    return_negative[lane] = entry.negative_after;
    character = '{k: entry.k, value: entry.value};
    if (character.k && character.value == K28_5) begin
      if (return_index[lane] != 0) return_errors++;
      return_index[lane] = 1;
      return;
    end
    if (character.k || return_index[lane] == 0) begin
      return_fault(lane);
      return;
    end
    return_message[lane][return_index[lane]] = character.value;
    return_index[lane]++;
    if (return_index[lane] == 6) begin
      return_index[lane] = 0;
      return_complete[lane] = 1;
      return_wait[lane] = 0;
    end
  endfunction

  // both lanes finish a message on the same bit, and a lone half is dropped after one symbol
  function automatic void return_pair();
    for (int lane = 0; lane < 2; lane++) begin
      if (return_complete[lane] && !return_complete[1 - lane]) begin
        return_wait[lane]++;
        if (return_wait[lane] > 10) begin
          return_complete[lane] = 0;
          return_errors++;
        end
      end
    end
    if (return_complete[0] && return_complete[1]) begin
      return_complete[0] = 0;
      return_complete[1] = 0;
      take_message();
    end
  endfunction

  function automatic void take_message();
    byte unsigned covered[$];
    logic [7:0] status = return_message[0][1];
    logic [31:0] ack_word;
    logic [31:0] limit_word;
    longint new_ack;
    longint new_limit;

    covered.push_back(status);
    for (int i = 0; i < 4; i++) begin
      ack_word[8 * i +: 8] = return_message[0][2 + i];
      covered.push_back(return_message[0][2 + i]);
    end
    for (int i = 0; i < 4; i++) begin
      limit_word[8 * i +: 8] = return_message[1][1 + i];
      covered.push_back(return_message[1][1 + i]);
    end
    if (crc8(covered) != return_message[1][5]) begin
      protocol_error($sformatf("return message CRC-8 %02h, expected %02h", return_message[1][5], crc8(covered)));
      return;
    end
    messages_received++;

    new_ack = acknowledged + longint'($signed(ack_word - acknowledged[31:0]));
    new_limit = limit + longint'($signed(limit_word - limit[31:0]));
    if (new_ack < acknowledged) begin
      protocol_error($sformatf("acknowledgement went back from %0d to %0d", acknowledged, new_ack));
      new_ack = acknowledged;
    end
    if (new_ack > records_sent) begin
      protocol_error($sformatf("acknowledgement %0d is past the %0d records sent", new_ack, records_sent));
    end
    if (new_limit < limit) begin
      protocol_error($sformatf("limit went back from %0d to %0d", limit, new_limit));
      new_limit = limit;
    end
    if (new_limit < new_ack) begin
      protocol_error($sformatf("limit %0d is below the acknowledgement %0d", new_limit, new_ack));
    end
    acknowledged = new_ack;
    limit = new_limit;
    running = status[0];
  endfunction

endmodule
