  // completions sent to and taken by the slices, per queue
  int configure_queued [1024];
  int configure_admitted [1024];
`ifndef GATE_NETLIST
  always @(posedge dut.clk_engine) begin
    if (dut.core.g_slice[0].queue_slice.cpl_valid && dut.core.g_slice[0].queue_slice.cpl_ready)
      configure_admitted[dut.core.g_slice[0].queue_slice.cpl.cq]++;
    if (dut.core.g_slice[1].queue_slice.cpl_valid && dut.core.g_slice[1].queue_slice.cpl_ready)
      configure_admitted[dut.core.g_slice[1].queue_slice.cpl.cq]++;
    if (dut.core.g_slice[2].queue_slice.cpl_valid && dut.core.g_slice[2].queue_slice.cpl_ready)
      configure_admitted[dut.core.g_slice[2].queue_slice.cpl.cq]++;
    if (dut.core.g_slice[3].queue_slice.cpl_valid && dut.core.g_slice[3].queue_slice.cpl_ready)
      configure_admitted[dut.core.g_slice[3].queue_slice.cpl.cq]++;
  end
`endif

  task automatic configure_send(input int cq, input key_t key);
    configure_queued[cq]++;
    send(cq, key);
  endtask

  // pad_to_events with the completions counted per queue
  task automatic configure_pad(input int cqs [$]);
    foreach (cqs[i]) begin
      cqe_tb_ring ring;
      key_t key;
      ring = reference.current[cqs[i]];
      key = random_key();
      if (ring.moderation_count > 0)
        while (ring.unsignaled != 0) configure_send(cqs[i], key);
    end
  endtask

  // A queue is configured only once the slice has taken every completion sent to it, since
  // a record still in the link could pass the configure and the reference would put it in
  // the wrong ring.
  task automatic wait_queue_quiet(input int cq);
