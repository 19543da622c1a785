module cqe_consumer_poll
  import cqe_pkg::*;
#(
  parameter int SLOTS = 4,
  parameter int EVENT_DEPTH = 8,
  localparam int SLOT_W = $clog2(SLOTS),
  localparam int EVENT_W = $clog2(EVENT_DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    run,
  input  logic                    doorbell_enable,
  input  logic [15:0]             poll_gap,
  input  logic [2:0]              backoff_max,

  input  logic                    eq_config_valid,
  input  eq_config_t              eq_config,
  input  logic                    cq_config_valid,
  input  cq_config_t              cq_config,
  input  logic                    wake_valid,
  input  logic [5:0]              wake_eq,

  // request to the read arbiter
  output logic                    request_valid,
  output logic [SLOT_W-1:0]       request_slot,
  output logic [LINE_ADDR_W-1:0]  request_line,
  output logic                    request_half,
  input  logic                    request_load,
  input  logic                    accept_valid,
  input  logic [SLOT_W-1:0]       accept_slot,
  input  logic                    restart,

  // returned beats, registered by the parent
  input  logic                    beat_valid,
  input  logic [SLOT_W-1:0]       beat_slot,
  input  logic                    beat_second,
  input  logic [1:0]              beat_index,
  input  logic [127:0]            beat_data,

  // events taken
  output logic                    event_valid,
  output logic [9:0]              event_cq,
  output logic [RING_INDEX_W-1:0] event_producer,
  output logic [3:0]              event_kind,
  output logic [GENERATION_W-1:0] event_generation,
  output logic [EVENT_COUNT_W-1:0]      event_completions,
  output logic [5:0]              event_eq,
  input  logic                    event_pop,

  output logic                    eq_doorbell_valid,
  input  logic                    eq_doorbell_ready,
  output eq_doorbell_t            eq_doorbell,

  output logic                    poll_started,
  output logic                    event_taken,
  output logic [2:0]              repeated,
  output logic [2:0]              slots_held,
  output logic [EVENT_W:0]        events_waiting
);

  localparam logic [2:0] SLOT_FREE  = 3'd0;
  localparam logic [2:0] SLOT_ISSUE = 3'd1;
  localparam logic [2:0] SLOT_OUT   = 3'd2;
  localparam logic [2:0] SLOT_WAIT  = 3'd3;
  localparam logic [2:0] SLOT_DONE  = 3'd4;
  localparam logic [2:0] SLOT_RING  = 3'd5;

  localparam int LEVEL_TOP = 6;

  typedef struct packed {
    logic [LINE_ADDR_W-1:0] base;
    logic [3:0]             log2_size;
    logic [EPOCH_W-1:0]     epoch;
  } eq_ring_t;

  typedef struct packed {
    logic [EQ_INDEX_W-1:0] index;
    logic [2:0]            level;
  } eq_progress_t;

  // slots
  logic [SLOTS-1:0][2:0]              slot_state;
  logic [SLOTS-1:0]                   slot_cancel;
  logic [SLOTS-1:0]                   slot_taken;
  logic [SLOTS-1:0][5:0]              slot_eq;
  logic [SLOTS-1:0][LINE_ADDR_W-1:0]  slot_line;
  logic [SLOTS-1:0]                   slot_half;
  logic [SLOTS-1:0][EQ_INDEX_W-1:0]   slot_index;
  logic [SLOTS-1:0]                   slot_owner;
  logic [SLOTS-1:0][EPOCH_W-1:0]      slot_epoch;
  logic [SLOTS-1:0][3:0]              slot_log2_size;
  logic [SLOTS-1:0][2:0]              slot_level;

  // configuration waits for a cycle without a progress write
  logic       config_pending;
  eq_config_t config_held;
  logic       config_write;
  logic [2:0] doorbell_quiet;
  logic [63:0] eq_enabled;

  // ring and progress tables
  logic                progress_write;
  logic [5:0]          progress_write_eq;
  eq_progress_t        progress_write_data;
  logic                done_write;
  logic [SLOT_W-1:0]   done_slot;

  logic [5:0]          scan_eq;
  logic [5:0]          round;
  eq_ring_t            scan_ring;
  eq_progress_t        scan_progress;

  assign config_write = config_pending && !done_write;

  cqe_lutram #(.DEPTH(64), .WIDTH($bits(eq_ring_t))) ring_table (
    .write_clk     (clk),
    .write_enable  (config_write),
    .write_address (config_held.eq),
    .write_data    ({config_held.base, config_held.log2_size, config_held.epoch}),
    .read_address  (scan_eq),
    .read_data     (scan_ring)
  );

  logic [2:0] level_cap;

  assign level_cap = backoff_max > 3'(LEVEL_TOP) ? 3'(LEVEL_TOP) : backoff_max;

  // top level of each EQ from the smallest ring configured onto it, log2 size minus 3
  // A ring of 2^n lines lasts at least 2^(n-3) rounds of the scan at the line rate of host
  // memory, so an EQ is never left longer than that between polls. A disable or a move to
  // another EQ does not raise the level again before an engine reset.
  logic [NUM_EQ-1:0][2:0] ring_cap;
  logic [2:0]             config_ring_cap;
  logic [2:0]             scan_cap;

  assign config_ring_cap = cq_config.log2_size <= 4'd3 ? 3'd0
                         : cq_config.log2_size >= 4'(LEVEL_TOP + 3) ? 3'(LEVEL_TOP)
                         : 3'(cq_config.log2_size - 4'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ring_cap <= {NUM_EQ{3'(LEVEL_TOP)}};
    else if (cq_config_valid && cq_config.enable && config_ring_cap < ring_cap[cq_config.eq])
      ring_cap[cq_config.eq] <= config_ring_cap;
  end

  // The cap of the EQ at the scan, at the visit and in each slot is kept in a register that
  // follows ring_cap, so the scan and the level update need no 64-way multiplexer.
  function automatic logic [2:0] cap_after(input logic [2:0] cap, input logic [5:0] eq);
    return cq_config_valid && cq_config.enable && cq_config.eq == eq && config_ring_cap < cap
           ? config_ring_cap : cap;
  endfunction

  logic [2:0]             scan_ring_cap;
  logic [2:0]             visit_ring_cap;
  logic [SLOTS-1:0][2:0]  slot_ring_cap;
  logic [SLOTS-1:0][2:0]  slot_next_level;
  logic [5:0]             scan_eq_ahead;
  logic                   scan_advance;

  assign scan_cap = scan_ring_cap < level_cap ? scan_ring_cap : level_cap;

  always_comb begin
    logic [2:0] cap;
    for (int slot = 0; slot < SLOTS; slot++) begin
      cap = slot_ring_cap[slot] < level_cap ? slot_ring_cap[slot] : level_cap;
      if (slot_taken[slot])
        slot_next_level[slot] = 3'd0;
      else if (slot_level[slot] >= cap)
        slot_next_level[slot] = cap;
      else
        slot_next_level[slot] = slot_level[slot] + 3'd1;
    end
  end

  // An armed CQ doorbell wakes the EQ of its event, which is then scanned and polled at level 0.
  // The next event of that queue can only follow the arm, and the empty polls made while the
  // previous event was read and checked must not delay it.
  logic [NUM_EQ-1:0] wake;
  logic [2:0]        scan_level;
  logic              visit_wake;

  always_comb begin
    progress_write      = config_write || (done_write && !slot_cancel[done_slot]);
    progress_write_eq   = config_write ? config_held.eq : slot_eq[done_slot];
    progress_write_data = '0;
    if (!config_write) begin
      progress_write_data.index = slot_index[done_slot];
      progress_write_data.level = slot_next_level[done_slot];
    end
  end

  cqe_lutram #(.DEPTH(64), .WIDTH($bits(eq_progress_t))) progress_table (
    .write_clk     (clk),
    .write_enable  (progress_write),
    .write_address (progress_write_eq),
    .write_data    (progress_write_data),
    .read_address  (scan_eq),
    .read_data     (scan_progress)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      config_held    <= '0;
      eq_enabled     <= '0;
      doorbell_quiet <= '0;
    end else begin
      if (eq_config_valid) begin
        config_pending <= 1'b1;
        config_held    <= eq_config;
        if (eq_config.log2_size > 4'd11)
          config_held.log2_size <= 4'd11;
        eq_enabled[eq_config.eq] <= eq_config.enable;
      end else if (config_write) begin
        config_pending <= 1'b0;
      end
      if (eq_config_valid)
        doorbell_quiet <= 3'd7;
      else if (doorbell_quiet != 3'd0)
        doorbell_quiet <= doorbell_quiet - 3'd1;
    end
  end

  // scan, one EQ number per cycle
  logic                   visit_valid;
  logic [5:0]             visit_eq;
  logic                   visit_due;
  logic [LINE_ADDR_W-1:0] visit_line;
  logic                   visit_half;
  eq_progress_t           visit_progress;
  logic [3:0]             visit_log2_size;
  logic [EPOCH_W-1:0]     visit_epoch;
  logic [EQ_INDEX_W+3:0]  visit_index_wide;
  logic                   scan_due;
  logic                   scan_busy;
  logic [5:0]             level_mask;
  logic [11:0]            line_mask;
  logic [15:0]            gap_timer;
  logic [EVENT_W:0]       event_count;
  logic [SLOTS-1:0]       slot_free;
  logic [SLOT_W-1:0]      free_slot;
  logic [2:0]             slots_open;
  logic                   allocate;
  logic                   visit_advance;
  logic                   room;

  // enable and wake flags of the EQ at the scan, registered like its cap, and the scan phase
  // round + scan_eq kept as a register of its own
  logic       scan_enabled;
  logic       scan_wake;
  logic [5:0] scan_phase;

  function automatic logic enabled_after(input logic enabled, input logic [5:0] eq);
    return eq_config_valid && eq_config.eq == eq ? eq_config.enable : enabled;
  endfunction

  function automatic logic wake_after(input logic woken, input logic [5:0] eq);
    if (wake_valid && wake_eq == eq)
      return 1'b1;
    if (allocate && visit_wake && visit_eq == eq)
      return 1'b0;
    return woken;
  endfunction

  always_comb begin
    scan_busy = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_state[slot] != SLOT_FREE && slot_eq[slot] == scan_eq)
        scan_busy = 1'b1;
    scan_level = scan_wake ? 3'd0 : scan_progress.level;
    level_mask = 6'((7'd1 << (scan_level < scan_cap ? scan_level : scan_cap)) - 7'd1);
    line_mask  = 12'((13'd1 << scan_ring.log2_size) - 13'd1);
    scan_due   = scan_enabled && !scan_busy && (scan_phase & level_mask) == 6'd0;
  end

  always_comb begin
    slot_free = '0;
    free_slot = '0;
    slots_open = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_FREE) begin
        slot_free[slot] = 1'b1;
        free_slot = SLOT_W'(slot);
      end
      if (slot_state[slot] == SLOT_ISSUE || slot_state[slot] == SLOT_OUT || slot_state[slot] == SLOT_WAIT)
        slots_open = slots_open + 3'd1;
    end
  end

  // two events for every poll not yet complete and for the new one
  assign visit_index_wide = {4'd0, visit_progress.index};

  assign room = 32'(event_count) + 2 * (32'(slots_open) + 1) <= EVENT_DEPTH;

  // No poll starts in the cycle of an EQ configure either, because the cancel below does not see
  // a slot allocated in that cycle and its visit holds the old index.
  assign allocate = visit_valid && visit_due && run && !config_pending && !eq_config_valid
                    && gap_timer == 16'd0 && |slot_free && room;
  assign visit_advance = visit_valid && (!visit_due || allocate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_eq         <= '0;
      round           <= '0;
      visit_valid     <= 1'b0;
      visit_eq        <= '0;
      visit_due       <= 1'b0;
      visit_line      <= '0;
      visit_half      <= 1'b0;
      visit_progress  <= '0;
      visit_wake      <= 1'b0;
      visit_log2_size <= '0;
      visit_epoch     <= '0;
      scan_eq_ahead   <= 6'd1;
      scan_phase      <= '0;
      gap_timer       <= '0;
    end else begin
      // a configuration write makes the visit stale, so it is read again
      if (config_write) begin
        visit_valid <= 1'b0;
      end else if (scan_advance) begin
        visit_valid     <= 1'b1;
        visit_eq        <= scan_eq;
        visit_due       <= scan_due;
        visit_line      <= scan_ring.base + LINE_ADDR_W'(scan_progress.index[13:2] & line_mask);
        visit_half      <= scan_progress.index[1];
        visit_progress.index <= scan_progress.index;
        visit_progress.level <= scan_level;
        visit_wake      <= scan_wake;
        visit_log2_size <= scan_ring.log2_size;
        visit_epoch     <= scan_ring.epoch;
        scan_eq         <= scan_eq + 6'd1;
        scan_eq_ahead   <= scan_eq_ahead + 6'd1;
        scan_phase      <= scan_phase + (scan_eq == 6'd63 ? 6'd2 : 6'd1);
        if (scan_eq == 6'd63)
          round <= round + 6'd1;
      end

      if (allocate)
        gap_timer <= poll_gap == 16'd0 ? 16'd0 : poll_gap - 16'd1;
      else if (gap_timer != 16'd0)
        gap_timer <= gap_timer - 16'd1;
    end
  end

  assign scan_advance = !config_write && (!visit_valid || visit_advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_ring_cap  <= 3'(LEVEL_TOP);
      visit_ring_cap <= 3'(LEVEL_TOP);
      slot_ring_cap  <= {SLOTS{3'(LEVEL_TOP)}};
      scan_enabled   <= 1'b0;
      scan_wake      <= 1'b0;
    end else begin
      if (scan_advance) begin
        scan_ring_cap  <= cap_after(ring_cap[scan_eq_ahead], scan_eq_ahead);
        visit_ring_cap <= cap_after(scan_ring_cap, scan_eq);
        scan_enabled   <= enabled_after(eq_enabled[scan_eq_ahead], scan_eq_ahead);
        scan_wake      <= wake_after(wake[scan_eq_ahead], scan_eq_ahead);
      end else begin
        scan_ring_cap  <= cap_after(scan_ring_cap, scan_eq);
        visit_ring_cap <= cap_after(visit_ring_cap, visit_eq);
        scan_enabled   <= enabled_after(scan_enabled, scan_eq);
        scan_wake      <= wake_after(scan_wake, scan_eq);
      end
      for (int slot = 0; slot < SLOTS; slot++)
        slot_ring_cap[slot] <= allocate && free_slot == SLOT_W'(slot) ? cap_after(visit_ring_cap, visit_eq)
                                                                       : cap_after(slot_ring_cap[slot], slot_eq[slot]);
    end
  end

  // a wake that arrives after the visit was read stays for the next visit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= '0;
    end else begin
      if (allocate && visit_wake)
        wake[visit_eq] <= 1'b0;
      if (wake_valid)
        wake[wake_eq] <= 1'b1;
    end
  end

  // request, lowest slot waiting to issue
  always_comb begin
    request_valid = 1'b0;
    request_slot  = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_ISSUE) begin
        request_valid = 1'b1;
        request_slot  = SLOT_W'(slot);
      end
    end
    request_line = slot_line[request_slot];
    request_half = slot_half[request_slot];
  end

  // beats, an entry is taken only at the EQ's consumer index
  logic              beat_take;
  logic              beat_last;
  eq_doorbell_t      doorbell_next;
  logic              doorbell_load;
  logic [SLOT_W-1:0] doorbell_slot;
  logic              doorbell_found;
  logic [EQ_INDEX_W-1:0] index_next;
  logic [EQ_INDEX_W+3:0] index_wide;

  logic [EQ_INDEX_W-1:0] beat_slot_index;

  assign beat_slot_index = slot_index[beat_slot];
  assign beat_last = beat_valid && slot_state[beat_slot] == SLOT_WAIT && beat_second;
  assign beat_take = beat_valid && slot_state[beat_slot] == SLOT_WAIT && !slot_cancel[beat_slot]
                     && beat_index == beat_slot_index[1:0]
                     && beat_data[127] == slot_owner[beat_slot]
                     && beat_data[67:52] == slot_epoch[beat_slot];
  assign index_next = beat_slot_index + EQ_INDEX_W'(1);
  assign index_wide = {4'd0, index_next};

  always_comb begin
    doorbell_found = 1'b0;
    doorbell_slot  = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_RING && !slot_cancel[slot]) begin
        doorbell_found = 1'b1;
        doorbell_slot  = SLOT_W'(slot);
      end
    end
    doorbell_next.eq = slot_eq[doorbell_slot];
    doorbell_next.consumer_index = slot_index[doorbell_slot];
  end

  assign doorbell_load = doorbell_found && doorbell_enable && doorbell_quiet == 3'd0 && !eq_config_valid
                         && (!eq_doorbell_valid || eq_doorbell_ready);

  // one finished poll writes its progress per cycle
  always_comb begin
    done_write = 1'b0;
    done_slot  = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_DONE) begin
        done_write = 1'b1;
        done_slot  = SLOT_W'(slot);
      end
    end
  end

  logic [2:0] repeat_count;

  always_comb begin
    repeat_count = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (restart && slot_state[slot] == SLOT_WAIT && !slot_cancel[slot]
          && !(beat_last && beat_slot == SLOT_W'(slot)))
        repeat_count = repeat_count + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state        <= '0;
      slot_cancel       <= '0;
      slot_taken        <= '0;
      slot_eq           <= '0;
      slot_line         <= '0;
      slot_half         <= '0;
      slot_index        <= '0;
      slot_owner        <= '0;
      slot_epoch        <= '0;
      slot_log2_size    <= '0;
      slot_level        <= '0;
      eq_doorbell_valid <= 1'b0;
      eq_doorbell       <= '0;
      poll_started      <= 1'b0;
      repeated          <= '0;
    end else begin
      poll_started <= allocate;
      repeated     <= repeat_count;

      if (allocate) begin
        slot_state[free_slot]     <= SLOT_ISSUE;
        slot_cancel[free_slot]    <= 1'b0;
        slot_taken[free_slot]     <= 1'b0;
        slot_eq[free_slot]        <= visit_eq;
        slot_line[free_slot]      <= visit_line;
        slot_half[free_slot]      <= visit_half;
        slot_index[free_slot]     <= visit_progress.index;
        slot_owner[free_slot]     <= !visit_index_wide[5'(visit_log2_size) + 5'd2];
        slot_log2_size[free_slot] <= visit_log2_size;
        slot_epoch[free_slot]     <= visit_epoch;
        slot_level[free_slot]     <= visit_progress.level;
      end

      if (request_load)
        slot_state[request_slot] <= SLOT_OUT;
      if (accept_valid)
        slot_state[accept_slot] <= SLOT_WAIT;

      if (beat_take) begin
        slot_taken[beat_slot] <= 1'b1;
        slot_index[beat_slot] <= index_next;
        slot_owner[beat_slot] <= !index_wide[5'(slot_log2_size[beat_slot]) + 5'd2];
      end
      if (beat_last)
        slot_state[beat_slot] <= SLOT_DONE;

      // beats of an accepted read that had not all arrived never come, the read is made again
      if (restart) begin
        for (int slot = 0; slot < SLOTS; slot++)
          if (slot_state[slot] == SLOT_WAIT && !(beat_last && beat_slot == SLOT_W'(slot)))
            slot_state[slot] <= slot_cancel[slot] ? SLOT_FREE : SLOT_ISSUE;
      end

      if (done_write)
        slot_state[done_slot] <= slot_taken[done_slot] && !slot_cancel[done_slot] ? SLOT_RING : SLOT_FREE;
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot_state[slot] == SLOT_RING && slot_cancel[slot])
          slot_state[slot] <= SLOT_FREE;

      if (doorbell_load) begin
        slot_state[doorbell_slot] <= SLOT_FREE;
        eq_doorbell_valid <= 1'b1;
        eq_doorbell       <= doorbell_next;
      end else if (eq_doorbell_ready) begin
        eq_doorbell_valid <= 1'b0;
      end

      // a configure of the EQ discards its poll and any doorbell not yet taken
      if (eq_config_valid) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_state[slot] != SLOT_FREE && slot_eq[slot] == eq_config.eq) begin
            slot_cancel[slot] <= 1'b1;
            if (slot_state[slot] == SLOT_RING)
              slot_state[slot] <= SLOT_FREE;
          end
        end
        if (eq_doorbell_valid && eq_doorbell.eq == eq_config.eq && !eq_doorbell_ready)
          eq_doorbell_valid <= 1'b0;
      end
    end
  end

  // event buffer
  logic [EVENT_W-1:0] event_head;
  logic [EVENT_W-1:0] event_tail;
  logic [54:0]        event_head_data;

  cqe_lutram #(.DEPTH(EVENT_DEPTH), .WIDTH(55)) event_buffer (
    .write_clk     (clk),
    .write_enable  (beat_take),
    .write_address (event_tail),
    .write_data    ({beat_data[51:36], slot_eq[beat_slot], beat_data[15:10], beat_data[35:32], beat_data[28:16],
                     beat_data[9:0]}),
    .read_address  (event_head),
    .read_data     (event_head_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_head  <= '0;
      event_tail  <= '0;
      event_count <= '0;
      event_taken <= 1'b0;
    end else begin
      event_taken <= beat_take;
      if (beat_take)
        event_tail <= event_tail + EVENT_W'(1);
      if (event_pop)
        event_head <= event_head + EVENT_W'(1);
      event_count <= event_count + (EVENT_W + 1)'(beat_take) - (EVENT_W + 1)'(event_pop);
    end
  end

  assign event_valid    = event_count != '0;
  assign event_cq       = event_head_data[9:0];
  assign event_producer = event_head_data[22:10];
  assign event_kind     = event_head_data[26:23];
  assign event_generation = event_head_data[32:27];
  assign event_eq       = event_head_data[38:33];
  assign event_completions = event_head_data[54:39];
  assign events_waiting = event_count;

  logic unused;
  assign unused = ^{beat_data[126:68], beat_data[31:29], config_held.enable, cq_config.cq, cq_config.base,
                    cq_config.layout, cq_config.generation};

  always_comb begin
    slots_held = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_state[slot] != SLOT_FREE)
        slots_held = slots_held + 3'd1;
  end

endmodule
