`timescale 1ps/1ps

module tb_sdram_controller
  import cqe_pkg::*;
#(
  parameter int     SEED          = 1,
  parameter int     RANDOM_OPS    = 3000,
  parameter int     STREAM_OPS    = 200,
  // clk_sdram and clk_capture after clk_mem, from the SDRAM timing budget
  parameter longint PHASE_PS      = 4750,
  parameter longint CAPTURE_PS    = 2750,
  parameter int     REFRESH_LIMIT = 1040
);

  localparam int REFRESH_INTERVAL = 960;

  // clocks
  logic clk_engine = 1'b0;
  logic clk_mem    = 1'b0;
  logic clk_sdram  = 1'b0;
  logic clk_capture = 1'b0;

  always #10000 clk_engine = ~clk_engine;
  always #4000  clk_mem    = ~clk_mem;

  initial begin
    #(PHASE_PS);
    forever #4000 clk_sdram = ~clk_sdram;
  end

  initial begin
    #(CAPTURE_PS);
    forever #4000 clk_capture = ~clk_capture;
  end

  // read data delay of the board and FPGA, an end of the budget's range with +sdram_read_end
  longint return_ps;

  initial begin
    return_ps = cqe_tb_sdram_pkg::read_delay_ps(cqe_tb_sdram_pkg::READ_DELAY_NOMINAL_PS);
    $display("read data %0d ps late", return_ps);
  end

  logic rst_engine_n = 1'b0;
  logic rst_mem_n    = 1'b0;

  // device under test
  logic              request_valid = 1'b0;
  logic              request_ready;
  mem_request_t      request = '0;
  logic              beat_valid = 1'b0;
  logic              beat_ready;
  logic [127:0]      beat_data = '0;
  logic              read_room = 1'b1;
  logic              read_burst;
  logic              read_beat_valid;
  logic [127:0]      read_beat_data;
  logic [3:0]        read_beat_tag;
  logic [1:0]        read_beat_index;
  logic [3:0][15:0]  issued;
  logic [3:0][15:0]  issued_gray;
  logic [7:0]        written_gray;
  logic              init_done;
  logic [15:0]       refreshes;
  logic [15:0]       ecc_single;
  logic [15:0]       ecc_double;

  logic        cke, cs_n, ras_n, cas_n, we_n, dq_oe;
  logic [1:0]  ba;
  logic [12:0] addr;
  logic [3:0]  dqm;
  logic [31:0] dq_out, dq_in;

  cqe_memory_chip #(.REFRESH_INTERVAL(REFRESH_INTERVAL)) dut (
    .clk_engine       (clk_engine),
    .rst_engine_n     (rst_engine_n),
    .clk_mem          (clk_mem),
    .rst_mem_n        (rst_mem_n),
    .memory_rst_n     (rst_mem_n),
    .controller_rst_n (rst_mem_n),
    .stream_rst_n     (rst_mem_n),
    .count_rst_n      (rst_mem_n),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request          (request),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .read_room        (read_room),
    .read_burst       (read_burst),
    .read_beat_valid  (read_beat_valid),
    .read_beat_data   (read_beat_data),
    .read_beat_tag    (read_beat_tag),
    .read_beat_index  (read_beat_index),
    .issued           (issued),
    .other_issued     ('0),
    .issued_gray      (issued_gray),
    .written_gray     (written_gray),
    .pin_cke          (cke),
    .pin_cs_n         (cs_n),
    .pin_ras_n        (ras_n),
    .pin_cas_n        (cas_n),
    .pin_we_n         (we_n),
    .pin_ba           (ba),
    .pin_addr         (addr),
    .pin_dqm          (dqm),
    .pin_dq           (dq_out),
    .pin_dq_oe        (dq_oe),
    .pin_dq_in        (dq_in),
    .init_done        (init_done),
    .refreshes        (refreshes),
    .ecc_single       (ecc_single),
    .ecc_double       (ecc_double)
  );

  // pads and board
  logic        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]  sd_ba;
  logic [12:0] sd_addr;
  logic [3:0]  sd_dqm;
  wire  [31:0] pad_dq;
  wire  [31:0] chip_dq;
  logic [31:0] fpga_drive;
  logic        return_enable = 1'b0;
  logic [31:0] return_value = '0;

  cqe_sdram_io pads (
    .clk         (clk_mem),
    .clk_sdram   (clk_sdram),
    .clk_capture (clk_capture),
    .cke         (cke),
    .cs_n        (cs_n),
    .ras_n       (ras_n),
    .cas_n       (cas_n),
    .we_n        (we_n),
    .ba          (ba),
    .addr        (addr),
    .dqm         (dqm),
    .dq_out      (dq_out),
    .dq_oe       (dq_oe),
    .dq_in       (dq_in),
    .sdram_clk   (sd_clk),
    .sdram_cke   (sd_cke),
    .sdram_cs_n  (sd_cs_n),
    .sdram_ras_n (sd_ras_n),
    .sdram_cas_n (sd_cas_n),
    .sdram_we_n  (sd_we_n),
    .sdram_ba    (sd_ba),
    .sdram_addr  (sd_addr),
    .sdram_dqm   (sd_dqm),
    .sdram_dq    (pad_dq)
  );

  for (genvar i = 0; i < 32; i++) begin : board_bit
    assign fpga_drive[i] = !pads.data_pad[i].tristate_q;
    assign chip_dq[i]    = fpga_drive[i] ? pad_dq[i] : 1'bz;
    assign pad_dq[i]     = return_enable ? return_value[i] : 1'bz;
  end

  // the board delay of read data is applied below, so the model adds none of its own
  cqe_tb_sdram #(.NAME("sdram"), .READ_DELAY_PS(0)) sdram (
    .clk   (sd_clk),
    .cke   (sd_cke),
    .cs_n  (sd_cs_n),
    .ras_n (sd_ras_n),
    .cas_n (sd_cas_n),
    .we_n  (sd_we_n),
    .ba    (sd_ba),
    .addr  (sd_addr),
    .dqm   (sd_dqm),
    .dq    (chip_dq)
  );

  // read data reaches the capture registers late by the board and I/O delays, carried as a
  // transport delay so that the invalid part of each word survives
  task automatic delayed_return(input logic enable, input logic [31:0] value);
    fork
      begin
        #(return_ps);
        return_enable = enable;
        return_value  = value;
      end
    join_none
  endtask

  always @(sdram.drive_enable, sdram.drive_value) delayed_return(sdram.drive_enable, sdram.drive_value);

  // checks
  int errors = 0;

  function automatic void fail(input string text);
    if (errors < 20) $display("ERROR %0t ps: %s", $time, text);
    errors++;
  endfunction

  always @(sdram.drive_enable, fpga_drive)
    if (sdram.drive_enable && fpga_drive != '0) fail("bus contention at the SDRAM pins");

  // the FPGA's drivers as seen at its pins on the time scale of the delayed read data
  logic [31:0] drive_on_early = '0;
  logic [31:0] drive_off_late = '0;

  always @(fpga_drive) begin
    automatic logic [31:0] value = fpga_drive;
    fork
      begin
        #(cqe_tb_sdram_pkg::DRIVE_DELAY_EARLY_PS);
        drive_on_early = value;
      end
      begin
        #(cqe_tb_sdram_pkg::DRIVE_DELAY_LATE_PS);
        drive_off_late = value;
      end
    join_none
  end

  always @(return_enable, drive_on_early, drive_off_late)
    if (return_enable && (drive_on_early | drive_off_late) != '0) fail("bus contention at the FPGA pins");

  // reference image, one 32-bit word per column
  logic [31:0] image [int];
  int          touched [int];

  typedef struct {
    logic [127:0] data;
    logic [3:0]   tag;
    logic [1:0]   index;
    logic [19:0]  line;
  } expected_beat_t;

  expected_beat_t expected [$];

  function automatic int word_key(input logic [19:0] chip_line, input int column);
    return (int'(chip_line) << 4) | column;
  endfunction

  function automatic logic [127:0] image_beat(input logic [19:0] chip_line, input int beat);
    logic [127:0] data;
    for (int w = 0; w < 4; w++) begin
      int key;
      key = word_key(chip_line, 4 * beat + w);
      data[32 * w +: 32] = image.exists(key) ? image[key] : 32'h0;
    end
    return data;
  endfunction

  // engine-side driver, the request after its beats as the writer sends it
  int counted_writes [4];
  int write_requests = 0;
  int read_requests = 0;
  int single_requests = 0;
  int beats_checked = 0;

  logic [127:0] pushed_beats [$];

  // valid and data change at the falling edge, and ready, a register, is read there too;
  // every push starts and ends on a falling edge
  task automatic push_beat(input logic [127:0] data);
    logic taken;
    beat_valid = 1'b1;
    beat_data  = data;
    do begin
      taken = beat_ready;
      @(negedge clk_engine);
    end while (!taken);
    pushed_beats.push_back(data);
    beat_valid = 1'b0;
  endtask

  // beats reach the controller whole and in order
  always @(posedge clk_mem) begin
    if (dut.controller.beat_ready) begin
      if (pushed_beats.size() == 0) fail("beat taken by the controller before it was pushed");
      else if (dut.controller.beat_data !== pushed_beats.pop_front()) fail("beat reached the controller changed or out of order");
    end
  end

  task automatic push_request(input mem_request_t value);
    logic taken;
    request_valid = 1'b1;
    request       = value;
    do begin
      taken = request_ready;
      @(negedge clk_engine);
    end while (!taken);
    request_valid = 1'b0;
  endtask

  task automatic operation(input bit read, input bit single, input bit half, input logic [19:0] chip_line,
                           input logic [3:0] tag, input bit counted, input logic [1:0] slice);
    mem_request_t value;
    int first;
    int last;

    value           = '0;
    value.read      = read;
    value.single    = single;
    value.half      = half;
    value.chip_line = chip_line;
    value.tag       = tag;
    value.counted   = counted && !read;
    value.slice     = slice;
    @(negedge clk_engine);
    first = single ? 2 * half : 0;
    last  = single ? 2 * half + 1 : 3;
    touched[int'(chip_line)] = 1;

    if (read) begin
      for (int b = first; b <= last; b++) begin
        expected_beat_t beat;
        beat.data  = image_beat(chip_line, b);
        beat.tag   = tag;
        beat.index = 2'(b);
        beat.line  = chip_line;
        expected.push_back(beat);
      end
      read_requests++;
    end else begin
      for (int b = first; b <= last; b++) begin
        logic [127:0] data;
        for (int w = 0; w < 4; w++) data[32 * w +: 32] = $urandom;
        if (tag[b])
          for (int w = 0; w < 4; w++) image[word_key(chip_line, 4 * b + w)] = data[32 * w +: 32];
        push_beat(data);
      end
      write_requests++;
      if (value.counted) counted_writes[slice]++;
    end
    if (single) single_requests++;
    push_request(value);
  endtask

  // read beats in request order
  always @(posedge clk_mem) begin
    if (read_beat_valid) begin
      if (expected.size() == 0) begin
        fail("read beat with no read outstanding");
      end else begin
        expected_beat_t beat;
        beat = expected.pop_front();
        if (read_beat_tag != beat.tag || read_beat_index != beat.index)
          fail($sformatf("read beat tag %0d index %0d, expected tag %0d index %0d",
                         read_beat_tag, read_beat_index, beat.tag, beat.index));
        if (read_beat_data !== beat.data)
          fail($sformatf("line %h read beat %0d data %h, expected %h", beat.line, beat.index, read_beat_data, beat.data));
        beats_checked++;
      end
    end
  end

  // a write burst finds its first beat staged and its second one queued
  always @(posedge clk_mem) begin
    if (dut.controller.issue_write && !dut.controller.write_beat_valid)
      fail("write burst issued with no beat staged");
    if (dut.controller.write_active && dut.controller.write_word == 3'd3 && !dut.controller.beat_valid)
      fail("write burst has no second beat");
  end

  // read room: a READ leaves only when room was shown when its slot began; the chip block
  // registers the flag once before the controller sees it, so that is five cycles back
  logic [7:0] room_history = '1;

  always @(posedge clk_mem) begin
    room_history <= {room_history[6:0], read_room};
    if (read_burst && !room_history[4]) fail("read burst started without read room");
  end

  // command monitor at the SDRAM: refresh spacing and data bus use
  longint mem_cycle = 0;
  longint init_cycle = -1;
  longint refreshes_run = 0;
  longint last_refresh = -1;
  longint longest_refresh_gap = 0;
  longint data_cycles = 0;
  longint column_commands = 0;

  always @(posedge sd_clk) begin
    mem_cycle++;
    if (init_cycle < 0 && sdram.initialized) init_cycle = mem_cycle;
    if (sd_cke && !sd_cs_n) begin
      if (!sd_ras_n && !sd_cas_n && sd_we_n && sdram.initialized) begin
        if (last_refresh >= 0 && mem_cycle - last_refresh > longest_refresh_gap)
          longest_refresh_gap = mem_cycle - last_refresh;
        last_refresh = mem_cycle;
        refreshes_run++;
      end
      if (sd_ras_n && !sd_cas_n) begin
        data_cycles += 8;
        column_commands++;
      end
    end
  end

  // line address: bank in bits 6:5, row in 19:7
  function automatic logic [19:0] line_at(input int bank, input int row, input int column);
    return {13'(row), 2'(bank), 5'(column)};
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk_mem);
      if (dut.controller.current_valid || dut.controller.head_valid || dut.head_valid || expected.size() != 0
          || dut.controller.write_active)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // efficiency of a stream: data cycles on the bus over the cycles it took
  // read 2 alternates writes and reads
  task automatic stream(input string name, input int read, input bit single, input int count);
    longint start_cycle;
    longint start_data;
    for (int i = 0; i < 4; i++) @(posedge clk_engine);
    wait_idle();
    start_cycle = mem_cycle;
    start_data  = data_cycles;
    for (int i = 0; i < count; i++) begin
      // consecutive lines walk the banks, every fourth line opens a new row
      operation(read == 2 ? 1'(i) : 1'(read), single, 1'(i / 2), line_at(i % 4, 100 + i / 4, i % 32), 4'hf, 1'b0, 2'd0);
    end
    wait_idle();
    $display("stream %s: %0d data cycles in %0d memory cycles, %0.1f%%", name,
             data_cycles - start_data, mem_cycle - start_cycle - 64,
             100.0 * real'(data_cycles - start_data) / real'(mem_cycle - start_cycle - 64));
  endtask

  int checked_lines;

  // single-bit errors put on the fifo output as the prefetch takes a beat, in data and check
  // bits of both words; the prefetch must correct and count every one
  localparam int INJECTIONS = 4;
  int injected = 0;

  task automatic inject_errors();
    int positions [INJECTIONS] = '{5, 64 + 63, 128 + 2, 136 + 7};
    for (int i = 0; i < INJECTIONS; i++) begin
      logic [143:0] value;
      repeat (50) @(negedge clk_mem);
      do @(negedge clk_mem); while (!(dut.fifo_beat_valid && dut.fifo_beat_ready));
      value = dut.fifo_beat;
      value[positions[i]] = !value[positions[i]];
      force dut.fifo_beat = value;
      @(negedge clk_mem);
      release dut.fifo_beat;
      injected++;
    end
  endtask

  initial begin
    void'($urandom(SEED));
    for (int s = 0; s < 4; s++) counted_writes[s] = 0;
    repeat (20) @(posedge clk_engine);
    rst_engine_n = 1'b1;
    @(posedge clk_mem);
    rst_mem_n = 1'b1;
    wait (init_done);
    repeat (10) @(posedge clk_engine);

    // directed: whole lines, both halves alone, masks, and turnarounds on one bank
    operation(0, 0, 0, line_at(1, 5, 3), 4'b1111, 1, 2'd1);
    operation(1, 0, 0, line_at(1, 5, 3), 4'd1, 0, 2'd0);
    operation(0, 1, 0, line_at(1, 5, 3), 4'b0001, 1, 2'd2);
    operation(0, 1, 1, line_at(1, 5, 3), 4'b1000, 1, 2'd2);
    operation(1, 1, 1, line_at(1, 5, 3), 4'd2, 0, 2'd0);
    operation(1, 1, 0, line_at(1, 5, 3), 4'd3, 0, 2'd0);
    operation(0, 0, 0, line_at(1, 6, 3), 4'b0110, 1, 2'd3);
    operation(1, 0, 0, line_at(1, 6, 3), 4'd4, 0, 2'd0);
    operation(0, 1, 1, line_at(1, 5, 3), 4'b1100, 0, 2'd0);
    operation(1, 0, 0, line_at(1, 5, 3), 4'd5, 0, 2'd0);
    operation(1, 1, 0, line_at(2, 7, 0), 4'd6, 0, 2'd0);
    operation(0, 1, 0, line_at(2, 7, 0), 4'b0011, 1, 2'd0);
    operation(1, 1, 0, line_at(2, 7, 0), 4'd7, 0, 2'd0);
    wait_idle();
    $display("directed: %0d beats checked", beats_checked);

    // random mix over few rows of every bank, with read room taken away at times
    fork
      begin
        for (int i = 0; i < RANDOM_OPS; i++) begin
          bit read;
          bit single;
          read   = $urandom_range(0, 2) == 0;
          single = $urandom_range(0, 1) == 1;
          operation(read, single, 1'($urandom), line_at($urandom_range(0, 3), $urandom_range(0, 2), $urandom_range(0, 3)),
                    read ? 4'($urandom) : 4'($urandom_range(1, 15)), 1'($urandom), 2'($urandom));
          if ($urandom_range(0, 9) == 0) repeat ($urandom_range(1, 40)) @(posedge clk_engine);
        end
      end
      begin
        for (int i = 0; i < RANDOM_OPS / 4; i++) begin
          @(posedge clk_mem);
          read_room <= $urandom_range(0, 3) != 0;
          repeat ($urandom_range(1, 30)) @(posedge clk_mem);
        end
        read_room <= 1'b1;
      end
      inject_errors();
    join
    wait_idle();
    $display("random: %0d requests, %0d beats checked", RANDOM_OPS, beats_checked);

    // streams for the bandwidth figures
    stream("whole-line writes", 0, 0, STREAM_OPS);
    stream("whole-line reads", 1, 0, STREAM_OPS);
    stream("single writes", 0, 1, STREAM_OPS);
    stream("single reads", 1, 1, STREAM_OPS);
    stream("whole lines, writes and reads in turn", 2, 0, STREAM_OPS);
    stream("single bursts, writes and reads in turn", 2, 1, STREAM_OPS);

    // final image against the model, every line that was touched
    checked_lines = 0;
    foreach (touched[line]) begin
      logic [511:0] stored;
      logic [511:0] want;
      stored = sdram.read_line(line);
      for (int c = 0; c < 16; c++) want[32 * c +: 32] = image.exists(word_key(20'(line), c)) ? image[word_key(20'(line), c)] : 32'h0;
      if (stored !== want) fail($sformatf("line %h in the SDRAM differs from the reference", line));
      checked_lines++;
    end

    for (int s = 0; s < 4; s++)
      if (int'(issued[s]) != counted_writes[s])
        fail($sformatf("issued count of slice %0d is %0d, expected %0d", s, issued[s], counted_writes[s]));
    if (int'(dut.written) != (write_requests & 8'hff))
      fail($sformatf("written count %0d, expected %0d", dut.written, write_requests & 8'hff));
    if (expected.size() != 0) fail($sformatf("%0d read beats never returned", expected.size()));
    if (longest_refresh_gap > REFRESH_LIMIT)
      fail($sformatf("refresh gap of %0d cycles, limit %0d", longest_refresh_gap, REFRESH_LIMIT));
    // one refresh per interval on average, from the end of the power-up sequence
    if (refreshes_run < (mem_cycle - init_cycle) / REFRESH_INTERVAL - 1)
      fail($sformatf("%0d refreshes in %0d cycles after power-up", refreshes_run, mem_cycle - init_cycle));
    if (sdram.violations != 0) fail($sformatf("%0d SDRAM timing violations, first: %s", sdram.violations, sdram.first_violation));
    if (sdram.initializations != 1) fail($sformatf("%0d SDRAM initializations", sdram.initializations));
    if (int'(ecc_single) != injected || ecc_double != 0)
      fail($sformatf("%0d single and %0d double errors counted, %0d single injected", ecc_single, ecc_double, injected));

    $display("requests: %0d writes, %0d reads, %0d single; %0d beats and %0d lines checked",
             write_requests, read_requests, single_requests, beats_checked, checked_lines);
    $display("refresh: %0d commands in %0d cycles after power-up, longest gap %0d cycles", refreshes_run,
             mem_cycle - init_cycle, longest_refresh_gap);
    $display("beat errors: %0d injected, %0d corrected", injected, ecc_single);
    $display("sdram model: %0d read bursts, %0d write bursts, %0d activates, %0d violations",
             sdram.read_bursts, sdram.write_bursts, sdram.activates, sdram.violations);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

  // time-out
  initial begin
    #(longint'(400_000_000) + longint'(RANDOM_OPS) * 400_000);
    $display("ERROR time-out: %s", $sformatf("%0d writes and %0d reads pushed, %0d read beats outstanding, current %b head %b",
                   write_requests, read_requests, expected.size(), dut.controller.current_valid, dut.controller.head_valid));
    errors++;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
