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
  // of that chip between them. Every other write is an event write of one whole 16-byte entry.
  function automatic void check_whole_writes();
    int cut = 0;
    for (int chip = 0; chip < 2; chip++) begin
      int count = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      int open_line = -1;
      logic [63:0] open_mask;
      longint open_ps;
      for (int k = 0; k < count; k++) begin
        write_entry_t entry;
        int line;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        line = line_address_of(entry.chip, entry.chip_line);

        if (open_line >= 0) begin
          if (line == open_line && entry.byte_mask == ~open_mask) begin
            open_line = -1;
            continue;
          end
          if (cut < 4)
            fail($sformatf("chip %0d line %0d: byte mask %h written at %0t ps, then line %0d with byte mask %h, expected the other half of line %0d",
                           chip, open_line, open_mask, open_ps, line, entry.byte_mask, open_line));
          cut++;
          open_line = -1;
        end

        if (!sdram_ring_lines.exists(line)) begin
          if (!(entry.byte_mask inside {64'h0000_0000_0000_ffff, 64'h0000_0000_ffff_0000, 64'h0000_ffff_0000_0000,
                                        64'hffff_0000_0000_0000})) begin
            if (cut < 4)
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
          if (cut < 4)
            fail($sformatf("chip %0d line %0d: byte mask %h written at %0t ps, expected one whole half of 32 bytes",
                           chip, line, entry.byte_mask, entry.time_ps));
          cut++;
        end
      end
      if (open_line >= 0) begin
        if (cut < 4)
          fail($sformatf("chip %0d line %0d: byte mask %h written at %0t ps, expected the other half next, which never came",
                         chip, open_line, open_mask, open_ps));
        cut++;
      end
    end
    if (cut > 0) fail($sformatf("%0d line and event writes not made whole", cut));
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

  // Full entries at the link rate keep both chips writing back to back. A soft reset written 3
  // to 8 us into the traffic lands at a random point of a burst or of the gap between bursts, so
  // each scenario resets several times.
  task automatic sdram_reset_under_traffic(input logic [31:0] control, input int tries);
    int cqs [$];
    for (int attempt = 0; attempt < tries; attempt++) begin
      int violations_before, delay_ns;
      violations_before = sdram_a.violations + sdram_b.violations;
      configure_full_entry_queues(attempt, cqs);

      for (int n = 0; n < 64 * cqs.size(); n++) send(cqs[n % cqs.size()], random_key());
      delay_ns = random_range(3000, 8000);
      #(longint'(delay_ns) * 1000);
      reset_seen = '{0, 0, 0};
      reg_write(REG_CONTROL, control);
      #2_000_000;
      reg_write(REG_CONTROL, 0);
      if (control[1]) wait_sdram_ready(400);
      wait_acknowledged(records_sent, 500);
      #5_000_000;

      $display("INFO try %0d: CONTROL = %0d written %0d ns into the traffic, %0d SDRAM violations", attempt, control,
               delay_ns, sdram_a.violations + sdram_b.violations - violations_before);
      if (!reset_seen[0]) fail($sformatf("try %0d: engine reset never asserted", attempt));
      if (control[1] && !reset_seen[1]) fail($sformatf("try %0d: memory reset never asserted", attempt));
      reference.engine_reset();
      check_counters = 0;
    end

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

  task automatic dispatch_sdram(input string name, inout bit found);
    found = 1;
    case (name)
      "sdram_engine_reset_idle":    scenario_sdram_engine_reset_idle();
      "sdram_engine_reset_traffic": scenario_sdram_engine_reset_traffic();
      "sdram_both_resets_traffic":  scenario_sdram_both_resets_traffic();
      default: found = 0;
    endcase
  endtask
