`timescale 1ps/1ps

module tb_selftest;
  import cqe_pkg::*;
  import cqe_tb_sdram_pkg::*;
  import cqe_tb_ref_pkg::*;

  localparam logic [2:0] ACTIVE = 3'b011;
  localparam logic [2:0] READ = 3'b101;
  localparam logic [2:0] WRITE = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001;
  localparam logic [2:0] MODE = 3'b000;
  localparam logic [2:0] NOP = 3'b111;

  logic        clk = 0;
  logic        cke = 1;
  logic        cs_n = 1;
  logic [2:0]  command = NOP;
  logic [1:0]  ba = 0;
  logic [12:0] addr = 0;
  logic [3:0]  dqm = 4'hf;
  logic [31:0] dq_out = 0;
  logic        dq_enable = 0;
  wire  [31:0] dq;
  int          failures;

  assign dq = dq_enable ? dq_out : 32'bz;

  always #4000 clk = ~clk;

  // refresh window scaled down to 16 commands, so that the window rule can be broken in a short run
  cqe_tb_sdram #(.CHIP(0), .NAME("model"), .REPORT_LIMIT(0), .READ_DELAY_PS(0), .REFRESH_COUNT(16),
                 .REFRESH_WINDOW_PS(16 * 7_812_500)) sdram (
    .clk   (clk),
    .cke   (cke),
    .cs_n  (cs_n),
    .ras_n (command[2]),
    .cas_n (command[1]),
    .we_n  (command[0]),
    .ba    (ba),
    .addr  (addr),
    .dqm   (dqm),
    .dq    (dq)
  );

  task automatic issue(input logic [2:0] code, input int bank = 0, input int address = 0);
    @(negedge clk);
    cs_n = 0;
    command = code;
    ba = 2'(bank);
    addr = 13'(address);
    @(posedge clk);
    #1000;
    cs_n = 1;
    command = NOP;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // mask bit w holds DQM high on word w of the burst
  task automatic write_burst(input int bank, input int column, input logic [31:0] first,
                             input bit precharge_after = 0, input logic [7:0] mask = 0, input int words = 8);
    @(negedge clk);
    cs_n = 0;
    command = WRITE;
    ba = 2'(bank);
    addr = 13'(column);
    dq_enable = 1;
    for (int beat = 0; beat < words; beat++) begin
      dq_out = first + 32'(beat);
      dqm = mask[beat] ? 4'hf : 4'h0;
      @(negedge clk);
      cs_n = 1;
      command = NOP;
    end
    dq_enable = 0;
    dqm = 4'hf;
    if (precharge_after) begin
      cs_n = 0;
      command = PRECHARGE;
      ba = 2'(bank);
      addr = 0;
      @(posedge clk);
      #1000;
      cs_n = 1;
      command = NOP;
    end
  endtask

  task automatic expect_violation(input string name, input int previous);
    if (sdram.violations == previous) begin
      $display("FAIL selftest: %s not flagged", name);
      failures++;
    end
  endtask

  task automatic clean_start();
    issue(PRECHARGE, 0, 1 << 10);
    idle(4);
  endtask

  task automatic read_burst(input int bank, input int column, output logic [31:0] seen [8]);
    dqm = 0;
    issue(READ, bank, column);
    repeat (2) @(posedge clk);
    for (int beat = 0; beat < 8; beat++) begin
      @(posedge clk);
      #1000;
      seen[beat] = dq;
    end
    dqm = 4'hf;
  endtask

  task automatic sdram_checks();
    int previous;
    logic [31:0] seen [8];
    logic [511:0] line;

    // legal power-up and traffic
    idle(25_100);
    issue(PRECHARGE, 0, 1 << 10);
    idle(3);
    issue(REFRESH);
    idle(9);
    issue(REFRESH);
    idle(9);
    issue(MODE, 0, int'(MODE_VALUE));
    idle(2);
    issue(ACTIVE, 1, 77);
    idle(2);
    write_burst(1, 16, 32'h1000_0000);
    idle(2);
    dqm = 0;
    issue(READ, 1, 16);
    repeat (2) @(posedge clk);
    for (int beat = 0; beat < 8; beat++) begin
      @(posedge clk);
      #1000;
      seen[beat] = dq;
    end
    dqm = 4'hf;
    for (int beat = 0; beat < 8; beat++)
      if (seen[beat] != 32'h1000_0000 + 32'(beat)) begin
        $display("FAIL selftest: read beat %0d %08h", beat, seen[beat]);
        failures++;
      end
    issue(PRECHARGE, 1);
    idle(4);
    issue(REFRESH);
    idle(10);
    if (sdram.violations != 0) begin
      $display("FAIL selftest: legal sequence flagged: %s", sdram.first_violation);
      failures++;
    end
    if (sdram.read_line({13'd77, 2'd1, 5'd1})[31:0] != 32'h1000_0000) begin
      $display("FAIL selftest: backdoor read %08h", sdram.read_line({13'd77, 2'd1, 5'd1})[31:0]);
      failures++;
    end

    // single bursts: the upper half of a line alone, words 2 and 5 masked, read back alone
    previous = sdram.violations;
    issue(ACTIVE, 2, 300);
    idle(2);
    write_burst(2, 32 + 8, 32'h2000_0000, 0, 8'b0010_0100);
    idle(2);
    read_burst(2, 32 + 8, seen);
    for (int beat = 0; beat < 8; beat++)
      if (seen[beat] != ((beat == 2 || beat == 5) ? 32'h0 : 32'h2000_0000 + 32'(beat))) begin
        $display("FAIL selftest: single read word %0d %08h", beat, seen[beat]);
        failures++;
      end
    line = sdram.read_line({13'd300, 2'd2, 5'd2});
    if (line[255:0] != 0 || line[32*8 +: 32] != 32'h2000_0000 || line[32*10 +: 32] != 0) begin
      $display("FAIL selftest: single write reached %h", line);
      failures++;
    end
    if (sdram.write_log[$].byte_mask != 64'hff0f_f0ff_0000_0000 || sdram.write_log[$].chip_line != {13'd300, 2'd2, 5'd2}) begin
      $display("FAIL selftest: write log mask %h line %0d", sdram.write_log[$].byte_mask, sdram.write_log[$].chip_line);
      failures++;
    end
    if (sdram.read_log.size() != 2 || sdram.read_log[1].half != 1 || sdram.read_log[1].chip_line != {13'd300, 2'd2, 5'd2}) begin
      $display("FAIL selftest: read log of %0d bursts, last half %0d", sdram.read_log.size(), sdram.read_log[$].half);
      failures++;
    end

    // a planted corruption changes the next read of its word only
    sdram.corrupt_next_read({13'd300, 2'd2, 5'd2}, 8 + 3, 32'h0000_0100);
    read_burst(2, 32 + 8, seen);
    if (seen[3] != 32'h2000_0103 || sdram.corruptions_applied != 1) begin
      $display("FAIL selftest: corrupted word read %08h, %0d applied", seen[3], sdram.corruptions_applied);
      failures++;
    end
    read_burst(2, 32 + 8, seen);
    if (seen[3] != 32'h2000_0003) begin
      $display("FAIL selftest: corruption applied twice, %08h", seen[3]);
      failures++;
    end
    issue(PRECHARGE, 2);
    idle(4);
    if (sdram.violations != previous) begin
      $display("FAIL selftest: single bursts flagged: %s", sdram.first_violation);
      failures++;
    end

    // each rule broken once
    previous = sdram.violations;
    issue(ACTIVE, 0, 1);
    issue(ACTIVE, 0, 2);
    expect_violation("ACTIVATE to an open bank", previous);
    clean_start();

    previous = sdram.violations;
    issue(READ, 2, 0);
    expect_violation("READ to a bank that is not active", previous);
    clean_start();

    previous = sdram.violations;
    issue(ACTIVE, 0, 1);
    issue(READ, 0, 0);
    expect_violation("tRCD", previous);
    idle(12);
    clean_start();

    previous = sdram.violations;
    issue(ACTIVE, 0, 1);
    idle(1);
    issue(PRECHARGE, 0);
    expect_violation("tRAS", previous);
    issue(ACTIVE, 0, 1);
    expect_violation("tRP", previous + 1);
    clean_start();

    previous = sdram.violations;
    issue(ACTIVE, 0, 1);
    issue(ACTIVE, 1, 1);
    expect_violation("tRRD", previous);
    idle(8);
    clean_start();

    // tRAS plus tRP covers tRC, so tRC is broken together with tRAS
    previous = sdram.violations;
    issue(ACTIVE, 2, 1);
    issue(PRECHARGE, 2);
    idle(2);
    issue(ACTIVE, 2, 1);
    expect_violation("tRC", previous + 1);
    idle(8);
    clean_start();

    previous = sdram.violations;
    issue(ACTIVE, 3, 1);
    idle(3);
    write_burst(3, 0, 0, 1);
    expect_violation("tWR", previous);
    clean_start();

    previous = sdram.violations;
    issue(REFRESH);
    idle(2);
    issue(ACTIVE, 0, 1);
    expect_violation("tRFC", previous);
    idle(8);
    clean_start();

    previous = sdram.violations;
    issue(MODE, 0, int'(MODE_VALUE));
    issue(ACTIVE, 0, 1);
    expect_violation("tMRD", previous);
    idle(8);
    clean_start();

    previous = sdram.violations;
    issue(MODE, 0, 13'h022);
    expect_violation("mode register other than BL8 CL3", previous);
    idle(4);
    issue(MODE, 0, int'(MODE_VALUE));
    idle(4);

    previous = sdram.violations;
    issue(ACTIVE, 1, 5);
    idle(3);
    issue(REFRESH);
    expect_violation("AUTO REFRESH with a bank open", previous);
    idle(10);
    clean_start();

    previous = sdram.violations;
    issue(ACTIVE, 1, 77);
    idle(3);
    dqm = 0;
    issue(READ, 1, 16);
    write_burst(1, 24, 0);
    expect_violation("bus contention", previous);
    idle(10);
    clean_start();

    previous = sdram.violations;
    issue(ACTIVE, 1, 77);
    idle(3);
    dqm = 0;
    issue(READ, 1, 16);
    idle(3);
    issue(PRECHARGE, 1);
    expect_violation("read burst cut by PRECHARGE", previous);
    dqm = 4'hf;
    idle(10);
    clean_start();

    previous = sdram.violations;
    issue(ACTIVE, 1, 77);
    idle(3);
    write_burst(1, 16, 32'h3000_0000, 0, 0, 5);
    issue(READ, 1, 16);
    expect_violation("write burst cut by READ", previous);
    idle(12);
    clean_start();

    previous = sdram.violations;
    idle(20 * 980);
    expect_violation("refresh window", previous);
  endtask

  task automatic checker_checks();
    cqe_tb_reference reference;
    cqe_tb_ring ring;
    logic [511:0] image [int];
    write_entry_t log [$];
    int addresses [$];
    record_t r;
    int errors;

    // check value of the stream CRC, which keeps no final inversion
    begin
      logic [31:0] crc;
      string text;
      text = "123456789";
      crc = 32'hffff_ffff;
      for (int i = 0; i < text.len(); i++) crc = crc_byte(crc, text[i]);
      if (crc != ~32'hcbf4_3926) begin
        $display("FAIL selftest: CRC-32 of 123456789 kept as %08h, expected %08h", crc, ~32'hcbf4_3926);
        failures++;
      end
    end

    reference = new();
    reference.configure_eq(0, 'h1000, 2);
    ring = reference.configure_cq(5, 'h80, 4, 0, 4, 0, 0);
    reference.doorbell(5, 0, 1);
    for (int i = 0; i < 11; i++) begin
      r = '0;
      r.cq = 5;
      r.opcode = (i < 6) ? 8'h11 : 8'h22;
      r.flow = 24'h123456;
      r.wqe_counter = 16'(i);
      r.byte_count = 24'(i * 77);
      r.checksum = 16'(i * 13);
      reference.completion(r);
    end
    reference.disable_cq(5);

    // a correct image and write log pass
    reference.needed_lines(addresses);
    foreach (addresses[i]) image[addresses[i]] = 0;
    foreach (ring.lines[j]) begin
      write_entry_t entry;
      int address;
      address = ring.line_address(j);
      image[address] = ring.lines[j];
      entry.time_ps = 1000 * j;
      entry.chip = line_chip(21'(address));
      entry.chip_line = address >> 1;
      entry.byte_mask = '1;
      entry.data = ring.lines[j];
      log.push_back(entry);
    end
    begin
      event_entry_t entry;
      write_entry_t write;
      entry = '0;
      entry.cq = 5;
      entry.producer_index = 13'(ring.events[0].producer_index);
      entry.count = 16'(ring.events[0].count);
      entry.generation = 6'(ring.events[0].generation);
      entry.epoch = 16'(reference.eq_epoch[0]);
      entry.owner = 1;
      image['h1000][127:0] = entry;
      write.time_ps = 1000 * ring.lines.size();
      write.chip = line_chip(21'h1000);
      write.chip_line = 'h1000 >> 1;
      write.byte_mask = 64'hffff;
      write.data = image['h1000];
      log.push_back(write);
    end
    reference.check_rings(image);
    reference.check_events(image);
    reference.check_order(log);
    if (reference.errors != 0) begin
      $display("FAIL selftest: correct image flagged %0d times", reference.errors);
      failures++;
    end

    // one field wrong
    errors = reference.errors;
    image[ring.line_address(1)][64 + 16 +: 8] ^= 8'h01;
    reference.check_rings(image);
    if (reference.errors == errors) begin
      $display("FAIL selftest: wrong byte count not flagged");
      failures++;
    end
    image[ring.line_address(1)][64 + 16 +: 8] ^= 8'h01;

    // a lost line
    errors = reference.errors;
    image[ring.line_address(2)] = 0;
    reference.check_rings(image);
    if (reference.errors == errors) begin
      $display("FAIL selftest: lost line not flagged");
      failures++;
    end
    image[ring.line_address(2)] = ring.lines[2];

    // missing event
    errors = reference.errors;
    image['h1000] = 0;
    reference.check_events(image);
    if (reference.errors == errors) begin
      $display("FAIL selftest: missing event not flagged");
      failures++;
    end

    // lines out of order, and the event ahead of its lines
    errors = reference.errors;
    begin
      write_entry_t swapped;
      swapped = log[1];
      log[1] = log[2];
      log[2] = swapped;
      log[1].time_ps = 1000;
      log[2].time_ps = 2000;
      swapped = log[log.size() - 1];
      swapped.time_ps = 500;
      log.insert(1, swapped);
    end
    reference.check_order(log);
    if (reference.order_violations < 2) begin
      $display("FAIL selftest: %0d order violations, expected 2 or more", reference.order_violations);
      failures++;
    end
  endtask

  // EQ writes of events at consecutive entries of EQ 1, base 'h2000
  function automatic void log_events(ref write_entry_t log [$], input int producers [$]);
    foreach (producers[n]) begin
      write_entry_t write;
      event_entry_t entry;
      entry = '0;
      entry.cq = 9;
      entry.producer_index = 13'(producers[n]);
      entry.owner = 1;
      write.time_ps = 1000 * n;
      write.chip = line_chip(21'('h2000 + n / 4));
      write.chip_line = ('h2000 + n / 4) >> 1;
      write.byte_mask = 64'hffff << (16 * (n % 4));
      write.data = 512'(entry) << (128 * (n % 4));
      log.push_back(write);
    end
  endfunction

  // events seen with the consumer re-arming: a subsequence of the due events ending with the last
  task automatic live_event_checks();
    cqe_tb_reference reference;
    write_entry_t log [$];
    record_t r;
    int errors;
    int cases [4][$] = '{'{2, 6}, '{6, 2}, '{2, 4}, '{2, 3, 6}};
    bit bad [4] = '{0, 1, 1, 1};

    reference = new();
    reference.consumer_live = 1;
    reference.configure_eq(1, 'h2000, 2);
    void'(reference.configure_cq(9, 'h100, 3, 1, 2, 0, 1));
    reference.doorbell(9, 0, 1);
    for (int i = 0; i < 14; i++) begin
      r = '0;
      r.cq = 9;
      r.opcode = 8'(i);
      r.wqe_counter = 16'(i);
      reference.completion(r);
      // disabled with nothing unsignaled, so no final event is due
      if (i == 5) reference.disable_cq(9);
    end
    if (reference.current[9].due.size() != 3 || reference.current[9].lines.size() != 6)
      begin
        $display("FAIL selftest: %0d due events and %0d lines on a live ring of 8, expected 3 and 6",
                 reference.current[9].due.size(), reference.current[9].lines.size());
        failures++;
      end
    foreach (cases[k]) begin
      log.delete();
      log_events(log, cases[k]);
      errors = reference.errors;
      reference.check_events_live(log);
      if ((reference.errors != errors) != bad[k]) begin
        $display("FAIL selftest: events %p %s", cases[k], bad[k] ? "not flagged" : "flagged");
        failures++;
      end
    end

    // an entry written out of place
    log.delete();
    log_events(log, '{2, 6});
    log[1].chip = line_chip(21'('h2001));
    log[1].chip_line = 'h2001 >> 1;
    errors = reference.errors;
    reference.check_events_live(log);
    if (reference.errors == errors) begin
      $display("FAIL selftest: event written out of place not flagged");
      failures++;
    end
  endtask

  initial begin
    sdram_checks();
    live_event_checks();
    checker_checks();
    $display("RESULT selftest %s model violations %0d", failures == 0 ? "PASS" : "FAIL", sdram.violations);
    $finish;
  end

endmodule
