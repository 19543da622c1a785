`timescale 1ps/1ps

// The host model against a device written to the letter of the bridge port, with one
// protocol fault planted per plusargument.
module cqe_tb_bridge_host_device;

  wire        usb_clk;
  wire [15:0] usb_data;
  wire [1:0]  usb_be;
  wire        usb_txe_n;
  wire        usb_rxf_n;
  logic       usb_wr_n = 1'b1;
  logic       usb_rd_n = 1'b1;
  logic       usb_oe_n = 1'b1;
  logic       usb_reset_n = 1'b1;
  wire        usb_wakeup_n = 1'b1;

  cqe_tb_bridge_host host (.*);

  string plant = "";
  initial void'($value$plusargs("plant=%s", plant));

  logic        data_enable = 1'b0;
  logic [15:0] data_out = 16'h0;
  logic [1:0]  be_out = 2'b11;

  assign usb_data = data_enable ? data_out : 16'hzzzz;
  assign usb_be = data_enable ? be_out : 2'bzz;

  // registers behind the port
  logic [31:0] registers [int];
  int          reads_returned = 0;

  logic [15:0] received [$];
  logic [15:0] reply [$];

  function automatic void take_command();
    logic [3:0] op, tag;
    int count, address, words;
    if (received.size() < 2) return;
    op = received[0][15:12];
    tag = received[0][11:8];
    count = int'(received[0][7:0]);
    address = int'(received[1]);
    words = op == 4'h1 ? 2 + 2 * count : 2;
    if (received.size() < words) return;
    if (plant == "silent" && op == 4'h2 && address == 16'h0033) begin
      received.delete();
      return;
    end
    case (op)
      4'h1: begin
        for (int i = 0; i < count; i++) registers[address + i] = {received[3 + 2 * i], received[2 + 2 * i]};
        reply.push_back({4'h9, tag, 8'h0});
      end
      4'h2: begin
        reply.push_back({4'hA, tag, 8'(count)});
        for (int i = 0; i < count; i++) begin
          logic [31:0] value;
          value = registers.exists(address + i) ? registers[address + i] : 32'h0;
          reply.push_back(value[15:0]);
          reply.push_back(value[31:16]);
        end
        if (plant != "status_missing") reply.push_back({4'hC, tag, 8'h0});
        reads_returned++;
      end
      4'h3: reply.push_back({4'hB, tag, 8'h0});
      default: reply.push_back({4'hF, tag, 8'h0});
    endcase
    if (plant == "rogue" && op == 4'h2) reply.push_back(16'hBAD0);
    repeat (words) void'(received.pop_front());
  endfunction

  // The device sees the flags at the edge itself, so a strobe follows only a flag seen low
  // at the edge before, at which no word moved.
  typedef enum {IDLE, READ, DRIVE, WRITE, RELEASE} phase_t;
  phase_t phase = IDLE;
  bit     rxf_before = 1;
  bit     rxf_two_before = 1;
  bit     txe_before = 1;
  bit     txe_two_before = 1;
  int     read_age = 3;
  int     write_age = 3;

  always @(posedge usb_clk) begin
    bit rd_taken, wr_taken;
    rd_taken = usb_rd_n === 1'b0 && usb_rxf_n === 1'b0;
    wr_taken = usb_wr_n === 1'b0 && usb_txe_n === 1'b0;
    if (rd_taken) begin
      received.push_back(usb_data);
      take_command();
    end
    if (wr_taken) void'(reply.pop_front());

    usb_rd_n <= 1'b1;
    usb_wr_n <= 1'b1;
    read_age++;
    write_age++;
    case (phase)
      IDLE: begin
        if (reply.size() > 0) begin
          phase <= plant == "late_drive" ? WRITE : DRIVE;
          data_enable <= 1'b1;
          data_out <= reply[0];
          if (plant == "late_drive") usb_wr_n <= usb_txe_n;
        end else if (!usb_rxf_n || plant == "drive_while_oe") begin
          usb_oe_n <= 1'b0;
          phase <= READ;
          if (plant == "drive_while_oe") data_enable <= 1'b1;
          if (plant == "strobe_without_oe" && !usb_rxf_n) usb_rd_n <= 1'b0;
        end
      end
      READ: begin
        data_enable <= 1'b0;
        if (usb_rxf_n && !rd_taken && (plant != "overread" || rxf_two_before)) begin
          usb_oe_n <= 1'b1;
          phase <= IDLE;
        end else if (!rd_taken && read_age >= 3 && (plant == "overread" ? !rxf_two_before : !usb_rxf_n)) begin
          usb_rd_n <= 1'b0;
          read_age = 0;
        end else if (plant == "back_to_back" && rd_taken && !usb_rxf_n) begin
          usb_rd_n <= 1'b0;
          read_age = 0;
        end
      end
      DRIVE: begin
        data_out <= reply[0];
        phase <= WRITE;
        if (!usb_txe_n && write_age >= 3) begin
          usb_wr_n <= 1'b0;
          write_age = 0;
        end
      end
      WRITE: begin
        if (reply.size() == 0) begin
          data_enable <= 1'b0;
          phase <= RELEASE;
        end else begin
          data_out <= reply[0];
          if (plant == "be") be_out <= 2'b01;
          if (!wr_taken && write_age >= 3 && (plant == "write_full" ? !txe_two_before : !usb_txe_n)) begin
            usb_wr_n <= 1'b0;
            write_age = 0;
          end
        end
      end
      RELEASE: phase <= IDLE;
    endcase
    rxf_two_before = rxf_before;
    rxf_before = usb_rxf_n;
    txe_two_before = txe_before;
    txe_before = usb_txe_n;
  end

  initial begin
    if (plant == "reset_pin") begin
      #3_000_000;
      usb_reset_n = 1'b0;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL bridge host device test: %s", message);
    end
  endtask

  initial begin
    int status;
    int data;
    logic [31:0] block [$];
    logic [31:0] back [$];
    logic [15:0] response [$];
    int ok;
    int expected [int];
    int trace [$];

    #100_000;
    for (int i = 0; i < 20; i++) begin
      int address, value;
      address = 16'h0020 + $urandom_range(15);
      value = int'($urandom);
      host.write_register(address, value, status);
      check(status == 0, $sformatf("write %04h status %0d", address, status));
      expected[address] = value;
    end
    foreach (expected[address]) begin
      host.read_register(address, data, status);
      check(status == 0 && data == expected[address],
            $sformatf("read %04h gave %08h status %0d, expected %08h", address, data, status, expected[address]));
    end

    for (int i = 0; i < 6; i++) block.push_back($urandom);
    host.write_registers(16'h0100, block, status);
    host.read_registers(16'h0100, 6, back, status);
    check(status == 0 && back == block, "six-word write and read");

    host.raw_command(4'h6, 0, '{16'h0040}, 1, response, ok);
    check(ok == 0 && response.size() == 1 && response[0][15:12] == 4'hF, "unknown op");

    // stalls on both flags
    host.txe_stall_percent = 60;
    host.rxf_gap_percent = 60;
    for (int i = 0; i < 10; i++) begin
      host.read_register(16'h0100 + i % 6, data, status);
      check(status == 0 && data == int'(block[i % 6]), "read under stalls");
    end
    host.write_registers(16'h0200, block, status);
    host.read_registers(16'h0200, 6, back, status);
    check(status == 0 && back == block, "six-word write and read under stalls");
    host.txe_stall_percent = 0;
    host.rxf_gap_percent = 0;

    host.read_trace(0, 4, trace);
    host.read_register(16'h0033, data, status);

    #100_000;
    $display("bridge host device test: %0d commands, %0d words sent, %0d received, %0d strobes checked, %0d protocol errors",
             host.commands, host.words_sent, host.words_received, host.strobes_checked, host.protocol_errors);
    check(host.protocol_errors == 0, "bridge host protocol errors");
    if (errors != 0) $fatal(1, "bridge host device test: FAIL");
    $display("bridge host device test: PASS");
    $finish;
  end

  initial begin
    #50_000_000;
    $fatal(1, "bridge host device test: FAIL, time-out");
  end

endmodule
