`timescale 1ns/1ps

module tb_event_unit;
  import cqe_pkg::*;

  parameter int CYCLES = 40000;
  parameter int SEED = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // event unit
  logic [3:0]           event_valid;
  logic [3:0]           event_ready;
  event_request_t [3:0] event_request;
  logic                 arm_valid;
  logic [9:0]           arm_cq;
  logic [9:0]           probe_cq;
  logic                 probe_busy;
  logic                 configure_done;
  logic [9:0]           configure_cq;
  logic [GENERATION_W-1:0] configure_generation;
  logic [EPOCH_W-1:0]   eq_config_epoch;
  logic                 eq_config_valid;
  logic [5:0]           eq_config_eq;
  logic [20:0]          eq_config_base;
  logic [3:0]           eq_config_log2_size;
  logic                 eq_config_enable;
  logic                 eq_doorbell_valid;
  logic [5:0]           eq_doorbell_eq;
  logic [13:0]          eq_doorbell_index;
  logic                 event_write_valid;
  logic                 event_write_ready;
  event_write_t         event_write;
  event_status_t        status;

  cqe_event_unit dut (.*);

  // dispatch
  logic       record_valid;
  logic       record_ready;
  record_t    record;
  logic [3:0] slice_valid;
  logic [3:0] slice_ready;
  record_t    slice_record;

  cqe_dispatch dispatch (
    .clk, .rst_n, .record_valid, .record_ready, .record,
    .slice_valid, .slice_ready, .slice_record
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // reference state
  typedef struct {
    bit armed;
    bit pending;
    event_request_t request;
    int count;
  } arm_reference_t;

  arm_reference_t arm_state [1024];
  int             cq_eq [1024];
  int             cq_generation [1024];
  int             eq_epoch [64];
  int             expected_discarded = 0;
  int             configures_done = 0;
  bit             eq_enabled [64];
  logic [20:0]    eq_base [64];
  int             eq_log2 [64];
  logic [13:0]    eq_producer [64];
  logic [13:0]    eq_consumer [64];
  event_write_t   expected [$];
  int             expected_dropped = 0;
  int             written = 0;
  int             ecc_single_expected = 0;
  int             ecc_double_expected = 0;

  typedef struct {
    bit             has_event;
    bit             has_arm;
    bit             again;
    logic [9:0]     cq;
    event_request_t request;
  } operation_t;

  operation_t selected [$];

  // the reference takes each operation in the order the unit selected it
  function automatic void apply(input operation_t op);
    arm_reference_t state = arm_state[op.cq];
    bit emit = 0;
    bit command;
    event_request_t data = op.request;
    int count = int'(op.request.count);
    int eq;
    eq = cq_eq[op.cq];
    command = op.has_event && (op.request.kind == EVENT_CONFIGURE || op.request.kind == EVENT_DISABLE);
    if (command) data.kind = EVENT_COMPLETION;
    if (op.has_event && (!command || op.request.count != 0)) begin
      if (state.armed) begin
        emit = 1;
        state.armed = 0;
      end else begin
        state.count = ((state.pending ? state.count : 0) + count) & 16'hffff;
        state.pending = 1;
        state.request = data;
      end
    end
    if (op.has_arm) begin
      if (state.pending) begin
        emit = 1;
        data = state.request;
        count = state.count;
        state.pending = 0;
        state.armed = op.again;
      end else begin
        state.armed = 1;
      end
    end
    if (command) begin
      if (state.pending) expected_discarded += state.count;
      state.pending = 0;
      state.armed = 0;
      if (op.request.kind == EVENT_CONFIGURE) cq_eq[op.cq] = int'(op.request.eq);
      configures_done++;
    end
    arm_state[op.cq] = state;
    if (!emit) begin
      if (command) cq_generation[op.cq] = (cq_generation[op.cq] + 1) & 63;
      return;
    end

    if (eq_enabled[eq] && 14'(eq_producer[eq] - eq_consumer[eq]) < 14'(4 << eq_log2[eq])) begin
      event_write_t write;
      logic [13:0] index = eq_producer[eq];
      write.slice = op.cq[9:8];
      write.flush_mark = data.flush_mark;
      write.epoch = 16'(eq_epoch[eq]);
      write.count = 16'(count);
      write.cq = op.cq;
      write.kind = data.kind;
      write.producer_index = data.producer_index;
      write.generation = 6'(cq_generation[op.cq]);
      write.line_addr = eq_base[eq] + 21'((index >> 2) & ((1 << eq_log2[eq]) - 1));
      write.sub = index[1:0];
      write.owner = !index[eq_log2[eq] + 2];
      expected.push_back(write);
      eq_producer[eq] = eq_producer[eq] + 1;
    end else begin
      expected_dropped++;
      expected_discarded += count;
    end
    if (command) cq_generation[op.cq] = (cq_generation[op.cq] + 1) & 63;
  endfunction

  // monitor of the selection and of the decision stage
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.stage2_valid && !dut.stage2_sweep) begin
        if (selected.size() == 0)
          fail("decision stage holds an operation that was never selected");
        else
          apply(selected.pop_front());
      end
      if (dut.clearing && (dut.arm_pop || (dut.hold_free & dut.hold_valid & ~dut.command_head) != '0))
        fail("arm or event request admitted while the arm state was swept");
      if (dut.admit_work || dut.sweep_command) begin
        operation_t op;
        op.has_event = (dut.admit_work && dut.take_event) || dut.sweep_command;
        op.has_arm = dut.admit_work && dut.take_arm;
        op.again = op.has_arm && dut.arm_queue_again[0];
        op.cq = dut.select_cq;
        op.request = dut.hold_request[dut.take_slice];
        if (op.has_event && op.request.cq != op.cq)
          fail("selected event belongs to another cq");
        selected.push_back(op);
      end
      if (eq_doorbell_valid)
        eq_consumer[eq_doorbell_eq] = eq_doorbell_index;
      if (event_write_valid && event_write_ready) begin
        written++;
        if (expected.size() == 0)
          fail($sformatf("unexpected event write for cq %0d", event_write.cq));
        else if (event_write !== expected[0])
          fail($sformatf("event write %h, expected %h", event_write, expected[0]));
        if (expected.size() != 0) void'(expected.pop_front());
      end
    end
  end

  // Every arm at the port must reach the decision stage. Arms to one CQ that wait together in the
  // pending-arm table leave it as one operation, flagged as repeated when there were two or more.
  int arm_waiting [1024];
  int arm_groups [1024][$];
  int arms_sent = 0;
  int arms_applied = 0;
  int writes_per_cq [1024];

  always @(posedge clk) begin
    if (rst_n) begin
      if (arm_valid) begin
        arm_waiting[arm_cq]++;
        arms_sent++;
      end
      if (dut.table_take)
        for (int lane = 0; lane < 64; lane++) begin
          int cq;
          cq = lane * 16 + int'(dut.table_row);
          if (arm_waiting[cq] != 0) begin
            arm_groups[cq].push_back(arm_waiting[cq]);
            arm_waiting[cq] = 0;
          end
        end
      if (dut.arm_pop) begin
        int cq;
        int count;
        cq = int'(dut.select_cq);
        if (arm_groups[cq].size() == 0) begin
          fail($sformatf("arm for cq %0d taken that was never sent", cq));
        end else begin
          count = arm_groups[cq].pop_front();
          arms_applied += count;
          if (dut.arm_queue_again[0] != (count >= 2))
            fail($sformatf("arm for cq %0d stands for %0d arms, repeat flag %0d", cq, count,
                           dut.arm_queue_again[0]));
        end
      end
      if (event_write_valid && event_write_ready)
        writes_per_cq[event_write.cq]++;
    end
  end

  task automatic forget_arms();
    for (int cq = 0; cq < 1024; cq++) begin
      arm_waiting[cq] = 0;
      arm_groups[cq].delete();
    end
    arms_sent = 0;
    arms_applied = 0;
  endtask

  function automatic int arms_outstanding();
    int count = 0;
    for (int cq = 0; cq < 1024; cq++)
      count += arm_waiting[cq] + arm_groups[cq].size();
    return count;
  endfunction

  // stimulus tasks
  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // a configure request of the CQ through its slice, which disarms it and sets its EQ
  task automatic map_cq(input int cq, input int eq, input int count = 0);
    int slice = cq >> 8;
    event_valid[slice] = 1;
    event_request[slice] = '0;
    event_request[slice].cq = 10'(cq);
    event_request[slice].kind = EVENT_CONFIGURE;
    event_request[slice].producer_index = 13'(cq);
    event_request[slice].flush_mark = 16'(cq);
    event_request[slice].count = 8'(count);
    event_request[slice].eq = 6'(eq);
    do tick(); while (!request_taken(slice));
    event_valid[slice] = 0;
  endtask

  task automatic configure_eq(input int eq, input logic [20:0] base, input int log2_size);
    eq_epoch[eq] = (eq_epoch[eq] + 1) & 16'hffff;
    eq_config_valid = 1; eq_config_eq = 6'(eq); eq_config_base = base;
    eq_config_log2_size = 4'(log2_size); eq_config_enable = 1;
    eq_config_epoch = 16'(eq_epoch[eq]);
    tick();
    eq_config_valid = 0;
    // the unit applies it once nothing is in flight
    while (dut.config_pending) tick();
    eq_enabled[eq] = 1; eq_base[eq] = base; eq_log2[eq] = log2_size;
    eq_producer[eq] = 0; eq_consumer[eq] = 0;
  endtask

  task automatic arm(input int cq);
    arm_valid = 1; arm_cq = 10'(cq);
    tick();
    arm_valid = 0;
  endtask

  task automatic request(input int cq, input int producer, input int mark);
    int slice = cq >> 8;
    event_valid[slice] = 1;
    event_request[slice].cq = 10'(cq);
    event_request[slice].kind = EVENT_COMPLETION;
    event_request[slice].producer_index = 13'(producer);
    event_request[slice].flush_mark = 16'(mark);
    event_request[slice].count = 8'(producer % 200 + 1);
    event_request[slice].eq = '0;
    do tick(); while (!request_taken(slice));
    event_valid[slice] = 0;
  endtask

  bit [3:0] taken_last;
  always @(posedge clk) taken_last <= event_valid & event_ready;

  int transfers [4] = '{0, 0, 0, 0};
  always @(posedge clk)
    if (rst_n)
      for (int slice = 0; slice < 4; slice++)
        if (event_valid[slice] && event_ready[slice]) transfers[slice]++;

  // The probe follows the latest arm. probe_busy may be high without an arm of the probed CQ,
  // but never low while one is on its way: at the port, in the table or in the arm FIFO.
  int probe_errors = 0;
  bit probe_outstanding = 0;

  // checked at the falling edge, where the arm bookkeeping of the rising edge is complete
  always @(negedge clk) begin
    if (!rst_n) begin
      probe_outstanding = 0;
    end else begin
      if (!probe_busy && probe_outstanding) begin
        probe_errors++;
        if (probe_errors <= 3)
          fail($sformatf("probe of cq %0d not busy with an arm of it on its way", probe_cq));
      end
      probe_outstanding = (arm_valid && arm_cq == probe_cq) || arm_waiting[probe_cq] != 0
                        || arm_groups[probe_cq].size() != 0;
    end
  end

  always @(posedge clk) if (arm_valid) probe_cq <= arm_cq;

  function automatic bit request_taken(input int slice);
    return taken_last[slice];
  endfunction

  task automatic drain(input int limit = 200);
    int waited = 0;
    while ((expected.size() != 0 || selected.size() != 0 || dut.out_count != 0 || dut.hold_valid != 0
            || arms_sent != arms_applied) && waited < limit) begin
      tick();
      waited++;
    end
    tick(4);
  endtask

  // writes counted from the start of the case, some land before it ends
  int case_start = 0;

  task automatic expect_writes(input int count, input string name);
    drain();
    if (written - case_start != count)
      fail($sformatf("%s: %0d event writes, expected %0d", name, written - case_start, count));
    case_start = written;
  endtask

  // directed cases
  task automatic directed();
    case_start = written;
    // pending, then arm
    request(10'h005, 7, 100);
    expect_writes(0, "unarmed request");
    arm(10'h005);
    expect_writes(1, "arm with pending");

    // armed, then request
    arm(10'h005);
    request(10'h005, 9, 101);
    expect_writes(1, "armed request");
    request(10'h005, 10, 102);
    expect_writes(0, "request after disarm");

    // newest pending wins
    request(10'h005, 11, 103);
    arm(10'h005);
    expect_writes(1, "arm with two pending");

    // re-arm race on an unarmed queue: one event, queue disarmed
    event_valid[1] = 1;
    event_request[1].cq = 10'h105;
    event_request[1].kind = EVENT_COMPLETION;
    event_request[1].producer_index = 13'd20;
    event_request[1].flush_mark = 16'd200;
    arm_valid = 1; arm_cq = 10'h105;
    tick();
    arm_valid = 0;
    while (!taken_last[1]) tick();
    event_valid[1] = 0;
    expect_writes(1, "re-arm race");
    if (arm_state[10'h105].armed || arm_state[10'h105].pending)
      fail("re-arm race left the queue armed or pending");
    request(10'h105, 21, 201);
    expect_writes(0, "request after the race");
    arm(10'h105);
    expect_writes(1, "arm after the race");

    // back to back on one queue through the bypass
    arm(10'h006);
    event_valid[0] = 1;
    event_request[0].cq = 10'h006;
    event_request[0].kind = EVENT_RING_FULL;
    event_request[0].producer_index = 13'd1;
    event_request[0].flush_mark = 16'd1;
    tick();
    event_request[0].producer_index = 13'd2;
    tick();
    event_request[0].producer_index = 13'd3;
    tick();
    event_valid[0] = 0;
    arm_valid = 1; arm_cq = 10'h006;
    tick();
    arm_valid = 0;
    expect_writes(2, "back to back");

    // EQ full: ring of 8 entries, consumer at 0
    for (int i = 0; i < 10; i++) begin
      arm(10'h2ff);
      request(10'h2ff, i, i);
    end
    drain();
    if (expected_dropped == 0)
      fail("EQ full case dropped nothing");
    if (status.dropped != 16'(expected_dropped))
      fail($sformatf("dropped %0d, expected %0d", status.dropped, expected_dropped));
    eq_doorbell_valid = 1; eq_doorbell_eq = 6'd7; eq_doorbell_index = eq_producer[7];
    tick();
    eq_doorbell_valid = 0;
    case_start = written;
    arm(10'h2ff);
    request(10'h2ff, 30, 30);
    expect_writes(1, "after the EQ doorbell");

    // configure of a queue with a pending event: its final event joins it, both are dropped
    // and counted, and the queue is disarmed with a new generation and EQ
    map_cq(10'h010, 7);
    arm(10'h010);
    request(10'h010, 40, 40);
    request(10'h010, 41, 41);
    expect_writes(1, "before the configure");
    map_cq(10'h010, 12, 5);
    expect_writes(0, "configure of a pending queue");
    if (status.discarded != 32'(expected_discarded) || expected_discarded == 0)
      fail($sformatf("configure of a pending queue: %0d discarded, expected %0d", status.discarded,
                     expected_discarded));
    request(10'h010, 1, 1);
    arm(10'h010);
    expect_writes(1, "first event after the configure");

    // configure of an armed queue: the final event goes to the old EQ with the old generation
    arm(10'h010);
    map_cq(10'h010, 7, 3);
    expect_writes(1, "final event of an armed queue");
    request(10'h010, 2, 2);
    expect_writes(0, "request after the configure of an armed queue");
    arm(10'h010);
    expect_writes(1, "arm after the configure of an armed queue");
  endtask


  // one event request per queue, each through its own slice
  task automatic request_each(input int first, input int count, input int producer_base);
    for (int cq = first; cq < first + count; cq++)
      request(cq, (cq ^ producer_base) & 16'h1fff, cq);
  endtask

  function automatic void clear_histogram();
    for (int cq = 0; cq < 1024; cq++) writes_per_cq[cq] = 0;
  endfunction

  task automatic expect_one_write_each(input int first, input int count, input string name);
    for (int cq = 0; cq < 1024; cq++) begin
      int wanted = (cq >= first && cq < first + count) ? 1 : 0;
      if (writes_per_cq[cq] != wanted)
        fail($sformatf("%s: cq %0d has %0d event writes, expected %0d", name, cq, writes_per_cq[cq], wanted));
    end
    clear_histogram();
  endtask

  // An arm to each of the 1,024 queues in consecutive cycles, then one event for each, which
  // every arm must allow. Then pending events first and the arms after, with the writer stalled
  // for a while so that the arms pile up behind a full output FIFO.
  task automatic arm_every_queue();
    configure_eq(20, 21'h40000, 11);
    for (int cq = 0; cq < 1024; cq++) map_cq(cq, 20);
    tick(4);
    drain();
    case_start = written;
    clear_histogram();

    for (int cq = 0; cq < 1024; cq++) begin
      arm_valid = 1; arm_cq = 10'(cq);
      tick();
    end
    arm_valid = 0;
    drain(4000);
    for (int cq = 0; cq < 1024; cq++)
      if (!arm_state[cq].armed)
        fail($sformatf("arm every queue: cq %0d not armed", cq));
    request_each(0, 1024, 'h155);
    expect_writes(1024, "arm every queue, arms first");
    expect_one_write_each(0, 1024, "arm every queue, arms first");

    request_each(0, 1024, 'h0aa);
    expect_writes(0, "arm every queue, requests pending");
    event_write_ready = 0;
    for (int cq = 1023; cq >= 0; cq--) begin
      arm_valid = 1; arm_cq = 10'(cq);
      if (cq == 600) event_write_ready = 1;
      tick();
    end
    arm_valid = 0;
    drain(4000);
    expect_writes(1024, "arm every queue, pending first");
    expect_one_write_each(0, 1024, "arm every queue, pending first");
    for (int cq = 0; cq < 1024; cq++)
      if (arm_state[cq].armed || arm_state[cq].pending)
        fail($sformatf("arm every queue: cq %0d left armed or pending", cq));
  endtask

  // Two arms to one queue with a pending event, while the arm FIFO and the work register are
  // full: both wait in the table and act as two arms, so the event is written and the queue
  // stays armed.
  task automatic repeated_arm();
    case_start = written;
    request(10'h2f0, 40, 400);
    for (int k = 0; k < 5; k++) request(10'h2e0 + k, 50 + k, 500 + k);
    expect_writes(0, "repeated arm, pending");
    event_write_ready = 0;
    for (int k = 0; k < 5; k++) arm(10'h2e0 + k);
    tick(8);
    for (int k = 0; k < 8; k++) arm(10'h1e0 + k);
    arm(10'h2f0);
    arm(10'h2f0);
    tick(10);
    if (dut.arm_count != 3'(4) || dut.work_empty)
      fail("repeated arm: the arms did not back up");
    event_write_ready = 1;
    expect_writes(6, "repeated arm, released");
    if (!arm_state[10'h2f0].armed)
      fail("repeated arm: queue not left armed");
    request(10'h2f0, 41, 401);
    expect_writes(1, "repeated arm, next event");
    for (int k = 0; k < 8; k++) begin
      request(10'h1e0 + k, 60 + k, 600 + k);
    end
    expect_writes(8, "repeated arm, other queues");
  endtask

  // single-bit errors in the EQ tables are corrected and counted, double-bit errors counted

  task automatic table_errors();
    case_start = written;
    arm(10'h2ff);
    dut.eq_producer_table.memory.storage[7] = dut.eq_producer_table.memory.storage[7] ^ 20'h00008;
    dut.eq_shape.memory.storage[7] = dut.eq_shape.memory.storage[7] ^ (48'd1 << 20);
    request(10'h2ff, 77, 77);
    expect_writes(1, "corrected table");
    dut.eq_shape.memory.storage[7] = dut.eq_shape.memory.storage[7] ^ (48'd1 << 20);
    ecc_single_expected += 2;
    tick(3);
    if (status.ecc_single != 16'(ecc_single_expected) || status.ecc_double != 16'(ecc_double_expected))
      fail($sformatf("table errors: %0d single and %0d double counted, expected %0d and %0d",
                     status.ecc_single, status.ecc_double, ecc_single_expected, ecc_double_expected));
    // two check bits of the consumer index, the data itself stays right
    arm(10'h2ff);
    dut.eq_consumer_table.memory.storage[7] = dut.eq_consumer_table.memory.storage[7] ^ 20'hc0000;
    request(10'h2ff, 78, 78);
    expect_writes(1, "double error in the check bits");
    ecc_double_expected += 1;
    tick(3);
    if (status.ecc_single != 16'(ecc_single_expected) || status.ecc_double != 16'(ecc_double_expected))
      fail($sformatf("table errors: %0d single and %0d double counted, expected %0d and %0d",
                     status.ecc_single, status.ecc_double, ecc_single_expected, ecc_double_expected));
    // the doorbell rewrites the consumer entry with a good code word
    eq_doorbell_valid = 1; eq_doorbell_eq = 6'd7; eq_doorbell_index = eq_consumer[7];
    tick();
    eq_doorbell_valid = 0;
  endtask

  // random traffic, checked against the reference in the selected order
  task automatic random_traffic(input int cycles);
    int queues [3] = '{0, 1, 2};
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (event_valid[slice] && !taken_last[slice]) continue;
        event_valid[slice] = $urandom_range(3) == 0;
        event_request[slice].cq = 10'((slice << 8) | queues[$urandom_range(2)]);
        event_request[slice].kind = 4'($urandom_range(1));
        event_request[slice].producer_index = 13'($urandom);
        event_request[slice].flush_mark = 16'($urandom);
      end
      arm_valid = $urandom_range(2) == 0;
      arm_cq = 10'(($urandom_range(3) << 8) | queues[$urandom_range(2)]);
      eq_doorbell_valid = $urandom_range(15) == 0;
      eq_doorbell_eq = $urandom_range(1) ? 6'd7 : 6'd12;
      eq_doorbell_index = eq_producer[eq_doorbell_eq] - 14'($urandom_range(1));
      event_write_ready = $urandom_range(3) != 0;
      tick();
    end
    arm_valid = 0;
    eq_doorbell_valid = 0;
    event_valid &= ~taken_last;
    while (event_valid != 0) begin
      tick();
      event_valid &= ~taken_last;
    end
    event_write_ready = 1;
    drain(2000);

    // every pending event comes out once its queue is armed
    for (int slice = 0; slice < 4; slice++)
      for (int k = 0; k < 3; k++) begin
        eq_doorbell_valid = 1; eq_doorbell_eq = 6'd7; eq_doorbell_index = eq_producer[7];
        tick();
        eq_doorbell_valid = 1; eq_doorbell_eq = 6'd12; eq_doorbell_index = eq_producer[12];
        tick();
        eq_doorbell_valid = 0;
        arm((slice << 8) | k);
        drain();
        if (arm_state[(slice << 8) | k].pending)
          fail($sformatf("cq %0d still pending after its arm", (slice << 8) | k));
      end
  endtask

  // what an engine reset clears in the unit
  task automatic forget_reference();
    selected.delete();
    expected.delete();
    forget_arms();
    ecc_single_expected = 0;
    ecc_double_expected = 0;
    written = 0;
    expected_dropped = 0;
    expected_discarded = 0;
    for (int cq = 0; cq < 1024; cq++) arm_state[cq] = '{0, 0, '0, 0};
    for (int eq = 0; eq < 64; eq++) eq_enabled[eq] = 0;
  endtask

  // engine reset in mid-traffic: arm state cleared, map kept, EQs disabled
  task automatic reset_in_traffic();
    int before_clear [4];
    for (int slice = 0; slice < 4; slice++) begin
      event_valid[slice] = 1;
      event_request[slice].cq = 10'(slice << 8);
    end
    event_write_ready = 0;
    arm_valid = 1; arm_cq = 10'h001;
    tick(3);
    #3 rst_n = 0;
    event_valid = '0;
    arm_valid = 0;
    forget_reference();
    tick(2);
    rst_n = 1;
    event_valid = '1;
    event_write_ready = 1;
    if (event_ready != 0 || event_write_valid)
      fail("unit ready in the first cycle after reset");
    before_clear = transfers;
    tick();
    while (dut.clearing) tick();
    for (int slice = 0; slice < 4; slice++)
      if (transfers[slice] - before_clear[slice] > 2)
        fail($sformatf("%0d requests of slice %0d taken while the arm state was cleared",
                       transfers[slice] - before_clear[slice], slice));
    event_valid = '0;
    tick();
    if (status.written != 0 || status.dropped != 0)
      fail("status counts survived the reset");
    configure_eq(7, 21'h01000, 1);
    configure_eq(12, 21'h1ffff0, 3);
  endtask

  // dispatch: every record reaches the slice of cq[9:8], in order
  record_t sent_records [4][$];
  int      dispatched = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (slice_valid[slice] && slice_ready[slice]) begin
          dispatched++;
          if (slice_record.cq[9:8] != 2'(slice))
            fail("dispatch sent a record to the wrong slice");
          if (sent_records[slice].size() == 0 || slice_record !== sent_records[slice][0])
            fail("dispatch record out of order");
          if (sent_records[slice].size() != 0) void'(sent_records[slice].pop_front());
        end
      end
      if ($countones(slice_valid) > 1)
        fail("dispatch offered one record to two slices");
      if (record_valid && record_ready)
        sent_records[record.cq[9:8]].push_back(record);
    end
  end

  task automatic dispatch_traffic(input int count);
    int sent = 0;
    bit accept;
    record_valid = 1;
    record = {$urandom, $urandom, $urandom, $urandom};
    while (sent < count) begin
      slice_ready = 4'($urandom);
      accept = record_valid && record_ready;
      tick();
      if (accept) sent++;
      if (accept || !record_valid) begin
        record_valid = $urandom_range(3) != 0 && sent < count;
        record = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    record_valid = 0;
    slice_ready = '1;
    tick(10);
    if (dispatched != count)
      fail($sformatf("dispatch delivered %0d of %0d records", dispatched, count));
  endtask

  // port scoreboard
  // Each request taken at a slice port is written once, in the order of its slice. The cases
  // below arm every queue before its request, so that each request becomes exactly one write.
  bit             port_check = 0;
  int             port_errors = 0;
  event_request_t port_sent [4][$];
  int             offers_left [4] = '{0, 0, 0, 0};

  task automatic port_fail(input string message);
    port_errors++;
    if (port_errors <= 3) fail(message);
  endtask

  always @(posedge clk) begin
    if (!rst_n && (event_valid & event_ready) != 0)
      fail($sformatf("request taken during the engine reset, ready %b", event_ready));
    if (rst_n && port_check) begin
      for (int slice = 0; slice < 4; slice++)
        if (event_valid[slice] && event_ready[slice])
          port_sent[slice].push_back(event_request[slice]);
      if (event_write_valid && event_write_ready) begin
        event_request_t sent;
        if (port_sent[event_write.slice].size() == 0) begin
          port_fail($sformatf("port: write for cq %0d producer %0d, no request of slice %0d outstanding",
                              event_write.cq, event_write.producer_index, event_write.slice));
        end else begin
          sent = port_sent[event_write.slice].pop_front();
          if (event_write.cq != sent.cq || event_write.kind != sent.kind
              || event_write.producer_index != sent.producer_index
              || event_write.flush_mark != sent.flush_mark)
            port_fail($sformatf("port: write for cq %0d producer %0d, next request of slice %0d is cq %0d producer %0d",
                                event_write.cq, event_write.producer_index, event_write.slice,
                                sent.cq, sent.producer_index));
        end
      end
    end
  end

  task automatic port_begin();
    offers_left = '{1000, 1000, 1000, 1000};
    for (int slice = 0; slice < 4; slice++) port_sent[slice].delete();
    port_errors = 0;
    port_check = 1;
  endtask

  task automatic port_end(input string name);
    int waited = 0;
    while (port_sent[0].size() + port_sent[1].size() + port_sent[2].size() + port_sent[3].size() != 0
           && waited < 2000) begin
      tick();
      waited++;
    end
    drain(2000);
    for (int slice = 0; slice < 4; slice++)
      if (port_sent[slice].size() != 0)
        fail($sformatf("%s: %0d requests of slice %0d taken and never written", name,
                       port_sent[slice].size(), slice));
    if (port_errors > 3)
      fail($sformatf("%s: %0d port errors in all", name, port_errors));
    port_check = 0;
  endtask

  // armed queues, each good for one event
  int ready_queues [4][$];
  int next_queue [4] = '{16, 16, 16, 16};
  int serial = 0;

  task automatic stock(input int count);
    eq_doorbell_valid = 1; eq_doorbell_eq = 6'd20; eq_doorbell_index = eq_producer[20];
    tick();
    eq_doorbell_valid = 0;
    for (int slice = 0; slice < 4; slice++)
      while (ready_queues[slice].size() < count) begin
        int cq;
        cq = (slice << 8) | next_queue[slice];
        next_queue[slice] = next_queue[slice] == 255 ? 16 : next_queue[slice] + 1;
        arm(cq);
        ready_queues[slice].push_back(cq);
      end
    drain(4000);
  endtask

  function automatic event_request_t next_request(input int cq);
    event_request_t value;
    value.cq = 10'(cq);
    value.kind = serial[0] ? EVENT_RING_FULL : EVENT_COMPLETION;
    value.producer_index = 13'(serial);
    value.flush_mark = 16'(serial * 3);
    serial++;
    return value;
  endfunction

  // called just after an edge: a slice whose request was taken, or that had none, offers its next
  task automatic offer(input bit [3:0] mask);
    for (int slice = 0; slice < 4; slice++) begin
      if (event_valid[slice] && !taken_last[slice]) continue;
      event_valid[slice] = 0;
      if (mask[slice] && offers_left[slice] != 0 && ready_queues[slice].size() != 0) begin
        event_valid[slice] = 1;
        event_request[slice] = next_request(ready_queues[slice].pop_front());
        offers_left[slice]--;
      end
    end
  endtask

  task automatic settle();
    int waited = 0;
    event_valid &= ~taken_last;
    while (event_valid != 0 && waited < 2000) begin
      tick();
      event_valid &= ~taken_last;
      waited++;
    end
    if (event_valid != 0)
      fail($sformatf("requests of slices %b never taken", event_valid));
    event_valid = '0;
  endtask

  // Back to back with the unit free. The selection takes one request per cycle, so one slice
  // alone gets every cycle with ready high throughout, and each of four slices gets every
  // fourth cycle once the first three requests of each are in.
  task automatic back_to_back(input bit [3:0] mask, input int count, input string name);
    int accepted [4] = '{0, 0, 0, 0};
    int last_cycle [4] = '{0, 0, 0, 0};
    int period = $countones(mask);
    int cycle = 0;
    int ready_low = 0;
    int wrong_gaps = 0;
    stock(count);
    port_begin();
    offers_left = '{count, count, count, count};
    event_write_ready = 1;
    offer(mask);
    while (event_valid != 0 && cycle < 8 * count) begin
      #1;
      for (int slice = 0; slice < 4; slice++)
        if (period == 1 && mask[slice] && !event_ready[slice]) ready_low++;
      tick();
      for (int slice = 0; slice < 4; slice++)
        if (taken_last[slice]) begin
          if (accepted[slice] >= 3 && cycle - last_cycle[slice] != period) begin
            if (wrong_gaps == 0)
              fail($sformatf("%s: slice %0d took requests %0d cycles apart, expected %0d", name,
                             slice, cycle - last_cycle[slice], period));
            wrong_gaps++;
          end
          accepted[slice]++;
          last_cycle[slice] = cycle;
        end
      cycle++;
      offer(mask);
    end
    settle();
    port_end(name);
    $display("%s: %0d requests from slices %b in %0d cycles", name, count * period, mask, cycle);
    for (int slice = 0; slice < 4; slice++)
      if (mask[slice] && accepted[slice] != count)
        fail($sformatf("%s: slice %0d took %0d of %0d requests", name, slice, accepted[slice], count));
    if (period == 1 && (ready_low != 0 || cycle != count))
      fail($sformatf("%s: %0d requests in %0d cycles, ready low in %0d", name, count, cycle, ready_low));
    if (wrong_gaps != 0)
      fail($sformatf("%s: %0d requests off the round-robin rate", name, wrong_gaps));
  endtask

  // Ready comes from a flip-flop. Within each cycle the valids, requests and the writer's ready
  // are changed twice and put back before the edge, and ready must not move.
  task automatic ready_registered(input int cycles);
    logic [3:0]           kept_valid;
    event_request_t [3:0] kept_request;
    logic                 kept_write_ready;
    logic [3:0]           seen [5];
    int                   moved = 0;
    stock(80);
    port_begin();
    event_write_ready = 1;
    tick(2);
    #1;
    if (event_ready != 4'hf)
      fail($sformatf("ready registered: idle unit gives ready %b, every skid entry is empty", event_ready));
    tick();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      offer(4'($urandom));
      event_write_ready = $urandom_range(3) != 0;
      kept_valid = event_valid;
      kept_request = event_request;
      kept_write_ready = event_write_ready;
      #1 seen[0] = event_ready;
      #2 event_valid = ~kept_valid;
      event_request = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      event_write_ready = !kept_write_ready;
      #1 seen[1] = event_ready;
      #2 event_valid = 4'($urandom);
      event_request = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      #1 seen[2] = event_ready;
      #2 event_valid = kept_valid;
      event_request = kept_request;
      event_write_ready = kept_write_ready;
      #1 seen[3] = event_ready;
      #7 seen[4] = event_ready;
      if (seen[1] != seen[0] || seen[2] != seen[0] || seen[3] != seen[0] || seen[4] != seen[0]) begin
        if (moved == 0)
          fail($sformatf("ready registered: ready %b %b %b %b %b within one cycle", seen[0], seen[1],
                         seen[2], seen[3], seen[4]));
        moved++;
      end
      tick();
    end
    event_write_ready = 1;
    settle();
    port_end("ready registered");
    if (moved != 0)
      fail($sformatf("ready registered: ready moved within %0d of %0d cycles", moved, cycles));
  endtask

  // With the writer stopped the unit fills, and then each slice that keeps offering gets exactly
  // its two entries: the holding entry while it is empty, then the skid entry while ready is still
  // high. Ready is then low for as long as the writer stays stopped. On release all comes out.
  task automatic full_output();
    int accepted [4] = '{0, 0, 0, 0};
    int ready_high [4] = '{0, 0, 0, 0};
    int filled = 0;
    int quiet = 0;
    int waited = 0;
    stock(40);
    port_begin();
    event_write_ready = 0;

    // slice 1 alone until nothing more is taken
    while (quiet < 20 && waited < 300) begin
      offer(4'b0010);
      tick();
      quiet = taken_last[1] ? 0 : quiet + 1;
      filled += int'(taken_last[1]);
      waited++;
    end
    if (quiet < 20)
      fail("full: slice 1 kept being taken with the writer stopped");
    $display("full: slice 1 alone, %0d requests taken before ready stayed low", filled);

    // the unit takes nothing now
    repeat (40) begin
      offer(4'b1111);
      #1;
      for (int slice = 0; slice < 4; slice++)
        if ((slice == 1 || accepted[slice] >= 2) && event_ready[slice]) ready_high[slice]++;
      tick();
      for (int slice = 0; slice < 4; slice++)
        if (taken_last[slice]) accepted[slice]++;
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (accepted[slice] != (slice == 1 ? 0 : 2))
        fail($sformatf("full: slice %0d took %0d requests with the unit full, expected %0d", slice,
                       accepted[slice], slice == 1 ? 0 : 2));
      if (ready_high[slice] != 0)
        fail($sformatf("full: slice %0d ready in %0d cycles with both entries held", slice,
                       ready_high[slice]));
    end

    // released
    event_write_ready = 1;
    repeat (60) begin
      offer(4'b1111);
      tick();
    end
    settle();
    port_end("full");
  endtask

  // random stops of the writer while all four slices offer
  task automatic output_stalls(input int cycles);
    int first;
    stock(100);
    first = serial;
    port_begin();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      offer(4'($urandom));
      event_write_ready = $urandom_range(2) == 0;
      tick();
    end
    event_write_ready = 1;
    settle();
    port_end("output stalls");
    $display("output stalls: %0d requests", serial - first);
  endtask

  // An engine reset with both entries of slices 0 to 2 held and slice 3 ready. Ready is low in
  // the reset, and the held requests are gone after it, so arming their queues writes nothing.
  // A request offered in the first cycle after the reset is kept and written when its queue is
  // armed.
  task automatic reset_with_entries_held();
    int stale_queues [$];
    int quiet = 0;
    int waited = 0;
    int late_queue = (2 << 8) | 8;
    stock(8);
    port_begin();
    event_write_ready = 0;
    while (quiet < 20 && waited < 300) begin
      offer(4'b0111);
      tick();
      quiet = taken_last != 0 ? 0 : quiet + 1;
      waited++;
    end

    // slice 3 offers with its ready high as the reset comes
    offer(4'b1000);
    #1;
    if (event_ready[3] != 1'b1)
      fail("reset with entries held: slice 3 not ready before the reset");
    for (int slice = 0; slice < 4; slice++) begin
      foreach (port_sent[slice][index]) stale_queues.push_back(int'(port_sent[slice][index].cq));
      if (event_valid[slice]) stale_queues.push_back(int'(event_request[slice].cq));
      ready_queues[slice].delete();
    end

    #1 rst_n = 0;
    #1;
    if (event_ready != 0)
      fail($sformatf("reset with entries held: ready %b as the reset is asserted", event_ready));
    forget_reference();
    for (int slice = 0; slice < 4; slice++) port_sent[slice].delete();
    repeat (3) begin
      @(negedge clk);
      if (event_ready != 0)
        fail($sformatf("reset with entries held: ready %b in the reset", event_ready));
      tick();
    end

    // first cycle after the reset
    rst_n = 1;
    event_valid = 4'b0100;
    event_request[2] = next_request(late_queue);
    event_write_ready = 1;
    do begin
      tick();
      waited++;
    end while (!taken_last[2] && waited < 3000);
    event_valid = '0;
    if (!taken_last[2])
      fail("reset with entries held: the request after the reset was never taken");
    tick(1100);
    configure_eq(20, 21'h40000, 11);
    case_start = written;
    foreach (stale_queues[index]) arm(stale_queues[index]);
    arm(late_queue);
    expect_writes(1, "reset with entries held");
    port_end("reset with entries held");
  endtask

  int before_offer;

  initial begin
    void'($urandom(SEED));
    event_valid = '0;
    event_request = '0;
    arm_valid = 0; arm_cq = '0;
    probe_cq = '0;
    eq_config_epoch = '0;
    eq_config_valid = 0; eq_config_eq = '0; eq_config_base = '0;
    eq_config_log2_size = '0; eq_config_enable = 0;
    eq_doorbell_valid = 0; eq_doorbell_eq = '0; eq_doorbell_index = '0;
    event_write_ready = 1;
    record_valid = 0; record = '0; slice_ready = '1;
    for (int cq = 0; cq < 1024; cq++) begin
      arm_state[cq] = '{0, 0, '0, 0};
      cq_eq[cq] = 0;
      cq_generation[cq] = 0;
    end
    for (int eq = 0; eq < 64; eq++) begin
      eq_epoch[eq] = 0;
      eq_enabled[eq] = 0; eq_producer[eq] = 0; eq_consumer[eq] = 0;
      eq_base[eq] = '0; eq_log2[eq] = 0;
    end

    tick(3);
    rst_n = 1;

    // Configure requests are taken while the arm state is swept after reset. Then no request
    // is selected, and a slice that keeps offering fills only its two entries. Arms sent
    // meanwhile, the last in the last cycle of the sweep, wait for it.
    for (int slice = 0; slice < 4; slice++) begin
      for (int k = 0; k < 3; k++) map_cq((slice << 8) | k, slice[0] ? 12 : 7);
      map_cq((slice << 8) | 5, 7);
      map_cq((slice << 8) | 6, 12);
      map_cq((slice << 8) | 8'hff, 7);
    end
    map_cq(10'h105, 12);
    for (int cq = 10'h300; cq <= 10'h340; cq++) map_cq(cq, 30);
    for (int cq = 10'h2e0; cq <= 10'h2f0; cq++) map_cq(cq, 30);
    for (int cq = 10'h1e0; cq <= 10'h1e7; cq++) map_cq(cq, 30);
    tick(4);
    if (!dut.clearing)
      fail("the configure requests after reset outlasted the sweep");
    if (configures_done != 115)
      fail($sformatf("%0d configure requests applied during the sweep, 115 sent", configures_done));
    before_offer = transfers[2];
    event_valid[2] = 1;
    event_request[2] = '0;
    event_request[2].cq = 10'h200;
    for (int k = 0; k < 64; k++) begin
      arm_valid = 1; arm_cq = 10'h300 + 10'(k);
      tick();
    end
    arm_cq = 10'h300;
    tick();
    arm_valid = 0;
    while (dut.clearing) begin
      arm_valid = dut.clear_address == 10'd1023;
      arm_cq = 10'h340;
      tick();
      arm_valid = 0;
    end
    if (arms_sent != 66)
      fail($sformatf("%0d arms sent during the clear, 66 intended", arms_sent));
    if (transfers[2] - before_offer > 2)
      fail($sformatf("%0d requests of slice 2 taken during the sweep after reset", transfers[2] - before_offer));
    event_valid[2] = 0;
    tick();

    configure_eq(7, 21'h01000, 1);
    configure_eq(12, 21'h1ffff0, 3);
    configure_eq(30, 21'h20000, 7);
    tick(4);

    drain();
    if (arms_sent != arms_applied)
      fail($sformatf("arms during the clear: %0d of %0d applied", arms_applied, arms_sent));
    case_start = written;
    clear_histogram();
    request_each(10'h300, 65, 'h33);
    expect_writes(65, "arms during the clear");
    expect_one_write_each(10'h300, 65, "arms during the clear");
    clear_histogram();

    directed();
    repeated_arm();
    table_errors();
    random_traffic(CYCLES);
    reset_in_traffic();
    random_traffic(2000);
    arm_every_queue();
    back_to_back(4'b0001, 200, "one slice back to back");
    back_to_back(4'b1111, 100, "four slices back to back");
    ready_registered(300);
    full_output();
    output_stalls(400);
    reset_with_entries_held();
    dispatch_traffic(2000);

    drain();
    if (status.written != 16'(written))
      fail($sformatf("status counts %0d written, monitor %0d", status.written, written));
    if (status.dropped != 16'(expected_dropped))
      fail($sformatf("status counts %0d dropped, expected %0d", status.dropped, expected_dropped));
    if (status.discarded != 32'(expected_discarded))
      fail($sformatf("EVENT_DISCARDED %0d, expected %0d", status.discarded, expected_discarded));
    if (status.ecc_single != 16'(ecc_single_expected) || status.ecc_double != 16'(ecc_double_expected))
      fail("ECC errors counted on clean memories");
    if (arms_sent != arms_applied || arms_outstanding() != 0)
      fail($sformatf("%0d of %0d arms applied", arms_applied, arms_sent));

    $display("events written %0d, dropped %0d, records dispatched %0d", written, expected_dropped, dispatched);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'(CYCLES + 200000) * 20);
    $fatal(1, "time-out");
  end

endmodule
