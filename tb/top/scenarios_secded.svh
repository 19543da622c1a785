  // Stored bits of the slices' block RAM words are flipped between the write of a word and
  // its read. Each watch arms on one memory wrapper, flips the bits of its mask in the word
  // that the next matching write stores, and counts the reads of that word at the wrapper's
  // read port. The word is put back after its first read, so that every flip is read exactly
  // once and a stale lane of a reused staging buffer does not add to the counts.
  localparam int SECDED_WATCHES = 12;

  bit           secded_armed [SECDED_WATCHES];
  bit           secded_pending [SECDED_WATCHES];
  bit           secded_double [SECDED_WATCHES];
  logic [127:0] secded_mask [SECDED_WATCHES];
  int           secded_address [SECDED_WATCHES];
  int           secded_reads [SECDED_WATCHES];
  int           secded_planted;
  int           secded_applied;
  int           secded_overwritten;
  int           secded_reads_single;
  int           secded_reads_double;

  // A single error flips data bit data_bit of the first code word. A double error flips the
  // two Hamming check bits whose syndrome is the position of that same data bit, so the data
  // stays right only if a double error is left uncorrected. check_at is the first check bit
  // of the first code word in the stored word.
  function automatic void secded_arm(input int watch, input int check_at, input bit double, input int data_bit);
    int position;
    position = cqe_secded_pkg::data_position(data_bit);
    if (double && $countones(position) != 2)
      fail($sformatf("data bit %0d sits at code position %0d, not the sum of two check bits", data_bit, position));
    secded_mask[watch] = 128'(1) << data_bit;
    if (double) begin
      secded_mask[watch] = '0;
      for (int check = 0; check < 7; check++)
        if ((position >> check) & 1) secded_mask[watch][check_at + check] = 1'b1;
    end
    secded_double[watch] = double;
    secded_armed[watch] = !$test$plusargs("secded_no_injection");
    secded_planted++;
  endfunction

`ifndef GATE_NETLIST
`define SECDED_WATCH(WATCH, MEMORY, WRITE_MATCH) \
  always @(posedge dut.clk_engine) begin \
    if (secded_pending[WATCH] && MEMORY.read_enable && int'(MEMORY.read_address) == secded_address[WATCH]) begin \
      secded_reads[WATCH]++; \
      if (secded_double[WATCH]) secded_reads_double++; \
      else secded_reads_single++; \
      secded_pending[WATCH] = 0; \
      if (!(MEMORY.write_enable && int'(MEMORY.write_address) == secded_address[WATCH])) begin \
        @(negedge dut.clk_engine); \
        MEMORY.memory.storage[secded_address[WATCH]] = MEMORY.memory.storage[secded_address[WATCH]] \
                                                       ^ secded_mask[WATCH]; \
      end \
    end else if (secded_pending[WATCH] && MEMORY.write_enable \
                 && int'(MEMORY.write_address) == secded_address[WATCH]) begin \
      secded_pending[WATCH] = 0; \
      secded_overwritten++; \
    end else if (secded_armed[WATCH] && MEMORY.write_enable && (WRITE_MATCH)) begin \
      secded_armed[WATCH] = 0; \
      secded_address[WATCH] = int'(MEMORY.write_address); \
      @(negedge dut.clk_engine); \
      MEMORY.memory.storage[secded_address[WATCH]] = MEMORY.memory.storage[secded_address[WATCH]] \
                                                     ^ secded_mask[WATCH]; \
      secded_pending[WATCH] = 1; \
      secded_applied++; \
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

  task automatic dispatch_secded(input string name, inout bit found);
    found = 1;
    case (name)
      "secded_staging_single": scenario_secded_staging(0);
      "secded_staging_double": scenario_secded_staging(1);
      "secded_fifos_single":   scenario_secded_fifos(0);
      "secded_fifos_double":   scenario_secded_fifos(1);
      default: found = 0;
    endcase
  endtask
