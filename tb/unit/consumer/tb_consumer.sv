`timescale 1ns / 1ps

module tb_consumer;
  import cqe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic                   cq_config_valid = 1'b0;
  cq_config_t             cq_config = '0;
  logic                   eq_config_valid = 1'b0;
  eq_config_t             eq_config = '0;
  logic                   read_valid;
  logic                   read_ready;
  logic [LINE_ADDR_W-1:0] read_line;
  logic                   read_single;
  logic                   read_half;
  logic [3:0]             read_tag;
  logic                   read_data_valid = 1'b0;
  logic [127:0]           read_data = '0;
  logic [3:0]             read_data_tag = '0;
  logic [1:0]             read_data_beat = '0;
  logic                   memory_restart = 1'b0;
  logic                   cq_doorbell_valid;
  logic                   cq_doorbell_ready;
  cq_doorbell_t           cq_doorbell;
  logic                   eq_doorbell_valid;
  logic                   eq_doorbell_ready;
  eq_doorbell_t           eq_doorbell;
  logic                   reg_valid = 1'b0;
  logic                   reg_write = 1'b0;
  logic [6:0]             reg_address = '0;
  logic [31:0]            reg_data = '0;
  logic                   reg_response_valid;
  logic [31:0]            reg_response_data;
  logic                   error_valid;
  logic [9:0]             error_cq;
  logic [15:0]            ecc_single;
  logic [15:0]            ecc_double;

  cqe_consumer dut (.*);

  int failures = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    failures++;
  endtask

  // The beat register behind the clock gate is dumped whenever it changes, so that the latch
  // gate and the flop-enable form can be compared. It must hold in every cycle without a beat.
  int           gate_dump = 0;
  int           beats_held = 0;
  bit           beat_open = 1'b0;
  logic [127:0] beat_before;
  logic [127:0] read_before;
  logic [127:0] beat_last = '0;

  initial begin
    string name;
    if ($value$plusargs("gate_dump=%s", name))
      gate_dump = $fopen(name, "w");
  end

  always @(posedge clk) begin
    beat_open   = read_data_valid;
    beat_before = dut.beat_data;
    read_before = read_data;
  end

  always @(negedge clk) begin
    if (rst_n && !beat_open) begin
      if (dut.beat_data !== beat_before)
        fail("beat register loaded without a beat");
      else if (read_before !== beat_before)
        beats_held++;
    end
    if (gate_dump != 0 && dut.beat_data !== beat_last)
      $fdisplay(gate_dump, "%0t %h", $time, dut.beat_data);
    beat_last = dut.beat_data;
  end

  // Each process draws from a stream of its own. With one shared generator the values that a
  // process gets depend on the order in which the simulator runs the processes of a time step,
  // which differs between builds of the two clock gate forms.
  localparam int STREAM_MEMORY   = 0;
  localparam int STREAM_DOORBELL = 1;
  localparam int STREAM_TRAFFIC  = 2;
  localparam int STREAM_RESTART  = 3;

  logic [63:0] random_state [4];
  bit          random_seeded = 1'b0;

  function automatic int unsigned draw(input int stream);
    if (!random_seeded) begin
      int unsigned seed;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      for (int index = 0; index < 4; index++)
        random_state[index] = {32'(seed), 32'(index)} * 64'd2862933555777941757 + 64'd3037000493;
      random_seeded = 1'b1;
    end
    random_state[stream] = random_state[stream] * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[stream][63:32];
  endfunction

  function automatic int unsigned draw_range(input int stream, input int unsigned high, input int unsigned low = 0);
    return low + draw(stream) % (high - low + 1);
  endfunction

  // host memory, 64-byte lines
  logic [511:0] host [int unsigned];

  function automatic logic [511:0] line_read(input int unsigned line);
    return host.exists(line) ? host[line] : '0;
  endfunction

  // memory model: two chips, each in request order, beats of both interleaved at random
  typedef struct {
    int unsigned line;
    logic [3:0]  tag;
    bit          single;
    bit          half;
    longint      ready_time;
    bit          started;
    int          beat;
    int          last_beat;
    logic [511:0] data;
  } memory_read_t;

  memory_read_t chip_queue [2][$];
  bit           in_reset = 1'b0;
  int           ready_percent = 80;
  int           latency_max = 30;
  longint       cycle = 0;
  logic [63:0]  noise = 64'h0123_4567_89ab_cdef;
  bit [15:0]    tag_outstanding = '0;
  int           restarts_made = 0;
  int           line_requests = 0;
  int           poll_requests = 0;

  assign read_ready = !in_reset && ready_random;
  logic ready_random = 1'b1;

  logic                   last_valid = 1'b0;
  logic                   last_ready = 1'b0;
  logic [LINE_ADDR_W-1:0] last_line;
  logic [3:0]             last_tag;
  logic                   last_single;
  logic                   last_half;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ready_random <= (draw_range(STREAM_MEMORY, 99) < ready_percent);

    // a request must hold while it waits
    if (rst_n && last_valid && !last_ready && (!read_valid || read_line != last_line || read_tag != last_tag
                                      || read_single != last_single || read_half != last_half))
      fail("read request changed while waiting for read_ready");
    last_valid  <= read_valid && rst_n;
    last_ready  <= read_ready;
    last_line   <= read_line;
    last_tag    <= read_tag;
    last_single <= read_single;
    last_half   <= read_half;

    if (read_valid && read_ready && rst_n) begin
      memory_read_t request;
      int chip;
      if (tag_outstanding[read_tag])
        fail($sformatf("tag %0d reused while outstanding", read_tag));
      tag_outstanding[read_tag] = 1'b1;
      request.line = read_line;
      request.tag = read_tag;
      request.single = read_single;
      request.half = read_half;
      request.ready_time = cycle + draw_range(STREAM_MEMORY, latency_max, 3);
      request.started = 1'b0;
      request.beat = read_single ? 2 * read_half : 0;
      request.last_beat = read_single ? 2 * read_half + 1 : 3;
      request.data = '0;
      chip = line_chip(read_line);
      chip_queue[chip].push_back(request);
      check_read_order(request);
    end

    // one beat per cycle from one of the chips, noise on the data between beats
    read_data_valid <= 1'b0;
    noise = noise * 64'd6364136223846793005 + 64'd1442695040888963407;
    read_data <= {noise, ~noise};
    if (!in_reset) begin
      bit ready0, ready1;
      int chip;
      ready0 = chip_queue[0].size() != 0 && chip_queue[0][0].ready_time <= cycle;
      ready1 = chip_queue[1].size() != 0 && chip_queue[1][0].ready_time <= cycle;
      chip = -1;
      if (ready0 && ready1)
        chip = draw_range(STREAM_MEMORY, 1);
      else if (ready0)
        chip = 0;
      else if (ready1)
        chip = 1;
      if (chip >= 0) begin
        if (!chip_queue[chip][0].started) begin
          chip_queue[chip][0].started = 1'b1;
          chip_queue[chip][0].data = line_read(chip_queue[chip][0].line);
        end
        read_data_valid <= 1'b1;
        if (chip_queue[chip][0].single)
          note_delivery(chip_queue[chip][0].line, chip_queue[chip][0].beat,
                        chip_queue[chip][0].data[128 * chip_queue[chip][0].beat +: 128]);
        if (trace && chip_queue[chip][0].single && cycle < 3000)
          $display("%0t beat line 0x%0h beat %0d tag %0d data %032h", $time, chip_queue[chip][0].line,
                   chip_queue[chip][0].beat, chip_queue[chip][0].tag,
                   chip_queue[chip][0].data[128 * chip_queue[chip][0].beat +: 128]);
        read_data_tag   <= chip_queue[chip][0].tag;
        read_data_beat  <= 2'(chip_queue[chip][0].beat);
        read_data       <= chip_queue[chip][0].data[128 * chip_queue[chip][0].beat +: 128];
        if (chip_queue[chip][0].beat == chip_queue[chip][0].last_beat) begin
          tag_outstanding[chip_queue[chip][0].tag] = 1'b0;
          void'(chip_queue[chip].pop_front());
        end else begin
          chip_queue[chip][0].beat++;
        end
      end
    end
  end

  // a memory-domain reset: reads not fully returned are lost, then memory_restart
  task automatic memory_reset(input int length);
    @(posedge clk);
    in_reset = 1'b1;
    chip_queue[0].delete();
    chip_queue[1].delete();
    tag_outstanding = '0;
    repeat (length) @(posedge clk);
    memory_restart <= 1'b1;
    @(posedge clk);
    memory_restart <= 1'b0;
    in_reset = 1'b0;
    restarts_made++;
  endtask

  // engine model: rings, runs, events and arm state
  int unsigned cq_base [int];
  int          cq_log2 [int];
  bit          cq_layout [int];
  int          cq_eq [int];
  int          cq_producer [int];
  int          cq_consumer [int];
  int          cq_wqe [int];
  bit          cq_armed [int];
  bit          cq_pending [int];
  int          cq_pending_index [int];
  int          cq_pending_kind [int];
  int          cq_posted [int];
  int          cq_delivered [int];
  logic [127:0] posted_entry [longint];
  int          cq_event_due [int];
  logic [31:0] cq_crc [int];
  int          cq_count [int];
  int          cq_doorbells [int];
  int          count_at [int][int];
  logic [31:0] crc_at [int][int];
  int unsigned eq_base [int];
  int          eq_log2 [int];
  int          eq_producer [int];
  int          eq_consumer [int];
  int          line_queue [int unsigned];
  int          lines_written = 0;
  int          events_posted = 0;
  int          completions_made = 0;
  bit          rearm = 1'b1;

  localparam int INDEX_MOD = 1 << RING_INDEX_W;

  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [127:0] data);
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      crc = crc ^ 32'(data[8 * byte_index +: 8]);
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return crc;
  endfunction

  task automatic configure_eq(input int eq, input int unsigned base, input int log2_size);
    eq_base[eq] = base;
    eq_log2[eq] = log2_size;
    eq_producer[eq] = 0;
    eq_consumer[eq] = 0;
    for (int line = 0; line < (1 << log2_size); line++)
      host[base + line] = '0;
    @(posedge clk);
    eq_config_valid <= 1'b1;
    eq_config <= '{eq: 6'(eq), base: LINE_ADDR_W'(base), log2_size: 4'(log2_size), enable: 1'b1, epoch: '0};
    @(posedge clk);
    eq_config_valid <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic configure_cq(input int cq, input int unsigned base, input int log2_size, input bit layout,
                              input int eq);
    cq_base[cq] = base;
    cq_log2[cq] = log2_size;
    cq_layout[cq] = layout;
    cq_eq[cq] = eq;
    cq_producer[cq] = 0;
    cq_consumer[cq] = 0;
    cq_wqe[cq] = 0;
    cq_armed[cq] = 1'b1;
    cq_pending[cq] = 1'b0;
    cq_posted[cq] = 0;
    cq_delivered[cq] = 0;
    cq_event_due[cq] = 0;
    cq_crc[cq] = 32'hffffffff;
    cq_count[cq] = 0;
    count_at.delete(cq);
    crc_at.delete(cq);
    cq_doorbells[cq] = 0;
    for (int line = 0; line < (1 << log2_size); line++) begin
      host[base * 8 + line] = '0;
      line_queue[base * 8 + line] = cq;
    end
    @(posedge clk);
    cq_config_valid <= 1'b1;
    cq_config <= '{cq: 10'(cq), enable: 1'b1, base: BASE_W'(base), log2_size: 4'(log2_size),
                   layout: layout, eq: 6'(eq), generation: '0};
    @(posedge clk);
    cq_config_valid <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic disable_cq(input int cq);
    @(posedge clk);
    cq_config_valid <= 1'b1;
    cq_config <= '{cq: 10'(cq), enable: 1'b0, base: '0, log2_size: '0, layout: 1'b0, eq: '0, generation: '0};
    @(posedge clk);
    cq_config_valid <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  function automatic int unsigned ring_line(input int cq, input int position);
    return (cq_base[cq] * 8 + (position % (1 << cq_log2[cq]))) % (1 << LINE_ADDR_W);
  endfunction

  function automatic logic ring_owner(input int cq, input int position);
    return !((position >> cq_log2[cq]) & 1);
  endfunction

  task automatic post_event(input int cq, input int producer, input int kind);
    int eq;
    int entry;
    int unsigned line;
    logic [127:0] value;
    logic [511:0] data;
    eq = cq_eq[cq];
    if (eq_producer[eq] - eq_consumer[eq] >= (4 << eq_log2[eq]))
      fail($sformatf("test setup: EQ %0d full", eq));
    entry = eq_producer[eq] % (4 << eq_log2[eq]);
    line = eq_base[eq] + entry / 4;
    value = '0;
    value[9:0] = 10'(cq);
    value[28:16] = 13'(producer);
    value[35:32] = 4'(kind);
    value[127] = !((eq_producer[eq] >> (eq_log2[eq] + 2)) & 1);
    data = line_read(line);
    data[128 * (entry % 4) +: 128] = value;
    host[line] = data;
    posted_entry[longint'(line) * 4 + entry % 4] = value;
    eq_producer[eq] = (eq_producer[eq] + 1) % (1 << EQ_INDEX_W);
    if (kind == 0)
      cq_posted[cq] = producer;
    events_posted++;
  endtask

  task automatic request_event(input int cq, input int kind);
    if (cq_armed[cq]) begin
      post_event(cq, cq_producer[cq], kind);
      cq_armed[cq] = 1'b0;
    end else begin
      cq_pending[cq] = 1'b1;
      cq_pending_index[cq] = cq_producer[cq];
      cq_pending_kind[cq] = kind;
    end
    cq_event_due[cq] = 0;
  endtask

  // faults for one run
  typedef enum int {
    FAULT_NONE, FAULT_GAP, FAULT_REPEAT, FAULT_TITLE_COUNT, FAULT_OWNER, FAULT_LAYOUT, FAULT_QUEUE,
    FAULT_LINE_KIND, FAULT_SPLIT, FAULT_POISON_FULL, FAULT_POISON_TITLE, FAULT_POISON_MINI
  } fault_t;

  function automatic logic [7:0] trailer_byte(input logic owner, input logic [1:0] kind, input logic layout,
                                              input int count);
    return {owner, kind, layout, 4'(count)};
  endfunction

  task automatic add_reference(input int cq, input record_t record);
    record.reserved = '0;
    if (cq_layout[cq])
      record.checksum = '0;
    else
      record.flow_hash = '0;
    cq_crc[cq] = crc_bytes(cq_crc[cq], record);
    cq_count[cq]++;
    completions_made++;
  endtask

  task automatic write_run(input int cq, input int length, input fault_t fault);
    record_t shared;
    int need;
    int position;
    logic [511:0] data;
    logic owner;
    need = length == 1 ? 1 : 2;
    // wait for ring room, asking for an event when lines are waiting
    while (((cq_producer[cq] - cq_consumer[cq] + INDEX_MOD) % INDEX_MOD) + need > (1 << cq_log2[cq])
           && !stop_production) begin
      if (cq_posted[cq] != cq_producer[cq] && !(cq_pending[cq] && cq_pending_index[cq] == cq_producer[cq]))
        request_event(cq, 0);
      @(posedge clk);
    end
    shared = record_t'({draw(STREAM_TRAFFIC), draw(STREAM_TRAFFIC), draw(STREAM_TRAFFIC), draw(STREAM_TRAFFIC)});
    shared.cq = 10'(cq);
    position = cq_producer[cq];
    owner = ring_owner(cq, position);
    if (length == 1) begin
      record_t record;
      record = shared;
      record.wqe_counter = 16'(cq_wqe[cq]);
      if (fault == FAULT_GAP) begin
        record.wqe_counter = 16'(cq_wqe[cq] + 1);
        cq_wqe[cq]++;
      end
      if (fault == FAULT_REPEAT) begin
        record.wqe_counter = 16'(cq_wqe[cq] - 1);
        cq_wqe[cq]--;
      end
      if (fault == FAULT_QUEUE)
        record.cq = 10'(cq + 1);
      data = '0;
      data[127:0] = record;
      data[511:504] = trailer_byte(fault == FAULT_OWNER ? !owner : owner,
                                   fault == FAULT_LINE_KIND ? LINE_MINI : LINE_FULL,
                                   fault == FAULT_LAYOUT ? !cq_layout[cq] : cq_layout[cq], 1);
      data[64 * 6 + 63] = fault == FAULT_POISON_FULL;
      host[ring_line(cq, position)] = data;
      cq_wqe[cq]++;
      if (fault inside {FAULT_NONE, FAULT_GAP, FAULT_REPEAT})
        add_reference(cq, record);
      lines_written++;
    end else begin
      logic [511:0] mini;
      int mini_count;
      data = '0;
      data[63:0] = {12'd0, 10'(cq), shared.flow, shared.status, shared.opcode, shared.source};
      data[511:504] = trailer_byte(owner, LINE_TITLE, cq_layout[cq], length);
      data[64 * 6 + 63] = fault == FAULT_POISON_TITLE;
      host[ring_line(cq, position)] = data;
      if (fault == FAULT_SPLIT) begin
        cq_producer[cq] = (cq_producer[cq] + 1) % INDEX_MOD;
        request_event(cq, 0);
        cq_producer[cq] = position;
      end
      mini = '0;
      mini_count = fault == FAULT_TITLE_COUNT ? length - 1 : length;
      for (int index = 0; index < mini_count; index++) begin
        record_t record;
        record = shared;
        record.wqe_counter = 16'(cq_wqe[cq]);
        if (fault == FAULT_GAP && index == 1) begin
          record.wqe_counter = 16'(cq_wqe[cq] + 1);
          cq_wqe[cq]++;
        end
        if (fault == FAULT_REPEAT && index == 1) begin
          record.wqe_counter = 16'(cq_wqe[cq] - 1);
          cq_wqe[cq]--;
        end
        mini[64 * index +: 56] = {cq_layout[cq] ? record.flow_hash : record.checksum, record.byte_count,
                                  record.wqe_counter};
        cq_wqe[cq]++;
        if (fault inside {FAULT_NONE, FAULT_GAP, FAULT_REPEAT})
          add_reference(cq, record);
      end
      mini[511:504] = trailer_byte(ring_owner(cq, position + 1), LINE_MINI, cq_layout[cq], mini_count);
      mini[64 * 6 + 63] = fault == FAULT_POISON_MINI;
      host[ring_line(cq, position + 1)] = mini;
      lines_written += 2;
    end
    cq_producer[cq] = (cq_producer[cq] + need) % INDEX_MOD;
    count_at[cq][cq_producer[cq]] = cq_count[cq];
    crc_at[cq][cq_producer[cq]] = cq_crc[cq];
  endtask

  // doorbells seen by the engine
  int cq_doorbells_total = 0;
  int eq_doorbells_total = 0;
  int doorbell_ready_percent = 70;

  always @(posedge clk) begin
    cq_doorbell_ready <= (draw_range(STREAM_DOORBELL, 99) < doorbell_ready_percent);
    eq_doorbell_ready <= (draw_range(STREAM_DOORBELL, 99) < doorbell_ready_percent);
  end

  always @(posedge clk) begin
    if (rst_n && cq_doorbell_valid && cq_doorbell_ready) begin
      int cq;
      cq = cq_doorbell.cq;
      cq_doorbells_total++;
      if (!cq_base.exists(cq)) begin
        fail($sformatf("CQ doorbell for unknown queue %0d", cq));
      end else begin
        if (cq_doorbell.consumer_index != 13'(cq_posted[cq]))
          fail($sformatf("CQ %0d doorbell index %0d, last event %0d", cq, cq_doorbell.consumer_index,
                         cq_posted[cq]));
        if (cq_doorbell.arm != rearm)
          fail("CQ doorbell arm bit differs from rearm");
        cq_consumer[cq] = cq_doorbell.consumer_index;
        cq_doorbells[cq]++;
        if (cq_doorbell.arm) begin
          if (cq_pending[cq]) begin
            post_event(cq, cq_pending_index[cq], cq_pending_kind[cq]);
            cq_pending[cq] = 1'b0;
          end else begin
            cq_armed[cq] = 1'b1;
          end
        end
      end
    end
    if (rst_n && eq_doorbell_valid && eq_doorbell_ready) begin
      int eq;
      int step;
      eq = eq_doorbell.eq;
      eq_doorbells_total++;
      if (!eq_base.exists(eq)) begin
        fail($sformatf("EQ doorbell for unknown EQ %0d", eq));
      end else begin
        step = (int'(eq_doorbell.consumer_index) - eq_consumer[eq] + (1 << EQ_INDEX_W)) % (1 << EQ_INDEX_W);
        if (step == 0 || step > (eq_producer[eq] - eq_consumer[eq] + (1 << EQ_INDEX_W)) % (1 << EQ_INDEX_W))
          fail($sformatf("EQ %0d doorbell index %0d outside (%0d, %0d]", eq, eq_doorbell.consumer_index,
                         eq_consumer[eq], eq_producer[eq]));
        eq_consumer[eq] = eq_doorbell.consumer_index;
      end
    end
  end

  // cycles from an armed doorbell of a queue on the watched EQ to the next poll of that EQ
  int     wake_eq = -1;
  longint wake_since = -1;
  longint wake_delays [$];

  always @(posedge clk) begin
    if (rst_n && wake_eq >= 0) begin
      if (cq_doorbell_valid && cq_doorbell_ready && cq_doorbell.arm && cq_eq.exists(int'(cq_doorbell.cq))
          && cq_eq[int'(cq_doorbell.cq)] == wake_eq && wake_since < 0)
        wake_since = cycle;
      if (read_valid && read_ready && read_single && read_line >= LINE_ADDR_W'(eq_base[wake_eq])
          && read_line < LINE_ADDR_W'(eq_base[wake_eq] + (1 << eq_log2[wake_eq])) && wake_since >= 0) begin
        wake_delays.push_back(cycle - wake_since);
        wake_since = -1;
      end
    end
  end

  // totals written back at the end of each event
  bit check_totals = 1'b1;

  always @(posedge clk) begin
    if (rst_n && check_totals && dut.writeback && dut.writeback_grant) begin
      int cq;
      int index;
      cq = dut.writeback_cq;
      index = dut.writeback_position[12:0];
      if (count_at.exists(cq) && count_at[cq].exists(index)) begin
        if (dut.writeback_totals[31:0] != 32'(count_at[cq][index])
            || dut.writeback_totals[63:32] != crc_at[cq][index])
          fail($sformatf("CQ %0d at index %0d: count %0d CRC 0x%08h written back, expected %0d 0x%08h", cq,
                         index, dut.writeback_totals[31:0], dut.writeback_totals[63:32], count_at[cq][index],
                         crc_at[cq][index]));
      end
    end
  end

  // an event counts as read back once its entry has gone out on the read data
  task automatic note_delivery(input int unsigned line, input int beat, input logic [127:0] data);
    longint key;
    int cq;
    int ahead;
    key = longint'(line) * 4 + beat;
    cq = int'(data[9:0]);
    if (posted_entry.exists(key) && posted_entry[key] == data && data[35:32] == 4'd0
        && cq_delivered.exists(cq)) begin
      // an entry of an earlier pass read again must not move the mark back
      ahead = (int'(data[28:16]) - cq_consumer[cq] + INDEX_MOD) % INDEX_MOD;
      if (ahead > (cq_delivered[cq] - cq_consumer[cq] + INDEX_MOD) % INDEX_MOD
          && ahead <= (cq_posted[cq] - cq_consumer[cq] + INDEX_MOD) % INDEX_MOD)
        cq_delivered[cq] = int'(data[28:16]);
    end
  endtask

  // a CQ line is read only when an event covering it has been written
  task automatic check_read_order(input memory_read_t request);
    if (request.single) begin
      if (trace && poll_requests < 40)
        $display("%0t poll line 0x%0h half %0d tag %0d", $time, request.line, request.half, request.tag);
      poll_requests++;
      return;
    end
    line_requests++;
    if (!line_queue.exists(request.line)) begin
      fail($sformatf("line read of 0x%0h outside every ring", request.line));
    end else begin
      int cq;
      int offset;
      int covered;
      cq = line_queue[request.line];
      offset = (int'(request.line) - int'(cq_base[cq] * 8) - (cq_consumer[cq] % (1 << cq_log2[cq]))
                + (1 << cq_log2[cq])) % (1 << cq_log2[cq]);
      covered = (cq_delivered[cq] - cq_consumer[cq] + INDEX_MOD) % INDEX_MOD;
      if (offset >= covered)
        fail($sformatf("CQ %0d line 0x%0h read before an event covering it was read back (offset %0d, covered %0d)",
                       cq, request.line, offset, covered));
    end
  endtask

  // register access
  task automatic register_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                                 output logic [31:0] result);
    int wait_cycles;
    @(posedge clk);
    reg_valid   <= 1'b1;
    reg_write   <= write;
    reg_address <= address;
    reg_data    <= data;
    @(posedge clk);
    reg_valid <= 1'b0;
    wait_cycles = 0;
    while (!reg_response_valid) begin
      @(posedge clk);
      if (++wait_cycles > 20) begin
        fail("register access not answered");
        break;
      end
    end
    result = reg_response_data;
    @(posedge clk);
    if (reg_response_valid)
      fail("register access answered twice");
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic wait_sweep();
    logic [31:0] control;
    int guard;
    guard = 0;
    do begin
      read_register(7'h00, control);
      repeat (20) @(posedge clk);
      if (++guard > 200) begin
        fail("sweep did not finish");
        break;
      end
    end while (control[3]);
  endtask

  // drained: every line consumed, nothing pending in the consumer
  task automatic wait_drained(input int limit);
    logic [31:0] status;
    int guard;
    bit done;
    guard = 0;
    do begin
      done = 1'b1;
      foreach (cq_base[cq])
        if (cq_consumer[cq] != cq_producer[cq] || cq_pending[cq])
          done = 1'b0;
      foreach (eq_base[eq])
        if (eq_consumer[eq] != eq_producer[eq])
          done = 1'b0;
      read_register(7'h12, status);
      if (!status[0])
        done = 1'b0;
      repeat (50) @(posedge clk);
      if (++guard > limit) begin
        fail($sformatf("not drained, status 0x%08h", status));
        break;
      end
    end while (!done);
  endtask

  // producer process of one queue
  bit stop_production = 1'b0;

  task automatic produce(input int cq, input int completions, input int runs_per_event, input bit long_runs);
    int made;
    made = 0;
    while (made < completions && !stop_production) begin
      int length;
      length = long_runs ? draw_range(STREAM_TRAFFIC, 8, 5) : draw_range(STREAM_TRAFFIC, 8, 1);
      if (length > completions - made)
        length = completions - made;
      write_run(cq, length, FAULT_NONE);
      made += length;
      if (++cq_event_due[cq] >= runs_per_event)
        request_event(cq, 0);
      repeat (draw_range(STREAM_TRAFFIC, 6)) @(posedge clk);
    end
    if (cq_posted[cq] != cq_producer[cq])
      request_event(cq, 0);
  endtask

  task automatic check_queue(input int cq);
    logic [31:0] value;
    write_register(7'h06, 32'(cq));
    read_register(7'h07, value);
    if (value != 32'(cq_count[cq]))
      fail($sformatf("CQ %0d count %0d, expected %0d", cq, value, cq_count[cq]));
    read_register(7'h08, value);
    if (value != cq_crc[cq])
      fail($sformatf("CQ %0d CRC 0x%08h, expected 0x%08h", cq, value, cq_crc[cq]));
    read_register(7'h09, value);
    if (value != {16'(cq_wqe[cq]), 3'd0, 13'(cq_producer[cq])})
      fail($sformatf("CQ %0d state 0x%08h, expected 0x%08h", cq, value,
                     {16'(cq_wqe[cq]), 3'd0, 13'(cq_producer[cq])}));
  endtask

  // ordering: no read while the consumer is disabled or stalled
  bit reads_forbidden = 1'b0;

  always @(posedge clk)
    if (rst_n && reads_forbidden && read_valid && read_ready)
      fail("read made while disabled or stalled");

  // errors seen on the trace port
  int errors_seen = 0;
  always @(posedge clk)
    if (rst_n && error_valid)
      errors_seen++;

  // a memory reset now and then while traffic runs
  bit restarts_on = 1'b0;

  initial begin
    forever begin
      repeat (draw_range(STREAM_RESTART, 1500, 400)) @(posedge clk);
      if (restarts_on)
        memory_reset(draw_range(STREAM_RESTART, 12, 2));
    end
  end

  // fault cases, each on its own queue after a clear
  task automatic fault_case(input string name, input fault_t fault, input int kind, input int errors_exact);
    logic [31:0] errors;
    int cq;
    cq = 700;
    configure_cq(cq, 32'h3000, 4, 1'b0, 3);
    write_register(7'h00, 32'h0000_000d);
    wait_sweep();
    for (int run = 0; run < 5; run++) begin
      if (run == 2)
        write_run(cq, fault inside {FAULT_GAP, FAULT_REPEAT, FAULT_TITLE_COUNT, FAULT_SPLIT, FAULT_POISON_TITLE,
                                    FAULT_POISON_MINI} ? 3 : 1, fault);
      else
        write_run(cq, run + 1, FAULT_NONE);
      request_event(cq, 0);
      wait_drained(200);
    end
    read_register(7'h03, errors);
    if (errors[15:0] == 16'd0)
      fail($sformatf("%s: no error counted", name));
    else if (errors_exact > 0 && errors[15:0] != 16'(errors_exact))
      fail($sformatf("%s: %0d errors counted, expected %0d", name, errors[15:0], errors_exact));
    if (errors[31:28] != 4'(kind) || errors[25:16] != 10'(cq))
      fail($sformatf("%s: first error kind %0d queue %0d, expected kind %0d queue %0d", name, errors[31:28],
                     errors[25:16], kind, cq));
    $display("fault %s: %0d errors, first kind %0d", name, errors[15:0], errors[31:28]);
  endtask

  task automatic event_case(input string name, input int kind, input int producer_offset, input bit disable_first,
                            input logic [6:0] address, input int field, input int expected_kind);
    logic [31:0] value;
    int cq;
    cq = 701;
    configure_cq(cq, 32'h3100, 3, 1'b1, 3);
    write_register(7'h00, 32'h0000_000d);
    wait_sweep();
    write_run(cq, 1, FAULT_NONE);
    request_event(cq, 0);
    wait_drained(200);
    if (disable_first)
      disable_cq(cq);
    post_event(cq, cq_producer[cq] + producer_offset, kind);
    cq_armed[cq] = 1'b0;
    repeat (3000) @(posedge clk);
    read_register(address, value);
    $display("event case %s: register 0x%02h = 0x%08h", name, address, value);
    if (value[16 * field +: 16] != 16'd1)
      fail($sformatf("%s: register 0x%02h reads 0x%08h", name, address, value));
    if (expected_kind != 0) begin
      if (value[31:28] != 4'(expected_kind))
        fail($sformatf("%s: first error kind %0d, expected %0d", name, value[31:28], expected_kind));
    end
    read_register(7'h03, value);
    if (expected_kind == 0 && value[15:0] != 16'd0)
      fail($sformatf("%s: %0d errors counted, expected none", name, value[15:0]));
    if (cq_doorbells[cq] != 1)
      fail($sformatf("%s: %0d doorbells for the queue, expected 1", name, cq_doorbells[cq]));
  endtask

  // producers run as their own processes
  bit producer_start [4];
  bit producer_busy [4];
  int producer_cq [4];
  int producer_count [4];
  int producer_runs [4];
  bit producer_long [4];

  for (genvar index = 0; index < 4; index++) begin : g_producer
    initial begin
      forever begin
        wait (producer_start[index]);
        producer_start[index] = 1'b0;
        produce(producer_cq[index], producer_count[index], producer_runs[index], producer_long[index]);
        producer_busy[index] = 1'b0;
      end
    end
  end

  task automatic start_producer(input int index, input int cq, input int completions, input int runs_per_event,
                                input bit long_runs);
    producer_cq[index] = cq;
    producer_count[index] = completions;
    producer_runs[index] = runs_per_event;
    producer_long[index] = long_runs;
    producer_busy[index] = 1'b1;
    producer_start[index] = 1'b1;
  endtask

  task automatic wait_producers();
    while (producer_busy[0] || producer_busy[1] || producer_busy[2] || producer_busy[3])
      @(posedge clk);
  endtask

  logic [31:0] value;

  initial begin

    // the reference CRC against a library CRC-32 of bytes 1 to 16, which inverts its result
    if (~crc_bytes(32'hffffffff, 128'h100f0e0d0c0b0a090807060504030201) != 32'h094c80f1)
      fail("reference CRC differs from CRC-32");

    reads_forbidden = 1'b1;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // after reset: disabled, sweeping, registers at reset values
    read_register(7'h00, value);
    if (value != 32'h8)
      fail($sformatf("CONTROL after reset 0x%08h, expected 0x8 (sweeping)", value));
    read_register(7'h13, value);
    if (value != 32'd6)
      fail($sformatf("BACKOFF after reset %0d", value));
    wait_sweep();
    read_register(7'h12, value);
    if (value != 32'h1)
      fail($sformatf("STATUS after reset 0x%08h", value));
    write_register(7'h06, 32'd5);
    read_register(7'h08, value);
    if (value != 32'hffffffff)
      fail($sformatf("QUEUE_CRC after reset 0x%08h", value));

    // rings: two EQs, four CQs of both layouts, small enough to wrap many times
    configure_eq(0, 32'h40000, 0);
    configure_eq(5, 32'h40010, 1);
    configure_eq(3, 32'h40020, 2);
    configure_cq(3, 32'h0100, 3, 1'b0, 0);
    configure_cq(300, 32'h0200, 4, 1'b1, 0);
    configure_cq(513, 32'h0300, 3, 1'b1, 5);
    configure_cq(1000, 32'h0400, 5, 1'b0, 5);

    // nothing is read while disabled
    post_event(3, 0, 0);
    cq_armed[3] = 1'b0;
    repeat (500) @(posedge clk);
    if (line_requests + poll_requests != 0)
      fail("reads made while disabled");
    // that event reports no new lines and gets a doorbell once enabled
    reads_forbidden = 1'b0;
    write_register(7'h13, 32'd3);
    write_register(7'h00, 32'h0000_0005);
    wait_drained(200);
    if (cq_doorbells[3] != 1)
      fail("event with no new lines got no doorbell");

    // main traffic with memory restarts and doorbell stalls
    restarts_on = 1'b1;
    start_producer(0, 3, 2000, 2, 1'b0);
    start_producer(1, 300, 2000, 3, 1'b0);
    start_producer(2, 513, 1500, 1, 1'b1);
    start_producer(3, 1000, 2500, 4, 1'b0);
    wait_producers();
    wait_drained(2000);
    restarts_on = 1'b0;
    repeat (100) @(posedge clk);
    foreach (cq_base[cq])
      check_queue(cq);
    read_register(7'h02, value);
    if (value != 32'(completions_made))
      fail($sformatf("COMPLETIONS %0d, expected %0d", value, completions_made));
    read_register(7'h03, value);
    if (value != 32'd0)
      fail($sformatf("ERRORS 0x%08h after clean traffic", value));
    read_register(7'h04, value);
    if (value != 32'(events_posted))
      fail($sformatf("EVENTS %0d, expected %0d", value, events_posted));
    read_register(7'h05, value);
    if (value[15:0] != 16'(lines_written))
      fail($sformatf("line reads %0d, expected %0d", value[15:0], lines_written));
    read_register(7'h11, value);
    if (value[15:0] != 16'(restarts_made))
      fail($sformatf("restarts %0d, expected %0d", value[15:0], restarts_made));
    $display("traffic: %0d completions, %0d lines, %0d events, %0d polls, %0d restarts, %0d reads repeated",
             completions_made, lines_written, events_posted, poll_requests, restarts_made, value[31:16]);

    // rate limits: line gap of 40 cycles
    write_register(7'h01, 32'h0010_0028);
    begin
      longint start;
      int lines_before;
      start = cycle;
      lines_before = line_requests;
      produce(1000, 200, 8, 1'b1);
      wait_drained(2000);
      if ((cycle - start) < 40 * (line_requests - lines_before - 1))
        fail($sformatf("%0d line reads in %0d cycles with a gap of 40", line_requests - lines_before,
                       cycle - start));
    end
    write_register(7'h01, 32'h0000_0000);

    // stall: the ring fills, nothing is read, then it drains
    write_register(7'h00, 32'h0000_0007);
    repeat (200) @(posedge clk);
    reads_forbidden = 1'b1;
    start_producer(0, 300, 120, 2, 1'b0);
    repeat (3000) @(posedge clk);
    if (((cq_producer[300] - cq_consumer[300] + INDEX_MOD) % INDEX_MOD) < (1 << cq_log2[300]) - 1)
      fail("stalled consumer did not let the ring fill");
    reads_forbidden = 1'b0;
    write_register(7'h00, 32'h0000_0005);
    wait_producers();
    wait_drained(2000);
    check_queue(300);

    // clear keeps rings and indices
    write_register(7'h00, 32'h0000_000d);
    read_register(7'h00, value);
    if (!value[3])
      fail("clear bit does not read 1 while clearing");
    wait_sweep();
    read_register(7'h02, value);
    if (value != 0)
      fail("COMPLETIONS not cleared");
    write_register(7'h06, 32'd300);
    read_register(7'h07, value);
    if (value != 0)
      fail("queue count not cleared");
    read_register(7'h08, value);
    if (value != 32'hffffffff)
      fail("queue CRC not cleared");
    read_register(7'h09, value);
    if (value != {16'(cq_wqe[300]), 3'd0, 13'(cq_producer[300])})
      fail("queue state changed by clear");
    cq_count[300] = 0;
    cq_crc[300] = 32'hffffffff;
    produce(300, 50, 2, 1'b0);
    wait_drained(2000);
    check_queue(300);

    // An armed doorbell wakes the EQ of its event. The lines of each event are read 300 cycles
    // apart, so the EQ climbs to level 6 (a poll every 4,096 cycles) meanwhile, and the next
    // event, posted at the doorbell, must still be polled within two rounds.
    write_register(7'h13, 32'd6);
    write_register(7'h01, 32'h0000_012c);
    configure_eq(6, 32'h40040, 2);
    configure_cq(702, 32'h3200, 10, 1'b0, 6);
    repeat (8000) @(posedge clk);
    wake_eq = 6;
    for (int batch = 0; batch < 4; batch++) begin
      for (int line = 0; line < 16; line++)
        write_run(702, 1, FAULT_NONE);
      request_event(702, 0);
      if (batch > 0)
        while (cq_pending[702]) @(posedge clk);
    end
    wait_drained(2000);
    wake_eq = -1;
    if (wake_delays.size() < 3)
      fail($sformatf("%0d armed doorbells seen on EQ 6, expected at least 3", wake_delays.size()));
    foreach (wake_delays[k])
      if (wake_delays[k] > 160)
        fail($sformatf("EQ 6 polled %0d cycles after an armed doorbell, more than two rounds", wake_delays[k]));
    begin
      string delays = "";
      foreach (wake_delays[k])
        delays = {delays, k == 0 ? "" : ", ", $sformatf("%0d", wake_delays[k])};
      $display("wake: EQ 6 polled %s cycles after each armed doorbell", delays);
    end
    write_register(7'h01, 32'h0000_0000);
    write_register(7'h13, 32'd3);
    check_queue(702);

    // every check fails on a bad input
    check_totals = 1'b0;
    fault_case("gap", FAULT_GAP, 1, 1);
    fault_case("repeat", FAULT_REPEAT, 2, 1);
    fault_case("title count", FAULT_TITLE_COUNT, 5, 2);
    fault_case("owner", FAULT_OWNER, 3, 0);
    fault_case("layout", FAULT_LAYOUT, 6, 0);
    fault_case("queue", FAULT_QUEUE, 7, 0);
    fault_case("line kind", FAULT_LINE_KIND, 4, 0);
    fault_case("split", FAULT_SPLIT, 8, 0);
    // a poisoned line is counted once and its completions are passed over without a gap
    fault_case("poisoned full entry", FAULT_POISON_FULL, 11, 1);
    fault_case("poisoned title", FAULT_POISON_TITLE, 11, 1);
    fault_case("poisoned mini slot", FAULT_POISON_MINI, 11, 1);
    event_case("ring full", 1, 0, 1'b0, 7'h10, 0, 0);
    event_case("disabled queue", 0, 1, 1'b1, 7'h10, 1, 0);
    event_case("range", 0, 9, 1'b0, 7'h03, 0, 9);
    event_case("event kind", 5, 0, 1'b0, 7'h03, 0, 10);
    read_register(7'h03, value);
    if (errors_seen == 0)
      fail("error_valid never pulsed");

    // engine reset in mid-traffic clears everything
    write_register(7'h00, 32'h0000_0005);
    configure_cq(3, 32'h0100, 3, 1'b0, 0);
    start_producer(0, 3, 60, 1, 1'b0);
    repeat (150) @(posedge clk);
    rst_n = 1'b0;
    stop_production = 1'b1;
    in_reset = 1'b1;
    chip_queue[0].delete();
    chip_queue[1].delete();
    tag_outstanding = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    reads_forbidden = 1'b1;
    read_register(7'h00, value);
    if (value != 32'h8)
      fail($sformatf("CONTROL after engine reset 0x%08h", value));
    read_register(7'h02, value);
    if (value != 0)
      fail("COMPLETIONS after engine reset");
    wait_sweep();
    write_register(7'h06, 32'd3);
    read_register(7'h09, value);
    if (value != 0)
      fail($sformatf("QUEUE_STATE after engine reset 0x%08h", value));
    repeat (500) @(posedge clk);

    if (beats_held == 0)
      fail("the beat gate never held against changing read data");
    $display("beat gate held in %0d cycles with the read data changing", beats_held);
    if (gate_dump != 0)
      $fclose(gate_dump);
    if (failures == 0)
      $display("PASS consumer: %0d completions checked, %0d restarts, 12 fault cases", completions_made,
               restarts_made);
    else
      $display("FAIL consumer: %0d errors", failures);
    $finish;
  end

  bit trace = 1'b0;
  initial begin
    if ($test$plusargs("trace"))
      trace = 1'b1;
    forever begin
      #20us;
      if (trace) begin
        $display("%0t lines %0d polls %0d completions %0d events %0d eqdb %0d cqdb %0d restarts %0d", $time,
                 line_requests, poll_requests, completions_made, events_posted, eq_doorbells_total,
                 cq_doorbells_total, restarts_made);
        foreach (cq_base[cq])
          $display("   cq %0d producer %0d consumer %0d posted %0d armed %0d pending %0d", cq, cq_producer[cq],
                   cq_consumer[cq], cq_posted[cq], cq_armed[cq], cq_pending[cq]);
        foreach (eq_base[eq])
          $display("   eq %0d producer %0d consumer %0d", eq, eq_producer[eq], eq_consumer[eq]);
      end
    end
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("FAIL consumer: time-out");
    $finish;
  end

endmodule