`ifndef GATE_NETLIST
    for (int waited = 0; configure_admitted[cq] < configure_queued[cq]; waited++) begin
      if (waited > 20_000) begin
        fail($sformatf("cq %0d: %0d of %0d completions taken after 200 us", cq, configure_admitted[cq],
                       configure_queued[cq]));
        break;
      end
      #10_000;
    end
`endif
  endtask

  // the staged fields and the command in one bridge command
  task automatic configure_fast(input int cq, input int log2_size, input bit layout, input int moderation_count,
                                input int eq, input bit arm);
    logic [31:0] words [$];
    int base, status;
    base = allocate_ring(log2_size);
    words = '{32'(base), 32'(log2_size) | (32'(layout) << 8) | (32'(eq) << 16), 32'(moderation_count),
              32'h8000_0000 | 32'(cq)};
    host.write_registers(REG_CQ_CONFIG_BASE, words, status);
    if (status != 0) fail($sformatf("configure of cq %0d answered status %0d", cq, status));
    void'(reference.configure_cq(cq, base, log2_size, layout, moderation_count, 0, eq));
    stimulus.start_queue(cq, layout);
    if (arm) doorbell(cq, 0, 1);
  endtask

  // paced runs of one to four to queues that are not being configured
  bit configure_traffic_stop;
  bit configure_blocked [1024];

  task automatic configure_traffic(input int cqs [$], input int gap_ps);
    configure_traffic_stop = 0;
    fork
      begin
        key_t keys [int];
        while (!configure_traffic_stop) begin
          int cq, length;
          cq = cqs[random_range(0, cqs.size() - 1)];
          length = random_range(1, 4);
          if (!keys.exists(cq) || random_range(0, 2) == 0) keys[cq] = random_key();
          for (int n = 0; n < length && !configure_blocked[cq]; n++) configure_send(cq, keys[cq]);
          #(gap_ps);
        end
      end
    join_none
  endtask

  task automatic configure_traffic_end(input int cqs [$]);
    configure_traffic_stop = 1;
    #1_000_000;
    foreach (cqs[i]) wait_queue_quiet(cqs[i]);
  endtask

  // EQ entries written for a queue since a time, from both write logs
  function automatic int eq_entries_for(input int cq, input longint since_ps);
    bit is_eq [int];
    int count = 0;
    foreach (reference.eq_base[eq])
      for (int j = 0; j < (1 << reference.eq_log2_size[eq]); j++) is_eq[reference.eq_base[eq] + j] = 1;
    for (int chip = 0; chip < 2; chip++) begin
      int writes = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < writes; k++) begin
        write_entry_t entry;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        if (entry.time_ps < since_ps || !is_eq.exists(line_address_of(entry.chip, entry.chip_line))) continue;
        for (int sub = 0; sub < 4; sub++)
          if (entry.byte_mask[16 * sub +: 16] != 0 && int'(entry.data[128 * sub +: 10]) == cq) count++;
      end
    end
    return count;
  endfunction

  // lines of a ring written so far, and those whose trailer has another layout than the ring
  function automatic void ring_layouts(input cqe_tb_ring ring, output int lines, output int wrong);
    int base = ring.base * 8;
    lines = 0;
    wrong = 0;
    for (int chip = 0; chip < 2; chip++) begin
      int writes = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < writes; k++) begin
        write_entry_t entry;
        trailer_t trailer;
        int address;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        address = line_address_of(entry.chip, entry.chip_line);
        if (!entry.byte_mask[63] || address < base || address >= base + ring.size() || entry.time_ps < ring.created_ps)
          continue;
        trailer = entry.data[511:504];
        lines++;
        if (trailer.layout != ring.layout) wrong++;
      end
    end
  endfunction

  task automatic expect_layouts(input cqe_tb_ring ring, input string state);
    int lines, wrong;
    ring_layouts(ring, lines, wrong);
    $display("INFO cq %0d %s: %0d lines of layout %0d written, %0d of another layout", ring.cq, state, lines,
             ring.layout, wrong);
    if (lines != ring.lines.size())
      fail($sformatf("cq %0d %s: %0d lines written under layout %0d, expected %0d", ring.cq, state, lines, ring.layout,
                     ring.lines.size()));
    if (wrong != 0)
      fail($sformatf("cq %0d %s: %0d lines carry another layout than %0d", ring.cq, state, wrong, ring.layout));
  endtask

  // Every completion sent is checked by the consumer or counted as discarded, by the consumer
  // for events it passes over or by the event unit for requests it drops.
  task automatic expect_accounting(input int sent, input int event_discarded, input int consumer_discarded,
                                   input int stale_events);
    logic [31:0] completions, discarded_consumer, discarded_events, other, errors;
    reg_read(REG_CONSUMER_COMPLETIONS, completions);
    reg_read(REG_CONSUMER_DISCARDED, discarded_consumer);
    reg_read(REG_EVENT_DISCARDED, discarded_events);
    reg_read(REG_CONSUMER_EVENT_OTHER, other);
    reg_read(REG_CONSUMER_ERRORS, errors);
    $display("INFO accounting: %0d sent, CONSUMER_COMPLETIONS %0d, CONSUMER_DISCARDED %0d (expected %0d), EVENT_DISCARDED %0d (expected %0d), %0d events passed over (expected %0d)",
             sent, completions, discarded_consumer, consumer_discarded, discarded_events, event_discarded,
             other[31:16], stale_events);
    if (errors[15:0] != 0)
      fail($sformatf("consumer counted %0d errors, first of kind %0d on cq %0d", errors[15:0], errors[31:28],
                     errors[25:16]));
    if (discarded_events != 32'(event_discarded))
      fail($sformatf("EVENT_DISCARDED %0d, expected %0d", discarded_events, event_discarded));
    if (discarded_consumer != 32'(consumer_discarded))
      fail($sformatf("CONSUMER_DISCARDED %0d, expected %0d", discarded_consumer, consumer_discarded));
    if (int'(other[31:16]) != stale_events)
      fail($sformatf("%0d events passed over, expected %0d", other[31:16], stale_events));
    if (completions + discarded_consumer + discarded_events != 32'(sent))
      fail($sformatf("%0d completions sent, %0d checked and %0d discarded", sent, completions,
                     discarded_consumer + discarded_events));
  endtask

  // The first entry written to an EQ before a time is rewritten in the SDRAM model with the
  // generation of its queue's last configure and the epoch of the EQ, as if it were current,
  // which the checks must catch.
  task automatic plant_current_entry(input int eq, input longint before_ps);
    int base = reference.eq_base[eq];
    int size = 1 << reference.eq_log2_size[eq];
    write_entry_t first;
    first.time_ps = before_ps;
    for (int chip = 0; chip < 2; chip++) begin
      int writes = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < writes; k++) begin
        write_entry_t entry;
        int address;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        address = line_address_of(entry.chip, entry.chip_line);
        if (address >= base && address < base + size && entry.time_ps < first.time_ps) first = entry;
      end
    end
    if (first.time_ps == before_ps) begin
      fail($sformatf("plant: no entry written to eq %0d before %0t ps", eq, before_ps));
      return;
    end
    for (int sub = 0; sub < 4; sub++)
      if (first.byte_mask[16 * sub +: 16] != 0) begin
        int address, cq;
        logic [511:0] line;
        address = line_address_of(first.chip, first.chip_line);
        line = host_line(address);
        cq = int'(line[128 * sub +: 10]);
        if (!reference.current.exists(cq)) continue;
        line[128 * sub + 10 +: 6] = 6'(reference.current[cq].generation);
        line[128 * sub + 52 +: 16] = 16'(reference.eq_epoch[eq]);
        if (line_chip(21'(address))) sdram_b.write_line(address >> 1, line);
        else sdram_a.write_line(address >> 1, line);
        $display("INFO plant: entry %0d of eq line %0d, cq %0d, given generation %0d and epoch %0d", sub, address, cq,
                 reference.current[cq].generation, reference.eq_epoch[eq]);
        return;
      end
    fail($sformatf("plant: the first entry of eq %0d belongs to no configured queue", eq));
  endtask

  // Traffic runs on 64 queues of all four slices while CQ 0 to 1023 are configured in order,
  // twice, each configure switching the queue's layout. The consumer is stalled, so every
  // event written before a configure is still in its EQ when the consumer runs afterwards and
  // must be passed over as of an earlier configure, and requests pending at a configure are
  // dropped. Four of the queues are armed on the first pass only and must write no event until
  // the host arms them at the end. Against release 1.0 every generation came back after 1,024
  // configures, so the consumer took the first pass's events as current and counted errors.
  // +break=configure_entry_current gives one passed-over entry the generation of its queue's
  // last configure in the SDRAM model.
  task automatic scenario_configure_all_twice();
    int traffic [$];
    int unarmed [$];
    int cqs [$];
    bit layout [1024];
    bit is_traffic [1024];
    bit is_unarmed [1024];
    int expected_event_discarded, expected_consumer_discarded, expected_stale;
    longint passes_end_ps;
    logic [31:0] count, crc, state;
    timeout_us = 20000;
    consumer_start(CONSUMER_RUN | CONSUMER_STALL);
    reg_write(REG_CONSUMER_BACKOFF, 0);
    reference.check_entry_fields = 1;
    for (int eq = 0; eq < 4; eq++) configure_eq(eq, 8);
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 16; i++) begin
        int cq = 256 * slice + 16 * i + 3 + slice;
        if (i == 15) unarmed.push_back(cq);
        else traffic.push_back(cq);
        is_traffic[cq] = 1;
        is_unarmed[cq] = i == 15;
      end
    cqs = {traffic, unarmed};
    foreach (cqs[i]) begin
      layout[cqs[i]] = cqs[i] % 2;
      configure_fast(cqs[i], 8, layout[cqs[i]], 8, cqs[i] / 256, 1);
    end
    configure_traffic(traffic, 400_000);

    for (int pass = 0; pass < 2; pass++) begin
      phase = $sformatf("configure pass %0d", pass);
      for (int cq = 0; cq < NUM_CQ; cq++) begin
        bit arm;
        configure_blocked[cq] = 1;
        if (is_traffic[cq]) wait_queue_quiet(cq);
        layout[cq] = !layout[cq];
        arm = is_traffic[cq] ? pass == 0 || !is_unarmed[cq] : cq % 64 == 0;
        configure_fast(cq, is_traffic[cq] ? 8 : 3, layout[cq], is_traffic[cq] ? 8 : 1, cq / 256, arm);
        configure_blocked[cq] = 0;
      end
      $display("INFO configure pass %0d ended at %0.1f us, %0d completions sent", pass, real'($time) / 1.0e6,
               records_sent);
    end
    configure_traffic_end(traffic);
    passes_end_ps = $time;
    foreach (unarmed[i]) for (int n = 0; n < 20; n++) configure_send(unarmed[i], random_key());
    wait_drain(5000);

    // the first and second pass rings are settled, the last is read back by the consumer
    expected_event_discarded = reference.event_discarded();
    expected_consumer_discarded = reference.stale_completions();
    expected_stale = reference.stale_events();
    if (break_check == "configure_entry_current") begin
      plant_current_entry(0, passes_end_ps);
      break_applied("consumer start");
    end
    phase = "consumer after the configures";
    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN);
    configure_pad(traffic);
    wait_drain(5000);
    consumer_wait(queue_total(traffic), 2000);
    foreach (unarmed[i]) begin
      consumer_queue(unarmed[i], count, crc, state);
      if (count != 0 || eq_entries_for(unarmed[i], passes_end_ps) != 0)
        fail($sformatf("cq %0d, armed before its last configure only: %0d completions read back, %0d events written",
                       unarmed[i], count, eq_entries_for(unarmed[i], passes_end_ps)));
      doorbell(unarmed[i], 0, 1);
    end
    configure_pad(unarmed);
    consumer_wait(queue_total(cqs), 1000);
    consumer_check_queues(cqs);
    expect_accounting(records_sent, expected_event_discarded, expected_consumer_discarded, expected_stale);
    consumer_summary();
    used_cqs = cqs;
  endtask

  // The layout of each of five queues is switched by a configure in one queue state: an arm
  // waiting in the pending-arm table while the event unit clears its arm state after an
  // engine reset, idle and armed, a run open in staging, an event unread in the EQ with
  // later requests pending, and flushes of the queue still queued behind a burst of other
  // queues. The consumer is stalled across the last four, and every line of each old and new
  // ring must carry the layout it was written under. Against release 1.0 the arm that waited
  // across the configure armed the queue, and the completions of the closed run and of the
  // pending requests were counted nowhere. +break=configure_layout_flip inverts the layout
  // bit of the first line that the consumer reads from the new ring of the staged queue.
  task automatic scenario_configure_each_state();
    int arm_cq = 40;
    int idle_cq = 300;
    int staged_cq = 557;
    int events_cq = 301;
    int flush_cq = 814;
    int load [$];
    int cqs [$] = '{40, 300, 301, 557, 814};
    cqe_tb_ring old_rings [int];
    int written, lines_at_configure, wrong;
    logic [31:0] value, count, crc, state;
    reference.check_entry_fields = 1;

    // Arm pending: the arm waits in the pending-arm table while the event unit sweeps its
    // arm state after an engine reset, and the configure is written behind it. The register
    // block holds the configure until the sweep has ended and the arm is decided, which can
    // take longer than the bridge host's usual response limit.
    phase = "arm across a configure";
    reset_seen[0] = 0;
    reg_write(REG_CONTROL, 32'h1);
    #1_000_000;
    reg_write(REG_CONTROL, 0);
    reference.engine_reset();
    check_counters = 0;
    doorbell(arm_cq, 0, 1);
    begin
      longint start_ps = $time;
      host.timeout_ns = 60_000;
      configure_fast(arm_cq, 5, 1, 4, 0, 0);
      host.timeout_ns = 20_000;
      $display("INFO configure of cq %0d behind its arm in the arm state sweep answered after %0.2f us", arm_cq,
               real'($time - start_ps) / 1.0e6);
    end
    configure_eq(0, 6);
    if (!reset_seen[0]) fail("engine reset never asserted");
    #10_000_000;
    consumer_start(CONSUMER_RUN);
    reg_write(REG_CONSUMER_BACKOFF, 0);
    for (int n = 0; n < 8; n++) configure_send(arm_cq, random_key());
    wait_drain();
    consumer_queue(arm_cq, count, crc, state);
    written = eq_entries_for(arm_cq, 0);
    $display("INFO cq %0d, armed before a configure within the arm state clear: %0d events written, %0d completions read back",
             arm_cq, written, count);
    if (written != 0 || count != 0)
      fail($sformatf("cq %0d: the arm made before its configure wrote %0d events, %0d completions read back", arm_cq,
                     written, count));
    doorbell(arm_cq, 0, 1);
    consumer_wait(queue_total('{arm_cq}), 500);

    // idle and armed, a staged run, an event written with requests pending
    phase = "queue states";
    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN | CONSUMER_STALL);
    configure_fast(idle_cq, 6, 0, 4, 0, 1);
    configure_fast(staged_cq, 6, 1, 200, 0, 1);
    configure_fast(events_cq, 6, 1, 4, 0, 1);
    configure_fast(flush_cq, 6, 0, 8, 0, 1);
    for (int i = 0; i < 16; i++) begin
      load.push_back(768 + 64 + i);
      configure_fast(768 + 64 + i, 7, i % 2, 64, 0, 1);
    end
    for (int n = 0; n < 8; n++) configure_send(idle_cq, random_key());
    begin
      key_t key = random_key();
      for (int n = 0; n < 3; n++) configure_send(staged_cq, key);
    end
    for (int n = 0; n < 10; n++) configure_send(events_cq, random_key());
    wait_drain();
    doorbell(idle_cq, 0, 1);
    doorbell(idle_cq, 0, 1);
    #2_000_000;
    reg_read(REG_SLICE_STATUS + 16'(staged_cq / 256), value);
    if (value[14:8] != 1) fail($sformatf("%0d runs open in the slice of cq %0d, expected 1", value[14:8], staged_cq));
    foreach (cqs[i]) if (i > 0) old_rings[cqs[i]] = reference.current[cqs[i]];
    if (!old_rings[idle_cq].armed || old_rings[idle_cq].pending || old_rings[idle_cq].unsignaled != 0)
      fail($sformatf("cq %0d not idle and armed before its configure", idle_cq));
    if (!old_rings[events_cq].pending || old_rings[events_cq].events.size() != 1)
      fail($sformatf("cq %0d: no event written with a request pending before its configure", events_cq));

    configure_fast(idle_cq, 6, 1, 4, 0, 1);
    configure_fast(staged_cq, 6, 0, 4, 0, 1);
    configure_fast(events_cq, 6, 0, 4, 0, 1);

    // flush in flight: full entries to sixteen queues of the slice at the link rate fill
    // staging, the queue's own completions follow, and it is configured as soon as the
    // slice has taken them
    for (int round = 0; round < 40; round++) foreach (load[i]) configure_send(load[i], random_key());
    for (int n = 0; n < 26; n++) configure_send(flush_cq, random_key());
    wait_queue_quiet(flush_cq);
    ring_layouts(old_rings[flush_cq], lines_at_configure, wrong);
    configure_fast(flush_cq, 6, 1, 4, 0, 1);
    $display("INFO cq %0d configured with %0d of %0d lines of its ring written", flush_cq, lines_at_configure,
             old_rings[flush_cq].lines.size());
    if (lines_at_configure >= old_rings[flush_cq].lines.size())
      fail($sformatf("cq %0d: all %0d lines written before the configure, no flush in flight", flush_cq,
                     lines_at_configure));
    wait_drain(3000);

    // new rings in use, then the consumer passes over the old events and reads the new rings
    phase = "read-back after the configures";
    foreach (cqs[i]) if (i > 0) for (int n = 0; n < 12; n++) configure_send(cqs[i], random_key());
    if (break_check == "configure_layout_flip") begin
      plant_read_corruption(reference.current[staged_cq].base * 8, 15, 32'h1000_0000);
      break_applied("consumer start");
    end
    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN);
    configure_pad(cqs);
    configure_pad(load);
    wait_drain(3000);
    consumer_wait(queue_total({cqs, load}), 1000);
    consumer_check_queues({cqs, load});
    foreach (cqs[i]) begin
      if (old_rings.exists(cqs[i])) expect_layouts(old_rings[cqs[i]], "before the configure");
      expect_layouts(reference.current[cqs[i]], "after the configure");
    end
    expect_accounting(records_sent, reference.event_discarded(), reference.stale_completions(),
                      reference.stale_events());
    consumer_summary();
    used_cqs = {cqs, load};
  endtask

  // Four EQs and sixteen queues are configured and written in mid-traffic, the engine is
  // reset with records in flight, and the same EQs and queues are configured again in the
  // same order with the same values. The EQ lines then still hold entries of the earlier
  // configuration with the owner bit of the first pass, which the consumer must not take.
  // Against release 1.0 it took them, because generations restarted at 0 with the reset and
  // EQ entries carried no epoch. +break=configure_stale_epoch gives one entry from before the
  // reset the epoch of the new configuration in the SDRAM model.
  task automatic scenario_configure_after_engine_reset();
    int cqs [$];
    int ring_start, eq_start, sent_before;
    int sent_after;
    longint reset_ps;
    logic [31:0] value, events, event_status;
    ring_start = next_ring_line;
    eq_start = next_eq_line;
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 4; i++) cqs.push_back(256 * slice + 48 + i);
    reference.check_entry_fields = 1;

    for (int round = 0; round < 2; round++) begin
      phase = round == 0 ? "first configuration" : "configuration after the engine reset";
      next_ring_line = ring_start;
      next_eq_line = eq_start;
      consumer_start(CONSUMER_RUN);
      reg_write(REG_CONSUMER_BACKOFF, 0);
      for (int eq = 0; eq < 4; eq++) configure_eq(eq, 5);
      foreach (cqs[i]) configure_fast(cqs[i], 6, i % 2, 2, i % 4, 1);
      if (round == 1) break;

      // round robin full entries, the engine reset while they flow
      sent_before = records_sent;
      fork
        for (int n = 0; n < 12 * cqs.size(); n++) begin
          configure_send(cqs[n % cqs.size()], random_key());
          #250_000;
        end
        begin
          #(longint'(8 * cqs.size()) * 250_000);
          reset_seen[0] = 0;
          reg_write(REG_CONTROL, 32'h1);
          #1_000_000;
          reg_write(REG_CONTROL, 0);
        end
      join
      reset_ps = $time;
      wait_acknowledged(records_sent, 500);
      #5_000_000;

      // records taken by the core and lost with the reset are never admitted
      foreach (cqs[i]) configure_admitted[cqs[i]] = configure_queued[cqs[i]];
      if (!reset_seen[0]) fail("engine reset never asserted");
      $display("INFO engine reset after %0d of %0d completions, %0d EQ entries written before it",
               records_dispatched - sent_before, records_sent - sent_before, reference_eq_entries(0));
      if (reference_eq_entries(0) == 0) fail("no EQ entry written before the engine reset");
      reference.engine_reset();
      check_counters = 0;
    end

    sent_after = records_sent;
    if (break_check == "configure_stale_epoch") begin
      plant_current_entry(0, reset_ps);
      break_applied("traffic after the reset");
    end
    for (int n = 0; n < 30 * cqs.size(); n++) begin
      configure_send(cqs[n % cqs.size()], random_key());
      #250_000;
    end
    configure_pad(cqs);
    wait_drain();
    consumer_wait(queue_total(cqs), 1000);
    consumer_check_queues(cqs);
    expect_accounting(records_sent - sent_after, 0, 0, 0);
    reg_read(REG_CONSUMER_EVENTS, events);
    reg_read(REG_EVENT_STATUS, event_status);
    if (events[15:0] != event_status[15:0])
      fail($sformatf("consumer took %0d events, %0d written since the engine reset", events, event_status[15:0]));
    consumer_summary();
    used_cqs = cqs;
  endtask

  // EQ entries in the write logs since the start, of any configuration
  function automatic int reference_eq_entries(input longint since_ps);
    int total = 0;
    bit is_eq [int];
    foreach (reference.eq_base[eq])
      for (int j = 0; j < (1 << reference.eq_log2_size[eq]); j++) is_eq[reference.eq_base[eq] + j] = 1;
    for (int chip = 0; chip < 2; chip++) begin
      int writes = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < writes; k++) begin
        write_entry_t entry;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        if (entry.time_ps < since_ps || !is_eq.exists(line_address_of(entry.chip, entry.chip_line))) continue;
        for (int sub = 0; sub < 4; sub++) if (entry.byte_mask[16 * sub +: 16] != 0) total++;
      end
    end
    return total;
  endfunction

  task automatic dispatch_configure(input string name, inout bit found);
    found = 1;
    case (name)
      "configure_all_twice":          scenario_configure_all_twice();
      "configure_each_state":         scenario_configure_each_state();
      "configure_after_engine_reset": scenario_configure_after_engine_reset();
      default: found = 0;
    endcase
  endtask
