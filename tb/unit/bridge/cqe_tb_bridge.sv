`timescale 1ps/1ps

module cqe_tb_bridge;
  import cqe_pkg::*;

  localparam int BRIDGE_PERIOD = 10_000;
  localparam int ENGINE_PERIOD = 20_130;
  localparam int CHIP_DELAY    = 2_000;

  logic clk_bridge = 1'b0;
  logic clk_engine = 1'b0;
  logic rst_bridge_n = 1'b0;
  logic rst_engine_n = 1'b0;

  always #(BRIDGE_PERIOD / 2) clk_bridge = ~clk_bridge;
  always #(ENGINE_PERIOD / 2) clk_engine = ~clk_engine;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t error: %s", $time, message);
    end
  endtask

  // bridge, crossing and register block
  logic [15:0] usb_data_in;
  logic [15:0] usb_data_out;
  logic        usb_data_enable;
  logic        usb_txe_n;
  logic        usb_rxf_n;
  logic        usb_wr_n;
  logic        usb_rd_n;
  logic        usb_oe_n;
  logic        usb_reset_n;
  logic        usb_wakeup_n;
  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic        response_status;
  logic [31:0] response_data;
  logic [4:0]  control;
  logic        activity;
  logic        trace_up;
  logic        trace_request_valid;
  logic        trace_request_ready;
  logic [13:0] trace_request_start;
  logic [7:0]  trace_request_count;
  logic        trace_answer_valid;
  logic [7:0]  trace_answer_count;
  logic        trace_entry_valid;
  logic        trace_entry_ready;
  logic [79:0] trace_entry;

  cqe_bridge bridge (.*);

  logic        reg_request_valid;
  logic        reg_request_write;
  logic [15:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic        reg_response_valid;
  logic        reg_response_status;
  logic [31:0] reg_response_data;

  cqe_reg_crossing crossing (.*);

  logic [3:0]     slice_op_valid;
  logic [3:0]     slice_op_ready;
  slice_op_t      slice_op;
  slice_status_t [3:0] slice_status;
  event_status_t  event_status;
  link_status_t   link_status;
  memory_status_t memory_status;
  int             slice_ops_taken = 0;

  assign slice_status  = '0;
  assign event_status  = '0;
  assign link_status   = '0;
  assign memory_status = '0;

  // slice operations and arms against what was offered, counted per value
  int expected_ops[logic [26:0]];
  int expected_arms[logic [9:0]];
  int consumer_doorbells = 0;

  always_ff @(posedge clk_engine) begin
    slice_op_ready <= 4'($urandom_range(0, 15));
    if (|(slice_op_valid & slice_op_ready)) begin
      logic [26:0] key;
      slice_ops_taken++;
      check($onehot(slice_op_valid) && slice_op_valid == (4'b0001 << slice_op.cq[9:8]),
            "slice operation to the wrong slice");
      key = {slice_op.kind, slice_op.cq, slice_op.kind == SLICE_OP_DOORBELL ? slice_op.consumer_index : 13'd0,
             2'd0};
      if (expected_ops.exists(key) && expected_ops[key] > 0) expected_ops[key]--;
      else check(0, $sformatf("slice operation %h not offered", key));
    end
    if (arm_valid) begin
      if (expected_arms.exists(arm_cq) && expected_arms[arm_cq] > 0) expected_arms[arm_cq]--;
      else check(0, $sformatf("arm of queue %h not offered", arm_cq));
    end
  end

  // event unit: a configure or disable that a slice takes is applied 2 to 9 cycles later, and no
  // slice operation may be taken meanwhile. The arm probe is busy at random.
  logic       probe_busy;
  logic [9:0] probe_cq;

  // One command in four ends with a discard in its slice's event FIFO instead, which must
  // give the consumer the queue as disabled.
  logic       configure_done = 1'b0;
  logic [3:0] event_discarded = '0;
  logic       ended_by_discard = 1'b0;
  int         apply_countdown = 0;
  int         discards_seen = 0;
  cq_config_t cq_config;
  logic       cq_config_valid;

  always_ff @(posedge clk_engine) begin
    probe_busy <= $urandom_range(0, 3) == 0;
    configure_done <= 1'b0;
    event_discarded <= '0;
    if (apply_countdown == 1) begin
      if ($urandom_range(0, 3) == 0) begin
        ended_by_discard <= 1'b1;
        event_discarded <= 4'b0001 << slice_op.cq[9:8];
      end else begin
        ended_by_discard <= 1'b0;
        configure_done <= 1'b1;
      end
    end
    if (cq_config_valid) begin
      check(cq_config.enable == (slice_op.kind == SLICE_OP_CONFIGURE && !ended_by_discard),
            "queue enable given to the consumer does not follow how the command ended");
      if (ended_by_discard) discards_seen <= discards_seen + 1;
    end
    if (apply_countdown != 0) apply_countdown <= apply_countdown - 1;
    if (|(slice_op_valid & slice_op_ready)) begin
      if (apply_countdown != 0 || configure_done || |event_discarded)
        check(0, "slice operation taken while a configure waits for the event unit");
      if (slice_op.kind != SLICE_OP_DOORBELL) apply_countdown <= $urandom_range(2, 9);
    end
  end

  function automatic void expect_op(input logic [1:0] kind, input logic [9:0] cq,
                                    input logic [12:0] index, input bit arm);
    logic [26:0] key;
    key = {kind, cq, kind == SLICE_OP_DOORBELL ? index : 13'd0, 2'd0};
    if (expected_ops.exists(key)) expected_ops[key]++;
    else expected_ops[key] = 1;
    if (arm) begin
      if (expected_arms.exists(cq)) expected_arms[cq]++;
      else expected_arms[cq] = 1;
    end
  endfunction

  function automatic int outstanding_ops();
    int total = 0;
    foreach (expected_ops[key]) total += expected_ops[key];
    foreach (expected_arms[key]) total += expected_arms[key];
    return total;
  endfunction

  // consumer doorbells offered at random while enabled
  bit consumer_doorbells_on = 1'b0;

  always @(posedge clk_engine) begin
    if (consumer_cq_doorbell_valid && consumer_cq_doorbell_ready) begin
      expect_op(SLICE_OP_DOORBELL, consumer_cq_doorbell.cq, consumer_cq_doorbell.consumer_index,
                consumer_cq_doorbell.arm);
      consumer_doorbells++;
      consumer_cq_doorbell_valid <= 1'b0;
    end else if (!consumer_cq_doorbell_valid && consumer_doorbells_on && $urandom_range(0, 3) == 0) begin
      consumer_cq_doorbell_valid <= 1'b1;
      consumer_cq_doorbell       <= cq_doorbell_t'({$urandom, $urandom});
    end
  end

  // consumer registers: reads return the address, answered after one to four cycles
  int consumer_accesses = 0;

  initial begin
    consumer_reg_response_valid = 1'b0;
    consumer_reg_response_data  = '0;
    forever begin
      @(posedge clk_engine);
      if (consumer_reg_valid) begin
        logic        write;
        logic [6:0]  address;
        write   = unit_reg_write;
        address = unit_reg_address;
        consumer_accesses++;
        repeat ($urandom_range(0, 3)) @(posedge clk_engine);
        consumer_reg_response_valid <= 1'b1;
        consumer_reg_response_data  <= write ? 32'd0 : {16'hc0de, 9'd0, address};
        @(posedge clk_engine);
        consumer_reg_response_valid <= 1'b0;
      end
    end
  end

  // trace, with its bridge side held in reset by CONTROL bit 4 as in the top level
  trace_tap_t tap = '0;
  logic       rst_trace_n;

  cqe_reset_sync trace_reset_sync (
    .clk         (clk_bridge),
    .async_rst_n (rst_bridge_n & ~control[4]),
    .rst_n       (rst_trace_n)
  );

  cqe_trace trace (
    .clk_engine         (clk_engine),
    .rst_engine_n       (rst_engine_n),
    .tap                (tap),
    .reg_valid          (trace_reg_valid),
    .reg_write          (unit_reg_write),
    .reg_address        (unit_reg_address[3:0]),
    .reg_data           (unit_reg_data),
    .reg_response_valid (trace_reg_response_valid),
    .reg_response_data  (trace_reg_response_data),
    .ecc_single         (trace_ecc_single),
    .ecc_double         (trace_ecc_double),
    .clk_bridge         (clk_bridge),
    .rst_bridge_n       (rst_trace_n),
    .up                 (trace_up),
    .request_valid      (trace_request_valid),
    .request_ready      (trace_request_ready),
    .request_start      (trace_request_start),
    .request_count      (trace_request_count),
    .answer_valid       (trace_answer_valid),
    .answer_count       (trace_answer_count),
    .entry_valid        (trace_entry_valid),
    .entry_ready        (trace_entry_ready),
    .entry              (trace_entry)
  );

  // completions offered to the trace, one per cycle, recorded by wqe counter
  task automatic trace_completions(input int count, input logic [15:0] first_wqe);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_engine);
      #1;
      tap = '0;
      tap.completion_valid[0] = 1'b1;
      tap.completion.cq = 10'h021;
      tap.completion.opcode = 8'h5a;
      tap.completion.wqe_counter = first_wqe + 16'(i);
    end
    @(posedge clk_engine);
    #1;
    tap = '0;
  endtask

  // consumer doorbells and registers, trace registers
  logic         consumer_cq_doorbell_valid = 1'b0;
  logic         consumer_cq_doorbell_ready;
  cq_doorbell_t consumer_cq_doorbell = '0;
  logic         consumer_eq_doorbell_valid = 1'b0;
  logic         consumer_eq_doorbell_ready;
  eq_doorbell_t consumer_eq_doorbell = '0;
  logic         consumer_reg_valid;
  logic         unit_reg_write;
  logic [6:0]   unit_reg_address;
  logic [31:0]  unit_reg_data;
  logic         consumer_reg_response_valid;
  logic [31:0]  consumer_reg_response_data;
  logic         trace_reg_valid;
  logic         trace_reg_response_valid;
  logic [31:0]  trace_reg_response_data;
  logic [15:0]  trace_ecc_single;
  logic [15:0]  trace_ecc_double;
  logic         arm_valid;
  logic [9:0]   arm_cq;
  logic         eq_doorbell_valid;
  logic [5:0]   eq_doorbell_eq;
  logic [13:0]  eq_doorbell_index;

  cqe_regs regs (
    .clk                 (clk_engine),
    .rst_n               (rst_engine_n),
    .request_valid       (reg_request_valid),
    .request_write       (reg_request_write),
    .request_address     (reg_request_address),
    .request_data        (reg_request_data),
    .response_valid      (reg_response_valid),
    .response_status     (reg_response_status),
    .response_data       (reg_response_data),
    .slice_op_valid      (slice_op_valid),
    .slice_op_ready      (slice_op_ready),
    .slice_op            (slice_op),
    .arm_valid           (arm_valid),
    .arm_cq              (arm_cq),
    .probe_cq            (probe_cq),
    .probe_busy          (probe_busy),
    .configure_done      (configure_done),
    .configure_cq        (slice_op.cq),
    .event_discarded     (event_discarded),
    .configure_generation ('0),
    .eq_config_valid     (),
    .eq_config_eq        (),
    .eq_config_base      (),
    .eq_config_log2_size (),
    .eq_config_enable    (),
    .eq_config_epoch     (),
    .eq_doorbell_valid   (eq_doorbell_valid),
    .eq_doorbell_eq      (eq_doorbell_eq),
    .eq_doorbell_index   (eq_doorbell_index),
    .cq_config_valid     (cq_config_valid),
    .cq_config           (cq_config),
    .consumer_cq_doorbell_valid  (consumer_cq_doorbell_valid),
    .consumer_cq_doorbell_ready  (consumer_cq_doorbell_ready),
    .consumer_cq_doorbell        (consumer_cq_doorbell),
    .consumer_eq_doorbell_valid  (consumer_eq_doorbell_valid),
    .consumer_eq_doorbell_ready  (consumer_eq_doorbell_ready),
    .consumer_eq_doorbell        (consumer_eq_doorbell),
    .consumer_reg_valid          (consumer_reg_valid),
    .unit_reg_write              (unit_reg_write),
    .unit_reg_address            (unit_reg_address),
    .unit_reg_data               (unit_reg_data),
    .consumer_reg_response_valid (consumer_reg_response_valid),
    .consumer_reg_response_data  (consumer_reg_response_data),
    .trace_reg_valid             (trace_reg_valid),
    .trace_reg_response_valid    (trace_reg_response_valid),
    .trace_reg_response_data     (trace_reg_response_data),
    .consumer_ecc_single         (16'd0),
    .consumer_ecc_double         (16'd0),
    .trace_ecc_single            (trace_ecc_single),
    .trace_ecc_double            (trace_ecc_double),
    .slice_status        (slice_status),
    .event_status        (event_status),
    .link_status         (link_status),
    .memory_status       (memory_status),
    .pll_lock            (2'b11)
  );

  // second crossing, driven straight from here, with a responder that records accesses
  logic        probe_valid = 1'b0;
  logic        probe_ready;
  logic        probe_write = 1'b0;
  logic [15:0] probe_address = '0;
  logic [31:0] probe_data = '0;
  logic        probe_response_valid;
  logic        probe_response_status;
  logic [31:0] probe_response_data;
  logic        serve_valid;
  logic        serve_write;
  logic [15:0] serve_address;
  logic [31:0] serve_data;
  logic        answer_valid;
  int          served = 0;

  cqe_reg_crossing probe (
    .clk_bridge          (clk_bridge),
    .rst_bridge_n        (rst_bridge_n),
    .request_valid       (probe_valid),
    .request_ready       (probe_ready),
    .request_write       (probe_write),
    .request_address     (probe_address),
    .request_data        (probe_data),
    .response_valid      (probe_response_valid),
    .response_status     (probe_response_status),
    .response_data       (probe_response_data),
    .clk_engine          (clk_engine),
    .rst_engine_n        (rst_engine_n),
    .reg_request_valid   (serve_valid),
    .reg_request_write   (serve_write),
    .reg_request_address (serve_address),
    .reg_request_data    (serve_data),
    .reg_response_valid  (answer_valid),
    .reg_response_status (1'b0),
    .reg_response_data   ({16'h5a5a, serve_address})
  );

  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= serve_valid;
      if (serve_valid) served++;
    end
  end

  // no request may leave either crossing in the first engine cycle after reset
  int engine_cycles = 0;

  always @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      engine_cycles = 0;
    end else begin
      if (engine_cycles < 2) begin
        check(!serve_valid, "probe request in the first engine cycle after reset");
        check(!reg_request_valid, "register request in the first engine cycle after reset");
      end
      engine_cycles++;
    end
  end

  // fifo chip model
  logic [15:0] host_to_device[$];
  logic [15:0] device_to_host[$];
  logic [15:0] chip_data;
  bit          stall_writes = 1'b0;
  bit          chip_drives;

  assign chip_drives = !usb_oe_n;
  assign usb_data_in = usb_data_enable ? usb_data_out : (chip_drives ? chip_data : 16'hxxxx);

  int  read_strobes = 0;
  int  write_strobes = 0;
  int  rxf_hold = 0;
  int  txe_hold = 0;
  bit  txe_stalled = 1'b0;
  bit  word_read;
  bit  word_written;

  // A strobe at an edge where the chip is empty or full breaks the FIFO protocol, even
  // though no word moves. The flags rise only right after a word has moved, as in the chip.
  always @(posedge clk_bridge) begin
    word_read    = 1'b0;
    word_written = 1'b0;
    check(!(usb_data_enable && chip_drives), "bus driven from both ends");
    if (rst_bridge_n && !usb_rd_n) begin
      read_strobes++;
      check(!usb_rxf_n, "read strobe while usb_rxf_n is high");
    end
    if (rst_bridge_n && !usb_wr_n) begin
      write_strobes++;
      check(!usb_txe_n, "write strobe while usb_txe_n is high");
    end
    if (!usb_rd_n && !usb_rxf_n) begin
      check(!usb_oe_n, "read strobe without output enable");
      void'(host_to_device.pop_front());
      word_read = 1'b1;
    end
    if (!usb_wr_n && !usb_txe_n) begin
      check(usb_data_enable, "write strobe without bus drive");
      device_to_host.push_back(usb_data_out);
      word_written = 1'b1;
    end
    #(CHIP_DELAY);
    if (rxf_hold > 0) rxf_hold--;
    if (word_read && $urandom_range(0, 7) == 0) rxf_hold = $urandom_range(1, 8);
    if (txe_hold > 0) txe_hold--;
    if (word_written && $urandom_range(0, 3) == 0) txe_hold = $urandom_range(1, 8);
    if (word_written && stall_writes) txe_stalled = 1'b1;
    if (!stall_writes) txe_stalled = 1'b0;
    usb_rxf_n <= host_to_device.size() == 0 || rxf_hold > 0;
    chip_data <= host_to_device.size() != 0 ? host_to_device[0] : 16'hxxxx;
    usb_txe_n <= txe_hold > 0 || txe_stalled;
  end

  // host side
  task automatic send(input logic [15:0] words[$]);
    foreach (words[i]) host_to_device.push_back(words[i]);
  endtask

  task automatic receive(output logic [15:0] word);
    int waited = 0;
    while (device_to_host.size() == 0) begin
      @(posedge clk_bridge);
      waited++;
      if (waited > 20_000) begin
        errors++;
        $display("%0t error: no answer from the bridge", $time);
        $display("cqe_tb_bridge: FAIL, %0d errors", errors);
        $finish;
      end
    end
    word = device_to_host.pop_front();
  endtask

  task automatic expect_word(input logic [15:0] expected, input string what);
    logic [15:0] word;
    receive(word);
    check(word === expected, $sformatf("%s: got %h, expected %h", what, word, expected));
  endtask

  task automatic register_write(input logic [3:0] tag, input logic [15:0] address,
                                input logic [31:0] values[$], input logic [7:0] status);
    logic [15:0] words[$];
    words.push_back({4'h1, tag, 8'(values.size())});
    words.push_back(address);
    foreach (values[i]) begin
      words.push_back(values[i][15:0]);
      words.push_back(values[i][31:16]);
    end
    send(words);
    expect_word({4'h9, tag, status}, $sformatf("write %h reply", address));
  endtask

  task automatic register_read(input logic [3:0] tag, input logic [15:0] address,
                               input logic [31:0] expected[$], input logic [7:0] status = 8'h00);
    logic [15:0] low;
    logic [15:0] high;
    send('{{4'h2, tag, 8'(expected.size())}, address});
    expect_word({4'hA, tag, 8'(expected.size())}, $sformatf("read %h reply", address));
    foreach (expected[i]) begin
      receive(low);
      receive(high);
      check({high, low} === expected[i], $sformatf("read %h: got %h, expected %h",
            address + 16'(i), {high, low}, expected[i]));
    end
    expect_word({4'hC, tag, status}, $sformatf("read %h status", address));
  endtask

  // trace read through the bridge, entries checked against completions with consecutive
  // wqe counters from first_wqe
  task automatic trace_read(input logic [3:0] tag, input int start, input int count,
                            input int expected_count, input logic [15:0] first_wqe);
    logic [15:0] word;
    logic [79:0] entry_words;
    send('{{4'h3, tag, 8'(count)}, 16'(start)});
    expect_word({4'hB, tag, 8'(expected_count)}, $sformatf("trace read %0d reply", start));
    for (int i = 0; i < expected_count; i++) begin
      for (int w = 0; w < 5; w++) begin
        receive(word);
        entry_words[16 * w +: 16] = word;
      end
      check(entry_words[63:60] == 4'd1 && entry_words[43:34] == 10'h021
            && entry_words[31:24] == 8'h5a && entry_words[15:0] == first_wqe + 16'(i),
            $sformatf("trace entry %0d: %h", start + i, entry_words));
      check(entry_words[79:64] == 16'(14'(start + i)),
            $sformatf("trace entry %0d: fifth word %h", start + i, entry_words[79:64]));
    end
  endtask

  // probe access, returns status and checks the responder count
  task automatic probe_access(input logic write, input logic [15:0] address,
                              output logic status, output logic [31:0] data);
    int served_before;
    int waited = 0;
    served_before = served;
    @(posedge clk_bridge);
    while (!probe_ready) @(posedge clk_bridge);
    probe_valid   <= 1'b1;
    probe_write   <= write;
    probe_address <= address;
    @(posedge clk_bridge);
    probe_valid <= 1'b0;
    while (!probe_response_valid) begin
      @(posedge clk_bridge);
      waited++;
      if (waited > 1000) begin
        errors++;
        $display("%0t error: probe access hangs", $time);
        $display("cqe_tb_bridge: FAIL, %0d errors", errors);
        $finish;
      end
    end
    status = probe_response_status;
    data   = probe_response_data;
    repeat (8) @(posedge clk_engine);
    if (status) begin
      check(served == served_before, "access answered status 1 also reached the engine");
      check(data == '0, "access answered status 1 returned data");
    end else begin
      check(served == served_before + 1, "access answered status 0 reached the engine other than once");
      check(data == {16'h5a5a, address}, "probe data wrong");
    end
  endtask

  task automatic engine_reset_pulse();
    @(posedge clk_engine);
    rst_engine_n <= 1'b0;
    repeat (4) @(posedge clk_engine);
  endtask

  initial begin
    logic        status;
    logic [31:0] data;
    int          refused;
    int          served_start;

    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
    repeat (5) @(posedge clk_bridge);
    rst_bridge_n = 1'b1;
    repeat (3) @(posedge clk_engine);
    rst_engine_n = 1'b1;
    repeat (10) @(posedge clk_engine);

    // framing and register map
    register_read(4'h1, 16'h0000, '{32'h4351_4531});
    register_write(4'h2, 16'h0020, '{32'h0001_2345, 32'h0011_0108, 32'h0000_0a04}, 8'h00);
    register_read(4'h3, 16'h0020, '{32'h0001_2345, 32'h0011_0108, 32'h0000_0a04, 32'h0});
    register_write(4'h4, 16'h0001, '{32'h0000_0014}, 8'h00);
    check(control == 5'h14, "CONTROL not written");
    register_read(4'h5, 16'h0001, '{32'h0000_0014});
    register_write(4'h6, 16'h0001, '{32'h0}, 8'h00);
    expect_op(SLICE_OP_CONFIGURE, 10'h155, '0, 1'b0);
    register_write(4'h7, 16'h0023, '{32'h8000_0155}, 8'h00);
    expect_op(SLICE_OP_DOORBELL, 10'h155, 13'h0123, 1'b1);
    register_write(4'h8, 16'h0010, '{32'h8123_0155}, 8'h00);
    repeat (4) @(posedge clk_engine);
    check(slice_ops_taken == 2 && outstanding_ops() == 0, "slice operations not issued");
    send('{16'h3900, 16'h0000});
    expect_word(16'hB900, "trace reply");
    send('{16'h7a00, 16'h0000});
    expect_word(16'hFA00, "unknown op reply");
    register_write(4'h9, 16'h0030, '{}, 8'h00);

    // writes blocked for a while after the first word of the reply
    stall_writes = 1'b1;
    send('{16'h2b02, 16'h0000});
    repeat (200) @(posedge clk_bridge);
    check(device_to_host.size() == 1, "word written while the chip was full");
    stall_writes = 1'b0;
    expect_word(16'hAB02, "stalled read reply");
    expect_word(16'h4531, "stalled read low");
    expect_word(16'h4351, "stalled read high");
    expect_word(16'h0000, "stalled read second low");
    expect_word(16'h0000, "stalled read second high");
    expect_word(16'hCB00, "stalled read status");

    // consumer range forwarded, trace range answered by the trace
    served_start = consumer_accesses;
    register_read(4'h1, 16'h0080, '{32'hc0de_0000});
    register_read(4'h2, 16'h00ff, '{32'hc0de_007f});
    register_read(4'h3, 16'h007e, '{32'h0, 32'h0, 32'hc0de_0000, 32'hc0de_0001});
    register_write(4'h4, 16'h0085, '{32'h1234_5678}, 8'h00);
    register_read(4'h5, 16'h0100, '{32'h0});
    check(consumer_accesses - served_start == 5, $sformatf("%0d consumer accesses for 5",
          consumer_accesses - served_start));
    begin
      logic [31:0] values[$];
      for (int i = 0; i < 60; i++) values.push_back($urandom);
      register_write(4'h6, 16'h0090, values, 8'h00);
    end
    check(consumer_accesses - served_start == 65, "long write not forwarded word by word");

    // trace capture and block reads through the bridge
    register_write(4'h6, 16'h0071, '{32'h0000_0002}, 8'h00);
    register_write(4'h7, 16'h0070, '{32'h0000_0011}, 8'h00);
    trace_completions(300, 16'h1000);
    register_read(4'h8, 16'h0074, '{{4'b0001, 14'd300, 14'd300}});
    trace_read(4'h9, 0, 255, 255, 16'h1000);
    trace_read(4'ha, 255, 255, 45, 16'h10ff);
    trace_read(4'hb, 300, 5, 0, 16'h0);
    trace_read(4'hc, 290, 0, 0, 16'h0);
    stall_writes = 1'b1;
    fork
      trace_read(4'hd, 100, 20, 20, 16'h1064);
      begin
        repeat (300) @(posedge clk_bridge);
        stall_writes = 1'b0;
      end
    join

    // the bridge side of the trace held in reset by CONTROL bit 4
    register_write(4'he, 16'h0001, '{32'h0000_0010}, 8'h00);
    trace_read(4'hf, 0, 10, 0, 16'h0);
    register_write(4'h0, 16'h0001, '{32'h0}, 8'h00);
    trace_read(4'h1, 10, 10, 10, 16'h100a);

    // consumer doorbells meeting register doorbells and commands on the slice path
    consumer_doorbells_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      logic [31:0] value;
      value = $urandom;
      if (i % 3 == 2) begin
        value[30] = 1'b0;
        value[31] = 1'b1;
        expect_op(SLICE_OP_CONFIGURE, value[9:0], '0, 1'b0);
        register_write(4'(i), 16'h0023, '{value}, 8'h00);
      end else begin
        expect_op(SLICE_OP_DOORBELL, value[9:0], value[28:16], value[31]);
        register_write(4'(i), 16'h0010, '{value}, 8'h00);
      end
    end
    consumer_doorbells_on = 1'b0;
    repeat (40) @(posedge clk_engine);
    check(outstanding_ops() == 0, $sformatf("%0d slice operations or arms missing", outstanding_ops()));
    check(consumer_doorbells >= 10, $sformatf("only %0d consumer doorbells", consumer_doorbells));
    $display("doorbells: %0d from the consumer among 40 register operations", consumer_doorbells);

    // engine held in reset, framing answers at once
    engine_reset_pulse();
    register_write(4'hc, 16'h0020, '{32'h0000_0777}, 8'h01);
    register_read(4'hd, 16'h0000, '{32'h0}, 8'h01);
    register_read(4'he, 16'h0001, '{32'h0});
    probe_access(1'b1, 16'h0042, status, data);
    check(status == 1'b1, "probe access in reset not refused");

    // an access around the end of the engine reset, swept over 24 bridge cycles
    refused = 0;
    for (int offset = 0; offset < 24; offset++) begin
      engine_reset_pulse();
      fork
        begin
          @(posedge clk_engine);
          rst_engine_n <= 1'b1;
        end
        begin
          repeat (offset) @(posedge clk_bridge);
          probe_access(offset[0], 16'(16'h100 + offset), status, data);
        end
      join
      if (status) refused++;
    end
    $display("reset sweep: %0d of 24 accesses refused", refused);
    check(refused > 0 && refused < 24, "reset sweep did not cover both outcomes");

    // engine reset while an access waits
    rst_engine_n = 1'b1;
    repeat (10) @(posedge clk_engine);
    fork
      probe_access(1'b0, 16'h0077, status, data);
      begin
        @(posedge serve_valid);
        rst_engine_n <= 1'b0;
      end
    join
    check(status == 1'b1, "access cut by an engine reset not refused");
    repeat (3) @(posedge clk_engine);
    rst_engine_n = 1'b1;

    // normal service again
    repeat (10) @(posedge clk_engine);
    register_read(4'hf, 16'h0000, '{32'h4351_4531});
    register_read(4'h0, 16'h0020, '{32'h0});

    // bridge reset with a probe access in flight
    served_start = served;
    @(posedge clk_bridge);
    while (!probe_ready) @(posedge clk_bridge);
    probe_valid   <= 1'b1;
    probe_write   <= 1'b1;
    probe_address <= 16'h0099;
    @(posedge clk_bridge);
    probe_valid <= 1'b0;
    repeat (2) @(posedge clk_bridge);
    rst_bridge_n = 1'b0;
    repeat (3) @(posedge clk_bridge);
    rst_bridge_n = 1'b1;
    repeat (40) @(posedge clk_engine);
    check(served - served_start <= 1, "bridge reset repeated an access");
    probe_access(1'b1, 16'h009a, status, data);
    check(status == 1'b0, "access after a bridge reset refused");

    // bridge reset alone
    @(posedge clk_bridge);
    rst_bridge_n = 1'b0;
    repeat (3) @(posedge clk_bridge);
    rst_bridge_n = 1'b1;
    check(control == '0, "CONTROL survived a bridge reset");
    register_read(4'h1, 16'h0000, '{32'h4351_4531});

    $display("strobes: %0d read, %0d write", read_strobes, write_strobes);
    check(read_strobes > 300 && write_strobes > 1000, "too few strobes to judge the FIFO protocol");
    $display("configures ended by an event FIFO discard: %0d", discards_seen);
    check(discards_seen > 0, "no configure ended by an event FIFO discard");
    if (errors == 0) $display("cqe_tb_bridge: PASS");
    else $display("cqe_tb_bridge: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $display("cqe_tb_bridge: FAIL, time-out");
    $finish;
  end

endmodule
