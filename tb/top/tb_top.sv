`timescale 1ps/1ps

module tb_top;
  import cqe_pkg::*;
  import cqe_tb_sdram_pkg::*;
  import cqe_tb_ref_pkg::*;

  // register map
  localparam logic [15:0] REG_ID                = 16'h0000;
  localparam logic [15:0] REG_CONTROL           = 16'h0001;
  localparam logic [15:0] REG_STATUS            = 16'h0002;
  localparam logic [15:0] REG_LINK_COMMITTED    = 16'h0004;
  localparam logic [15:0] REG_LINK_ERRORS       = 16'h0005;
  localparam logic [15:0] REG_LINK_RETRAINS     = 16'h0006;
  localparam logic [15:0] REG_LINK_REPLAYS      = 16'h0007;
  localparam logic [15:0] REG_CQ_DOORBELL       = 16'h0010;
  localparam logic [15:0] REG_CQ_CONFIG_BASE    = 16'h0020;
  localparam logic [15:0] REG_CQ_CONFIG_RING    = 16'h0021;
  localparam logic [15:0] REG_CQ_CONFIG_MODERATION = 16'h0022;
  localparam logic [15:0] REG_CQ_CONFIG_COMMAND = 16'h0023;
  localparam logic [15:0] REG_EQ_CONFIG_BASE    = 16'h0030;
  localparam logic [15:0] REG_EQ_CONFIG_RING    = 16'h0031;
  localparam logic [15:0] REG_EQ_CONFIG_COMMAND = 16'h0032;
  localparam logic [15:0] REG_SLICE_STATUS      = 16'h0040;
  localparam logic [15:0] REG_SLICE_RING_FULL   = 16'h0044;
  localparam logic [15:0] REG_EVENT_STATUS      = 16'h0050;
  localparam logic [15:0] REG_EVENT_DISCARDED   = 16'h0051;
  localparam logic [15:0] REG_ECC_SINGLE        = 16'h0060;
  localparam logic [15:0] REG_ECC_DOUBLE        = 16'h0061;

  localparam logic [31:0] ID_VALUE = 32'h4351_4531;
  localparam int LEFT = 0;
  localparam int RIGHT = 1;

  // board
  logic clk_osc = 0;
  logic reset_button_n = 0;
  int   osc_period_ps = 40002;
  wire [7:0] led;

  wire       link_left_clk;
  wire [9:0] link_left_data;
  wire       link_right_clk;
  wire [9:0] link_right_data;
  wire       return_clk;
  wire [1:0] return_data;

  wire        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  wire [1:0]  sdram_a_ba;
  wire [12:0] sdram_a_addr;
  wire [3:0]  sdram_a_dqm;
  wire [31:0] sdram_a_dq;
  wire        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  wire [1:0]  sdram_b_ba;
  wire [12:0] sdram_b_addr;
  wire [3:0]  sdram_b_dqm;
  wire [31:0] sdram_b_dq;

  wire        usb_clk_host;
  wire        usb_clk;
  wire [15:0] usb_data;
  wire [1:0]  usb_be;
  wire        usb_txe_n, usb_rxf_n, usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_wakeup_n;
  logic       usb_clock_stopped = 0;

  // the bridge reset test stops the clock on its way into the device only
  wire usb_clk_pin;

  assign usb_clk_pin = usb_clk_host & !usb_clock_stopped;

  // PLL 2 puts clk_bridge BRIDGE_PHASE_STEPS VCO periods (1,667 ps) after its reference
  localparam int BRIDGE_PHASE_STEPS = 4;

  cqe_tb_bridge_clock #(.PLL_PHASE_PS(BRIDGE_PHASE_STEPS * 10000 / 6)) bridge_clock (
    .usb_clk (usb_clk_pin),
    .pll_clk (usb_clk)
  );

`ifndef GATE_NETLIST
  initial begin
    if (dut.BRIDGE_PHASE_STEPS != BRIDGE_PHASE_STEPS)
      $fatal(1, "testbench assumes %0d bridge phase steps, the design has %0d", BRIDGE_PHASE_STEPS,
             dut.BRIDGE_PHASE_STEPS);
  end

  // clk_bridge edges against the FIFO chip's clock while PLL 2 is locked
  realtime usb_edge_ps = 0;
  int bridge_offset_errors = 0;

  always @(posedge usb_clk_host) usb_edge_ps = $realtime;

  always @(posedge dut.clk_bridge) begin
    if (dut.pll_bridge_lock && !usb_clock_stopped) begin
      realtime measured;
      realtime expected;
      measured = $realtime - usb_edge_ps;
      expected = real'(((bridge_clock.offset_ps % 10000) + 10000) % 10000);
      if (measured - expected > 2.0 && measured - expected < 9998.0
          || expected - measured > 2.0 && expected - measured < 9998.0) begin
        bridge_offset_errors++;
        if (bridge_offset_errors == 1)
          $display("INFO clk_bridge %0.0f ps after usb_clk, the testbench sets %0.0f ps", measured, expected);
      end
    end
  end
`endif

  always begin
    #(osc_period_ps / 2) clk_osc = 1;
    #(osc_period_ps - osc_period_ps / 2) clk_osc = 0;
  end

  // LEDs 5 to 7 stretch over 1,024 engine cycles (20.5 us) in place of 84 ms, so that a scenario can
  // see them go dark. The netlist keeps its 84 ms.
  cqe_top
`ifndef GATE_NETLIST
    #(.LED_STRETCH_LOG2(10))
