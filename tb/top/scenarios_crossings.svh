  // register accesses taken and answered on the engine side of the register crossing
  int crossing_requests;
  int crossing_responses;
`ifndef GATE_NETLIST
  always @(posedge dut.clk_engine) begin
    if (dut.reg_request_valid) crossing_requests++;
    if (dut.reg_response_valid) crossing_responses++;
  end
`endif

  task automatic crossing_wait_ns(input int low, input int high);
    #(longint'(random_range(low, high)) * 1000);
  endtask

  // An engine reset starts the 1,024-cycle arm state sweep, and an arm written after it
  // waits there. A configure of the same queue then waits in the engine for the arm, and
  // usb_clk stops while it waits, so that the bridge domain is reset and the configure's
  // response is discarded. The first access after PLL 2 locks again must wait for the
  // configure and be made with its own response.
  task automatic scenario_crossing_bridge_reset_waiting();
    int cqs [3] = '{70, 326, 838};
    int last_cq;
    foreach (cqs[attempt]) begin
      int cq = cqs[attempt];
      int base, status, id_status, read_status, outstanding;
      logic [31:0] value, moderation;
      logic [31:0] stream [$];
      logic [31:0] result [$];
      longint last_word_ps, stop_ps, locked_ps, sent_ps, answered_ps;

      // engine reset and the arm behind it
      reset_seen[0] = 0;
      reset_seen[2] = 0;
      host_write_ok(REG_CONTROL, 32'h1, "CONTROL engine reset");
      #1_000_000;
      host_write_ok(REG_CONTROL, 0, "CONTROL engine release");
      reference.engine_reset();
      check_counters = 0;
      for (int poll = 0; poll < 40; poll++) begin
        host_read(REG_ID, value, status);
        if (status == 0) break;
        if (poll == 39) fail($sformatf("attempt %0d: ID still refused after the engine reset", attempt));
      end
      host_write_ok(REG_CQ_DOORBELL, 32'h8000_0000 | 32'(cq), "arm in the arm state sweep");

      // the staged fields and the configure in one command, whose response is never read
      base = allocate_ring(3);
      stream = '{{4'h1, 4'h7, 8'd4}, REG_CQ_CONFIG_BASE, 32'(base & 16'hffff), 32'(base >> 16), 32'd3, 32'd0, 32'd1,
                 32'd0, 32'(cq), 32'h8000};
      outstanding = crossing_requests - crossing_responses;
      host_call(HOST_DO_STREAM, '{0}, stream, result, status);
      while (host.to_device.size() != 0) @(posedge usb_clk_host);
      last_word_ps = $time;

      // usb_clk stopped while the configure waits in the engine
      crossing_wait_ns(1500, 2500);
      usb_clock_stopped = 1;
      stop_ps = $time;
`ifndef GATE_NETLIST
      if (crossing_requests - crossing_responses - outstanding != 1)
        fail($sformatf("attempt %0d: %0d register accesses waiting in the engine when usb_clk stopped, expected the configure alone",
                       attempt, crossing_requests - crossing_responses - outstanding));
`endif
      crossing_wait_ns(2000, 4000);
      if (led[1] !== 1'b0) fail($sformatf("attempt %0d: PLL 2 still locked with usb_clk stopped", attempt));
      usb_clock_stopped = 0;
      while (led[1] !== 1'b1 && $time - stop_ps < 20_000_000) @(posedge usb_clk_host);
      locked_ps = $time;
      if (led[1] !== 1'b1) fail($sformatf("attempt %0d: PLL 2 not locked 20 us after usb_clk stopped", attempt));

      // the first write after the lock, answered once the configure has completed
      host.timeout_ns = 60_000;
      sent_ps = $time;
      host_write(REG_CQ_CONFIG_MODERATION, 32'h89b4, status);
      answered_ps = $time;
      host.timeout_ns = 20_000;
      host_read(REG_ID, value, id_status);
      host_read(REG_CQ_CONFIG_MODERATION, moderation, read_status);
      $display("INFO attempt %0d: cq %0d, usb_clk stopped %0.2f us after the configure, PLL 2 locked %0.2f us later, write answered %0.2f us after it was sent",
               attempt, cq, real'(stop_ps - last_word_ps) / 1.0e6, real'(locked_ps - stop_ps) / 1.0e6,
               real'(answered_ps - sent_ps) / 1.0e6);
      if (status != 0)
        fail($sformatf("attempt %0d: write of CQ_CONFIG_MODERATION after the bridge reset answered status %0d, expected 0",
                       attempt, status));
      if (answered_ps - sent_ps < 2_000_000)
        fail($sformatf("attempt %0d: write answered %0.2f us after it was sent, so the configure had completed before it",
                       attempt, real'(answered_ps - sent_ps) / 1.0e6));
      if (id_status != 0 || value != ID_VALUE)
        fail($sformatf("attempt %0d: ID reads %08h with status %0d after the write, expected %08h with status 0", attempt,
                       value, id_status, ID_VALUE));
      if (read_status != 0 || moderation != 32'h89b4)
        fail($sformatf("attempt %0d: CQ_CONFIG_MODERATION reads %08h with status %0d after its write of 000089b4 behind the configure, expected 000089b4",
                       attempt, moderation, read_status));
      if (!reset_seen[0]) fail($sformatf("attempt %0d: engine reset never asserted", attempt));
      if (!reset_seen[2]) fail($sformatf("attempt %0d: bridge reset never asserted", attempt));

      // the configure still takes effect, with the arm that waited for it decided first
      void'(reference.configure_cq(cq, base, 3, 0, 1, 0, 0));
      stimulus.start_queue(cq, 0);
      last_cq = cq;
    end

    // completions to the last queue are written to the ring of its lost configure
    configure_eq(0, 4);
    for (int n = 0; n < 3; n++) send(last_cq, random_key());
    wait_drain();
    used_cqs = '{last_cq};
  endtask

  // SDRAM ready bits set again after a memory reset
  task automatic crossing_wait_ready(input string what);
    logic [31:0] value;
    int status;
    for (int waited = 0; waited <= 400; waited += 5) begin
      host_read(REG_STATUS, value, status);
      if (status == 0 && value[4:3] == 2'b11) return;
      #5_000_000;
    end
    fail($sformatf("%s: STATUS %08h 400 us after the memory reset, expected bits 4:3 = 11", what, value));
  endtask

  // One reset of the bridge side of the trace, with the entry at pointer stored with one bit
  // flipped, so that each trace read of it counts one correction. The pointer is set to -1
  // when the count does not come up, which ends the attempts.
  task automatic crossing_trace_reset(inout int pointer, input int attempt, inout int failures);
    logic [31:0] words [$];
    logic [31:0] value;
    int status;
    host_trace(pointer, 1, words);
    if (words.size() != 5 || !words[4][14] || words[4][13:0] != 14'(pointer)) begin
      fail($sformatf("trace reset %0d: read of entry %0d returned %p, expected five words with the corrected flag",
                     attempt, pointer, words));
      pointer = -1;
      return;
    end
    crossing_wait_ns(1000, 3000);
    host_read(REG_ECC_SINGLE, value, status);
    if (value != 1) begin
      fail($sformatf("trace reset %0d: ECC_SINGLE %0d after one corrected trace entry, expected 1", attempt, value));
      pointer = -1;
      return;
    end
    crossing_wait_ns(0, 300);
    host_write_ok(REG_CONTROL, 32'h10, "CONTROL trace reset");
    crossing_wait_ns(1000, 5000);
    host_read(REG_ECC_SINGLE, value, status);
    if (status != 0 || value != 0) begin
      if (failures < 4)
        fail($sformatf("trace reset %0d: ECC_SINGLE reads %0d with status %0d while CONTROL bit 4 holds the bridge side of the trace in reset, expected 0",
                       attempt, value, status));
      failures++;
    end
    host_write_ok(REG_CONTROL, 0, "CONTROL trace release");
    #1_000_000;
  endtask

  // STATUS bits 4:3 and LEDs 3 and 4 through memory resets, and the trace's correction count
  // in ECC_SINGLE through resets of the bridge side of the trace, made while the SDRAMs run
  // their power-up after each memory reset. Both cross to the engine clock in a cell whose
  // source side is the domain in reset, and each reset falls at a random phase of that
  // cell's handshake. +crossing_memory_resets sets the number of memory resets.
  task automatic scenario_crossing_status_memory_reset();
    int memory_resets = 5;
    int memory_failures = 0;
    int trace_resets = 0;
    int trace_failures = 0;
    int pointer = -1;
    logic [31:0] value;
    int status;

    void'($value$plusargs("crossing_memory_resets=%d", memory_resets));

    // one trace entry captured and stored with a single-bit error
`ifdef GATE_NETLIST
    fail("the trace correction check plants an error in the trace memory of the RTL hierarchy");
`else
    trace_start(32'h20, 0, 0, 0);
    for (int i = 0; i < 4; i++) host_write_ok(REG_CQ_DOORBELL, 32'(900 + i), "doorbell");
    host_write_ok(HOST_TRACE_CONTROL, 0, "TRACE_CONTROL stop");
    host_read(HOST_TRACE_STATUS, value, status);
    if (status != 0 || value[27:14] == 0) begin
      fail($sformatf("TRACE_STATUS %08h with status %0d after four doorbells, expected entries", value, status));
    end else begin
      int index;
      pointer = (int'(value[13:0]) - 1) & 16'h3fff;
      index = pointer & 16'h1fff;
      // bit 0 of the entry, in the first 9-bit block RAM of its bank, two words to a row
      case (index >> 11)
        0: dut.trace.g_bank[0].memory.g_block.g_block_ram[0].memory.rows[(index & 16'h7ff) >> 1][9 * (index & 1)] ^= 1'b1;
        1: dut.trace.g_bank[1].memory.g_block.g_block_ram[0].memory.rows[(index & 16'h7ff) >> 1][9 * (index & 1)] ^= 1'b1;
        2: dut.trace.g_bank[2].memory.g_block.g_block_ram[0].memory.rows[(index & 16'h7ff) >> 1][9 * (index & 1)] ^= 1'b1;
        default: dut.trace.g_bank[3].memory.g_block.g_block_ram[0].memory.rows[(index & 16'h7ff) >> 1][9 * (index & 1)] ^= 1'b1;
      endcase
    end
`endif

    for (int attempt = 0; attempt < memory_resets; attempt++) begin
      int wait_us, lit;
      logic [1:0] leds;
      longint release_ps;

      // memory reset from ready SDRAMs, read 2 to 40 us into it
      crossing_wait_ready($sformatf("memory reset %0d", attempt));
      crossing_wait_ns(0, 1000);
      host_write_ok(REG_CONTROL, 32'h2, "CONTROL memory reset");
      wait_us = random_range(2, 40);
      lit = 0;
      for (int us = 1; us <= wait_us; us++) begin
        #1_000_000;
        if (us >= 2 && led[4:3] != 2'b00) lit++;
      end
      leds = led[4:3];
      host_read(REG_STATUS, value, status);
      if (status != 0 || value[4:3] != 2'b00 || leds != 2'b00 || lit != 0) begin
        if (memory_failures < 4 && (status != 0 || value[4:3] != 2'b00))
          fail($sformatf("memory reset %0d: STATUS %08h with status %0d %0d us after CONTROL = 2, expected bits 4:3 = 0",
                         attempt, value, status, wait_us));
        if (memory_failures < 4 && (leds != 2'b00 || lit != 0))
          fail($sformatf("memory reset %0d: LEDs 4:3 %b at that read and lit at %0d of %0d samples from 2 us on, expected dark",
                         attempt, leds, lit, wait_us - 1));
        memory_failures++;
      end
      host_write_ok(REG_CONTROL, 0, "CONTROL memory release");
      release_ps = $time;

      // trace resets during the 200 us power-up
      while (pointer >= 0 && $time - release_ps < 180_000_000) begin
        crossing_trace_reset(pointer, trace_resets, trace_failures);
        trace_resets++;
      end
    end
    crossing_wait_ready("last memory reset");
    $display("INFO %0d of %0d memory resets kept the SDRAM ready bits, %0d of %0d trace resets kept the correction count",
             memory_failures, memory_resets, trace_failures, trace_resets);
  endtask

  // LED 7 with the stretch of this build, four commands one after the other
  task automatic scenario_led_command_activity();
`ifdef GATE_NETLIST
    fail("the netlist keeps the 84 ms LED stretch, which this scenario cannot wait for");
`else
    longint stretch_ps = (longint'(1) << dut.LED_STRETCH_LOG2) * 20_000;
    longint spacing_ps = 62_000_000;
    logic [31:0] value;
    int status;

    if (3 * stretch_ps > spacing_ps)
      fail($sformatf("LED stretch of %0d engine cycles, this scenario needs at most 1,024", 1 << dut.LED_STRETCH_LOG2));
    #(spacing_ps);
    if (led[7] !== 1'b0) fail($sformatf("LED 7 lit 62 us after the last header of bring-up, expected dark"));

    for (int command = 1; command <= 4; command++) begin
      longint start_ps = $time;
      case (command)
        1: host_read(REG_ID, value, status);
        2: host_write(REG_CQ_CONFIG_BASE, 32'h40, status);
        3: host_read(REG_CQ_CONFIG_BASE, value, status);
        default: host_write(REG_CQ_CONFIG_BASE, 0, status);
      endcase
      if (status != 0) fail($sformatf("command %0d answered status %0d", command, status));
      if ($time - start_ps < 1_000_000) #(1_000_000 - ($time - start_ps));
      if (led[7] !== 1'b1)
        fail($sformatf("command %0d: LED 7 dark %0.2f us after its header, expected lit for %0.2f us", command,
                       real'($time - start_ps) / 1.0e6, real'(stretch_ps) / 1.0e6));
      #(start_ps + stretch_ps + 2_000_000 - $time);
      if (led[7] !== 1'b0)
        fail($sformatf("command %0d: LED 7 lit %0.2f us after its header, expected dark after the stretch of %0.2f us",
                       command, real'($time - start_ps) / 1.0e6, real'(stretch_ps) / 1.0e6));
      #(start_ps + spacing_ps - $time);
      if (led[7] !== 1'b0)
        fail($sformatf("command %0d: LED 7 lit 62 us after its header, the last one, expected dark", command));
    end
`endif
  endtask

  // each scenario in a process of its own
  string crossing_scenario;
  event  crossing_start;
  bit    crossing_done;

  task automatic dispatch_crossings(input string name, inout bit found);
    found = 0;
    case (name)
      "crossing_bridge_reset_waiting",
      "crossing_status_memory_reset",
      "led_command_activity": found = 1;
      default: ;
    endcase
    if (found) begin
      crossing_scenario = name;
      ->crossing_start;
      while (!crossing_done) @(posedge usb_clk_host);
    end
  endtask

  initial begin
    @(crossing_start);
    if (crossing_scenario == "crossing_bridge_reset_waiting") begin
      scenario_crossing_bridge_reset_waiting();
      crossing_done = 1;
    end
  end

  initial begin
    @(crossing_start);
    if (crossing_scenario == "crossing_status_memory_reset") begin
      scenario_crossing_status_memory_reset();
      crossing_done = 1;
    end
  end

  initial begin
    @(crossing_start);
    if (crossing_scenario == "led_command_activity") begin
      scenario_led_command_activity();
      crossing_done = 1;
    end
  end
