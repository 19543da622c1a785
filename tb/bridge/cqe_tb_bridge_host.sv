`timescale 1ps/1ps

module cqe_tb_bridge_host (
  output logic        usb_clk,
  inout  wire  [15:0] usb_data,
  inout  wire  [1:0]  usb_be,
  output logic        usb_txe_n,
  output logic        usb_rxf_n,
  input  wire         usb_wr_n,
  input  wire         usb_rd_n,
  input  wire         usb_oe_n,
  input  wire         usb_reset_n,
  input  wire         usb_wakeup_n
);
  localparam int CLOCK_PERIOD = 10000;
  localparam int REPORT_LIMIT = 20;

  // the FIFO chip drives its outputs 1.0 to 7.0 ns after usb_clk
  int output_delay_ps = 2000;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;
  localparam logic [3:0] OP_TRACE = 4'h3;

  int protocol_errors = 0;
  int timeout_ns = 20000;
  int txe_stall_percent = 0;
  int rxf_gap_percent = 0;
  int words_sent = 0;
  int words_received = 0;
  int commands = 0;
  int strobes_checked = 0;

  localparam logic [3:0] REPLY_STATUS = 4'hC;

  logic [15:0] to_device[$];
  logic [15:0] from_device[$];
  logic [3:0] next_tag = 4'h0;
  bit busy = 0;
  bit expecting = 0;

  logic drive = 1'b0;
  logic [15:0] drive_data = 16'h0;

  assign usb_data = drive ? drive_data : 16'hzzzz;
  assign usb_be = drive ? 2'b11 : 2'bzz;

  // The byte enables are pulled low on the board, so that they show whether the device
  // drives the bus. Verilator has no high-impedance value to compare the data bus with.
  pulldown (usb_be[0]);
  pulldown (usb_be[1]);

  initial begin
    usb_clk = 1'b0;
    usb_txe_n = 1'b0;
    usb_rxf_n = 1'b1;
    void'($value$plusargs("usb_output_delay_ps=%d", output_delay_ps));
    if (output_delay_ps < 1 || output_delay_ps > CLOCK_PERIOD - 2)
      $fatal(1, "bridge host: output delay of %0d ps outside one clock period", output_delay_ps);
  end

  function automatic void report(input string message);
    protocol_errors++;
    if (protocol_errors <= REPORT_LIMIT) $display("FAIL bridge host: %0t ps: %s", $time, message);
  endfunction

  // The device pins are sampled 1 ps ahead of the rising edge, as the chip's setup
  // window would, so a device output that changes at or after an edge is taken at the next.
  always begin
    #(CLOCK_PERIOD / 2 - 1);
    take_words();
    #1;
    usb_clk = 1'b1;
    #(CLOCK_PERIOD / 2);
    usb_clk = 1'b0;
  end

  always @(posedge usb_clk) begin
    #(output_delay_ps);
    drive_outputs();
  end

  // The pins of an unconfigured FPGA float high, and the simulation starts every flop at 0
  // with no reset edge, so the pins are only checked once the device has driven all three
  // strobes high.
  bit device_started = 0;
  bit output_enabled = 0;
  int read_gap = 3;
  int write_gap = 3;
  bit oe_before = 0;
  bit device_drove_before = 0;
  bit word_read = 0;
  bit word_written = 0;
  int rxf_hold = 0;
  int txe_hold = 0;

  function automatic void take_words();
    bit read_strobe, write_strobe, oe, device_drives;

    word_read = 0;
    word_written = 0;
    if (!device_started) begin
      device_started = usb_rd_n === 1'b1 && usb_wr_n === 1'b1 && usb_oe_n === 1'b1;
      return;
    end

    if (usb_rd_n !== 1'b0 && usb_rd_n !== 1'b1) report("usb_rd_n unknown");
    if (usb_wr_n !== 1'b0 && usb_wr_n !== 1'b1) report("usb_wr_n unknown");
    if (usb_oe_n !== 1'b0 && usb_oe_n !== 1'b1) report("usb_oe_n unknown");
    if (usb_reset_n !== 1'b1) report("usb_reset_n not held high");
    if (usb_wakeup_n !== 1'b1) report("usb_wakeup_n not held high");
    read_strobe = usb_rd_n === 1'b0;
    write_strobe = usb_wr_n === 1'b0;
    oe = usb_oe_n === 1'b0;

    // While the host drives the bus, a device driver shows only in the bits that differ
    // from the host's word.
    if (drive) begin
      device_drives = usb_data !== drive_data;
      if (device_drives) report($sformatf("bus contention, host drives %04h and reads %04h", drive_data, usb_data));
    end else begin
      device_drives = usb_be !== 2'b00 || (usb_data !== 16'h0 && usb_data !== 16'hzzzz);
    end
    if (oe && device_drives && !drive) report("device drives the bus while usb_oe_n is low");

    // read strobe
    if (read_strobe) begin
      strobes_checked++;
      if (usb_rxf_n) report("usb_rd_n low while usb_rxf_n is high");
      if (!oe || !oe_before) report("usb_rd_n low without usb_oe_n low since the cycle before");
      if (read_gap < 3) report($sformatf("usb_rd_n low %0d cycles after the last read strobe", read_gap));
      if (write_strobe) report("usb_rd_n and usb_wr_n low together");
      if (!usb_rxf_n && oe && to_device.size() > 0) begin
        void'(to_device.pop_front());
        words_sent++;
        word_read = 1;
      end
    end

    // write strobe
    if (write_strobe) begin
      strobes_checked++;
      if (usb_txe_n) report("usb_wr_n low while usb_txe_n is high");
      if (oe) report("usb_wr_n low while usb_oe_n is low");
      if (write_gap < 3) report($sformatf("usb_wr_n low %0d cycles after the last write strobe", write_gap));
      if (drive) report("device writes while the host drives the bus");
      else if (!device_drives || !device_drove_before)
        report("usb_wr_n low without the bus driven since the cycle before");
      if (usb_be !== 2'b11) report($sformatf("usb_be %b with a word sent", usb_be));
      if (^usb_data === 1'bx) report("device writes an unknown word");
      if (!usb_txe_n) begin
        from_device.push_back(usb_data);
        words_received++;
        word_written = 1;
      end
    end

    read_gap = read_strobe ? 1 : read_gap + 1;
    write_gap = write_strobe ? 1 : write_gap + 1;
    oe_before = oe;
    device_drove_before = device_drives && !drive;
    output_enabled = oe;
  endfunction

  // A flag rises only right after a word has moved, as when the chip's receive FIFO runs
  // empty or its transmit FIFO fills, because a device that sees the flags one cycle late
  // cannot avoid a flag that rises at random.
  function automatic void drive_outputs();
    drive = output_enabled;
    drive_data = to_device.size() > 0 ? to_device[0] : 16'h0;
    if (rxf_hold > 0 && !word_read) rxf_hold--;
    if (word_read && rxf_gap_percent > 0 && $urandom_range(99) < rxf_gap_percent) rxf_hold = $urandom_range(8, 1);
    if (txe_hold > 0 && !word_written) txe_hold--;
    if (word_written && txe_stall_percent > 0 && $urandom_range(99) < txe_stall_percent) txe_hold = $urandom_range(8, 1);
    usb_rxf_n = to_device.size() == 0 || rxf_hold > 0;
    usb_txe_n = txe_hold > 0;
  endfunction

  // words with no command waiting for them
  always @(posedge usb_clk) begin
    if (!expecting && from_device.size() > 0) begin
      report($sformatf("response word %04h without a command", from_device[0]));
      from_device.delete();
    end
  end

  task automatic start_command(input logic [3:0] op, input int count, input int address, output logic [3:0] tag);
    while (busy) @(posedge usb_clk);
    busy = 1;
    expecting = 1;
    commands++;
    tag = next_tag;
    next_tag = next_tag + 4'h1;
    to_device.push_back({op, tag, 8'(count)});
    to_device.push_back(16'(address));
  endtask

  // the last word of a response is followed by two quiet cycles, so a stray word after it
  // is reported as a word without a command
  task automatic finish_command();
    repeat (2) @(posedge usb_clk);
    expecting = 0;
    busy = 0;
  endtask

  // returns -1 in ok on a time-out
  task automatic next_word(output logic [15:0] word, output int ok);
    realtime deadline;
    deadline = $realtime + real'(timeout_ns) * 1000.0;
    while (from_device.size() == 0 && $realtime < deadline) @(posedge usb_clk);
    if (from_device.size() == 0) begin
      report($sformatf("no response within %0d ns", timeout_ns));
      word = 16'h0;
      ok = -1;
    end else begin
      word = from_device.pop_front();
      ok = 0;
    end
  endtask

  function automatic bit header_matches(input logic [15:0] word, input logic [3:0] op, input logic [3:0] tag);
    if (word[15:12] != (op | 4'h8)) begin
      report($sformatf("response op %h to a command of op %h", word[15:12], op));
      return 0;
    end
    if (word[11:8] != tag) begin
      report($sformatf("response tag %h to a command of tag %h", word[11:8], tag));
      return 0;
    end
    return 1;
  endfunction

  // status is the response status, or -1 on a time-out or a malformed response
  task automatic write_registers(input int address, input logic [31:0] data[$], output int status);
    logic [3:0] tag;
    logic [15:0] word;
    int ok;

    start_command(OP_WRITE, data.size(), address, tag);
    foreach (data[i]) begin
      to_device.push_back(data[i][15:0]);
      to_device.push_back(data[i][31:16]);
    end
    next_word(word, ok);
    if (ok < 0 || !header_matches(word, OP_WRITE, tag)) status = -1;
    else status = int'(word[7:0]);
    finish_command();
  endtask

  task automatic write_register(input int address, input int data, output int status);
    logic [31:0] words[$];
    words.push_back(data);
    write_registers(address, words, status);
  endtask

  // the status word follows the data words of every read response
  task automatic read_registers(input int address, input int count, output logic [31:0] data[$],
                                output int status);
    logic [3:0] tag;
    logic [15:0] word;
    logic [15:0] low;
    int ok;
    int returned;

    data.delete();
    status = -1;
    start_command(OP_READ, count, address, tag);
    next_word(word, ok);
    if (ok == 0 && header_matches(word, OP_READ, tag)) begin
      returned = int'(word[7:0]);
      if (returned != count) report($sformatf("read response of %0d words for %0d", returned, count));
      for (int i = 0; i < returned && ok == 0; i++) begin
        next_word(low, ok);
        if (ok == 0) next_word(word, ok);
        if (ok == 0) data.push_back({word, low});
      end
      if (ok == 0) next_word(word, ok);
      if (ok == 0) begin
        if (word[15:12] != REPLY_STATUS || word[11:8] != tag || word[7:1] != 7'd0)
          report($sformatf("read status word %04h for tag %h", word, tag));
        else if (returned == count)
          status = int'(word[0]);
      end
    end
    finish_command();
  endtask

  task automatic read_register(input int address, output int data, output int status);
    logic [31:0] words[$];
    read_registers(address, 1, words, status);
    data = words.size() > 0 ? int'(words[0]) : 0;
  endtask

  // any command, for framing tests: the words after the header and the whole response
  task automatic raw_command(input logic [3:0] op, input int count, input logic [15:0] payload[$],
                             input int response_words, output logic [15:0] response[$], output int ok);
    logic [3:0] tag;
    logic [15:0] word;

    response.delete();
    while (busy) @(posedge usb_clk);
    busy = 1;
    expecting = 1;
    commands++;
    tag = next_tag;
    next_tag = next_tag + 4'h1;
    to_device.push_back({op, tag, 8'(count)});
    foreach (payload[i]) to_device.push_back(payload[i]);
    ok = 0;
    for (int i = 0; i < response_words && ok == 0; i++) begin
      next_word(word, ok);
      if (ok == 0) response.push_back(word);
    end
    if (response.size() > 0 && response[0][11:8] != tag)
      report($sformatf("response tag %h to a command of tag %h", response[0][11:8], tag));
    finish_command();
  endtask

  task automatic read_trace(input int start, input int count, output int words[$]);
    logic [3:0] tag;
    logic [15:0] word;
    int ok;
    int entries;

    words.delete();
    if (count < 0 || count > 255) begin
      report($sformatf("trace read of %0d entries, at most 255 per command", count));
      return;
    end
    start_command(OP_TRACE, count, start, tag);
    next_word(word, ok);
    if (ok == 0 && header_matches(word, OP_TRACE, tag)) begin
      entries = int'(word[7:0]);
      if (entries > count) report($sformatf("trace response of %0d entries for %0d", entries, count));
      for (int i = 0; i < 5 * entries && ok == 0; i++) begin
        next_word(word, ok);
        if (ok == 0) words.push_back(int'(word));
      end
    end
    finish_command();
  endtask

endmodule