`endif
    dut (
    .clk_osc         (clk_osc),
    .reset_button_n  (reset_button_n),
    .led             (led),
    .link_left_clk   (link_left_clk),
    .link_left_data  (link_left_data),
    .link_right_clk  (link_right_clk),
    .link_right_data (link_right_data),
    .return_clk      (return_clk),
    .return_data     (return_data),
    .sdram_a_clk     (sdram_a_clk),
    .sdram_a_cke     (sdram_a_cke),
    .sdram_a_cs_n    (sdram_a_cs_n),
    .sdram_a_ras_n   (sdram_a_ras_n),
    .sdram_a_cas_n   (sdram_a_cas_n),
    .sdram_a_we_n    (sdram_a_we_n),
    .sdram_a_ba      (sdram_a_ba),
    .sdram_a_addr    (sdram_a_addr),
    .sdram_a_dqm     (sdram_a_dqm),
    .sdram_a_dq      (sdram_a_dq),
    .sdram_b_clk     (sdram_b_clk),
    .sdram_b_cke     (sdram_b_cke),
    .sdram_b_cs_n    (sdram_b_cs_n),
    .sdram_b_ras_n   (sdram_b_ras_n),
    .sdram_b_cas_n   (sdram_b_cas_n),
    .sdram_b_we_n    (sdram_b_we_n),
    .sdram_b_ba      (sdram_b_ba),
    .sdram_b_addr    (sdram_b_addr),
    .sdram_b_dqm     (sdram_b_dqm),
    .sdram_b_dq      (sdram_b_dq),
    .usb_clk         (usb_clk),
    .usb_data        (usb_data),
    .usb_be          (usb_be),
    .usb_txe_n       (usb_txe_n),
    .usb_rxf_n       (usb_rxf_n),
    .usb_wr_n        (usb_wr_n),
    .usb_rd_n        (usb_rd_n),
    .usb_oe_n        (usb_oe_n),
    .usb_reset_n     (usb_reset_n),
    .usb_wakeup_n    (usb_wakeup_n)
  );

  cqe_tb_stimulus stimulus (
    .link_left_clk   (link_left_clk),
    .link_left_data  (link_left_data),
    .link_right_clk  (link_right_clk),
    .link_right_data (link_right_data),
    .return_clk      (return_clk),
    .return_data     (return_data)
  );

  cqe_tb_bridge_host host (
    .usb_clk      (usb_clk_host),
    .usb_data     (usb_data),
    .usb_be       (usb_be),
    .usb_txe_n    (usb_txe_n),
    .usb_rxf_n    (usb_rxf_n),
    .usb_wr_n     (usb_wr_n),
    .usb_rd_n     (usb_rd_n),
    .usb_oe_n     (usb_oe_n),
    .usb_reset_n  (usb_reset_n),
    .usb_wakeup_n (usb_wakeup_n)
  );

  cqe_tb_sdram #(.CHIP(0), .NAME("sdram_a")) sdram_a (
    .clk   (sdram_a_clk),
    .cke   (sdram_a_cke),
    .cs_n  (sdram_a_cs_n),
    .ras_n (sdram_a_ras_n),
    .cas_n (sdram_a_cas_n),
    .we_n  (sdram_a_we_n),
    .ba    (sdram_a_ba),
    .addr  (sdram_a_addr),
    .dqm   (sdram_a_dqm),
    .dq    (sdram_a_dq)
  );

  cqe_tb_sdram #(.CHIP(1), .NAME("sdram_b")) sdram_b (
    .clk   (sdram_b_clk),
    .cke   (sdram_b_cke),
    .cs_n  (sdram_b_cs_n),
    .ras_n (sdram_b_ras_n),
    .cas_n (sdram_b_cas_n),
    .we_n  (sdram_b_we_n),
    .ba    (sdram_b_ba),
    .addr  (sdram_b_addr),
    .dqm   (sdram_b_dqm),
    .dq    (sdram_b_dq)
  );

  // harness state
  string           scenario = "smoke";
  string           scenario_base = "smoke";

  // A scenario name that ends in _fifo_early or _fifo_late runs with the FIFO chip's outputs
  // at that end of their window, 1.0 or 7.0 ns after usb_clk.
  localparam string FIFO_ENDINGS[2] = '{"_fifo_early", "_fifo_late"};
  localparam int FIFO_OUTPUT_DELAYS[2] = '{1000, 7000};
  int              failures;
  cqe_tb_reference reference;
  int              records_sent;
  longint          random_state = 64'h2545_f491_4f6c_dd1d;
  int              next_ring_line = 'h400;
  int              next_eq_line = 'h10_0000;
  int              used_cqs [$];
  bit              credit_stall_seen;
  bit              check_counters = 1;
  bit              consumer_checks;
  int              scale = 1;
  int              host_errors_at_start;
  string           phase = "bring-up";
  longint          first_send_ps = -1;
  int              ecc_single_expected;
  int              ecc_double_expected;
  bit              layouts_uniform = $test$plusargs("break=layouts_uniform");
  // staging buffers that a scenario expects a slice never to get back
  int              buffers_lost [4];

  // resets seen since the scenario cleared them, taken as seen on the netlist, which keeps no reset names
  bit reset_seen [3];
`ifdef GATE_NETLIST
  initial reset_seen = '{1, 1, 1};
