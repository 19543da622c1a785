  // Stored bits of the slices' block RAM words are flipped between the write of a word and
  // its read. Each watch works on one memory wrapper. It flips the bits of its mask in the
  // word that the next matching write stores, or at once in the words at a list of addresses,
  // and counts the reads of each flipped word at the wrapper's read port until the word is
  // written again. Unless the watch keeps its flips, a word is put back after its first read,
  // so that every flip is read exactly once and a stale lane of a reused staging buffer does
  // not add to the counts. A read at the edge that writes the word is counted apart, because
  // the block RAM returns an undefined word there.
  localparam int SECDED_WATCHES = 17;
  localparam int SECDED_DEPTH = 256;

  bit           secded_armed [SECDED_WATCHES];
  bit           secded_keep [SECDED_WATCHES];
  bit           secded_double [SECDED_WATCHES];
  logic [127:0] secded_mask [SECDED_WATCHES];
  int           secded_flip_at [SECDED_WATCHES][$];
  bit           secded_flipped [SECDED_WATCHES][SECDED_DEPTH];
  int           secded_reads_of [SECDED_WATCHES][SECDED_DEPTH];
  int           secded_reads [SECDED_WATCHES];
  int           secded_reads_at_write [SECDED_WATCHES];
  bit           secded_put_back [SECDED_WATCHES];
  int           secded_planted;
  int           secded_applied;
  int           secded_overwritten;
  int           secded_reads_single;
  int           secded_reads_double;

  function automatic void secded_plant(input int watch, input logic [127:0] mask, input bit double);
    secded_mask[watch] = mask;
    secded_double[watch] = double;
    secded_armed[watch] = !$test$plusargs("secded_no_injection");
    secded_planted++;
  endfunction

  // A single error flips data bit data_bit of the first code word. A double error flips the
  // two Hamming check bits whose syndrome is the position of that same data bit, so the data
  // stays right only if a double error is left uncorrected. check_at is the first check bit
  // of the first code word in the stored word.
  function automatic logic [127:0] secded_check_pair(input int check_at, input int data_bit);
    int position;
    logic [127:0] mask;
    position = cqe_secded_pkg::data_position(data_bit);
    if ($countones(position) != 2)
      fail($sformatf("data bit %0d sits at code position %0d, not the sum of two check bits", data_bit, position));
    mask = '0;
    for (int check = 0; check < 7; check++)
      if ((position >> check) & 1) mask[check_at + check] = 1'b1;
    return mask;
  endfunction

  function automatic void secded_arm(input int watch, input int check_at, input bit double, input int data_bit);
    secded_plant(watch, double ? secded_check_pair(check_at, data_bit) : 128'(1) << data_bit, double);
  endfunction

  // two data bits of one code word
  function automatic void secded_arm_data(input int watch, input int first_bit, input int second_bit);
    secded_plant(watch, (128'(1) << first_bit) | (128'(1) << second_bit), 1);
  endfunction

  // the words at the addresses are flipped at the next falling edge, with no write to wait for
  function automatic void secded_arm_at(input int watch, input int addresses [$], input logic [127:0] mask,
                                        input bit double, input bit keep);
    secded_mask[watch] = mask;
    secded_double[watch] = double;
    secded_keep[watch] = keep;
    if (!$test$plusargs("secded_no_injection")) secded_flip_at[watch] = addresses;
    secded_planted += addresses.size();
  endfunction

`ifndef GATE_NETLIST
`define SECDED_WATCH(WATCH, MEMORY, WRITE_MATCH) \
  always @(posedge dut.clk_engine) begin \
    int restore; \
    restore = -1; \
    if (MEMORY.write_enable && secded_flipped[WATCH][int'(MEMORY.write_address)]) begin \
      if (MEMORY.read_enable && MEMORY.read_address == MEMORY.write_address) \
        secded_reads_at_write[WATCH]++; \
      if (secded_reads_of[WATCH][int'(MEMORY.write_address)] == 0) secded_overwritten++; \
      secded_flipped[WATCH][int'(MEMORY.write_address)] = 0; \
    end \
    if (MEMORY.read_enable && secded_flipped[WATCH][int'(MEMORY.read_address)] \
        && !(MEMORY.write_enable && MEMORY.write_address == MEMORY.read_address)) begin \
      secded_reads[WATCH]++; \
      secded_reads_of[WATCH][int'(MEMORY.read_address)]++; \
      if (secded_double[WATCH]) secded_reads_double++; \
      else secded_reads_single++; \
      if (!secded_keep[WATCH]) begin \
        secded_flipped[WATCH][int'(MEMORY.read_address)] = 0; \
        restore = int'(MEMORY.read_address); \
      end \
    end \
    if (secded_armed[WATCH] && MEMORY.write_enable && (WRITE_MATCH)) begin \
      secded_armed[WATCH] = 0; \
      secded_flip_at[WATCH].push_back(int'(MEMORY.write_address)); \
    end \
    if (restore >= 0 || secded_flip_at[WATCH].size() != 0 || secded_put_back[WATCH]) begin \
      @(negedge dut.clk_engine); \
      if (restore >= 0) \
        MEMORY.memory.storage[restore] = MEMORY.memory.storage[restore] ^ secded_mask[WATCH]; \
      if (secded_put_back[WATCH]) \
        foreach (secded_flipped[WATCH][address]) \
          if (secded_flipped[WATCH][address]) begin \
            MEMORY.memory.storage[address] = MEMORY.memory.storage[address] ^ secded_mask[WATCH]; \
            secded_flipped[WATCH][address] = 0; \
          end \
      secded_put_back[WATCH] = 0; \
      foreach (secded_flip_at[WATCH][i]) begin \
        MEMORY.memory.storage[secded_flip_at[WATCH][i]] = MEMORY.memory.storage[secded_flip_at[WATCH][i]] \
                                                          ^ secded_mask[WATCH]; \
        secded_flipped[WATCH][secded_flip_at[WATCH][i]] = 1; \
        secded_reads_of[WATCH][secded_flip_at[WATCH][i]] = 0; \
        secded_applied++; \
      end \
      secded_flip_at[WATCH].delete(); \
    end \
  end

  // full entry rows write all eight lanes, mini-entry 3 lane 3 alone
  `SECDED_WATCH(0, dut.core.g_slice[0].queue_slice.staging.g_lane[0].memory, dut.core.g_slice[0].queue_slice.staging.write_enable == 8'hff)
  `SECDED_WATCH(1, dut.core.g_slice[1].queue_slice.staging.g_lane[0].memory, dut.core.g_slice[1].queue_slice.staging.write_enable == 8'hff)
  `SECDED_WATCH(2, dut.core.g_slice[2].queue_slice.staging.g_lane[0].memory, dut.core.g_slice[2].queue_slice.staging.write_enable == 8'hff)
  `SECDED_WATCH(3, dut.core.g_slice[3].queue_slice.staging.g_lane[0].memory, dut.core.g_slice[3].queue_slice.staging.write_enable == 8'hff)
  `SECDED_WATCH(4, dut.core.g_slice[0].queue_slice.staging.g_lane[3].memory, dut.core.g_slice[0].queue_slice.staging.write_enable == 8'h08)
  `SECDED_WATCH(5, dut.core.g_slice[1].queue_slice.staging.g_lane[3].memory, dut.core.g_slice[1].queue_slice.staging.write_enable == 8'h08)
  `SECDED_WATCH(6, dut.core.g_slice[2].queue_slice.staging.g_lane[3].memory, dut.core.g_slice[2].queue_slice.staging.write_enable == 8'h08)
  `SECDED_WATCH(7, dut.core.g_slice[3].queue_slice.staging.g_lane[3].memory, dut.core.g_slice[3].queue_slice.staging.write_enable == 8'h08)
  `SECDED_WATCH(8, dut.core.g_slice[1].queue_slice.flush_fifo.g_bank[0].bank_memory, 1'b1)
  `SECDED_WATCH(9, dut.core.g_slice[1].queue_slice.flush_fifo.g_bank[1].bank_memory, 1'b1)
  `SECDED_WATCH(10, dut.core.g_slice[1].queue_slice.event_fifo.g_bank[0].bank_memory, 1'b1)
  `SECDED_WATCH(11, dut.core.g_slice[1].queue_slice.event_fifo.g_bank[1].bank_memory, 1'b1)
  // context, deadline and opening order of slice 1, and the unused mini lane 7 of its buffers
  `SECDED_WATCH(12, dut.core.g_slice[1].queue_slice.contexts, 1'b0)
  `SECDED_WATCH(13, dut.core.g_slice[1].queue_slice.timer.deadlines, 1'b0)
  `SECDED_WATCH(14, dut.core.g_slice[1].queue_slice.order.openings, 1'b1)
  `SECDED_WATCH(15, dut.core.g_slice[1].queue_slice.staging.g_lane[7].memory, 1'b0)
  `SECDED_WATCH(16, dut.core.g_slice[2].queue_slice.staging.g_lane[1].memory, dut.core.g_slice[2].queue_slice.staging.write_enable == 8'hff)
`undef SECDED_WATCH
`endif

  // every planted flip stored, none overwritten before its read, each read once
  task automatic secded_check_flips(input int expected_planted);
    $display("INFO %0d flips planted, %0d applied, %0d overwritten, read with one flipped bit %0d, with two %0d",
             secded_planted, secded_applied, secded_overwritten, secded_reads_single, secded_reads_double);
    if (secded_planted != expected_planted)
      fail($sformatf("%0d flips planted, expected %0d", secded_planted, expected_planted));
    if (secded_applied != secded_planted)
      fail($sformatf("%0d of %0d planted flips were applied", secded_applied, secded_planted));
    if (secded_overwritten != 0) fail($sformatf("%0d flipped words overwritten before their read", secded_overwritten));
    if (secded_reads_single + secded_reads_double != secded_applied)
      fail($sformatf("%0d flipped words read, %0d applied", secded_reads_single + secded_reads_double, secded_applied));
    ecc_single_expected = secded_reads_single;
    ecc_double_expected = secded_reads_double;
  endtask

  // count, CRC and next WQE counter of each queue when the consumer has passed over the first
  // completions of the queue, and the consumer's error count and first error kind
  task automatic secded_check_consumer(input int cqs [$], input int passed_over, input int errors,
                                       input int first_kind);
    logic [31:0] count, crc, state, value, expected_crc;
    foreach (cqs[i]) begin
      cqe_tb_ring ring;
      ring = reference.current[cqs[i]];
      expected_crc = 32'hffff_ffff;
      for (int k = passed_over; k < ring.accepted.size(); k++)
        expected_crc = cqe_tb_ref_pkg::stream_crc(expected_crc, ring.accepted[k], ring.layout);
      consumer_queue(cqs[i], count, crc, state);
      if (count != 32'(ring.accepted.size() - passed_over))
        fail($sformatf("cq %0d: consumer checked %0d completions, expected %0d", cqs[i], count,
                       ring.accepted.size() - passed_over));
      if (crc != expected_crc)
        fail($sformatf("cq %0d: consumer CRC %08h, expected %08h", cqs[i], crc, expected_crc));
      if (state[31:16] != 16'(stimulus.queue_count[cqs[i]]))
        fail($sformatf("cq %0d: consumer expects wqe counter %0d next, %0d sent", cqs[i], state[31:16],
                       stimulus.queue_count[cqs[i]]));
      if (state[12:0] != 13'(ring.producer))
        fail($sformatf("cq %0d: consumer index %0d, producer index %0d", cqs[i], state[12:0], ring.producer));
    end
    reg_read(REG_CONSUMER_ERRORS, value);
    $display("INFO consumer counted %0d errors, first of kind %0d on cq %0d", value[15:0], value[31:28], value[25:16]);
    if (value[15:0] != 16'(errors) || (errors != 0 && value[31:28] != 4'(first_kind)))
      fail($sformatf("consumer counted %0d errors, first of kind %0d, expected %0d of kind %0d", value[15:0],
                     value[31:28], errors, first_kind));
  endtask

  // One queue per slice takes a run of eight and then a run of three. The flips go into the
  // first run: lane 0 of its full entry row (record bit 14, opcode bit 2, which the title
  // carries) and lane 3 of its mini row (mini-entry 3, bit 18, byte count bit 2). Each
  // flipped word is read once by the writer, for the title line or for the mini line.
  //
  // A single error must be corrected and counted once in ECC_SINGLE. A double error is
  // counted in ECC_DOUBLE and poisons the lines built from the word. A double error in lane 0
  // of the full row poisons the title and the mini slot of the run, so the consumer counts one
  // poisoned line per queue and passes over the eight completions of the run. With the flips
  // in check bits, the poison bit is the only change in the lines.
  task automatic scenario_secded_staging(input bit double);
    int cqs [$] = '{40, 296, 552, 808};
    consumer_start();
    configure_eq(0, 4);
    foreach (cqs[i]) configure_cq(cqs[i], 6, i % 2, 16);
    for (int slice = 0; slice < 4; slice++) begin
      secded_arm(slice, 64, double, 14);
      secded_arm(4 + slice, 64, double, 18);
    end
    foreach (cqs[i]) send_run(cqs[i], 8, random_key());
    foreach (cqs[i]) send_run(cqs[i], 3, random_key());
    pad_to_events(cqs);
    if (double) begin
      foreach (cqs[i]) begin
        reference.current[cqs[i]].poisoned[0] = 1;
        reference.current[cqs[i]].poisoned[1] = 1;
      end
      consumer_wait(queue_total(cqs) - 8 * cqs.size());
      secded_check_consumer(cqs, 8, cqs.size(), 11);
    end else begin
      consumer_wait(queue_total(cqs));
      consumer_check_queues(cqs);
    end
    secded_check_flips(8);
  endtask

  // Slice 1 only. The first entry written into each bank of the flush FIFO and of the event
  // FIFO is flipped: flush request bit 26 (line 0 address bit 3) and event request bit 18
  // (producer index bit 2), or for a double error the two check bits named above. These are
  // the flush and the event request of the first run of each queue.
  //
  // A double error discards the flush request in the writer and the event request in the
  // slice. The first two lines of each ring are then never written, and the event of the next
  // run covers them: the consumer counts two owner errors and a gap per queue and checks six
  // of the eight completions. The two buffers named by the lost requests stay unreleased.
  task automatic scenario_secded_fifos(input bit double);
    int cqs [$] = '{300, 301};
    consumer_start();
    configure_eq(0, 4);
    configure_cq(300, 6, 0, 2);
    configure_cq(301, 6, 1, 2);
    secded_arm(8, $bits(flush_t), double, 26);
    secded_arm(9, $bits(flush_t), double, 26);
    secded_arm(10, $bits(event_request_t), double, 18);
    secded_arm(11, $bits(event_request_t), double, 18);
    for (int round = 0; round < 4; round++) begin
      send_run(300, 2, random_key());
      send_run(301, 2, random_key());
    end
    pad_to_events(cqs);
    if (double) begin
      logic [31:0] value;
      foreach (cqs[i]) begin
        reference.current[cqs[i]].lost[0] = 1;
        reference.current[cqs[i]].lost[1] = 1;
        reference.current[cqs[i]].lost_completions = 2;
      end
      consumer_wait(queue_total(cqs) - 2 * cqs.size());
      secded_check_consumer(cqs, 2, 3 * cqs.size(), 3);
      reg_read(REG_SLICE_STATUS + 16'd1, value);
      if (value[6:0] != 7'd62) fail($sformatf("slice 1 has %0d free buffers, expected 62", value[6:0]));
      buffers_lost[1] = 2;
    end else begin
      consumer_wait(queue_total(cqs));
      consumer_check_queues(cqs);
    end
    secded_check_flips(4);
  endtask

  // +plant_secded turns one expectation of each scenario below to a rule that the specification
  // does not give, to show that its checks fail
  bit secded_plant_expectation = $test$plusargs("plant_secded");

  // +break=<name> disturbs the slices at the start of a scenario below, so that its checks must fail
  task automatic secded_break();
`ifndef GATE_NETLIST
    case (break_check)
      "secded_poison_dropped":     force dut.core.g_slice[0].queue_slice.stage_uncorrectable = '0;
      "secded_flush_taken":        force dut.core.g_slice[1].queue_slice.flush_uncorrectable = 1'b0;
      "secded_bypassed_counted":   force dut.core.g_slice[1].queue_slice.context_used = 1'b1;
      "secded_context_taken":      force dut.core.g_slice[1].queue_slice.context_double = 1'b0;
      "secded_deadline_uncounted": force dut.core.g_slice[1].queue_slice.deadline_single = 1'b0;
      "secded_deadline_waited":    force dut.core.g_slice[1].queue_slice.timer.probe_uncorrectable = 1'b0;
      "secded_opening_uncounted":  force dut.core.g_slice[1].queue_slice.order_single = 1'b0;
      "secded_opening_taken":      force dut.core.g_slice[1].queue_slice.order.head_uncorrectable = 1'b0;
      default: return;
    endcase
    break_applied("the start of the scenario");
`endif
  endtask

  function automatic void secded_check_applied();
    if (secded_applied != secded_planted)
      fail($sformatf("%0d of %0d planted flips were applied", secded_applied, secded_planted));
  endfunction

  // a line built from a staging lane with a double error, as decoded and with the poison bit
  function automatic void secded_poison_line(input int cq, input int index, input logic [511:0] flips);
    reference.current[cq].lines[index] ^= flips;
    reference.current[cq].poisoned[index] = 1;
  endfunction

  function automatic void secded_expect_reads(input int watch, input int reads, input string what);
    if (secded_reads[watch] != reads)
      fail($sformatf("%s read %0d times with its flip, expected %0d", what, secded_reads[watch], reads));
  endfunction

  // Double errors in data bits of the staging lanes, one queue per slice. In slice 0 lane 0 of
  // the full row of a run of eight (record bits 14 and 15, opcode bits 2 and 3, which the title
  // carries) poisons the title and the mini slot. In slice 1 lane 3 of the mini row of a run
  // of eight (mini-entry 3 bits 18 and 19) poisons the mini slot alone. In slice 2 lane 1 of a
  // lone full entry (record bits 84 and 85) poisons that entry. In slice 3 lane 3 of the mini
  // row of every buffer is flipped and left so, and the queue takes runs of at most three, so
  // the writer decodes the lane on every mini row read and never uses it: no line is poisoned
  // and no flag of that lane is counted. The consumer counts one error of kind 11 for each
  // poisoned entry or run and passes over its completions without a gap.
  task automatic scenario_secded_staging_data();
    int cqs [$] = '{40, 296, 552, 808};
    int stale [$];
    secded_break();
    consumer_start();
    configure_eq(0, 4);
    foreach (cqs[i]) configure_cq(cqs[i], 6, i % 2, 16);
    secded_arm_data(0, 14, 15);
    secded_arm_data(5, 18, 19);
    secded_arm_data(16, 20, 21);
    for (int buffer = 0; buffer < NUM_BUFFERS; buffer++) stale.push_back(2 * buffer + 1);
    secded_arm_at(7, stale, (128'(1) << 18) | (128'(1) << 19), 1, 1);

    send_run(40, 8, random_key());
    send_run(296, 8, random_key());
    send(552, random_key());
    for (int run = 0; run < 4; run++) send_run(808, 2 + run % 2, random_key());
    foreach (cqs[i]) send_run(cqs[i], 3, random_key());

    // title bits 4 and 5 hold opcode bits 2 and 3
    secded_poison_line(40, 0, 512'(3) << 4);
    secded_poison_line(40, 1, '0);
    secded_poison_line(296, 1, 512'(3) << (3 * 64 + 18));
    secded_poison_line(552, 0, 512'(3) << 84);

    pad_to_events(cqs);
    consumer_wait(queue_total(cqs) - 17);
    secded_check_consumer('{40}, 8, 3, 11);
    secded_check_consumer('{296}, 8, 3, 11);
    secded_check_consumer('{552}, 1, 3, 11);
    secded_check_consumer('{808}, 0, 3, 11);
    secded_check_applied();
    secded_expect_reads(0, 1, "full row lane 0 of slice 0");
    secded_expect_reads(5, 1, "mini row lane 3 of slice 1");
    secded_expect_reads(16, 1, "full row lane 1 of slice 2");
    $display("INFO unused mini row lane 3 of slice 3 decoded %0d times with its flip", secded_reads[7]);
    if (secded_reads[7] == 0) fail("the unused mini row lane of slice 3 was never read with its flip");
    ecc_double_expected = 3 + (secded_plant_expectation ? secded_reads[7] : 0);
  endtask

  // Double errors in data bits of the flush and event FIFOs of slice 1. The first flush request
  // of bank 0 (cq 300, its first run) has line 0 address bits 3 and 4 flipped (request bits 26
  // and 27) and is discarded: its two lines are never written, its buffer stays taken, and the
  // consumer counts an owner error for each line and a gap at the next run. The first event
  // request of bank 1 (cq 301, its first event) has producer index bits 2 and 3 flipped (bits
  // 18 and 19) and is discarded, so the next event of cq 301 reports its lines.
  task automatic scenario_secded_fifos_data();
    int cqs [$] = '{300, 301};
    cqe_tb_ring ring;
    logic [31:0] value;
    secded_break();
    consumer_start();
    configure_eq(0, 4);
    configure_cq(300, 6, 0, 2);
    configure_cq(301, 6, 1, 2);
    secded_arm_data(8, 26, 27);
    secded_arm_data(11, 18, 19);
    for (int round = 0; round < 4; round++) begin
      send_run(300, 2, random_key());
      send_run(301, 2, random_key());
    end

    ring = reference.current[300];
    if (!secded_plant_expectation) begin
      ring.lost[0] = 1;
      ring.lost[1] = 1;
      ring.lost_completions = 2;
      buffers_lost[1] = 1;
    end

    pad_to_events(cqs);
    consumer_wait(queue_total(cqs) - (secded_plant_expectation ? 0 : 2));
    secded_check_consumer('{300}, secded_plant_expectation ? 0 : 2, secded_plant_expectation ? 0 : 3, 3);
    secded_check_consumer('{301}, 0, secded_plant_expectation ? 0 : 3, 3);
    reg_read(REG_SLICE_STATUS + 16'(1), value);
    if (int'(value[6:0]) != NUM_BUFFERS - buffers_lost[1])
      fail($sformatf("slice 1 has %0d free buffers with every run closed, expected %0d", value[6:0],
                     NUM_BUFFERS - buffers_lost[1]));
    secded_check_applied();
    secded_expect_reads(8, 1, "first flush request of bank 0");
    secded_expect_reads(11, 1, "first event request of bank 1");
    ecc_double_expected = 2;
  endtask

  // A single error in each code word of the context of cq 290 (run_length_m1 bit 0, context bit
  // 42, and producer index bit 0, bit 89), planted while a run of three is open. A burst of
  // five completions then extends the run, so the word is read again by the completions behind
  // the first before the first writes it back. Only the first read is counted, once for both
  // code words, because the bypass replaces the others.
  task automatic scenario_secded_context_single();
    int cqs [$] = '{290};
    key_t key;
    secded_break();
    consumer_start();
    configure_eq(0, 4);
    configure_cq(290, 6, 0, 16);
    key = random_key();
    send_run(290, 3, key);
    #5_000_000;
    secded_arm_at(12, '{290 % 256}, (128'(1) << 42) | (128'(1) << 89), 0, 1);
    #1_000_000;
    send_run(290, 5, key);
    pad_to_events(cqs);
    consumer_wait(queue_total(cqs));
    consumer_check_queues(cqs);
    secded_check_applied();
    $display("INFO context of cq 290 read %0d times with its flips, %0d of them at its write", secded_reads[12],
             secded_reads_at_write[12]);
    if (secded_reads[12] < 2) fail($sformatf("the burst read the flipped context %0d times, not again", secded_reads[12]));
    ecc_single_expected = secded_plant_expectation ? secded_reads[12] : 1;
  endtask

  // The context of cq 291 takes a single error in word 0 (context bit 42) and a double error in
  // word 1 (producer index bits 0 and 1, bits 89 and 90) while a run of three is open. The next
  // completion finds the queue in the error state with no open run: the run and its buffer are
  // lost, and it and the completion after it are dropped, with no flush, event or ring-full
  // error. The read counts once in each counter. Configured again, the queue works as usual.
  // cq 292 of the same slice runs throughout.
  task automatic scenario_secded_context_double();
    int cqs [$] = '{291, 292};
    cqe_tb_ring ring;
    key_t key;
    logic [31:0] value;
    secded_break();
    consumer_start();
    configure_eq(0, 4);
    configure_cq(291, 6, 0, 16);
    configure_cq(292, 6, 1, 4);
    key = random_key();
    send_run(291, 3, key);
    send_mixed('{292}, 12);
    #5_000_000;

    ring = reference.current[291];
    if (!secded_plant_expectation) begin
      repeat (ring.run.size()) void'(ring.accepted.pop_back());
      ring.run.delete();
      ring.unsignaled = 0;
      ring.state = 2;
    end
    secded_arm_at(12, '{291 % 256}, (128'(1) << 42) | (128'(3) << 89), 1, 1);
    #1_000_000;
    send_run(291, 2, key);
    send_mixed('{292}, 12);
    #5_000_000;
    reg_read(REG_SLICE_STATUS + 16'(1), value);
    if (int'(value[31:16]) != reference.slice_dropped(1))
      fail($sformatf("slice 1 dropped %0d completions after the double error, expected %0d", value[31:16],
                     reference.slice_dropped(1)));

    configure_cq(291, 6, 1, 4);
    send_mixed(cqs, 40);
    pad_to_events(cqs);
    consumer_wait_queues(cqs, 500);
    consumer_check_queues(cqs);
    secded_check_applied();
    // the completion behind the first can read the word again before it is written back
    $display("INFO context of cq 291 read %0d times with its flips", secded_reads[12]);
    if (secded_reads[12] == 0) fail("the flipped context of cq 291 was never read");

    // The lost buffer never returns to the free mask. Whether SLICE_STATUS still counts the
    // lost run as open is not specified, so the drain at the end takes what the slice reports.
    close_queues();
    for (int waited = 0; ; waited++) begin
      reg_read(REG_SLICE_STATUS + 16'(1), value);
      if (value[6:0] == 7'(NUM_BUFFERS - 1) && value[14:8] <= 1) break;
      if (waited == 50) begin
        fail($sformatf("slice 1 with %0d free buffers and %0d open runs after closing every queue, expected %0d free",
                       value[6:0], value[14:8], NUM_BUFFERS - 1));
        break;
      end
      #1_000_000;
    end
    $display("INFO slice 1 after the lost run: %0d free buffers, %0d open runs", value[6:0], value[14:8]);
    buffers_lost[1] = 1 - int'(value[14:8]);
    ecc_single_expected = 1;
    ecc_double_expected = 1;
  endtask

  task automatic secded_configure_timed(input int cq, input int log2_size, input int moderation_time);
    int base;
    base = allocate_ring(log2_size);
    reg_write(REG_CQ_CONFIG_BASE, 32'(base));
    reg_write(REG_CQ_CONFIG_RING, 32'(log2_size));
    reg_write(REG_CQ_CONFIG_MODERATION, 32'(moderation_time) << 8);
    reg_write(REG_CQ_CONFIG_COMMAND, 32'h8000_0000 | 32'(cq));
    void'(reference.configure_cq(cq, base, log2_size, 0, 0, moderation_time, 0));
    stimulus.start_queue(cq, 0);
    used_cqs.push_back(cq);
    doorbell(cq, 0, 1);
  endtask

  // A single error in time bit 3 of the deadline entry of cq 456, which is never configured, is
  // left in place for 30 us. The scanner reads the entry every 5.12 us, and since no memory is
  // scrubbed every read is corrected and counted again. cq 300 of the same slice runs meanwhile.
  task automatic scenario_secded_deadline_single();
    int cqs [$] = '{300};
    logic [31:0] value;
    int expected;
    secded_break();
    consumer_start();
    configure_eq(0, 4);
    configure_cq(300, 6, 0, 4);
    secded_arm_at(13, '{456 % 256}, 128'(1) << 3, 0, 1);
    send_mixed(cqs, 40);
    #30_000_000;
    secded_put_back[13] = 1;
    #1_000_000;
    pad_to_events(cqs);
    consumer_wait(queue_total(cqs));
    consumer_check_queues(cqs);
    secded_check_applied();
    $display("INFO deadline of cq 456 read %0d times with its flip", secded_reads[13]);
    if (secded_reads[13] < 4) fail($sformatf("the flipped deadline was read only %0d times in 30 us", secded_reads[13]));
    expected = secded_plant_expectation ? 1 : secded_reads[13];
    reg_read(REG_ECC_SINGLE, value);
    if (value != 32'(expected)) fail($sformatf("ECC_SINGLE %0d after the flip was put back, expected %0d", value, expected));
    ecc_single_expected = expected;
  endtask

  // cq 260 moderates by time alone, 200 us, and holds an open run of three when time bits 0 and
  // 1 of its deadline take a double error. The scanner must take the entry as a passed deadline,
  // so the event comes within a scan or two rather than 200 us later. The idle entry of cq 457
  // takes the same flips and only has its deadline cleared. The timer operations write both
  // entries again, so each double error is read and counted once.
  task automatic scenario_secded_deadline_double();
    int cqs [$] = '{260};
    cqe_tb_ring ring;
    logic [31:0] count, crc, state;
    secded_break();
    consumer_start();
    configure_eq(0, 4);
    secded_configure_timed(260, 6, 200);
    send_run(260, 3, random_key());
    #3_000_000;
    secded_arm_at(13, '{260 % 256, 457 % 256}, 128'(3), 1, 1);
    if (secded_plant_expectation) begin
      #40_000_000;
      consumer_queue(260, count, crc, state);
      if (count != 0) fail($sformatf("cq 260: consumer checked %0d completions 40 us after the flip", count));
    end else begin
      ring = reference.current[260];
      ring.close_run();
      ring.unsignaled = 0;
      ring.post_event(EVENT_COMPLETION, ring.producer);
      consumer_wait(3, 40);
    end
    consumer_check_queues(cqs);
    secded_check_applied();
    secded_expect_reads(13, 2, "deadlines of cq 260 and cq 457");
    ecc_double_expected = 2;
  endtask

  // Sixty queues of slice 1 each open a run of one, so four runs are reclaimed, oldest first.
  // The first opening takes queue bit 0 as a single error, which is corrected, or queue bits 0
  // and 1 as a double error, for which the entry is dropped at the head and the next four runs
  // are reclaimed instead. A reclaimed run is seen as line 0 of its ring in host memory.
  task automatic scenario_secded_order(input bit double);
    int cqs [$];
    int first;
    logic [31:0] value;
    secded_break();
    configure_eq(0, 4);
    for (int i = 0; i < 60; i++) begin
      configure_cq(356 + i, 4, 0, 200, 0, 0);
      cqs.push_back(356 + i);
    end
    if (double) secded_arm_data(14, 0, 1);
    else secded_arm(14, 18, 0, 0);
    foreach (cqs[i]) send(cqs[i], random_key());
    #10_000_000;

    reg_read(REG_SLICE_STATUS + 16'(1), value);
    if (value[14:8] != 56) fail($sformatf("%0d runs open in slice 1 after the reclaims, expected 56", value[14:8]));
    first = (double ^ secded_plant_expectation) ? 1 : 0;
    foreach (cqs[i]) begin
      bit written, reclaimed;
      written = host_line(reference.current[cqs[i]].base * 8) != '0;
      reclaimed = i >= first && i < first + 4;
      if (written && !reclaimed) fail($sformatf("cq %0d, opening %0d: run reclaimed, expected open", cqs[i], i));
      if (!written && reclaimed) fail($sformatf("cq %0d, opening %0d: run open, expected reclaimed", cqs[i], i));
    end
    secded_check_applied();
    secded_expect_reads(14, 1, "first opening of slice 1");
    if (double) ecc_double_expected = 1;
    else ecc_single_expected = 1;
  endtask

  task automatic dispatch_secded(input string name, inout bit found);
    found = 1;
    case (name)
      "secded_staging_single":      scenario_secded_staging(0);
      "secded_staging_double":      scenario_secded_staging(1);
      "secded_fifos_single":        scenario_secded_fifos(0);
      "secded_fifos_double":        scenario_secded_fifos(1);
      "secded_staging_data_double": scenario_secded_staging_data();
      "secded_fifos_data_double":   scenario_secded_fifos_data();
      "secded_context_single":      scenario_secded_context_single();
      "secded_context_double":      scenario_secded_context_double();
      "secded_deadline_single":     scenario_secded_deadline_single();
      "secded_deadline_double":     scenario_secded_deadline_double();
      "secded_order_single":        scenario_secded_order(0);
      "secded_order_double":        scenario_secded_order(1);
      default: found = 0;
    endcase
  endtask
