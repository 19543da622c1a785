  localparam logic [15:0] REG_CONSUMER_STATUS = 16'h0092;
  localparam logic [31:0] CONSUMER_CLEAR      = 32'h8;

  // block RAM reads that meet a write of their word
  // Among the block RAMs of the consumer and the event unit, the interface allows only the
  // admission read of the arm state to meet a write, because the bypass replaces that word.
  // The host's reads of the consumer's queue memories wait for a cycle without a write, so a
  // meeting there is as wrong as one of the issuer or the checker.
  int memory_meetings;
  int arm_state_meetings;

  function automatic void memory_meeting(input string memory, input string reader, input int address,
                                         input string writer);
    memory_meetings++;
    if (memory_meetings <= 4)
      fail($sformatf("%s: %s of word %0d met %s of that word in the same cycle, expected no such read at a write",
                     memory, reader, address, writer));
    else
      failures++;
  endfunction

`ifndef GATE_NETLIST
  function automatic string consumer_writer();
    return dut.core.consumer.config_write ? "a configure"
         : dut.core.consumer.writeback ? "the checker's writeback" : "a sweep step";
  endfunction

  always @(posedge dut.clk_engine)
    if (dut.rst_engine_n) begin
      if (dut.core.consumer.ring_memory.read_enable && dut.core.consumer.ring_memory.write_enable
          && dut.core.consumer.ring_memory.read_address == dut.core.consumer.ring_memory.write_address)
        memory_meeting("consumer ring memory", "the issuer's read", int'(dut.core.consumer.ring_memory.read_address),
                       consumer_writer());

      if (dut.core.consumer.position_memory.read_enable && dut.core.consumer.position_memory.write_enable
          && dut.core.consumer.position_memory.read_address == dut.core.consumer.position_memory.write_address)
        memory_meeting("consumer position memory",
                       dut.core.consumer.queue_read ? "the host's read" : "the issuer's read",
                       int'(dut.core.consumer.position_memory.read_address), consumer_writer());

      if (dut.core.consumer.totals_memory.read_enable && dut.core.consumer.totals_memory.write_enable
          && dut.core.consumer.totals_memory.read_address == dut.core.consumer.totals_memory.write_address)
        memory_meeting("consumer totals memory",
                       dut.core.consumer.queue_read ? "the host's read"
                       : dut.core.consumer.queue_read_pending ? "the checker's read, at the queue of a waiting host read"
                       : "the checker's read", int'(dut.core.consumer.totals_memory.read_address), consumer_writer());

      if (dut.core.event_unit.arm_memory.read_enable && dut.core.event_unit.arm_memory.write_enable
          && dut.core.event_unit.arm_memory.read_address == dut.core.event_unit.arm_memory.write_address)
        arm_state_meetings++;
    end
`endif

  // EQ configures, consumer clears and checker loads as the engine sees them
  longint eq_config_seen_ps = -1;
  int     eq_configs_in_sweep;
  int     eq_configs_at_due_visit;
  longint clear_start_ps = -1;
  longint config_write_ps = -1;
  int     config_write_cq = -1;
  longint checker_load_ps = -1;
  int     checker_load_cq = -1;
  bit     checker_loading;
  int     configures_at_load;
`ifndef GATE_NETLIST
  always @(posedge dut.clk_engine)
    if (dut.rst_engine_n) begin
      if (dut.core.eq_config_valid) begin
        eq_config_seen_ps = $time;
        if (dut.core.event_unit.clearing) eq_configs_in_sweep++;
        if (dut.core.consumer.poll.visit_valid && dut.core.consumer.poll.visit_due
            && dut.core.consumer.poll.visit_eq == dut.core.eq_config_eq)
          eq_configs_at_due_visit++;
      end
      if (dut.core.consumer.clear_start) clear_start_ps = $time;
      if (dut.core.consumer.config_write) begin
        config_write_ps = $time;
        config_write_cq = int'(dut.core.consumer.config_held.cq);
      end
      if (dut.core.consumer.totals_read && !checker_loading) begin
        checker_load_ps = $time;
        checker_load_cq = int'(dut.core.consumer.checker_cq);
      end
      checker_loading = dut.core.consumer.totals_read;
      if (dut.core.consumer.config_write && dut.core.consumer.totals_read
          && dut.core.consumer.checker_cq == dut.core.consumer.config_held.cq)
        configures_at_load++;
    end
`endif

  task automatic engine_cycle(output longint cycle_ps);
    longint first;
    cycle_ps = 20_000;
