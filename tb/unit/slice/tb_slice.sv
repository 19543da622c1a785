`timescale 1ns/1ps

module tb_slice;
  import cqe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tick = 1'b0;

  logic           cpl_valid = 1'b0;
  logic           cpl_ready;
  record_t        cpl = '0;
  logic           op_valid = 1'b0;
  logic           op_ready;
  slice_op_t      op = '0;
  logic           flush_valid;
  logic           flush_ready = 1'b0;
  flush_t         flush;
  logic           flush_uncorrectable;
  logic           stage_read = 1'b0;
  logic [5:0]     stage_buffer = '0;
  logic           stage_row = 1'b0;
  logic [7:0]     stage_lanes = '0;
  logic [511:0]   stage_data;
  logic [7:0]     stage_uncorrectable;
  logic           release_valid = 1'b0;
  logic [5:0]     release_buffer = '0;
  logic           event_valid;
  logic           event_discarded;
  logic           event_ready = 1'b1;
  event_request_t event_request;
  logic [6:0]     free_buffers;
  logic [6:0]     open_runs;
  logic [15:0]    dropped;
  logic [15:0]    ring_full_errors;
  logic [15:0]    ecc_single;
  logic [15:0]    ecc_double;
  logic [15:0]    flushes_pushed;

  logic [1:0] slice_number = 2'd0;

  cqe_slice dut (.*);

  always #5 clk = !clk;

  // one microsecond every 20 cycles keeps the timer cases short
  int tick_phase = 0;
  always @(posedge clk) begin
    tick_phase <= tick_phase == 19 ? 0 : tick_phase + 1;
    tick <= tick_phase == 19;
  end

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  // queue configuration seen by the checker
  logic [BASE_W-1:0]       queue_base [256];
  logic [3:0]              queue_log2 [256];
  logic                    queue_layout [256];
  logic [RING_INDEX_W-1:0] queue_index [256];
  record_t                 expected [256][$];

  // flush log for event checks
  typedef struct {
    int queue;
    int index_after;
  } flush_log_t;
  flush_log_t flush_log [$];
  event_request_t events [$];
  int flush_lengths [$];
  int flush_queues [$];

  // writer model: pop a flush, read both rows, check, release later
  typedef struct {
    int   due;
    logic [5:0] buffer;
  } pending_release_t;
  pending_release_t releases [$];
  int release_delay_max = 12;
  int flush_ready_percent = 100;
  int flushes_taken = 0;
  int flushes_uncorrectable = 0;
  int events_discarded = 0;

  always @(posedge clk) if (event_discarded) events_discarded++;

  function automatic logic [63:0] lane(input logic [511:0] row, input int index);
    return row[64*index +: 64];
  endfunction

  function automatic logic [41:0] shared_fields(input record_t value);
    return {value.source, value.opcode, value.status, value.flow};
  endfunction

  // both rows back to back, as the writer reads them, each valid two cycles after its read.
  // The lanes are those of a run of eight, so lanes 2 to 7 of the full row and lane 0 of the
  // mini row are read without their flags.
  task automatic read_rows(input logic [5:0] buffer, output logic [511:0] full_row,
                           output logic [511:0] mini_row);
    @(negedge clk);
    stage_read = 1'b1;
    stage_buffer = buffer;
    stage_row = 1'b0;
    stage_lanes = 8'h03;
    @(negedge clk);
    stage_row = 1'b1;
    stage_lanes = 8'hfe;
    @(negedge clk);
    stage_read = 1'b0;
    stage_lanes = '0;
    full_row = stage_data;
    @(negedge clk);
    mini_row = stage_data;
  endtask

  task automatic check_flush(input flush_t request);
    int queue;
    int length;
    logic [RING_INDEX_W-1:0] index;
    logic [RING_INDEX_W-1:0] next_index;
    logic [RING_INDEX_W-1:0] mask;
    logic [511:0] full_row;
    logic [511:0] mini_row;
    record_t run [$];
    trailer_t trailer;
    mini_t mini;

    queue = int'(request.cq[7:0]);
    length = int'(request.length);
    flush_lengths.push_back(length);
    flush_queues.push_back(queue);
    if (request.cq[9:8] != 2'd0)
      fail($sformatf("flush names slice %0d", request.cq[9:8]));
    if (length < 1 || length > 8) begin
      fail($sformatf("flush of queue %0d has length %0d", queue, length));
      return;
    end
    if (expected[queue].size() < length) begin
      fail($sformatf("queue %0d flushed %0d entries, %0d expected", queue, length, expected[queue].size()));
      return;
    end
    for (int entry = 0; entry < length; entry++)
      run.push_back(expected[queue].pop_front());

    // ring positions and owners
    index = queue_index[queue];
    mask = RING_INDEX_W'((1 << queue_log2[queue]) - 1);
    if (request.line0_addr != {queue_base[queue], 3'b000} + LINE_ADDR_W'(index & mask))
      fail($sformatf("queue %0d line0 %h at index %0d", queue, request.line0_addr, index));
    if (request.line0_owner != !index[queue_log2[queue]])
      fail($sformatf("queue %0d line0 owner at index %0d", queue, index));
    if (length > 1) begin
      if (request.line1_addr != {queue_base[queue], 3'b000} + LINE_ADDR_W'((index + 1'b1) & mask))
        fail($sformatf("queue %0d line1 %h at index %0d", queue, request.line1_addr, index));
      next_index = index + 1'b1;
      if (request.line1_owner != !next_index[queue_log2[queue]])
        fail($sformatf("queue %0d line1 owner at index %0d", queue, index));
    end
    if (request.layout != queue_layout[queue])
      fail($sformatf("queue %0d layout", queue));

    // staged full entry
    read_rows(request.buffer, full_row, mini_row);
    if (full_row[127:0] != run[0])
      fail($sformatf("queue %0d full entry %h, expected %h", queue, full_row[127:0], run[0]));
    if (full_row[447:128] != '0)
      fail($sformatf("queue %0d full entry words 2-6 not zero", queue));
    trailer = full_row[511:504];
    if (trailer.owner != !index[queue_log2[queue]] || trailer.kind != LINE_FULL
        || trailer.layout != queue_layout[queue] || trailer.count != 4'd1
        || full_row[503:448] != '0)
      fail($sformatf("queue %0d full entry trailer %h", queue, full_row[511:448]));

    // staged mini-entries
    if (length > 1) begin
      for (int entry = 1; entry < length; entry++) begin
        mini = lane(mini_row, entry);
        if (shared_fields(run[entry]) != shared_fields(run[0]))
          fail($sformatf("queue %0d run mixes fields at entry %0d", queue, entry));
        if (mini.wqe_counter != run[entry].wqe_counter || mini.byte_count != run[entry].byte_count
            || mini.tail != (queue_layout[queue] ? run[entry].flow_hash : run[entry].checksum)
            || mini.trailer != '0)
          fail($sformatf("queue %0d mini-entry %0d %h", queue, entry, lane(mini_row, entry)));
      end
    end

    queue_index[queue] = index + (length == 1 ? 13'd1 : 13'd2);
    flush_log.push_back('{queue: queue, index_after: int'(queue_index[queue])});
    releases.push_back('{due: cycle + $urandom_range(release_delay_max), buffer: request.buffer});
  endtask

  initial begin : writer
    flush_t request;
    forever begin
      @(negedge clk);
      flush_ready = ($urandom_range(99) < flush_ready_percent);
      @(posedge clk);
      if (flush_valid && flush_ready) begin
        flushes_taken++;
        if (flush_uncorrectable) flushes_uncorrectable++;
        request = flush;
        @(negedge clk);
        flush_ready = 1'b0;
        check_flush(request);
      end
    end
  end

  initial begin : releaser
    forever begin
      @(negedge clk);
      release_valid = 1'b0;
      for (int index = 0; index < releases.size(); index++) begin
        if (releases[index].due <= cycle) begin
          release_valid = 1'b1;
          release_buffer = releases[index].buffer;
          releases.delete(index);
          break;
        end
      end
    end
  end

  // configure and disable requests are kept apart from the events, in handover order
  event_request_t commands [$];
  int             event_handed_cycle = 0;
  int             command_handed_cycle = 0;

  always @(posedge clk)
    if (event_valid && event_ready) begin
      if (event_request.kind == EVENT_CONFIGURE || event_request.kind == EVENT_DISABLE) begin
        commands.push_back(event_request);
        command_handed_cycle = cycle;
      end else begin
        events.push_back(event_request);
        event_handed_cycle = cycle;
      end
    end

  // event unit holding entry
  // A request handed over waits in the model until the unit takes it, one per cycle unless the
  // unit is stopped. A configure does not wait for it, because its own request follows through
  // the event FIFO.
  bit unit_stopped = 1'b0;
  int unit_waiting = 0;
  int unit_taken_cycle = 0;
  int configure_cycle = 0;

  always @(posedge clk) begin
    bit take;
    take = unit_waiting != 0 && !unit_stopped;
    if (take)
      unit_taken_cycle = cycle;
    if (rst_n && op_valid && op_ready && op.kind == SLICE_OP_CONFIGURE)
      configure_cycle = cycle;
    unit_waiting = rst_n ? unit_waiting - int'(take) + int'(event_valid && event_ready) : 0;
  end

  // cases the checks rely on having seen
  int seen_ahead = 0;
  int seen_write = 0;
  int seen_hold [2] = '{0, 0};
  int seen_two_flushes = 0;
  int seen_reclaim = 0;
  int stale_reclaim_ahead = 0;
  always @(posedge clk) begin
    if (dut.decide_valid && dut.decide_ahead)
      seen_ahead++;
    if (dut.bypass_valid && dut.source_write)
      seen_write++;
    if (dut.bypass_valid && !dut.source_write && dut.source_hold[0])
      seen_hold[0]++;
    if (dut.bypass_valid && !dut.source_write && !dut.source_hold[0] && dut.source_hold[1])
      seen_hold[1]++;
    if (dut.flush_write_second)
      seen_two_flushes++;
    if (dut.reclaim_taken)
      seen_reclaim++;
    if (dut.decide_valid && dut.decide_ahead && dut.decide_op.kind == 3'd0
        && dut.write_valid && dut.write_stage.kind == 3'd2 && !dut.write_stage.flush_first)
      stale_reclaim_ahead++;
  end

  // stimulus
  int wqe = 0;

  function automatic record_t make_record(input int queue, input int fields);
    record_t value;
    value = '0;
    value.cq = 10'(queue);
    value.source = 2'(fields);
    value.opcode = 8'(fields * 7 + 1);
    value.status = 8'(fields >> 2);
    value.flow = 24'(fields * 40503);
    value.wqe_counter = 16'(wqe);
    value.byte_count = 24'($urandom);
    value.checksum = 16'($urandom);
    value.flow_hash = 16'($urandom);
    return value;
  endfunction

  typedef struct {
    record_t value;
    bit      expect_drop;
  } pending_completion_t;
  pending_completion_t completions [$];
  int completion_gap_percent = 0;

  task automatic complete(input int queue, input int fields, input bit expect_drop = 1'b0);
    completions.push_back('{value: make_record(queue, fields), expect_drop: expect_drop});
    wqe++;
  endtask

  // completions go out back to back unless a gap is drawn
  initial begin : driver
    forever begin
      @(negedge clk);
      cpl_valid = completions.size() != 0 && $urandom_range(99) >= completion_gap_percent;
      if (cpl_valid)
        cpl = completions[0].value;
      @(posedge clk);
      if (cpl_valid && cpl_ready) begin
        if (!completions[0].expect_drop)
          expected[int'(completions[0].value.cq[7:0])].push_back(completions[0].value);
        void'(completions.pop_front());
      end
    end
  end

  task automatic drain_completions();
    while (completions.size() != 0)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic command(input slice_op_t value);
    drain_completions();
    op_valid = 1'b1;
    op = value;
    do @(posedge clk); while (!op_ready);
    @(negedge clk);
    op_valid = 1'b0;
  endtask

  task automatic configure(input int queue, input int log2_size, input int base, input bit layout,
                           input int moderation_count, input int moderation_time);
    slice_op_t value;
    value = '0;
    value.kind = SLICE_OP_CONFIGURE;
    value.cq = 10'(queue);
    value.log2_size = 4'(log2_size);
    value.base = BASE_W'(base);
    value.layout = layout;
    value.moderation_count = 8'(moderation_count);
    value.moderation_time = 8'(moderation_time);
    command(value);
    // the run still open is flushed against the old geometry
    wait_idle();
    queue_base[queue] = BASE_W'(base);
    queue_log2[queue] = 4'(log2_size);
    queue_layout[queue] = layout;
    queue_index[queue] = '0;
  endtask

  task automatic disable_queue(input int queue);
    slice_op_t value;
    value = '0;
    value.kind = SLICE_OP_DISABLE;
    value.cq = 10'(queue);
    command(value);
  endtask

  task automatic doorbell(input int queue, input int consumer);
    slice_op_t value;
    value = '0;
    value.kind = SLICE_OP_DOORBELL;
    value.cq = 10'(queue);
    value.consumer_index = RING_INDEX_W'(consumer);
    command(value);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (flush_valid || releases.size() != 0 || completions.size() != 0 || dut.read_valid || dut.bypass_valid
          || dut.decide_valid || dut.write_valid)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  task automatic expect_lengths(input string name, input int lengths [$]);
    if (flush_lengths != lengths)
      fail($sformatf("%s: flush lengths %p, expected %p", name, flush_lengths, lengths));
    clear_log();
  endtask

  task automatic clear_log();
    flush_lengths.delete();
    flush_queues.delete();
  endtask

  task automatic check_events();
    foreach (events[index]) begin
      int queue;
      int producer;
      queue = int'(events[index].cq[7:0]);
      producer = 0;
      if (int'(events[index].flush_mark) > flush_log.size()) begin
        fail($sformatf("event of queue %0d marks flush %0d of %0d", queue, events[index].flush_mark,
                       flush_log.size()));
        continue;
      end
      for (int number = int'(events[index].flush_mark); number >= 1; number--)
        if (flush_log[number - 1].queue == queue) begin
          producer = flush_log[number - 1].index_after;
          break;
        end
      if (int'(events[index].producer_index) != producer)
        fail($sformatf("event of queue %0d producer %0d, expected %0d", queue,
                       events[index].producer_index, producer));
    end
  endtask

  task automatic check_drained(input string name);
    for (int queue = 0; queue < 256; queue++)
      if (expected[queue].size() != 0)
        fail($sformatf("%s: queue %0d still expects %0d entries", name, queue, expected[queue].size()));
    if (free_buffers != 7'd64)
      fail($sformatf("%s: %0d free buffers after drain", name, free_buffers));
    if (open_runs != 7'd0)
      fail($sformatf("%s: %0d open runs after drain", name, open_runs));
    $display("%s: done, %0d errors so far", name, errors);
  endtask

  // event port under back-pressure
  // With no moderation every completion makes one event, so completions taken less events
  // taken counts the events in the event FIFO and in the pipeline. Admission keeps that count
  // within the FIFO's 32 entries.
  bit pressure_on = 1'b0;
  int pressure_accepted = 0;
  int pressure_taken = 0;
  int pressure_most = 0;

  always @(posedge clk)
    if (pressure_on) begin
      if (cpl_valid && cpl_ready)
        pressure_accepted++;
      if (event_valid && event_ready)
        pressure_taken++;
      if (pressure_accepted - pressure_taken > pressure_most)
        pressure_most = pressure_accepted - pressure_taken;
    end

  // The ready pattern follows the event unit's registered ready: low for long stretches while
  // the unit is stopped, high for single cycles while it takes one request at a time from four
  // slices, and high for runs while this slice is alone.
  task automatic event_back_pressure(input int count);
    int waited;
    configure(230, 12, 'ha000, 1'b0, 0, 0);
    configure(231, 12, 'ha200, 1'b1, 0, 0);
    clear_log();
    events.delete();
    completion_gap_percent = 0;
    flush_ready_percent = 100;
    release_delay_max = 12;
    pressure_accepted = 0;
    pressure_taken = 0;
    pressure_most = 0;
    pressure_on = 1'b1;
    for (int entry = 0; entry < count; entry++)
      complete(230 + entry % 2, entry % 3);
    for (int round = 0; round < 3 || completions.size() != 0; round++) begin
      event_ready = 1'b0;
      repeat (150) @(negedge clk);
      repeat (20) begin
        event_ready = 1'b1;
        @(negedge clk);
        event_ready = 1'b0;
        repeat ($urandom_range(12, 1)) @(negedge clk);
      end
      repeat (10) begin
        event_ready = 1'b1;
        repeat ($urandom_range(30, 2)) @(negedge clk);
        event_ready = 1'b0;
        repeat ($urandom_range(5, 1)) @(negedge clk);
      end
    end
    event_ready = 1'b1;
    waited = 0;
    while (pressure_taken < count && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    wait_idle();
    pressure_on = 1'b0;
    $display("back-pressure: %0d events for %0d completions, at most %0d held", events.size(), count,
             pressure_most);

    if (events.size() != count)
      fail($sformatf("back-pressure: %0d events for %0d completions", events.size(), count));
    foreach (events[index])
      if (index > 0 && events[index].flush_mark != events[index - 1].flush_mark + 16'd1) begin
        fail($sformatf("back-pressure: event %0d marks flush %0d after %0d", index,
                       events[index].flush_mark, events[index - 1].flush_mark));
        break;
      end
    check_events();
    if (pressure_most != 1 << dut.EVENT_DEPTH_LOG2)
      fail($sformatf("back-pressure: at most %0d events held, the event FIFO holds %0d", pressure_most,
                     1 << dut.EVENT_DEPTH_LOG2));
    disable_queue(230);
    disable_queue(231);
    wait_idle();
    clear_log();
    check_drained("back-pressure");
  endtask

  int event_total;

  // configure behind an event request that the event unit holds
  // The request leaves the event FIFO and waits in the unit for 20 cycles. The configure,
  // offered right behind its completion, is taken at once, and its own request follows the
  // event request. A queue with completions unsignaled sends them in its configure request,
  // with the producer index of the old ring after the run that the configure closes.
  task automatic configure_behind_event();
    int handed;
    int producer_before;
    configure(240, 8, 'hb000, 1'b0, 0, 0);
    wait_idle();
    clear_log();
    events.delete();
    commands.delete();
    unit_stopped = 1'b1;
    complete(240, 1);
    fork
      configure(240, 8, 'hb200, 1'b0, 0, 0);
      begin
        while (events.size() == 0)
          @(negedge clk);
        handed = cycle;
        repeat (20) @(negedge clk);
        unit_stopped = 1'b0;
      end
    join
    wait_idle();
    $display("configure behind an event: handed over in cycle %0d, taken by the unit in cycle %0d, configure in cycle %0d",
             handed, unit_taken_cycle, configure_cycle);
    if (events.size() != 1)
      fail($sformatf("configure behind an event: %0d events, expected 1", events.size()));
    if (commands.size() != 1 || commands[0].kind != EVENT_CONFIGURE || commands[0].count != '0
        || command_handed_cycle <= event_handed_cycle)
      fail($sformatf("configure behind an event: %0d configure requests, the first after the event: %0b",
                     commands.size(), command_handed_cycle > event_handed_cycle));
    check_events();

    // final event of the old configuration in the configure request
    configure(241, 8, 'hb400, 1'b0, 200, 0);
    wait_idle();
    commands.delete();
    for (int k = 0; k < 3; k++) complete(241, k);
    wait_idle();
    producer_before = int'(queue_index[241]);
    configure(241, 8, 'hb600, 1'b0, 0, 0);
    if (commands.size() != 1 || commands[0].kind != EVENT_CONFIGURE || commands[0].count != 8'd3
        || int'(commands[0].producer_index) != producer_before + 1)
      fail($sformatf("final event: %0d requests, count %0d, producer %0d, expected 3 and %0d", commands.size(),
                     commands.size() > 0 ? commands[0].count : 0, commands.size() > 0 ? commands[0].producer_index : 0,
                     producer_before + 1));
    disable_queue(241);
    disable_queue(240);
    wait_idle();
    clear_log();
    check_drained("configure behind an event");
  endtask

  // bit errors planted in the LUT RAM tables, which must be corrected and counted
  task automatic flip_flush(input int position, input logic [79:0] bits);
    int address;
    address = position[5:1];
    if (position[0] == 0)
      dut.flush_fifo.g_bank[0].bank_memory.memory.storage[address] ^= 76'(bits);
    else
      dut.flush_fifo.g_bank[1].bank_memory.memory.storage[address] ^= 76'(bits);
  endtask

  task automatic flip_event(input int position, input logic [79:0] bits);
    int address;
    address = position[4:1];
    if (position[0] == 0)
      dut.event_fifo.g_bank[0].bank_memory.memory.storage[address] ^= 64'(bits);
    else
      dut.event_fifo.g_bank[1].bank_memory.memory.storage[address] ^= 64'(bits);
  endtask

  task automatic expect_counts(input string name, input int single_count, input int double_count);
    if (int'(ecc_single) != single_count || int'(ecc_double) != double_count)
      fail($sformatf("%s: %0d single and %0d double errors counted, expected %0d and %0d", name,
                     ecc_single, ecc_double, single_count, double_count));
  endtask

  task automatic table_errors();
    int single_count;
    int double_count;
    int position;
    single_count = int'(ecc_single);
    double_count = int'(ecc_double);
    completion_gap_percent = 0;
    release_delay_max = 12;

    // flush and event FIFOs: the output and fetch registers hold the first two entries, the next two wait in the banks
    configure(90, 8, 'h6000, 1'b0, 0, 0);
    clear_log();
    events.delete();
    flush_ready_percent = 0;
    event_ready = 1'b0;
    complete(90, 1);
    complete(90, 2);
    complete(90, 3);
    complete(90, 4);
    drain_completions();
    repeat (20) @(negedge clk);
    if (!flush_valid || !event_valid
        || 7'(dut.flush_fifo.write_pointer - dut.flush_fifo.fetch_pointer) != 2
        || 6'(dut.event_fifo.write_pointer - dut.event_fifo.fetch_pointer) != 2)
      fail("table errors: the FIFOs do not hold the entries the case needs");
    // the staging rows of the first run: a data bit of lane 0 and two check bits of lane 3
    dut.staging.g_lane[0].memory.memory.storage[{flush.buffer, 1'b0}] ^= 73'h20;
    dut.staging.g_lane[3].memory.memory.storage[{flush.buffer, 1'b0}] ^= 73'h3 << 64;
    position = int'(dut.flush_fifo.fetch_pointer);
    flip_flush(position, 80'h1 << 9);
    flip_flush(position + 1, 80'h3 << 65);
    position = int'(dut.event_fifo.fetch_pointer);
    flip_event(position, 80'h1 << 20);
    flip_event(position + 1, 80'h3 << 57);
    flush_ready_percent = 100;
    event_ready = 1'b1;
    wait_idle();
    // the flush with a double error is offered marked, the event request is discarded, and
    // lane 3 of a full row is not used, so its double error is not counted
    expect_lengths("table errors, FIFOs", '{1, 1, 1, 1});
    if (events.size() != 3)
      fail($sformatf("table errors: %0d events, expected 3", events.size()));
    if (flushes_uncorrectable != 1)
      fail($sformatf("table errors: %0d flushes marked uncorrectable, expected 1", flushes_uncorrectable));
    if (events_discarded != 1)
      fail($sformatf("table errors: %0d event FIFO discards reported, expected 1", events_discarded));
    check_events();
    single_count += 3;
    double_count += 2;
    expect_counts("FIFOs and staging", single_count, double_count);
    disable_queue(90);
    wait_idle();

    // deadline table: an error in a live deadline is counted on every scan until it is rewritten
    configure(91, 8, 'h6100, 1'b0, 0, 200);
    complete(91, 1);
    wait_idle();
    dut.timer.deadlines.memory.storage[91] ^= 23'h00010;
    repeat (600) @(negedge clk);
    if (int'(ecc_single) < single_count + 2 || int'(ecc_double) != double_count)
      fail($sformatf("deadline table: %0d single and %0d double errors counted", ecc_single, ecc_double));
    disable_queue(91);
    wait_idle();
    clear_log();
    single_count = int'(ecc_single);
    repeat (600) @(negedge clk);
    expect_counts("deadline rewritten", single_count, double_count);

    // opening order: the second opening is read once when it reaches the head
    configure(92, 8, 'h6200, 1'b0, 200, 0);
    configure(93, 8, 'h6300, 1'b0, 200, 0);
    position = int'(dut.order.write_pointer);
    complete(92, 1);
    complete(93, 1);
    wait_idle();
    dut.order.openings.memory.storage[(position + 1) % 128] ^= 24'h00004;
    repeat (10) @(negedge clk);
    expect_counts("opening order, not yet at the head", single_count, double_count);
    complete(92, 2);
    wait_idle();
    repeat (10) @(negedge clk);
    single_count += 1;
    expect_counts("opening order", single_count, double_count);
    if (dut.order.head_queue != 8'd93)
      fail($sformatf("opening order: head queue %0d", dut.order.head_queue));
    disable_queue(92);
    disable_queue(93);
    wait_idle();
    clear_log();

    // a deadline with a double error is taken as passed: the timer operation closes the run
    // early, makes the event and writes the entry again, so it is counted once
    configure(94, 8, 'h6400, 1'b0, 0, 200);
    complete(94, 1);
    wait_idle();
    events.delete();
    dut.timer.deadlines.memory.storage[94] ^= 23'h3 << 17;
    repeat (600) @(negedge clk);
    if (events.size() != 1 || events[0].cq[7:0] != 8'd94)
      fail($sformatf("deadline double error: %0d events, expected one of queue 94", events.size()));
    double_count += 1;
    expect_counts("deadline double error", single_count, double_count);
    repeat (600) @(negedge clk);
    expect_counts("deadline double error rewritten", single_count, double_count);
    disable_queue(94);
    wait_idle();
    clear_log();

    // an opening with a double error is dropped at the head like that of a closed run
    configure(95, 8, 'h6500, 1'b0, 200, 0);
    configure(96, 8, 'h6600, 1'b0, 200, 0);
    position = int'(dut.order.write_pointer);
    complete(95, 1);
    complete(96, 1);
    wait_idle();
    dut.order.openings.memory.storage[(position + 1) % 128] ^= 24'h3 << 18;
    complete(95, 2);
    wait_idle();
    repeat (10) @(negedge clk);
    double_count += 1;
    expect_counts("opening order double error", single_count, double_count);
    if (!dut.order.head_valid || dut.order.head_queue != 8'd95)
      fail($sformatf("opening order double error: head queue %0d, valid %0d", dut.order.head_queue,
                     dut.order.head_valid));
    disable_queue(95);
    disable_queue(96);
    wait_idle();
    clear_log();
    check_drained("table errors");
  endtask

  initial begin
    for (int queue = 0; queue < 256; queue++) begin
      queue_base[queue] = '0;
      queue_log2[queue] = 4'd3;
      queue_layout[queue] = 1'b0;
      queue_index[queue] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);

    // runs of one to eight, back to back, each closed by the next
    configure(5, 10, 'h100, 1'b0, 200, 0);
    for (int length = 1; length <= 8; length++)
      for (int entry = 0; entry < length; entry++)
        complete(5, length);
    complete(5, 20);
    disable_queue(5);
    wait_idle();
    expect_lengths("runs", '{1, 2, 3, 4, 5, 6, 7, 8, 1});
    check_drained("runs");

    // nine of a kind closes at eight in the same cycle, hash layout
    configure(6, 4, 'h200, 1'b1, 0, 100);
    for (int entry = 0; entry < 9; entry++)
      complete(6, 3);
    wait_idle();
    expect_lengths("length eight", '{8});
    disable_queue(6);
    wait_idle();
    expect_lengths("length eight close", '{1});
    check_drained("length eight");

    // four queues in turn on one slice
    for (int queue = 10; queue < 14; queue++)
      configure(queue, 5, 'h300 + 8 * queue, queue[0], 100, 0);
    fork
      begin
        for (int round = 0; round < 20; round++)
          for (int queue = 10; queue < 14; queue++)
            complete(queue, round < 10 ? 1 : 2);
      end
    join
    for (int queue = 10; queue < 14; queue++)
      disable_queue(queue);
    wait_idle();
    foreach (flush_lengths[index])
      if (flush_lengths[index] != 8 && flush_lengths[index] != 2)
        fail($sformatf("queues in turn: flush length %0d", flush_lengths[index]));
    clear_log();
    check_drained("queues in turn");

    // first completions to different queues back to back
    for (int queue = 20; queue < 52; queue++)
      configure(queue, 6, 'h1000 + 8 * queue, 1'b0, 50, 0);
    for (int queue = 20; queue < 52; queue++)
      complete(queue, queue);
    for (int queue = 20; queue < 52; queue++)
      complete(queue, queue);
    for (int queue = 20; queue < 52; queue++)
      disable_queue(queue);
    wait_idle();
    foreach (flush_lengths[index])
      if (flush_lengths[index] != 2)
        fail($sformatf("first completions: flush length %0d", flush_lengths[index]));
    clear_log();
    check_drained("first completions");

    // reclaim of the oldest open runs
    for (int queue = 100; queue < 162; queue++)
      configure(queue, 6, 'h2000 + 8 * queue, 1'b0, 0, 255);
    events.delete();
    for (int queue = 100; queue < 162; queue++)
      complete(queue, 1);
    wait_idle();
    if (open_runs != 7'd56)
      fail($sformatf("reclaim: %0d open runs", open_runs));
    if (flush_queues.size() != 6)
      fail($sformatf("reclaim: %0d runs reclaimed", flush_queues.size()));
    foreach (flush_queues[index])
      if (flush_queues[index] != 100 + index)
        fail($sformatf("reclaim: run of queue %0d reclaimed as number %0d", flush_queues[index], index));
    clear_log();
    for (int queue = 100; queue < 162; queue++)
      disable_queue(queue);
    wait_idle();
    clear_log();
    check_drained("reclaim");

    // a reclaim that finds its run replaced, directly ahead of a completion to the same queue
    for (int queue = 170; queue < 227; queue++)
      configure(queue, 6, 'h5000 + 8 * queue, 1'b0, 0, 255);
    for (int queue = 170; queue < 227; queue++)
      complete(queue, 1);
    complete(170, 2);
    for (int entry = 0; entry < 4; entry++)
      complete(171, 1);
    complete(170, 3);
    wait_idle();
    // the replaced run, the run that replaced it, then the next oldest run
    if (flush_queues.size() != 3 || flush_queues[0] != 170 || flush_queues[1] != 170
        || flush_queues[2] != 171 || flush_lengths[2] != 5)
      fail($sformatf("stale reclaim: flushes of queues %p, lengths %p", flush_queues, flush_lengths));
    if (stale_reclaim_ahead == 0)
      fail("stale reclaim: the reclaim did not reach the decision stage just ahead of the completion");
    clear_log();
    for (int queue = 170; queue < 227; queue++)
      disable_queue(queue);
    wait_idle();
    clear_log();
    check_drained("stale reclaim");

    // an idle run is reclaimed once the opening order list fills up
    configure(80, 12, 'h2800, 1'b0, 0, 0);
    configure(80, 12, 'h2800, 1'b0, 255, 0);
    configure(81, 12, 'h2a00, 1'b0, 255, 0);
    complete(80, 1);
    for (int entry = 0; entry < 130; entry++)
      complete(81, entry % 2);
    wait_idle();
    if (flush_queues.size() != 130 || flush_queues.find_index(item) with (item == 80).size() != 1)
      fail($sformatf("idle run: %0d flushes", flush_queues.size()));
    if (open_runs != 7'd1)
      fail($sformatf("idle run: %0d open runs", open_runs));
    clear_log();
    disable_queue(80);
    disable_queue(81);
    wait_idle();
    clear_log();
    check_drained("idle run");

    // ring full with an open run, eight lines
    configure(60, 3, 'h3000, 1'b0, 0, 255);
    for (int entry = 0; entry < 8; entry++)
      complete(60, entry);
    complete(60, 9, 1'b1);
    complete(60, 10, 1'b1);
    wait_idle();
    expect_lengths("ring full", '{1, 1, 1, 1, 1, 1, 1, 1});
    if (dropped != 16'd2 || ring_full_errors != 16'd1)
      fail($sformatf("ring full: dropped %0d, ring-full errors %0d", dropped, ring_full_errors));
    if (events.size() != 1 || events[0].kind != EVENT_RING_FULL || events[0].producer_index != 13'd8)
      fail($sformatf("ring full: %0d events", events.size()));
    doorbell(60, 8);
    complete(60, 11, 1'b1);
    wait_idle();
    if (dropped != 16'd3)
      fail("ring full: error queue accepted a completion");

    // ring full when a run grows past its title line
    configure(60, 3, 'h3000, 1'b0, 0, 255);
    events.delete();
    for (int entry = 0; entry < 7; entry++)
      complete(60, entry);
    complete(60, 7);
    complete(60, 7, 1'b1);
    wait_idle();
    expect_lengths("ring full growing", '{1, 1, 1, 1, 1, 1, 1, 1});
    if (ring_full_errors != 16'd2)
      fail("ring full growing: no error");
    doorbell(60, 0);
    disable_queue(60);
    wait_idle();
    clear_log();
    check_drained("ring full");

    // a completion right behind the doorbell that makes room for it
    configure(61, 3, 'h3100, 1'b0, 0, 255);
    for (int entry = 0; entry < 8; entry++)
      complete(61, entry);
    wait_idle();
    clear_log();
    begin
      slice_op_t value;
      int dropped_before;
      dropped_before = int'(dropped);
      value = '0;
      value.kind = SLICE_OP_DOORBELL;
      value.cq = 10'd61;
      value.consumer_index = 13'd4;
      @(negedge clk);
      op_valid = 1'b1;
      op = value;
      complete(61, 20);
      do @(posedge clk); while (!op_ready);
      @(negedge clk);
      op_valid = 1'b0;
      wait_idle();
      if (int'(dropped) != dropped_before)
        fail("doorbell: the completion behind it was dropped");
    end
    disable_queue(61);
    wait_idle();
    expect_lengths("doorbell", '{1, 1});
    check_drained("doorbell");

    // count moderation every three completions
    configure(70, 8, 'h4000, 1'b0, 3, 0);
    events.delete();
    for (int entry = 0; entry < 9; entry++)
      complete(70, 1);
    wait_idle();
    expect_lengths("count moderation", '{3, 3, 3});
    if (events.size() != 3)
      fail($sformatf("count moderation: %0d events", events.size()));
    check_events();

    // an event after every completion when both limits are zero
    configure(71, 8, 'h4100, 1'b0, 0, 0);
    events.delete();
    for (int entry = 0; entry < 5; entry++)
      complete(71, entry < 3 ? 1 : 2);
    wait_idle();
    expect_lengths("every completion", '{1, 1, 1, 1, 1});
    if (events.size() != 5)
      fail($sformatf("every completion: %0d events", events.size()));
    check_events();

    // timer moderation, three microseconds
    configure(72, 8, 'h4200, 1'b0, 0, 3);
    events.delete();
    complete(72, 1);
    complete(72, 1);
    drain_completions();
    begin
      int start;
      start = cycle;
      while (events.size() == 0 && cycle - start < 2000)
        @(posedge clk);
      if (events.size() != 1)
        fail("timer moderation: no event");
      else if (cycle - start < 2 * 20 || cycle - start > 6 * 20 + 600)
        fail($sformatf("timer moderation: event after %0d cycles", cycle - start));
    end
    wait_idle();
    expect_lengths("timer moderation", '{2});
    check_events();
    if (dut.write_valid || open_runs != 0)
      fail("timer moderation: run still open");

    // random traffic over eight queues with a slow writer
    flush_ready_percent = 40;
    release_delay_max = 60;
    events.delete();
    for (int queue = 200; queue < 208; queue++)
      configure(queue, 12, 'h8000 + 'h200 * queue, queue[1], queue[0] ? 0 : 7, queue[2] ? 5 : 0);
    completion_gap_percent = 30;
    for (int entry = 0; entry < 3000; entry++)
      complete(200 + $urandom_range(7), $urandom_range(2));
    for (int queue = 200; queue < 208; queue++)
      disable_queue(queue);
    wait_idle();
    check_events();
    clear_log();
    check_drained("random");

    event_total = events.size();
    $display("random: %0d events", event_total);
    $display("seen: %0d ahead, %0d from S3, %0d and %0d from the holds, %0d double flushes, %0d reclaims",
             seen_ahead, seen_write, seen_hold[0], seen_hold[1], seen_two_flushes, seen_reclaim);
    if (seen_ahead == 0 || seen_write == 0 || seen_hold[0] == 0 || seen_hold[1] == 0
        || seen_two_flushes == 0 || seen_reclaim == 0)
      fail("a bypass source, a double flush or a reclaim was never exercised");
    if (ecc_single != 0 || ecc_double != 0)
      fail("ecc counters moved");
    event_back_pressure(600);
    configure_behind_event();
    table_errors();
    if (flushes_pushed != 16'(flushes_taken))
      fail($sformatf("flushes_pushed %0d, flushes taken %0d", flushes_pushed, flushes_taken));
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
