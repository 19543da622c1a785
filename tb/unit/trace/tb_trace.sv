`timescale 1ps/1ps

module tb_trace;
  import cqe_pkg::*;

  localparam int ENGINE_PERIOD = 20_130;
  localparam int BRIDGE_PERIOD = 10_000;

  localparam logic [3:0] KIND_TIME           = 4'd0;
  localparam logic [3:0] KIND_COMPLETION     = 4'd1;
  localparam logic [3:0] KIND_FLUSH          = 4'd2;
  localparam logic [3:0] KIND_EVENT_REQUEST  = 4'd3;
  localparam logic [3:0] KIND_EVENT_WRITE    = 4'd4;
  localparam logic [3:0] KIND_OPERATION      = 4'd5;
  localparam logic [3:0] KIND_ARM            = 4'd6;
  localparam logic [3:0] KIND_CONSUMER_ERROR = 4'd7;
  localparam logic [3:0] KIND_RELEASE        = 4'd8;
  localparam logic [3:0] KIND_RESTART        = 4'd9;

  localparam logic [3:0] TRACE_CONTROL         = 4'h0;
  localparam logic [3:0] TRACE_SELECT          = 4'h1;
  localparam logic [3:0] TRACE_TRIGGER         = 4'h2;
  localparam logic [3:0] TRACE_POST            = 4'h3;
  localparam logic [3:0] TRACE_STATUS          = 4'h4;
  localparam logic [3:0] TRACE_TRIGGER_POINTER = 4'h5;
  localparam logic [3:0] TRACE_LOST            = 4'h6;
  localparam logic [3:0] TRACE_TIME            = 4'h7;

  logic clk_engine = 1'b0;
  logic clk_bridge = 1'b0;
  logic rst_engine_n = 1'b0;
  logic rst_bridge_n = 1'b0;

  always #(ENGINE_PERIOD / 2) clk_engine = ~clk_engine;
  always #(BRIDGE_PERIOD / 2) clk_bridge = ~clk_bridge;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("%0t error: %s", $time, message);
    end
  endtask

  // unit under test
  trace_tap_t  tap = '0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [3:0]  reg_address = '0;
  logic [31:0] reg_data = '0;
  logic        reg_response_valid;
  logic [31:0] reg_response_data;
  logic [15:0] ecc_single;
  logic [15:0] ecc_double;
  logic        up;
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic [13:0] request_start = '0;
  logic [7:0]  request_count = '0;
  logic        answer_valid;
  logic [7:0]  answer_count;
  logic        entry_valid;
  logic        entry_ready = 1'b0;
  logic [79:0] entry;

  cqe_trace trace (
    .clk_engine         (clk_engine),
    .rst_engine_n       (rst_engine_n),
    .tap                (tap),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_data           (reg_data),
    .reg_response_valid (reg_response_valid),
    .reg_response_data  (reg_response_data),
    .ecc_single         (ecc_single),
    .ecc_double         (ecc_double),
    .clk_bridge         (clk_bridge),
    .rst_bridge_n       (rst_bridge_n),
    .up                 (up),
    .request_valid      (request_valid),
    .request_ready      (request_ready),
    .request_start      (request_start),
    .request_count      (request_count),
    .answer_valid       (answer_valid),
    .answer_count       (answer_count),
    .entry_valid        (entry_valid),
    .entry_ready        (entry_ready),
    .entry              (entry)
  );

  // engine cycle count as the unit keeps it
  longint engine_cycle = 0;

  always @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) engine_cycle = 0;
    else               engine_cycle = engine_cycle + 1;
  end

  // The capture registers behind the clock gate are compared between the latch gate and the
  // flop-enable form through a dump of their contents, written whenever they change. While the
  // gate is closed they must hold, and the run must see them hold against changing sources.
  int          gate_dump = 0;
  int          held_cycles = 0;
  bit          gate_open = 1'b0;
  logic [703:0] fields_before;
  logic [703:0] sources_before;
  logic [63:0]  entry_before;
  logic [15:0]  time_before;
  string        gate_line;
  string        gate_line_last = "";

  initial begin
    string name;
    if ($value$plusargs("gate_dump=%s", name)) gate_dump = $fopen(name, "w");
  end

  always @(posedge clk_engine) begin
    gate_open      = trace.capture.run || trace.capture.control_write;
    fields_before  = trace.capture.offered_fields;
    sources_before = trace.capture.source_fields;
    entry_before   = trace.capture.write_entry;
    time_before    = trace.capture.offered_time;
  end

  always @(negedge clk_engine) begin
    if (rst_engine_n && !gate_open) begin
      if (trace.capture.offered_fields !== fields_before || trace.capture.write_entry !== entry_before
          || trace.capture.offered_time !== time_before)
        check(0, "capture registers loaded while the gate was closed");
      else if (sources_before !== fields_before)
        held_cycles++;
    end
    if (gate_dump != 0) begin
      gate_line = $sformatf("%h %h %h", trace.capture.offered_time, trace.capture.write_entry,
                            trace.capture.offered_fields);
      if (gate_line != gate_line_last) $fdisplay(gate_dump, "%0d %s", engine_cycle, gate_line);
      gate_line_last = gate_line;
    end
  end

  // register access on the engine clock
  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited = 0;
    @(negedge clk_engine);
    reg_valid   = 1'b1;
    reg_write   = write;
    reg_address = address;
    reg_data    = data;
    @(negedge clk_engine);
    reg_valid = 1'b0;
    while (!reg_response_valid) begin
      @(negedge clk_engine);
      if (++waited > 20) begin
        check(0, "register access not answered");
        break;
      end
    end
    value = reg_response_data;
  endtask

  task automatic reg_set(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] value;
    reg_access(1'b1, address, data, value);
  endtask

  task automatic reg_get(input logic [3:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic status(output int pointer, output int entries, output bit running,
                        output bit triggered, output bit stopped, output bit wrapped);
    logic [31:0] value;
    reg_get(TRACE_STATUS, value);
    pointer   = int'(value[13:0]);
    entries   = int'(value[27:14]);
    running   = value[28];
    triggered = value[29];
    stopped   = value[30];
    wrapped   = value[31];
  endtask

  // trace reads as the bridge makes them
  int ready_gap_max = 3;

  task automatic trace_read(input int start, input int count, output int returned,
                            output logic [79:0] entries[$]);
    int waited = 0;
    entries.delete();
    returned = 0;
    @(negedge clk_bridge);
    while (!request_ready) begin
      @(negedge clk_bridge);
      if (++waited > 200) begin
        check(0, "trace read not accepted");
        return;
      end
    end
    request_valid = 1'b1;
    request_start = 14'(start);
    request_count = 8'(count);
    @(negedge clk_bridge);
    request_valid = 1'b0;
    waited = 0;
    while (!answer_valid) begin
      @(negedge clk_bridge);
      if (++waited > 20) begin
        check(0, "trace read not answered");
        return;
      end
    end
    returned = int'(answer_count);
    waited = 0;
    while (entries.size() < returned) begin
      @(negedge clk_bridge);
      if (entry_ready) begin
        entry_ready = 1'b0;
        waited = 0;
      end else if (entry_valid && $urandom_range(0, ready_gap_max) == 0) begin
        entries.push_back(entry);
        entry_ready = 1'b1;
      end else if (++waited > 200) begin
        check(0, "trace entry not delivered");
        return;
      end
    end
    @(negedge clk_bridge);
    entry_ready = 1'b0;
  endtask

  // expected entries by pointer
  logic [63:0] expected [int];

  function automatic logic [63:0] make_entry(input logic [3:0] kind, input longint cycle,
                                             input logic [43:0] fields);
    return {kind, cycle[15:0], fields};
  endfunction

  // one tap handshake of one kind, with random fields; returns the entry it records
  function automatic logic [63:0] tap_one(inout trace_tap_t t, input logic [3:0] kind,
                                          input int slice, input logic [9:0] cq, input longint cycle);
    logic [43:0] fields;
    logic [127:0] random_bits;
    random_bits = {$urandom, $urandom, $urandom, $urandom};
    fields = '0;
    unique case (kind)
      KIND_COMPLETION: begin
        t.completion_valid[cq[9:8]] = 1'b1;
        t.completion = record_t'(random_bits);
        t.completion.cq = cq;
        fields = {cq, t.completion.source, t.completion.opcode, t.completion.status,
                  t.completion.wqe_counter};
      end
      KIND_FLUSH: begin
        t.flush_valid[slice] = 1'b1;
        t.flush[slice] = flush_t'(random_bits);
        t.flush[slice].cq = cq;
        fields = {cq, t.flush[slice].buffer, t.flush[slice].length, t.flush[slice].layout,
                  t.flush[slice].line0_owner, 1'b0, t.flush[slice].line0_addr};
      end
      KIND_EVENT_REQUEST: begin
        t.event_request_valid[slice] = 1'b1;
        t.event_request[slice] = event_request_t'(random_bits);
        t.event_request[slice].cq = cq;
        fields = {cq, t.event_request[slice].kind, t.event_request[slice].producer_index, 1'b0,
                  t.event_request[slice].flush_mark};
      end
      KIND_EVENT_WRITE: begin
        t.event_write_valid = 1'b1;
        t.event_write = event_write_t'(random_bits);
        t.event_write.cq = cq;
        fields = {cq, t.event_write.kind, t.event_write.owner, t.event_write.sub, 6'd0,
                  t.event_write.line_addr};
      end
      KIND_OPERATION: begin
        t.op_valid[cq[9:8]] = 1'b1;
        t.op = slice_op_t'(random_bits);
        t.op.cq = cq;
        t.op.kind = 2'(random_bits[100] ? SLICE_OP_DOORBELL
                                        : (random_bits[101] ? SLICE_OP_CONFIGURE : SLICE_OP_DISABLE));
        fields = {cq, t.op.kind, t.op.layout, t.op.base,
                  t.op.kind == SLICE_OP_DOORBELL ? t.op.consumer_index : {9'd0, t.op.log2_size}};
      end
      KIND_ARM: begin
        t.arm_valid = 1'b1;
        t.arm_cq = cq;
        fields = {cq, 34'd0};
      end
      KIND_CONSUMER_ERROR: begin
        t.consumer_error_valid = 1'b1;
        t.consumer_error_cq = cq;
        fields = {cq, 34'd0};
      end
      KIND_RELEASE: begin
        t.release_valid[slice] = 1'b1;
        fields = {40'd0, t.release_valid};
      end
      KIND_RESTART: begin
        t.memory_restart = 1'b1;
      end
      default: ;
    endcase
    return make_entry(kind, cycle, fields);
  endfunction

  // a handshake of one kind in the next engine cycle, returns the recorded entry
  task automatic fire(input logic [3:0] kind, input int slice, input logic [9:0] cq,
                      output logic [63:0] recorded);
    trace_tap_t t;
    @(posedge clk_engine);
    #1;
    t = '0;
    recorded = tap_one(t, kind, slice, cq, engine_cycle);
    tap = t;
    @(posedge clk_engine);
    #1;
    tap = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_engine);
  endtask

  // compare the trace from pointer first up to count entries against expected
  int mismatches_shown = 0;

  task automatic read_and_compare(input int first, input int count, input string what);
    int done = 0;
    int returned;
    logic [79:0] got[$];
    int pointer;
    while (done < count) begin
      int ask;
      ask = (count - done > 255) ? 255 : count - done;
      ask = $urandom_range(1, ask);
      trace_read((first + done) % 16384, ask, returned, got);
      check(returned == ask, $sformatf("%s: read of %0d at %0d returned %0d", what, ask,
            (first + done) % 16384, returned));
      if (returned == 0) break;
      foreach (got[i]) begin
        pointer = (first + done + i) % 16384;
        check(got[i][77:64] == 14'(pointer), $sformatf("%s: pointer word %0d for %0d", what,
              got[i][77:64], pointer));
        check(got[i][79:78] == 2'b00, $sformatf("%s: error flags at %0d", what, pointer));
        if (!expected.exists(pointer)) begin
          check(0, $sformatf("%s: no expected entry at %0d", what, pointer));
        end else if (got[i][63:0] !== expected[pointer]) begin
          check(0, $sformatf("%s: entry %0d is %h, expected %h", what, pointer, got[i][63:0],
                expected[pointer]));
        end else begin
          check(1, "");
        end
      end
      done += returned;
    end
  endtask

  // planted fault: one recorded completion is expected with a changed WQE counter
  bit plant = 1'b0;

  // stream of single handshakes of random kinds, entries expected for the selected ones
  int next_pointer = 0;

  task automatic stream(input int handshakes, input logic [9:0] produce, input logic [9:0] kinds,
                        input bit filter, input logic [9:0] filter_cq, input int gap_max);
    logic [63:0] recorded;
    logic [3:0]  kind;
    logic [9:0]  cq;
    int          slice;
    for (int i = 0; i < handshakes; i++) begin
      do kind = 4'($urandom_range(1, 9)); while (!produce[kind]);
      slice = $urandom_range(0, 3);
      cq    = $urandom_range(0, 3) == 0 ? filter_cq : 10'($urandom);
      if (kind == KIND_FLUSH || kind == KIND_EVENT_REQUEST) cq[9:8] = 2'(slice);
      fire(kind, slice, cq, recorded);
      if (kinds[kind] && !(filter && kind >= KIND_COMPLETION && kind <= KIND_CONSUMER_ERROR
                           && cq != filter_cq)) begin
        if (plant && kind == KIND_COMPLETION) begin
          recorded[0] = ~recorded[0];
          plant = 1'b0;
        end
        expected[next_pointer % 16384] = recorded;
        next_pointer++;
      end
      if (gap_max > 0) idle($urandom_range(0, gap_max));
    end
    idle(4);
  endtask

  // expect the status fields
  task automatic expect_status(input int pointer, input int entries, input bit running,
                               input bit triggered, input bit stopped, input bit wrapped,
                               input string what);
    int p, e;
    bit r, t, s, w;
    status(p, e, r, t, s, w);
    check(p == pointer && e == entries && r == running && t == triggered && s == stopped
          && w == wrapped,
          $sformatf("%s: status pointer %0d entries %0d run %0d trig %0d stop %0d wrap %0d, expected %0d %0d %0d %0d %0d %0d",
                    what, p, e, r, t, s, w, pointer, entries, running, triggered, stopped, wrapped));
  endtask

  // bit errors in a stored entry
  task automatic flip_stored_bit(input int index, input int bit_index);
    unique case (index / 2048)
      0: trace.g_bank[0].memory.storage[index % 2048][bit_index] ^= 1'b1;
      1: trace.g_bank[1].memory.storage[index % 2048][bit_index] ^= 1'b1;
      2: trace.g_bank[2].memory.storage[index % 2048][bit_index] ^= 1'b1;
      default: trace.g_bank[3].memory.storage[index % 2048][bit_index] ^= 1'b1;
    endcase
  endtask

  // wait until the bridge side has seen the engine pointer
  task automatic settle();
    repeat (16) @(posedge clk_bridge);
  endtask

  initial begin
    logic [31:0] value;
    logic [63:0] recorded;
    logic [63:0] entry_a;
    logic [63:0] entry_b;
    logic [79:0] got[$];
    int returned;
    int pointer, entries;
    bit r, t, s, w;
    int start_pointer;
    int trigger_at;


    repeat (3) @(posedge clk_bridge);
    rst_bridge_n = 1'b1;
    repeat (3) @(posedge clk_engine);
    #1 rst_engine_n = 1'b1;
    idle(8);

    // defaults
    reg_get(TRACE_SELECT, value);
    check(value == 32'h3fe, $sformatf("TRACE_SELECT resets to %h", value));
    expect_status(0, 0, 0, 0, 0, 0, "after reset");
    trace_read(0, 10, returned, got);
    check(returned == 0, "read of an empty trace returned entries");

    // nothing is written while run is 0
    stream(20, 10'h3fe, 10'h3fe, 1'b0, '0, 1);
    expect_status(0, 0, 0, 0, 0, 0, "run 0");
    next_pointer = 0;
    expected.delete();

    // capture of every kind but time, one handshake per cycle and with gaps
    if ($test$plusargs("plant")) plant = 1'b1;

    // a handshake in the cycle of the control write that sets run is written
    @(posedge clk_engine);
    #1;
    begin
      trace_tap_t start;
      start = '0;
      recorded = tap_one(start, KIND_COMPLETION, 0, 10'h2c7, engine_cycle);
      tap = start;
    end
    reg_valid   = 1'b1;
    reg_write   = 1'b1;
    reg_address = TRACE_CONTROL;
    reg_data    = 32'h1;
    @(posedge clk_engine);
    #1;
    tap       = '0;
    reg_valid = 1'b0;
    expected[next_pointer] = recorded;
    next_pointer++;
    idle(2);

    stream(200, 10'h3fe, 10'h3fe, 1'b0, '0, 0);
    stream(200, 10'h3fe, 10'h3fe, 1'b0, '0, 3);
    expect_status(next_pointer, next_pointer, 1, 0, 0, 0, "all kinds");
    settle();
    read_and_compare(0, next_pointer, "all kinds");

    // source select and queue filter
    start_pointer = next_pointer;
    reg_set(TRACE_SELECT, 32'h0000_0106);
    stream(300, 10'h3fe, 10'h106, 1'b0, '0, 1);
    reg_set(TRACE_SELECT, {6'd0, 10'h155, 1'b1, 5'd0, 10'h3fe});
    stream(300, 10'h3fe, 10'h3fe, 1'b1, 10'h155, 1);
    expect_status(next_pointer, next_pointer, 1, 0, 0, 0, "select and filter");
    settle();
    read_and_compare(start_pointer, next_pointer - start_pointer, "select and filter");

    // reads up to the pointer only, and none outside the trace
    trace_read(next_pointer, 10, returned, got);
    check(returned == 0, "read at the pointer returned entries");
    trace_read(next_pointer - 5, 10, returned, got);
    check(returned == 5, $sformatf("read of 10 from 5 below the pointer returned %0d", returned));
    trace_read((next_pointer + 100) % 16384, 10, returned, got);
    check(returned == 0, "read beyond the pointer returned entries");
    trace_read(0, 0, returned, got);
    check(returned == 0, "read of count 0 returned entries");

    // several handshakes in one cycle: the highest priority is written, the others lost
    reg_set(TRACE_CONTROL, 32'h11);
    reg_set(TRACE_SELECT, 32'h3fe);
    start_pointer = next_pointer;
    @(posedge clk_engine);
    #1;
    begin
      trace_tap_t multi;
      multi = '0;
      entry_a = tap_one(multi, KIND_COMPLETION, 0, 10'h011, engine_cycle);
      entry_b = tap_one(multi, KIND_FLUSH, 2, 10'h233, engine_cycle);
      entry_b = tap_one(multi, KIND_RELEASE, 1, 10'h0, engine_cycle);
      entry_b = tap_one(multi, KIND_ARM, 0, 10'h3a5, engine_cycle);
      tap = multi;
    end
    @(posedge clk_engine);
    #1;
    begin
      trace_tap_t multi;
      multi = '0;
      entry_a = tap_one(multi, KIND_COMPLETION, 0, 10'h012, engine_cycle);
      entry_a = tap_one(multi, KIND_EVENT_REQUEST, 3, 10'h312, engine_cycle);
      entry_a = tap_one(multi, KIND_EVENT_REQUEST, 1, 10'h112, engine_cycle);
      tap = multi;
    end
    @(posedge clk_engine);
    #1;
    tap = '0;
    expected[next_pointer % 16384] = entry_b;
    expected[(next_pointer + 1) % 16384] = entry_a;
    next_pointer += 2;
    idle(4);
    reg_get(TRACE_LOST, value);
    check(value == 32'd5, $sformatf("TRACE_LOST %0d after two crowded cycles, expected 5", value));
    expect_status(next_pointer, 2, 1, 0, 0, 0, "after clear and priority");
    settle();
    read_and_compare(start_pointer, 2, "priority");

    // start on trigger: a flush of queue 0x105 starts the capture
    reg_set(TRACE_CONTROL, 32'h10);
    reg_set(TRACE_TRIGGER, {6'd0, 10'h105, 11'd0, 1'b1, KIND_FLUSH});
    reg_set(TRACE_CONTROL, 32'h3);
    for (int i = 0; i < 30; i++) fire(KIND_COMPLETION, 0, 10'h105, recorded);
    fire(KIND_FLUSH, 1, 10'h106, recorded);
    fire(KIND_ARM, 0, 10'h105, recorded);
    expect_status(next_pointer, 0, 1, 0, 0, 0, "waiting for the trigger");
    trigger_at = next_pointer;
    fire(KIND_FLUSH, 1, 10'h105, recorded);
    expected[next_pointer % 16384] = recorded;
    next_pointer++;
    stream(50, 10'h3fe, 10'h3fe, 1'b0, '0, 1);
    expect_status(next_pointer, 51, 1, 1, 0, 0, "started by the trigger");
    reg_get(TRACE_TRIGGER_POINTER, value);
    check(value == 32'(trigger_at), $sformatf("trigger pointer %0d, expected %0d", value, trigger_at));
    settle();
    read_and_compare(trigger_at, 51, "start on trigger");

    // stop on trigger after 10 more entries
    reg_set(TRACE_CONTROL, 32'h10);
    reg_set(TRACE_POST, 32'd10);
    reg_set(TRACE_TRIGGER, {28'd0, KIND_RESTART});
    reg_set(TRACE_CONTROL, 32'h5);
    start_pointer = next_pointer;
    stream(40, 10'h1fe, 10'h1fe, 1'b0, '0, 0);
    trigger_at = next_pointer;
    fire(KIND_RESTART, 0, '0, recorded);
    expected[next_pointer % 16384] = recorded;
    next_pointer++;
    stream(10, 10'h1fe, 10'h1fe, 1'b0, '0, 1);
    begin
      int last_written;
      last_written = next_pointer;
      for (int i = 0; i < 20; i++) fire(KIND_COMPLETION, 0, 10'h001, recorded);
      idle(4);
      expect_status(last_written, last_written - start_pointer, 0, 1, 1, 0, "stopped after the trigger");
    end
    reg_get(TRACE_TRIGGER_POINTER, value);
    check(value == 32'(trigger_at), $sformatf("stop trigger pointer %0d, expected %0d", value, trigger_at));
    settle();
    read_and_compare(start_pointer, next_pointer - start_pointer, "stop on trigger");

    // a new run clears triggered and stopped; stop at once with post 0
    reg_set(TRACE_POST, 32'd0);
    reg_set(TRACE_TRIGGER, {28'd0, KIND_ARM});
    reg_set(TRACE_CONTROL, 32'h5);
    expect_status(next_pointer, next_pointer - start_pointer, 1, 0, 0, 0, "new run");
    fire(KIND_COMPLETION, 0, 10'h002, recorded);
    expected[next_pointer % 16384] = recorded;
    next_pointer++;
    fire(KIND_ARM, 0, 10'h002, recorded);
    expected[next_pointer % 16384] = recorded;
    next_pointer++;
    fire(KIND_COMPLETION, 0, 10'h003, recorded);
    idle(4);
    expect_status(next_pointer, next_pointer - start_pointer, 0, 1, 1, 0, "stop with post 0");

    // stop when full
    reg_set(TRACE_CONTROL, 32'h19);
    start_pointer = next_pointer;
    reg_set(TRACE_SELECT, 32'h002);
    stream(8192 + 40, 10'h002, 10'h002, 1'b0, '0, 0);
    next_pointer = start_pointer + 8192;
    expect_status(next_pointer % 16384, 8192, 0, 0, 1, 0, "stopped when full");

    // wrap: 8,192 + 300 entries, the oldest 8,192 are the last written
    reg_set(TRACE_TRIGGER, 32'h0);
    reg_set(TRACE_CONTROL, 32'h11);
    start_pointer = next_pointer;
    reg_set(TRACE_SELECT, 32'h3fe);
    stream(8192 + 300, 10'h3fe, 10'h3fe, 1'b0, '0, 0);
    reg_set(TRACE_CONTROL, 32'h0);
    expect_status(next_pointer % 16384, 8192, 0, 0, 0, 1, "wrapped");
    settle();
    ready_gap_max = 0;
    read_and_compare((next_pointer - 8192) % 16384, 8192, "wrapped");
    ready_gap_max = 3;
    trace_read((next_pointer - 8193) % 16384, 10, returned, got);
    check(returned == 0, "read below the oldest entry returned entries");

    // time marks every 65,536 cycles
    reg_set(TRACE_CONTROL, 32'h11);
    reg_set(TRACE_SELECT, 32'h001);
    start_pointer = next_pointer;
    begin
      longint mark;
      mark = (engine_cycle / 65536 + 1) * 65536;
      while (engine_cycle < mark + 8) @(posedge clk_engine);
      expected[next_pointer % 16384] = make_entry(KIND_TIME, 0, 44'(mark >> 16));
      next_pointer++;
    end
    reg_set(TRACE_CONTROL, 32'h0);
    expect_status(next_pointer % 16384, 1, 0, 1, 0, 0, "time mark");
    reg_get(TRACE_TIME, value);
    check(value == 32'(engine_cycle >> 16), $sformatf("TRACE_TIME %h", value));
    settle();
    read_and_compare(start_pointer, 1, "time mark");

    // single- and double-bit errors in stored entries
    begin
      int index;
      index = (next_pointer - 1) % 8192;
      flip_stored_bit(index, 5);
      trace_read((next_pointer - 1) % 16384, 1, returned, got);
      check(returned == 1 && got[0][79:78] == 2'b01 && got[0][63:0] === expected[(next_pointer - 1) % 16384],
            "single-bit error not corrected and flagged");
      flip_stored_bit(index, 9);
      trace_read((next_pointer - 1) % 16384, 1, returned, got);
      check(returned == 1 && got[0][79:78] == 2'b10, "double-bit error not flagged");
      repeat (40) @(posedge clk_engine);
      check(ecc_single == 16'd1 && ecc_double == 16'd1,
            $sformatf("correction counts %0d and %0d on the engine clock", ecc_single, ecc_double));
    end

    // bridge side reset: no requests taken, counts restart, reads work again
    @(posedge clk_bridge);
    rst_bridge_n = 1'b0;
    repeat (2) @(posedge clk_bridge);
    check(!up && !request_ready, "trace up during its bridge reset");
    rst_bridge_n = 1'b1;
    repeat (40) @(posedge clk_engine);
    check(ecc_single == 16'd0 && ecc_double == 16'd0, "correction counts kept through a bridge reset");
    settle();
    read_and_compare((next_pointer - 200) % 16384, 150, "after a bridge reset");

    // reads while capture runs stop at the pointer sample
    reg_set(TRACE_CONTROL, 32'h11);
    reg_set(TRACE_SELECT, 32'h3fe);
    start_pointer = next_pointer;
    fork
      stream(600, 10'h3fe, 10'h3fe, 1'b0, '0, 2);
      begin
        repeat (300) @(posedge clk_bridge);
        for (int i = 0; i < 6; i++) begin
          status(pointer, entries, r, t, s, w);
          trace_read((pointer - 10) % 16384, 50, returned, got);
          check(returned >= 1 && returned <= 50, $sformatf("running read returned %0d", returned));
          foreach (got[j])
            check(got[j][63:0] === expected[(pointer - 10 + j) % 16384],
                  $sformatf("running read entry %0d", (pointer - 10 + j) % 16384));
          repeat (200) @(posedge clk_bridge);
        end
      end
    join
    reg_set(TRACE_CONTROL, 32'h0);
    settle();
    read_and_compare(start_pointer, next_pointer - start_pointer, "read while running");

    // engine reset during a trace read: the read goes on from the banks, later reads find
    // no entries until the engine side is up again
    start_pointer = (next_pointer - 200) % 16384;
    fork
      trace_read(start_pointer, 200, returned, got);
      begin
        repeat (100) @(posedge clk_bridge);
        @(posedge clk_engine);
        rst_engine_n = 1'b0;
      end
    join
    check(returned == 200, $sformatf("read cut by an engine reset returned %0d", returned));
    foreach (got[i])
      check(got[i][63:0] === expected[(start_pointer + i) % 16384],
            $sformatf("entry %0d of a read across an engine reset", start_pointer + i));
    trace_read(0, 10, returned, got);
    check(returned == 0, "read during an engine reset returned entries");
    repeat (3) @(posedge clk_engine);
    #1 rst_engine_n = 1'b1;
    idle(2);
    expect_status(0, 0, 0, 0, 0, 0, "after an engine reset");
    reg_get(TRACE_SELECT, value);
    check(value == 32'h3fe, "TRACE_SELECT kept through an engine reset");
    next_pointer = 0;
    expected.delete();
    reg_set(TRACE_CONTROL, 32'h1);
    stream(100, 10'h3fe, 10'h3fe, 1'b0, '0, 1);
    settle();
    read_and_compare(0, 100, "after an engine reset");

    check(held_cycles > 0, "the capture gate never held against changing sources");
    $display("tb_trace: capture gate held in %0d cycles with the sources changing", held_cycles);
    $display("tb_trace: %0d checks", checks);
    if (errors == 0) $display("tb_trace: PASS");
    else $display("tb_trace: FAIL, %0d errors", errors);
    if (gate_dump != 0) $fclose(gate_dump);
    $finish;
  end

  initial begin
    #(400_000_000_000.0);
    $display("tb_trace: FAIL, time-out");
    $finish;
  end

endmodule
