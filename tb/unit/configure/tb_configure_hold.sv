`timescale 1ns/1ps

module tb_configure_hold;
  import cqe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  // engine core, the writer and the link played here
  logic                record_valid = 1'b0;
  logic                record_ready;
  record_t             record = '0;
  logic [3:0]          flush_valid;
  logic [3:0]          flush_ready = '1;
  flush_t [3:0]        flush;
  logic [3:0][511:0]   stage_data;
  logic [3:0][15:0]    flushes_pushed;
  logic                event_write_valid;
  logic                event_write_ready = 1'b1;
  event_write_t        event_write;
  logic                read_valid;
  logic [LINE_ADDR_W-1:0] read_line;
  logic                read_single;
  logic                read_half;
  logic [3:0]          read_tag;
  logic                reg_request_valid = 1'b0;
  logic                reg_request_write = 1'b0;
  logic [15:0]         reg_request_address = '0;
  logic [31:0]         reg_request_data = '0;
  logic                reg_response_valid;
  logic                reg_response_status;
  logic [31:0]         reg_response_data;
  trace_tap_t          trace_tap;
  logic                trace_reg_valid;
  logic                trace_reg_write;
  logic [3:0]          trace_reg_address;
  logic [31:0]         trace_reg_data;

  cqe_core core (
    .clk_engine               (clk),
    .rst_engine_n             (rst_n),
    .record_valid, .record_ready, .record,
    .flush_valid, .flush_ready, .flush,
    .flush_uncorrectable      (),
    .stage_read               ('0),
    .stage_buffer             ('0),
    .stage_row                ('0),
    .stage_lanes              ('0),
    .stage_data,
    .stage_uncorrectable      (),
    .release_valid            ('0),
    .release_buffer           ('0),
    .flushes_pushed,
    .event_write_valid, .event_write_ready, .event_write,
    .read_valid,
    .read_ready               (1'b0),
    .read_line, .read_single, .read_half, .read_tag,
    .read_data_valid          (1'b0),
    .read_data                ('0),
    .read_data_tag            ('0),
    .read_data_beat           ('0),
    .memory_restart           (1'b0),
    .reg_request_valid, .reg_request_write, .reg_request_address, .reg_request_data,
    .reg_response_valid, .reg_response_status, .reg_response_data,
    .trace_tap,
    .trace_reg_valid, .trace_reg_write, .trace_reg_address, .trace_reg_data,
    .trace_reg_response_valid (trace_reg_valid),
    .trace_reg_response_data  ('0),
    .trace_ecc_single         ('0),
    .trace_ecc_double         ('0),
    .link_status_engine       ('0),
    .memory_status_engine     ('0),
    .pll_lock                 (2'b11)
  );

  localparam logic [15:0] CQ_DOORBELL          = 16'h0010;
  localparam logic [15:0] CQ_CONFIG_BASE       = 16'h0020;
  localparam logic [15:0] CQ_CONFIG_RING       = 16'h0021;
  localparam logic [15:0] CQ_CONFIG_MODERATION = 16'h0022;
  localparam logic [15:0] CQ_CONFIG_COMMAND    = 16'h0023;
  localparam logic [15:0] EQ_CONFIG_BASE       = 16'h0030;
  localparam logic [15:0] EQ_CONFIG_RING       = 16'h0031;
  localparam logic [15:0] EQ_CONFIG_COMMAND    = 16'h0032;

  localparam int HELD_CQ = 5;
  localparam int OLD_EQ = 1;
  localparam int NEW_EQ = 2;
  localparam int FILL_EQ = 3;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    reg_request_valid = 1'b1;
    reg_request_write = 1'b1;
    reg_request_address = address;
    reg_request_data = data;
    step();
    reg_request_valid = 1'b0;
    while (!reg_response_valid) begin
      step();
      if (++waited > 2000) begin
        fail($sformatf("register write %04h not answered", address));
        return;
      end
    end
    step();
  endtask

  task automatic configure_eq(input int eq, input int base);
    register_write(EQ_CONFIG_BASE, 32'(base));
    register_write(EQ_CONFIG_RING, 32'h0000_0104);
    register_write(EQ_CONFIG_COMMAND, 32'h8000_0000 | 32'(eq));
  endtask

  // an event after every completion
  task automatic configure_cq(input int cq, input int eq, input int base);
    register_write(CQ_CONFIG_BASE, 32'(base));
    register_write(CQ_CONFIG_RING, 32'(eq) << 16 | 32'd4);
    register_write(CQ_CONFIG_MODERATION, 32'd1);
    register_write(CQ_CONFIG_COMMAND, 32'h8000_0000 | 32'(cq));
  endtask

  task automatic arm(input int cq, input int consumer_index);
    register_write(CQ_DOORBELL, 32'h8000_0000 | 32'(consumer_index) << 16 | 32'(cq));
  endtask

  task automatic send(input int cq, input int wqe);
    record = '0;
    record.cq = 10'(cq);
    record.opcode = 8'h11;
    record.wqe_counter = 16'(wqe);
    record_valid = 1'b1;
    do step(); while (!record_ready);
    record_valid = 1'b0;
  endtask

  // event writes taken by the writer model
  bit configured = 0;
  bit stop_writer = 0;
  bit reconfiguring = 0;
  bit writer_resumed = 0;
  int written_held = 0;
  int written_fill = 0;

  // The configure request follows the held request through the slice's event FIFO, and the
  // register write is answered only once the event unit has applied the configure.
  bit applied = 0;
  bit command_sent = 0;

  always @(posedge clk) begin
    if (rst_n && reconfiguring && reg_request_valid && reg_request_address == CQ_CONFIG_COMMAND)
      command_sent = 1;
    if (rst_n && reconfiguring && core.event_unit.configure_done)
      applied = 1;
    if (rst_n && command_sent && !configured && reg_response_valid && !applied)
      fail("the configure was answered before the event unit applied it");
  end

  always @(posedge clk)
    if (rst_n && event_write_valid && event_write_ready) begin
      if (event_write.cq == 10'(HELD_CQ)) begin
        written_held++;
        if (configured)
          fail($sformatf("event of the old ring written after the configure: cq %0d producer %0d generation %0d line %0h",
                         event_write.cq, event_write.producer_index, event_write.generation,
                         event_write.line_addr));
      end else begin
        written_fill++;
      end
    end

  initial begin
    stop_writer = !$test$plusargs("writer_running");
    step(5);
    rst_n = 1'b1;
    step(1100);

    configure_eq(OLD_EQ, 'h1000);
    configure_eq(NEW_EQ, 'h2000);
    configure_eq(FILL_EQ, 'h3000);
    for (int cq = 10; cq < 15; cq++) begin
      configure_cq(cq, FILL_EQ, 'h100 + cq);
      arm(cq, 0);
    end
    configure_cq(HELD_CQ, OLD_EQ, 'h80);
    step(20);

    // the writer stops, and five armed events fill the output FIFO of the event unit
    if (stop_writer) event_write_ready = 1'b0;
    for (int cq = 10; cq < 15; cq++) send(cq, 1);
    step(40);

    // the event request of the unarmed queue leaves the slice and waits in the event unit
    send(HELD_CQ, 1);
    step(40);
    if (core.g_slice[0].queue_slice.event_count != '0)
      fail("the slice still holds the event request");
    $display("event unit holding entries %b, output FIFO %0d", core.event_unit.hold_valid,
             core.event_unit.out_count);

    // Configure onto another EQ, then arm as the host must. The request was made under the old
    // configuration, so it may only become pending there and be dropped by the configure. The
    // writer resumes on its own 50 cycles after the command write, and the configure must not
    // be answered before the event unit has taken the request.
    reconfiguring = 1;
    fork
      configure_cq(HELD_CQ, NEW_EQ, 'hc0);
      begin
        wait (reg_request_valid && reg_request_address == CQ_CONFIG_COMMAND);
        step(50);
        if (stop_writer && core.event_unit.hold_valid[0] != 1'b1)
          fail("the request is no longer in the holding entry when the writer resumes");
        event_write_ready = 1'b1;
        writer_resumed = 1;
      end
    join
    configured = 1;
    if (!applied) fail("the configure was never applied in the event unit");
    step(100);
    arm(HELD_CQ, 0);
    step(100);
    if (core.event_unit.status.discarded != 32'd1)
      fail($sformatf("EVENT_DISCARDED %0d, expected the one completion of the dropped pending event",
                     core.event_unit.status.discarded));

    if (written_fill != 5) fail($sformatf("%0d events of the filling queues written, expected 5", written_fill));
    $display("events of cq %0d written: %0d, of the filling queues: %0d", HELD_CQ, written_held, written_fill);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
