`timescale 1ps/1ps

module tb_cqe_memory;
  import cqe_pkg::*;

  parameter int COUNT_W   = 16;
  parameter int BUFFERS   = 64;
  parameter int FLUSHES   = 1500;
  parameter int RARE_CQ   = 0;
  parameter int ALIASED_ROUNDS = 32;
  parameter int SEED      = 1;
  parameter bit ENGINE_RESET = 0;
  parameter bit MEMORY_RESET = 0;
  parameter bit AGED_EVENT   = 0;
  // half period of the engine clock in ps; a slow engine clock lets the read beats outrun the
  // read-data FIFO drain, so that the read room flag is what keeps the FIFO from overflowing
  parameter int ENGINE_HALF_PERIOD = 10000;
  // each read is asked for this many times, so that reads can outnumber line writes
  parameter int READ_COPIES = 1;
  // directed case, run in place of the random traffic or beside it
  parameter string DIRECTED = "";

  localparam int CQS_PER_SLICE = 8;
  localparam int POWER_UP      = 200;
  localparam int T_RCD = 3, T_RP = 3, T_RAS = 6, T_RC = 8, T_WR = 2, T_RRD = 2, T_RFC = 9;
  localparam int REFRESH_LIMIT = 960 + 64;

  // clocks, the SDRAM clock lags the memory clock by 3.5 ns and the capture clock by 2.75 ns
  logic clk_engine  = 1'b0;
  logic clk_mem     = 1'b0;
  logic clk_sdram   = 1'b0;
  logic clk_capture = 1'b0;

  always #(ENGINE_HALF_PERIOD) clk_engine = ~clk_engine;
  always #4000  clk_mem    = ~clk_mem;
  initial begin
    #7500;
    forever begin
      clk_sdram = ~clk_sdram;
      #4000;
    end
  end

  initial begin
    #2750;
    forever #4000 clk_capture = ~clk_capture;
  end

  logic rst_engine_n = 1'b0;
  logic rst_mem_n    = 1'b0;
  logic rst_full_n   = 1'b0;

  initial begin
    repeat (5) @(posedge clk_engine);
    rst_engine_n <= 1'b1;
  end
  initial begin
    repeat (12) @(posedge clk_mem);
    rst_mem_n <= 1'b1;
    rst_full_n <= 1'b1;
  end

  // device
  logic [3:0]             flush_valid;
  logic [3:0]             flush_ready;
  flush_t [3:0]           flush;
  logic [3:0]             stage_read;
  logic [3:0][5:0]        stage_buffer;
  logic [3:0]             stage_row;
  logic [3:0][511:0]      stage_data;
  logic [3:0]             release_valid;
  logic [3:0][5:0]        release_buffer;
  logic [3:0][15:0]       merged_flushes;
  logic [3:0][15:0]       flushes_pushed;
  logic                   event_write_valid;
  logic                   event_write_ready;
  event_write_t           event_write;
  logic                   read_valid;
  logic                   read_ready;
  logic [20:0]            read_line;
  logic                   read_single;
  logic                   read_half;
  logic [3:0]             read_tag;
  logic                   memory_restart;
  logic                   read_data_valid;
  logic [127:0]           read_data;
  logic [3:0]             read_data_tag;
  logic [1:0]             read_data_beat;
  memory_status_t         status;

  logic [1:0]             sd_clk;
  logic [1:0]             sd_cke;
  logic [1:0]             sd_cs_n;
  logic [1:0]             sd_ras_n;
  logic [1:0]             sd_cas_n;
  logic [1:0]             sd_we_n;
  logic [1:0][1:0]        sd_ba;
  logic [1:0][12:0]       sd_addr;
  logic [1:0][3:0]        sd_dqm;
  wire  [31:0]            sdram_a_dq;
  wire  [31:0]            sdram_b_dq;
  logic [1:0][31:0]       model_dq;
  logic [1:0]             model_drive;

  assign sdram_a_dq = model_drive[0] ? model_dq[0] : 32'bz;
  assign sdram_b_dq = model_drive[1] ? model_dq[1] : 32'bz;

  cqe_memory #(
    .COUNT_W         (COUNT_W),
    .POWER_UP_CYCLES (POWER_UP)
  ) dut (
    .clk_engine        (clk_engine),
    .rst_engine_n      (rst_engine_n),
    .clk_mem           (clk_mem),
    .rst_mem_n         (rst_mem_n),
    .rst_full_n        (rst_full_n),
    .clk_sdram         (clk_sdram),
    .clk_capture       (clk_capture),
    .flush_valid       (flush_valid),
    .flush_ready       (flush_ready),
    .flush             (flush),
    .flush_uncorrectable ('0),
    .stage_read        (stage_read),
    .stage_buffer      (stage_buffer),
    .stage_row         (stage_row),
    .stage_lanes       (),
    .stage_data        (stage_data),
    .stage_uncorrectable ('0),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .merged_flushes    (merged_flushes),
    .slice_flushes_pushed (flushes_pushed),
    .event_write_valid (event_write_valid),
    .event_write_ready (event_write_ready),
    .event_write       (event_write),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_line         (read_line),
    .read_single       (read_single),
    .read_half         (read_half),
    .read_tag          (read_tag),
    .memory_restart    (memory_restart),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .read_data_tag     (read_data_tag),
    .read_data_beat    (read_data_beat),
    .sdram_a_clk       (sd_clk[0]),
    .sdram_a_cke       (sd_cke[0]),
    .sdram_a_cs_n      (sd_cs_n[0]),
    .sdram_a_ras_n     (sd_ras_n[0]),
    .sdram_a_cas_n     (sd_cas_n[0]),
    .sdram_a_we_n      (sd_we_n[0]),
    .sdram_a_ba        (sd_ba[0]),
    .sdram_a_addr      (sd_addr[0]),
    .sdram_a_dqm       (sd_dqm[0]),
    .sdram_a_dq        (sdram_a_dq),
    .sdram_b_clk       (sd_clk[1]),
    .sdram_b_cke       (sd_cke[1]),
    .sdram_b_cs_n      (sd_cs_n[1]),
    .sdram_b_ras_n     (sd_ras_n[1]),
    .sdram_b_cas_n     (sd_cas_n[1]),
    .sdram_b_we_n      (sd_we_n[1]),
    .sdram_b_ba        (sd_ba[1]),
    .sdram_b_addr      (sd_addr[1]),
    .sdram_b_dqm       (sd_dqm[1]),
    .sdram_b_dq        (sdram_b_dq),
    .status            (status)
  );

  // bookkeeping
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  typedef struct {
    logic [511:0] data;
    logic [63:0]  enable;
    int           cq;
    int           position_in_queue;
    int           slice;
    int           buffer;
    bit           is_event;
    int           covered;
  } expected_line_t;

  expected_line_t expected [int][$];
  int  cq_lines_made [int];
  int  cq_lines_done [int];
  bit  line_done [int][int];
  bit  line_issued [int][int];
  int  buffer_lines_issued [4][64];
  int  buffer_lines [4][64];
  int  buffer_lines_done [4][64];
  bit  buffer_busy [4][64];
  int  lines_total = 0;
  int  lines_written = 0;
  int  events_total = 0;
  int  events_written = 0;
  int  releases = 0;
  int  flushes_made = 0;
  int  flushes_epoch = 0;
  int  epoch = 0;
  int  stray_writes = 0;
  int  directed_rounds = 0;
  int  aliased_rounds = 0;
  int  reads_total = 0;
  int  reads_done = 0;
  int  held_cycles = 0;

  // directed cases
  bit  readback = 1'b1;
  bit  key_issued [int];
  bit  key_started [int];
  int  pushed_at [int];
  bit  title_line1 [int];
  int  title_line1_checked = 0;

  function automatic int line_key(input logic chip, input logic [19:0] chip_line);
    return {11'd0, chip, chip_line};
  endfunction

  // reference line images
  function automatic logic [511:0] full_line(input record_t r, input bit owner, input bit layout);
    logic [511:0] line = '0;
    line[127:0]   = r;
    line[511:504] = {owner, 2'd0, layout, 4'd1};
    return line;
  endfunction

  function automatic logic [511:0] title_line(input record_t r, input bit owner, input bit layout, input int length);
    logic [511:0] line = '0;
    line[1:0]     = r.source;
    line[9:2]     = r.opcode;
    line[17:10]   = r.status;
    line[41:18]   = r.flow;
    line[51:42]   = r.cq;
    line[511:504] = {owner, 2'd1, layout, 4'(length)};
    return line;
  endfunction

  function automatic logic [55:0] mini_of(input record_t r, input bit layout);
    return {layout ? r.flow_hash : r.checksum, r.byte_count, r.wqe_counter};
  endfunction

  // staging and flush queues of four slice models
  logic [511:0] full_row [4][64];
  logic [511:0] mini_row [4][64];
  flush_t       flush_queue [4][$];
  int           free_list [4][$];
  int           slice_flushes [4];
  int           cq_index [int];
  int           cq_flush_count [int];

  typedef struct {
    event_write_t request;
    int           due;
  } pending_event_t;

  pending_event_t event_queue [$];
  int             event_count = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      slice_flushes[k] = 0;
      for (int b = 0; b < BUFFERS; b++) free_list[k].push_back(b);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      flushes_pushed[k] = 16'(slice_flushes[k]);
      flush_valid[k] = flush_queue[k].size() != 0;
      flush[k]       = flush_valid[k] ? flush_queue[k][0] : '0;
    end
  end

  int engine_cycle = 0;

  // a slice registers its decoded staging word, which is valid two cycles after the cycle of
  // its read and is zero otherwise
  logic [3:0][511:0] stage_early;
  logic [3:0]        stage_early_valid = '0;

  // inputs change 1 ps after the edge, so the device samples the values of the cycle before
  always @(posedge clk_engine) begin
    logic [3:0]      taken;
    logic [3:0]      read_now;
    logic [3:0][5:0] read_buffer;
    logic [3:0]      read_row;
    logic [3:0]      released;
    logic [3:0][5:0] released_buffer;
    taken           = flush_valid & flush_ready;
    read_now        = stage_read;
    read_buffer     = stage_buffer;
    read_row        = stage_row;
    released        = release_valid;
    released_buffer = release_buffer;
    #1;
    engine_cycle++;
    for (int k = 0; k < 4; k++) begin
      // a slice's row is zero outside the cycle of its own landing
      if (stage_early_valid[k])
        stage_data[k] = stage_early[k];
      else
        stage_data[k] = '0;
      stage_early_valid[k] = read_now[k];
      if (read_now[k])
        stage_early[k] = read_row[k] ? mini_row[k][read_buffer[k]] : full_row[k][read_buffer[k]];
      if (taken[k])
        void'(flush_queue[k].pop_front());
      if (released[k]) begin
        int b;
        b = released_buffer[k];
        releases++;
        if (!buffer_busy[k][b])
          fail($sformatf("release of idle buffer %0d slice %0d", b, k));
        else if (buffer_lines_issued[k][b] != buffer_lines[k][b])
          fail($sformatf("buffer %0d slice %0d released with %0d of %0d lines issued",
                         b, k, buffer_lines_issued[k][b], buffer_lines[k][b]));
        buffer_busy[k][b] = 1'b0;
        free_list[k].push_back(b);
      end
    end
  end

  // one run into the staging pool of slice k, at its ring positions or at the given line addresses
  task automatic make_flush(input int slice, input int cq, input int length, input int address0 = -1,
                            input int address1 = -1);
    record_t      first;
    record_t      later;
    flush_t       request;
    int           buffer;
    int           index;
    bit           layout;
    int           position;
    logic [20:0]  address;
    logic [511:0] image;
    expected_line_t entry;

    buffer = free_list[slice].pop_front();
    buffer_busy[slice][buffer] = 1'b1;
    layout = cq[0];
    index  = cq_index.exists(cq) ? cq_index[cq] : 0;

    first = {$urandom, $urandom, $urandom, $urandom};
    first.cq = 10'(cq);
    full_row[slice][buffer] = full_line(first, 1'b1, layout);
    mini_row[slice][buffer] = '0;
    image = '0;
    for (int i = 1; i < length; i++) begin
      later = first;
      later.wqe_counter = 16'($urandom);
      later.byte_count  = 24'($urandom);
      later.checksum    = 16'($urandom);
      later.flow_hash   = 16'($urandom);
      mini_row[slice][buffer][64 * i +: 56] = mini_of(later, layout);
      image[64 * i +: 56] = mini_of(later, layout);
    end

    request = '0;
    request.cq     = 10'(cq);
    request.buffer = 6'(buffer);
    request.length = 4'(length);
    request.layout = layout;

    buffer_lines[slice][buffer]      = (length > 1) ? 2 : 1;
    buffer_lines_done[slice][buffer] = 0;
    buffer_lines_issued[slice][buffer] = 0;
    slice_flushes[slice]++;
    cq_flush_count[cq] = slice_flushes[slice];

    for (int line = 0; line < buffer_lines[slice][buffer]; line++) begin
      position = (index + line) % 4096;
      address  = 21'(cq_base(cq) * 8 + position + (epoch != 0 ? 32'h40000 : 32'h0));
      if (line == 0 && address0 >= 0) address = 21'(address0);
      if (line == 1 && address1 >= 0) address = 21'(address1);
      entry.cq       = cq;
      entry.position_in_queue = cq_lines_made.exists(cq) ? cq_lines_made[cq] : 0;
      entry.slice    = slice;
      entry.buffer   = buffer;
      entry.is_event = 1'b0;
      entry.covered  = 0;
      entry.enable   = '1;
      if (length == 1)
        entry.data = full_line(first, ~index[12], layout);
      else if (line == 0)
        entry.data = title_line(first, ~index[12], layout, length);
      else begin
        entry.data = image;
        entry.data[63:0]     = {8'd0, mini_of(first, layout)};
        entry.data[511:504]  = {~index[12], 2'd2, layout, 4'(length)};
      end
      if (line == 0) begin
        request.line0_addr  = address;
        request.line0_owner = ~index[12];
      end else begin
        request.line1_addr  = address;
        request.line1_owner = ~index[12];
      end
      expected[line_key(line_chip(address), chip_line(address))].push_back(entry);
      cq_lines_made[cq] = entry.position_in_queue + 1;
      lines_total++;
    end
    cq_index[cq] = index + buffer_lines[slice][buffer];
    flush_queue[slice].push_back(request);
    flushes_made++;
    flushes_epoch++;
  endtask

  function automatic int cq_base(input int cq);
    return ((cq >> 8) * CQS_PER_SLICE + (cq & 255)) * 512;
  endfunction

  // event for everything flushed so far on one queue
  pending_event_t held_event;
  logic [20:0]    last_event_line;

  task automatic make_event(input int cq, input int delay, input bit hold = 1'b0);
    pending_event_t pending;
    logic [20:0]    address;
    expected_line_t entry;
    logic [127:0]   body;

    address = 21'((epoch != 0 ? 21'h180000 : 21'h100000) + 21'(event_count / 4));
    pending.request = '0;
    pending.request.slice          = 2'(cq >> 8);
    pending.request.flush_mark     = 16'(cq_flush_count[cq]);
    pending.request.cq             = 10'(cq);
    pending.request.kind           = 4'd0;
    pending.request.producer_index = 13'(cq_index[cq]);
    pending.request.line_addr      = address;
    pending.request.sub            = 2'(event_count % 4);
    pending.request.owner          = 1'b1;
    pending.request.count          = 16'(cq * 3 + 1);
    pending.request.epoch          = 16'(event_count + 7);
    pending.due = engine_cycle + delay;

    body = '0;
    body[9:0]   = 10'(cq);
    body[28:16] = 13'(cq_index[cq]);
    body[35:32] = 4'd0;
    body[51:36] = 16'(cq * 3 + 1);
    body[67:52] = 16'(event_count + 7);
    body[127]   = 1'b1;
    entry.data   = '0;
    entry.enable = '0;
    entry.data[128 * (event_count % 4) +: 128] = body;
    entry.enable[16 * (event_count % 4) +: 16] = '1;
    entry.cq       = cq;
    entry.position_in_queue = 0;
    entry.slice    = cq >> 8;
    entry.buffer   = 0;
    entry.is_event = 1'b1;
    entry.covered  = cq_lines_made[cq];
    expected[line_key(line_chip(address), chip_line(address))].push_back(entry);
    last_event_line = address;
    if (hold) held_event = pending;
    else event_queue.push_back(pending);
    event_count++;
    events_total++;
  endtask

  always_comb begin
    event_write_valid = event_queue.size() != 0 && event_queue[0].due <= engine_cycle;
    event_write       = event_queue.size() != 0 ? event_queue[0].request : '0;
  end

  always @(posedge clk_engine) begin
    bit taken;
    taken = event_write_valid && event_write_ready;
    #1;
    if (taken) void'(event_queue.pop_front());
  end

  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk_engine)
    if (trace) begin
      for (int k = 0; k < 4; k++) begin
        if (flush_valid[k] && flush_ready[k])
          $display("%0t flush slice %0d queue %0d buffer %0d length %0d lines %h %h", $time, k, flush[k].cq,
                   flush[k].buffer, flush[k].length, flush[k].line0_addr, flush[k].line1_addr);
        if (release_valid[k])
          $display("%0t release slice %0d buffer %0d", $time, k, release_buffer[k]);
      end
      if (read_valid && read_ready) $display("%0t read %h tag %0d", $time, read_line, read_tag);
      if (read_data_valid) $display("%0t read data tag %0d beat %0d", $time, read_data_tag, read_data_beat);
    end

  // consumer reads of finished lines, whole or one half, with the beats to compare
  // a read with either set may return the earlier contents in old_data if it is taken before the
  // write of the line is pushed to its chip
  typedef struct {
    logic [20:0]  line;
    logic [511:0] data;
    logic [511:0] old_data;
    bit           either;
    bit           strict;
    int           key;
    int           taken;
    int           pushed;
    bit           single;
    bit           half;
    logic [3:0]   check;
  } read_request_t;

  read_request_t read_queue [$];
  read_request_t read_outstanding [16];
  bit            tag_busy [16];
  int            read_beats [16];
  int            next_tag = 0;
  int            single_reads = 0;
  int            whole_reads = 0;
  int            event_reads = 0;
  int            restarts = 0;
  int            reads_repeated = 0;
  int            partial_reads_repeated = 0;
  bit            read_new_ok [16];
  bit            read_old_ok [16];
  bit            read_failed [16];
  int            reads_after_push = 0;
  int            reads_before_push = 0;
  int            reads_before_issue = 0;
  int            earlier_contents = 0;
  string         read_outcomes [$];
  int            outcome_base = 0;

  always_comb begin
    read_valid  = read_queue.size() != 0 && !tag_busy[next_tag];
    read_line   = read_queue.size() != 0 ? read_queue[0].line : '0;
    read_single = read_queue.size() != 0 && read_queue[0].single;
    read_half   = read_queue.size() != 0 && read_queue[0].half;
    read_tag    = 4'(next_tag);
  end

  // reads are open from a restart pulse until the memory domain has been in reset for a few
  // engine cycles, which is as long as the engine side takes to see it
  bit reads_allowed = 1'b0;
  int memory_down_cycles = 0;

  always @(posedge clk_engine) begin
    bit           taken;
    bit           data_valid;
    bit           restart;
    int           tag;
    logic [127:0] data;
    int           beat;
    int           cycle;
    taken      = read_valid && read_ready;
    data_valid = read_data_valid;
    restart    = memory_restart;
    tag        = read_data_tag;
    data       = read_data;
    beat       = read_data_beat;
    cycle      = engine_cycle;
    if (read_ready && !reads_allowed)
      fail("read taken while the memory side is down or before its restart");
    if (restart && (!rst_mem_n || status.init_done != 2'b11))
      fail("restart while the memory side is down");
    #1;
    memory_down_cycles = rst_mem_n ? 0 : memory_down_cycles + 1;
    if (memory_down_cycles > 4) reads_allowed = 1'b0;
    if (taken) begin
      read_request_t r;
      r = read_queue.pop_front();
      r.taken  = cycle;
      r.pushed = pushed_at.exists(r.key) ? pushed_at[r.key] : -1;
      r.strict = !r.either || r.pushed >= 0 && r.pushed < cycle;
      if (r.either || DIRECTED == "reads_pass_pushed_writes" && r.pushed >= 0) begin
        if (r.pushed >= 0 && r.pushed < cycle) reads_after_push++;
        else reads_before_push++;
        if (r.pushed >= 0 && !key_issued.exists(r.key)) reads_before_issue++;
      end
      read_outstanding[next_tag] = r;
      read_new_ok[next_tag] = 1'b1;
      read_old_ok[next_tag] = 1'b1;
      read_failed[next_tag] = 1'b0;
      tag_busy[next_tag]   = 1'b1;
      read_beats[next_tag] = 0;
      next_tag = (next_tag + 1) % 16;
    end
    if (data_valid) begin
      if (!tag_busy[tag])
        fail($sformatf("read data for idle tag %0d", tag));
      else begin
        read_request_t r;
        int            expected_beat;
        r = read_outstanding[tag];
        expected_beat = r.single ? 2 * r.half + read_beats[tag] : read_beats[tag];
        if (beat != expected_beat)
          fail($sformatf("read of line %h tag %0d: beat %0d where %0d was due", r.line, tag, beat, expected_beat));
        else if (r.check[beat]) begin
          read_new_ok[tag] &= data === r.data[128 * beat +: 128];
          read_old_ok[tag] &= data === r.old_data[128 * beat +: 128];
          // every beat of one read must come from the same contents
          if (!read_failed[tag] && !read_new_ok[tag] && (r.strict || !read_old_ok[tag])) begin
            read_failed[tag] = 1'b1;
            if (!r.either)
              fail($sformatf("read of line %h beat %0d: got %h expected %h", r.line,
                             beat, data, r.data[128 * beat +: 128]));
            else if (r.strict)
              fail($sformatf("read of line %h taken in cycle %0d, after its write was pushed in cycle %0d: beat %0d got %h, the written data is %h",
                             r.line, r.taken, r.pushed, beat, data, r.data[128 * beat +: 128]));
            else
              fail($sformatf("read of line %h taken in cycle %0d: beat %0d got %h, neither the written %h nor the earlier %h",
                             r.line, r.taken, beat, data, r.data[128 * beat +: 128], r.old_data[128 * beat +: 128]));
          end
        end
        read_beats[tag]++;
        if (read_beats[tag] == (r.single ? 2 : 4)) begin
          if (r.either) begin
            string outcome;
            outcome = read_new_ok[tag] ? "the written data" : read_old_ok[tag] ? "the earlier contents" : "wrong data";
            if (!read_new_ok[tag] && read_old_ok[tag]) earlier_contents++;
            if (r.pushed < 0 || r.pushed >= r.taken)
              read_outcomes.push_back($sformatf("taken in cycle %0d before the push, returned %s", r.taken - outcome_base,
                                                outcome));
            else
              read_outcomes.push_back($sformatf("taken in cycle %0d after the push in cycle %0d, returned %s",
                                                r.taken - outcome_base, r.pushed - outcome_base, outcome));
          end
          tag_busy[tag] = 1'b0;
          reads_done++;
          if (r.single) single_reads++;
          else whole_reads++;
        end
      end
    end
    // reads not finished at a restart are dropped and asked for again
    if (restart) begin
      restarts++;
      reads_allowed = 1'b1;
      for (int t = 15; t >= 0; t--) begin
        int k;
        k = (next_tag + t) % 16;
        if (tag_busy[k]) begin
          tag_busy[k] = 1'b0;
          reads_repeated++;
          if (read_beats[k] != 0) partial_reads_repeated++;
          read_queue.push_front(read_outstanding[k]);
        end
      end
    end
  end

  function automatic bit partial_read();
    for (int t = 0; t < 16; t++)
      if (tag_busy[t] && read_beats[t] != 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic queue_read(input int chip, input int chip_line_value, input logic [511:0] data,
                            input bit single, input bit half, input logic [3:0] check);
    read_request_t request;
    request.line = {chip_line_value[19:0], 1'b0};
    request.line[0] = chip[0] ^ request.line[5] ^ request.line[10] ^ request.line[15] ^ request.line[20];
    request.data   = data;
    request.old_data = data;
    request.either = 1'b0;
    request.key    = line_key(chip[0], 20'(chip_line_value));
    request.single = single;
    request.half   = half;
    request.check  = check;
    for (int copy = 0; copy < READ_COPIES; copy++) begin
      read_queue.push_back(request);
      reads_total++;
    end
  endtask

  // SDRAM models
  logic [31:0] memory_word [int];
  int          model_cycle [2];
  int          reinitialized [2] = '{0, 0};
  bit          bank_active [2][4];
  int          bank_row [2][4];
  int          last_activate [2][4];
  int          last_precharge [2][4];
  int          last_write_end [2][4];
  int          last_activate_any [2];
  int          last_refresh [2];
  int          refresh_count [2];
  int          init_step [2];
  int          nop_cycles [2];
  int          burst_left [2];
  bit          burst_write [2];
  int          burst_base [2];
  int          burst_chip_line [2];
  int          read_free [2];
  int          write_free [2];
  logic [31:0] launch_word [2][int];
  bit          launch_valid [2][int];
  logic [3:0]  dqm_at [2][int];
  logic [511:0] line_image [2][int];
  bit          burst_finishes [2];
  int          event_bursts = 0;
  logic [511:0] event_image [int];
  logic [63:0]  event_enabled [int];

  function automatic int word_key(input int chip, input int bank, input int row, input int column);
    return (chip << 30) | (bank << 28) | (row << 10) | column;
  endfunction

  task automatic line_finished(input int chip, input int chip_line_value);
    int             key;
    logic [511:0]   data;
    expected_line_t entry;
    int             bank;
    int             row;
    int             column;

    key    = line_key(chip[0], 20'(chip_line_value));
    bank   = (chip_line_value >> 5) & 3;
    row    = chip_line_value >> 7;
    column = (chip_line_value & 31) << 4;
    for (int n = 0; n < 16; n++)
      data[32 * n +: 32] = memory_word.exists(word_key(chip, bank, row, column + n)) ?
                           memory_word[word_key(chip, bank, row, column + n)] : 32'd0;
    if (!expected.exists(key) || expected[key].size() == 0) begin
      if (epoch != 0 && before_reset(chip_line_value)) stray_writes++;
      else fail($sformatf("unexpected write to chip %0d line %h", chip, chip_line_value));
      return;
    end
    entry = expected[key].pop_front();
    if (title_line1.exists(key)) check_title_line1(key, data, entry);
    // an event line is checked in every entry written so far, so that an event write that
    // disturbs its neighbours is seen
    if (entry.is_event) begin
      if (!event_image.exists(key)) begin
        event_image[key]   = '0;
        event_enabled[key] = '0;
      end
      for (int b = 0; b < 64; b++)
        if (entry.enable[b]) event_image[key][8 * b +: 8] = entry.data[8 * b +: 8];
      event_enabled[key] |= entry.enable;
      entry.data   = event_image[key];
      entry.enable = event_enabled[key];
    end
    for (int b = 0; b < 64; b++)
      if (entry.enable[b] && data[8 * b +: 8] !== entry.data[8 * b +: 8]) begin
        fail($sformatf("chip %0d line %h byte %0d: got %h expected %h (queue %0d)", chip, chip_line_value,
                       b, data[8 * b +: 8], entry.data[8 * b +: 8], entry.cq));
        break;
      end
    if (entry.is_event) begin
      int sub;
      events_written++;
      sub = event_sub(key, entry);
      if (readback && $urandom_range(0, 1) == 0 && read_queue.size() < 8 * READ_COPIES) begin
        queue_read(chip, chip_line_value, data, 1'b1, sub[1], 4'b0001 << sub);
        event_reads++;
      end
    end else begin
      lines_written++;
      line_done[entry.cq][entry.position_in_queue] = 1'b1;
      buffer_lines_done[entry.slice][entry.buffer]++;
      if (readback && $urandom_range(0, 3) == 0 && read_queue.size() < 8 * READ_COPIES) begin
        bit single;
        bit half;
        single = 1'($urandom_range(0, 1));
        half   = 1'($urandom_range(0, 1));
        queue_read(chip, chip_line_value, data, single, half, single ? (half ? 4'b1100 : 4'b0011) : 4'b1111);
      end
    end
  endtask

  // the entry of an event, from the beat it enables
  function automatic int event_sub(input int key, input expected_line_t entry);
    for (int sub = 0; sub < 4; sub++)
      if (entry.enable[16 * sub]) return sub;
    return 0;
  endfunction

  // entry of the oldest event expected on a line, or -1 when the line expects no event next
  function automatic int head_event_sub(input int chip, input int chip_line_value);
    int key;
    key = line_key(chip[0], 20'(chip_line_value));
    if (!expected.exists(key) || expected[key].size() == 0 || !expected[key][0].is_event) return -1;
    return event_sub(key, expected[key][0]);
  endfunction

  // lines of the address regions used before an engine reset
  function automatic bit before_reset(input int chip_line_value);
    return chip_line_value < 32'h20000 || chip_line_value >= 32'h80000 && chip_line_value < 32'hc0000;
  endfunction

  // a line counts as issued once the write of its second burst is given
  task automatic line_issued_now(input int chip, input int chip_line_value);
    int             key;
    expected_line_t entry;

    key = line_key(chip[0], 20'(chip_line_value));
    if (!expected.exists(key) || expected[key].size() == 0) return;
    entry = expected[key][0];
    if (!entry.is_event) begin
      key_issued[key] = 1'b1;
      line_issued[entry.cq][entry.position_in_queue] = 1'b1;
      buffer_lines_issued[entry.slice][entry.buffer]++;
    end
  endtask

  // ordering checks when the first burst of a line is written
  task automatic line_started(input int chip, input int chip_line_value);
    int             key;
    expected_line_t entry;

    key = line_key(chip[0], 20'(chip_line_value));
    if (!expected.exists(key) || expected[key].size() == 0) return;
    entry = expected[key][0];
    if (!entry.is_event) key_started[key] = 1'b1;
    if (entry.is_event) begin
      for (int s = 0; s < entry.covered; s++)
        if (!line_issued[entry.cq].exists(s)) begin
          fail($sformatf("event of queue %0d written before its line %0d", entry.cq, s));
          break;
        end
    end else if (entry.position_in_queue > 0 && !line_issued[entry.cq].exists(entry.position_in_queue - 1)) begin
      fail($sformatf("queue %0d line %0d written before line %0d", entry.cq, entry.position_in_queue, entry.position_in_queue - 1));
    end
  endtask

  task automatic model_edge(input int chip);
    int         n;
    logic [3:0] command;
    int         bank;
    int         row;
    int         column;

    n = model_cycle[chip];
    model_cycle[chip] = n + 1;

    // a memory reset takes the clock enable low and starts the power-up sequence again
    if (!sd_cke[chip]) begin
      if (burst_left[chip] > 0 && burst_write[chip])
        fail($sformatf("chip %0d write burst cut by the clock enable", chip));
      if (init_step[chip] != 0) begin
        init_step[chip]  = 0;
        nop_cycles[chip] = 0;
        for (int b = 0; b < 4; b++) bank_active[chip][b] = 1'b0;
        reinitialized[chip]++;
      end
    end
    command = {sd_cs_n[chip], sd_ras_n[chip], sd_cas_n[chip], sd_we_n[chip]};
    bank    = sd_ba[chip];
    dqm_at[chip][n] = sd_dqm[chip];

    // read data launched at this edge, driven after clock out, access and trace delays
    begin
      automatic int          c      = chip;
      automatic bit          valid  = launch_valid[chip].exists(n);
      automatic logic [31:0] word   = valid ? launch_word[chip][n] : 32'd0;
      automatic bit          masked = valid && dqm_at[chip].exists(n - 1) && dqm_at[chip][n - 1] != 4'b0000;
      fork
        begin
          #10000;
          model_drive[c] = valid && !masked;
          model_dq[c]    = word;
        end
      join_none
    end

    // write data
    if (burst_left[chip] > 0 && burst_write[chip]) begin
      int beat = 8 - burst_left[chip];
      int key  = burst_base[chip] + beat;
      logic [31:0] old = memory_word.exists(key) ? memory_word[key] : 32'd0;
      for (int b = 0; b < 4; b++)
        if (!sd_dqm[chip][b]) old[8 * b +: 8] = (chip == 0 ? sdram_a_dq[8 * b +: 8] : sdram_b_dq[8 * b +: 8]);
      memory_word[key] = old;
      burst_left[chip]--;
      if (burst_left[chip] == 0 && burst_finishes[chip])
        line_finished(chip, burst_chip_line[chip]);
    end else if (burst_left[chip] > 0) begin
      burst_left[chip]--;
    end

    if (!sd_cke[chip]) return;

    if (init_step[chip] == 0) begin
      if (command == 4'b0111) nop_cycles[chip]++;
      else if (command == 4'b0010 && sd_addr[chip][10]) begin
        if (nop_cycles[chip] < POWER_UP - 2) fail($sformatf("chip %0d precharge after %0d NOP cycles", chip, nop_cycles[chip]));
        init_step[chip] = 1;
        for (int b = 0; b < 4; b++) last_precharge[chip][b] = n;
      end else fail($sformatf("chip %0d command %b before power-up precharge", chip, command));
      return;
    end

    case (command)
      4'b0111: ;
      4'b0011: begin
        if (init_step[chip] < 4) fail($sformatf("chip %0d activate before initialization", chip));
        if (bank_active[chip][bank]) fail($sformatf("chip %0d activate of open bank %0d", chip, bank));
        if (n - last_precharge[chip][bank] < T_RP) fail($sformatf("chip %0d tRP bank %0d", chip, bank));
        if (n - last_activate[chip][bank] < T_RC) fail($sformatf("chip %0d tRC bank %0d", chip, bank));
        if (n - last_activate_any[chip] < T_RRD) fail($sformatf("chip %0d tRRD", chip));
        if (n - last_refresh[chip] < T_RFC) fail($sformatf("chip %0d tRFC", chip));
        bank_active[chip][bank]   = 1'b1;
        bank_row[chip][bank]      = sd_addr[chip];
        last_activate[chip][bank] = n;
        last_activate_any[chip]   = n;
      end
      4'b0101, 4'b0100: begin
        bit write = command == 4'b0100;
        if (!bank_active[chip][bank]) fail($sformatf("chip %0d access to closed bank %0d", chip, bank));
        if (n - last_activate[chip][bank] < T_RCD) fail($sformatf("chip %0d tRCD bank %0d", chip, bank));
        if (sd_addr[chip][10]) fail($sformatf("chip %0d access with auto precharge", chip));
        if (sd_addr[chip][2:0] != 3'd0) fail($sformatf("chip %0d unaligned burst", chip));
        if (write && n < write_free[chip]) fail($sformatf("chip %0d write overlaps read data", chip));
        if (burst_left[chip] > 0 && burst_write[chip]) fail($sformatf("chip %0d burst cut short", chip));
        row    = bank_row[chip][bank];
        column = sd_addr[chip][8:0];
        burst_write[chip]     = write;
        burst_left[chip]      = write ? 8 : 0;
        burst_base[chip]      = word_key(chip, bank, row, column);
        burst_chip_line[chip] = (row << 7) | (bank << 5) | (column >> 4);
        if (write) begin
          int sub;
          // an event is one burst, the half that holds its entry
          sub = head_event_sub(chip, burst_chip_line[chip]);
          burst_finishes[chip] = sub >= 0 || (column & 8) != 0;
          if (sub >= 0) begin
            event_bursts++;
            if (((column & 8) != 0) != (sub >= 2))
              fail($sformatf("chip %0d line %h: event burst at column %0d for entry %0d", chip,
                             burst_chip_line[chip], column & 15, sub));
            line_started(chip, burst_chip_line[chip]);
          end else if ((column & 8) == 0) line_started(chip, burst_chip_line[chip]);
          else line_issued_now(chip, burst_chip_line[chip]);
          last_write_end[chip][bank] = n + 7;
          // this edge takes the first word
          burst_left[chip] = 8;
          begin
            int key = burst_base[chip];
            logic [31:0] old = memory_word.exists(key) ? memory_word[key] : 32'd0;
            for (int b = 0; b < 4; b++)
              if (!sd_dqm[chip][b]) old[8 * b +: 8] = (chip == 0 ? sdram_a_dq[8 * b +: 8] : sdram_b_dq[8 * b +: 8]);
            memory_word[key] = old;
            burst_left[chip] = 7;
          end
        end else begin
          for (int i = 0; i < 8; i++) begin
            int key = word_key(chip, bank, row, column + i);
            launch_word[chip][n + 2 + i]  = memory_word.exists(key) ? memory_word[key] : 32'd0;
            launch_valid[chip][n + 2 + i] = 1'b1;
          end
          write_free[chip] = n + 3 + 8 + 1;
        end
      end
      4'b0010: begin
        for (int b = 0; b < 4; b++)
          if (sd_addr[chip][10] || b == bank) begin
            if (bank_active[chip][b] && n - last_activate[chip][b] < T_RAS) fail($sformatf("chip %0d tRAS bank %0d", chip, b));
            if (n - last_write_end[chip][b] < T_WR + 1) fail($sformatf("chip %0d tWR bank %0d", chip, b));
            bank_active[chip][b]    = 1'b0;
            last_precharge[chip][b] = n;
          end
      end
      4'b0001: begin
        for (int b = 0; b < 4; b++) begin
          if (bank_active[chip][b]) fail($sformatf("chip %0d refresh with bank %0d open", chip, b));
          if (n - last_precharge[chip][b] < T_RP) fail($sformatf("chip %0d refresh inside tRP", chip));
        end
        if (n - last_refresh[chip] < T_RFC) fail($sformatf("chip %0d refresh inside tRFC", chip));
        if (init_step[chip] >= 4 && n - last_refresh[chip] > REFRESH_LIMIT)
          fail($sformatf("chip %0d refresh gap %0d", chip, n - last_refresh[chip]));
        last_refresh[chip] = n;
        refresh_count[chip]++;
        if (init_step[chip] == 1 || init_step[chip] == 2) init_step[chip]++;
      end
      4'b0000: begin
        if (init_step[chip] != 3) fail($sformatf("chip %0d mode register out of sequence", chip));
        if (sd_addr[chip] != 13'h033) fail($sformatf("chip %0d mode word %h", chip, sd_addr[chip]));
        init_step[chip] = 4;
      end
      default: fail($sformatf("chip %0d illegal command %b", chip, command));
    endcase
  endtask

  initial begin
    for (int c = 0; c < 2; c++) begin
      model_cycle[c] = 0;
      last_activate_any[c] = -100;
      last_refresh[c] = -100;
      init_step[c] = 0;
      burst_left[c] = 0;
      write_free[c] = 0;
      model_drive[c] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        last_activate[c][b] = -100;
        last_precharge[c][b] = -100;
        last_write_end[c][b] = -100;
      end
    end
  end

  always @(posedge sd_clk[0]) model_edge(0);
  always @(posedge sd_clk[1]) model_edge(1);

  // The consumer takes every beat, so the read path must never lose one for want of room.
  // Beats of the controllers' drain after a memory reset belong to lost reads and are left out.
  always @(posedge clk_mem)
    for (int c = 0; c < 2; c++)
      if (dut.memory_rst_n && dut.chip_beat_valid[c] && dut.pending_valid[c]
          && !(dut.read_write_valid && dut.read_write_ready && dut.read_pick == 1'(c)))
        fail($sformatf("read beat of chip %0d lost for want of room", c));

  // aged predecessor numbers, counted on unbounded copies of the sent counts
  int true_sent [4][2];
  int true_last [int];
  int true_last_chip [int];
  int aged_lines = 0;
  int aged_held = 0;
  bit aged_key [int];
  bit held_key [int];

  always @(posedge clk_engine) begin
    mem_request_t request;
    logic [1:0]   pushed;
    request = dut.writer_request;
    pushed  = dut.writer_request_valid & dut.writer_request_ready;
    for (int c = 0; c < 2; c++)
      if (pushed[c] && request.counted) begin
        int cq;
        cq = flush_queue_cq(request.slice, c, request.chip_line);
        true_sent[request.slice][c]++;
        if (request.depend && true_last.exists(cq)
            && true_sent[request.slice][true_last_chip[cq]] - true_last[cq] >= (1 << (COUNT_W - 1))) begin
          aged_lines++;
          aged_key[line_key(c[0], request.chip_line)] = 1'b1;
        end
        true_last[cq]      = true_sent[request.slice][c];
        true_last_chip[cq] = c;
      end
  end

  function automatic int flush_queue_cq(input int slice, input int chip, input logic [19:0] chip_line_value);
    int key;
    key = line_key(chip[0], chip_line_value);
    return (expected.exists(key) && expected[key].size() != 0) ? expected[key][$].cq : -1;
  endfunction

  always @(posedge clk_mem) begin
    if (dut.chip[0].memory_chip.controller.current_hold && dut.chip[0].memory_chip.controller.current_valid) begin
      held_cycles++;
      held_key[line_key(1'b0, dut.chip[0].memory_chip.controller.current.chip_line)] = 1'b1;
    end
    if (dut.chip[1].memory_chip.controller.current_hold && dut.chip[1].memory_chip.controller.current_valid) begin
      held_cycles++;
      held_key[line_key(1'b1, dut.chip[1].memory_chip.controller.current.chip_line)] = 1'b1;
    end
  end

  // engine reset in mid-traffic. everything in flight is forgotten, later traffic uses fresh
  // address regions, and writes that were already in the memory side may still land in the old ones.
  task automatic engine_reset();
    rst_engine_n = 1'b0;
    reads_allowed = 1'b0;
    repeat (3) @(posedge clk_engine);
    #2;
    for (int k = 0; k < 4; k++) begin
      flush_queue[k].delete();
      free_list[k].delete();
      for (int b = 0; b < BUFFERS; b++) begin
        free_list[k].push_back(b);
        buffer_busy[k][b] = 1'b0;
      end
      slice_flushes[k] = 0;
      for (int c = 0; c < 2; c++) true_sent[k][c] = 0;
    end
    event_queue.delete();
    read_queue.delete();
    for (int t = 0; t < 16; t++) tag_busy[t] = 1'b0;
    next_tag = 0;
    expected.delete();
    cq_lines_made.delete();
    line_done.delete();
    line_issued.delete();
    cq_index.delete();
    cq_flush_count.delete();
    true_last.delete();
    true_last_chip.delete();
    lines_total    = 0;
    lines_written  = 0;
    events_total   = 0;
    events_written = 0;
    event_bursts   = 0;
    event_count    = 0;
    releases       = 0;
    flushes_epoch  = 0;
    reads_total    = 0;
    reads_done     = 0;
    epoch          = 1;
    rst_engine_n   = 1'b1;
    // the writer clears its order table after reset
    repeat (1100) @(posedge clk_engine);
    #2;
    $display("%0t engine reset done", $time);
  endtask

  // memory reset in mid-traffic. the first lands on a write burst, the second while the writer
  // repeats the writes lost in the first, the third while a read has returned some of its
  // beats, the fourth just before a controller takes a request from its FIFO.
  int memory_resets = 0;
  int read_resets = 0;
  bit take_reset_done = 1'b0;
  int repeated_writes = 0;

  // a write pushed during a replay walk, before the walk reaches the entry that the fetch
  // stage would have read next when the writer halted
  logic       replaying = 1'b0;
  logic [6:0] walk_end;

  always @(posedge clk_engine) begin
    if (replaying && dut.writer.push_request) repeated_writes++;
    if (dut.writer.capture) begin
      replaying = dut.writer.log_head != dut.writer.fetch_pointer;
      walk_end  = dut.writer.fetch_pointer;
    end else if (replaying && dut.writer.fetch_go && dut.writer.fetch_pointer + 7'd1 == walk_end) begin
      replaying = 1'b0;
    end
  end

  // the chip of the oldest logged write has a request in hand without a burst, and the other
  // chip has issued a later write and is on a write burst
  function automatic bit issued_behind_head();
    logic [1:0][7:0] written;
    logic [1:0]      waiting;
    logic            head;
    written[0] = dut.chip[0].memory_chip.controller.written;
    written[1] = dut.chip[1].memory_chip.controller.written;
    waiting[0] = dut.chip[0].memory_chip.controller.current_valid && !dut.chip[0].memory_chip.controller.current_burst;
    waiting[1] = dut.chip[1].memory_chip.controller.current_valid && !dut.chip[1].memory_chip.controller.current_burst;
    head = dut.writer.head_chip;
    return dut.writer.log_head != dut.writer.log_tail && written[head] == dut.writer.retired[head]
           && waiting[head] && written[!head] != dut.writer.retired[!head]
           && burst_left[!head] > 0 && burst_write[!head];
  endfunction

  // a controller takes a request at the next edge on the request FIFO valid seen a cycle ago
  function automatic bit request_take_next();
    return dut.chip[0].memory_chip.head_valid && dut.chip[0].memory_chip.head_ready
        || dut.chip[1].memory_chip.head_valid && dut.chip[1].memory_chip.head_ready;
  endfunction

  task automatic memory_reset(input bit on_burst, input bit on_read, input bit on_take, input int length);
    int limit;
    // the first reset waits until the log holds an issued write behind an unissued one
    limit = engine_cycle + 50000;
    @(posedge clk_mem);
    while (on_burst && !issued_behind_head() && engine_cycle < limit)
      @(posedge clk_mem);
    if (engine_cycle >= limit) fail("no write burst to reset in");
    while (on_read && !partial_read() && engine_cycle < limit)
      @(posedge clk_mem);
    if (engine_cycle >= limit) fail("no read in flight to reset in");
    // the take reset falls between the edge that set up a take and the edge that makes it
    if (on_take) begin
      #1;
      while (!request_take_next() && engine_cycle < limit) begin
        @(posedge clk_mem);
        #1;
      end
      if (engine_cycle >= limit) fail("no request take to reset in");
      rst_mem_n = 1'b0;
    end else begin
      rst_mem_n <= 1'b0;
    end
    memory_resets++;
    $display("%0t memory reset %0d", $time, memory_resets);
    repeat (length) @(posedge clk_mem);
    rst_mem_n <= 1'b1;
  endtask

  // writer output as the chip FIFOs take it, and the grants that fed it
  typedef struct {
    int           cycle;
    int           chip;
    mem_request_t request;
  } push_t;

  push_t write_pushes [$];
  int    beat_cycles [$];
  int    stall_cycles [$];
  int    grant_cycles [$];
  bit    write_seen [int];
  int    writes_granted = 0;
  int    beats_open = 0;

  always @(posedge clk_engine) begin
    mem_request_t request;
    request = dut.writer_request;
    for (int k = 0; k < 4; k++)
      if (flush_valid[k] && flush_ready[k]) begin
        grant_cycles.push_back(engine_cycle);
        writes_granted += (flush[k].length > 4'd1) ? 2 : 1;
      end
    if (event_write_valid && event_write_ready) begin
      grant_cycles.push_back(engine_cycle);
      writes_granted++;
    end
    for (int c = 0; c < 2; c++) begin
      if (dut.writer_beat_valid[c] && dut.writer_beat_ready[c]) begin
        beat_cycles.push_back(engine_cycle);
        beats_open++;
      end
      if (DIRECTED == "throughput" && (dut.writer_beat_valid[c] && !dut.writer_beat_ready[c]
          || dut.writer_request_valid[c] && !dut.writer_request_ready[c] && !request.read))
        stall_cycles.push_back(engine_cycle);
      if (dut.writer_request_valid[c] && dut.writer_request_ready[c] && !request.read) begin
        push_t push;
        push.cycle   = engine_cycle;
        push.chip    = c;
        push.request = request;
        write_pushes.push_back(push);
        write_seen[{c[0], request.chip_line, request.tag}] = 1'b1;
        if (request.counted) pushed_at[line_key(c[0], request.chip_line)] = engine_cycle;
        beats_open = 0;
      end
    end
  end

  // staging reads, which show the writer's decisions at its ports
  int last_stage_slice  = -1;
  int last_stage_buffer = -1;
  int last_stage_row    = -1;

  always @(posedge clk_engine)
    for (int k = 0; k < 4; k++)
      if (stage_read[k]) begin
        last_stage_slice  = k;
        last_stage_buffer = stage_buffer[k];
        last_stage_row    = stage_row[k];
      end

  // the writer halts in the first engine cycle in which it sees the memory side down
  logic memory_up_before = 1'b0;
  int   halts = 0;
  int   unpushed_hits = 0;
  int   title_hits = 0;
  bit   title_round = 1'b0;
  int   title_slice = -1;
  int   title_buffer = -1;
  int   title_key0 = -1;
  int   title_key1 = -1;

  always @(posedge clk_engine) begin
    bit falls;
    falls = memory_up_before && !dut.memory_up;
    memory_up_before = dut.memory_up;
    if (falls) begin
      #1;
      halts++;
      if (DIRECTED == "reset_unpushed") begin
        $display("%0t halt %0d: %0d writes merged and not pushed, %0d beats of a write pushed without its request",
                 $time, halts, writes_granted - write_seen.num(), beats_open);
        if (writes_granted - write_seen.num() >= 2 && beats_open > 0) unpushed_hits++;
      end
      if (title_round) begin
        bit hit;
        hit = last_stage_slice == title_slice && last_stage_buffer == title_buffer && last_stage_row == 0
              && key_issued.exists(title_key0) && !key_issued.exists(title_key1);
        $display("%0t halt %0d: last staging read slice %0d buffer %0d row %0d, title line %0s, line 1 %0s and %0s%0s",
                 $time, halts, last_stage_slice, last_stage_buffer, last_stage_row,
                 key_issued.exists(title_key0) ? "issued" : "not issued",
                 pushed_at.exists(title_key1) ? "pushed" : "not pushed",
                 key_issued.exists(title_key1) ? "issued" : "not issued", hit ? ", case reached" : "");
        if (hit) begin
          title_hits++;
          title_line1[title_key1] = 1'b1;
        end
        title_round = 1'b0;
      end
      beats_open = 0;
    end
  end

  task automatic check_title_line1(input int key, input logic [511:0] data, input expected_line_t entry);
    title_line1_checked++;
    title_line1.delete(key);
    if (data[55:0] !== entry.data[55:0])
      fail($sformatf("replayed line 1 of queue %0d carries mini-entry 0 %h, its own is %h", entry.cq,
                     data[55:0], entry.data[55:0]));
  endtask

  // directed sequences
  typedef struct {
    int chip;
    int chip_line;
    bit is_event;
  } job_line_t;

  job_line_t job_lines [$];
  int        directed_next = 32'h80000;
  int        offered_before_push = 0;

  // a fresh line address on the given chip, away from the rings and the event lines
  function automatic int directed_line(input int chip);
    logic [20:0] address;
    address = 21'(directed_next);
    directed_next += 2;
    if (line_chip(address) != chip[0]) address[0] = ~address[0];
    return int'(address);
  endfunction

  task automatic wait_drained();
    int limit;
    limit = engine_cycle + 20000;
    while ((lines_written < lines_total || events_written < events_total || releases < flushes_epoch
            || reads_done < reads_total) && engine_cycle < limit)
      @(posedge clk_engine);
    if (engine_cycle >= limit) fail("directed sequence did not drain");
    repeat (20) @(posedge clk_engine);
    #2;
  endtask

  // returns in the cycle after the grant
  task automatic wait_flush_granted(input int slice);
    int limit;
    limit = engine_cycle + 20000;
    while (flush_queue[slice].size() != 0 && engine_cycle < limit) begin
      @(posedge clk_engine);
      #2;
    end
    if (flush_queue[slice].size() != 0) fail($sformatf("directed flush of slice %0d not granted", slice));
  endtask

  task automatic offer_flush(input int slice, input int cq, input int length, input int address0,
                             input int address1 = -1);
    job_line_t line;
    make_flush(slice, cq, length, address0, address1);
    line.is_event  = 1'b0;
    line.chip      = line_chip(21'(address0));
    line.chip_line = chip_line(21'(address0));
    job_lines.push_back(line);
    if (length > 1) begin
      line.chip      = line_chip(21'(address1));
      line.chip_line = chip_line(21'(address1));
      job_lines.push_back(line);
    end
    wait_flush_granted(slice);
  endtask

  task automatic offer_event(input int cq);
    int        limit;
    job_line_t line;
    make_event(cq, 0);
    line.is_event  = 1'b1;
    line.chip      = line_chip(last_event_line);
    line.chip_line = chip_line(last_event_line);
    job_lines.push_back(line);
    limit = engine_cycle + 20000;
    while (event_queue.size() != 0 && engine_cycle < limit) begin
      @(posedge clk_engine);
      #2;
    end
    if (event_queue.size() != 0) fail($sformatf("directed event of queue %0d not granted", cq));
  endtask

  // the writes pushed from index first on must be the job lines from index jobs on, in that order
  task automatic check_push_order(input string name, input int first, input int jobs);
    if (write_pushes.size() - first != job_lines.size() - jobs) begin
      fail($sformatf("%s: %0d writes pushed for %0d", name, write_pushes.size() - first, job_lines.size() - jobs));
      return;
    end
    for (int j = 0; j < job_lines.size() - jobs; j++) begin
      push_t     push;
      job_line_t line;
      push = write_pushes[first + j];
      line = job_lines[jobs + j];
      if (push.chip != line.chip || push.request.chip_line != 20'(line.chip_line)
          || push.request.counted != !line.is_event) begin
        fail($sformatf("%s: write %0d pushed to chip %0d line %h, the merge order gives chip %0d line %h", name, j,
                       push.chip, push.request.chip_line, line.chip, line.chip_line));
        return;
      end
    end
  endtask

  // a consumer read of a line in the cycle after its flush grant and later. it may return the
  // earlier contents while the write is not pushed, and must return the written data after.
  task automatic read_after_grant_case();
    int offsets [] = '{1, 2, 3, 4, 6, 8, 10, 11, 12, 13, 14, 15, 16, 20, 30};
    readback = 1'b0;
    foreach (offsets[i]) begin
      int            address;
      int            key;
      logic [511:0]  earlier;
      read_request_t request;
      address = directed_line(0);
      key     = line_key(1'b0, chip_line(21'(address)));
      make_flush(0, i % CQS_PER_SLICE, 1, address);
      earlier = expected[key][$].data;
      wait_flush_granted(0);
      wait_drained();
      pushed_at.delete(key);
      key_issued.delete(key);
      make_flush(0, i % CQS_PER_SLICE, 1, address);
      request.data = expected[key][$].data;
      wait_flush_granted(0);
      outcome_base = engine_cycle - 1;
      if (offsets[i] > 1) begin
        repeat (offsets[i] - 1) @(posedge clk_engine);
        #2;
      end
      request.line     = 21'(address);
      request.old_data = earlier;
      request.either   = 1'b1;
      request.key      = key;
      request.single   = 1'b0;
      request.half     = 1'b0;
      request.check    = 4'b1111;
      read_queue.push_back(request);
      reads_total++;
      wait_drained();
      if (pushed_at.exists(key) && pushed_at[key] - outcome_base > offsets[i]) offered_before_push++;
      $display("read_after_grant: read offered in cycle %0d after the grant, %s", offsets[i],
               read_outcomes.size() != 0 ? read_outcomes[$] : "no outcome");
    end
  endtask

  // idle-writer example, then lines and events back to back in steady state
  task automatic line_after_event_case();
    int    expected_beats [] = '{10, 11, 12, 13, 14, 15, 18, 19, 20, 21, 22, 23, 24, 25};
    int    expected_grants [] = '{0, 3, 6};
    int    beats_first;
    int    grants_first;
    int    pushes_first;
    int    jobs_first;
    int    base;
    string beats_seen;
    string pattern;
    int    worst [int];
    int    last_line_cycle;
    int    events_between;
    int    lines_seen;

    readback = 1'b0;
    make_flush(2, 512, 1);
    make_flush(3, 768, 1);
    wait_drained();

    // one-line flush A, event E, two-line flush B, each offered in the cycle after the grant before
    beats_first  = beat_cycles.size();
    grants_first = grant_cycles.size();
    pushes_first = write_pushes.size();
    jobs_first   = job_lines.size();
    offer_flush(0, 0, 1, directed_line(1));
    offer_event(512);
    offer_flush(1, 256, 5, directed_line(0), directed_line(1));
    wait_drained();
    base = grant_cycles[grants_first];
    beats_seen = "";
    for (int j = beats_first; j < beat_cycles.size(); j++)
      beats_seen = {beats_seen, $sformatf(" %0d", beat_cycles[j] - base)};
    $display("line_after_event: example grants %0d %0d %0d, beats%s", 0, grant_cycles[grants_first + 1] - base,
             grant_cycles[grants_first + 2] - base, beats_seen);
    for (int j = 0; j < 3; j++)
      if (grant_cycles[grants_first + j] - base != expected_grants[j])
        fail($sformatf("line_after_event: grant %0d of the example in cycle %0d, the specification gives %0d", j,
                       grant_cycles[grants_first + j] - base, expected_grants[j]));
    if (beat_cycles.size() - beats_first != expected_beats.size())
      fail($sformatf("line_after_event: %0d beats pushed in the example, the specification gives %0d",
                     beat_cycles.size() - beats_first, expected_beats.size()));
    else
      foreach (expected_beats[j])
        if (beat_cycles[beats_first + j] - base != expected_beats[j]) begin
          fail($sformatf("line_after_event: beat %0d of the example pushed in cycle %0d, the specification gives %0d",
                         j, beat_cycles[beats_first + j] - base, expected_beats[j]));
          break;
        end
    check_push_order("line_after_event example", pushes_first, jobs_first);

    // steady state, with the merge stage ahead of the push stage
    pattern      = "LLLLLLLLLLLLLLELLLLLEELLLLLEEEEEELLLLLELELELLLL";
    pushes_first = write_pushes.size();
    jobs_first   = job_lines.size();
    foreach (pattern[i]) begin
      if (pattern[i] == "L") offer_flush(i % 4, (i % 4) * 256 + (i / 4) % CQS_PER_SLICE, 1, directed_line(i % 2));
      else offer_event((i % 2 == 0) ? 512 : 768);
    end
    wait_drained();
    check_push_order("line_after_event steady state", pushes_first, jobs_first);

    // push cycles from one line to the next, by the number of events between them
    lines_seen = 0;
    events_between = 0;
    last_line_cycle = 0;
    for (int j = 0; j < job_lines.size() - jobs_first && pushes_first + j < write_pushes.size(); j++) begin
      if (job_lines[jobs_first + j].is_event) begin
        events_between++;
      end else begin
        int gap;
        gap = write_pushes[pushes_first + j].cycle - last_line_cycle;
        // the first lines fill the pipeline
        if (lines_seen >= 8 && (!worst.exists(events_between) || gap > worst[events_between]))
          worst[events_between] = gap;
        lines_seen++;
        last_line_cycle = write_pushes[pushes_first + j].cycle;
        events_between = 0;
      end
    end
    foreach (worst[k]) begin
      $display("line_after_event: steady state, %0d events between two lines, at most %0d cycles from line to line (limit %0d)",
               k, worst[k], 4 + 4 * k);
      if (worst[k] > 4 + 4 * k)
        fail($sformatf("line_after_event: %0d cycles from one line to the next with %0d events between, at most %0d allowed",
                       worst[k], k, 4 + 4 * k));
    end
    if (!worst.exists(0) || !worst.exists(1) || !worst.exists(2) || !worst.exists(6))
      fail("line_after_event: a gap of the steady-state pattern was not measured");
  endtask

  // one-line flushes with the memory taking every beat and request offered
  task automatic throughput_case();
    int first;
    int times [$];
    readback = 1'b0;
    first = write_pushes.size();
    for (int i = 0; i < 48; i++)
      make_flush(i % 4, (i % 4) * 256 + (i / 4) % CQS_PER_SLICE, 1, directed_line(i % 2));
    wait_drained();
    for (int j = first; j < write_pushes.size(); j++)
      if (write_pushes[j].request.counted) times.push_back(write_pushes[j].cycle);
    if (times.size() != 48) begin
      fail($sformatf("throughput: %0d line writes pushed for 48 flushes", times.size()));
    end else begin
      int span;
      int stalled;
      span = times[47] - times[8];
      stalled = 0;
      foreach (stall_cycles[j])
        if (stall_cycles[j] >= times[8] - 4 && stall_cycles[j] <= times[47]) stalled++;
      $display("throughput: lines 9 to 48 of 48 one-line flushes pushed in %0d cycles, %0.2f cycles per line, %0d cycles stalled by the chips",
               span, real'(span) / 39.0, stalled);
      if (stalled != 0) fail("throughput: the chip FIFOs stalled the writer during the measurement");
      if (span > 4 * 39) fail($sformatf("throughput: %0.2f cycles per line, the specification gives 4", real'(span) / 39.0));
    end
  endtask

  // a memory reset after the title line of a two-line flush is issued and before its line 1 is,
  // while the title of another queue is the writer's last decision
  int title_reset_key = -1;

  always @(posedge clk_mem)
    if (title_reset_key >= 0 && key_issued.exists(title_reset_key) && rst_mem_n) begin
      title_reset_key = -1;
      rst_mem_n <= 1'b0;
      memory_resets++;
      $display("%0t memory reset %0d", $time, memory_resets);
      fork
        begin
          repeat (30) @(posedge clk_mem);
          rst_mem_n <= 1'b1;
        end
      join_none
    end

  task automatic replay_title_case();
    readback = 1'b0;
    // the title of the other queue is offered a cycle later in each round, so that the halt
    // falls between its decision and the next one in some rounds
    for (int round = 0; round < 48 && title_hits < 3; round++) begin
      int line0;
      int line1;
      int limit;
      int restarts_before;
      line0 = directed_line(0);
      line1 = directed_line(1);
      title_key0   = line_key(1'b0, chip_line(21'(line0)));
      title_key1   = line_key(1'b1, chip_line(21'(line1)));
      title_slice  = 1;
      title_buffer = -1;
      restarts_before = restarts;
      make_flush(0, 4, $urandom_range(2, 8), line0, line1);
      title_round     = 1'b1;
      title_reset_key = title_key0;
      wait_flush_granted(0);
      repeat (round) @(posedge clk_engine);
      #2;
      title_buffer = free_list[1][0];
      make_flush(1, 256 + 5, $urandom_range(2, 8), directed_line(0), directed_line(1));
      limit = engine_cycle + 5000;
      while ((title_round || restarts == restarts_before) && engine_cycle < limit)
        @(posedge clk_engine);
      if (engine_cycle >= limit) begin
        fail($sformatf("replay_title_skipped: no memory reset and restart in round %0d", round));
        break;
      end
      #2;
      wait_drained();
    end
  endtask

  // a memory reset while merged writes wait for the push stage and a write is part pushed
  task automatic unpushed_reset();
    int limit;
    limit = engine_cycle + 20000;
    while (!(writes_granted - write_seen.num() >= 3 && beats_open > 0) && engine_cycle < limit) begin
      @(posedge clk_engine);
      #2;
    end
    if (engine_cycle >= limit) fail("reset_unpushed: no merged writes waiting for the push stage");
    rst_mem_n = 1'b0;
    memory_resets++;
    $display("%0t memory reset %0d", $time, memory_resets);
    repeat (40) @(posedge clk_mem);
    rst_mem_n <= 1'b1;
  endtask

  // every line write pushed to its chip is read back at once
  always @(posedge clk_engine)
    if (DIRECTED == "reads_pass_pushed_writes") begin
      mem_request_t request;
      logic [1:0]   pushed;
      request = dut.writer_request;
      pushed  = dut.writer_request_valid & dut.writer_request_ready;
      #2;
      for (int c = 0; c < 2; c++)
        if (pushed[c] && !request.read && request.counted) begin
          int key;
          key = line_key(c[0], request.chip_line);
          if (expected.exists(key) && expected[key].size() != 0 && read_queue.size() < 4) begin
            bit single;
            bit half;
            single = 1'($urandom_range(0, 1));
            half   = 1'($urandom_range(0, 1));
            queue_read(c, request.chip_line, expected[key][$].data, single, half,
                       single ? (half ? 4'b1100 : 4'b0011) : 4'b1111);
          end
        end
    end

  // a run that stops making progress fails rather than waits
  initial begin
    int last_lines;
    last_lines = -1;
    forever begin
      repeat (50000) @(posedge clk_engine);
      if (lines_written + events_written + reads_done + releases == last_lines)
        $fatal(1, "FAIL: no progress in 50000 engine cycles (lines %0d/%0d, releases %0d/%0d)",
               lines_written, lines_total, releases, flushes_epoch);
      last_lines = lines_written + events_written + reads_done + releases;
    end
  end

  // stimulus
  initial begin
    int cycle_limit;
    void'($urandom(SEED));
    wait (rst_engine_n && rst_mem_n);
    wait (status.init_done == 2'b11);

    // an event held back, as for an unarmed queue, until its flush mark is more than half the
    // mark range old
    if (AGED_EVENT) begin
      int mark;
      make_flush(1, 256, 1);
      make_event(256, 0, 1'b1);
      mark = slice_flushes[1];
      while (slice_flushes[1] - mark <= (1 << 15) + 64) begin
        @(posedge clk_engine);
        #2;
        if (free_list[1].size() != 0) make_flush(1, 257 + $urandom_range(0, CQS_PER_SLICE - 2), 1);
      end
      event_queue.push_back(held_event);
      $display("%0t aged event released, %0d flushes after its mark", $time, slice_flushes[1] - mark);
    end

    if (DIRECTED == "read_after_grant") read_after_grant_case();
    if (DIRECTED == "line_after_event") line_after_event_case();
    if (DIRECTED == "replay_title_skipped") replay_title_case();
    if (DIRECTED == "throughput") throughput_case();

    while (flushes_made < FLUSHES) begin
      @(posedge clk_engine);
      #2;
      if (ENGINE_RESET && epoch == 0 && flushes_made >= FLUSHES / 2) engine_reset();
      if (MEMORY_RESET && memory_resets == 0 && flushes_made >= FLUSHES / 2) begin
        memory_reset(1'b1, 1'b0, 1'b0, 150);
        // the writer starts its repeat a few cycles after the memory side leaves reset
        repeat (40) @(posedge clk_mem);
        memory_reset(1'b0, 1'b0, 1'b0, 20);
        wait (status.init_done == 2'b11);
        @(posedge clk_engine);
        #2;
      end
      // A read met by the reset can still finish from beats already in the read-data FIFO, so
      // the read reset is made again, up to six times, until one leaves a read partly returned.
      if (MEMORY_RESET && read_resets == 0 && flushes_made >= 3 * FLUSHES / 4) begin
        do begin
          memory_reset(1'b0, 1'b1, 1'b0, 60);
          wait (status.init_done == 2'b11);
          repeat (100) @(posedge clk_engine);
          #2;
          read_resets++;
        end while (partial_reads_repeated == 0 && read_resets < 6);
      end
      if (MEMORY_RESET && !take_reset_done && flushes_made >= 7 * FLUSHES / 8) begin
        memory_reset(1'b0, 1'b0, 1'b1, 30);
        wait (status.init_done == 2'b11);
        @(posedge clk_engine);
        #2;
        take_reset_done = 1'b1;
      end
      if (DIRECTED == "reset_unpushed" && memory_resets < 5 && flushes_made >= (memory_resets + 1) * FLUSHES / 6) begin
        unpushed_reset();
        wait (status.init_done == 2'b11);
        @(posedge clk_engine);
        #2;
      end
      for (int k = 0; k < 4; k++) begin
        if (free_list[k].size() != 0 && $urandom_range(0, 3) != 0) begin
          int cq;
          int length;
          cq = k * 256 + $urandom_range(0, CQS_PER_SLICE - 1);
          // one queue of slice 0 stays idle for long stretches, so its stored line number ages
          if (RARE_CQ != 0 && k == 0) cq = ($urandom_range(0, 59) == 0) ? 0 : 1 + $urandom_range(0, CQS_PER_SLICE - 2);
          length = ($urandom_range(0, 2) == 0) ? 1 : $urandom_range(2, 8);
          make_flush(k, cq, length);
          if ($urandom_range(0, 5) == 0) make_event(cq, $urandom_range(0, 6));
        end
      end
    end

    // directed aged case: queue 0 stays idle while the other queues of slice 0 push more than
    // half the counter range to each chip, the traffic drains, then queue 0 flushes again.
    if (RARE_CQ != 0) begin
      for (int round = 0; round < 8; round++) begin
        int others;
        int limit;
        others = 0;
        while (others < 3 * (1 << COUNT_W)) begin
          @(posedge clk_engine);
          #2;
          if (free_list[0].size() != 0) begin
            int length;
            length = $urandom_range(1, 8);
            make_flush(0, 1 + $urandom_range(0, CQS_PER_SLICE - 2), length);
            others += (length > 1) ? 2 : 1;
          end
        end
        limit = engine_cycle + 20000;
        while ((lines_written < lines_total || releases < flushes_epoch) && engine_cycle < limit)
          @(posedge clk_engine);
        #2;
        make_flush(0, 0, $urandom_range(1, 8));
        limit = engine_cycle + 20000;
        while ((lines_written < lines_total || releases < flushes_epoch) && engine_cycle < limit)
          @(posedge clk_engine);
        if (engine_cycle >= limit) begin
          fail($sformatf("queue 0 hung after its stored line number aged, round %0d", round));
          break;
        end
        directed_rounds++;
      end
    end

    // directed aged case in traffic: queue 0 flushes while the other queues keep slice 0
    // busy, at a moment when its stale number aliases into the lines still outstanding on the
    // other chip, so the window holds the line until that chip reaches the snapshot
    if (RARE_CQ != 0) begin
      int limit;
      limit = engine_cycle + 400000;
      while (aliased_rounds < ALIASED_ROUNDS && engine_cycle < limit) begin
        @(posedge clk_engine);
        #2;
        if (free_list[0].size() != 0) begin
          bit aliased;
          bit same_chip;
          aliased = 1'b0;
          same_chip = 1'b0;
          if (true_last.exists(0)) begin
            int other_chip;
            int distance;
            int queued_other;
            bit queued_own;
            other_chip = true_last_chip[0];
            // the lines that flushes already waiting will push to the other chip first
            queued_other = 0;
            queued_own = 1'b0;
            foreach (flush_queue[0][i]) begin
              if (flush_queue[0][i].cq == 10'd0) queued_own = 1'b1;
              if (line_chip(flush_queue[0][i].line0_addr) == other_chip[0]) queued_other++;
              if (flush_queue[0][i].length > 4'd1 && line_chip(flush_queue[0][i].line1_addr) == other_chip[0])
                queued_other++;
            end
            distance = true_sent[0][other_chip] + queued_other - true_last[0];
            same_chip = line_chip(21'(cq_base(0) * 8 + cq_index[0] % 4096)) == other_chip[0];
            aliased = !same_chip && !queued_own && distance >= (1 << (COUNT_W - 1)) && distance % (1 << COUNT_W) < 2;
          end
          // a next line on the same chip has no predecessor to wait for, so move queue 0 on
          if (aliased || same_chip) begin
            make_flush(0, 0, aliased ? $urandom_range(1, 8) : 1);
            if (aliased) aliased_rounds++;
          end else begin
            make_flush(0, 1 + $urandom_range(0, CQS_PER_SLICE - 2), $urandom_range(1, 8));
          end
        end
      end
    end

    cycle_limit = engine_cycle + 200000;
    while ((lines_written < lines_total || events_written < events_total || releases < flushes_epoch
            || reads_done < reads_total) && engine_cycle < cycle_limit)
      @(posedge clk_engine);

    $display("flushes %0d lines %0d/%0d events %0d/%0d releases %0d reads %0d/%0d refreshes %0d/%0d held %0d",
             flushes_made, lines_written, lines_total, events_written, events_total, releases,
             reads_done, reads_total, refresh_count[0], refresh_count[1], held_cycles);
    $display("reads whole %0d single %0d of events %0d, event bursts %0d, restarts %0d, reads repeated %0d (%0d partly returned)",
             whole_reads, single_reads, event_reads, event_bursts, restarts, reads_repeated, partial_reads_repeated);
    foreach (aged_key[key]) if (held_key.exists(key)) aged_held++;
    $display("aged predecessor numbers %0d, of which held %0d, directed rounds %0d, aliased rounds %0d", aged_lines,
             aged_held, directed_rounds, aliased_rounds);
    if (ENGINE_RESET) $display("engine reset: %0d writes from before it landed afterwards", stray_writes);
    if (MEMORY_RESET)
      $display("memory reset: %0d resets, %0d writes repeated, chips initialized again %0d and %0d times",
               memory_resets, repeated_writes, reinitialized[0], reinitialized[1]);
    if (MEMORY_RESET && (memory_resets < 4 || !take_reset_done || repeated_writes == 0 || reinitialized[0] == 0 || reinitialized[1] == 0))
      fail("memory reset case not exercised");
    if (MEMORY_RESET && (restarts < 3 || partial_reads_repeated == 0))
      fail("no read in flight at a memory restart");
    if (readback && lines_total > 100 && (whole_reads == 0 || single_reads == 0))
      fail("whole or single reads not exercised");
    if (events_written > 20 && event_reads == 0)
      fail("no event entry read back");
    if (event_bursts != events_written)
      fail($sformatf("%0d bursts written for %0d events", event_bursts, events_written));
    if (ENGINE_RESET && epoch == 0) fail("engine reset was not applied");
    if (DIRECTED == "read_after_grant" || DIRECTED == "reads_pass_pushed_writes")
      $display("%s: %0d reads offered before the write of their line was pushed, %0d taken after the push, %0d before, %0d taken before the line was issued, %0d returned the earlier contents",
               DIRECTED, offered_before_push, reads_after_push, reads_before_push, reads_before_issue, earlier_contents);
    if (DIRECTED == "read_after_grant" && (reads_after_push == 0 || offered_before_push == 0))
      fail("read_after_grant: no read offered before the push of its line, or none taken after it");
    if (DIRECTED == "reads_pass_pushed_writes" && (reads_after_push == 0 || reads_before_issue == 0))
      fail("reads_pass_pushed_writes: no read taken between the push and the issue of its line");
    if (DIRECTED == "reset_unpushed") begin
      $display("reset_unpushed: %0d resets, %0d with merged writes unpushed and a push in progress at the halt",
               memory_resets, unpushed_hits);
      if (unpushed_hits == 0) fail("reset_unpushed: no reset fell on merged writes and a push in progress");
    end
    if (DIRECTED == "replay_title_skipped") begin
      $display("replay_title_skipped: %0d resets, %0d after the title decision with the title line issued and line 1 not, %0d replayed lines 1 checked",
               memory_resets, title_hits, title_line1_checked);
      if (title_hits == 0) fail("replay_title_skipped: the case was not reached");
      if (title_line1_checked != title_hits) fail("replay_title_skipped: a line 1 of the case was not written after the reset");
    end
    if (RARE_CQ != 0 && aged_lines == 0) fail("no aged predecessor number was exercised");
    if (RARE_CQ != 0 && aged_held == 0) fail("no aged predecessor number was held by the window");
    if (engine_cycle >= cycle_limit) fail("time-out: traffic did not drain");
    if (status.ecc_double != 0) fail("double-bit errors counted");
    if (errors == 0) $display("PASS");
    else $fatal(1, "FAIL with %0d errors", errors);
    $finish;
  end

endmodule
