  // masks in whole beats, for every scenario
  initial begin
    sdram_a.whole_beat_masks = 1;
    sdram_b.whole_beat_masks = 1;
  end

  // ring lines of every queue configured so far in the scenario, kept over engine resets
  bit sdram_ring_lines [int];

  function automatic void note_ring_lines(input int cqs [$]);
    foreach (cqs[i]) begin
      int base = reference.current[cqs[i]].base * 8;
      for (int j = 0; j < reference.current[cqs[i]].size(); j++) sdram_ring_lines[base + j] = 1;
    end
  endfunction

  // A line write is one whole half and then the other half of the same line, with no other write
  // of that chip between them and no CKE fall, since the controllers' drain finishes a line
  // whose first burst has issued. Every other write is an event write of one whole 16-byte
  // entry. Returns the number of writes not made whole.
  function automatic int whole_write_faults(input bit report);
    int cut = 0;
    for (int chip = 0; chip < 2; chip++) begin
      int count = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      int restarts = chip == 0 ? sdram_a.restart_times.size() : sdram_b.restart_times.size();
      int next_restart = 0;
      int open_line = -1;
      logic [63:0] open_mask;
      longint open_ps;

      for (int k = 0; k <= count; k++) begin
        write_entry_t entry;
        int line;
        longint restart_ps;

        // CKE falls before this write
        while (next_restart < restarts) begin
          restart_ps = chip == 0 ? sdram_a.restart_times[next_restart] : sdram_b.restart_times[next_restart];
          if (k < count && restart_ps > (chip == 0 ? sdram_a.write_log[k].time_ps : sdram_b.write_log[k].time_ps))
            break;
          if (open_line >= 0) begin
            if (report && cut < 4)
              fail($sformatf("chip %0d line %0d: byte mask %h written at %0t ps, then CKE fell at %0t ps with the line half written, expected its other half first",
                             chip, open_line, open_mask, open_ps, restart_ps));
            cut++;
            open_line = -1;
          end
          next_restart++;
        end
        if (k == count) break;

        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        line = line_address_of(entry.chip, entry.chip_line);

        if (open_line >= 0) begin
          if (line == open_line && entry.byte_mask == ~open_mask) begin
            open_line = -1;
            continue;
          end
          if (report && cut < 4)
            fail($sformatf("chip %0d line %0d: byte mask %h written at %0t ps, then line %0d with byte mask %h, expected the other half of line %0d",
                           chip, open_line, open_mask, open_ps, line, entry.byte_mask, open_line));
          cut++;
          open_line = -1;
        end

        if (!sdram_ring_lines.exists(line)) begin
          if (!(entry.byte_mask inside {64'h0000_0000_0000_ffff, 64'h0000_0000_ffff_0000, 64'h0000_ffff_0000_0000,
                                        64'hffff_0000_0000_0000})) begin
            if (report && cut < 4)
              fail($sformatf("chip %0d line %0d: byte mask %h written at %0t ps, expected one whole event entry of 16 bytes",
                             chip, line, entry.byte_mask, entry.time_ps));
            cut++;
          end
          continue;
        end
        if (entry.byte_mask == 64'h0000_0000_ffff_ffff || entry.byte_mask == 64'hffff_ffff_0000_0000) begin
          open_line = line;
          open_mask = entry.byte_mask;
          open_ps = entry.time_ps;
        end else begin
          if (report && cut < 4)
            fail($sformatf("chip %0d line %0d: byte mask %h written at %0t ps, expected one whole half of 32 bytes",
                           chip, line, entry.byte_mask, entry.time_ps));
          cut++;
        end
      end
      if (open_line >= 0) begin
        if (report && cut < 4)
          fail($sformatf("chip %0d line %0d: byte mask %h written at %0t ps, expected the other half next, which never came",
                         chip, open_line, open_mask, open_ps));
        cut++;
      end
    end
    if (report && cut > 0) fail($sformatf("%0d line and event writes not made whole", cut));
    return cut;
  endfunction

  function automatic void check_whole_writes();
    void'(whole_write_faults(1));
  endfunction

  task automatic wait_sdram_ready(input int timeout_us);
    logic [31:0] value;
    int waited = 0;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[4:3] == 2'b11) return;
      if (waited >= timeout_us) begin
        fail($sformatf("SDRAM not ready %0d us after the memory reset, STATUS %08h", waited, value));
        return;
      end
      #5_000_000;
      waited += 5;
    end
  endtask

  // eight queues over the four slices, a different set on each try
  task automatic configure_full_entry_queues(input int group, output int cqs [$]);
    cqs.delete();
    configure_eq(0, 4);
    for (int i = 0; i < 8; i++) begin
      cqs.push_back(256 * (i % 4) + 140 + 2 * group + i / 4);
      configure_cq(cqs[i], 7, i % 2, 32);
    end
    note_ring_lines(cqs);
  endtask

  typedef logic [31:0] control_list_t [$];

  // tries of the scenario that left writes not made whole
  string sdram_faulty_tries = "";

  // CONTROL written with each value in turn, the first delay_ns from now and each later one its
  // gap after the one before, then a wait until both SDRAMs are up again and line writes have
  // stopped
  task automatic sdram_reset_try(input int attempt, input control_list_t controls, input int delay_ns,
                                 input int_queue_t gaps_ns);
    int violations_before, restarts_before, faults_before, faults;
    bit engine = 0;
    bit memory = 0;
    string order;
    violations_before = sdram_a.violations + sdram_b.violations;
    restarts_before = sdram_a.power_up_restarts + sdram_b.power_up_restarts;
    faults_before = whole_write_faults(0);
    order = $sformatf("%0d at %0d ns into the traffic", controls[0], delay_ns);
    foreach (controls[i]) begin
      engine |= controls[i][0];
      memory |= controls[i][1];
      if (i > 0) order = $sformatf("%s, %0d after %0d ns", order, controls[i], gaps_ns[i - 1]);
    end

    #(longint'(delay_ns) * 1000);
`ifndef GATE_NETLIST
    reset_seen = '{0, 0, 0};
`endif
    foreach (controls[i]) begin
      if (i > 0) #(longint'(gaps_ns[i - 1]) * 1000);
      reg_write(REG_CONTROL, controls[i]);
    end
    if (memory) wait_sdram_ready(400);
    wait_acknowledged(records_sent, 500);

    // writes held over a memory reset alone go on after the power-up
    if (!engine) wait_drain();
    #5_000_000;

    faults = whole_write_faults(0) - faults_before;
    if (faults > 0) sdram_faulty_tries = $sformatf("%s %0d", sdram_faulty_tries, attempt);
    $display("INFO try %0d: CONTROL %s, %0d SDRAM violations, %0d writes not made whole",
             attempt, order, sdram_a.violations + sdram_b.violations - violations_before, faults);
    if (engine && !reset_seen[0]) fail($sformatf("try %0d: engine reset never asserted", attempt));
    if (memory && !reset_seen[1]) fail($sformatf("try %0d: memory reset never asserted", attempt));
    if (memory && sdram_a.power_up_restarts + sdram_b.power_up_restarts - restarts_before != 2)
      fail($sformatf("try %0d: %0d SDRAM power-up restarts, expected 2, one per chip", attempt,
                     sdram_a.power_up_restarts + sdram_b.power_up_restarts - restarts_before));
    if (engine) begin
      reference.engine_reset();
      check_counters = 0;
    end
  endtask

  // Full entries at the link rate keep both chips writing back to back. A soft reset written 3
  // to 8 us into the traffic lands at a random point of a burst or of the gap between bursts.
  task automatic sdram_reset_full_entries(input int attempt, input control_list_t controls, input int_queue_t gaps_ns);
    int cqs [$];
    configure_full_entry_queues(attempt, cqs);
    for (int n = 0; n < 64 * cqs.size(); n++) send(cqs[n % cqs.size()], random_key());
    sdram_reset_try(attempt, controls, random_range(3000, 8000), gaps_ns);
  endtask

  // tries with one CONTROL value, then traffic checked at the end
  task automatic sdram_reset_under_traffic(input logic [31:0] control, input int tries);
    int cqs [$];
    for (int attempt = 0; attempt < tries; attempt++) sdram_reset_full_entries(attempt, '{control, 0}, '{2000});

    // traffic after the last reset, checked at the end as usual
    configure_full_entry_queues(tries, cqs);
    for (int n = 0; n < 16 * cqs.size(); n++) send(cqs[n % cqs.size()], random_key());
    wait_drain();
  endtask

  // The engine reset keeps the SDRAM refreshed, so the model sees no gap of more than 1,040 cycles.
  task automatic scenario_sdram_engine_reset_idle();
    reset_seen[0] = 0;
    reg_write(REG_CONTROL, 32'h1);
    #30_000_000;
    reg_write(REG_CONTROL, 0);
    #10_000_000;
    if (!reset_seen[0]) fail("engine reset never asserted");
    reference.engine_reset();
  endtask

  // Writes taken by a controller are made whole, with DQM in whole beats.
  task automatic scenario_sdram_engine_reset_traffic();
    sdram_reset_under_traffic(32'h1, 4);
    check_whole_writes();
  endtask

  // Engine and memory reset at once. The burst on the pins is completed before CKE falls.
  task automatic scenario_sdram_both_resets_traffic();
    int restarts_before;
    restarts_before = sdram_a.power_up_restarts + sdram_b.power_up_restarts;
    sdram_reset_under_traffic(32'h3, 3);
    if (sdram_a.power_up_restarts + sdram_b.power_up_restarts - restarts_before != 2 * 3)
      fail($sformatf("%0d SDRAM power-up restarts, expected 6, one per chip and reset",
                     sdram_a.power_up_restarts + sdram_b.power_up_restarts - restarts_before));
  endtask

  // close to the input of the fault report: two EQs, rings of 256 to 1,024 lines, moderation
  // counts 1, 4 and 8, the consumer re-arming and completions about 40 ns apart
  task automatic sdram_reset_paced_consumer(input int attempt, input control_list_t controls, input int_queue_t gaps_ns);
    int cqs [$];
    int moderation [3] = '{1, 4, 8};
    consumer_start();
    configure_eq(0, 8);
    configure_eq(1, 8);
    for (int i = 0; i < 8; i++) begin
      cqs.push_back(256 * (i % 4) + 200 + i / 4);
      configure_cq(cqs[i], 8 + i % 3, i % 2, moderation[i % 3], i / 4);
    end
    note_ring_lines(cqs);

    // Records fill 42% of the link slots, one every 40 ns on average. The device consumer goes
    // off with the engine reset, so the queues that follow are the harness's own.
    stimulus.idle_percent = 58;
    for (int n = 0; n < 1000; n++) send(cqs[random_range(0, cqs.size() - 1)], random_key());
    sdram_reset_try(attempt, controls, random_range(5000, 25000), gaps_ns);
    stimulus.idle_percent = 0;
    consumer_checks = 0;
    reference.consumer_live = 0;
  endtask

  // 1 to 5 us between the writes that set the resets, 2 to 10 us of hold, then 1 to 10 us
  // between the writes that clear them
  function automatic int_queue_t sdram_reset_gaps(input control_list_t controls);
    int_queue_t gaps;
    bit held = 0;
    for (int i = 1; i < controls.size(); i++) begin
      if (controls[i] > controls[i - 1]) begin
        gaps.push_back(random_range(1000, 5000));
      end else if (!held) begin
        gaps.push_back(random_range(2000, 10000));
        held = 1;
      end else begin
        gaps.push_back(random_range(1000, 10000));
      end
    end
    return gaps;
  endfunction

  // CONTROL from 0 back to 0 through 3, with first (1 or 2) set alone before 3 and last held
  // alone after it, or neither for 0
  function automatic control_list_t reset_order(input int first, input int last);
    control_list_t controls;
    if (first != 0) controls.push_back(first);
    controls.push_back(3);
    if (last != 0) controls.push_back(last);
    controls.push_back(0);
    return controls;
  endfunction

  // Both soft resets in every order of setting and clearing while the chips write lines. Most
  // tries write CONTROL = 3 at once, which can meet a line between its two bursts. The last try
  // resets the memory alone, and its queues are checked at the end as usual.
  task automatic scenario_sdram_both_resets_lines();
    control_list_t controls;
    for (int attempt = 0; attempt < 9; attempt++) begin
      controls = reset_order(0, attempt % 3);
      sdram_reset_full_entries(attempt, controls, sdram_reset_gaps(controls));
    end
    controls = reset_order(1, random_range(0, 2));
    sdram_reset_full_entries(9, controls, sdram_reset_gaps(controls));
    controls = reset_order(2, random_range(0, 2));
    sdram_reset_full_entries(10, controls, sdram_reset_gaps(controls));
    controls = reset_order(0, 1);
    sdram_reset_paced_consumer(11, controls, sdram_reset_gaps(controls));
    controls = '{2, 0};
    sdram_reset_full_entries(12, controls, sdram_reset_gaps(controls));

    $display("INFO tries that left writes not made whole:%s", sdram_faulty_tries == "" ? " none" : sdram_faulty_tries);
    check_whole_writes();
  endtask

  task automatic dispatch_sdram(input string name, inout bit found);
    found = 1;
    case (name)
      "sdram_engine_reset_idle":    scenario_sdram_engine_reset_idle();
      "sdram_engine_reset_traffic": scenario_sdram_engine_reset_traffic();
      "sdram_both_resets_traffic":  scenario_sdram_both_resets_traffic();
      "sdram_both_resets_lines":    scenario_sdram_both_resets_lines();
      default: found = 0;
    endcase
  endtask
