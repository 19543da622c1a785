  // consumer registers
  localparam logic [15:0] REG_TRACE_CONTROL         = 16'h0070;
  localparam logic [15:0] REG_TRACE_STATUS          = 16'h0074;
  localparam logic [15:0] REG_LANE_LOCK             = 16'h0003;
  localparam logic [15:0] REG_CONSUMER_CONTROL      = 16'h0080;
  localparam logic [15:0] REG_CONSUMER_RATE         = 16'h0081;
  localparam logic [15:0] REG_CONSUMER_COMPLETIONS  = 16'h0082;
  localparam logic [15:0] REG_CONSUMER_ERRORS       = 16'h0083;
  localparam logic [15:0] REG_CONSUMER_EVENTS       = 16'h0084;
  localparam logic [15:0] REG_CONSUMER_READS        = 16'h0085;
  localparam logic [15:0] REG_CONSUMER_QUEUE_SELECT = 16'h0086;
  localparam logic [15:0] REG_CONSUMER_QUEUE_COUNT  = 16'h0087;
  localparam logic [15:0] REG_CONSUMER_QUEUE_CRC    = 16'h0088;
  localparam logic [15:0] REG_CONSUMER_QUEUE_STATE  = 16'h0089;
  localparam logic [15:0] REG_CONSUMER_EVENT_OTHER  = 16'h0090;
  localparam logic [15:0] REG_CONSUMER_BACKOFF      = 16'h0093;
  localparam logic [15:0] REG_CONSUMER_DISCARDED    = 16'h0094;

  localparam logic [31:0] CONSUMER_ENABLE = 32'h1;
  localparam logic [31:0] CONSUMER_STALL  = 32'h2;
  localparam logic [31:0] CONSUMER_REARM  = 32'h4;
  localparam logic [31:0] CONSUMER_RUN    = CONSUMER_ENABLE | CONSUMER_REARM;

  // consumer reads at its port: requests taken, beats still owed, restarts after a memory reset
  int consumer_reads_taken;
  int consumer_beats_owed;
  int consumer_beats_returned;
  int memory_restarts;
  int records_dispatched;
  longint dispatch_last_ps;
  int consumer_arms;
  int consumer_eq_doorbells;
  int event_unit_arms;
`ifndef GATE_NETLIST
  always @(posedge dut.clk_engine) begin
    if (!dut.rst_engine_n) begin
      consumer_beats_owed = 0;
    end else begin
      if (dut.core.consumer.read_valid && dut.core.consumer.read_ready) begin
        consumer_reads_taken++;
        consumer_beats_owed += dut.core.consumer.read_single ? 2 : 4;
      end
      if (dut.core.consumer.read_data_valid) begin
        consumer_beats_returned++;
        consumer_beats_owed--;
      end
      if (dut.core.consumer.memory_restart) begin
        memory_restarts++;
        consumer_beats_owed = 0;
      end
    end
    if (dut.core.consumer.cq_doorbell_valid && dut.core.consumer.cq_doorbell_ready && dut.core.consumer.cq_doorbell.arm)
      consumer_arms++;
    if (dut.core.consumer.eq_doorbell_valid && dut.core.consumer.eq_doorbell_ready) consumer_eq_doorbells++;
    if (dut.core.arm_valid) event_unit_arms++;
    if (dut.record_valid && dut.record_ready) begin
      records_dispatched++;
      dispatch_last_ps = $time;
    end
  end
`endif

  // read requests and returned beats at the consumer port, with +trace_consumer
  bit trace_consumer = $test$plusargs("trace_consumer");
`ifndef GATE_NETLIST
  always @(posedge dut.clk_engine)
    if (trace_consumer && dut.rst_engine_n) begin
      if (dut.core.consumer.read_valid && dut.core.consumer.read_ready)
        $display("%0t consumer read tag %0d line %06h single %0d half %0d", $time, dut.core.consumer.read_tag,
                 dut.core.consumer.read_line, dut.core.consumer.read_single, dut.core.consumer.read_half);
      if (dut.core.consumer.cq_doorbell_valid && dut.core.consumer.cq_doorbell_ready)
        $display("%0t consumer cq doorbell cq %0d index %0d arm %0d", $time, dut.core.consumer.cq_doorbell.cq,
                 dut.core.consumer.cq_doorbell.consumer_index, dut.core.consumer.cq_doorbell.arm);
      if (dut.core.arm_valid) $display("%0t event unit arm cq %0d", $time, dut.core.arm_cq);
      if (dut.core.consumer.read_data_valid)
        $display("%0t consumer beat tag %0d beat %0d data %032h", $time, dut.core.consumer.read_data_tag,
                 dut.core.consumer.read_data_beat, dut.core.consumer.read_data);
    end
`endif

  // beats owed to the consumer when a domain enters reset
  int owed_at_engine_reset = -1;
  int owed_at_memory_reset = -1;
  int owed_at_bridge_reset = -1;
`ifndef GATE_NETLIST
  always @(negedge dut.rst_engine_n) owed_at_engine_reset = consumer_beats_owed;
  always @(negedge dut.rst_mem_n) owed_at_memory_reset = consumer_beats_owed;
  always @(negedge dut.rst_bridge_n) owed_at_bridge_reset = consumer_beats_owed;
`endif

  // +break=<name> disturbs the design or a model so that one named check of the consumer
  // reset scenarios, or the dispatch rate check of rate_staging_burst, must fail. Without
  // it break_at does nothing.
  string          break_check = "";
  memory_status_t break_memory_status;
  link_status_t   break_link_status;
  logic [31:0]    break_completions;
  bit             break_slices_slow;
  bit             break_slices_held;

  initial void'($value$plusargs("break=%s", break_check));

  function automatic void break_applied(input string point);
    $display("INFO break %s applied at %s", break_check, point);
  endfunction

  // consumer stalled until no read is in flight
  task automatic break_drain_reads(input string point);
`ifndef GATE_NETLIST
    force dut.core.consumer.stall = 1'b1;
    for (int waited = 0; consumer_beats_owed != 0 && waited < 50; waited++) #1_000_000;
    break_applied($sformatf("%s with %0d beats owed", point, consumer_beats_owed));
`endif
  endtask

  // Each slice admits a completion in every other engine cycle at most. The force is
  // toggled on the falling edge, so that the slice and dispatch both see one value at
  // the rising edge.
`ifndef GATE_NETLIST
  always @(negedge dut.clk_engine)
    if (break_slices_slow) begin
      break_slices_held = !break_slices_held;
      if (break_slices_held) begin
        force dut.core.g_slice[0].queue_slice.cpl_ready = 1'b0;
        force dut.core.g_slice[1].queue_slice.cpl_ready = 1'b0;
        force dut.core.g_slice[2].queue_slice.cpl_ready = 1'b0;
        force dut.core.g_slice[3].queue_slice.cpl_ready = 1'b0;
      end else begin
        release dut.core.g_slice[0].queue_slice.cpl_ready;
        release dut.core.g_slice[1].queue_slice.cpl_ready;
        release dut.core.g_slice[2].queue_slice.cpl_ready;
        release dut.core.g_slice[3].queue_slice.cpl_ready;
      end
    end
`endif

  // Every task is inlined at each of its call sites, so the scenarios only hand the point
  // to one process that applies the break.
  string break_point;
  int    break_side;
  bit    break_pending;

  task automatic break_at(input string point, input int side = 0);
`ifndef GATE_NETLIST
    if (break_check == "") return;
    break_point = point;
    break_side = side;
    break_pending = 1;
    wait (!break_pending);
`endif
  endtask

`ifndef GATE_NETLIST
  initial forever begin
    wait (break_pending);
    break_apply(break_point, break_side);
    break_pending = 0;
  end
`endif

  task automatic break_apply(input string point, input int side);