`ifndef GATE_NETLIST
    @(posedge dut.clk_engine);
    first = $time;
    @(posedge dut.clk_engine);
    cycle_ps = $time - first;
`endif
  endtask

  task automatic next_poll_of_eq(input int eq, output longint at_ps);
    at_ps = -1;
`ifndef GATE_NETLIST
    for (int cycles = 0; cycles < 1000 && at_ps < 0; cycles++) begin
      @(posedge dut.clk_engine);
      if (dut.core.consumer.poll.allocate && dut.core.consumer.poll.visit_eq == 6'(eq)) at_ps = $time;
    end
`endif
  endtask

  // CONSUMER_EVENTS and CONSUMER_COMPLETIONS reaching their targets, read every microsecond
  task automatic wait_events_taken(input int events, input int completions, input int timeout_us,
                                   output bit reached, output logic [31:0] events_read);
    logic [31:0] completions_read;
    reached = 0;
    for (int waited = 0; waited <= timeout_us && !reached; waited++) begin
      reg_read(REG_CONSUMER_EVENTS, events_read);
      reg_read(REG_CONSUMER_COMPLETIONS, completions_read);
      reached = events_read == 32'(events) && completions_read == 32'(completions);
      if (!reached) #1_000_000;
    end
  endtask

  task automatic wait_consumer_idle(input int timeout_us);
    logic [31:0] value;
    for (int waited = 0; ; waited++) begin
      reg_read(REG_CONSUMER_STATUS, value);
      if (value[0]) break;
      if (waited >= timeout_us) begin
        fail($sformatf("consumer not idle %0d us after the stall, CONSUMER_STATUS %08h", timeout_us, value));
        break;
      end
      #1_000_000;
    end
  endtask

  // EQs 0 to 2 are configured, the engine is reset, and the same EQs are configured again in
  // power-up order while the event unit sweeps its arm state. Each configure must take effect,
  // so the first completion of a queue on each EQ writes one event there.
  task automatic scenario_eq_configure_during_sweep();
    int cqs [3] = '{100, 356, 612};
    int eq_start;
    longint reset_ps;
    longint configured_ps [3];
    logic [31:0] value;

    eq_start = next_eq_line;
    for (int eq = 0; eq < 3; eq++) configure_eq(eq, 4);

    phase = "engine reset";
    reset_seen[0] = 0;
    reg_write(REG_CONTROL, 32'h1);
    #(longint'(random_range(1000, 5000)) * 1000);
    reg_write(REG_CONTROL, 0);
    reset_ps = $time;
    reference.engine_reset();

    // first access that the engine takes after the reset
    for (int attempt = 0; ; attempt++) begin
      int status;
      register_access('{kind: ACCESS_READ, address: REG_ID, data: 0, control: 0, spacers: 0, op: 0}, value, status);
      if (status == 0) break;
      if (attempt == 100) begin
        fail("engine refused every access for 100 attempts after the reset");
        break;
      end
    end

    phase = "EQ configures in the sweep";
    eq_configs_in_sweep = 0;
    next_eq_line = eq_start;
    for (int eq = 0; eq < 3; eq++) begin
      configure_eq(eq, 4);
      configured_ps[eq] = $time;
    end
    $display("INFO EQ configures answered %0.2f, %0.2f and %0.2f us after the reset, %0d of 3 seen during the arm state sweep",
             real'(configured_ps[0] - reset_ps) / 1.0e6, real'(configured_ps[1] - reset_ps) / 1.0e6,
             real'(configured_ps[2] - reset_ps) / 1.0e6, eq_configs_in_sweep);
`ifndef GATE_NETLIST
    if (eq_configs_in_sweep != 3)
      fail($sformatf("%0d of the 3 EQ configures reached the event unit during its arm state sweep, expected all",
                     eq_configs_in_sweep));
`endif

    foreach (cqs[i]) configure_cq(cqs[i], 5, i % 2, 1, i);
    foreach (cqs[i]) send(cqs[i], random_key());
    wait_drain();

    reg_read(REG_EVENT_STATUS, value);
    if (value[15:0] != 3 || value[31:16] != 0)
      fail($sformatf("EVENT_STATUS written %0d dropped %0d, expected 3 written and 0 dropped", value[15:0],
                     value[31:16]));
    foreach (cqs[i]) begin
      int written = eq_entries_for(cqs[i], reset_ps);
      if (written != 1)
        fail($sformatf("eq %0d configured during the sweep: %0d events of cq %0d written, expected 1", i, written,
                       cqs[i]));
    end
    if (!reset_seen[0]) fail("engine reset never asserted");
  endtask

  // The consumer polls EQ 0 in every round. It takes one to five events of the one queue on the
  // EQ, so that its index is not 0, and EQ 0 is then configured again with the same fields,
  // aimed at the cycle in which the consumer starts a poll of it. The next event is written at
  // index 0, where the consumer must find it. The aim is taken from the last two polls and the
  // latency of the previous configure, and moved by up to two cycles from try to try.
  task automatic scenario_eq_configure_at_poll();
    int cq = 150;
    int tries = 24;
    int offsets [5] = '{0, -1, 1, -2, 2};
    int eq_base_line;
    int events = 0;
    int completions = 0;
    int failed_try = -1;
    longint cycle_ps;
    longint latency_ps = -1;
    logic [31:0] value;
    bit reached;

    consumer_start(CONSUMER_RUN);
    reg_write(REG_CONSUMER_BACKOFF, 0);
    reference.check_entry_fields = 1;
    eq_base_line = next_eq_line;
    configure_eq(0, 3);
    configure_cq(cq, 5, 0, 1, 0);
    engine_cycle(cycle_ps);

    for (int try_number = 0; try_number < tries && failed_try < 0; try_number++) begin
      int index, extra;
      longint start_ps;

      // one to five events taken since the last configure of EQ 0
      phase = $sformatf("try %0d, events before the configure", try_number);
      extra = try_number == 0 ? random_range(1, 5) : random_range(0, 4);
      index = (try_number == 0 ? 0 : 1) + extra;
      for (int n = 0; n < extra && failed_try < 0; n++) begin
        send(cq, random_key());
        events++;
        completions++;
        wait_events_taken(events, completions, 30, reached, value);
        if (!reached) begin
          fail($sformatf("try %0d: CONSUMER_EVENTS %0d before the configure, expected %0d", try_number, value, events));
          failed_try = try_number;
        end
      end
      if (failed_try >= 0) break;
      #1_000_000;

      phase = $sformatf("try %0d, EQ configure", try_number);
      begin
        longint polled [2];
        longint target;
        next_poll_of_eq(0, polled[0]);
        next_poll_of_eq(0, polled[1]);
        if (polled[1] >= 0 && latency_ps >= 0) begin
          longint period = polled[1] - polled[0];
          target = polled[1] + period + longint'(offsets[try_number % 5]) * cycle_ps
                 + longint'(random_range(0, 999)) * 20;
          while (target - latency_ps < $time) target += period;
          #(target - latency_ps - $time);
        end else begin
          #(longint'(random_range(0, 2560)) * 1000);
        end
      end
      start_ps = $time;
      reg_write(REG_EQ_CONFIG_COMMAND, 32'h8000_0000);
      reference.configure_eq(0, eq_base_line, 3);
      if (eq_config_seen_ps >= start_ps) latency_ps = eq_config_seen_ps - start_ps;

      send(cq, random_key());
      events++;
      completions++;
      wait_events_taken(events, completions, 30, reached, value);
      if (!reached) begin
        fail($sformatf("try %0d: EQ 0 configured with the consumer at index %0d, then one completion sent: CONSUMER_EVENTS stayed at %0d for 30 us, expected %0d with the event at index 0 taken",
                       try_number, index, value, events));
        failed_try = try_number;
      end
    end
    $display("INFO %0d tries, %0d EQ configures met a due visit of their EQ in the consumer's scan, the last %0.0f ns after the command write",
             failed_try >= 0 ? failed_try + 1 : tries, eq_configs_at_due_visit, real'(latency_ps) / 1000.0);

    // every event of the last ring under one epoch, so the event checks follow it exactly
    phase = "closing configuration";
    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN | CONSUMER_STALL);
    wait_consumer_idle(100);
    reg_write(REG_EQ_CONFIG_COMMAND, 32'h8000_0000);
    reference.configure_eq(0, eq_base_line, 3);
    configure_cq(cq, 5, 0, 1, 0);
    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN);
    for (int n = 0; n < 4; n++) begin
      send(cq, random_key());
      #2_000_000;
    end
    wait_drain();
    consumer_wait_queues('{cq}, 200);
    consumer_check_queues('{cq});
    consumer_summary();
    reg_read(REG_EVENT_STATUS, value);
    if (value[31:16] != 0) fail($sformatf("EVENT_STATUS dropped %0d, expected 0", value[31:16]));

    // EVENT_STATUS counts the entries of every epoch, the write-log check only the last
    check_counters = 0;
  endtask

  // A queue with one event held in the consumer is configured again, aimed at the cycle in which
  // the checker reads the queue's totals for that event. A consumer clear holds the checker for
  // its 1,024-cycle sweep, so that the read follows the end of the sweep at a known cycle. No
  // read of the consumer's queue memories may meet the configure's write.
  task automatic scenario_consumer_reads_meet_writes();
    int cq = 61;
    int tries = 16;
    int offsets [5] = '{0, -1, 1, -2, 2};
    longint cycle_ps;
    longint load_delay_ps = -1;
    longint latency_ps = -1;
    logic [31:0] value;

    consumer_start(CONSUMER_RUN);
    reg_write(REG_CONSUMER_BACKOFF, 0);
    configure_eq(0, 4);
    configure_fast(cq, 3, 0, 1, 0, 1);
    engine_cycle(cycle_ps);

    for (int try_number = 0; try_number < tries; try_number++) begin
      longint sweep_start_ps, start_ps;
      phase = $sformatf("try %0d", try_number);
      sweep_start_ps = clear_start_ps;
      reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN | CONSUMER_CLEAR);
`ifndef GATE_NETLIST
      for (int waited = 0; clear_start_ps == sweep_start_ps && waited < 100; waited++) #100_000;
`endif
      sweep_start_ps = clear_start_ps;
      send(cq, random_key());

      if (load_delay_ps >= 0 && latency_ps >= 0) begin
        longint target;
        target = sweep_start_ps + load_delay_ps + longint'(offsets[try_number % 5]) * cycle_ps
               + longint'(random_range(0, 999)) * 10;
        if (target - latency_ps > $time) #(target - latency_ps - $time);
      end else begin
        #(longint'(random_range(19_000, 22_000)) * 1000);
      end
      start_ps = $time;
      configure_fast(cq, 3, 0, 1, 0, 1);
      if (config_write_ps >= start_ps && config_write_cq == cq) latency_ps = config_write_ps - start_ps;
      #3_000_000;

      // the checker's load of the queue after the sweep, earliest of the tries
      if (checker_load_cq == cq && checker_load_ps > sweep_start_ps && sweep_start_ps >= 0
          && (load_delay_ps < 0 || checker_load_ps - sweep_start_ps < load_delay_ps))
        load_delay_ps = checker_load_ps - sweep_start_ps;
    end
    $display("INFO %0d tries, %0d configures in the cycle of the checker's load of their queue, load %0.0f ns after the clear, configure %0.0f ns after its write, %0d meetings in the consumer's block RAMs, %0d in the arm state",
             tries, configures_at_load, real'(load_delay_ps) / 1000.0, real'(latency_ps) / 1000.0, memory_meetings,
             arm_state_meetings);

    phase = "read-back after the configures";
    for (int n = 0; n < 6; n++) begin
      send(cq, random_key());
      #2_000_000;
    end
    wait_drain();
    consumer_wait_queues('{cq}, 200);
    consumer_check_queues('{cq});
  endtask

  task automatic dispatch_events(input string name, inout bit found);
    found = 1;
    case (name)
      "eq_configure_during_sweep":  scenario_eq_configure_during_sweep();
      "eq_configure_at_poll":       scenario_eq_configure_at_poll();
      "consumer_reads_meet_writes": scenario_consumer_reads_meet_writes();
      default: found = 0;
    endcase
  endtask
