module cqe_slice
  import cqe_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic [1:0]     slice_number,
  input  logic           tick,

  input  logic           cpl_valid,
  output logic           cpl_ready,
  input  record_t        cpl,

  input  logic           op_valid,
  output logic           op_ready,
  input  slice_op_t      op,

  output logic           flush_valid,
  input  logic           flush_ready,
  output flush_t         flush,
  output logic           flush_uncorrectable,
  output logic [15:0]    flushes_pushed,

  input  logic           stage_read,
  input  logic [5:0]     stage_buffer,
  input  logic           stage_row,
  input  logic [7:0]     stage_lanes,
  output logic [511:0]   stage_data,
  output logic [7:0]     stage_uncorrectable,

  input  logic           release_valid,
  input  logic [5:0]     release_buffer,

  output logic           event_valid,
  output logic           event_discarded,
  input  logic           event_ready,
  output event_request_t event_request,

  output logic [6:0]     free_buffers,
  output logic [6:0]     open_runs,
  output logic [15:0]    dropped,
  output logic [15:0]    ring_full_errors,
  output logic [15:0]    ecc_single,
  output logic [15:0]    ecc_double
);

  localparam logic [2:0] OP_COMPLETION = 3'd0;
  localparam logic [2:0] OP_TIMER      = 3'd1;
  localparam logic [2:0] OP_RECLAIM    = 3'd2;
  localparam logic [2:0] OP_DOORBELL   = 3'd3;
  localparam logic [2:0] OP_CONFIGURE  = 3'd4;
  localparam logic [2:0] OP_DISABLE    = 3'd5;

  localparam int EVENT_DEPTH_LOG2 = 5;
  localparam int FLUSH_DEPTH_LOG2 = 6;
  localparam int RECLAIM_LIMIT    = NUM_BUFFERS - 8;
  localparam logic [8:0] UNSIGNALED_TOP = 9'd255;
  localparam int HEADROOM_W       = 16;

  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  cq;
    logic [5:0]  buffer;
    record_t     record;
    slice_op_t   command;
  } stage_op_t;

  // moderation and ring state derived from a context
  typedef struct packed {
    logic [HEADROOM_W-1:0] headroom;
    logic                  room;
    logic                  hit;
    logic                  first;
  } derived_t;

  function automatic logic [HEADROOM_W-1:0] ring_size(input logic [3:0] log2_size);
    return HEADROOM_W'(1) << log2_size;
  endfunction

  function automatic logic always_signal(input logic [7:0] count, input logic [7:0] time_us);
    return count == '0 && time_us == '0;
  endfunction

  function automatic derived_t derive(
    input logic [3:0]              log2_size,
    input logic [RING_INDEX_W-1:0] producer_index,
    input logic [RING_INDEX_W-1:0] consumer_index,
    input logic                    run_open,
    input logic [2:0]              run_length_m1,
    input logic [7:0]              moderation_count,
    input logic [7:0]              moderation_time,
    input logic [7:0]              unsignaled
  );
    derived_t result;
    logic [RING_INDEX_W-1:0] outstanding;
    logic [1:0]              run_lines;
    logic [8:0]              next_unsignaled;

    outstanding = producer_index - consumer_index;
    run_lines = !run_open ? 2'd0 : (run_length_m1 == '0 ? 2'd1 : 2'd2);
    result.headroom = ring_size(log2_size) - HEADROOM_W'(outstanding) - HEADROOM_W'(run_lines);
    result.room = !result.headroom[HEADROOM_W-1] && result.headroom != '0;
    next_unsignaled = {1'b0, unsignaled} + 9'd1;
    result.hit = always_signal(moderation_count, moderation_time)
              || (moderation_count != '0 && next_unsignaled >= {1'b0, moderation_count})
              || next_unsignaled >= UNSIGNALED_TOP;
    result.first = unsignaled == '0;
    return result;
  endfunction

  logic init_busy;
  logic [7:0] init_index;

  // pipeline registers
  logic      read_valid;
  stage_op_t read_op;
  logic      bypass_valid;
  stage_op_t bypass_op;
  context_t  bypass_word;
  logic      decide_valid;
  stage_op_t decide_op;
  context_t  decide_context;
  derived_t  decide_derived;
  logic      decide_ahead;
  logic      decide_match_context;
  logic      decide_match_record_ahead;
  logic      decide_match_input_ahead;
  logic      decide_buffer_match;

  typedef struct packed {
    logic [2:0] kind;
    logic [7:0] cq;
    context_t   value;
    derived_t   derived;
    logic       took_record;
    logic [5:0] new_buffer;
    logic       run_opened;
    logic       flush_first;
    logic [3:0] flush_first_length;
    logic [5:0] flush_first_buffer;
    logic       flush_second;
    logic [RING_INDEX_W-1:0] flush_index;
    logic       geometry_layout;
    logic [3:0] geometry_log2_size;
    logic [BASE_W-1:0] geometry_base;
    logic       stage_full;
    logic       stage_mini;
    record_t    record;
    logic       event_fire;
    logic [3:0] event_kind;
    logic [REQUEST_COUNT_W-1:0] event_count;
    logic [RING_INDEX_W-1:0] event_producer;
    logic [5:0] event_eq;
    logic       deadline_write;
    logic       deadline_set;
    logic [5:0] reclaim_buffer;
    logic       dropped;
    logic       ring_full;
  } result_t;

  logic      write_valid;
  result_t   write_stage;
  logic [1:0]      hold_valid;
  logic [1:0][7:0] hold_queue;
  context_t [1:0]  hold_context;
  derived_t [1:0]  hold_derived;

  // admission
  logic       timer_request_valid;
  logic [7:0] timer_request_queue;
  logic       timer_taken;
  logic       reclaim_pending;
  logic       reclaim_busy;
  logic [5:0] reclaim_buffer;
  logic [7:0] reclaim_queue;
  logic       reclaim_taken;
  logic       head_valid;
  logic [5:0] head_buffer;
  logic [7:0] head_queue;
  logic       order_crowded;
  logic       doorbell_bubble;
  logic [2:0] ops_in_flight;
  logic [2:0] completions_in_flight;
  logic [EVENT_DEPTH_LOG2:0] event_count;
  logic [FLUSH_DEPTH_LOG2:0] flush_count;
  logic       room_ok;
  logic       buffer_ok;
  logic       admit;
  logic       admit_register;
  logic       admit_completion;
  stage_op_t  admit_op;

  assign ops_in_flight = 3'(read_valid) + 3'(bypass_valid) + 3'(decide_valid) + 3'(write_valid);
  assign completions_in_flight = 3'(read_valid && read_op.kind == OP_COMPLETION)
                               + 3'(bypass_valid && bypass_op.kind == OP_COMPLETION)
                               + 3'(decide_valid && decide_op.kind == OP_COMPLETION)
                               + 3'(write_valid && write_stage.kind == OP_COMPLETION);

  // Every operation in flight may still add one event and two flushes. The room is
  // registered and counts one more admission than the exact check, because a cycle moves at
  // most one operation into the pipeline, so the register path ends inside the slice.
  logic room_count_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      room_count_ok <= 1'b0;
    else
      room_count_ok <= 32'(event_count) + 32'(ops_in_flight) + 2 <= (1 << EVENT_DEPTH_LOG2)
                    && 32'(flush_count) + 2 * (32'(ops_in_flight) + 2) <= (1 << FLUSH_DEPTH_LOG2);
  end

  assign room_ok = !init_busy && !doorbell_bubble && room_count_ok;
  assign buffer_ok = free_buffers > 7'(completions_in_flight);

  assign reclaim_taken = room_ok && reclaim_pending;
  assign timer_taken = room_ok && !reclaim_pending && timer_request_valid;
  assign admit_register = room_ok && !reclaim_pending && !timer_request_valid;
  assign op_ready = admit_register;
  assign cpl_ready = admit_register && !op_valid && buffer_ok;
  assign admit_completion = cpl_ready && cpl_valid;

  always_comb begin
    admit_op = '0;
    admit_op.record = cpl;
    admit_op.command = op;
    admit = 1'b1;
    if (reclaim_taken) begin
      admit_op.kind = OP_RECLAIM;
      admit_op.cq = reclaim_queue;
      admit_op.buffer = reclaim_buffer;
    end else if (timer_taken) begin
      admit_op.kind = OP_TIMER;
      admit_op.cq = timer_request_queue;
    end else if (admit_register && op_valid) begin
      admit_op.cq = op.cq[7:0];
      case (op.kind)
        SLICE_OP_DOORBELL:  admit_op.kind = OP_DOORBELL;
        SLICE_OP_CONFIGURE: admit_op.kind = OP_CONFIGURE;
        SLICE_OP_DISABLE:   admit_op.kind = OP_DISABLE;
        default:            admit = 1'b0;
      endcase
    end else begin
      admit_op.kind = OP_COMPLETION;
      admit_op.cq = cpl.cq[7:0];
      admit = admit_completion;
    end
  end

  // context memory
  context_t   context_read;
  logic       context_write;
  logic [7:0] context_write_address;
  context_t   context_write_data;
  logic       context_single;
  logic       context_double;
  logic [15:0] unused_context_single_count;
  logic [15:0] unused_context_double_count;
  logic       context_single_held;
  logic       context_double_held;
  logic       context_used;

  assign context_write = init_busy || write_valid;
  assign context_write_address = init_busy ? init_index : write_stage.cq;
  assign context_write_data = init_busy ? '0 : write_stage.value;

  cqe_mem #(.DEPTH(QUEUES_PER_SLICE), .WIDTH($bits(context_t)), .ECC(1)) contexts (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (context_write),
    .write_address (context_write_address),
    .write_data    (context_write_data),
    .read_enable   (admit),
    .read_address  (admit_op.cq),
    .read_data     (context_read),
    .read_single   (context_single),
    .read_double   (context_double),
    .single_count  (unused_context_single_count),
    .double_count  (unused_context_double_count),
    .count_clear   (1'b0)
  );

  // the corrected word is registered before the bypass to keep the decoder out of this stage,
  // so the read misses the four operations ahead of it and two hold registers follow S3
  logic      source_write;
  logic [1:0] source_hold;
  context_t  bypass_context;
  derived_t  bypass_derived;
  logic      bypass_ahead;
  context_t  decide_input;

  // ring and moderation state of every source, worked out ahead of the select
  derived_t  write_derived;
  derived_t  word_derived;

  assign write_derived = derive(write_stage.value.log2_size, write_stage.value.producer_index,
                                write_stage.value.consumer_index, write_stage.value.run_open,
                                write_stage.value.run_length_m1, write_stage.value.moderation_count,
                                write_stage.value.moderation_time, write_stage.value.unsignaled);
  assign word_derived = derive(bypass_word.log2_size, bypass_word.producer_index,
                               bypass_word.consumer_index, bypass_word.run_open,
                               bypass_word.run_length_m1, bypass_word.moderation_count,
                               bypass_word.moderation_time, bypass_word.unsignaled);

  assign source_write = write_valid && write_stage.cq == bypass_op.cq;
  assign source_hold[0] = hold_valid[0] && hold_queue[0] == bypass_op.cq;
  assign source_hold[1] = hold_valid[1] && hold_queue[1] == bypass_op.cq;
  assign bypass_context = source_write   ? write_stage.value
                        : source_hold[0] ? hold_context[0]
                        : source_hold[1] ? hold_context[1]
                        : bypass_word;
  assign bypass_derived = source_write   ? write_derived
                        : source_hold[0] ? hold_derived[0]
                        : source_hold[1] ? hold_derived[1]
                        : word_derived;
  assign bypass_ahead = decide_valid && decide_op.cq == bypass_op.cq;

  // The flags of a word are counted in S2, and only when no newer context replaces the word
  // there or in S3.
  // A read in S0 that meets the S4 write of its queue gets an undefined word from the block
  // RAM, and the second hold register always replaces it. Nothing is admitted during the
  // reset sweep, so every write that a read can meet is one of S4.
  assign context_used = !(source_write || source_hold[0] || source_hold[1] || bypass_ahead);

  // decision stage input, the loop closes through write_stage
  assign decide_input = decide_ahead ? write_stage.value : decide_context;

  // run field compares against every candidate, selected in the decision stage
  logic [41:0] incoming_fields;
  logic [41:0] ahead_fields;
  logic [41:0] input_fields;
  logic [3:0]  source_match;
  logic        context_match;

  function automatic logic [41:0] run_fields(input logic [1:0] source, input logic [7:0] opcode,
                                             input logic [7:0] status, input logic [23:0] flow);
    return {source, opcode, status, flow};
  endfunction

  assign incoming_fields = {bypass_op.record.source, bypass_op.record.opcode,
                            bypass_op.record.status, bypass_op.record.flow};
  assign source_match[0] = incoming_fields == run_fields(write_stage.value.run_source,
      write_stage.value.run_opcode, write_stage.value.run_status, write_stage.value.run_flow);
  assign source_match[1] = incoming_fields == run_fields(hold_context[0].run_source,
      hold_context[0].run_opcode, hold_context[0].run_status, hold_context[0].run_flow);
  assign source_match[2] = incoming_fields == run_fields(hold_context[1].run_source,
      hold_context[1].run_opcode, hold_context[1].run_status, hold_context[1].run_flow);
  assign source_match[3] = incoming_fields == run_fields(bypass_word.run_source,
      bypass_word.run_opcode, bypass_word.run_status, bypass_word.run_flow);
  assign context_match = source_write   ? source_match[0]
                       : source_hold[0] ? source_match[1]
                       : source_hold[1] ? source_match[2]
                       : source_match[3];
  assign ahead_fields = {decide_op.record.source, decide_op.record.opcode,
                         decide_op.record.status, decide_op.record.flow};
  assign input_fields = {decide_input.run_source, decide_input.run_opcode,
                         decide_input.run_status, decide_input.run_flow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      bypass_valid <= 1'b0;
      decide_valid <= 1'b0;
      context_single_held <= 1'b0;
      context_double_held <= 1'b0;
    end else begin
      read_valid <= admit;
      context_single_held <= context_single;
      context_double_held <= context_double;
      bypass_valid <= read_valid;
      decide_valid <= bypass_valid;
    end
  end

  // The record and command buses are shared by the four slices. Each slice loads them only
  // while its own valid is high, so synthesis cannot merge the four copies of this pipeline
  // into one that spans the device.
  always_ff @(posedge clk) begin
    read_op <= admit_op;
    if (!cpl_valid)
      read_op.record <= read_op.record;
    if (!op_valid)
      read_op.command <= read_op.command;
    bypass_op <= read_op;
    bypass_word <= context_read;
    // a word with a double error is taken as a queue in the error state with no open run
    if (context_double) begin
      bypass_word.state <= QUEUE_ERROR;
      bypass_word.run_open <= 1'b0;
      bypass_word.unsignaled <= '0;
    end
    decide_op <= bypass_op;
    decide_context <= bypass_context;
    decide_derived <= bypass_derived;
    decide_ahead <= bypass_ahead;
    decide_match_context <= context_match;
    decide_match_record_ahead <= ahead_fields == incoming_fields;
    decide_match_input_ahead <= input_fields == incoming_fields;
    decide_buffer_match <= bypass_context.run_buffer == bypass_op.buffer;
  end

  // decision
  logic       allocate;
  logic [5:0] candidate;
  logic       candidate_valid;
  result_t    decided;

  always_comb begin
    context_t  in;
    derived_t  state;
    logic      is_completion;
    logic      is_timer;
    logic      is_reclaim;
    logic      is_doorbell;
    logic      is_configure;
    logic      is_disable;
    logic      fields_match;
    logic      buffer_match;
    logic      active;
    logic      match;
    logic      new_line;
    logic      attempt;
    logic      full;
    logic      accept;
    logic      ring_full;
    logic      reach_eight;
    logic      fire;
    logic      close_current;
    logic      close_other;
    logic      signal;
    logic      clear_moderation;
    logic      two_room;
    logic [1:0] first_lines;
    logic [1:0] advance;
    logic [8:0] unsignaled_plus_two;
    logic      hit_next;
    logic      hit_clear;
    logic [RING_INDEX_W-1:0] producer_plus [4];

    in = decide_input;
    state = decide_ahead ? write_stage.derived : decide_derived;
    fields_match = decide_ahead ? (write_stage.took_record ? decide_match_record_ahead
                                                          : decide_match_input_ahead)
                                : decide_match_context;
    buffer_match = decide_ahead ? write_stage.value.run_buffer == decide_op.buffer
                                : decide_buffer_match;

    is_completion = decide_op.kind == OP_COMPLETION;
    is_timer = decide_op.kind == OP_TIMER;
    is_reclaim = decide_op.kind == OP_RECLAIM;
    is_doorbell = decide_op.kind == OP_DOORBELL;
    is_configure = decide_op.kind == OP_CONFIGURE;
    is_disable = decide_op.kind == OP_DISABLE;

    // completion against the open run
    active = in.state == QUEUE_ACTIVE;
    match = in.run_open && fields_match;
    new_line = !match || in.run_length_m1 == '0;
    attempt = decide_valid && is_completion && active;
    full = new_line && !state.room;
    accept = attempt && !full;
    ring_full = attempt && full;
    reach_eight = match && in.run_length_m1 == 3'd6;
    fire = accept && state.hit;
    close_current = accept && (reach_eight || fire);

    // other operations that close the open run
    close_other = ring_full
               || (is_timer && !state.first)
               || (is_reclaim && buffer_match)
               || is_configure || is_disable;
    signal = fire || ring_full || (decide_valid && is_timer && !state.first);
    clear_moderation = signal || is_disable;

    decided = '0;
    decided.kind = decide_op.kind;
    decided.cq = decide_op.cq;
    decided.record = decide_op.record;
    decided.took_record = accept;
    decided.geometry_layout = in.layout;
    decided.geometry_log2_size = in.log2_size;
    decided.geometry_base = in.base;
    decided.flush_index = in.producer_index;
    decided.new_buffer = candidate;
    decided.reclaim_buffer = decide_op.buffer;

    // flushes, the open run first
    decided.flush_first = decide_valid && in.run_open
                       && (accept ? (!match || close_current) : close_other);
    decided.flush_first_buffer = in.run_buffer;
    decided.flush_first_length = (accept && match) ? 4'(in.run_length_m1) + 4'd2
                                                   : 4'(in.run_length_m1) + 4'd1;
    decided.flush_second = accept && !match && close_current;
    first_lines = !decided.flush_first ? 2'd0
                : (decided.flush_first_length == 4'd1 ? 2'd1 : 2'd2);
    advance = first_lines + 2'(decided.flush_second);

    // staging writes and allocation
    allocate = accept && !match;
    decided.run_opened = accept && !match && !close_current;
    decided.stage_full = accept && !match;
    decided.stage_mini = accept && match;

    // event and deadline
    // A configure or disable always sends a request, which carries the final event of the old
    // configuration when unsignaled is not zero and changes the CQ's word in the event unit.
    decided.event_fire = signal || (decide_valid && (is_configure || is_disable));
    decided.event_kind = ring_full    ? EVENT_RING_FULL
                       : is_configure ? EVENT_CONFIGURE
                       : is_disable   ? EVENT_DISABLE
                       : EVENT_COMPLETION;
    decided.event_count = accept ? in.unsignaled + 8'd1 : in.unsignaled;
    decided.event_eq = decide_op.command.eq;
    decided.deadline_write = decide_valid
                          && (clear_moderation || is_configure || is_timer
                              || (accept && state.first && in.moderation_time != '0));
    decided.deadline_set = !(clear_moderation || is_configure || is_timer);
    decided.dropped = decide_valid && is_completion && !accept;
    decided.ring_full = ring_full;

    // producer index, all sums ahead of the select
    for (int step = 0; step < 4; step++)
      producer_plus[step] = in.producer_index + RING_INDEX_W'(step);

    unsignaled_plus_two = {1'b0, in.unsignaled} + 9'd2;
    hit_next = always_signal(in.moderation_count, in.moderation_time)
            || (in.moderation_count != '0 && unsignaled_plus_two >= {1'b0, in.moderation_count})
            || unsignaled_plus_two >= UNSIGNALED_TOP;
    hit_clear = always_signal(in.moderation_count, in.moderation_time)
             || in.moderation_count == 8'd1;
    two_room = !state.headroom[HEADROOM_W-1] && state.headroom[HEADROOM_W-2:1] != '0;

    // new context
    decided.value = in;
    decided.derived = state;
    decided.value.producer_index = producer_plus[advance];
    decided.event_producer = producer_plus[advance];
    if (accept) begin
      decided.value.unsignaled = in.unsignaled == 8'hff ? 8'hff : in.unsignaled + 8'd1;
      decided.value.run_open = !close_current;
      decided.value.run_length_m1 = match ? in.run_length_m1 + 3'd1 : 3'd0;
      decided.value.run_source = decide_op.record.source;
      decided.value.run_opcode = decide_op.record.opcode;
      decided.value.run_status = decide_op.record.status;
      decided.value.run_flow = decide_op.record.flow;
      decided.derived.first = 1'b0;
      decided.derived.hit = hit_next;
      if (new_line) begin
        decided.derived.headroom = state.headroom - 1'b1;
        decided.derived.room = two_room;
      end
    end else if (decided.flush_first) begin
      decided.value.run_open = 1'b0;
    end
    if (allocate)
      decided.value.run_buffer = candidate;
    if (ring_full)
      decided.value.state = QUEUE_ERROR;
    if (clear_moderation) begin
      decided.value.unsignaled = '0;
      decided.derived.first = 1'b1;
      decided.derived.hit = hit_clear;
    end
    if (decide_valid && is_doorbell)
      decided.value.consumer_index = decide_op.command.consumer_index;
    if (decide_valid && is_disable)
      decided.value.state = QUEUE_DISABLED;
    if (decide_valid && is_configure) begin
      decided.value.state = QUEUE_ACTIVE;
      decided.value.layout = decide_op.command.layout;
      decided.value.log2_size = decide_op.command.log2_size;
      decided.value.base = decide_op.command.base;
      decided.value.producer_index = '0;
      decided.value.consumer_index = '0;
      decided.value.moderation_count = decide_op.command.moderation_count;
      decided.value.moderation_time = decide_op.command.moderation_time;
      decided.value.unsignaled = '0;
      decided.value.run_open = 1'b0;
      decided.derived.headroom = ring_size(decide_op.command.log2_size);
      decided.derived.room = 1'b1;
      decided.derived.first = 1'b1;
      decided.derived.hit = always_signal(decide_op.command.moderation_count,
                                          decide_op.command.moderation_time)
                         || decide_op.command.moderation_count == 8'd1;
    end
  end

  cqe_slice_free free (
    .clk             (clk),
    .rst_n           (rst_n),
    .allocate        (allocate),
    .candidate       (candidate),
    .candidate_valid (candidate_valid),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .free_count      (free_buffers)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      hold_valid[0] <= 1'b0;
      hold_valid[1] <= 1'b0;
    end else begin
      write_valid <= decide_valid;
      hold_valid[0] <= write_valid;
      hold_valid[1] <= hold_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    write_stage <= decided;
    hold_queue[0] <= write_stage.cq;
    hold_context[0] <= write_stage.value;
    hold_derived[0] <= write_derived;
    hold_queue[1] <= hold_queue[0];
    hold_context[1] <= hold_context[0];
    hold_derived[1] <= hold_derived[0];
  end

  // line addresses of the flushes
  logic [RING_INDEX_W-1:0] line_index [3];
  logic [LINE_ADDR_W-1:0]  line_address [3];
  logic                    line_owner [3];
  logic [RING_INDEX_W-1:0] size_mask;
  flush_t                  flush_first_entry;
  flush_t                  flush_second_entry;
  logic [1:0]              second_line;
  logic [15:0]             flush_total;
  logic [15:0]             flush_total_next;

  assign size_mask = RING_INDEX_W'(ring_size(write_stage.geometry_log2_size) - 1'b1);

  for (genvar line = 0; line < 3; line++) begin : g_line
    assign line_index[line] = write_stage.flush_index + RING_INDEX_W'(line);
    assign line_address[line] = {write_stage.geometry_base, 3'b000}
                              + LINE_ADDR_W'(line_index[line] & size_mask);
    assign line_owner[line] = !line_index[line][write_stage.geometry_log2_size];
  end

  assign second_line = !write_stage.flush_first ? 2'd0
                     : (write_stage.flush_first_length == 4'd1 ? 2'd1 : 2'd2);

  always_comb begin
    flush_first_entry = '0;
    flush_first_entry.cq = {slice_number, write_stage.cq};
    flush_first_entry.buffer = write_stage.flush_first_buffer;
    flush_first_entry.length = write_stage.flush_first_length;
    flush_first_entry.layout = write_stage.geometry_layout;
    flush_first_entry.line0_addr = line_address[0];
    flush_first_entry.line0_owner = line_owner[0];
    if (write_stage.flush_first_length != 4'd1) begin
      flush_first_entry.line1_addr = line_address[1];
      flush_first_entry.line1_owner = line_owner[1];
    end

    flush_second_entry = '0;
    flush_second_entry.cq = {slice_number, write_stage.cq};
    flush_second_entry.buffer = write_stage.new_buffer;
    flush_second_entry.length = 4'd1;
    flush_second_entry.layout = write_stage.geometry_layout;
    flush_second_entry.line0_addr = line_address[second_line];
    flush_second_entry.line0_owner = line_owner[second_line];
  end

  logic   flush_write_first;
  logic   flush_write_second;
  flush_t flush_write_first_data;
  logic   flush_single;
  logic   flush_double;
  logic   event_single;
  logic   event_double;
  logic   deadline_single;
  logic   deadline_double;
  logic   order_single;
  logic   order_double;

  assign flush_write_first = write_valid && (write_stage.flush_first || write_stage.flush_second);
  assign flush_write_second = write_valid && write_stage.flush_first && write_stage.flush_second;
  assign flush_write_first_data = write_stage.flush_first ? flush_first_entry : flush_second_entry;

  cqe_slice_fifo #(.WIDTH($bits(flush_t)), .DEPTH_LOG2(FLUSH_DEPTH_LOG2)) flush_fifo (
    .clk               (clk),
    .rst_n             (rst_n),
    .write_first       (flush_write_first),
    .write_first_data  (flush_write_first_data),
    .write_second      (flush_write_second),
    .write_second_data (flush_second_entry),
    .read_valid        (flush_valid),
    .read_ready        (flush_ready),
    .read_data         (flush),
    .read_uncorrectable (flush_uncorrectable),
    .read_discarded    (),
    .count             (flush_count),
    .read_single       (flush_single),
    .read_double       (flush_double)
  );

  // event requests
  event_request_t event_entry;

  assign flush_total_next = flush_total + 16'(flush_write_first) + 16'(flush_write_second);
  assign flushes_pushed   = flush_total;

  always_comb begin
    event_entry.cq = {slice_number, write_stage.cq};
    event_entry.kind = write_stage.event_kind;
    event_entry.producer_index = write_stage.event_producer;
    event_entry.flush_mark = flush_total_next;
    event_entry.count = write_stage.event_count;
    event_entry.eq = write_stage.event_eq;
  end

  cqe_slice_fifo #(.WIDTH($bits(event_request_t)), .DEPTH_LOG2(EVENT_DEPTH_LOG2), .DISCARD(1)) event_fifo (
    .clk               (clk),
    .rst_n             (rst_n),
    .write_first       (write_valid && write_stage.event_fire),
    .write_first_data  (event_entry),
    .write_second      (1'b0),
    .write_second_data ('0),
    .read_valid        (event_valid),
    .read_ready        (event_ready),
    .read_data         (event_request),
    .read_uncorrectable (),
    .read_discarded    (event_discarded),
    .count             (event_count),
    .read_single       (event_single),
    .read_double       (event_double)
  );

  // staging writes
  logic [7:0]       stage_write;
  logic [6:0]       stage_write_address;
  logic [7:0][63:0] stage_write_data;
  logic [7:0]       stage_single;
  logic [7:0]       stage_double;
  trailer_t         full_trailer;
  mini_t            mini_entry;

  always_comb begin
    full_trailer.owner = line_owner[second_line];
    full_trailer.kind = LINE_FULL;
    full_trailer.layout = write_stage.geometry_layout;
    full_trailer.count = 4'd1;

    mini_entry.trailer = '0;
    mini_entry.tail = write_stage.geometry_layout == LAYOUT_HASH ? write_stage.record.flow_hash
                                                                  : write_stage.record.checksum;
    mini_entry.byte_count = write_stage.record.byte_count;
    mini_entry.wqe_counter = write_stage.record.wqe_counter;

    stage_write = '0;
    stage_write_address = write_stage.stage_full ? {write_stage.new_buffer, 1'b0}
                                                 : {write_stage.value.run_buffer, 1'b1};
    stage_write_data = '0;
    if (write_stage.stage_full) begin
      stage_write = 8'hff;
      stage_write_data[0] = write_stage.record[63:0];
      stage_write_data[1] = write_stage.record[127:64];
      stage_write_data[7] = {full_trailer, 56'd0};
    end else if (write_stage.stage_mini) begin
      stage_write[write_stage.value.run_length_m1] = 1'b1;
      for (int lane = 0; lane < 8; lane++)
        stage_write_data[lane] = mini_entry;
    end
    if (!write_valid)
      stage_write = '0;

    if (init_busy) begin
      stage_write = 8'hff;
      stage_write_address = init_index[6:0];
      stage_write_data = '0;
    end
  end

  cqe_slice_stage staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (stage_write),
    .write_address (stage_write_address),
    .write_data    (stage_write_data),
    .read_enable   (stage_read),
    .read_address  ({stage_buffer, stage_row}),
    .read_lanes    (stage_lanes),
    .read_data     (stage_data),
    .read_single   (stage_single),
    .read_double   (stage_double)
  );

  // deadline table and scanner
  logic       deadline_write;
  logic [7:0] deadline_queue;

  assign deadline_write = init_busy || (write_valid && write_stage.deadline_write);
  assign deadline_queue = init_busy ? init_index : write_stage.cq;

  cqe_slice_timer timer (
    .clk           (clk),
    .rst_n         (rst_n),
    .tick          (tick),
    .enable        (!init_busy),
    .write_enable  (deadline_write),
    .write_queue   (deadline_queue),
    .write_set     (!init_busy && write_stage.deadline_set),
    .write_delay   (write_stage.value.moderation_time),
    .request_valid (timer_request_valid),
    .request_queue (timer_request_queue),
    .request_taken (timer_taken),
    .read_single   (deadline_single),
    .read_double   (deadline_double)
  );

  // open runs in order of opening
  cqe_slice_order order (
    .clk           (clk),
    .rst_n         (rst_n),
    .insert_valid  (write_valid && write_stage.run_opened),
    .insert_buffer (write_stage.new_buffer),
    .insert_queue  (write_stage.cq),
    .remove_valid  (write_valid && (write_stage.flush_first || write_stage.kind == OP_RECLAIM)),
    .remove_buffer (write_stage.kind == OP_RECLAIM ? write_stage.reclaim_buffer
                                                   : write_stage.flush_first_buffer),
    .head_valid    (head_valid),
    .head_buffer   (head_buffer),
    .head_queue    (head_queue),
    .crowded       (order_crowded),
    .count         (open_runs),
    .read_single   (order_single),
    .read_double   (order_double)
  );

  // reclaim, one operation in flight at a time, also when the opening order list runs short of room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reclaim_pending <= 1'b0;
      reclaim_busy <= 1'b0;
      reclaim_buffer <= '0;
      reclaim_queue <= '0;
    end else begin
      if (reclaim_taken) begin
        reclaim_pending <= 1'b0;
        reclaim_busy <= 1'b1;
      end else if (!reclaim_pending && !reclaim_busy && head_valid
                   && (open_runs > 7'(RECLAIM_LIMIT) || order_crowded)) begin
        reclaim_pending <= 1'b1;
        reclaim_buffer <= head_buffer;
        reclaim_queue <= head_queue;
      end
      if (write_valid && write_stage.kind == OP_RECLAIM)
        reclaim_busy <= 1'b0;
    end
  end

  // reset sweep and counters
  logic [12:0] single_flags;
  logic [12:0] double_flags;
  logic [3:0]  single_pulses;
  logic [3:0]  double_pulses;

  // error flags come straight from the decoders, so they are registered before counting
  assign single_pulses = 4'($countones(single_flags));
  assign double_pulses = 4'($countones(double_flags));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_index <= '0;
      doorbell_bubble <= 1'b0;
      flush_total <= '0;
      dropped <= '0;
      ring_full_errors <= '0;
      ecc_single <= '0;
      ecc_double <= '0;
      single_flags <= '0;
      double_flags <= '0;
    end else begin
      if (init_busy) begin
        init_index <= init_index + 1'b1;
        if (init_index == 8'hff)
          init_busy <= 1'b0;
      end

      doorbell_bubble <= admit && admit_op.kind == OP_DOORBELL;

      flush_total <= flush_total_next;

      if (write_valid && write_stage.dropped)
        dropped <= dropped + 1'b1;
      if (write_valid && write_stage.ring_full)
        ring_full_errors <= ring_full_errors + 1'b1;

      single_flags <= {order_single, deadline_single, event_single, flush_single, stage_single,
                       context_single_held && context_used};
      double_flags <= {order_double, deadline_double, event_double, flush_double, stage_double,
                       context_double_held && context_used};
      ecc_single <= 17'(ecc_single) + 17'(single_pulses) > 17'hffff ? 16'hffff
                  : ecc_single + 16'(single_pulses);
      ecc_double <= 17'(ecc_double) + 17'(double_pulses) > 17'hffff ? 16'hffff
                  : ecc_double + 16'(double_pulses);
    end
  end

  assign stage_uncorrectable = stage_double;

  logic unused_candidate;
  assign unused_candidate = candidate_valid;

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (admit && init_busy)
        $error("slice %m admitted an operation during its reset sweep");
      if (room_count_ok
          && !(32'(event_count) + 32'(ops_in_flight) + 1 <= (1 << EVENT_DEPTH_LOG2)
               && 32'(flush_count) + 2 * (32'(ops_in_flight) + 1) <= (1 << FLUSH_DEPTH_LOG2)))
        $error("slice %m: registered room with %0d events, %0d flushes and %0d operations in flight",
               event_count, flush_count, ops_in_flight);
    end
  end
`endif

endmodule