`ifndef GATE_NETLIST
    case (break_check)

      // engine reset
      "engine_enable_lost":
        if (point == "engine access") begin
          force dut.core.consumer.enable = 1'b0;
          break_applied(point);
        end else if (point == "engine control read") begin
          release dut.core.consumer.enable;
        end
      "engine_refusal_taken":
        if (point == "engine access") begin
          force dut.reg_crossing.response_status = 1'b1;
          break_applied(point);
        end else if (point == "engine access done") begin
          release dut.reg_crossing.response_status;
        end
      "engine_status_garbled":
        if (point == "engine access") begin
          force dut.bridge.command_status = 8'd2;
          break_applied(point);
        end else if (point == "engine access done") begin
          release dut.bridge.command_status;
        end
      "engine_idle_at_reset":
        if (point == "engine reset") begin
          break_drain_reads(point);
        end else if (point == "engine access") begin
          force dut.core.consumer.stall = 1'b0;
          release dut.core.consumer.stall;
        end
      "engine_completions_kept":
        if (point == "engine reset") begin
          break_completions = dut.core.consumer.completions;
          force dut.core.consumer.completions = break_completions;
          break_applied(point);
        end else if (point == "engine counters read") begin
          force dut.core.consumer.completions = 32'd0;
          release dut.core.consumer.completions;
        end
      "engine_errors_kept":
        if (point == "engine reset") begin
          force dut.core.consumer.errors = 16'd1;
          break_applied(point);
        end else if (point == "engine counters read") begin
          force dut.core.consumer.errors = 16'd0;
          release dut.core.consumer.errors;
        end
      "engine_reset_suppressed":
        if (point == "engine reset") begin
          force dut.engine_soft_sync.q = 1'b0;
          break_applied(point);
        end else if (point == "engine counters read") begin
          release dut.engine_soft_sync.q;
        end
      // the reset is real, only the harness's record of it is cleared
      "engine_reset_unseen":
        if (point == "engine counters read") begin
          reset_seen[0] = 0;
          break_applied(point);
        end

      // memory reset
      "memory_status_refused":
        if (point == "memory access") begin
          force dut.reg_crossing.response_status = 1'b1;
          break_applied(point);
        end else if (point == "memory access done") begin
          release dut.reg_crossing.response_status;
        end
      "memory_ready_early":
        if (point == "memory access") begin
          break_memory_status = dut.memory_status_sync.dest_data;
          break_memory_status.init_done = 2'b11;
          force dut.memory_status_sync.dest_data = break_memory_status;
          break_applied(point);
        end else if (point == "memory access done") begin
          release dut.memory_status_sync.dest_data;
        end
      "memory_lock_lost":
        if (point == "memory access") begin
          force dut.pll_lock_sync.q = 2'b10;
          break_applied(point);
        end else if (point == "memory access done") begin
          release dut.pll_lock_sync.q;
        end
      "memory_committed_cleared":
        if (point == "memory committed") begin
          break_link_status = dut.link_status_sync.dest_data;
          break_link_status.committed = 32'd0;
          force dut.link_status_sync.dest_data = break_link_status;
          break_applied(point);
        end else if (point == "memory committed read") begin
          release dut.link_status_sync.dest_data;
        end
      "memory_idle_at_reset":
        if (point == "memory reset") begin
          break_drain_reads(point);
        end else if (point == "memory access") begin
          force dut.core.consumer.stall = 1'b0;
          release dut.core.consumer.stall;
        end
      "memory_reset_suppressed":
        if (point == "memory reset") begin
          force dut.memory_soft_sync.q = 3'b000;
          break_applied(point);
        end else if (point == "memory committed read") begin
          release dut.memory_soft_sync.q;
        end
      "memory_reset_unseen":
        if (point == "memory committed read") begin
          reset_seen[1] = 0;
          break_applied(point);
        end
      "memory_restart_lost":
        if (point == "memory reset") begin
          force dut.memory.writer.memory_restart = 1'b0;
          break_applied(point);
        end

      // link resets
      "links_status_refused":
        if (point == "link access" && side == LEFT) begin
          force dut.reg_crossing.response_status = 1'b1;
          break_applied(point);
        end else if (point == "link access done") begin
          release dut.reg_crossing.response_status;
        end
      "links_left_spills", "links_right_spills":
        if (point == "link reset" && side == (break_check == "links_left_spills" ? LEFT : RIGHT)) begin
          force dut.link.soft_reset = 2'b11;
          break_applied(point);
        end else if (point == "link access done") begin
          release dut.link.soft_reset;
        end
      "links_left_unreset", "links_right_unreset":
        if (point == "link request" && side == (break_check == "links_left_unreset" ? LEFT : RIGHT)) begin
          force dut.link.soft_reset = 2'b00;
          break_applied(point);
        end else if (point == "link access done") begin
          release dut.link.soft_reset;
        end

      // trace and bridge resets
      "bridge_trace_dropped":
        if (point == "trace capture") begin
          force dut.core.trace_tap = '0;
          break_applied(point);
        end else if (point == "trace captured") begin
          release dut.core.trace_tap;
        end
      "bridge_control_misread":
        if (point == "trace reset") begin
          force dut.bridge.control = 5'h00;
          break_applied(point);
        end else if (point == "trace control read") begin
          force dut.bridge.control = 5'h10;
          release dut.bridge.control;
        end
      "bridge_trace_unreset":
        if (point == "trace reset") begin
          force dut.trace_reset_sync.rst_n = 1'b1;
          break_applied(point);
        end else if (point == "trace read in reset done") begin
          release dut.trace_reset_sync.rst_n;
        end
      "bridge_words_lost":
        if (point == "trace read at release") begin
          int words = host.words_received;
          break_applied(point);
          fork
            begin
              // the spacer's reply and the trace reply header pass, the entries do not
              while (host.words_received < words + 2) @(posedge usb_clk_host);
              force dut.bridge.usb_wr_n = 1'b1;
            end
          join_none
        end else if (point == "trace read at release done") begin
          release dut.bridge.usb_wr_n;
        end
      "bridge_trace_held":
        if (point == "trace read later") begin
          force dut.trace_reset_sync.rst_n = 1'b0;
          break_applied(point);
        end else if (point == "trace read later done") begin
          release dut.trace_reset_sync.rst_n;
        end
      "bridge_status_refused":
        if (point == "trace status read") begin
          force dut.reg_crossing.response_status = 1'b1;
          break_applied(point);
        end else if (point == "trace status read done") begin
          release dut.reg_crossing.response_status;
        end
      "bridge_data_lost":
        if (point == "bridge clock back") begin
          force dut.reg_crossing.response_data = 32'd0;
          break_applied(point);
        end else if (point == "bridge completions read") begin
          release dut.reg_crossing.response_data;
        end
      "bridge_control_kept":
        if (point == "bridge clock stop") begin
          force dut.bridge.control = 5'h10;
          break_applied(point);
        end else if (point == "bridge control read") begin
          force dut.bridge.control = 5'h00;
          release dut.bridge.control;
        end
      "bridge_reset_suppressed":
        if (point == "bridge clock stop") begin
          force dut.bridge_reset_sync.rst_n = 1'b1;
          break_applied(point);
        end else if (point == "bridge control read") begin
          release dut.bridge_reset_sync.rst_n;
        end
      "bridge_reset_unseen":
        if (point == "bridge control read") begin
          reset_seen[2] = 0;
          break_applied(point);
        end

      // staging bursts
      "dispatch_slowed":
        if (point == "bursts") begin
          break_slices_slow = 1;
          break_applied(point);
        end else if (point == "bursts done") begin
          break_slices_slow = 0;
          @(negedge dut.clk_engine);
          release dut.core.g_slice[0].queue_slice.cpl_ready;
          release dut.core.g_slice[1].queue_slice.cpl_ready;
          release dut.core.g_slice[2].queue_slice.cpl_ready;
          release dut.core.g_slice[3].queue_slice.cpl_ready;
        end

      default: ;
    endcase
`endif
  endtask

  // The reference must know before the queues are configured that the device consumer frees
  // their lines.
  task automatic consumer_start(input logic [31:0] control = CONSUMER_RUN, input bit live = 1);
    logic [31:0] value;
    consumer_checks = 1;
    reference.consumer_live = live;
    reg_write(REG_CONSUMER_CONTROL, control);
    reg_read(REG_CONSUMER_CONTROL, value);
    if (value[2:0] != control[2:0]) fail($sformatf("CONSUMER_CONTROL reads %08h after writing %08h", value, control));
  endtask

  // completions that bring each queue's unsignaled count to its moderation count, so that an
  // event covers every completion sent
  task automatic pad_to_events(input int cqs [$]);
    foreach (cqs[i]) begin
      cqe_tb_ring ring;
      key_t key;
      ring = reference.current[cqs[i]];
      key = random_key();
      if (ring.moderation_count > 0)
        while (ring.unsignaled != 0) send(cqs[i], key);
    end
  endtask

  function automatic longint queue_total(input int cqs [$]);
    longint total = 0;
    foreach (cqs[i]) total += stimulus.queue_count[cqs[i]];
    return total;
  endfunction

  // CONSUMER_COMPLETIONS reaching the expected total
  task automatic consumer_wait(input longint expected, input int timeout_us = 1500);
    logic [31:0] value;
    phase = $sformatf("consumer read-back of %0d completions", expected);
    for (int waited = 0; ; waited += 5) begin
      reg_read(REG_CONSUMER_COMPLETIONS, value);
      if (value == 32'(expected)) break;
      if (waited >= timeout_us) begin
        fail($sformatf("consumer checked %0d of %0d completions after %0d us", value, expected, waited));
        break;
      end
      #5_000_000;
    end
  endtask

  task automatic consumer_queue(input int cq, output logic [31:0] count, output logic [31:0] crc,
                                output logic [31:0] state);
    reg_write(REG_CONSUMER_QUEUE_SELECT, 32'(cq));
    reg_read(REG_CONSUMER_QUEUE_COUNT, count);
    reg_read(REG_CONSUMER_QUEUE_CRC, crc);
    reg_read(REG_CONSUMER_QUEUE_STATE, state);
  endtask

  // per-queue count, CRC and state against the stimulus, and no error
  task automatic consumer_check_queues(input int cqs [$], input bit expect_errors = 0);
    logic [31:0] count, crc, state, value;
    foreach (cqs[i]) begin
      int cq = cqs[i];
      consumer_queue(cq, count, crc, state);
      if (count != 32'(stimulus.queue_count[cq]))
        fail($sformatf("cq %0d: consumer checked %0d completions, %0d sent", cq, count, stimulus.queue_count[cq]));
      if (crc != stimulus.queue_crc[cq])
        fail($sformatf("cq %0d: consumer CRC %08h, stimulus %08h", cq, crc, stimulus.queue_crc[cq]));
      if (state[31:16] != 16'(stimulus.queue_count[cq]))
        fail($sformatf("cq %0d: consumer expects wqe counter %0d next, %0d sent", cq, state[31:16],
                       stimulus.queue_count[cq]));
      if (reference.current.exists(cq) && state[12:0] != 13'(reference.current[cq].producer))
        fail($sformatf("cq %0d: consumer index %0d, producer index %0d", cq, state[12:0],
                       reference.current[cq].producer & 13'h1fff));
    end
    reg_read(REG_CONSUMER_ERRORS, value);
    if (!expect_errors && value[15:0] != 0)
      fail($sformatf("consumer counted %0d errors, first of kind %0d on cq %0d", value[15:0], value[31:28], value[25:16]));
  endtask

  task automatic consumer_summary();
    logic [31:0] completions, errors, events, reads, event_status;
    reg_read(REG_CONSUMER_COMPLETIONS, completions);
    reg_read(REG_CONSUMER_ERRORS, errors);
    reg_read(REG_CONSUMER_EVENTS, events);
    reg_read(REG_CONSUMER_READS, reads);
    reg_read(REG_EVENT_STATUS, event_status);
    $display("INFO consumer: %0d completions, %0d errors (first of kind %0d on cq %0d), %0d events of %0d written, %0d line reads, %0d EQ polls, %0d reads taken at its port, %0d memory restarts",
             completions, errors[15:0], errors[31:28], errors[25:16], events, event_status[15:0], reads[15:0], reads[31:16],
             consumer_reads_taken, memory_restarts);
    $display("INFO consumer: %0d CQ doorbells with the arm bit, %0d arms reached the event unit (harness arms included), %0d EQ doorbells",
             consumer_arms, event_unit_arms, consumer_eq_doorbells);
    if (events[15:0] != event_status[15:0])
      fail($sformatf("consumer took %0d events, %0d written", events, event_status[15:0]));
  endtask

  // Both layouts over four slices: large rings fed at the link rate, then small rings taken
  // round several times at a paced rate, with EQs small enough to wrap. Polls are not backed
  // off, so that an event is seen within a round of the scan and the small rings never fill.
  task automatic scenario_consumer_readback();
    int wide [$] = '{2, 150, 258, 400, 514, 600, 770, 1023};
    int narrow [$] = '{3, 259, 515, 771};
    int moderation [4] = '{1, 8, 32, 5};
    int cqs [$];
    key_t keys [4];
    logic [31:0] value;
    consumer_start();
    reg_write(REG_CONSUMER_BACKOFF, 0);
    reg_read(REG_CONSUMER_BACKOFF, value);
    if (value != 0) fail($sformatf("CONSUMER_BACKOFF reads %0d after writing 0", value));
    configure_eq(0, 3);
    configure_eq(1, 2);
    foreach (wide[i]) configure_cq(wide[i], 8 + i % 2, i % 2, moderation[i % 4], i % 2);
    foreach (narrow[i]) configure_cq(narrow[i], 3 + i % 2, (i / 2) % 2, 2 + 2 * (i % 2), (i + 1) % 2);
    cqs = {wide, narrow};

    // the small rings start once the burst has been read back, since the burst holds the
    // consumer's events behind its line writes for longer than a small ring lasts
    send_mixed(wide, 1000);
    pad_to_events(wide);
    consumer_wait(queue_total(wide));
    for (int n = 0; n < 300; n++) begin
      if (n < 4 || random_range(0, 1) == 0) keys[n % 4] = random_key();
      send(narrow[n % 4], keys[n % 4]);
      #1_000_000;
    end
    pad_to_events(cqs);
    consumer_wait(queue_total(cqs));
    consumer_check_queues(cqs);
    consumer_summary();
  endtask

  // A ring of 16 lines is filled exactly with the consumer stalled, so the reference, which
  // keeps the consumer index here, checks the boundary. Once drained, the ring takes another
  // 16 lines only if the consumer's doorbells reached the slice. The consumer is stalled again
  // in the middle of the second read-back.
  task automatic scenario_consumer_ring_fill();
    int cq = 60;
    int cqs [$] = '{60};
    logic [31:0] count, crc, state, stalled_count, value;
    // +plant_no_stall leaves the stall bit clear, which the stall checks must catch
    logic [31:0] stall = $test$plusargs("plant_no_stall") ? 0 : CONSUMER_STALL;
    consumer_start(CONSUMER_RUN | stall, 0);
    configure_eq(0, 2);
    configure_cq(cq, 4, 1, 8);
    for (int run = 0; run < 8; run++) send_run(cq, 8, random_key());
    wait_drain();
    consumer_queue(cq, count, crc, state);
    reg_read(REG_CONSUMER_READS, value);
    if (count != 0 || value[15:0] != 0)
      fail($sformatf("stalled consumer checked %0d completions with %0d line reads", count, value[15:0]));
    reg_read(REG_SLICE_RING_FULL + 16'(cq / 256), value);
    if (value != 0) fail($sformatf("ring of 16 lines holding 16 reported full %0d times", value));

    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN);
    consumer_wait(64);
    consumer_queue(cq, count, crc, state);
    if (state[12:0] != 16) fail($sformatf("consumer index %0d after the first read-back, expected 16", state[12:0]));
    reference.current[cq].consumer = int'(state[12:0]);

    // the stall lands after the first events of the second batch and before its last runs
    for (int run = 0; run < 4; run++) send_run(cq, 8, random_key());
    for (int waited = 0; ; waited++) begin
      consumer_queue(cq, count, crc, state);
      if (count > 64) break;
      if (waited > 200) begin
        fail("consumer read nothing of the second batch");
        break;
      end
      #500_000;
    end
    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN | stall);
    #2_000_000;
    consumer_queue(cq, stalled_count, crc, state);
    for (int run = 0; run < 4; run++) send_run(cq, 8, random_key());
    #20_000_000;
    consumer_queue(cq, count, crc, state);
    $display("INFO consumer stalled at %0d of 128 completions", count);
    if (count != stalled_count) fail($sformatf("stalled consumer went on from %0d to %0d completions", stalled_count, count));
    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN);
    consumer_wait(128);
    consumer_check_queues(cqs);
    consumer_summary();
  endtask

  // data bits inverted on the way out of the SDRAM model, once, so the stored lines stay intact
  int corruptions_planted;

  task automatic plant_read_corruption(input int line_address, input int column, input logic [31:0] bits);
    if (line_chip(21'(line_address))) sdram_b.corrupt_next_read(line_address >> 1, column, bits);
    else sdram_a.corrupt_next_read(line_address >> 1, column, bits);
    corruptions_planted++;
  endtask

  // The wqe counter of the first full entry of one queue reads 2 instead of 0, which the
  // consumer must count as an error. A byte count in another queue's first mini slot reads
  // wrong as well, which only the CRC comparison with the stimulus can see.
  task automatic scenario_consumer_corruption();
    int broken = 70;
    int miscounted = 330;
    int clean [$] = '{600, 900};
    int cqs [$] = '{70, 330, 600, 900};
    int waited;
    logic [31:0] count, crc, state, value;
    consumer_start();
    configure_eq(0, 3);
    foreach (cqs[i]) configure_cq(cqs[i], 7, i % 2, 8);

    // record bit 53 is wqe counter bit 1, bit 21 of 32-bit column 1 of the line, and byte
    // count bit 4 of mini-entry 3 is bit 20 of column 6; +plant_no_corruption leaves both out
    if (!$test$plusargs("plant_no_corruption")) begin
      plant_read_corruption(reference.current[broken].base * 8, 1, 32'h0020_0000);
      plant_read_corruption(reference.current[miscounted].base * 8 + 1, 6, 32'h0010_0000);
    end
    send(broken, random_key());
    send_run(miscounted, 8, random_key());
    send_mixed(cqs, 300);
    pad_to_events(cqs);

    phase = "consumer read-back";
    for (waited = 0; waited <= 1500; waited += 5) begin
      bit done = 1;
      foreach (clean[i]) begin
        consumer_queue(clean[i], count, crc, state);
        if (count != 32'(stimulus.queue_count[clean[i]])) done = 0;
      end
      consumer_queue(miscounted, count, crc, state);
      if (count != 32'(stimulus.queue_count[miscounted])) done = 0;
      if (done) break;
      #5_000_000;
    end
    if (waited > 1500) fail("consumer never read back the queues without an error");
    consumer_check_queues(clean, 1);

    if (sdram_a.corruptions_applied + sdram_b.corruptions_applied != corruptions_planted)
      fail($sformatf("%0d of %0d planted corruptions were read", sdram_a.corruptions_applied + sdram_b.corruptions_applied,
                     corruptions_planted));
    reg_read(REG_CONSUMER_ERRORS, value);
    $display("INFO corrupted wqe counter: consumer errors %0d, first of kind %0d on cq %0d", value[15:0], value[31:28],
             value[25:16]);
    if (value[15:0] == 0) fail("the corrupted wqe counter was not counted as an error");
    if (value[31:28] != 1 || value[25:16] != 10'(broken))
      fail($sformatf("first error of kind %0d on cq %0d, expected a gap (kind 1) on cq %0d", value[31:28], value[25:16], broken));
    consumer_queue(broken, count, crc, state);
    $display("INFO cq %0d with the corrupted wqe counter: %0d of %0d completions checked, CRC %08h, stimulus %08h",
             broken, count, stimulus.queue_count[broken], crc, stimulus.queue_crc[broken]);
    if (crc == stimulus.queue_crc[broken]) fail("the corrupted wqe counter left the queue CRC equal to the stimulus");
    consumer_queue(miscounted, count, crc, state);
    $display("INFO cq %0d with the corrupted byte count: CRC %08h, stimulus %08h", miscounted, crc,
             stimulus.queue_crc[miscounted]);
    if (crc == stimulus.queue_crc[miscounted]) fail("the corrupted byte count left the queue CRC equal to the stimulus");
  endtask

  // traffic paced at 10 M/s in the background until it is stopped
  bit background_stop;
  int background_sent;

  task automatic background_traffic(input int cqs [$], input int count);
    key_t keys [int];
    background_stop = 0;
    background_sent = 0;
    fork
      begin
        while (background_sent < count && !background_stop) begin
          int cq = cqs[random_range(0, cqs.size() - 1)];
          if (!keys.exists(cq) || random_range(0, 2) == 0) keys[cq] = random_key();
          send(cq, keys[cq]);
          background_sent++;
          #100_000;
        end
      end
    join_none
  endtask

  task automatic wait_reads_in_flight(input int minimum_reads);
    int waited = 0;
    while ((consumer_reads_taken < minimum_reads || consumer_beats_owed == 0) && waited < 400_000) begin
      #1_000;
      waited++;
    end
    if (waited >= 400_000) fail($sformatf("no consumer read in flight after %0d reads", consumer_reads_taken));
  endtask

  task automatic reset_traffic_setup(input int cqs [$]);
    consumer_start();
    configure_eq(0, 4);
    foreach (cqs[i]) configure_cq(cqs[i], 9, i % 2, i % 2 ? 8 : 32);
    background_traffic(cqs, 3000);
  endtask

  task automatic reset_traffic_finish(input int cqs [$]);
    while (background_sent < 3000 && !background_stop) #1_000_000;
    pad_to_events(cqs);
    consumer_wait(queue_total(cqs), 2000);
    consumer_check_queues(cqs);
    consumer_summary();
  endtask

  // In mid-traffic with reads in flight, the engine domain is reset, and the first access
  // after the release enables the consumer: refused with status 1 and no effect, or taken
  // with status 0 and in effect. The consumer restarts with its counters at zero and reads
  // back a second set of queues.
  task automatic scenario_consumer_reset_engine();
    int first [$] = '{16, 17, 272, 273, 528, 529, 784, 785};
    int second [$] = '{18, 19, 274, 275, 530, 531, 786, 787};
    int status;
    logic [31:0] value;
    reset_traffic_setup(first);
    wait_reads_in_flight(30);
    break_at("engine reset");
    reset_seen[0] = 0;
    reg_write(REG_CONTROL, 32'h1);
    background_stop = 1;
    #1_000_000;
    break_at("engine access");
    release_and_access(0, 0, 4'h1, REG_CONSUMER_CONTROL, CONSUMER_RUN, status, value);
    break_at("engine access done");
    reg_read(REG_CONSUMER_CONTROL, value);
    break_at("engine control read");
    $display("INFO engine reset with %0d consumer beats owed, first access status %0d, CONSUMER_CONTROL then %08h",
             owed_at_engine_reset, status, value);
    if (status == 0 && value[2:0] != CONSUMER_RUN[2:0])
      fail($sformatf("consumer enable taken with status 0, CONSUMER_CONTROL reads %08h", value));
    if (status == 1 && value[2:0] != 0)
      fail($sformatf("consumer enable refused with status 1, CONSUMER_CONTROL reads %08h", value));
    if (status != 0 && status != 1) fail($sformatf("consumer enable after the reset answered status %0d", status));
    if (owed_at_engine_reset <= 0) fail("no consumer read in flight when the engine reset was asserted");
    reg_read(REG_CONSUMER_COMPLETIONS, value);
    if (value != 0) fail($sformatf("CONSUMER_COMPLETIONS %0d after the engine reset", value));
    reg_read(REG_CONSUMER_ERRORS, value);
    break_at("engine counters read");
    if (value != 0) fail($sformatf("CONSUMER_ERRORS %08h after the engine reset", value));
    if (!reset_seen[0]) fail("engine reset never asserted");

    // old records still in the link go to disabled queues
    wait_acknowledged(records_sent, 500);
    #5_000_000;
    reference.engine_reset();
    check_counters = 0;
    consumer_start();
    configure_eq(1, 4);
    foreach (second[i]) configure_cq(second[i], 9, i % 2, i % 2 ? 8 : 32, 1);
    send_mixed(second, 800);
    pad_to_events(second);
    consumer_wait(queue_total(second));
    consumer_check_queues(second);
    consumer_summary();
  endtask

  // The memory domain is reset with reads in flight, and STATUS is read straight after the
  // release: both SDRAMs report not ready until their power-up ends. Reads lost at the
  // reset are requested again after the restart.
  task automatic scenario_consumer_reset_memory();
    int cqs [$] = '{20, 21, 276, 277, 532, 533, 788, 789};
    int status;
    int restarts_before;
    logic [31:0] committed_before, value;
    reset_traffic_setup(cqs);
    wait_reads_in_flight(30);
    reg_read(REG_LINK_COMMITTED, committed_before);
    break_at("memory reset");
    restarts_before = memory_restarts;
    reset_seen[1] = 0;
    reg_write(REG_CONTROL, 32'h2);
    #2_000_000;
    break_at("memory access");
    release_and_access(0, 0, 4'h2, REG_STATUS, 0, status, value);
    break_at("memory access done");
    $display("INFO memory reset with %0d consumer beats owed, STATUS %08h straight after the release", owed_at_memory_reset,
             value);
    if (status != 0) fail($sformatf("STATUS read after the memory reset answered status %0d", status));
    if (value[4:3] != 0) fail($sformatf("STATUS %08h reports an SDRAM ready straight after the memory reset", value));
    if (value[1:0] != 2'b11) fail($sformatf("STATUS %08h lost a PLL lock over the memory reset", value));
    break_at("memory committed");
    reg_read(REG_LINK_COMMITTED, value);
    break_at("memory committed read");
    if (value < committed_before) fail($sformatf("committed count went back from %0d to %0d", committed_before, value));
    if (owed_at_memory_reset <= 0) fail("no consumer read in flight when the memory reset was asserted");
    if (!reset_seen[1]) fail("memory domain reset never asserted");
    reset_traffic_finish(cqs);
    if (memory_restarts == restarts_before) fail("the consumer never saw memory_restart");
  endtask

  // Each link side is reset alone with reads in flight. LANE_LOCK is read straight after
  // the release, and the other side must still hold word lock on all its lanes.
  task automatic scenario_consumer_reset_links();
    int cqs [$] = '{22, 23, 278, 279, 534, 535, 790, 791};
    reset_traffic_setup(cqs);
    for (int side = 0; side < 2; side++) begin
      int retrains_before, status;
      int owed;
      logic [31:0] value;
      wait_reads_in_flight(consumer_reads_taken + 20);
      retrains_before = stimulus.retrains;
      break_at("link request", side);
      reg_write(REG_CONTROL, 32'h4 << side);
      break_at("link reset", side);
      owed = consumer_beats_owed;
      #1_000_000;
      break_at("link access", side);
      release_and_access(0, 0, 4'h2, REG_LANE_LOCK, 0, status, value);
      break_at("link access done", side);
      $display("INFO link %s reset with %0d consumer beats owed, LANE_LOCK %05h straight after the release",
               side == LEFT ? "left" : "right", owed, value[19:0]);
      if (status != 0) fail($sformatf("LANE_LOCK read after the link reset answered status %0d", status));
      if (side == LEFT && value[19:10] != 10'h3ff) fail($sformatf("right lanes lost lock in a left reset, %05h", value[19:0]));
      if (side == RIGHT && value[9:0] != 10'h3ff) fail($sformatf("left lanes lost lock in a right reset, %05h", value[19:0]));
      begin
        int waited = 0;
        while (stimulus.retrains == retrains_before && waited < 200) begin
          #1_000_000;
          waited++;
        end
      end
      if (stimulus.retrains == retrains_before) fail($sformatf("link %0d reset did not retrain the link", side));
    end
    reset_traffic_finish(cqs);
  endtask

  // The bridge side of the trace is reset alone after a short capture: a trace read in the
  // reset returns no entry, one follows the release in the same command stream, and a later
  // one returns eight. Then CONTROL[4] is set again and the bridge itself is reset by
  // stopping usb_clk, which must clear CONTROL. The first command after the clock returns
  // reads the consumer's count.
  task automatic scenario_consumer_reset_bridge();
    int cqs [$] = '{26, 27, 282, 283, 538, 539, 794, 795};
    int status;
    logic [31:0] value, control;
    reset_traffic_setup(cqs);
    wait_reads_in_flight(30);
    break_at("trace capture");
    reg_write(REG_TRACE_CONTROL, 32'h1);
    #5_000_000;
    reg_write(REG_TRACE_CONTROL, 32'h0);
    break_at("trace captured");
    reg_read(REG_TRACE_STATUS, value);
    $display("INFO trace holds %0d entries, pointer %0d", value[27:14], value[13:0]);
    if (value[27:14] < 8) fail($sformatf("only %0d trace entries captured in 5 us of traffic", value[27:14]));
    reg_write(REG_CONTROL, 32'h10);
    break_at("trace reset");
    reg_read(REG_CONTROL, control);
    break_at("trace control read");
    if (control != 32'h10) fail($sformatf("CONTROL %08h with the trace held in reset", control));
    release_and_access(32'h10, 0, 4'h3, 16'h0000, 0, status, value);
    break_at("trace read in reset done");
    if (status != 0) fail($sformatf("trace read in the trace reset returned %0d entries", status));
    break_at("trace read at release");
    release_and_access(0, 0, 4'h3, 16'h0000, 0, status, value);
    break_at("trace read at release done");
    $display("INFO trace reset: the trace read straight after the release returned %0d entries", status);
    if (status < 0) fail("trace read after the trace reset malformed");
    #2_000_000;
    break_at("trace read later");
    release_and_access(0, 0, 4'h3, 16'h0000, 0, status, value);
    break_at("trace read later done");
    if (status != 8) fail($sformatf("trace read 2 us after the trace reset returned %0d of 8 entries", status));
    break_at("trace status read");
    release_and_access(32'h10, 0, 4'h2, REG_TRACE_STATUS, 0, status, value);
    break_at("trace status read done");
    if (status != 0) fail($sformatf("TRACE_STATUS read in the trace reset answered status %0d", status));

    wait_reads_in_flight(consumer_reads_taken + 50);
    reg_write(REG_CONTROL, 32'h10);
    reset_seen[2] = 0;
    break_at("bridge clock stop");
    usb_clock_stopped = 1;
    #3_000_000;
    usb_clock_stopped = 0;
    break_at("bridge clock back");
    reg_read(REG_CONSUMER_COMPLETIONS, value);
    break_at("bridge completions read");
    $display("INFO bridge reset with %0d consumer beats owed, CONSUMER_COMPLETIONS %0d in the first command after it",
             owed_at_bridge_reset, value);
    if (value == 0 || value > 32'(records_sent)) fail($sformatf("CONSUMER_COMPLETIONS %0d after the bridge reset", value));
    reg_read(REG_CONTROL, value);
    break_at("bridge control read");
    if (value != 0) fail($sformatf("CONTROL %08h after the bridge reset", value));
    if (!reset_seen[2]) fail("bridge reset never asserted");
    reset_traffic_finish(cqs);
  endtask

  // bus time of both chips in [from_ps, to_ps): ring writes, EQ writes, ring reads, EQ reads
  function automatic void bus_bytes(input longint from_ps, input longint to_ps, output longint entry_bytes,
                                    output longint event_bytes, output longint line_read_bytes, output longint poll_bytes);
    bit is_eq [int];
    foreach (reference.eq_base[eq])
      for (int j = 0; j < (1 << reference.eq_log2_size[eq]); j++) is_eq[reference.eq_base[eq] + j] = 1;
    entry_bytes = 0;
    event_bytes = 0;
    line_read_bytes = 0;
    poll_bytes = 0;
    for (int chip = 0; chip < 2; chip++) begin
      int writes = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      int reads = chip == 0 ? sdram_a.read_log.size() : sdram_b.read_log.size();
      for (int k = 0; k < writes; k++) begin
        write_entry_t entry;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        if (entry.time_ps < from_ps || entry.time_ps >= to_ps) continue;
        if (is_eq.exists(line_address_of(entry.chip, entry.chip_line))) event_bytes += 32;
        else entry_bytes += 32;
      end
      for (int k = 0; k < reads; k++) begin
        read_entry_t entry;
        entry = chip == 0 ? sdram_a.read_log[k] : sdram_b.read_log[k];
        if (entry.time_ps < from_ps || entry.time_ps >= to_ps) continue;
        if (is_eq.exists(line_address_of(entry.chip, entry.chip_line))) poll_bytes += 32;
        else line_read_bytes += 32;
      end
    end
  endfunction

  // completions, ring writes and ring reads of each layout in [from_ps, to_ps), by the ring
  // that each line address belongs to
  function automatic void layout_split(input longint from_ps, input longint to_ps, output longint completions [2],
                                       output longint write_bytes [2], output longint read_bytes [2]);
    int layout_of [int];
    foreach (reference.rings[i])
      for (int j = 0; j < reference.rings[i].size(); j++)
        layout_of[reference.rings[i].base * 8 + j] = int'(reference.rings[i].layout);
    completions = '{0, 0};
    write_bytes = '{0, 0};
    read_bytes = '{0, 0};
    for (int chip = 0; chip < 2; chip++) begin
      int writes = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      int reads = chip == 0 ? sdram_a.read_log.size() : sdram_b.read_log.size();
      for (int k = 0; k < writes; k++) begin
        write_entry_t entry;
        trailer_t trailer;
        int address, layout;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        address = line_address_of(entry.chip, entry.chip_line);
        if (entry.time_ps < from_ps || entry.time_ps >= to_ps || !layout_of.exists(address)) continue;
        layout = layout_of[address];
        write_bytes[layout] += 32;
        if (!entry.byte_mask[63]) continue;
        trailer = entry.data[511:504];
        if (trailer.kind == LINE_FULL) completions[layout]++;
        else if (trailer.kind == LINE_MINI) completions[layout] += int'(trailer.count);
      end
      for (int k = 0; k < reads; k++) begin
        read_entry_t entry;
        int address;
        entry = chip == 0 ? sdram_a.read_log[k] : sdram_b.read_log[k];
        address = line_address_of(entry.chip, entry.chip_line);
        if (entry.time_ps < from_ps || entry.time_ps >= to_ps || !layout_of.exists(address)) continue;
        read_bytes[layout_of[address]] += 32;
      end
    end
  endfunction

  // Completions by the time their line was written, from both write logs. The rate is taken
  // between the times at which a quarter and three quarters of them were written, so the
  // start of traffic and the drain stay out of it. Under steady traffic the line reads must
  // keep pace with the entry writes in that window. With mixed set, both layouts must carry
  // completions in that window.
  function automatic void report_rates(input real offered, input real required, input bit steady = 1,
                                       input bit mixed = 0);
    longint times [$];
    longint from_ps, to_ps, entry_bytes, event_bytes, line_read_bytes, poll_bytes;
    longint layout_completions [2], layout_writes [2], layout_reads [2];
    int total;
    real microseconds, rate, entries, events, reads, polls;
    bit is_eq [int];
    foreach (reference.eq_base[eq])
      for (int j = 0; j < (1 << reference.eq_log2_size[eq]); j++) is_eq[reference.eq_base[eq] + j] = 1;
    for (int chip = 0; chip < 2; chip++) begin
      int writes = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < writes; k++) begin
        write_entry_t entry;
        trailer_t trailer;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        if (!entry.byte_mask[63] || is_eq.exists(line_address_of(entry.chip, entry.chip_line))) continue;
        trailer = entry.data[511:504];
        if (trailer.kind == LINE_FULL) times.push_back(entry.time_ps);
        else if (trailer.kind == LINE_MINI) for (int m = 0; m < int'(trailer.count); m++) times.push_back(entry.time_ps);
      end
    end
    times.sort();
    total = times.size();
    if (total < 8) begin
      fail($sformatf("only %0d completions written, no rate", total));
      return;
    end
    from_ps = times[total / 4];
    to_ps = times[3 * total / 4];
    microseconds = real'(to_ps - from_ps) / 1.0e6;
    rate = real'(3 * total / 4 - total / 4) / microseconds;
    bus_bytes(from_ps, to_ps, entry_bytes, event_bytes, line_read_bytes, poll_bytes);
    entries = real'(entry_bytes) / microseconds;
    events = real'(event_bytes) / microseconds;
    reads = real'(line_read_bytes) / microseconds;
    polls = real'(poll_bytes) / microseconds;
    $display("RATE %s: %0d completions, middle half %0.1f us at %0.2f M/s (offered %0.2f M/s)",
             scenario, total, microseconds, rate, offered);
    $display("RATE %s: entry writes %0.1f MB/s, event writes %0.1f MB/s, line reads %0.1f MB/s, EQ reads %0.1f MB/s, total %0.1f of 700 MB/s",
             scenario, entries, events, reads, polls, entries + events + reads + polls);
    layout_split(from_ps, to_ps, layout_completions, layout_writes, layout_reads);
    for (int layout = 0; layout < 2; layout++)
      $display("RATE %s: layout %0d %0d completions at %0.2f M/s, entry writes %0.1f MB/s, line reads %0.1f MB/s",
               scenario, layout, layout_completions[layout], real'(layout_completions[layout]) / microseconds,
               real'(layout_writes[layout]) / microseconds, real'(layout_reads[layout]) / microseconds);
    if (mixed && (layout_completions[0] == 0 || layout_completions[1] == 0))
      fail($sformatf("layouts not mixed: %0d and %0d completions of layout 0 and 1 in the middle half",
                     layout_completions[0], layout_completions[1]));
    if (rate < required) fail($sformatf("%0.2f M/s against the %0.2f M/s required", rate, required));
    if (steady && reads < 0.9 * entries)
      fail($sformatf("line reads at %0.1f MB/s fall behind entry writes at %0.1f MB/s", reads, entries));
  endfunction

  int rate_queues = 1024;

  // Full entries at 5 M/s round robin over 1,024 queues with rings of 32 lines at aligned
  // bases, one event per 16 completions, all read back by the consumer.
  task automatic scenario_rate_full_entries();
    int rounds = 16 * ((scale + 3) / 4);
    int queues;
    int cqs [$];
    void'($value$plusargs("rate_queues=%d", rate_queues));
    queues = rate_queues;
    consumer_start();
    configure_eq(0, 11);
    for (int cq = 0; cq < queues; cq++) begin
      configure_cq(cq, 5, cq % 2, 16, 0);
      cqs.push_back(cq);
    end
    for (int round = 0; round < rounds; round++)
      for (int cq = 0; cq < queues; cq++) begin
        send(cq, random_key());
        #200_000;
      end
    wait_drain(20000);
    consumer_wait(queue_total(cqs), 20000);
    report_rates(5.0, 4.75, 1, 1);
    consumer_check_queues(cqs);
    consumer_summary();
  endtask

  // Runs of eight at 20 M/s over 64 queues, one event per 32 completions, all read back.
  task automatic scenario_rate_runs_of_eight();
    int rounds = 4 * scale;
    int cqs [$];
    consumer_start();
    configure_eq(0, 7);
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 16; i++) begin
        configure_cq(256 * slice + 100 + i, 6, i % 2, 32, 0);
        cqs.push_back(256 * slice + 100 + i);
      end
    for (int round = 0; round < rounds; round++)
      foreach (cqs[i]) begin
        key_t key = random_key();
        for (int n = 0; n < 8; n++) begin
          send(cqs[i], key);
          #50_000;
        end
      end
    pad_to_events(cqs);
    wait_drain(20000);
    consumer_wait(queue_total(cqs), 20000);
    report_rates(20.0, 19.0, 1, 1);
    consumer_check_queues(cqs);
    consumer_summary();
  endtask

  // Bursts of 1,536 completions in runs of eight at the link rate over 64 queues, which
  // staging must take at the engine rate, each drained and read back before the next.
  task automatic scenario_rate_staging_burst();
    int bursts = (scale + 1) / 2;
    int cqs [$];
    consumer_start();
    configure_eq(0, 7);
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 16; i++) begin
        configure_cq(256 * slice + 160 + i, 8, i % 2, 32, 0);
        cqs.push_back(256 * slice + 160 + i);
      end
    break_at("bursts");
    for (int burst = 0; burst < bursts; burst++) begin
      int first_dispatched;
      longint start_ps;
      real rate;
      wait_drain(5000);
      first_dispatched = records_dispatched;
      for (int round = 0; round < 3; round++)
        foreach (cqs[i]) send_run(cqs[i], 8, random_key());
      start_ps = -1;
      while (records_dispatched < first_dispatched + 1536) begin
        if (start_ps < 0 && records_dispatched > first_dispatched) start_ps = $time;
        #20_000;
      end
      rate = 1535.0 / (real'(dispatch_last_ps - start_ps) / 1.0e6);
      $display("RATE %s: burst %0d, 1,536 completions taken by dispatch at %0.2f M/s, credits ran out %0d",
               scenario, burst, rate, credit_stall_seen);
      if (rate < 45.0) fail($sformatf("burst %0d taken at %0.2f M/s, below the 50 M/s engine rate", burst, rate));
    end
    break_at("bursts done");
    pad_to_events(cqs);
    wait_drain(20000);
    consumer_wait(queue_total(cqs), 20000);
    report_rates(50.0, 0.0, 0);
    consumer_check_queues(cqs);
    consumer_summary();
  endtask

  // completions written to the current ring of a queue, and the times of its first and last line
  function automatic void ring_writes(input int cq, output int completions, output longint first_ps,
                                      output longint last_ps);
    int base = reference.current[cq].base * 8;
    int size = reference.current[cq].size();
    completions = 0;
    first_ps = -1;
    last_ps = -1;
    for (int chip = 0; chip < 2; chip++) begin
      int writes = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < writes; k++) begin
        write_entry_t entry;
        trailer_t trailer;
        int address;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        address = line_address_of(entry.chip, entry.chip_line);
        if (!entry.byte_mask[63] || address < base || address >= base + size) continue;
        trailer = entry.data[511:504];
        if (trailer.kind == LINE_FULL) completions++;
        else if (trailer.kind == LINE_MINI) completions += int'(trailer.count);
        else continue;
        if (first_ps < 0 || entry.time_ps < first_ps) first_ps = entry.time_ps;
        if (entry.time_ps > last_ps) last_ps = entry.time_ps;
      end
    end
  endfunction

  // One queue with a ring of 1,024 lines fed runs of eight at paced rates from 8 M/s up,
  // configured afresh for each step, each step four times the ring. A step passes when the
  // consumer reads every completion back without a ring-full and the lines were written at
  // the offered rate. The sweep stops at the first step that fails, whose ring is then left
  // out of the final checks.
  task automatic scenario_rate_hot_queue();
    int cq = 333;
    int cqs [$] = '{333};
    int rates [$] = '{8, 12, 16, 20, 24, 28, 32, 40};
    int runs = 128 * scale;
    int best = 0;
    consumer_start();
    configure_eq(0, 4);
    check_counters = 0;
    foreach (rates[k]) begin
      logic [31:0] full_before, full_after, count, crc, state;
      longint first_ps, last_ps, entry_bytes, event_bytes, line_read_bytes, poll_bytes;
      int written;
      real microseconds, rate;
      bit passed;
      reg_read(REG_SLICE_RING_FULL + 16'(cq / 256), full_before);
      configure_cq(cq, 10, 1, 32, 0);
      for (int run = 0; run < runs; run++) begin
        key_t key = random_key();
        for (int n = 0; n < 8; n++) begin
          send(cq, key);
          #(1_000_000 / rates[k]);
        end
      end
      pad_to_events(cqs);
      wait_drain(20000);
      for (int waited = 0; waited < 2000; waited += 10) begin
        consumer_queue(cq, count, crc, state);
        reg_read(REG_SLICE_RING_FULL + 16'(cq / 256), full_after);
        if (count == 32'(stimulus.queue_count[cq]) || full_after != full_before) break;
        #10_000_000;
      end
      ring_writes(cq, written, first_ps, last_ps);
      microseconds = real'(last_ps - first_ps) / 1.0e6;
      rate = microseconds > 0 ? written / microseconds : 0.0;
      bus_bytes(first_ps, last_ps, entry_bytes, event_bytes, line_read_bytes, poll_bytes);
      passed = full_after == full_before && count == 32'(stimulus.queue_count[cq]) &&
               crc == stimulus.queue_crc[cq] && rate >= 0.95 * rates[k];
      $display("RATE %s: %0d M/s offered, %0d completions written in %0.1f us at %0.2f M/s, entry writes %0.1f MB/s, event writes %0.1f MB/s, line reads %0.1f MB/s, EQ reads %0.1f MB/s, %0d read back, ring-full %0d, %s",
               scenario, rates[k], written, microseconds, rate, entry_bytes / microseconds, event_bytes / microseconds,
               line_read_bytes / microseconds, poll_bytes / microseconds, count, full_after - full_before,
               passed ? "sustained" : "not sustained");
      if (!passed) begin
        reference.current[cq].abandoned = 1;
        break;
      end
      best = rates[k];
    end
    $display("RATE %s: highest rate sustained with read-back %0d M/s", scenario, best);
    if (best == 0) fail("one queue sustained none of the rates with read-back");
  endtask

  // each queue's count in the consumer reaching what the stimulus sent it
  task automatic consumer_wait_queues(input int cqs [$], input int timeout_us);
    logic [31:0] count, crc, state;
    phase = "consumer read-back of each queue";
    for (int waited = 0; ; waited += 5) begin
      bit done = 1;
      foreach (cqs[i]) begin
        consumer_queue(cqs[i], count, crc, state);
        if (count != 32'(stimulus.queue_count[cqs[i]])) done = 0;
      end
      if (done) break;
      if (waited >= timeout_us) begin
        fail($sformatf("consumer had not read back every queue after %0d us", waited));
        break;
      end
      #5_000_000;
    end
  endtask

  // completions accepted = checked + passed over by the consumer + dropped by the event unit,
  // once every queue is signaled and the consumer is idle. The reference does not follow the
  // consumer's arms, so the two discard counts are checked by the caller.
  task automatic consumer_accounting(input int consumer_expected, input int event_expected);
    longint accepted = 0;
    logic [31:0] checked, consumer_discarded, event_discarded;
    foreach (reference.rings[i]) if (!reference.rings[i].abandoned) accepted += reference.rings[i].accepted.size();
    reg_read(REG_CONSUMER_COMPLETIONS, checked);
    reg_read(REG_CONSUMER_DISCARDED, consumer_discarded);
    reg_read(REG_EVENT_DISCARDED, event_discarded);
    $display("INFO accounting: %0d accepted, %0d checked, %0d passed over by the consumer, %0d dropped by the event unit",
             accepted, checked, consumer_discarded, event_discarded);
    if (longint'(checked) + longint'(consumer_discarded) + longint'(event_discarded) != accepted)
      fail($sformatf("%0d completions accepted, %0d checked + %0d + %0d discarded", accepted, checked,
                     consumer_discarded, event_discarded));
    if (consumer_discarded != 32'(consumer_expected) || event_discarded != 32'(event_expected))
      fail($sformatf("CONSUMER_DISCARDED %0d and EVENT_DISCARDED %0d, expected %0d and %0d", consumer_discarded,
                     event_discarded, consumer_expected, event_expected));
  endtask

  task automatic expect_events_written(input int expected, input string when);
    logic [31:0] value;
    reg_read(REG_EVENT_STATUS, value);
    if (int'(value[15:0]) != expected)
      fail($sformatf("%0d events written %s, expected %0d", value[15:0], when, expected));
  endtask

  // Each queue is configured afresh in one of the states a queue can be in: armed and idle,
  // disarmed with an event pending, with entries staged, and in the error state after a full
  // ring. The consumer is stalled meanwhile, so the first events of the pending and ring-full
  // queues wait in the EQ, written under the old configuration. The configure must disarm
  // each queue and drop its pending event, the staged queue's configure writes a final event
  // for its five unsignaled completions, and the consumer must pass over the three old events
  // and then read back the new rings without an error. Every accepted completion is then
  // checked or counted as discarded by the consumer or the event unit. +plant_idle_queues leaves out the
  // traffic that sets up the pending, staged and ring-full states, which the checks of those
  // states must catch.
  task automatic scenario_consumer_reconfigure();
    int armed_cq = 101;
    int pending_cq = 358;
    int staged_cq = 615;
    int full_cq = 872;
    int cqs [$] = '{101, 358, 615, 872};
    int written;
    logic [31:0] value;
    consumer_start();
    reg_write(REG_CONSUMER_BACKOFF, 0);
    configure_eq(0, 4);
    configure_cq(armed_cq, 5, 0, 4);
    configure_cq(pending_cq, 5, 1, 4);
    configure_cq(staged_cq, 5, 0, 200);
    reference.consumer_live = 0;
    configure_cq(full_cq, 3, 1, 4);
    reference.consumer_live = 1;

    // armed: read back, and armed again by the consumer's doorbells
    for (int n = 0; n < 16; n++) send(armed_cq, random_key());
    consumer_wait(16);
    #3_000_000;
    reg_read(REG_EVENT_STATUS, value);
    written = int'(value[15:0]);

    // stalled: one event written and one pending, four lines written and a run staged, and
    // a full ring with its ring-full event pending
    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN | CONSUMER_STALL);
    if (!$test$plusargs("plant_idle_queues")) begin
      for (int n = 0; n < 8; n++) send(pending_cq, random_key());
      for (int n = 0; n < 5; n++) send(staged_cq, random_key());
      for (int n = 0; n < 12; n++) send(full_cq, random_key());
    end
    wait_drain();
    reg_read(REG_SLICE_STATUS + 16'(staged_cq / 256), value);
    if (value[14:8] != 1) fail($sformatf("%0d runs open in the slice of cq %0d, expected 1", value[14:8], staged_cq));
    reg_read(REG_SLICE_RING_FULL + 16'(full_cq / 256), value);
    if (value != 1) fail($sformatf("cq %0d: %0d ring-full errors before the configure, expected 1", full_cq, value));
    expect_events_written(written + 2, "with the consumer stalled");
    written += 2;

    phase = "configures";
    configure_cq(armed_cq, 4, 1, 4, 0, 0);
    configure_cq(pending_cq, 4, 0, 4, 0, 0);
    configure_cq(staged_cq, 4, 1, 4, 0, 0);
    configure_cq(full_cq, 3, 0, 4, 0, 0);
    #2_000_000;

    // the staged queue was armed, so its final event is written
    written += 1;

    // arms find no event of the old rings to write
    doorbell(pending_cq, 0, 1);
    doorbell(full_cq, 0, 1);
    #3_000_000;
    expect_events_written(written, "after arming the reconfigured pending and ring-full queues");

    // an event due in every queue is written only where the host has armed it since
    foreach (cqs[i]) for (int n = 0; n < 4; n++) send(cqs[i], random_key());
    wait_drain();
    expect_events_written(written + 2, "with two of the four reconfigured queues armed");
    doorbell(armed_cq, 0, 1);
    doorbell(staged_cq, 0, 1);
    #3_000_000;
    expect_events_written(written + 4, "after arming all four");

    phase = "read-back after the configures";
    reg_write(REG_CONSUMER_CONTROL, CONSUMER_RUN);
    for (int n = 0; n < 160; n++) begin
      send(cqs[n % 4], random_key());
      #1_000_000;
    end
    pad_to_events(cqs);
    consumer_wait_queues(cqs, 1000);
    consumer_check_queues(cqs);
    reg_read(REG_CONSUMER_EVENT_OTHER, value);
    $display("INFO consumer: %0d events passed over as disabled or of an earlier configuration, %0d ring-full events",
             value[31:16], value[15:0]);
    if (value[31:16] != 3) fail($sformatf("%0d events passed over, expected the 3 written before the configures", value[31:16]));
    if (value[15:0] != 0) fail($sformatf("%0d ring-full events reached the consumer", value[15:0]));
    // passed over: the first events of the pending and ring-full queues (4 each) and the final
    // event of the staged queue (5). dropped: the pending events of those two queues, 4 each,
    // since the ring-full event reports no completion.
    consumer_accounting(13, 8);
    consumer_summary();
  endtask

  // Eight queues with rings of 8 lines share EQ 1, which has been idle long enough to reach
  // the top backoff level of the consumer's reset settings. A link-rate burst of four full
  // entries per queue starts right behind a poll of EQ 1 and is followed by one completion
  // per queue every 4 us. No ring may fill. +plant_no_poll disables the consumer, so that
  // the wait for the poll of EQ 1 must fail.
  task automatic scenario_consumer_idle_burst();
    int cqs [$];
    int polled;
    longint idle_ps;
    logic [31:0] value;
    consumer_start();
    configure_eq(0, 4);
    configure_eq(1, 4);
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 2; i++) begin
        configure_cq(256 * slice + 40 + i, 3, i, 2, 1);
        cqs.push_back(256 * slice + 40 + i);
      end

    phase = "idle EQ";
    idle_ps = $time;
    if ($test$plusargs("plant_no_poll")) reg_write(REG_CONSUMER_CONTROL, 0);
    #120_000_000;
    polled = 0;
`ifndef GATE_NETLIST
    for (int waited = 0; waited < 10_000 && polled == 0; waited++) begin
      @(posedge dut.clk_engine);
      if (dut.core.consumer.poll.allocate && dut.core.consumer.poll.visit_eq == 6'd1) polled = 1;
    end
    if (polled == 0) fail("EQ 1 not polled within 200 us after 120 us idle");
`endif
    $display("INFO EQ 1 polled %0.1f us after its queues were configured", real'($time - idle_ps) / 1.0e6);

    phase = "burst";
    for (int round = 0; round < 4; round++) foreach (cqs[i]) send(cqs[i], random_key());
    for (int round = 0; round < 12; round++)
      foreach (cqs[i]) begin
        send(cqs[i], random_key());
        #500_000;
      end
    pad_to_events(cqs);
    wait_drain();
    for (int slice = 0; slice < 4; slice++) begin
      reg_read(REG_SLICE_RING_FULL + 16'(slice), value);
      if (value != 0) fail($sformatf("slice %0d: %0d rings of 8 lines filled behind the burst", slice, value));
    end
    consumer_wait_queues(cqs, 500);
    consumer_check_queues(cqs);
    consumer_summary();
  endtask

  task automatic dispatch_consumer(input string name, inout bit found);
    found = 1;
    case (name)
      "consumer_readback":      scenario_consumer_readback();
      "consumer_ring_fill":     scenario_consumer_ring_fill();
      "consumer_corruption":    scenario_consumer_corruption();
      "consumer_reset_engine":  scenario_consumer_reset_engine();
      "consumer_reset_memory":  scenario_consumer_reset_memory();
      "consumer_reset_links":   scenario_consumer_reset_links();
      "consumer_reset_bridge":  scenario_consumer_reset_bridge();
      "consumer_reconfigure":   scenario_consumer_reconfigure();
      "consumer_idle_burst":    scenario_consumer_idle_burst();
      "rate_full_entries":      scenario_rate_full_entries();
      "rate_runs_of_eight":     scenario_rate_runs_of_eight();
      "rate_staging_burst":     scenario_rate_staging_burst();
      "rate_hot_queue":         scenario_rate_hot_queue();
      default: found = 0;
    endcase
  endtask
