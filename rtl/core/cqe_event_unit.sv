module cqe_event_unit
  import cqe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           event_valid,
  output logic [3:0]           event_ready,
  input  event_request_t [3:0] event_request,

  input  logic                 arm_valid,
  input  logic [9:0]           arm_cq,
  input  logic [9:0]           probe_cq,
  output logic                 probe_busy,

  output logic                 configure_done,
  output logic [9:0]           configure_cq,
  output logic [GENERATION_W-1:0] configure_generation,

  input  logic                 eq_config_valid,
  input  logic [5:0]           eq_config_eq,
  input  logic [20:0]          eq_config_base,
  input  logic [3:0]           eq_config_log2_size,
  input  logic                 eq_config_enable,
  input  logic [EPOCH_W-1:0]   eq_config_epoch,

  input  logic                 eq_doorbell_valid,
  input  logic [5:0]           eq_doorbell_eq,
  input  logic [13:0]          eq_doorbell_index,

  output logic                 event_write_valid,
  input  logic                 event_write_ready,
  output event_write_t         event_write,

  output event_status_t        status
);

  localparam int ARM_DEPTH = 4;
  localparam int OUT_DEPTH = 5;
  localparam int TABLE_ROWS = 16;
  localparam int TABLE_LANES = NUM_CQ / TABLE_ROWS;
  localparam logic [3:0] LOG2_SIZE_MAX = 4'd11;

  // the CQ to EQ map shares the word, so the sweep after reset keeps it with the generation
  typedef struct packed {
    logic        armed;
    logic        pending;
    logic [3:0]  kind;
    logic [RING_INDEX_W-1:0] producer_index;
    logic [ORDER_COUNT_W-1:0] flush_mark;
    logic [EVENT_COUNT_W-1:0] count;
    logic [5:0]  eq;
    logic [GENERATION_W-1:0] generation;
  } arm_state_t;

  localparam int ARM_STATE_W = $bits(arm_state_t);

  // arm state sweep after reset
  logic       clearing;
  logic [9:0] clear_address;
  logic       sweep_command;
  logic       config_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing && !sweep_command && !config_pending) begin
      clear_address <= clear_address + 10'd1;
      if (clear_address == 10'd1023)
        clearing <= 1'b0;
    end
  end

  // pending arms, a waiting and a repeat bit per CQ
  // The register block cannot hold an arm back, so each arm is written here in the cycle it
  // arrives. Lane cq[9:4] is a 16 x 2 LUT RAM addressed by cq[3:0], and one row is read and
  // written per cycle. A row whose live bit is clear holds no arm whatever the RAM says, so the
  // table needs no clearing after reset.
  logic [TABLE_ROWS-1:0]      row_live;
  logic [3:0]                 row_pointer;
  logic [3:0]                 scan_row;
  logic                       scan_found;
  logic [3:0]                 table_row;
  logic                       table_take;
  logic [TABLE_LANES-1:0]     row_waiting;
  logic [TABLE_LANES-1:0]     row_again;
  logic [TABLE_LANES-1:0]     arrival_lane;
  logic [TABLE_LANES-1:0]     work_waiting;
  logic [TABLE_LANES-1:0]     work_again;
  logic [3:0]                 work_row;
  logic                       work_empty;

  function automatic logic [3:0] first_row(input logic [TABLE_ROWS-1:0] rows);
    first_row = '0;
    for (int row = TABLE_ROWS - 1; row >= 0; row--)
      if (rows[row])
        first_row = 4'(row);
  endfunction

  function automatic logic [5:0] first_lane(input logic [TABLE_LANES-1:0] lanes);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_first;
    logic [2:0]      group;
    for (int index = 0; index < 8; index++) begin
      group_any[index] = |lanes[8*index +: 8];
      group_first[index] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--)
        if (lanes[8*index + bit_index])
          group_first[index] = 3'(bit_index);
    end
    group = '0;
    for (int index = 7; index >= 0; index--)
      if (group_any[index])
        group = 3'(index);
    return {group, group_first[group]};
  endfunction

  // next live row after the last one taken
  // The choice is registered to keep it off the table address, so a row taken in one cycle can
  // be chosen again in the next, where it is found dead.
  logic [3:0] pick_row;

  always_comb begin
    logic [TABLE_ROWS-1:0] ahead;
    for (int row = 0; row < TABLE_ROWS; row++)
      ahead[row] = row_live[row] && 4'(row) >= row_pointer;
    pick_row = ahead != '0 ? first_row(ahead) : first_row(row_live);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scan_row <= '0;
    else
      scan_row <= pick_row;
  end

  assign scan_found = row_live[scan_row];
  assign work_empty = work_waiting == '0;
  assign table_row = arm_valid ? arm_cq[3:0] : scan_row;
  assign table_take = work_empty && (arm_valid || scan_found);
  assign arrival_lane = TABLE_LANES'(arm_valid) << arm_cq[9:4];

  for (genvar lane = 0; lane < TABLE_LANES; lane++) begin : g_lane
    logic       lane_write;
    logic [1:0] lane_data;
    logic [1:0] lane_read;

    // a take clears the row, an arm into a dead row clears its other lanes
    assign lane_write = table_take || (arm_valid && (arrival_lane[lane] || !row_live[table_row]));
    assign lane_data = table_take || !arrival_lane[lane] ? 2'b00
                     : {row_live[table_row] && lane_read[0], 1'b1};

    cqe_lutram #(.DEPTH(TABLE_ROWS), .WIDTH(2)) arms (
      .write_clk     (clk),
      .write_enable  (lane_write),
      .write_address (table_row),
      .write_data    (lane_data),
      .read_address  (table_row),
      .read_data     (lane_read)
    );

    assign row_waiting[lane] = row_live[table_row] && lane_read[0];
    assign row_again[lane] = row_live[table_row] && lane_read[1];
  end

  // work register, one row of arms handed to the arm FIFO one at a time
  logic [ARM_DEPTH-1:0][9:0] arm_queue;
  logic [ARM_DEPTH-1:0]      arm_queue_again;
  logic [2:0]                arm_count;
  logic                      arm_pop;
  logic                      arm_push;
  logic [5:0]                push_lane;

  assign push_lane = first_lane(work_waiting);
  assign arm_push = !work_empty && arm_count != 3'(ARM_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_live <= '0;
      row_pointer <= '0;
      work_waiting <= '0;
      work_again <= '0;
      work_row <= '0;
    end else begin
      if (table_take) begin
        row_live[table_row] <= 1'b0;
        row_pointer <= table_row + 4'd1;
        work_waiting <= row_waiting | arrival_lane;
        work_again <= row_again | (row_waiting & arrival_lane);
        work_row <= table_row;
      end else begin
        if (arm_valid)
          row_live[table_row] <= 1'b1;
        if (arm_push)
          work_waiting[push_lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_count <= '0;
    end else begin
      arm_count <= arm_count + 3'(arm_push) - 3'(arm_pop);
    end
  end

  // An arm of the probed CQ somewhere between the register block and admission, for CQ
  // configures. A live row stands for all 64 CQs in it, which only delays a configure.
  logic probe_hit;

  always_comb begin
    probe_hit = row_live[probe_cq[3:0]] || (arm_valid && arm_cq == probe_cq)
             || (work_row == probe_cq[3:0] && work_waiting[probe_cq[9:4]]);
    for (int i = 0; i < ARM_DEPTH; i++)
      if (3'(i) < arm_count && arm_queue[i] == probe_cq)
        probe_hit = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      probe_busy <= 1'b1;
    else
      probe_busy <= probe_hit;
  end

  always_ff @(posedge clk) begin
    if (arm_pop) begin
      for (int i = 0; i < ARM_DEPTH - 1; i++) begin
        arm_queue[i] <= arm_queue[i + 1];
        arm_queue_again[i] <= arm_queue_again[i + 1];
      end
    end
    if (arm_push) begin
      arm_queue[2'(arm_count - 3'(arm_pop))] <= {push_lane, work_row};
      arm_queue_again[2'(arm_count - 3'(arm_pop))] <= work_again[push_lane];
    end
  end

  // EQ configuration waits until no event is in flight
  logic [5:0]  config_eq;
  logic [20:0] config_base;
  logic [3:0]  config_log2_size;
  logic        config_enable;
  logic [EPOCH_W-1:0] config_epoch;
  logic        config_apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
    end else if (eq_config_valid) begin
      config_pending <= 1'b1;
    end else if (config_apply) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (eq_config_valid) begin
      config_eq <= eq_config_eq;
      config_base <= eq_config_base;
      config_log2_size <= eq_config_log2_size > LOG2_SIZE_MAX ? LOG2_SIZE_MAX : eq_config_log2_size;
      config_enable <= eq_config_enable;
      config_epoch <= eq_config_epoch;
    end
  end

  // pipeline registers
  logic                     stage1_valid;
  logic                     stage1_sweep;
  logic                     stage1_stale;
  logic                     stage1_event;
  logic                     stage1_arm;
  logic                     stage1_again;
  logic [9:0]               stage1_cq;
  event_request_t           stage1_request;

  logic                     stage2_valid;
  logic                     stage2_sweep;
  logic                     stage2_stale;
  logic                     stage1_eq_ahead;
  logic [5:0]               stage1_eq;
  logic                     stage2_eq_ahead;
  logic [5:0]               stage2_eq_bypass;
  logic [5:0]               stage2_eq;
  logic                     stage2_event;
  logic                     stage2_arm;
  logic                     stage2_again;
  logic [9:0]               stage2_cq;
  event_request_t           stage2_request;
  arm_state_t               stage2_read;

  logic                     write_valid;
  logic [9:0]               write_cq;
  arm_state_t               write_state;
  logic                     older_valid;
  logic [9:0]               older_cq;
  arm_state_t               older_state;

  logic                     stage3_valid;

  logic [$clog2(OUT_DEPTH+1)-1:0] out_count;

  // request entries, a holding and a skid entry per slice
  // The ready towards each slice comes from a flop and the requests land in flops, so both
  // wires between the slices and the middle of the device start and end at registers. A
  // request that arrives while the holding entry waits goes to the skid entry, and ready falls
  // from the next cycle.
  logic [3:0]           hold_valid;
  event_request_t [3:0] hold_request;
  logic [3:0]           skid_valid;
  event_request_t [3:0] skid_request;
  logic [3:0]           hold_free;

  // selection: arm first, and an event of the same CQ in the same cycle goes with it
  logic [1:0] round_robin;
  logic       take_arm;
  logic       take_event;
  logic [1:0] event_slice;
  logic [9:0] select_cq;
  logic [3:0] command_head;
  logic [1:0] command_slice;
  logic [1:0] take_slice;
  logic       admit;
  logic       admit_work;
  logic       room;

  always_comb begin
    logic [3:0] same_cq;
    logic [1:0] candidate;

    candidate = round_robin;
    take_arm = arm_count != '0;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      same_cq[slice] = hold_valid[slice] && hold_request[slice].cq == arm_queue[0];

    take_event = 1'b0;
    event_slice = '0;
    if (take_arm) begin
      for (int slice = NUM_SLICES - 1; slice >= 0; slice--) begin
        if (same_cq[slice]) begin
          take_event = 1'b1;
          event_slice = 2'(slice);
        end
      end
    end else begin
      for (int offset = NUM_SLICES - 1; offset >= 0; offset--) begin
        candidate = round_robin + 2'(offset);
        if (hold_valid[candidate]) begin
          take_event = 1'b1;
          event_slice = candidate;
        end
      end
    end
  end

  assign room = 32'(out_count) + 32'(stage1_valid) + 32'(stage2_valid) + 32'(stage3_valid)
              < OUT_DEPTH;
  // The sweep after reset passes every CQ through the pipeline, one per cycle. A configure or
  // disable request at the head of a slice takes the place of a sweep step, so that a host can
  // configure and arm queues during the sweep. No arm is taken meanwhile, so none is written.
  // The sweep also pauses while an EQ configuration is pending, so that it is applied within
  // four cycles as at any other time. The register block relies on that bound for the next EQ
  // configure or doorbell.
  always_comb begin
    command_slice = '0;
    for (int slice = NUM_SLICES - 1; slice >= 0; slice--) begin
      command_head[slice] = hold_valid[slice] && (hold_request[slice].kind == EVENT_CONFIGURE
                                                  || hold_request[slice].kind == EVENT_DISABLE);
      if (command_head[slice])
        command_slice = 2'(slice);
    end
  end

  assign sweep_command = clearing && !config_pending && command_head != '0;
  assign take_slice = clearing ? command_slice : event_slice;
  assign admit_work = !clearing && !config_pending && room && (take_arm || take_event);
  assign admit = (clearing && !config_pending) || admit_work;
  assign arm_pop = admit_work && take_arm;
  assign select_cq = sweep_command ? hold_request[command_slice].cq
                   : clearing ? clear_address
                   : take_arm ? arm_queue[0] : hold_request[event_slice].cq;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_entry
    logic accept;

    assign hold_free[slice] = !hold_valid[slice] || (admit_work && take_event && event_slice == 2'(slice))
                           || (sweep_command && command_slice == 2'(slice));
    assign accept = event_valid[slice] && event_ready[slice];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[slice] <= 1'b0;
        skid_valid[slice] <= 1'b0;
        event_ready[slice] <= 1'b0;
      end else begin
        if (hold_free[slice])
          hold_valid[slice] <= skid_valid[slice] || accept;
        skid_valid[slice] <= !hold_free[slice] && (skid_valid[slice] || accept);
        event_ready[slice] <= hold_free[slice] || !(skid_valid[slice] || accept);
      end
    end

    // accept is never high while the skid entry is full, so the entries load without it
    always_ff @(posedge clk) begin
      if (hold_free[slice])
        hold_request[slice] <= skid_valid[slice] ? skid_request[slice] : event_request[slice];
      if (!skid_valid[slice])
        skid_request[slice] <= event_request[slice];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (admit_work && take_event && !take_arm) begin
      round_robin <= event_slice + 2'd1;
    end
  end

  // arm state and CQ to EQ map
  arm_state_t arm_read;
  logic       arm_write_enable;
  logic [9:0] arm_write_address;
  arm_state_t arm_write_data;
  logic       arm_single;
  logic       arm_double;
  logic       arm_collision;

  // A read in the admit stage that meets the write of its queue from the decision stage gets
  // an undefined word from the block RAM. The bypass from the last two writes replaces that
  // word, so its SECDED flags are not counted. The compare is made one stage later, of stage 1
  // with the registered write, to keep it off the select of the CQ. The sweep after reset
  // writes through the decision stage as well, so every write that a read can meet is one of
  // that stage.
  assign arm_collision = stage1_valid && write_valid && write_cq == stage1_cq;

  cqe_mem #(.DEPTH(NUM_CQ), .WIDTH(ARM_STATE_W)) arm_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (arm_write_enable),
    .write_address (arm_write_address),
    .write_data    (arm_write_data),
    .read_enable   (admit),
    .read_address  (select_cq),
    .read_data     (arm_read),
    .read_single   (arm_single),
    .read_double   (arm_double),
    .single_count  (),
    .double_count  (),
    .count_clear   (1'b0)
  );

  // memory output registered for the decision stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= admit;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      stage1_sweep <= clearing && !sweep_command;
      // a CQ that the sweep has not reached still holds its arm and pending event from before
      // the reset
      stage1_stale <= sweep_command && hold_request[command_slice].cq >= clear_address;
      stage1_event <= (admit_work && take_event) || sweep_command;
      stage1_arm <= admit_work && take_arm;
      stage1_again <= arm_queue_again[0];
      stage1_cq <= select_cq;
      stage1_request <= hold_request[take_slice];
    end
    stage2_sweep <= stage1_sweep;
    stage2_stale <= stage1_stale;
    stage2_eq_ahead <= stage1_eq_ahead;
    stage2_eq_bypass <= stage1_eq;
    stage2_event <= stage1_event;
    stage2_arm <= stage1_arm;
    stage2_again <= stage1_again;
    stage2_cq <= stage1_cq;
    stage2_request <= stage1_request;
    stage2_read <= arm_read;
  end

  // EQ of the request in stage 1 from the two writes ahead, the same sources as the decision's
  // bypass one cycle later. Only a two-way choice with the registered word is then left in front
  // of the EQ tables, and the block RAM output and its decoder stay off the choice.
  logic [5:0] eq_ahead;

  assign eq_ahead = stage2_event && stage2_request.kind == EVENT_CONFIGURE ? stage2_request.eq : stage2_eq;
  assign stage1_eq_ahead = (stage2_valid && stage2_cq == stage1_cq) || (write_valid && write_cq == stage1_cq);
  assign stage1_eq = stage2_valid && stage2_cq == stage1_cq ? eq_ahead : write_state.eq;
  assign stage2_eq = stage2_eq_ahead ? stage2_eq_bypass : stage2_read.eq;

  // decision: bypass from the last two writes, the older one missed the read
  arm_state_t state;
  arm_state_t next_state;
  logic       command;
  logic       final_event;
  logic       emit;
  logic [3:0] emit_kind;
  logic [RING_INDEX_W-1:0] emit_producer;
  logic [ORDER_COUNT_W-1:0] emit_mark;
  logic [EVENT_COUNT_W-1:0] emit_count;
  logic [EVENT_COUNT_W-1:0] command_dropped;

  always_comb begin
    if (write_valid && write_cq == stage2_cq)
      state = write_state;
    else if (older_valid && older_cq == stage2_cq)
      state = older_state;
    else
      state = stage2_read;
    if (stage2_stale) begin
      state.armed = 1'b0;
      state.pending = 1'b0;
    end

    // a configure or disable carries the final event of the old configuration when its count
    // is not zero
    command = stage2_event && (stage2_request.kind == EVENT_CONFIGURE
                               || stage2_request.kind == EVENT_DISABLE);
    final_event = stage2_event && (!command || stage2_request.count != '0);

    // event first, then the arm, then the repeated arm, then the configure
    next_state = state;
    emit = 1'b0;
    emit_kind = command ? EVENT_COMPLETION : stage2_request.kind;
    emit_producer = stage2_request.producer_index;
    emit_mark = stage2_request.flush_mark;
    emit_count = EVENT_COUNT_W'(stage2_request.count);
    command_dropped = '0;
    if (final_event) begin
      if (next_state.armed) begin
        emit = 1'b1;
        next_state.armed = 1'b0;
      end else begin
        next_state.count = (next_state.pending ? next_state.count : '0) + EVENT_COUNT_W'(stage2_request.count);
        next_state.pending = 1'b1;
        next_state.kind = emit_kind;
        next_state.producer_index = stage2_request.producer_index;
        next_state.flush_mark = stage2_request.flush_mark;
      end
    end
    if (stage2_arm) begin
      if (next_state.pending) begin
        emit = 1'b1;
        emit_kind = next_state.kind;
        emit_producer = next_state.producer_index;
        emit_mark = next_state.flush_mark;
        emit_count = next_state.count;
        next_state.pending = 1'b0;
        next_state.armed = stage2_again;
      end else begin
        next_state.armed = 1'b1;
      end
    end
    if (command) begin
      command_dropped = next_state.pending ? next_state.count : '0;
      next_state.pending = 1'b0;
      next_state.armed = 1'b0;
      next_state.generation = state.generation + GENERATION_W'(1);
      if (stage2_request.kind == EVENT_CONFIGURE)
        next_state.eq = stage2_request.eq;
    end
    if (stage2_sweep) begin
      next_state.armed = 1'b0;
      next_state.pending = 1'b0;
    end
  end

  assign arm_write_enable = stage2_valid;
  assign arm_write_address = stage2_cq;
  assign arm_write_data = next_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      older_valid <= 1'b0;
      configure_done <= 1'b0;
    end else begin
      write_valid <= stage2_valid;
      older_valid <= write_valid;
      configure_done <= stage2_valid && command;
    end
  end

  always_ff @(posedge clk) begin
    write_cq <= stage2_cq;
    write_state <= next_state;
    older_cq <= write_cq;
    older_state <= write_state;
    configure_generation <= next_state.generation;
    configure_cq <= stage2_cq;
  end

  // EQ tables, read in the decision stage and used one stage later
  typedef struct packed {
    logic [20:0] base;
    logic [3:0]  log2_size;
    logic [EPOCH_W-1:0] epoch;
  } eq_shape_t;

  logic [NUM_EQ-1:0] eq_enable;
  eq_shape_t         shape_read;
  logic [13:0]       producer_read;
  logic [13:0]       consumer_read;
  logic              table_read;
  logic [2:0]        table_single;
  logic [2:0]        table_double;
  logic              post;
  logic              drop;

  logic                     stage3_emit;
  logic [9:0]               stage3_cq;
  logic [5:0]               stage3_eq;
  logic [3:0]               stage3_kind;
  logic [RING_INDEX_W-1:0]  stage3_producer_index;
  logic [ORDER_COUNT_W-1:0] stage3_mark;
  logic [GENERATION_W-1:0]  stage3_generation;
  logic [EVENT_COUNT_W-1:0] stage3_count;
  logic                     stage3_enable;
  eq_shape_t                stage3_shape;
  logic [13:0]              stage3_producer;
  logic [13:0]              stage3_consumer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_enable <= '0;
    end else if (config_apply) begin
      eq_enable[config_eq] <= config_enable;
    end
  end

  assign config_apply = config_pending && !stage1_valid && !stage2_valid && !stage3_valid;
  assign table_read = stage2_valid && emit && eq_enable[stage2_eq];

  cqe_lutram_ecc #(.DEPTH(NUM_EQ), .WIDTH($bits(eq_shape_t))) eq_shape (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (config_apply),
    .write_address (config_eq),
    .write_data    ({config_base, config_log2_size, config_epoch}),
    .read_enable   (table_read),
    .read_address  (stage2_eq),
    .read_data     (shape_read),
    .read_single   (table_single[0]),
    .read_double   (table_double[0]),
    .single_count  (),
    .double_count  (),
    .count_clear   (1'b0)
  );

  cqe_lutram_ecc #(.DEPTH(NUM_EQ), .WIDTH(14)) eq_producer_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (config_apply || post),
    .write_address (config_apply ? config_eq : stage3_eq),
    .write_data    (config_apply ? 14'd0 : stage3_producer + 14'd1),
    .read_enable   (table_read),
    .read_address  (stage2_eq),
    .read_data     (producer_read),
    .read_single   (table_single[1]),
    .read_double   (table_double[1]),
    .single_count  (),
    .double_count  (),
    .count_clear   (1'b0)
  );

  cqe_lutram_ecc #(.DEPTH(NUM_EQ), .WIDTH(14)) eq_consumer_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (config_apply || eq_doorbell_valid),
    .write_address (config_apply ? config_eq : eq_doorbell_eq),
    .write_data    (config_apply ? 14'd0 : eq_doorbell_index),
    .read_enable   (table_read),
    .read_address  (stage2_eq),
    .read_data     (consumer_read),
    .read_single   (table_single[2]),
    .read_double   (table_double[2]),
    .single_count  (),
    .double_count  (),
    .count_clear   (1'b0)
  );

  // the table read misses a post to the same EQ in the stage ahead, which is forwarded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_emit <= emit;
    stage3_cq <= stage2_cq;
    stage3_eq <= stage2_eq;
    stage3_kind <= emit_kind;
    stage3_producer_index <= emit_producer;
    stage3_mark <= emit_mark;
    stage3_generation <= state.generation;
    stage3_count <= emit_count;
    stage3_enable <= eq_enable[stage2_eq];
    stage3_shape <= shape_read;
    stage3_producer <= post && stage3_eq == stage2_eq ? stage3_producer + 14'd1 : producer_read;
    stage3_consumer <= consumer_read;
  end

  // full when the ring holds 4 << log2_size entries
  logic [13:0] eq_used;
  logic [13:0] eq_entries;
  logic [11:0] line_mask;
  logic        eq_full;

  assign eq_used = stage3_producer - stage3_consumer;
  assign eq_entries = 14'd4 << stage3_shape.log2_size;
  assign eq_full = eq_used >= eq_entries;
  assign line_mask = 12'((13'd1 << stage3_shape.log2_size) - 13'd1);

  assign post = stage3_valid && stage3_emit && stage3_enable && !eq_full;
  assign drop = stage3_valid && stage3_emit && !(stage3_enable && !eq_full);

  event_write_t post_write;

  always_comb begin
    post_write.slice = stage3_cq[9:8];
    post_write.flush_mark = stage3_mark;
    post_write.cq = stage3_cq;
    post_write.kind = stage3_kind;
    post_write.producer_index = stage3_producer_index;
    post_write.generation = stage3_generation;
    post_write.count = stage3_count;
    post_write.epoch = stage3_shape.epoch;
    post_write.line_addr = stage3_shape.base + LINE_ADDR_W'(stage3_producer[13:2] & line_mask);
    post_write.sub = stage3_producer[1:0];
    post_write.owner = !stage3_producer[stage3_shape.log2_size + 4'd2];
  end

  // output FIFO, admission keeps room for everything in flight
  event_write_t [OUT_DEPTH-1:0] out_queue;
  logic                         out_pop;

  assign event_write_valid = out_count != '0;
  assign event_write = out_queue[0];
  assign out_pop = event_write_valid && event_write_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
    end else begin
      out_count <= out_count + $bits(out_count)'(post) - $bits(out_count)'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (out_pop) begin
      for (int i = 0; i < OUT_DEPTH - 1; i++)
        out_queue[i] <= out_queue[i + 1];
    end
    if (post)
      out_queue[out_count - $bits(out_count)'(out_pop)] <= post_write;
  end

  // status, error flags registered before they are counted
  logic [15:0] written;
  logic [15:0] dropped;
  logic [31:0] discarded;
  logic [EVENT_COUNT_W-1:0] command_discard;
  logic [3:0]  single_flags;
  logic [3:0]  double_flags;
  logic [15:0] ecc_single;
  logic [15:0] ecc_double;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] flags);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'($countones(flags));
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      dropped <= '0;
      discarded <= '0;
      command_discard <= '0;
      single_flags <= '0;
      double_flags <= '0;
      ecc_single <= '0;
      ecc_double <= '0;
    end else begin
      written <= written + 16'(post);
      dropped <= dropped + 16'(drop);
      command_discard <= stage2_valid ? command_dropped : '0;
      discarded <= discarded + 32'(command_discard) + (drop ? 32'(stage3_count) : 32'd0);
      single_flags <= {table_single, arm_single & ~arm_collision};
      double_flags <= {table_double, arm_double & ~arm_collision};
      ecc_single <= saturating_add(ecc_single, single_flags);
      ecc_double <= saturating_add(ecc_double, double_flags);
    end
  end

  assign status.written = written;
  assign status.dropped = dropped;
  assign status.discarded = discarded;
  assign status.ecc_single = ecc_single;
  assign status.ecc_double = ecc_double;

  logic unused;
  assign unused = ^{stage2_request.cq};

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if ((eq_config_valid || eq_doorbell_valid) && config_pending)
        $error("event unit %m took an EQ command while a configuration was pending");
      if (stage2_valid && stage2_eq != state.eq)
        $error("event unit %m: EQ of cq %0d from stage 1 is %0d, the decision has %0d", stage2_cq, stage2_eq,
               state.eq);
      if ((skid_valid & ~hold_valid) != '0)
        $error("event unit %m has a skid entry without its holding entry, %b %b", skid_valid, hold_valid);
    end
  end
`endif

endmodule