`else
  bit trace_resets = $test$plusargs("trace_resets");
  always @(dut.rst_engine_n) if (trace_resets) $display("%0t engine reset %b", $time, dut.rst_engine_n);
  always @(dut.rst_mem_n) if (trace_resets) $display("%0t memory reset %b", $time, dut.rst_mem_n);
  always @(posedge dut.reg_request_valid) if (trace_resets) $display("%0t register request", $time);
  always @(negedge dut.rst_engine_n) reset_seen[0] = 1;
  always @(negedge dut.rst_mem_n) reset_seen[1] = 1;
  always @(negedge dut.rst_bridge_n) reset_seen[2] = 1;
`endif

  function automatic void fail(input string text);
    $display("FAIL %s: %s", scenario, text);
    failures++;
  endfunction

  function automatic int unsigned random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random() % (high - low + 1));
  endfunction

  // credits run out when the stimulus has sent up to the limit and still holds records
  always begin
    #100000;
    if (stimulus.running && stimulus.records_sent >= stimulus.limit &&
        longint'(stimulus.records_queued) > stimulus.records_sent)
      credit_stall_seen = 1;
  end

  // Register accesses are carried out one after the other by a single process. Verilator
  // inlines every task at each of its call sites, and with the host model's tasks inlined
  // there the scenario block grows past what the C++ compiler builds in reasonable time.
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_RELEASE = 2;

  typedef struct {
    int          kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] control;
    int          spacers;
    logic [3:0]  op;
  } access_t;

  access_t     access_queue [$];
  int          accesses_issued;
  int          accesses_done;
  logic [31:0] access_values [int];
  int          access_statuses [int];

  initial forever begin
    access_t access;
    logic [31:0] value;
    int status;
    while (accesses_done == accesses_issued) @(posedge usb_clk_host);
    access = access_queue.pop_front();
    value = 0;
    case (access.kind)
      ACCESS_WRITE: host.write_register(access.address, access.data, status);
      ACCESS_READ: host.read_register(access.address, value, status);
      default: release_and_access_now(access.control, access.spacers, access.op, access.address, access.data,
                                      status, value);
    endcase
    access_values[accesses_done] = value;
    access_statuses[accesses_done] = status;
    accesses_done++;
  end

  task automatic register_access(input access_t access, output logic [31:0] value, output int status);
    int number;
    number = accesses_issued;
    access_queue.push_back(access);
    accesses_issued++;
    while (accesses_done <= number) @(posedge usb_clk_host);
    value = access_values[number];
    status = access_statuses[number];
    access_values.delete(number);
    access_statuses.delete(number);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    int status;
    logic [31:0] value;
    register_access('{kind: ACCESS_WRITE, address: address, data: data, control: 0, spacers: 0, op: 0}, value, status);
    if (status != 0) fail($sformatf("register write %04h = %08h returned status %0d", address, data, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int status;
    register_access('{kind: ACCESS_READ, address: address, data: 0, control: 0, spacers: 0, op: 0}, data, status);
    if (status != 0) fail($sformatf("register read %04h returned status %0d", address, status));
  endtask

  // bring-up
  task automatic bring_up();
    logic [31:0] value;
    int polls;
    reset_button_n = 0;
    #2_000_000;
    reset_button_n = 1;

    // The USB strobes are undefined until the bridge clock first runs, because the
    // simulation starts every flop at 0 and no reset edge is seen before that clock.
    host_errors_at_start = host.protocol_errors;
    polls = 0;
    forever begin
      int status;
      #20_000_000;
      host.read_register(REG_STATUS, value, status);
      if (status == 0 && value[0] && value[1] && value[2] && value[4:3] == 2'b11 && stimulus.running) break;
      polls++;
      if (polls > 40) begin
        fail($sformatf("not ready after %0d us, STATUS %08h status %0d", polls * 20, value, status));
        break;
      end
    end
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID %08h, expected %08h", value, ID_VALUE));
  endtask

  // queue setup
  function automatic int allocate_ring(input int log2_size);
    int size = 1 << log2_size;
    int base;
    base = (next_ring_line + size - 1) / size * size;
    next_ring_line = base + size;
    return base / 8;
  endfunction

  task automatic configure_eq(input int eq, input int log2_size);
    int base;
    base = next_eq_line;
    next_eq_line += 1 << log2_size;
    reg_write(REG_EQ_CONFIG_BASE, 32'(base));
    reg_write(REG_EQ_CONFIG_RING, 32'(log2_size) | 32'h100);
    reg_write(REG_EQ_CONFIG_COMMAND, 32'h8000_0000 | 32'(eq));
    reference.configure_eq(eq, base, log2_size);
  endtask

  task automatic configure_cq(input int cq, input int log2_size, input bit layout = 0,
                              input int moderation_count = 32, input int eq = 0, input bit arm = 1);
    int base;

    // a break of sim-check-breaks that leaves every queue in layout 0
    if (layouts_uniform && layout) begin
      $display("INFO break layouts_uniform applied at the configure of cq %0d", cq);
      layout = 0;
    end

    base = allocate_ring(log2_size);
    reg_write(REG_CQ_CONFIG_BASE, 32'(base));
    reg_write(REG_CQ_CONFIG_RING, 32'(log2_size) | (32'(layout) << 8) | (32'(eq) << 16));
    reg_write(REG_CQ_CONFIG_MODERATION, 32'(moderation_count));
    reg_write(REG_CQ_CONFIG_COMMAND, 32'h8000_0000 | 32'(cq));
    void'(reference.configure_cq(cq, base, log2_size, layout, moderation_count, 0, eq));
    stimulus.start_queue(cq, layout);
    used_cqs.push_back(cq);
    if (arm) doorbell(cq, 0, 1);
  endtask

  task automatic doorbell(input int cq, input int consumer, input bit arm);
    reg_write(REG_CQ_DOORBELL, 32'(cq) | (32'(consumer & 16'h1fff) << 16) | (32'(arm) << 31));
    reference.doorbell(cq, consumer, arm);
  endtask

  task automatic disable_cq(input int cq);
    reg_write(REG_CQ_CONFIG_COMMAND, 32'h4000_0000 | 32'(cq));
    reference.disable_cq(cq);
  endtask

  // traffic
  typedef struct packed {
    logic [1:0]  source;
    logic [7:0]  opcode;
    logic [7:0]  status;
    logic [23:0] flow;
  } key_t;

  function automatic key_t random_key();
    key_t key;
    key.source = 2'(random());
    key.opcode = 8'(random());
    key.status = 8'(random());
    key.flow = 24'(random());
    return key;
  endfunction

  task automatic send(input int cq, input key_t key);
    record_t r;
    r.cq = 10'(cq);
    r.source = key.source;
    r.opcode = key.opcode;
    r.status = key.status;
    r.flow = key.flow;
    r.byte_count = 24'(random());
    r.checksum = 16'(random());
    r.flow_hash = 16'(random());
    r.reserved = 4'(random());
    r = stimulus.numbered(r);
    if (first_send_ps < 0) first_send_ps = $time;
    stimulus.send_record(r);
    reference.completion(r);
    records_sent++;
  endtask

  task automatic send_run(input int cq, input int length, input key_t key);
    for (int i = 0; i < length; i++) send(cq, key);
  endtask

  // runs of random length to random queues of a list
  task automatic send_mixed(input int cqs [$], input int count, input int longest = 8);
    key_t keys [int];
    while (count > 0) begin
      int cq, length;
      cq = cqs[random_range(0, cqs.size() - 1)];
      length = random_range(1, longest);
      if (length > count) length = count;
      if (!keys.exists(cq) || random_range(0, 3) != 0) keys[cq] = random_key();
      send_run(cq, length, keys[cq]);
      count -= length;
    end
  endtask

  task automatic wait_acknowledged(input longint count, input int timeout_us = 2000);
    int waited = 0;
    phase = $sformatf("waiting for %0d acknowledgements", count);
    while (stimulus.acknowledged < count) begin
      #1_000_000;
      waited++;
      if (waited > timeout_us) begin
        fail($sformatf("only %0d of %0d records acknowledged after %0d us", stimulus.acknowledged, count, waited));
        return;
      end
    end
  endtask

  task automatic wait_drain(input int timeout_us = 3000);
    int waited = 0;
    int quiet = 0;
    int quiet_limit = 300;
    phase = "drain";
    while (stimulus.acknowledged < records_sent || stimulus.limit < longint'(records_sent) + 512) begin
      #1_000_000;
      waited++;
      if (waited > timeout_us) begin
        fail($sformatf("link not drained after %0d us: %0d sent, %0d acknowledged, limit %0d", waited,
                       records_sent, stimulus.acknowledged, stimulus.limit));
        return;
      end
    end
    while (quiet < 2) begin
      bit busy = 0;
      for (int slice = 0; slice < 4; slice++) begin
        logic [31:0] value;
        reg_read(REG_SLICE_STATUS + 16'(slice), value);
        if (int'(value[6:0]) + int'(value[14:8]) != NUM_BUFFERS - buffers_lost[slice]) busy = 1;
      end
      quiet = busy ? 0 : quiet + 1;
      #1_000_000;
      waited++;
      quiet_limit--;
      if (waited > timeout_us || quiet_limit < 0) begin
        fail("staging never drained");
        return;
      end
    end
    #3_000_000;
  endtask

  // checks
  function automatic logic [511:0] host_line(input int line_address);
    return line_chip(21'(line_address)) ? sdram_b.read_line(line_address >> 1) : sdram_a.read_line(line_address >> 1);
  endfunction

  // The consumer in the device owns the consumer indices and the arms once it runs.
  task automatic close_queues();
    foreach (used_cqs[i])
      if (reference.current.exists(used_cqs[i])) begin
        if (!consumer_checks) doorbell(used_cqs[i], reference.current[used_cqs[i]].consumer, 1);
        disable_cq(used_cqs[i]);
      end
  endtask

  // completion rate from the first record sent to the end of the drain, entries and events apart
  function automatic void report_rate();
    real microseconds;
    int lines;
    microseconds = real'($time - first_send_ps) / 1.0e6;
    lines = 0;
    foreach (reference.rings[i]) lines += reference.rings[i].lines.size();
    $display("RATE %s: %0d completions in %0.1f us, %0.2f M/s, entries %0.1f MB/s, events %0.1f MB/s",
             scenario, records_sent, microseconds, records_sent / microseconds, lines * 64.0 / microseconds,
             reference.event_count() * 64.0 / microseconds);
  endfunction

  // ring contents alone, for the checks between bursts
  task automatic check_ring_contents();
    int addresses [$];
    logic [511:0] image [int];
    reference.needed_lines(addresses);
    foreach (addresses[i]) image[addresses[i]] = host_line(addresses[i]);
    reference.check_rings(image);
  endtask

  task automatic check_all();
    int addresses [$];
    logic [511:0] image [int];
    write_entry_t merged [$];
    int a, b;
    logic [31:0] value;

    reference.needed_lines(addresses);
    foreach (addresses[i]) image[addresses[i]] = host_line(addresses[i]);
    reference.check_rings(image);
    if (!consumer_checks) reference.check_events(image);

    a = 0;
    b = 0;
    while (a < sdram_a.write_log.size() || b < sdram_b.write_log.size()) begin
      if (b >= sdram_b.write_log.size() ||
          (a < sdram_a.write_log.size() && sdram_a.write_log[a].time_ps <= sdram_b.write_log[b].time_ps)) begin
        merged.push_back(sdram_a.write_log[a]);
        a++;
      end else begin
        merged.push_back(sdram_b.write_log[b]);
        b++;
      end
    end
    reference.check_order(merged);
    if (consumer_checks) reference.check_events_live(merged);

    if (check_counters) begin
      for (int slice = 0; slice < 4; slice++) begin
        reg_read(REG_SLICE_STATUS + 16'(slice), value);
        if (int'(value[31:16]) != (reference.slice_dropped(slice) & 16'hffff))
          fail($sformatf("slice %0d dropped %0d, expected %0d", slice, value[31:16], reference.slice_dropped(slice)));
        reg_read(REG_SLICE_RING_FULL + 16'(slice), value);
        if (int'(value) != reference.slice_ring_full(slice))
          fail($sformatf("slice %0d ring-full errors %0d, expected %0d", slice, value,
                         reference.slice_ring_full(slice)));
      end
      reg_read(REG_EVENT_STATUS, value);
      if (consumer_checks && int'(value[15:0]) != (reference.events_logged & 16'hffff))
        fail($sformatf("%0d events counted, %0d in the write logs", value[15:0], reference.events_logged));
      if (!consumer_checks && int'(value[15:0]) != reference.event_count())
        fail($sformatf("%0d events written, expected %0d", value[15:0], reference.event_count()));
      if (value[31:16] != 0) fail($sformatf("%0d events dropped", value[31:16]));
    end
    reg_read(REG_ECC_SINGLE, value);
    if (value != 32'(ecc_single_expected))
      fail($sformatf("%0d single-bit corrections, %0d flipped words read", value, ecc_single_expected));
    reg_read(REG_ECC_DOUBLE, value);
    if (value != 32'(ecc_double_expected))
      fail($sformatf("%0d double-bit detections, %0d flipped words read", value, ecc_double_expected));

    if (sdram_a.violations != 0) fail($sformatf("%0d SDRAM A violations, first %s", sdram_a.violations, sdram_a.first_violation));
    if (sdram_b.violations != 0) fail($sformatf("%0d SDRAM B violations, first %s", sdram_b.violations, sdram_b.first_violation));
    if (stimulus.protocol_errors != 0) fail($sformatf("%0d stimulus protocol errors", stimulus.protocol_errors));
    if (host.protocol_errors != host_errors_at_start)
      fail($sformatf("%0d bridge host protocol errors", host.protocol_errors - host_errors_at_start));
`ifndef GATE_NETLIST
    if (bridge_offset_errors != 0) fail($sformatf("%0d clk_bridge edges off their offset", bridge_offset_errors));
`endif
  endtask

  task automatic finish();
    int lines = 0;
    foreach (reference.rings[i]) lines += reference.rings[i].lines.size();
    if (reference.errors != 0) failures++;
    $display("RESULT %s %s records %0d lines %0d events %0d mismatches %0d order %0d sdram %0d/%0d time %0t ps",
             scenario, failures == 0 ? "PASS" : "FAIL", records_sent, lines, reference.event_count(),
             reference.errors, reference.order_violations, sdram_a.violations, sdram_b.violations, $time);
    $finish;
  endtask

  // Mini slots of each layout among the expected lines, which check_all compares field by
  // field, so that a scenario meant to carry both layouts fails when one is missing.
  function automatic void expect_both_layouts();
    int minis [2] = '{0, 0};
    foreach (reference.rings[i])
      foreach (reference.rings[i].lines[j]) begin
        trailer_t trailer;
        trailer = reference.rings[i].lines[j][511:504];
        if (trailer.kind == LINE_MINI) minis[trailer.layout]++;
      end
    $display("INFO mini slots expected: %0d of layout 0, %0d of layout 1", minis[0], minis[1]);
    if (minis[0] == 0 || minis[1] == 0)
      fail($sformatf("mini slots of layout 0 and 1: %0d and %0d, expected both", minis[0], minis[1]));
  endfunction

  // scenarios
  task automatic scenario_smoke();
    key_t k1, k2, k3;
    configure_eq(0, 4);
    configure_cq(1, 5, 0);
    configure_cq(300, 5, 1);
    k1 = random_key();
    k2 = random_key();
    k3 = random_key();
    send_run(1, 3, k1);
    send_run(300, 8, k2);
    send_run(1, 1, k2);
    send_run(300, 1, k3);
    send_run(1, 2, k3);
    send_run(300, 4, k1);
    wait_drain();
    expect_both_layouts();
  endtask

  task automatic scenario_runs_one_to_eight();
    configure_eq(0, 5);
    configure_cq(10, 6, 0, 200);
    configure_cq(522, 6, 1, 200);
    configure_cq(11, 5, 0, 5);
    for (int length = 1; length <= 8; length++) begin
      send_run(10, length, random_key());
      send_run(522, length, random_key());
    end
    for (int length = 8; length >= 1; length--) send_run(10, length, random_key());
    send_run(11, 22, random_key());
    wait_drain();
    expect_both_layouts();
  endtask

  task automatic scenario_runs_broken();
    key_t key, other;
    configure_eq(0, 5);
    configure_cq(20, 6, 0, 200);
    configure_cq(21, 6, 1, 200);
    configure_cq(22, 6, 0, 200);
    key = random_key();
    send_run(20, 3, key);
    other = key; other.source = ~key.source;
    send_run(20, 2, other);
    other = key; other.opcode = ~key.opcode;
    send_run(20, 4, other);
    other = key; other.status = key.status ^ 8'h01;
    send_run(20, 1, other);
    other = key; other.flow = key.flow ^ 24'h80_0000;
    send_run(20, 5, other);
    send_run(20, 11, key);
    send_run(20, 16, key);
    for (int i = 0; i < 12; i++) begin
      other = key; other.flow = key.flow ^ 24'(i & 1);
      send_run(21, 1, other);
      send_run(22, 2, (i % 3 == 0) ? key : other);
      send_run(20, i % 4 + 1, random_key());
    end
    wait_drain();
  endtask

  // rings of 8 and 16 lines taken round several times, with the consumer index moved
  // between bursts, so that owner bits toggle and runs straddle the end of the ring
  task automatic scenario_ring_wrap();
    int cqs [$] = '{30, 31};
    configure_eq(0, 5);
    configure_cq(30, 3, 1, 6);
    configure_cq(31, 4, 0, 200);
    for (int pass = 0; pass < 8; pass++) begin
      send_mixed(cqs, 14, 5);
      wait_drain();
      check_ring_contents();
      foreach (cqs[i]) doorbell(cqs[i], reference.current[cqs[i]].producer, pass % 3 == 0);
    end
    send_mixed(cqs, 60, 8);
    wait_drain();
  endtask

  task automatic scenario_dr01_four_queues();
    int q [4] = '{513, 514, 515, 516};
    key_t keys [4];
    configure_eq(0, 5);
    for (int i = 0; i < 4; i++) begin
      configure_cq(q[i], 7, i % 2, 200);
      keys[i] = random_key();
    end
    for (int round = 0; round < 12; round++) begin
      send(q[0], keys[0]); send(q[1], keys[1]); send(q[2], keys[2]); send(q[0], keys[0]);
    end
    for (int round = 0; round < 8; round++) begin
      send(q[3], keys[3]); send(q[0], keys[0]); send(q[3], keys[3]); send(q[3], keys[3]);
      send(q[1], keys[1]); send(q[2], keys[2]); send(q[3], keys[3]); send(q[1], keys[1]);
    end
    keys[0] = random_key();
    for (int round = 0; round < 10; round++) begin
      send(q[0], keys[0]); send(q[1], keys[1]); send(q[2], random_key()); send(q[0], keys[0]);
    end
    wait_drain();
  endtask

  task automatic scenario_dr05_first_completions();
    key_t keys [32];
    configure_eq(0, 6);
    for (int i = 0; i < 32; i++) begin
      configure_cq(768 + 3 + i, 4, i % 2, 200);
      keys[i] = random_key();
    end
    for (int round = 0; round < 3; round++)
      for (int i = 0; i < 32; i++) send(768 + 3 + i, round == 2 ? random_key() : keys[i]);
    wait_drain();
  endtask

  task automatic scenario_dr04_forty_queues();
    key_t keys [40];
    configure_eq(0, 6);
    for (int i = 0; i < 40; i++) begin
      configure_cq(256 + i, 5, i % 2, 200);
      keys[i] = random_key();
    end
    for (int round = 0; round < 12; round++)
      for (int i = 0; i < 40; i++) send(256 + i, keys[i]);
    wait_drain();
  endtask

  // runs of eight to one queue, then to a second queue of the other layout
  task automatic scenario_dr04_burst_one_queue();
    configure_eq(0, 4);
    configure_cq(700, 8 + $clog2(scale), 0, 128);
    configure_cq(701, 8 + $clog2(scale), 1, 128);
    for (int run = 0; run < 64 * scale; run++) send_run(run < 32 * scale ? 700 : 701, 8, random_key());
    wait_drain();
    report_rate();
  endtask

  // Full entries at the link rate ask for about three times the SDRAM write bandwidth, so
  // staging fills and credits run out without slowing the memory model.
  task automatic scenario_dr07_staging_burst();
    configure_eq(0, 5);
    for (int i = 0; i < 16; i++) configure_cq(32 + i, 7 + $clog2(scale), i % 2, 64);
    for (int n = 0; n < 1024 * scale; n++) send(32 + n % 16, random_key());
    wait_drain();
    report_rate();
    if (!credit_stall_seen) fail("credits never ran out, so staging never filled");
  endtask

  // full entries round robin over every queue, rings of 8 lines at aligned bases
  task automatic scenario_dr08_aligned_rings();
    configure_eq(0, 11);
    for (int cq = 0; cq < NUM_CQ; cq++) configure_cq(cq, 3, cq % 2, 64, 0, 0);
    for (int round = 0; round < 6; round++)
      for (int cq = 0; cq < NUM_CQ; cq++) send(cq, random_key());
    wait_drain(5000);
    report_rate();
  endtask

  task automatic scenario_stalls();
    int cqs [$];
    configure_eq(0, 6);
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 4; i++) begin
        configure_cq(256 * slice + 40 + i, 8 + $clog2(scale), i % 2, 64);
        cqs.push_back(256 * slice + 40 + i);
      end
    configure_cq(900, 3, 1, 64);
    for (int n = 0; n < 24; n++) send(900, random_key());
    for (int n = 0; n < 2400 * scale; n++) begin
      send(cqs[n % 16], random_key());
      if (n % 200 == 0) send(900, random_key());
    end
    wait_drain(5000 * scale);
    report_rate();
    if (!credit_stall_seen) fail("credits never ran out");
  endtask

  task automatic scenario_drifting_clocks();
    int cqs [$] = '{5, 6, 261, 262, 517, 518, 773, 774};
    osc_period_ps = 40004;
    stimulus.set_clock_period(LEFT, 4001);
    stimulus.set_clock_period(RIGHT, 3998);
    configure_eq(0, 5);
    foreach (cqs[i]) configure_cq(cqs[i], 7, i % 2, 32);
    send_mixed(cqs, 300);
    wait_acknowledged(150);
    osc_period_ps = 39996;
    stimulus.set_clock_period(LEFT, 3999);
    stimulus.set_clock_period(RIGHT, 4002);
    send_mixed(cqs, 300);
    wait_drain();
  endtask

  task automatic scenario_dr03_training_phases();
    int cqs [$] = '{7, 263, 519, 775};
    int retrains_before;
    logic [31:0] value;
    configure_eq(0, 5);
    foreach (cqs[i]) configure_cq(cqs[i], 8, i % 2, 32);
    for (int phase = 0; phase < 16; phase++) begin
      int waited = 0;
      retrains_before = stimulus.retrains;
      stimulus.set_training_phase(phase);
      for (int lane = 0; lane < 20; lane++)
        stimulus.set_lane_skew(lane, (phase % 2 == 0) ? (lane + phase / 2) % 5 : (lane < 10 ? 0 : 4));
      stimulus.corrupt_next_record_symbol();
      send_mixed(cqs, 12);
      while ((stimulus.retrains == retrains_before || stimulus.acknowledged < records_sent) && waited < 200) begin
        #1_000_000;
        waited++;
      end
      if (stimulus.retrains == retrains_before) fail($sformatf("phase %0d: link never retrained", phase));
      if (stimulus.acknowledged < records_sent)
        fail($sformatf("phase %0d: %0d of %0d records acknowledged", phase, stimulus.acknowledged, records_sent));
    end
    for (int side = 0; side < 2; side++) begin
      retrains_before = stimulus.retrains;
      send_mixed(cqs, 40);
      #500_000;
      stimulus.stop_clock(side, 2000);
      send_mixed(cqs, 20);
      wait_acknowledged(records_sent, 300);
      if (stimulus.retrains == retrains_before) fail($sformatf("no retraining after the clock stop on side %0d", side));
    end
    wait_drain();
    reg_read(REG_LINK_RETRAINS, value);
    if (value[15:0] < 18) fail($sformatf("LINK_RETRAINS %0d, expected at least 18", value[15:0]));
    if (value[31:16] < 2) fail($sformatf("%0d clock losses counted, expected at least 2", value[31:16]));
  endtask

  task automatic scenario_header_or_record_error(input bit header);
    int cqs [$] = '{8, 264, 520, 776};
    int retrains_before;
    logic [31:0] value;
    configure_eq(0, 5);
    foreach (cqs[i]) configure_cq(cqs[i], 8, i % 2, 32);
    send_mixed(cqs, 150);
    wait_acknowledged(60);
    retrains_before = stimulus.retrains;
    if (header) stimulus.corrupt_next_header_sequence();
    else stimulus.corrupt_next_record_symbol();
    send_mixed(cqs, 250);
    wait_drain();
    if (stimulus.retrains == retrains_before) fail("the error did not return the link to training");
    if (!header && stimulus.replays == 0) fail("no record was replayed");
    reg_read(REG_LINK_ERRORS, value);
    if (header && value[31:16] == 0) fail("no group error counted");
    if (!header && value[15:0] == 0) fail("no code error counted");
  endtask

  task automatic scenario_reset_link(input int side);
    int cqs [$] = '{9, 265, 521, 777};
    int retrains_before;
    logic [31:0] value;
    configure_eq(0, 5);
    foreach (cqs[i]) configure_cq(cqs[i], 8, i % 2, 32);
    send_mixed(cqs, 200);
    wait_acknowledged(80);
    retrains_before = stimulus.retrains;
    reg_write(REG_CONTROL, 32'h4 << side);
    #1_000_000;
    reg_write(REG_CONTROL, 0);
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID %08h after the link reset", value));
    send_mixed(cqs, 200);
    wait_drain();
    if (stimulus.retrains == retrains_before) fail("link reset did not retrain the link");
  endtask

  task automatic scenario_reset_memory();
    int cqs [$] = '{12, 268, 524, 780};
    int retrains_before;
    logic [31:0] committed_before, value;
    configure_eq(0, 5);
    foreach (cqs[i]) configure_cq(cqs[i], 8, i % 2, 32);
    send_mixed(cqs, 300);
    wait_acknowledged(120);
    retrains_before = stimulus.retrains;
    reg_read(REG_LINK_COMMITTED, committed_before);
    reset_seen[1] = 0;
    reg_write(REG_CONTROL, 32'h2);
    #2_000_000;
    reg_write(REG_CONTROL, 0);
    reg_read(REG_LINK_COMMITTED, value);
    if (value < committed_before)
      fail($sformatf("committed count went back from %0d to %0d over the memory reset", committed_before, value));
    send_mixed(cqs, 200);
    wait_drain(4000);
    if (!reset_seen[1]) fail("memory domain reset never asserted");
  endtask

  // The release of CONTROL[0] and the access after it are queued in the host as one
  // stream, with local CONTROL writes as spacers, so that the access reaches the register
  // crossing within a few cycles of the end of the engine reset. A write is either refused
  // with status 1 and ignored, or accepted with status 0 and in effect.
  task automatic release_and_write(input int spacers, input logic [31:0] pattern, output int status);
    logic [31:0] value;
    release_and_access(0, spacers, 4'h1, REG_CQ_CONFIG_BASE, pattern, status, value);
  endtask

  // The same for any command: CONTROL is written with control (spacers + 1 times), and the
  // command of op 1 (write of data), 2 (read) or 3 (trace read of 8 entries from address)
  // follows in the same stream. Status is that of the write or the read, or the entry count
  // of the trace read, and -1 for a malformed response.
  task automatic release_and_access(input logic [31:0] control, input int spacers, input logic [3:0] op,
                                    input logic [15:0] address, input logic [31:0] data, output int status,
                                    output logic [31:0] value);
    register_access('{kind: ACCESS_RELEASE, address: address, data: data, control: control, spacers: spacers, op: op},
                value, status);
  endtask

  task automatic release_and_access_now(input logic [31:0] control, input int spacers, input logic [3:0] op,
                                        input logic [15:0] address, input logic [31:0] data, output int status,
                                        output logic [31:0] value);
    logic [15:0] word, low;
    int ok;
    while (host.busy) @(posedge usb_clk_host);
    host.busy = 1;
    host.expecting = 1;
    for (int i = 0; i <= spacers; i++) begin
      host.to_device.push_back({4'h1, 4'hc, 8'd1});
      host.to_device.push_back(REG_CONTROL);
      host.to_device.push_back(control[15:0]);
      host.to_device.push_back(control[31:16]);
    end
    host.to_device.push_back({op, 4'hd, op == 4'h3 ? 8'd8 : 8'd1});
    host.to_device.push_back(address);
    if (op == 4'h1) begin
      host.to_device.push_back(data[15:0]);
      host.to_device.push_back(data[31:16]);
    end
    status = -1;
    value = 0;
    for (int i = 0; i <= spacers; i++) begin
      host.next_word(word, ok);
      if (ok != 0 || word[15:12] != 4'h9) begin
        fail($sformatf("spacer %0d: response %04h", i, word));
        host.finish_command();
        return;
      end
    end
    host.next_word(word, ok);
    if (ok != 0 || word[15:12] != (op | 4'h8) || word[11:8] != 4'hd) begin
      fail($sformatf("command of op %0d after the release: response %04h", op, word));
    end else begin
      status = int'(word[7:0]);
      if (op == 4'h2) begin
        if (status != 1) fail($sformatf("read after the release returned %0d words", status));
        host.next_word(low, ok);
        if (ok == 0) host.next_word(word, ok);
        value = {word, low};
        if (ok == 0) host.next_word(word, ok);
        status = (ok == 0 && word[15:8] == 8'hcd) ? int'(word[7:0]) : -1;
      end else if (op == 4'h3) begin
        if (status > 8) fail($sformatf("trace read of 8 entries answered with %0d", status));
        for (int i = 0; i < 5 * status && ok == 0; i++) host.next_word(word, ok);
        if (ok != 0) status = -1;
      end
    end
    host.finish_command();
  endtask

  // engine cycles from the end of the engine reset to the first register request
  int     first_request_cycles = -1;
  longint engine_release_ps = -1;
`ifndef GATE_NETLIST
  always @(posedge dut.rst_engine_n) engine_release_ps = $time;
  always @(posedge dut.reg_request_valid)
    if (engine_release_ps >= 0) begin
      int cycles;
      cycles = int'(($time - engine_release_ps) / 20_000);
      if (first_request_cycles < 0 || cycles < first_request_cycles) first_request_cycles = cycles;
      engine_release_ps = -1;
    end
`endif

  task automatic engine_reset_accesses();
    int refused = 0;
    int accepted = 0;
    for (int step = 0; step < 40; step++) begin
      logic [31:0] pattern, value, expected;
      int status;
      pattern = 32'h1_0000 | 32'(step * 8 + 8);
      reg_write(REG_CONTROL, 32'h1);
      if (step == 0) begin
        host.write_register(REG_CQ_CONFIG_BASE, 32'h5555, status);
        if (status != 1) fail($sformatf("write during the engine reset answered status %0d", status));
      end
      #(1_000_000 + (step % 5) * 3_000);
      release_and_write(step / 5, pattern, status);
      #2_000_000;
      reg_read(REG_CQ_CONFIG_BASE, value);
      expected = status == 0 ? pattern : 0;
      if (value != expected)
        fail($sformatf("step %0d: write status %0d, CQ_CONFIG_BASE reads %08h, expected %08h", step, status,
                       value, expected));
      if (status == 0) accepted++;
      else refused++;
    end
    $display("INFO engine reset sweep: %0d writes refused, %0d accepted, first request %0d engine cycles after the reset",
             refused, accepted, first_request_cycles);
  endtask

  task automatic scenario_reset_engine();
    int first [$] = '{13, 269, 525, 781};
    int second [$] = '{14, 270, 526, 782};
    configure_eq(0, 5);
    foreach (first[i]) configure_cq(first[i], 8, i % 2, 32);
    send_mixed(first, 300);
    wait_acknowledged(100);
    reset_seen[0] = 0;
    engine_reset_accesses();
    wait_acknowledged(records_sent, 500);
    #5_000_000;
    reference.engine_reset();
    check_counters = 0;
    configure_eq(1, 5);
    foreach (second[i]) configure_cq(second[i], 8, (i + 1) % 2, 32, 1);
    send_mixed(second, 300);
    wait_drain();
    if (!reset_seen[0]) fail("engine reset never asserted");
  endtask

  task automatic scenario_reset_bridge();
    int cqs [$] = '{15, 271, 527, 783};
    logic [31:0] value;
    configure_eq(0, 5);
    foreach (cqs[i]) configure_cq(cqs[i], 8, i % 2, 32);
    send_mixed(cqs, 300);
    wait_acknowledged(100);
    reset_seen[2] = 0;
    usb_clock_stopped = 1;
    #3_000_000;
    usb_clock_stopped = 0;
    reg_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID %08h after the bridge reset", value));
    reg_read(REG_CONTROL, value);
    if (value != 0) fail($sformatf("CONTROL %08h after the bridge reset", value));
    send_mixed(cqs, 200);
    wait_drain();
    if (!reset_seen[2]) fail("bridge reset never asserted");
  endtask

  // ring of 8 lines with 7 unread. A run opened in the last free line needs a second line
  // when it is extended, so the extension is a full ring. The extension follows at once on
  // the first queue, through the bypass, and after the context is written back on the second.
  // The third queue frees a line first.
  task automatic scenario_ring_full_open_run();
    int cqs [3] = '{41, 297, 553};
    int first_counter [3];
    int opened_counter [3];
    logic [31:0] value;
    configure_eq(0, 4);
    foreach (cqs[i]) configure_cq(cqs[i], 3, i % 2, 200);
    for (int i = 0; i < 3; i++) begin
      key_t key;
      first_counter[i] = stimulus.queue_count[cqs[i]];
      for (int n = 0; n < 7; n++) send(cqs[i], random_key());
      key = random_key();
      opened_counter[i] = stimulus.queue_count[cqs[i]];
      send(cqs[i], key);
      if (i > 0) wait_drain();
      if (i == 2) doorbell(cqs[i], 1, 0);
      send(cqs[i], key);
      send(cqs[i], key);
    end
    wait_drain();

    // counters, line 0 still unread and the opened run written as one full entry
    for (int i = 0; i < 3; i++) begin
      int slice;
      int base;
      logic [511:0] line;
      trailer_t trailer;
      record_t r;
      slice = cqs[i] / 256;
      base = reference.current[cqs[i]].base * 8;
      reg_read(REG_SLICE_RING_FULL + 16'(slice), value);
      if (value != (i < 2 ? 1 : 0)) fail($sformatf("cq %0d: %0d ring-full errors in slice %0d", cqs[i], value, slice));
      reg_read(REG_SLICE_STATUS + 16'(slice), value);
      if (value[31:16] != (i < 2 ? 2 : 0)) fail($sformatf("cq %0d: %0d completions dropped", cqs[i], value[31:16]));
      line = host_line(base);
      trailer = line[511:504];
      r = line[127:0];
      if (i < 2 && (trailer.kind != LINE_FULL || !trailer.owner || r.wqe_counter != 16'(first_counter[i])))
        fail($sformatf("cq %0d: unread line 0 overwritten, owner %0d kind %0d wqe %0d", cqs[i], trailer.owner,
                       trailer.kind, r.wqe_counter));
      line = host_line(base + 7);
      trailer = line[511:504];
      r = line[127:0];
      if (i < 2 && (trailer.kind != LINE_FULL || trailer.count != 1 || r.wqe_counter != 16'(opened_counter[i])))
        fail($sformatf("cq %0d: line 7 kind %0d count %0d wqe %0d, expected the opened run as a full entry",
                       cqs[i], trailer.kind, trailer.count, r.wqe_counter));
    end
  endtask

  typedef int queue_counts_t [1024];

  // completions and runs in the write logs whose first completion had at least the wqe counter
  // of its queue in first_counter, and the time of the last such line
  task automatic written_runs(input int cqs [$], input queue_counts_t first_counter, output int completions,
                              output int runs, output longint last_ps);
    int ring_of [int];
    completions = 0;
    runs = 0;
    last_ps = 0;
    foreach (cqs[i]) begin
      int base = reference.current[cqs[i]].base * 8;
      for (int j = 0; j < reference.current[cqs[i]].size(); j++) ring_of[base + j] = cqs[i];
    end
    for (int chip = 0; chip < 2; chip++) begin
      int entries = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < entries; k++) begin
        write_entry_t entry;
        trailer_t trailer;
        int counter, length;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        if (!entry.byte_mask[63] || !ring_of.exists(line_address_of(entry.chip, entry.chip_line))) continue;
        trailer = entry.data[511:504];
        if (trailer.kind == LINE_FULL) begin
          record_t r;
          r = entry.data[127:0];
          counter = int'(r.wqe_counter);
          length = 1;
        end else if (trailer.kind == LINE_MINI) begin
          mini_t mini;
          mini = entry.data[63:0];
          counter = int'(mini.wqe_counter);
          length = int'(trailer.count);
        end else continue;
        if (counter < first_counter[ring_of[line_address_of(entry.chip, entry.chip_line)]]) continue;
        completions += length;
        runs++;
        if (entry.time_ps > last_ps) last_ps = entry.time_ps;
      end
    end
  endtask

  // runs of eight over 48 queues of slice 1, first a burst at the link rate until staging
  // is full, then paced at 20 M/s. Runs broken by reclaim would show as a short mean length
  // and a rate near that of full entries.
  task automatic scenario_reclaim_after_burst();
    int cqs [$];
    key_t keys [16];
    int burst_groups = 16;
    int paced_groups = 30 * scale;
    queue_counts_t burst_first, paced_first;
    int completions, runs;
    int burst_completions, burst_runs;
    longint paced_start_ps, last_ps, burst_last_ps;
    real rate, mean_length;
    logic [31:0] value;
    configure_eq(0, 8);
    for (int i = 0; i < 48; i++) begin
      configure_cq(256 + 16 + i, 6 + $clog2(scale), i % 2, 64);
      cqs.push_back(256 + 16 + i);
    end
    if (8 * (burst_groups + paced_groups) > 65536) fail("wqe counters would wrap, use a smaller scale");

    // burst, sixteen runs open at a time
    burst_first = stimulus.queue_count;
    for (int group = 0; group < burst_groups; group++) begin
      foreach (keys[j]) keys[j] = random_key();
      for (int round = 0; round < 8; round++)
        for (int j = 0; j < 16; j++) send(cqs[16 * (group % 3) + j], keys[j]);
    end
    phase = "burst";
    while (stimulus.records_sent < records_sent) #100_000;
    reg_read(REG_SLICE_STATUS + 16'(1), value);
    $display("INFO after the burst: %0d free buffers, %0d open runs, credits ran out %0d", value[6:0],
             value[14:8], credit_stall_seen);
    if (!credit_stall_seen) fail("credits never ran out, so staging never filled");

    // paced runs of eight
    phase = "paced";
    paced_first = stimulus.queue_count;
    paced_start_ps = $time;
    for (int group = 0; group < paced_groups; group++) begin
      foreach (keys[j]) keys[j] = random_key();
      for (int round = 0; round < 8; round++)
        for (int j = 0; j < 16; j++) begin
          send(cqs[16 * (group % 3) + j], keys[j]);
          #50_000;
        end
    end
    wait_drain(5000 * scale);

    written_runs(cqs, burst_first, burst_completions, burst_runs, burst_last_ps);
    written_runs(cqs, paced_first, completions, runs, last_ps);
    burst_completions -= completions;
    burst_runs -= runs;
    rate = completions / (real'(last_ps - paced_start_ps) / 1.0e6);
    mean_length = runs == 0 ? 0.0 : real'(completions) / runs;
    $display("RATE %s: burst %0d completions in %0d runs, mean %0.2f; paced %0d completions in %0d runs, mean %0.2f, %0.2f M/s offered 20.00 M/s, last line %0.1f us after the paced start",
             scenario, burst_completions, burst_runs, burst_runs == 0 ? 0.0 : real'(burst_completions) / burst_runs,
             completions, runs, mean_length, rate, real'(last_ps - paced_start_ps) / 1.0e6);
    if (completions != 128 * paced_groups)
      fail($sformatf("%0d paced completions written, expected %0d", completions, 128 * paced_groups));
    if (mean_length < 7.5) fail($sformatf("mean run length %0.2f after the burst", mean_length));
    if (rate < 17.0) fail($sformatf("%0.2f M/s after the burst, expected near 20", rate));
  endtask

  typedef int int_queue_t [$];

  // writes of every entry position of an event queue, from the write logs of both chips
  function automatic int_queue_t event_positions_written(input int eq);
    int_queue_t writes;
    int entries;
    if (!reference.eq_base.exists(eq)) return writes;
    entries = 4 << reference.eq_log2_size[eq];
    for (int e = 0; e < entries; e++) writes.push_back(0);
    for (int chip = 0; chip < 2; chip++) begin
      int count = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < count; k++) begin
        write_entry_t entry;
        int offset;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        offset = line_address_of(entry.chip, entry.chip_line) - reference.eq_base[eq];
        if (offset < 0 || offset >= (1 << reference.eq_log2_size[eq])) continue;
        for (int sub = 0; sub < 4; sub++)
          if (entry.byte_mask[16 * sub +: 16] != 0) writes[4 * offset + sub]++;
      end
    end
    return writes;
  endfunction

  // event writes taken by the memory unit and not yet in the SDRAM, seen at each memory reset
  int     events_taken;
  int     reset_event_backlog [$];
  bit     count_reset_events;
`ifndef GATE_NETLIST
  always @(posedge dut.clk_engine) if (dut.event_write_valid && dut.event_write_ready) events_taken++;
  always @(negedge dut.rst_mem_n)
    if (count_reset_events) begin
      int_queue_t writes;
      int written;
      written = 0;
      writes = event_positions_written(0);
      foreach (writes[e]) written += writes[e];
      reset_event_backlog.push_back(events_taken - written);
    end
`endif

  task automatic memory_reset_pulse(input int length_ns);
    reg_write(REG_CONTROL, 32'h2);
    #(longint'(length_ns) * 1000);
    reg_write(REG_CONTROL, 0);
  endtask

  // every completion signals (count 1) and the harness re-arms between bursts, so event
  // writes are queued in the memory unit when the memory domain is reset
  task automatic scenario_reset_memory_events();
    int cqs [$];
    int_queue_t writes;
    int expected, lost, repeated;
    int queued_resets = 0;
    logic [31:0] committed_before, value;
    configure_eq(0, 11);
    for (int slice = 0; slice < 4; slice++)
      for (int i = 0; i < 16; i++) begin
        configure_cq(256 * slice + 100 + i, 7, i % 2, 1);
        cqs.push_back(256 * slice + 100 + i);
      end
    count_reset_events = 1;
    reset_seen[1] = 0;
    for (int round = 0; round < 3; round++) begin
      foreach (cqs[i]) send(cqs[i], random_key());
      foreach (cqs[i]) send(cqs[i], random_key());
      if (round == 1) begin
        reg_read(REG_LINK_COMMITTED, committed_before);
        memory_reset_pulse(2000);
        reg_read(REG_LINK_COMMITTED, value);
        if (value < committed_before) fail($sformatf("committed count went back from %0d to %0d", committed_before, value));
      end
      wait_drain(4000);

      // The first arm writes the pending event and the second arms the queue for the next
      // burst. In one round the memory domain is reset while the pending events are queued.
      fork
        if (round == 2) begin
          #3_000_000;
          memory_reset_pulse(2000);
        end
        foreach (cqs[i]) doorbell(cqs[i], reference.current[cqs[i]].producer, 1);
      join
      foreach (cqs[i]) doorbell(cqs[i], reference.current[cqs[i]].producer, 1);
      wait_drain(4000);
    end

    // event writes made after the last reset wait for the SDRAM power-up
    for (int waited = 0; waited <= 400; waited += 10) begin
      reg_read(REG_STATUS, value);
      if (value[4:3] == 2'b11) break;
      if (waited == 400) fail("SDRAM not ready 400 us after the last memory reset");
      #10_000_000;
    end
    #20_000_000;
    count_reset_events = 0;

    writes = event_positions_written(0);
    expected = reference.event_count();
    lost = 0;
    repeated = 0;
    foreach (writes[e]) begin
      if (e < expected && writes[e] == 0) begin
        if (lost == 0) fail($sformatf("event position %0d never written", e));
        lost++;
      end else if (e < expected && writes[e] > 1) begin
        if (repeated == 0) fail($sformatf("event position %0d written %0d times", e, writes[e]));
        repeated++;
      end else if (e >= expected && writes[e] != 0) begin
        fail($sformatf("event position %0d written beyond the %0d expected events", e, expected));
      end
    end
    $display("INFO %0d events expected, %0d taken by the memory unit, %0d positions never written, %0d written more than once, event writes in the memory unit at each reset %p",
             expected, events_taken, lost, repeated, reset_event_backlog);
    if (!reset_seen[1]) fail("memory domain reset never asserted");
    if (reset_event_backlog.size() < 2) fail($sformatf("%0d memory resets seen, expected 2", reset_event_backlog.size()));
    foreach (reset_event_backlog[i]) if (reset_event_backlog[i] > 0) queued_resets++;
    if (queued_resets == 0) fail("no memory reset found an event write queued in the memory unit");
  endtask

  // memory soft resets at offsets spread over the 320 ns group period while records flow,
  // with the group slot that the stimulus is sending taken as the phase
  bit     sweep_active;
  longint sweep_call_ps;
  int     sweep_latency_ns [$];
  int     sweep_slot [$];
  int     sweep_in_traffic;
`ifndef GATE_NETLIST
  always @(negedge dut.rst_mem_n)
    if (sweep_active) begin
      sweep_latency_ns.push_back(int'(($time - sweep_call_ps) / 1000));
      sweep_slot.push_back((stimulus.group_slot + 15) % 16);
      if (stimulus.running && stimulus.next_record < longint'(stimulus.records_queued)) sweep_in_traffic++;
    end
`endif

  task automatic scenario_reset_memory_sweep();
    int cqs [$] = '{16, 272, 528, 784};
    int steps = 32;
    int retrains_before;
    int latency_min, latency_max;
    bit phase_bins [16];
    int covered;
    logic [31:0] committed_before, value;
    configure_eq(0, 6);
    foreach (cqs[i]) configure_cq(cqs[i], 9, i % 2, 32);
    send_mixed(cqs, 100);
    wait_acknowledged(60);
    stimulus.idle_percent = 90;
    reset_seen[1] = 0;
    sweep_active = 1;
    for (int step = 0; step < steps; step++) begin
      int waited = 0;
      send_mixed(cqs, 40);
      while ((step != 0 && stimulus.retrains == retrains_before) || !stimulus.running
             || stimulus.next_record <= stimulus.acknowledged) begin
        #100_000;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("step %0d: link not running 200 us after the last reset", step));
          break;
        end
      end
      reg_read(REG_LINK_COMMITTED, committed_before);
      retrains_before = stimulus.retrains;

      // aim at a phase 10 ns further on each step, using the latency of the last reset
      begin
        int latency, delay;
        latency = sweep_latency_ns.size() != 0 ? sweep_latency_ns[$] : 0;
        delay = ((step * 10 - latency) % 320 + 320) % 320;
        @(stimulus.groups_sent);
        #(longint'(delay) * 1000);
      end
      sweep_call_ps = $time;
      memory_reset_pulse(1000);
      reg_read(REG_LINK_COMMITTED, value);
      if (value < committed_before)
        fail($sformatf("step %0d: committed count went back from %0d to %0d", step, committed_before, value));
    end
    sweep_active = 0;
    stimulus.idle_percent = 0;
    send_mixed(cqs, 100);
    wait_drain(4000);

    foreach (sweep_slot[i]) phase_bins[sweep_slot[i]] = 1;
    covered = 0;
    foreach (phase_bins[i]) covered += phase_bins[i];
    latency_min = sweep_latency_ns.min()[0];
    latency_max = sweep_latency_ns.max()[0];
    $display("INFO %0d memory resets, %0d with records in flight, %0d to %0d ns from the CONTROL write to the reset, group slot at each reset %p, %0d of 16 slots",
             sweep_slot.size(), sweep_in_traffic, latency_min, latency_max, sweep_slot, covered);
    if (!reset_seen[1]) fail("memory domain reset never asserted");
    if (sweep_in_traffic < 16) fail($sformatf("only %0d resets met records in flight", sweep_in_traffic));
    if (covered < 12) fail($sformatf("resets met only %0d of the 16 slots of a group", covered));
  endtask

  // scenario groups of their own files
  `include "scenarios_consumer.svh"
  `include "scenarios_host.svh"
  `include "scenarios_trace.svh"
  `include "scenarios_secded.svh"
  `include "scenarios_configure.svh"
  `include "scenarios_crossings.svh"
  `include "scenarios_events.svh"
  `include "scenarios_sdram.svh"

  int timeout_us = 5000;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    scenario_base = scenario;
    for (int i = 0; i < 2; i++) begin
      automatic int length = scenario.len() - FIFO_ENDINGS[i].len();
      if (length > 0 && scenario.substr(length, scenario.len() - 1) == FIFO_ENDINGS[i]) begin
        scenario_base = scenario.substr(0, length - 1);
        host.output_delay_ps = FIFO_OUTPUT_DELAYS[i];
      end
    end
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("scale=%d", scale));
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 64'h9e37_79b9_7f4a_7c15 + 1;
    reference = new();
    // a scenario can raise timeout_us when it starts
    while ($time < longint'(timeout_us) * 1_000_000) #1_000_000;
    fail($sformatf("time-out after %0d us in %s: %0d records sent, %0d acknowledged, limit %0d, link %s, %0d mode register loads",
                   timeout_us, phase, records_sent, stimulus.acknowledged, stimulus.limit,
                   stimulus.running ? "running" : "training", sdram_a.mode_loads + sdram_b.mode_loads));
    for (int slice = 0; slice < 4; slice++) begin
      logic [31:0] value;
      int status;
      host.read_register(REG_SLICE_STATUS + 16'(slice), value, status);
      $display("INFO slice %0d: %0d free buffers, %0d open runs", slice, value[6:0], value[14:8]);
    end
    finish();
  end

  initial begin
    #1;
    bring_up();
    phase = "scenario";
    case (scenario_base)
      "smoke":                  scenario_smoke();
      "runs_one_to_eight":      scenario_runs_one_to_eight();
      "runs_broken":            scenario_runs_broken();
      "ring_wrap":              scenario_ring_wrap();
      "dr01_four_queues":       scenario_dr01_four_queues();
      "dr05_first_completions": scenario_dr05_first_completions();
      "dr04_forty_queues":      scenario_dr04_forty_queues();
      "dr04_burst_one_queue":   scenario_dr04_burst_one_queue();
      "dr07_staging_burst":     scenario_dr07_staging_burst();
      "stalls":                 scenario_stalls();
      "dr08_aligned_rings":     scenario_dr08_aligned_rings();
      "drifting_clocks":        scenario_drifting_clocks();
      "dr03_training_phases":   scenario_dr03_training_phases();
      "dr10_header_error":      scenario_header_or_record_error(1);
      "link_error_replay":      scenario_header_or_record_error(0);
      "reset_engine":           scenario_reset_engine();
      "reset_memory":           scenario_reset_memory();
      "reset_link_left":        scenario_reset_link(LEFT);
      "reset_link_right":       scenario_reset_link(RIGHT);
      "reset_bridge":           scenario_reset_bridge();
      "ring_full_open_run":     scenario_ring_full_open_run();
      "reclaim_after_burst":    scenario_reclaim_after_burst();
      "reset_memory_events":    scenario_reset_memory_events();
      "reset_memory_sweep":     scenario_reset_memory_sweep();
      default: begin
        bit found = 0;
        dispatch_consumer(scenario_base, found);
        if (!found) dispatch_host(scenario_base, found);
        if (!found) dispatch_trace(scenario_base, found);
        if (!found) dispatch_secded(scenario_base, found);
        if (!found) dispatch_configure(scenario_base, found);
        if (!found) dispatch_crossings(scenario_base, found);
        if (!found) dispatch_events(scenario_base, found);
        if (!found) dispatch_sdram(scenario_base, found);
        if (!found) fail($sformatf("unknown scenario %s", scenario));
      end
    endcase
    phase = "closing queues";
    close_queues();
    wait_drain();
    phase = "checking";
    check_all();
    finish();
  end

endmodule
