  localparam logic [15:0] HOST_LANE_LOCK         = 16'h0003;
  localparam logic [15:0] HOST_EQ_DOORBELL       = 16'h0011;
  localparam logic [15:0] HOST_TRACE_CONTROL     = 16'h0070;
  localparam logic [15:0] HOST_TRACE_SELECT      = 16'h0071;
  localparam logic [15:0] HOST_TRACE_TRIGGER     = 16'h0072;
  localparam logic [15:0] HOST_TRACE_POST        = 16'h0073;
  localparam logic [15:0] HOST_TRACE_STATUS      = 16'h0074;
  localparam logic [15:0] HOST_TRACE_TRIGGER_PTR = 16'h0075;
  localparam logic [15:0] HOST_TRACE_LOST        = 16'h0076;
  localparam logic [15:0] HOST_TRACE_TIME        = 16'h0077;
  localparam logic [15:0] HOST_CONSUMER_CONTROL  = 16'h0080;
  localparam logic [15:0] HOST_CONSUMER_BACKOFF  = 16'h0093;

  // +host_plant turns one expectation of each scenario wrong, to show that its checks fail
  bit host_plant = $test$plusargs("host_plant");

  localparam int HOST_RO = 0;
  localparam int HOST_RW = 1;
  localparam int HOST_WO = 2;
  localparam int HOST_LIVE = 3;

  // register table: access, value after bring-up, and the bits that may be 1
  int          host_access [int];
  logic [31:0] host_reset [int];
  logic [31:0] host_mask [int];
  string       host_name [int];

  function automatic void host_register(input int address, input string name, input int access,
                                        input logic [31:0] reset, input logic [31:0] mask);
    host_access[address] = access;
    host_reset[address] = reset;
    host_mask[address] = mask;
    host_name[address] = name;
  endfunction

  function automatic void host_register_map();
    host_register('h00, "ID", HOST_RO, host_plant ? ID_VALUE ^ 32'h1 : ID_VALUE, 32'hffff_ffff);
    host_register('h01, "CONTROL", HOST_RW, 0, 32'h1f);
    host_register('h02, "STATUS", HOST_LIVE, 32'h1f, 32'h1f);
    host_register('h03, "LANE_LOCK", HOST_LIVE, 32'hf_ffff, 32'hf_ffff);
    host_register('h04, "LINK_COMMITTED", HOST_LIVE, 0, 32'hffff_ffff);
    host_register('h05, "LINK_ERRORS", HOST_LIVE, 0, 32'hffff_ffff);
    host_register('h06, "LINK_RETRAINS", HOST_LIVE, 0, 32'hffff_ffff);
    host_register('h07, "LINK_REPLAYS", HOST_LIVE, 0, 32'hffff_ffff);
    host_register('h10, "CQ_DOORBELL", HOST_WO, 0, 0);
    host_register('h11, "EQ_DOORBELL", HOST_WO, 0, 0);
    host_register('h20, "CQ_CONFIG_BASE", HOST_RW, 0, 32'h3_ffff);
    host_register('h21, "CQ_CONFIG_RING", HOST_RW, 0, 32'h3f_010f);
    host_register('h22, "CQ_CONFIG_MODERATION", HOST_RW, 0, 32'hffff);
    host_register('h23, "CQ_CONFIG_COMMAND", HOST_WO, 0, 0);
    host_register('h30, "EQ_CONFIG_BASE", HOST_RW, 0, 32'h1f_ffff);
    host_register('h31, "EQ_CONFIG_RING", HOST_RW, 0, 32'h10f);
    host_register('h32, "EQ_CONFIG_COMMAND", HOST_WO, 0, 0);
    for (int k = 0; k < 4; k++) begin
      host_register('h40 + k, $sformatf("SLICE_STATUS_%0d", k), HOST_RO, 32'h40, 32'hffff_7f7f);
      host_register('h44 + k, $sformatf("SLICE_RING_FULL_%0d", k), HOST_RO, 0, 32'hffff);
    end
    host_register('h50, "EVENT_STATUS", HOST_RO, 0, 32'hffff_ffff);
    host_register('h60, "ECC_SINGLE", HOST_RO, 0, 32'hffff_ffff);
    host_register('h61, "ECC_DOUBLE", HOST_RO, 0, 32'hffff_ffff);
    host_register('h70, "TRACE_CONTROL", HOST_RW, 0, 32'hf);
    host_register('h71, "TRACE_SELECT", HOST_RW, 32'h3fe, 32'h03ff_83ff);
    host_register('h72, "TRACE_TRIGGER", HOST_RW, 0, 32'h03ff_001f);
    host_register('h73, "TRACE_POST", HOST_RW, 0, 32'h1fff);
    host_register('h74, "TRACE_STATUS", HOST_RO, 0, 32'hffff_ffff);
    host_register('h75, "TRACE_TRIGGER_POINTER", HOST_RO, 0, 32'h3fff);
    host_register('h76, "TRACE_LOST", HOST_RO, 0, 32'hffff_ffff);
    host_register('h77, "TRACE_TIME", HOST_LIVE, 0, 32'hffff_ffff);
    host_register('h80, "CONSUMER_CONTROL", HOST_RW, 0, 32'h7);
    host_register('h81, "CONSUMER_RATE", HOST_RW, 0, 32'hffff_ffff);
    host_register('h82, "CONSUMER_COMPLETIONS", HOST_RO, 0, 32'hffff_ffff);
    host_register('h83, "CONSUMER_ERRORS", HOST_RO, 0, 32'hf3ff_ffff);
    host_register('h84, "CONSUMER_EVENTS", HOST_RO, 0, 32'hffff_ffff);
    host_register('h85, "CONSUMER_READS", HOST_RO, 0, 32'hffff_ffff);
    host_register('h86, "CONSUMER_QUEUE_SELECT", HOST_RW, 0, 32'h3ff);
    host_register('h87, "CONSUMER_QUEUE_COUNT", HOST_RO, 0, 32'hffff_ffff);
    host_register('h88, "CONSUMER_QUEUE_CRC", HOST_RO, 32'hffff_ffff, 32'hffff_ffff);
    host_register('h89, "CONSUMER_QUEUE_STATE", HOST_RO, 0, 32'hffff_1fff);
    host_register('h90, "CONSUMER_EVENT_OTHER", HOST_RO, 0, 32'hffff_ffff);
    host_register('h91, "CONSUMER_RESTARTS", HOST_LIVE, 0, 32'hffff_ffff);
    host_register('h92, "CONSUMER_STATUS", HOST_LIVE, 32'h1, 32'h007f_7f01);
    host_register('h93, "CONSUMER_BACKOFF", HOST_RW, 6, 32'h7);
  endfunction

  // Every host access and harness step of this file runs in the one process below. Verilator
  // inlines a task at each call site, and a task that waits on the bridge expands to a large
  // coroutine, so the scenarios only post a step and wait for it.
  localparam int HOST_DO_READ = 1;
  localparam int HOST_DO_WRITE = 2;
  localparam int HOST_DO_RAW = 3;
  localparam int HOST_DO_TRACE = 4;
  localparam int HOST_DO_DRAIN = 5;
  localparam int HOST_DO_CONFIGURE_EQ = 6;
  localparam int HOST_DO_CONFIGURE_CQ = 7;
  localparam int HOST_DO_DOORBELL = 8;
  localparam int HOST_DO_DISABLE = 9;
  localparam int HOST_DO_RELEASE_READ = 10;
  localparam int HOST_DO_STREAM = 11;

  bit          host_trace_steps = $test$plusargs("host_trace_steps");
  bit          host_server_busy;
  bit          host_do_pending;
  int          host_do;
  int          host_do_arguments [$];
  logic [31:0] host_do_data [$];
  logic [31:0] host_do_result [$];
  int          host_do_status;

  task automatic host_call(input int operation, input int arguments [$], input logic [31:0] data [$],
                           output logic [31:0] result [$], output int status);
    while (host_server_busy) @(posedge usb_clk_host);
    host_server_busy = 1;
    host_do = operation;
    host_do_arguments = arguments;
    host_do_data = data;
    host_do_pending = 1;
    while (host_do_pending) @(posedge usb_clk_host);
    result = host_do_result;
    status = host_do_status;
    host_server_busy = 0;
  endtask

  initial forever begin
    int arguments [$];
    logic [31:0] words [$];
    logic [15:0] response [$];
    int trace_words [$];
    int data;
    while (!host_do_pending) @(posedge usb_clk_host);
    arguments = host_do_arguments;
    if (host_trace_steps) $display("INFO %0t ps: harness step %0d %p", $time, host_do, arguments);
    host_do_result.delete();
    host_do_status = 0;
    case (host_do)
      HOST_DO_READ: begin
        host.read_registers(arguments[0], arguments[1], words, host_do_status);
        host_do_result = words;
      end
      HOST_DO_WRITE: host.write_registers(arguments[0], host_do_data, host_do_status);
      HOST_DO_RAW: begin
        logic [15:0] payload [$];
        payload.delete();
        foreach (host_do_data[i]) payload.push_back(host_do_data[i][15:0]);
        host.raw_command(4'(arguments[0]), arguments[1], payload, arguments[2], response, host_do_status);
        foreach (response[i]) host_do_result.push_back(32'(response[i]));
      end
      HOST_DO_TRACE: begin
        host.read_trace(arguments[0], arguments[1], trace_words);
        foreach (trace_words[i]) host_do_result.push_back(32'(trace_words[i]));
      end
      HOST_DO_DRAIN: wait_drain(arguments[0]);
      HOST_DO_CONFIGURE_EQ: configure_eq(arguments[0], arguments[1]);
      HOST_DO_CONFIGURE_CQ: configure_cq(arguments[0], arguments[1], arguments[2], arguments[3], arguments[4],
                                         arguments[5]);
      HOST_DO_DOORBELL: doorbell(arguments[0], arguments[1], arguments[2]);
      HOST_DO_DISABLE: host_step(HOST_DO_DISABLE, '{arguments[0]});
      HOST_DO_RELEASE_READ: begin
        logic [31:0] value;
        host_release_and_read(arguments[0], arguments[1], 16'(arguments[2]), value, host_do_status);
        host_do_result.push_back(value);
      end
      HOST_DO_STREAM: begin
        logic [15:0] word;
        int ok;
        while (host.busy) @(posedge usb_clk_host);
        host.busy = 1;
        host.expecting = 1;
        foreach (host_do_data[i]) host.to_device.push_back(host_do_data[i][15:0]);
        for (int i = 0; i < arguments[0]; i++) begin
          host.next_word(word, ok);
          host_do_result.push_back(ok != 0 ? 32'hffff_ffff : 32'(word));
        end
        host.finish_command();
      end
      default: fail($sformatf("unknown harness step %0d", host_do));
    endcase
    host_do_pending = 0;
  end

  task automatic host_read(input logic [15:0] address, output logic [31:0] value, output int status);
    logic [31:0] result [$];
    host_call(HOST_DO_READ, '{int'(address), 1}, '{}, result, status);
    value = result.size() > 0 ? result[0] : 32'h0;
  endtask

  task automatic host_read_block(input logic [15:0] address, input int count, output logic [31:0] values [$],
                                 output int status);
    host_call(HOST_DO_READ, '{int'(address), count}, '{}, values, status);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] value, output int status);
    logic [31:0] result [$];
    host_call(HOST_DO_WRITE, '{int'(address)}, '{value}, result, status);
  endtask

  task automatic host_write_block(input logic [15:0] address, input logic [31:0] values [$], output int status);
    logic [31:0] result [$];
    host_call(HOST_DO_WRITE, '{int'(address)}, values, result, status);
  endtask

  task automatic host_trace(input int start, input int count, output logic [31:0] words [$]);
    int status;
    host_call(HOST_DO_TRACE, '{start, count}, '{}, words, status);
  endtask

  // the harness steps of tb_top, with the register writes made through the process above
  task automatic host_step(input int operation, input int arguments [$]);
    logic [31:0] result [$];
    logic [31:0] block [$];
    int status;
    case (operation)
      HOST_DO_CONFIGURE_EQ: begin
        int base = next_eq_line;
        next_eq_line += 1 << arguments[1];
        block = '{32'(base), 32'(arguments[1]) | 32'h100, 32'h8000_0000 | 32'(arguments[0])};
        host_call(HOST_DO_WRITE, '{int'(REG_EQ_CONFIG_BASE)}, block, result, status);
        if (status != 0) fail($sformatf("configure of eq %0d answered status %0d", arguments[0], status));
        reference.configure_eq(arguments[0], base, arguments[1]);
      end
      HOST_DO_CONFIGURE_CQ: begin
        int base = allocate_ring(arguments[1]);
        block = '{32'(base), 32'(arguments[1]) | (32'(arguments[2]) << 8) | (32'(arguments[4]) << 16),
                  32'(arguments[3]), 32'h8000_0000 | 32'(arguments[0])};
        host_call(HOST_DO_WRITE, '{int'(REG_CQ_CONFIG_BASE)}, block, result, status);
        if (status != 0) fail($sformatf("configure of cq %0d answered status %0d", arguments[0], status));
        void'(reference.configure_cq(arguments[0], base, arguments[1], arguments[2], arguments[3], 0, arguments[4]));
        used_cqs.push_back(arguments[0]);
        if (arguments[5] != 0) begin
          block = '{32'(arguments[0]) | 32'h8000_0000};
          host_call(HOST_DO_WRITE, '{int'(REG_CQ_DOORBELL)}, block, result, status);
          if (status != 0) fail($sformatf("arm of cq %0d answered status %0d", arguments[0], status));
          reference.doorbell(arguments[0], 0, 1);
        end
      end
      HOST_DO_DOORBELL: begin
        host_doorbell_ps.push_back($time);
        block = '{32'(arguments[0]) | (32'(arguments[1] & 16'h1fff) << 16) | (32'(arguments[2]) << 31)};
        host_call(HOST_DO_WRITE, '{int'(REG_CQ_DOORBELL)}, block, result, status);
        if (status != 0) fail($sformatf("doorbell of cq %0d answered status %0d", arguments[0], status));
        reference.doorbell(arguments[0], arguments[1], arguments[2]);
      end
      HOST_DO_DISABLE: begin
        block = '{32'h4000_0000 | 32'(arguments[0])};
        host_call(HOST_DO_WRITE, '{int'(REG_CQ_CONFIG_COMMAND)}, block, result, status);
        if (status != 0) fail($sformatf("disable of cq %0d answered status %0d", arguments[0], status));
        reference.disable_cq(arguments[0]);
      end
      default: host_call(operation, arguments, '{}, result, status);
    endcase
  endtask

  task automatic host_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int status;
    host_read(address, value, status);
    if (status != 0 || value !== expected)
      fail($sformatf("%s: %04h reads %08h with status %0d, expected %08h with status 0", what, address, value,
                     status, expected));
  endtask

  task automatic host_write_ok(input logic [15:0] address, input logic [31:0] value, input string what);
    int status;
    host_write(address, value, status);
    if (status != 0) fail($sformatf("%s: write %04h = %08h answered status %0d", what, address, value, status));
  endtask

  // the whole page 0x0000 to 0x00ff in two commands
  task automatic host_read_page(output logic [31:0] page [$], output int status);
    logic [31:0] last [$];
    int second;
    host_read_block(16'h0000, 255, page, status);
    host_read_block(16'h00ff, 1, last, second);
    if (second != 0) status = second;
    foreach (last[i]) page.push_back(last[i]);
  endtask

  // engine cycles since the end of the last engine reset, seen at the pins as TRACE_TIME
  longint host_engine_up_ps = 0;
`ifndef GATE_NETLIST
  always @(posedge dut.rst_engine_n) host_engine_up_ps = $time;
`endif

  // A listed register must read its value after bring-up, and an unlisted one 0.
  function automatic void host_check_page(input logic [31:0] page [$], input string what,
                                          input bit after_reset, ref logic [31:0] written [int]);
    if (page.size() != 256) begin
      fail($sformatf("%s: %0d words read from the page, expected 256", what, page.size()));
      return;
    end
    for (int address = 0; address < 256; address++) begin
      logic [31:0] value, expected;
      value = page[address];
      if (!host_access.exists(address)) begin
        if (value != 0) fail($sformatf("%s: unlisted address %04h reads %08h", what, address, value));
        continue;
      end
      if ((value & ~host_mask[address]) != 0)
        fail($sformatf("%s: %s reads %08h, reserved bits set", what, host_name[address], value));
      case (host_access[address])
        HOST_WO: if (value != 0) fail($sformatf("%s: write-only %s reads %08h", what, host_name[address], value));
        HOST_LIVE: begin
          if (address == 'h77) begin
            longint cycles = ($time - host_engine_up_ps) / 20_000;
            if (longint'(value) > cycles / 65536 + 1 || longint'(value) + 1 < cycles / 65536)
              fail($sformatf("%s: TRACE_TIME %0d after %0d engine cycles", what, value, cycles));
          end else if (address == 'h02 || address == 'h03 || address == 'h92) begin
            if (value != host_reset[address])
              fail($sformatf("%s: %s reads %08h, expected %08h", what, host_name[address], value, host_reset[address]));
          end
        end
        default: begin
          expected = written.exists(address) ? written[address] : host_reset[address];
          if (!after_reset && host_access[address] == HOST_RO) expected = value;
          if (value != expected)
            fail($sformatf("%s: %s reads %08h, expected %08h", what, host_name[address], value, expected));
        end
      endcase
    end
  endfunction

  // Every register after bring-up, read-back of RW fields, reserved bits, write-only and
  // read-only writes, unlisted addresses, multi-word commands and unknown ops.
  task automatic scenario_host_registers();
    logic [31:0] page [$];
    logic [31:0] single [$];
    logic [31:0] written [int];
    logic [31:0] none [int];
    logic [31:0] value;
    logic [31:0] response [$];
    int status, ok;
    int unlisted [$];
    logic [31:0] trace_words [$];

    host_register_map();

    // values after bring-up, in one long read and register by register
    host_read_page(page, status);
    if (status != 0) fail($sformatf("page read answered status %0d", status));
    host_check_page(page, "after bring-up", 1, none);
    foreach (host_access[address]) begin
      if (host_access[address] == HOST_LIVE) continue;
      host_read(16'(address), value, status);
      if (status != 0 || value != page[address])
        fail($sformatf("%s reads %08h with status %0d alone and %08h in the page", host_name[address], value,
                       status, page[address]));
    end

    // read-write fields
    foreach (host_access[address]) begin
      logic [31:0] patterns [3] = '{32'hffff_ffff, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
      if (host_access[address] != HOST_RW || address == 'h01 || address == 'h70 || address == 'h80 ||
          address == 'h93) continue;
      foreach (patterns[i]) begin
        host_write_ok(16'(address), patterns[i], host_name[address]);
        host_expect(16'(address), patterns[i] & host_mask[address], $sformatf("%s read-back", host_name[address]));
      end
      host_write_ok(16'(address), host_reset[address], host_name[address]);
    end

    // CONTROL below the soft reset bits, and the trace's bridge-side reset alone
    host_write_ok(REG_CONTROL, 32'hffff_ffe0, "CONTROL");
    host_expect(REG_CONTROL, 0, "CONTROL reserved bits");
    host_write_ok(REG_CONTROL, 32'h10, "CONTROL");
    host_expect(REG_CONTROL, 32'h10, "CONTROL trace bit");
    host_trace(0, 8, trace_words);
    if (trace_words.size() != 0) fail($sformatf("trace read in trace reset returned %0d words", trace_words.size()));
    host_write_ok(REG_CONTROL, 0, "CONTROL");
    host_expect(REG_CONTROL, 0, "CONTROL cleared");

    // trace modes without run, then run alone, then a clear
    host_write_ok(HOST_TRACE_CONTROL, 32'hffff_ffee, "TRACE_CONTROL");
    host_expect(HOST_TRACE_CONTROL, 32'he, "TRACE_CONTROL modes, clear reads 0");
    host_write_ok(HOST_TRACE_CONTROL, 32'h1, "TRACE_CONTROL");
    host_expect(HOST_TRACE_CONTROL, 32'h1, "TRACE_CONTROL run");
    host_read(HOST_TRACE_STATUS, value, status);
    if (status != 0 || !value[28]) fail($sformatf("TRACE_STATUS %08h with run set", value));
    host_write_ok(HOST_TRACE_CONTROL, 32'h10, "TRACE_CONTROL");
    host_expect(HOST_TRACE_CONTROL, 0, "TRACE_CONTROL after clear");
    host_read(HOST_TRACE_STATUS, value, status);
    if (status != 0 || value[31:14] != 0) fail($sformatf("TRACE_STATUS %08h after clear", value));
    written[HOST_TRACE_STATUS] = value;

    // consumer control without enable, its clear, and the backoff limit
    host_write_ok(HOST_CONSUMER_CONTROL, 32'hffff_fff6, "CONSUMER_CONTROL");
    host_expect(HOST_CONSUMER_CONTROL, 32'h6, "CONSUMER_CONTROL stall and rearm");
    host_write_ok(HOST_CONSUMER_CONTROL, 32'h8, "CONSUMER_CONTROL");
    for (int poll = 0; poll < 200; poll++) begin
      host_read(HOST_CONSUMER_CONTROL, value, status);
      if (status == 0 && value == 0) break;
      if (poll == 199 || status != 0 || (value & ~32'h8) != 0)
        fail($sformatf("CONSUMER_CONTROL %08h with status %0d after a clear", value, status));
    end
    host_write_ok(HOST_CONSUMER_BACKOFF, 32'h5, "CONSUMER_BACKOFF");
    host_expect(HOST_CONSUMER_BACKOFF, 32'h5, "CONSUMER_BACKOFF read-back");
    host_write_ok(HOST_CONSUMER_BACKOFF, 32'hffff_fff8, "CONSUMER_BACKOFF");
    host_expect(HOST_CONSUMER_BACKOFF, 0, "CONSUMER_BACKOFF reserved bits");
    host_write_ok(HOST_CONSUMER_BACKOFF, 32'h6, "CONSUMER_BACKOFF");

    // write-only registers, with writes that change nothing that is later checked
    host_write_ok(REG_CQ_DOORBELL, 32'h0000_03ff, "CQ_DOORBELL");
    host_write_ok(HOST_EQ_DOORBELL, 32'h0000_003f, "EQ_DOORBELL");
    host_write_ok(REG_CQ_CONFIG_COMMAND, 32'h3fff_ffff, "CQ_CONFIG_COMMAND with neither command bit");
    host_write_ok(REG_EQ_CONFIG_COMMAND, 32'h7fff_ffff, "EQ_CONFIG_COMMAND without configure");

    // read-only registers ignore writes
    foreach (host_access[address]) begin
      logic [31:0] previous;
      if (host_access[address] != HOST_RO && host_access[address] != HOST_LIVE) continue;
      if (address == 'h77) continue;
      host_read(16'(address), previous, status);
      host_write_ok(16'(address), 32'hffff_ffff, host_name[address]);
      host_expect(16'(address), previous, $sformatf("%s after a write", host_name[address]));
    end

    // unlisted addresses in the page and aliases of the listed ones above it
    for (int address = 0; address < 256; address++) if (!host_access.exists(address)) unlisted.push_back(address);
    foreach (host_access[address]) begin
      unlisted.push_back(address + 'h100);
      unlisted.push_back(address + 'h8000);
    end
    unlisted.push_back('h1000);
    unlisted.push_back('h7fff);
    unlisted.push_back('hffff);
    foreach (unlisted[i]) host_write_ok(16'(unlisted[i]), 32'hffff_ffff, $sformatf("unlisted %04h", unlisted[i]));
    foreach (unlisted[i])
      if (unlisted[i] >= 256) host_expect(16'(unlisted[i]), 0, $sformatf("unlisted %04h", unlisted[i]));
    host_read_page(page, status);
    if (status != 0) fail($sformatf("page read answered status %0d", status));
    host_check_page(page, "after the writes", 0, written);

    // multi-word commands
    begin
      logic [31:0] block [$] = '{32'h0001_2345, 32'h002a_0107, 32'h0000_0c08};
      host_write_block(REG_CQ_CONFIG_BASE, block, status);
      if (status != 0) fail($sformatf("three-word write answered status %0d", status));
      host_read_block(REG_CQ_CONFIG_BASE, 4, single, status);
      if (status != 0 || single.size() != 4 || single[0] != block[0] || single[1] != block[1] ||
          single[2] != block[2] || single[3] != 0)
        fail($sformatf("four-word read of CQ configuration %p with status %0d", single, status));
      block = '{0, 0, 0};
      host_write_block(REG_CQ_CONFIG_BASE, block, status);
      block = '{32'hffff_ffff, 32'h0};
      host_write_block(REG_ID, block, status);
      if (status != 0) fail($sformatf("write of ID and CONTROL answered status %0d", status));
      host_expect(REG_ID, ID_VALUE, "ID after a write");
      block.delete();
      host_write_block(REG_CQ_CONFIG_BASE, block, status);
      if (status != 0) fail($sformatf("write of count 0 answered status %0d", status));
      host_read_block(REG_ID, 0, single, status);
      if (status != 0 || single.size() != 0) fail($sformatf("read of count 0 returned %0d words, status %0d",
                                                            single.size(), status));
    end

    // unknown ops, each answered {0xf, tag, 0} after its address word
    for (int i = 0; i < 6; i++) begin
      int ops [6] = '{0, 4, 7, 8, 12, 15};
      host_call(HOST_DO_RAW, '{ops[i], 2, 1}, '{32'h0020}, response, ok);
      if (ok != 0 || response.size() != 1 || response[0][15:12] != 4'hf || response[0][7:0] != 0)
        fail($sformatf("op %h answered %p", ops[i], response));
    end
    host_trace(0, 0, trace_words);
    if (trace_words.size() != 0) fail("trace read of count 0 returned entries");
    host_expect(REG_ID, ID_VALUE, "ID after the unknown ops");
  endtask

  // one command for the three staged fields and the configure
  task automatic host_configure_cq(input int cq, input int log2_size, input int moderation_count,
                                   input int moderation_time, input int eq, input bit layout = 0,
                                   input bit keep = 1);
    logic [31:0] block [$];
    int status, base;
    base = allocate_ring(log2_size);
    block.push_back(32'(base));
    block.push_back(32'(log2_size) | (32'(layout) << 8) | (32'(eq) << 16));
    block.push_back(32'(moderation_count) | (32'(moderation_time) << 8));
    block.push_back(32'h8000_0000 | 32'(cq));
    host_write_block(REG_CQ_CONFIG_BASE, block, status);
    if (status != 0) fail($sformatf("configure of cq %0d answered status %0d", cq, status));
    void'(reference.configure_cq(cq, base, log2_size, layout, moderation_count, moderation_time, eq));
    if (keep) used_cqs.push_back(cq);
  endtask

  // the arm bit and pending event carried into the new ring, the wrong expectation that
  // +host_plant sets up, since a configure disarms the CQ and drops its pending event
  function automatic void host_carry_arm(input int cq, input cqe_tb_ring old_ring);
    cqe_tb_ring ring = reference.current[cq];
    ring.armed = old_ring.armed;
    ring.pending = old_ring.pending;
    ring.pending_kind = old_ring.pending_kind;
    ring.pending_index = old_ring.pending_index;
    old_ring.pending = 0;
    old_ring.armed = 0;
  endfunction

  task automatic host_wait_taken(input int timeout_us = 500);
    int waited = 0;
    while (stimulus.limit < longint'(records_sent) + 512 && waited < timeout_us * 10) begin
      #100_000;
      waited++;
    end
    if (stimulus.limit < longint'(records_sent) + 512)
      fail($sformatf("records not taken by dispatch: %0d sent, limit %0d", records_sent, stimulus.limit));
    #2_000_000;
  endtask

  // The outcomes of the section Requests that meet that the pins can set up in order.
  task automatic scenario_host_requests_meet();
    cqe_tb_ring old_ring;
    key_t key;
    logic [31:0] value;
    int status;
    int_queue_t writes;
    int written;

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 6});

    // reconfigure with an open run: the run is written with the old ring
    host_configure_cq(60, 4, 200, 0, 0);
    host_step(HOST_DO_DOORBELL, '{60, 0, 1});
    key = random_key();
    send_run(60, 3, key);
    host_wait_taken();
    host_configure_cq(60, 5, 200, 0, 0, 1);
    send_run(60, 5, key);
    send_run(60, 2, random_key());

    // a command with neither bit does nothing, and bit 30 is ignored with bit 31
    host_wait_taken();
    host_write_ok(REG_CQ_CONFIG_COMMAND, 32'h3fff_fc00 | 32'd60, "CQ_CONFIG_COMMAND without command bits");
    send_run(60, 2, key);
    host_wait_taken();
    begin
      int base = allocate_ring(4);
      host_write_ok(REG_CQ_CONFIG_BASE, 32'(base), "register write");
      host_write_ok(REG_CQ_CONFIG_RING, 32'h4, "register write");
      host_write_ok(REG_CQ_CONFIG_MODERATION, 32'd3, "register write");
      host_write_ok(REG_CQ_CONFIG_COMMAND, 32'hc000_0000 | 32'd60, "register write");
      void'(reference.configure_cq(60, base, 4, 0, 3, 0, 0));
    end
    send_mixed('{60}, 9, 3);

    // a configure drops a pending event, so the next arm writes none of the old ring
    host_configure_cq(317, 4, 1, 0, 0, 1);
    send(317, random_key());
    host_wait_taken();
    old_ring = reference.current[317];
    host_configure_cq(317, 4, 200, 0, 0, 1);
    if (host_plant) host_carry_arm(317, old_ring);
    for (int i = 0; i < 3; i++) send(317, random_key());
    host_wait_taken();
    host_step(HOST_DO_DOORBELL, '{317, 0, 1});

    // a configure disarms an armed queue, so its next event waits for an arm
    host_configure_cq(575, 4, 200, 0, 0, 1);
    host_step(HOST_DO_DOORBELL, '{575, 0, 1});
    host_configure_cq(575, 4, 2, 0, 0, 1);
    send_run(575, 2, random_key());

    // disable with an open run, then completions that are dropped and counted
    host_configure_cq(830, 4, 200, 0, 0);
    host_step(HOST_DO_DOORBELL, '{830, 0, 1});
    send_run(830, 4, random_key());
    host_wait_taken();
    host_step(HOST_DO_DISABLE, '{830});
    send_run(830, 3, random_key());
    host_wait_taken();
    host_read(REG_SLICE_STATUS + 16'd3, value, status);
    if (status != 0 || value[31:16] != 16'd3) fail($sformatf("SLICE_STATUS_3 %08h after three dropped", value));

    // an event that finds its EQ full is dropped and counted, and an EQ doorbell makes room
    host_step(HOST_DO_CONFIGURE_EQ, '{5, 0});
    host_configure_cq(831, 4, 1, 0, 5, 0, 0);
    for (int i = 0; i < 6; i++) begin
      host_step(HOST_DO_DOORBELL, '{831, reference.current[831].producer, 1});
      send(831, random_key());
      host_wait_taken();
    end
    host_read(REG_EVENT_STATUS, value, status);
    if (status != 0 || value[31:16] != 16'd2)
      fail($sformatf("EVENT_STATUS %08h with six events for an EQ of four entries", value));
    host_write_ok(HOST_EQ_DOORBELL, 32'd5 | (32'd4 << 16), "EQ_DOORBELL");
    for (int i = 0; i < 2; i++) begin
      host_step(HOST_DO_DOORBELL, '{831, reference.current[831].producer, 1});
      send(831, random_key());
      host_wait_taken();
    end
    host_read(REG_EVENT_STATUS, value, status);
    if (status != 0 || value[31:16] != 16'd2)
      fail($sformatf("EVENT_STATUS %08h after the EQ doorbell", value));
    writes = event_positions_written(5);
    written = 0;
    foreach (writes[e]) written += writes[e];
    if (written != 6 || writes[0] != 2 || writes[1] != 2 || writes[2] != 1 || writes[3] != 1)
      fail($sformatf("EQ of four entries written %p, expected 2 2 1 1", writes));

    // The reference model does not model a full EQ, so that queue and EQ leave its checks,
    // and the counters are checked above.
    reference.current[831].abandoned = 1;
    reference.eq_base.delete(5);
    reference.eq_log2_size.delete(5);
    check_counters = 0;
  endtask

  // link, memory and engine resets with accesses during them and queued behind their release
  task automatic host_release_and_read(input int control, input int spacers, input logic [15:0] address,
                                       output logic [31:0] value, output int status);
    logic [15:0] word, low;
    int ok;
    while (host.busy) @(posedge usb_clk_host);
    host.busy = 1;
    host.expecting = 1;
    host.to_device.push_back({4'h1, 4'hc, 8'd1});
    host.to_device.push_back(REG_CONTROL);
    host.to_device.push_back(16'(control));
    host.to_device.push_back(16'(control >> 16));
    for (int i = 0; i < spacers; i++) begin
      host.to_device.push_back({4'h2, 4'he, 8'd1});
      host.to_device.push_back(REG_CONTROL);
    end
    host.to_device.push_back({4'h2, 4'hd, 8'd1});
    host.to_device.push_back(address);
    status = -1;
    value = 0;
    host.next_word(word, ok);
    if (ok != 0 || word != {4'h9, 4'hc, 8'd0}) fail($sformatf("release answered %04h", word));
    for (int i = 0; i < spacers; i++) begin
      for (int j = 0; j < 4 && ok == 0; j++) host.next_word(word, ok);
      if (ok != 0 || word != {4'hc, 4'he, 8'd0}) fail($sformatf("spacer %0d status word %04h", i, word));
    end
    host.next_word(word, ok);
    if (ok == 0 && word == {4'ha, 4'hd, 8'd1}) begin
      host.next_word(low, ok);
      if (ok == 0) host.next_word(word, ok);
      value = {word, low};
      if (ok == 0) host.next_word(word, ok);
      if (ok == 0 && word[15:8] == {4'hc, 4'hd} && word[7:1] == 0) status = int'(word[0]);
      else fail($sformatf("read after the release: status word %04h", word));
    end else begin
      fail($sformatf("read after the release answered %04h", word));
    end
    host.finish_command();
  endtask

  task automatic host_release_read(input int control, input int spacers, input logic [15:0] address,
                                   output logic [31:0] value, output int status);
    logic [31:0] result [$];
    host_call(HOST_DO_RELEASE_READ, '{control, spacers, int'(address)}, '{}, result, status);
    value = result.size() > 0 ? result[0] : 32'h0;
  endtask

  int     host_first_request_cycles [$];
  longint host_release_ps = -1;
`ifndef GATE_NETLIST
  always @(posedge dut.rst_engine_n) host_release_ps = $time;
  always @(posedge dut.reg_request_valid)
    if (host_release_ps >= 0) begin
      host_first_request_cycles.push_back(int'(($time - host_release_ps) / 20_000));
      host_release_ps = -1;
    end
`endif

  task automatic host_wait_status(input logic [31:0] wanted, input int timeout_us);
    logic [31:0] value;
    int status;
    for (int waited = 0; waited <= timeout_us; waited += 5) begin
      host_read(REG_STATUS, value, status);
      if (status == 0 && value[4:0] == wanted[4:0] && stimulus.running) return;
      #5_000_000;
    end
    fail($sformatf("STATUS %08h, not %08h, %0d us after a reset", value, wanted, timeout_us));
  endtask

  task automatic scenario_host_reset_access();
    logic [31:0] value, lane_lock, committed, page [$];
    logic [31:0] pair [$];
    int status;
    int refused = 0;
    int accepted = 0;
    int cqs [$] = '{17, 273, 529, 785};

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 5});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 7, i % 2, 32, 0, 1});
    send_mixed(cqs, 120);
    host_step(HOST_DO_DRAIN, '{3000});
    host_read(HOST_LANE_LOCK, lane_lock, status);
    host_read(REG_LINK_COMMITTED, committed, status);

    // engine domain: refused during the reset, reads too, and back to reset values after
    host_write_ok(REG_CQ_CONFIG_BASE, 32'h1234, "CQ_CONFIG_BASE");
    host_write_ok(REG_CONTROL, 32'h1, "CONTROL engine reset");
    host_read(REG_ID, value, status);
    if (status != (host_plant ? 0 : 1) || value != 0)
      fail($sformatf("ID in the engine reset reads %08h with status %0d", value, status));
    host_read(REG_CQ_CONFIG_BASE, value, status);
    if (status != 1 || value != 0) fail($sformatf("CQ_CONFIG_BASE in the engine reset reads %08h with status %0d", value, status));
    host_write(REG_CQ_CONFIG_RING, 32'h5, status);
    if (status != 1) fail($sformatf("write in the engine reset answered status %0d", status));
    host_read_block(REG_ID, 2, pair, status);
    if (status != 1 || pair.size() != 2 || pair[0] != 0 || pair[1] != 1)
      fail($sformatf("ID and CONTROL in the engine reset read %p with status %0d", pair, status));
    host_expect(REG_CONTROL, 32'h1, "CONTROL in the engine reset");

    // the read queued behind the release, with 0 to 9 status-word spacers between
    for (int step = 0; step < 30; step++) begin
      if (step != 0) begin
        host_write_ok(REG_CONTROL, 32'h1, "CONTROL engine reset");
        #(500_000 + (step % 7) * 3_000);
      end
      host_release_read(0, step / 3, REG_ID, value, status);
      if (!((status == 1 && value == 0) || (status == 0 && value == ID_VALUE)))
        fail($sformatf("step %0d: ID read after the release %08h with status %0d", step, value, status));
      if (status == 0) accepted++;
      else refused++;
      #1_000_000;
    end
    if (refused == 0 || accepted == 0)
      fail($sformatf("release sweep: %0d refused and %0d accepted, both outcomes expected", refused, accepted));
    foreach (host_first_request_cycles[i])
      if (host_first_request_cycles[i] < 3)
        fail($sformatf("a register request reached the engine %0d cycles after its reset", host_first_request_cycles[i]));
    $display("INFO engine release sweep: %0d reads refused, %0d accepted, first requests after the reset at %p engine cycles",
             refused, accepted, host_first_request_cycles);
    host_expect(REG_CQ_CONFIG_BASE, 0, "CQ_CONFIG_BASE after the engine reset");
    host_expect(HOST_TRACE_SELECT, 32'h3fe, "TRACE_SELECT after the engine reset");
    for (int k = 0; k < 4; k++) host_expect(REG_SLICE_STATUS + 16'(k), 32'h40, "SLICE_STATUS after the engine reset");
    host_expect(REG_EVENT_STATUS, 0, "EVENT_STATUS after the engine reset");
    reference.engine_reset();
    used_cqs.delete();
    check_counters = 0;

    // memory domain: registers readable with status 0, SDRAM bits 0, link counters kept
    reset_seen[1] = 0;
    host_write_ok(REG_CONTROL, 32'h2, "CONTROL memory reset");
    #2_000_000;
    host_read(REG_STATUS, value, status);
    if (status != 0 || value[4:3] != 0) fail($sformatf("STATUS %08h with status %0d in the memory reset", value, status));
    // the memory reset restarts the link PHY, so the lanes lose word lock until it ends
    host_expect(HOST_LANE_LOCK, host_plant ? lane_lock : 32'h0, "LANE_LOCK in the memory reset");
    host_expect(REG_LINK_COMMITTED, committed, "LINK_COMMITTED in the memory reset");
    host_expect(REG_ID, ID_VALUE, "ID in the memory reset");
    host_release_read(0, 0, REG_STATUS, value, status);
    if (status != 0 || value[4:3] != 0) fail($sformatf("STATUS %08h with status %0d after the memory reset", value, status));
    host_release_read(2, 0, REG_LINK_COMMITTED, value, status);
    if (status != 0 || value != committed) fail($sformatf("LINK_COMMITTED %0d with status %0d right after a memory reset", value, status));
    host_release_read(0, 0, REG_LINK_COMMITTED, value, status);
    if (status != 0 || value != committed) fail($sformatf("LINK_COMMITTED %0d with status %0d after the memory reset", value, status));
    if (!reset_seen[1]) fail("memory domain reset never asserted");
    host_wait_status(32'h1f, 600);
    host_expect(HOST_LANE_LOCK, lane_lock, "LANE_LOCK after the memory reset");

    // link domains: accesses answered with status 0 during and right after
    for (int side = 0; side < 2; side++) begin
      int retrains = stimulus.retrains;
      host_write_ok(REG_CONTROL, 32'h4 << side, "CONTROL link reset");
      #1_000_000;
      host_expect(REG_LINK_COMMITTED, committed, "LINK_COMMITTED in a link reset");
      host_release_read(0, 0, REG_ID, value, status);
      if (status != 0 || value != ID_VALUE) fail($sformatf("ID %08h with status %0d after a link reset", value, status));
      host_wait_status(32'h1f, 300);
      if (stimulus.retrains == retrains) fail($sformatf("link reset of side %0d did not retrain", side));
    end

    // bridge domain: a command waiting in the FIFO chip while the bridge is in reset is
    // taken when it leaves reset, and CONTROL reads 0 after it
    host_write_ok(REG_CONTROL, 32'h10, "CONTROL trace bit");
    repeat (4) @(posedge usb_clk_host);
    reset_seen[2] = 0;
    usb_clock_stopped = 1;
    #3_000_000;
    fork
      begin
        host_read(REG_CONTROL, value, status);
        if (status != 0 || value != 0) fail($sformatf("CONTROL %08h with status %0d after the bridge reset", value, status));
      end
      begin
        #1_000_000;
        usb_clock_stopped = 0;
      end
    join
    if (!reset_seen[2]) fail("bridge reset never asserted");
    host_expect(REG_ID, ID_VALUE, "ID after the bridge reset");

    // new queues after the engine reset
    cqs = '{18, 274, 530, 786};
    host_step(HOST_DO_CONFIGURE_EQ, '{0, 5});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 7, i % 2, 32, 0, 1});
    send_mixed(cqs, 120);
    host_step(HOST_DO_DRAIN, '{3000});
  endtask

  // pin trace for a failing run
  bit host_trace_pins = $test$plusargs("host_trace_pins");
  always @(posedge usb_clk_host)
    if (host_trace_pins && (usb_rd_n === 1'b0 || usb_wr_n === 1'b0))
      $display("PINS %0t rd %b wr %b rxf %b txe %b data %04h", $time, usb_rd_n, usb_wr_n, usb_rxf_n, usb_txe_n, usb_data);

  // the bridge pins while the bridge domain is in reset
`ifndef GATE_NETLIST
  always @(posedge usb_clk_host)
    if (host.device_started && dut.rst_bridge_n === 1'b0 &&
        (usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_oe_n !== 1'b1 || usb_be !== 2'b00))
      fail($sformatf("bridge pins rd %b wr %b oe %b be %b in the bridge reset", usb_rd_n, usb_wr_n, usb_oe_n, usb_be));
`endif

  // engine cycles from the end of the engine reset to each arm issued to the event unit
  bit host_arm_watch;
  int host_arm_cycles [$];
`ifndef GATE_NETLIST
  always @(posedge dut.clk_engine)
    if (host_arm_watch && dut.trace_tap.arm_valid) host_arm_cycles.push_back(int'(($time - host_engine_up_ps) / 20_000));
`endif

  // Queues configured and armed during the event unit's clear after an engine reset, then
  // one arm for each of the 1,024 queues, each releasing a pending event.
  task automatic scenario_host_arms();
    int armed [$];
    int queues [48];
    int bases [48];
    int status;
    logic [15:0] word;
    int configure_statuses [$];
    int statuses [$];

    // engine held in reset, then the release and a stream behind it that configures 48 queues
    // and arms each one, the first arms landing in the clear of the event unit
    host_write_ok(REG_CONTROL, 32'h1, "CONTROL engine reset");
    #1_000_000;
    foreach (queues[k]) begin
      queues[k] = k * 21 % 1024;
      bases[k] = allocate_ring(3);
    end
    begin
      logic [31:0] stream [$];
      logic [31:0] responses [$];
      stream = '{{4'h1, 4'h1, 8'd1}, REG_CONTROL, 0, 0};
      foreach (queues[k]) begin
        stream.push_back({4'h1, 4'(k), 8'd4});
        stream.push_back(REG_CQ_CONFIG_BASE);
        stream.push_back(32'(bases[k] & 16'hffff));
        stream.push_back(32'(bases[k] >> 16));
        stream.push_back(32'd3 | (32'(k % 2) << 8));
        stream.push_back(32'd0);
        stream.push_back(32'd1);
        stream.push_back(32'd0);
        stream.push_back(32'(queues[k]));
        stream.push_back(32'h8000);
        stream.push_back({4'h1, 4'(k), 8'd1});
        stream.push_back(REG_CQ_DOORBELL);
        stream.push_back(32'(queues[k]));
        stream.push_back(32'h8000);
      end
      host_arm_watch = 1;
      host_call(HOST_DO_STREAM, '{97}, stream, responses, status);
      host_arm_watch = 0;
      foreach (queues[k]) begin
        for (int command = 0; command < 2; command++) begin
          logic [31:0] response = responses[2 * k + command + 1];
          word = 16'(response);
          if (command == 0) configure_statuses.push_back(response == 32'hffff_ffff ? -1 : int'(word[7:0]));
          else statuses.push_back(response == 32'hffff_ffff ? -1 : int'(word[7:0]));
          if (word[15:8] != {4'h9, 4'(k)}) fail($sformatf("command %0d of queue %0d answered %04h", command, k, word));
        end
      end
    end
    begin
      longint cycles = ($time - host_engine_up_ps) / 20_000;
      int taken = 0;
      int in_clear = 0;
      foreach (statuses[i]) if (statuses[i] == 0 && configure_statuses[i] == 0) taken++;
      foreach (host_arm_cycles[i]) if (host_arm_cycles[i] < 1024) in_clear++;
      $display("INFO %0d of 48 queues configured and armed with status 0 within %0d engine cycles of the engine reset, arms issued at cycles %p",
               taken, cycles, host_arm_cycles);
      if (taken < 8) fail($sformatf("only %0d arms taken after the engine reset", taken));
`ifndef GATE_NETLIST
      if (in_clear < 2) fail($sformatf("only %0d arms issued within the 1,024-cycle clear", in_clear));
`endif
    end
    reference.engine_reset();
    check_counters = 0;

    // each queue whose configure and arm completed with status 0 must write its first event
    // at once
    host_step(HOST_DO_CONFIGURE_EQ, '{0, 9});
    foreach (queues[k]) begin
      if (configure_statuses[k] != 0) continue;
      void'(reference.configure_cq(queues[k], bases[k], 3, k % 2, 1, 0, 0));
      if (statuses[k] == 0) armed.push_back(queues[k]);
    end
    $display("INFO queues armed with status 0 after the engine reset: %p", armed);
    if (!host_plant) foreach (armed[i]) reference.current[armed[i]].armed = 1;
    foreach (queues[k]) send(queues[k], random_key());
    host_wait_taken();
  endtask

  // no arm lost for 1,024 queues armed back to back behind pending events
  task automatic scenario_host_arms_all();
    logic [15:0] word;
    int ok;
    host_step(HOST_DO_CONFIGURE_EQ, '{1, 8});
    for (int cq = 0; cq < NUM_CQ; cq++) host_configure_cq(cq, 3, 1, 0, 1, cq % 2, 0);
    for (int cq = 0; cq < NUM_CQ; cq++) send(cq, random_key());
    host_wait_taken(2000);
    begin
      logic [31:0] stream [$];
      logic [31:0] responses [$];
      int status;
      for (int cq = 0; cq < NUM_CQ; cq++) begin
        reference.doorbell(cq, 0, 1);
        if (host_plant && cq == 5) continue;
        stream.push_back({4'h1, 4'(cq), 8'd1});
        stream.push_back(REG_CQ_DOORBELL);
        stream.push_back(32'(cq));
        stream.push_back(32'h8000);
      end
      host_call(HOST_DO_STREAM, '{stream.size() / 4}, stream, responses, status);
      foreach (responses[i])
        if (responses[i][15:12] != 4'h9 || responses[i][7:0] != 0) fail($sformatf("arm %0d answered %04h", i, responses[i]));
    end
    #20_000_000;
  endtask

  // engine resets struck at every state of the record FIFO's output handshake
  bit     host_sweep_active;
  int     host_handshake_state;
  int     host_handshake_bins [int];
`ifndef GATE_NETLIST
  always @(negedge dut.clk_engine)
    host_handshake_state = (int'(dut.link.receiver.record_fifo.record_valid) << 5) |
                           (int'(dut.link.receiver.record_fifo.record_ready) << 4) |
                           (int'(dut.link.receiver.record_fifo.fetch) << 3) |
                           (int'(dut.link.receiver.record_fifo.in_flight) << 2) |
                           int'(dut.link.receiver.record_fifo.held);
  always @(negedge dut.rst_engine_n)
    if (host_sweep_active)
      host_handshake_bins[host_handshake_state] = host_handshake_bins.exists(host_handshake_state) ?
                                                  host_handshake_bins[host_handshake_state] + 1 : 1;
`endif

  task automatic scenario_host_engine_reset_records();
    int steps = 24;
    int mismatches = 0;
    string bin_text;
    host_sweep_active = 1;
    for (int step = 0; step < steps; step++) begin
      int cqs [$];
      int first, read_at_reset, dropped;
      logic [31:0] value;
      int status;
      longint limit_seen;

      host_step(HOST_DO_CONFIGURE_EQ, '{0, 5});
      for (int k = 0; k < 4; k++) begin
        host_step(HOST_DO_CONFIGURE_CQ, '{256 * k + 40 + step % 8, 7, k % 2, 32, 0, 1});
        cqs.push_back(256 * k + 40 + step % 8);
      end
      stimulus.idle_percent = (step % 4) * 30;
      first = records_sent;
      send_mixed(cqs, 80);
      while (stimulus.acknowledged < first + 10) #100_000;
      #(longint'(step % 6) * 170_000 + longint'(step) * 3_000);

      // the limit during the reset gives the records that dispatch read before it
      host_write_ok(REG_CONTROL, 32'h1, "register write");
      #1_500_000;
      limit_seen = stimulus.limit;
      host_write_ok(REG_CONTROL, 0, "register write");
      read_at_reset = int'(limit_seen - 512) + (host_plant ? 1 : 0);
      reference.engine_reset();
      used_cqs.delete();
      stimulus.idle_percent = 0;
      host_wait_taken();

      // every record read after the reset goes to a disabled queue and is counted once
      dropped = 0;
      for (int k = 0; k < 4; k++) begin
        for (int attempt = 0; attempt < 10; attempt++) begin
          host_read(REG_SLICE_STATUS + 16'(k), value, status);
          if (status == 0) break;
          #1_000_000;
        end
        dropped += int'(value[31:16]);
      end
      if (dropped != records_sent - read_at_reset) begin
        if (mismatches < 8)
          fail($sformatf("step %0d: %0d records read before the reset and %0d dropped after it, %0d sent",
                         step, read_at_reset, dropped, records_sent));
        mismatches++;
      end
      if (read_at_reset <= first || read_at_reset >= records_sent)
        $display("INFO step %0d: reset outside the burst, %0d of %0d..%0d read", step, read_at_reset, first,
                 records_sent);
    end
    host_sweep_active = 0;
    check_counters = 0;
    foreach (host_handshake_bins[state])
      bin_text = {bin_text, $sformatf(" valid %0d ready %0d fetch %0d in-flight %0d held %0d: %0d;", state >> 5 & 1,
                              state >> 4 & 1, state >> 3 & 1, state >> 2 & 1, state & 3, host_handshake_bins[state])};
    $display("INFO record handshake at the engine resets:%s", bin_text);
`ifndef GATE_NETLIST
    if (!host_handshake_bins.exists('b110001) && !host_handshake_bins.exists('b110010) &&
        !host_handshake_bins.exists('b111001) && !host_handshake_bins.exists('b110110) &&
        !host_handshake_bins.exists('b111010) && !host_handshake_bins.exists('b110101) &&
        !host_handshake_bins.exists('b111101) && !host_handshake_bins.exists('b111110))
      fail("no engine reset struck a record taken by dispatch");
`endif

    // queues after the last reset take every record once
    begin
      int cqs [$] = '{19, 275, 531, 787};
      host_step(HOST_DO_CONFIGURE_EQ, '{0, 5});
      foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 7, i % 2, 32, 0, 1});
      send_mixed(cqs, 200);
      host_step(HOST_DO_DRAIN, '{3000});
    end
  endtask

  // time moderation, with the bounds of the section Timer bound of the specification
  typedef struct {
    int     cq;
    int     producer_index;
    int     moderation_time;
    bit     armed;
    longint earliest_ps;
    longint taken_ps;
    longint latest_ps;
  } host_timer_event_t;

  host_timer_event_t host_timer_events [$];

  // the terms of the timer bound, in ps
  localparam longint HOST_TIMER_REQUEST_PS = 263 * 20_000;
  localparam longint HOST_TIMER_ENGINE_PS = 283 * 20_000;
  localparam longint HOST_TIMER_MEMORY_PS = 118 * 8_000;
  localparam longint HOST_TIMER_AHEAD_PS = 76 * 8_000;
  localparam longint HOST_TIMER_DOORBELL_PS = 2 * 20_000;
  localparam longint HOST_TIMER_REFRESH_PS = 28 * 8_000;
  localparam longint HOST_TIMER_REFRESH_INTERVAL_PS = 960 * 8_000;

  // register doorbells, which may hold a timer operation and an event request for a cycle each
  longint host_doorbell_ps [$];

  // The first time the event unit took each event request, by cq and producer index.
  longint host_request_ps [int];
`ifndef GATE_NETLIST
  always @(posedge dut.clk_engine)
    for (int k = 0; k < 4; k++)
      if (dut.trace_tap.event_request_valid[k]) begin
        int key;
        key = int'(dut.trace_tap.event_request[k].cq) * 8192 + int'(dut.trace_tap.event_request[k].producer_index);
        if (!host_request_ps.exists(key)) host_request_ps[key] = $time;
      end
`endif

  // time of the first write of an event entry for cq with the producer index, or -1
  function automatic longint host_event_write_ps(input int eq, input int cq, input int producer_index);
    longint first = -1;
    if (!reference.eq_base.exists(eq)) return -1;
    for (int chip = 0; chip < 2; chip++) begin
      int count = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < count; k++) begin
        write_entry_t entry;
        int offset;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        offset = line_address_of(entry.chip, entry.chip_line) - reference.eq_base[eq];
        if (offset < 0 || offset >= (1 << reference.eq_log2_size[eq])) continue;
        for (int sub = 0; sub < 4; sub++) begin
          event_entry_t event_entry;
          if (entry.byte_mask[16 * sub +: 16] == 0) continue;
          event_entry = entry.data[128 * sub +: 128];
          if (int'(event_entry.cq) == cq && int'(event_entry.producer_index) == producer_index &&
              (first < 0 || entry.time_ps < first))
            first = entry.time_ps;
        end
      end
    end
    return first;
  endfunction

  // event entries of the EQ written to either chip in [from_ps, to_ps)
  function automatic int host_event_writes_between(input int eq, input longint from_ps, input longint to_ps);
    int writes = 0;
    for (int chip = 0; chip < 2; chip++) begin
      int count = chip == 0 ? sdram_a.write_log.size() : sdram_b.write_log.size();
      for (int k = 0; k < count; k++) begin
        write_entry_t entry;
        int offset;
        entry = chip == 0 ? sdram_a.write_log[k] : sdram_b.write_log[k];
        if (entry.time_ps < from_ps || entry.time_ps >= to_ps) continue;
        offset = line_address_of(entry.chip, entry.chip_line) - reference.eq_base[eq];
        if (offset < 0 || offset >= (1 << reference.eq_log2_size[eq])) continue;
        for (int sub = 0; sub < 4; sub++) if (entry.byte_mask[16 * sub +: 16] != 0) writes++;
      end
    end
    return writes;
  endfunction

  function automatic int host_doorbells_between(input longint from_ps, input longint to_ps);
    int doorbells = 0;
    foreach (host_doorbell_ps[i]) if (host_doorbell_ps[i] >= from_ps && host_doorbell_ps[i] < to_ps) doorbells++;
    return doorbells;
  endfunction

  function automatic int host_requests_ahead(input host_timer_event_t expected, input longint taken_ps);
    int ahead = 0;
    foreach (host_timer_events[i]) begin
      int key = host_timer_events[i].cq * 8192 + host_timer_events[i].producer_index;
      if (host_timer_events[i].cq / 256 == expected.cq / 256 && host_request_ps.exists(key) &&
          host_request_ps[key] >= expected.earliest_ps && host_request_ps[key] < taken_ps)
        ahead++;
    end
    return ahead;
  endfunction

  // The first unsignaled completion writes the deadline in S4 of its slice before the
  // stimulus sees the credit limit pass it (taken_ps), and the deadline falls 1 us short of
  // the moderation time after it is sent at the earliest (earliest_ps).
  task automatic host_timer_burst(input int cq, input int length, input key_t key, input bit expect_armed);
    longint sent_ps, taken_ps;
    int index;
    cqe_tb_ring ring = reference.current[cq];
    sent_ps = $time;
    index = records_sent;
    send_run(cq, length, key);
    while (stimulus.limit <= longint'(index) + 512) #20_000;
    taken_ps = $time;
    if (ring.unsignaled > 0 && ring.moderation_time > 0) begin
      host_timer_event_t expected;
      expected.cq = cq;
      expected.moderation_time = ring.moderation_time;
      expected.earliest_ps = sent_ps + longint'(ring.moderation_time - 1) * 1_000_000;
      expected.taken_ps = taken_ps;
      expected.latest_ps = host_plant ? expected.earliest_ps : taken_ps + longint'(ring.moderation_time) * 1_000_000;
      expected.armed = ring.armed;
      ring.close_run();
      expected.producer_index = ring.producer & 16'h1fff;
      if (expect_armed != ring.armed) fail($sformatf("cq %0d arm state in the reference differs from the plan", cq));
      ring.post_event(EVENT_COMPLETION, ring.producer);
      host_timer_events.push_back(expected);
    end
  endtask

  task automatic scenario_host_timer_moderation();
    int queues [$] = '{44, 300, 556, 812};
    int times [4] = '{3, 10, 6, 20};
    int counts [4] = '{0, 0, 4, 0};
    key_t key;

    host_step(HOST_DO_CONFIGURE_EQ, '{2, 6});
    foreach (queues[i]) begin
      host_configure_cq(queues[i], 6, counts[i], times[i], 2, i % 2);
      host_step(HOST_DO_DOORBELL, '{queues[i], 0, 1});
    end

    // one burst per queue, each closed by its timer
    fork
      host_timer_burst(44, 3, random_key(), 1);
      host_timer_burst(300, 1, random_key(), 1);
      host_timer_burst(556, 2, random_key(), 1);
      host_timer_burst(812, 5, random_key(), 1);
    join
    #30_000_000;

    // re-arm, then a burst that the count closes and a remainder that the timer closes,
    // pending because the count event took the arm
    foreach (queues[i]) host_step(HOST_DO_DOORBELL, '{queues[i], reference.current[queues[i]].producer, 1});
    key = random_key();
    host_timer_burst(556, 6, key, 0);
    #12_000_000;

    // a completion after the timer has closed the run opens a new run
    host_step(HOST_DO_DOORBELL, '{44, reference.current[44].producer, 1});
    key = random_key();
    host_timer_burst(44, 2, key, 1);
    #9_000_000;
    host_timer_burst(44, 2, key, 0);
    #9_000_000;
    host_step(HOST_DO_DOORBELL, '{44, reference.current[44].producer, 1});

    // an expiry on a disarmed queue leaves the event pending until the arm
    host_timer_burst(300, 4, random_key(), 1);
    #17_000_000;
    host_timer_burst(300, 2, random_key(), 0);
    #17_000_000;
    host_step(HOST_DO_DOORBELL, '{300, reference.current[300].producer, 1});

    // sixteen queues of one slice expiring in the same scan
    for (int i = 0; i < 16; i++) begin
      host_configure_cq(600 + i, 4, 0, 4, 2, i % 2);
      host_step(HOST_DO_DOORBELL, '{600 + i, 0, 1});
    end
    begin
      int done = 0;
      for (int i = 0; i < 16; i++)
        fork
          automatic int queue = 600 + i;
          begin
            host_timer_burst(queue, 1 + queue % 3, random_key(), 1);
            done++;
          end
        join_none
      while (done < 16) #100_000;
    end
    #15_000_000;

    // Each event is written within the timer bound of its deadline (latest_ps), plus its
    // share for the events written ahead of it and the doorbells since its deadline.
    foreach (host_timer_events[i]) begin
      host_timer_event_t expected = host_timer_events[i];
      int key = expected.cq * 8192 + expected.producer_index;
      longint written = host_event_write_ps(2, expected.cq, expected.producer_index);
      longint bound, request_bound;
      int ahead, doorbells;
      ahead = written < 0 ? 0 : host_event_writes_between(2, expected.earliest_ps, written);
      doorbells = host_doorbells_between(expected.earliest_ps, written < 0 ? $time : written);
      bound = expected.latest_ps + HOST_TIMER_ENGINE_PS + HOST_TIMER_MEMORY_PS + longint'(ahead) * HOST_TIMER_AHEAD_PS
              + longint'(doorbells) * HOST_TIMER_DOORBELL_PS;
      bound += (bound - expected.latest_ps) / HOST_TIMER_REFRESH_INTERVAL_PS * HOST_TIMER_REFRESH_PS;
`ifndef GATE_NETLIST
      if (!host_request_ps.exists(key)) begin
        fail($sformatf("cq %0d: no event request for producer %0d", expected.cq, expected.producer_index));
      end else begin
        int requests = host_requests_ahead(expected, host_request_ps[key]);
        request_bound = expected.latest_ps + HOST_TIMER_REQUEST_PS + longint'(requests) * HOST_TIMER_AHEAD_PS
                        + longint'(doorbells) * HOST_TIMER_DOORBELL_PS;
        $display("INFO cq %0d producer %0d: request %0.2f us after the deadline, bound %0.2f us with %0d ahead",
                 expected.cq, expected.producer_index,
                 (host_request_ps[key] - expected.taken_ps) / 1.0e6 - expected.moderation_time,
                 (request_bound - expected.taken_ps) / 1.0e6 - expected.moderation_time, requests);
        if (host_request_ps[key] < expected.earliest_ps || host_request_ps[key] > request_bound)
          fail($sformatf("cq %0d: event request for producer %0d at %0.2f us, bounds %0.2f to %0.2f us", expected.cq,
                         expected.producer_index, host_request_ps[key] / 1.0e6, expected.earliest_ps / 1.0e6,
                         request_bound / 1.0e6));
      end
`endif
      if (expected.armed && written >= 0)
        $display("INFO cq %0d producer %0d: written %0.2f us after the deadline, bound %0.2f us with %0d ahead, %0d doorbells",
                 expected.cq, expected.producer_index, (written - expected.taken_ps) / 1.0e6 - expected.moderation_time,
                 (bound - expected.taken_ps) / 1.0e6 - expected.moderation_time, ahead, doorbells);
      if (expected.armed && written < 0)
        fail($sformatf("cq %0d: no event written for producer %0d", expected.cq, expected.producer_index));
      else if (expected.armed && (written < expected.earliest_ps || written > bound))
        fail($sformatf("cq %0d: event for producer %0d written at %0.2f us, bounds %0.2f to %0.2f us", expected.cq,
                       expected.producer_index, written / 1.0e6, expected.earliest_ps / 1.0e6, bound / 1.0e6));
    end
    $display("INFO %0d timer events checked against their bounds", host_timer_events.size());
  endtask

  // A capture of accepted completions only, started by a trigger in mid-traffic, wrapped,
  // stopped, and read back whole through the pins.
  task automatic scenario_host_trace();
    int cqs [$] = '{50, 51, 306, 562, 818};
    int trigger_cq = 562;
    int trigger_record = -1;
    int first_pointer, pointer, entries, start;
    logic [31:0] value;
    int status;
    logic [31:0] words [$];
    int checked = 0;
    int reported = 0;
    record_t sent [int];

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 6});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 11, i % 2, 64, 0, 1});
    send_mixed('{50, 51, 306, 818}, 300);
    host_step(HOST_DO_DRAIN, '{3000});

    // completions only, triggered by the first completion to one queue
    host_read(HOST_TRACE_STATUS, value, status);
    first_pointer = int'(value[13:0]);
    host_write_ok(HOST_TRACE_SELECT, 32'h2, "TRACE_SELECT");
    host_write_ok(HOST_TRACE_TRIGGER, 32'h1 | 32'h10 | (32'(trigger_cq) << 16), "TRACE_TRIGGER");
    host_write_ok(HOST_TRACE_CONTROL, 32'h13, "TRACE_CONTROL");
    begin
      int earlier = records_sent;
      send_mixed('{50, 51, 306, 818}, 400);
      trigger_record = records_sent;
      send_run(trigger_cq, 3, random_key());
      for (int run = 0; run < 1125; run++) send_run(cqs[run % cqs.size()], 8, random_key());
      if (trigger_record < earlier) fail("trigger record misplaced");
    end
    host_step(HOST_DO_DRAIN, '{6000});
    host_write_ok(HOST_TRACE_CONTROL, 0, "TRACE_CONTROL stop");

    host_read(HOST_TRACE_STATUS, value, status);
    pointer = int'(value[13:0]);
    entries = int'(value[27:14]);
    $display("INFO trace status %08h, pointer %0d entries %0d, trigger record %0d, %0d records sent", value,
             pointer, entries, trigger_record, records_sent);
    if (entries != 8192 || !value[31] || !value[29] || value[28])
      fail($sformatf("TRACE_STATUS %08h after %0d completions from the trigger", value, records_sent - trigger_record));
    if (((pointer - first_pointer) & 16'h3fff) != ((records_sent - trigger_record) & 16'h3fff))
      fail($sformatf("trace pointer %0d from %0d, expected %0d entries written", pointer, first_pointer,
                     records_sent - trigger_record));
    host_expect(HOST_TRACE_TRIGGER_PTR, 32'(first_pointer), "TRACE_TRIGGER_POINTER");
    host_expect(HOST_TRACE_LOST, 0, "TRACE_LOST");

    // every entry of the last 8,192, oldest first, against the records in stimulus order
    start = (pointer - 8192) & 16'h3fff;
    for (int read = 0; read < 8192; read += 255) begin
      int count = 8192 - read < 255 ? 8192 - read : 255;
      host_trace((start + read) & 16'h3fff, count, words);
      if (words.size() != 5 * count) begin
        fail($sformatf("trace read at %0d returned %0d words for %0d entries", read, words.size(), count));
        break;
      end
      for (int i = 0; i < count; i++) begin
        logic [63:0] entry;
        logic [15:0] tail;
        int expected_index, cq;
        record_t r;
        entry = {16'(words[5 * i + 3]), 16'(words[5 * i + 2]), 16'(words[5 * i + 1]), 16'(words[5 * i])};
        tail = 16'(words[5 * i + 4]);
        expected_index = records_sent - 8192 + read + i + (host_plant ? 1 : 0);
        r = stimulus.record_at(expected_index);
        cq = int'(entry[43:34]);
        if (entry[63:60] != 4'd1 || cq != int'(r.cq) || entry[33:32] != r.source || entry[31:24] != r.opcode ||
            entry[23:16] != r.status || entry[15:0] != r.wqe_counter || tail[13:0] != 14'((start + read + i)) ||
            tail[15:14] != 0) begin
          if (reported < 8)
            fail($sformatf("trace entry %0d (pointer %0d): %016h %04h, expected completion of record %0d, %s", read + i,
                           (start + read + i) & 16'h3fff, entry, tail, expected_index, record_text(r)));
          reported++;
        end
        checked++;
      end
    end
    $display("INFO %0d trace entries read, %0d differ", checked, reported);
  endtask

  task automatic scenario_host_protocol();
    int cqs [$] = '{3, 259, 515, 771};
    logic [31:0] value;
    logic [31:0] block [$];
    logic [31:0] back [$];
    int status;
    host_step(HOST_DO_CONFIGURE_EQ, '{0, 5});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 8, i % 2, 16, 0, 1});

    // traffic with both FIFO flags stalling, and register commands of every kind
    host.txe_stall_percent = 40;
    host.rxf_gap_percent = 40;
    fork
      send_mixed(cqs, 600);
      for (int i = 0; i < 60; i++) begin
        host_expect(REG_ID, ID_VALUE, "ID under stalls");
        block = '{32'(i), 32'(i) << 4, 32'(i) << 8};
        host_write_block(REG_CQ_CONFIG_BASE, block, status);
        host_read_block(REG_CQ_CONFIG_BASE, 3, back, status);
        if (status != 0 || back.size() != 3 || back[0] != (block[0] & 32'h3_ffff) ||
            back[1] != (block[1] & 32'h3f_010f) || back[2] != (block[2] & 32'hffff))
          fail($sformatf("configuration read-back %p for %p", back, block));
      end
    join
    host.txe_stall_percent = 0;
    host.rxf_gap_percent = 0;

    // a read strobe forced on the pins while the FIFO chip is empty
    if (host_plant) begin
      @(posedge usb_clk_host);
      #3_000 force usb_rd_n = 1'b0;
      @(posedge usb_clk_host);
      #3_000 release usb_rd_n;
    end
    host_step(HOST_DO_DRAIN, '{3000});
    $display("INFO bridge host: %0d commands, %0d words sent, %0d received, %0d strobes checked",
             host.commands, host.words_sent, host.words_received, host.strobes_checked);
  endtask

  // Each scenario runs in a process of its own, so that the compiler gets several coroutines
  // of moderate size instead of one that holds every scenario.
  string host_scenario;
  event  host_scenario_start;
  bit    host_scenario_done;

  task automatic dispatch_host(input string name, inout bit found);
    found = 0;
    case (name)
      "host_protocol",
      "host_registers",
      "host_requests_meet",
      "host_reset_access",
      "host_arms",
      "host_arms_all",
      "host_engine_reset_records",
      "host_timer_moderation",
      "host_trace": found = 1;
      default: ;
    endcase
    if (found) begin
      host_scenario = name;
      ->host_scenario_start;
      while (!host_scenario_done) @(posedge usb_clk_host);
    end
  endtask

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_protocol") begin
      scenario_host_protocol();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_registers") begin
      scenario_host_registers();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_requests_meet") begin
      scenario_host_requests_meet();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_reset_access") begin
      scenario_host_reset_access();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_arms") begin
      scenario_host_arms();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_arms_all") begin
      scenario_host_arms_all();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_engine_reset_records") begin
      scenario_host_engine_reset_records();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_timer_moderation") begin
      scenario_host_timer_moderation();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_trace") begin
      scenario_host_trace();
      host_scenario_done = 1;
    end
  end
