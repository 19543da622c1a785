  // fields compared, all but the time
  localparam logic [63:0] TRACE_FIELDS = ~(64'hffff << 44);

  function automatic logic [63:0] trace_completion(input record_t r);
    return {4'd1, 16'd0, r.cq, r.source, r.opcode, r.status, r.wqe_counter};
  endfunction

  function automatic logic [63:0] trace_operation(input int cq, input int kind, input bit layout, input int base,
                                                  input int low);
    return {4'd5, 16'd0, 10'(cq), 2'(kind), layout, 18'(base), 13'(low)};
  endfunction

  function automatic logic [63:0] trace_arm(input int cq);
    return {4'd6, 16'd0, 10'(cq), 34'd0};
  endfunction

  // the flush entries of a ring from line index first on, the staging buffer left out
  function automatic void trace_flushes(input cqe_tb_ring ring, input int first, output logic [63:0] flushes [$]);
    flushes.delete();
    for (int j = first; j < ring.lines.size(); j++) begin
      logic [7:0] trailer;
      trailer = ring.lines[j][511:504];
      if (trailer[6:5] == LINE_MINI) continue;
      flushes.push_back({4'd2, 16'd0, 10'(ring.cq), 6'd0, trailer[3:0], ring.layout, ring.owner(j), 1'b0,
                         21'(ring.line_address(j))});
    end
  endfunction

  localparam logic [63:0] TRACE_FLUSH_FIELDS = TRACE_FIELDS & ~(64'h3f << 28);

  // the event requests of a ring from request first on, the flush mark left out
  function automatic void trace_requests(input cqe_tb_ring ring, input int first, output logic [63:0] requests [$]);
    requests.delete();
    for (int j = first; j < ring.due.size(); j++)
      requests.push_back({4'd3, 16'd0, 10'(ring.cq), 4'(ring.due[j].kind), 13'(ring.due[j].producer_index), 17'd0});
  endfunction

  localparam logic [63:0] TRACE_REQUEST_FIELDS = TRACE_FIELDS & ~64'hffff;

  function automatic void trace_of_queue(input logic [63:0] entries [$], input int kind, input int cq,
                                         output logic [63:0] picked [$]);
    picked.delete();
    foreach (entries[i])
      if (int'(entries[i][63:60]) == kind && int'(entries[i][43:34]) == cq) picked.push_back(entries[i]);
  endfunction

  // +host_plant makes the first expected entry of every comparison a wrong kind
  function automatic void trace_compare(input string what, input logic [63:0] seen [$], input logic [63:0] expected [$],
                                        input logic [63:0] mask);
    int reported = 0;
    if (host_plant && expected.size() > 0) expected[0] ^= 64'h1 << 60;
    if (seen.size() != expected.size())
      fail($sformatf("%s: %0d entries, expected %0d", what, seen.size(), expected.size()));
    for (int i = 0; i < seen.size() && i < expected.size(); i++)
      if (((seen[i] ^ expected[i]) & mask) != 0) begin
        if (reported < 8) fail($sformatf("%s: entry %0d is %016h, expected %016h", what, i, seen[i], expected[i]));
        reported++;
      end
    $display("INFO %s: %0d entries, %0d expected, %0d differ", what, seen.size(), expected.size(), reported);
  endfunction

  // clear, settings and run in two commands
  task automatic trace_start(input logic [31:0] select, input logic [31:0] trigger, input logic [31:0] post,
                             input logic [31:0] modes);
    int status;
    host_write_block(HOST_TRACE_CONTROL, '{32'h0, select, trigger, post}, status);
    if (status != 0) fail($sformatf("trace settings answered status %0d", status));
    host_write_ok(HOST_TRACE_CONTROL, 32'h11 | modes, "TRACE_CONTROL start");
  endtask

  // the captured entries, oldest first, after an optional stop
  task automatic trace_collect(input bit stop, output logic [63:0] entries [$], output logic [31:0] status_word);
    logic [31:0] words [$];
    int pointer, count, start, status;
    if (stop) host_write_ok(HOST_TRACE_CONTROL, 0, "TRACE_CONTROL stop");
    host_read(HOST_TRACE_STATUS, status_word, status);
    pointer = int'(status_word[13:0]);
    count = int'(status_word[27:14]);
    start = (pointer - count) & 16'h3fff;
    entries.delete();
    for (int read = 0; read < count; read += 255) begin
      int n = count - read < 255 ? count - read : 255;
      host_trace((start + read) & 16'h3fff, n, words);
      if (words.size() != 5 * n) begin
        fail($sformatf("trace read of %0d entries at %0d returned %0d words", n, (start + read) & 16'h3fff,
                       words.size()));
        return;
      end
      for (int i = 0; i < n; i++) begin
        logic [15:0] tail;
        tail = 16'(words[5 * i + 4]);
        if (tail != 16'((start + read + i) & 16'h3fff))
          fail($sformatf("trace entry at pointer %0d read with word 4 %04h", (start + read + i) & 16'h3fff, tail));
        entries.push_back({16'(words[5 * i + 3]), 16'(words[5 * i + 2]), 16'(words[5 * i + 1]), 16'(words[5 * i])});
      end
    end
  endtask

  function automatic void trace_expect_status(input string what, input logic [31:0] value, input int entries,
                                              input bit stopped, input bit triggered);
    if (int'(value[27:14]) != entries || value[28] || value[30] != stopped || value[29] != triggered || value[31])
      fail($sformatf("%s: TRACE_STATUS %08h, expected %0d entries, stopped %0d, triggered %0d, not running or wrapped",
                     what, value, entries, stopped, triggered));
  endfunction

  function automatic int trace_lines(input int cq);
    return reference.current[cq].lines.size();
  endfunction

  // Every capture kind alone in its own run: operations, arms, flushes, event requests,
  // event writes, releases, completions of one queue and the memory restart.
  task automatic scenario_host_trace_kinds();
    int cqs [$] = '{50, 306, 562, 818};
    int arm_order [$] = '{818, 50, 562, 306};
    logic [63:0] entries [$];
    logic [63:0] expected [$];
    logic [63:0] picked [$];
    logic [31:0] value;
    int first [int];
    int status;

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 6});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 8, i % 2, 4, 0, 1});
    send_mixed(cqs, 200);
    host_step(HOST_DO_DRAIN, '{3000});

    // operations: doorbells carry the staged ring fields, the configure and disable their own
    begin
      cqe_tb_ring ring;
      trace_start(32'h20, 0, 0, 0);
      expected.delete();
      foreach (cqs[i]) begin
        int consumer = reference.current[cqs[i]].producer - i;
        host_step(HOST_DO_DOORBELL, '{cqs[i], consumer, 0});
        ring = reference.current[818];
        expected.push_back(trace_operation(cqs[i], 0, ring.layout, ring.base, consumer));
      end
      host_step(HOST_DO_CONFIGURE_CQ, '{100, 5, 1, 4, 0, 0});
      ring = reference.current[100];
      expected.push_back(trace_operation(100, 1, 1, ring.base, 5));
      host_step(HOST_DO_DISABLE, '{100});
      expected.push_back(trace_operation(100, 2, 1, ring.base, 5));
      host_step(HOST_DO_DOORBELL, '{306, reference.current[306].producer, 0});
      expected.push_back(trace_operation(306, 0, 1, ring.base, reference.current[306].producer));
      #2_000_000;
      trace_collect(1, entries, value);
      trace_expect_status("operations", value, expected.size(), 0, 0);
      trace_compare("operations", entries, expected, TRACE_FIELDS);
    end

    // arms, in the order written
    trace_start(32'h40, 0, 0, 0);
    expected.delete();
    foreach (arm_order[i]) begin
      host_step(HOST_DO_DOORBELL, '{arm_order[i], reference.current[arm_order[i]].producer, 1});
      expected.push_back(trace_arm(arm_order[i]));
    end
    #2_000_000;
    trace_collect(1, entries, value);
    trace_compare("arms", entries, expected, TRACE_FIELDS);

    // flushes, in run order for each queue
    foreach (cqs[i]) first[cqs[i]] = trace_lines(cqs[i]);
    trace_start(32'h4, 0, 0, 0);
    send_mixed(cqs, 300);
    host_step(HOST_DO_DRAIN, '{3000});
    trace_collect(1, entries, value);
    begin
      int total = 0;
      foreach (cqs[i]) begin
        trace_of_queue(entries, 2, cqs[i], picked);
        trace_flushes(reference.current[cqs[i]], first[cqs[i]], expected);
        total += expected.size();
        trace_compare($sformatf("flushes of cq %0d", cqs[i]), picked, expected, TRACE_FLUSH_FIELDS);
      end
      if (entries.size() != total) fail($sformatf("flushes: %0d entries, %0d runs closed", entries.size(), total));
    end

    // event requests, in order for each queue
    foreach (cqs[i]) first[cqs[i]] = reference.current[cqs[i]].due.size();
    trace_start(32'h8, 0, 0, 0);
    send_mixed(cqs, 300);
    host_step(HOST_DO_DRAIN, '{3000});
    trace_collect(1, entries, value);
    begin
      int total = 0;
      foreach (cqs[i]) begin
        trace_of_queue(entries, 3, cqs[i], picked);
        trace_requests(reference.current[cqs[i]], first[cqs[i]], expected);
        total += expected.size();
        trace_compare($sformatf("event requests of cq %0d", cqs[i]), picked, expected, TRACE_REQUEST_FIELDS);
      end
      if (entries.size() != total) fail($sformatf("event requests: %0d entries, %0d expected", entries.size(), total));
    end

    // event writes at consecutive EQ entries, each with the CQ and kind that memory holds
    begin
      int position = 0;
      int written [int];
      int base = reference.eq_base[0];
      int log2_size = reference.eq_log2_size[0];
      foreach (reference.rings[r]) if (reference.rings[r].eq == 0) position += reference.rings[r].events.size();
      foreach (cqs[i]) first[cqs[i]] = reference.current[cqs[i]].events.size();
      trace_start(32'h10, 0, 0, 0);
      for (int round = 0; round < 3; round++) begin
        foreach (cqs[i]) host_step(HOST_DO_DOORBELL, '{cqs[i], reference.current[cqs[i]].producer, 1});
        send_mixed(cqs, 60);
        host_step(HOST_DO_DRAIN, '{3000});
      end
      trace_collect(1, entries, value);
      expected.delete();
      foreach (entries[i]) begin
        int e = position + i;
        int line = base + ((e / 4) & ((1 << log2_size) - 1));
        logic [511:0] image;
        event_entry_t stored;
        image = host_line(line);
        stored = image[128 * (e % 4) +: 128];
        expected.push_back({4'd4, 16'd0, stored.cq, stored.kind, !1'((e >> (log2_size + 2)) & 1), 2'(e % 4), 6'd0,
                            21'(line)});
        written[int'(entries[i][43:34])]++;
      end
      trace_compare("event writes", entries, expected, TRACE_FIELDS);
      foreach (cqs[i]) begin
        int events = reference.current[cqs[i]].events.size() - first[cqs[i]];
        if (!written.exists(cqs[i])) written[cqs[i]] = 0;
        if (written[cqs[i]] != events || events == 0)
          fail($sformatf("event writes of cq %0d: %0d entries, %0d events", cqs[i], written[cqs[i]], events));
      end
    end

    // releases, one buffer for each run of each slice
    foreach (cqs[i]) first[cqs[i]] = trace_lines(cqs[i]);
    trace_start(32'h100, 0, 0, 0);
    send_mixed(cqs, 300);
    host_step(HOST_DO_DRAIN, '{3000});
    trace_collect(1, entries, value);
    foreach (cqs[i]) begin
      int released = 0;
      trace_flushes(reference.current[cqs[i]], first[cqs[i]], expected);
      foreach (entries[e]) begin
        if (entries[e][63:60] != 4'd8 || entries[e][43:4] != 0) fail($sformatf("release entry %016h", entries[e]));
        released += int'(entries[e][i]);
      end
      if (released != expected.size() + (host_plant ? 1 : 0))
        fail($sformatf("slice %0d: %0d buffers released, %0d runs closed", i, released, expected.size()));
    end

    // completions of one queue
    begin
      int from = records_sent;
      trace_start(32'h2 | 32'h8000 | (32'd306 << 16), 0, 0, 0);
      send_mixed(cqs, 300);
      host_step(HOST_DO_DRAIN, '{3000});
      trace_collect(1, entries, value);
      expected.delete();
      for (int k = from; k < records_sent; k++) begin
        record_t r = stimulus.record_at(k);
        if (r.cq == 10'd306) expected.push_back(trace_completion(r));
      end
      trace_compare("completions of cq 306", entries, expected, TRACE_FIELDS);
    end

    // one memory restart for one memory reset
    trace_start(32'h200, 0, 0, 0);
    host_write_ok(REG_CONTROL, 32'h2, "CONTROL memory reset");
    #2_000_000;
    host_write_ok(REG_CONTROL, 0, "CONTROL memory reset end");
    host_wait_status(32'h1f, 600);
    trace_collect(1, entries, value);
    trace_compare("memory restart", entries, '{{4'd9, 60'd0}}, TRACE_FIELDS);
    host_read(HOST_TRACE_LOST, value, status);
    if (value != 0) fail($sformatf("TRACE_LOST %0d with one kind selected", value));
  endtask

  // The three stop and start modes and the trigger of each kind that traffic makes,
  // with and without the queue match.
  task automatic scenario_host_trace_triggers();
    int cqs [$] = '{50, 306, 562, 818};
    logic [63:0] entries [$];
    logic [63:0] expected [$];
    logic [31:0] value, start_status;
    int status, from;

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 6});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 11, i % 2, 4, 0, 0});
    send_mixed(cqs, 100);
    host_step(HOST_DO_DRAIN, '{3000});

    // start and stop on an arm of one queue: the only entry is that arm
    host_read(HOST_TRACE_STATUS, start_status, status);
    trace_start(32'h3fe, 32'h6 | 32'h10 | (32'd562 << 16), 0, 32'h6);
    foreach (cqs[i]) host_step(HOST_DO_DOORBELL, '{cqs[i], reference.current[cqs[i]].producer, 1});
    #2_000_000;
    trace_collect(0, entries, value);
    trace_expect_status("arm trigger", value, 1, 1, 1);
    trace_compare("arm trigger", entries, '{trace_arm(562)}, TRACE_FIELDS);
    host_expect(HOST_TRACE_TRIGGER_PTR, 32'(start_status[13:0]), "TRACE_TRIGGER_POINTER after the arm trigger");

    // a kind left out of the select never triggers
    trace_start(32'h3fe & ~32'h40, 32'h6, 0, 32'h6);
    foreach (cqs[i]) host_step(HOST_DO_DOORBELL, '{cqs[i], reference.current[cqs[i]].producer, 1});
    #2_000_000;
    trace_collect(1, entries, value);
    trace_expect_status("arm trigger left out of the select", value, 0, 0, 0);

    // start on any completion, stop nine entries after it
    host_read(HOST_TRACE_STATUS, start_status, status);
    trace_start(32'h2, 32'h1, 9, 32'h6);
    from = records_sent;
    send_mixed(cqs, 40);
    host_step(HOST_DO_DRAIN, '{3000});
    trace_collect(0, entries, value);
    trace_expect_status("completion trigger", value, 10, 1, 1);
    expected.delete();
    for (int k = from; k < from + 10; k++) expected.push_back(trace_completion(stimulus.record_at(k)));
    trace_compare("completion trigger with nine after", entries, expected, TRACE_FIELDS);
    host_expect(HOST_TRACE_TRIGGER_PTR, 32'(start_status[13:0]), "TRACE_TRIGGER_POINTER after the completion trigger");

    // entries ahead of the trigger, a doorbell of one queue, three after it
    trace_start(32'h22, 32'h5 | 32'h10 | (32'd818 << 16), 3, 32'h4);
    from = records_sent;
    send_run(50, 5, random_key());
    send_run(562, 4, random_key());
    host_wait_taken();
    host_read(HOST_TRACE_STATUS, start_status, status);
    host_step(HOST_DO_DOORBELL, '{818, reference.current[818].producer, 0});
    #2_000_000;
    send_run(306, 6, random_key());
    host_step(HOST_DO_DRAIN, '{3000});
    trace_collect(0, entries, value);
    trace_expect_status("operation trigger", value, 13, 1, 1);
    expected.delete();
    for (int k = from; k < from + 9; k++) expected.push_back(trace_completion(stimulus.record_at(k)));
    begin
      cqe_tb_ring ring = reference.current[818];
      expected.push_back(trace_operation(818, 0, 1, ring.base, ring.producer));
    end
    for (int k = from + 9; k < from + 12; k++) expected.push_back(trace_completion(stimulus.record_at(k)));
    trace_compare("operation trigger with three after", entries, expected, TRACE_FIELDS);
    host_expect(HOST_TRACE_TRIGGER_PTR, 32'(start_status[13:0]), "TRACE_TRIGGER_POINTER after the operation trigger");

    // Start and stop on the first flush, event request and event write of one queue, with
    // only kinds of lower priority selected besides, so that the trigger kind is never lost.
    // The traffic goes to the queue of the trigger and to one of another slice.
    for (int step = 0; step < 3; step++) begin
      int kind = 2 + step;
      int cq = cqs[step + 1];
      int first_line = trace_lines(cq);
      int first_due = reference.current[cq].due.size();
      logic [31:0] select [3] = '{32'h106, 32'h10e, 32'h11e};
      int other [3] = '{50, 818, 50};
      cqe_tb_ring ring = reference.current[cq];
      trace_start(select[step], 32'(kind) | 32'h10 | (32'(cq) << 16), 0, 32'h6);
      foreach (cqs[i]) host_step(HOST_DO_DOORBELL, '{cqs[i], reference.current[cqs[i]].producer, 1});
      send_mixed('{cq, other[step]}, 60);
      host_step(HOST_DO_DRAIN, '{3000});
      trace_collect(0, entries, value);
      trace_expect_status($sformatf("trigger of kind %0d", kind), value, 1, 1, 1);
      if (kind == 2) begin
        trace_flushes(ring, first_line, expected);
        trace_compare("flush trigger", entries, '{expected[0]}, TRACE_FLUSH_FIELDS);
      end else if (kind == 3) begin
        trace_requests(ring, first_due, expected);
        trace_compare("event request trigger", entries, '{expected[0]}, TRACE_REQUEST_FIELDS);
      end else begin
        if (entries.size() != 1 || entries[0][63:60] != 4'd4 || int'(entries[0][43:34]) != cq)
          fail($sformatf("event write trigger on cq %0d caught %p", cq, entries));
      end
    end

    // stop when full, which never wraps
    host_read(HOST_TRACE_STATUS, start_status, status);
    trace_start(32'h2, 0, 0, 32'h8);
    from = records_sent;
    for (int run = 0; run < 1040; run++) send_run(cqs[run % cqs.size()], 8, random_key());
    host_step(HOST_DO_DRAIN, '{6000});
    trace_collect(0, entries, value);
    trace_expect_status("stop when full", value, 8192, 1, 0);
    if (((int'(value[13:0]) - int'(start_status[13:0])) & 16'h3fff) != 8192)
      fail($sformatf("pointer moved from %0d to %0d when full", start_status[13:0], value[13:0]));
    expected.delete();
    for (int k = from; k < from + 8192; k++) expected.push_back(trace_completion(stimulus.record_at(k)));
    trace_compare("stop when full", entries, expected, TRACE_FIELDS);
  endtask

  // Completions and flushes of one queue among traffic to four: each cycle writes the flush
  // and counts a completion of the same cycle in TRACE_LOST, and the other queues count nothing.
  task automatic scenario_host_trace_lost();
    int cqs [$] = '{50, 306, 562, 818};
    logic [63:0] entries [$];
    logic [63:0] expected [$];
    logic [63:0] picked [$];
    logic [31:0] value, lost;
    int status, from, line_from, completions, matched;

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 6});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 11, i % 2, 64, 0, 0});

    for (int pass = 0; pass < 2; pass++) begin
      bit filter = pass == 0;
      int flushes = 0;
      int first [int];
      foreach (cqs[i]) first[cqs[i]] = trace_lines(cqs[i]);
      trace_start(32'h6 | (filter ? 32'h8000 | (32'd50 << 16) : 0), 0, 0, 0);
      from = records_sent;
      for (int k = 0; k < 600; k++) begin
        send_run(50, 1 + k % 2, random_key());
        send_run(cqs[1 + k % 3], 3, random_key());
      end
      host_step(HOST_DO_DRAIN, '{3000});
      trace_collect(1, entries, value);
      host_read(HOST_TRACE_LOST, lost, status);

      // every flush, in order for each queue
      foreach (cqs[i]) begin
        if (filter && cqs[i] != 50) continue;
        trace_of_queue(entries, 2, cqs[i], picked);
        trace_flushes(reference.current[cqs[i]], first[cqs[i]], expected);
        flushes += expected.size();
        trace_compare($sformatf("flushes of cq %0d, filter %0d", cqs[i], filter), picked, expected, TRACE_FLUSH_FIELDS);
      end

      // completion entries in stimulus order, the lost ones left out
      picked.delete();
      foreach (entries[i]) if (entries[i][63:60] == 4'd1) picked.push_back(entries[i]);
      completions = 0;
      matched = 0;
      for (int k = from; k < records_sent; k++) begin
        record_t r = stimulus.record_at(k);
        if (filter && r.cq != 10'd50) continue;
        completions++;
        if (matched < picked.size() && ((picked[matched] ^ trace_completion(r)) & TRACE_FIELDS) == 0) matched++;
      end
      if (matched != picked.size())
        fail($sformatf("filter %0d: completion entry %0d, %016h, is not in stimulus order", filter, matched,
                       picked[matched]));
      foreach (entries[i])
        if (filter && int'(entries[i][43:34]) != 50) fail($sformatf("entry %016h passed the queue filter", entries[i]));
      $display("INFO filter %0d: %0d entries, %0d flushes, %0d of %0d completions, TRACE_LOST %0d", filter,
               entries.size(), flushes, picked.size(), completions, lost);
      if (int'(lost) + picked.size() != completions + (host_plant ? 1 : 0))
        fail($sformatf("filter %0d: %0d completion entries and %0d lost for %0d completions", filter, picked.size(),
                       lost, completions));
      if (lost == 0) fail($sformatf("filter %0d: no entry lost, the case is not reached", filter));
    end
    host_write_ok(HOST_TRACE_CONTROL, 32'h10, "TRACE_CONTROL clear");
    host_expect(HOST_TRACE_LOST, 0, "TRACE_LOST after a clear");
  endtask

  // Reads of the oldest entries while completions overwrite them. An entry whose pointer
  // lies within 8,192 of the pointer read from TRACE_STATUS after the response is the entry
  // of that pointer, and any other one is that entry or the one 8,192 later.
  task automatic scenario_host_trace_wrap_read();
    int cqs [$] = '{50, 51, 306, 562, 818};
    logic [31:0] value, words [$];
    int status, from, origin, last, base_pointer;
    longint absolute;
    int intact = 0, kept = 0, newer = 0, flagged = 0, reads = 0;
    int flagged_single = 0, flagged_double = 0;

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 6});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 11, i % 2, 64, 0, 0});
    send_mixed(cqs, 100);
    host_step(HOST_DO_DRAIN, '{3000});

    host_read(HOST_TRACE_STATUS, value, status);
    origin = int'(value[13:0]);
    last = origin;
    absolute = 0;
    trace_start(32'h2, 0, 0, 0);
    from = records_sent;
    for (int run = 0; run < 3700; run++) send_run(cqs[run % cqs.size()], 8, random_key());

    // wait for the first wrap, then read at several distances behind the pointer
    forever begin
      host_read(HOST_TRACE_STATUS, value, status);
      absolute += longint'((int'(value[13:0]) - last) & 16'h3fff);
      last = int'(value[13:0]);
      if (absolute > 9000) break;
      #5_000_000;
    end
    // The command is decoded about a microsecond after the status read, so the read starts
    // at least 300 entries inside the 8,192 to keep D within 8,192.
    for (int offset = 300; offset <= 2700 && stimulus.records_sent < longint'(records_sent) - 2000; offset += 300) begin
      int start = (last - 8192 + offset) & 16'h3fff;
      longint start_absolute = absolute - 8192 + offset;
      host_trace(start, 255, words);
      host_read(HOST_TRACE_STATUS, value, status);
      absolute += longint'((int'(value[13:0]) - last) & 16'h3fff);
      last = int'(value[13:0]);
      reads++;
      if (words.size() != 5 * 255) begin
        fail($sformatf("wrap read at %0d returned %0d words", start, words.size()));
        continue;
      end
      for (int i = 0; i < 255; i++) begin
        logic [63:0] entry;
        logic [15:0] tail;
        longint p = start_absolute + i;
        bit exact;
        entry = {16'(words[5 * i + 3]), 16'(words[5 * i + 2]), 16'(words[5 * i + 1]), 16'(words[5 * i])};
        tail = 16'(words[5 * i + 4]);
        exact = absolute - p <= 8192;
        if (tail[13:0] != 14'(longint'(origin) + p))
          fail($sformatf("wrap read entry %0d carries pointer %0d", p, tail[13:0]));
        if (tail[15:14] != 0) flagged++;
        if (!exact && tail[14]) flagged_single++;
        if (!exact && tail[15]) flagged_double++;
        if (((entry ^ trace_completion(stimulus.record_at(from + p + (host_plant ? 1 : 0)))) & TRACE_FIELDS) == 0) begin
          if (exact) intact++;
          else kept++;
        end else if (exact) begin
          fail($sformatf("entry %0d, %0d behind the pointer %0d after the read, is %016h, not record %0d", p,
                         absolute - p, last, entry, from + p));
        end else if (tail[15:14] == 0 &&
                     ((entry ^ trace_completion(stimulus.record_at(from + p + 8192))) & TRACE_FIELDS) == 0) begin
          newer++;
        end else if (tail[15:14] == 0) begin
          fail($sformatf("entry %0d is %016h, neither record %0d nor %0d", p, entry, from + p, from + p + 8192));
        end
      end
    end
    $display("INFO %0d wrap reads: %0d entries within 8,192 of the pointer, %0d older ones unchanged, %0d overwritten, %0d flagged",
             reads, intact, kept, newer, flagged);
    if (intact == 0 || newer == 0) fail("the reads did not meet both intact and overwritten entries");

    // A read that meets the write of its index returns an undefined word, whose flags are
    // counted. Only an entry more than 8,192 behind the pointer can meet its write.
    ecc_single_expected += flagged_single;
    ecc_double_expected += flagged_double;
    host_write_ok(HOST_TRACE_CONTROL, 0, "TRACE_CONTROL stop");
    host_step(HOST_DO_DRAIN, '{6000});
  endtask

  // Time marks once every 65,536 cycles (1.31 ms) with consecutive counts, and a trigger on
  // them. A mark can fall between a TRACE_TIME read and the write that follows it, so the
  // first and last counts may each be one later.
  task automatic scenario_host_trace_time();
    logic [63:0] entries [$];
    logic [31:0] value, time_before, time_after;
    int status;

    host_read(HOST_TRACE_TIME, time_before, status);
    trace_start(32'h1, 0, 0, 0);
    #1_400_000_000;
    host_read(HOST_TRACE_TIME, time_after, status);
    trace_collect(1, entries, value);
    if (entries.size() == 0) fail("no time mark in 1.4 ms");
    foreach (entries[i])
      if (entries[i] != {4'd0, 16'd0, 12'd0, entries[0][31:0] + 32'(i)} || (host_plant && i == 0))
        fail($sformatf("time mark %0d is %016h after %016h", i, entries[i], entries[0]));
    if (entries.size() > 0 &&
        (entries[0][31:0] < time_before + 1 || entries[0][31:0] > time_before + 2 ||
         entries[entries.size() - 1][31:0] < time_after || entries[entries.size() - 1][31:0] > time_after + 1))
      fail($sformatf("time marks %0d to %0d between TRACE_TIME reads of %0d and %0d", entries[0][31:0],
                     entries[entries.size() - 1][31:0], time_before, time_after));
    $display("INFO %0d time marks from %0d, TRACE_TIME %0d and %0d", entries.size(),
             entries.size() > 0 ? entries[0][31:0] : 0, time_before, time_after);

    // start and stop on a time mark with every kind selected
    host_read(HOST_TRACE_TIME, time_before, status);
    trace_start(32'h3ff, 32'h0, 0, 32'h6);
    #1_400_000_000;
    trace_collect(0, entries, value);
    trace_expect_status("time trigger", value, 1, 1, 1);
    if (entries.size() != 1 || entries[0][63:32] != 0 || entries[0][31:0] < time_before + 1 ||
        entries[0][31:0] > time_before + 2)
      fail($sformatf("time trigger after count %0d caught %p", time_before, entries));
  endtask

  function automatic logic [63:0] trace_consumer_error(input int cq);
    return {4'd7, 16'd0, 10'(cq), 34'd0};
  endfunction

  function automatic logic [63:0] trace_release(input int slice);
    return {4'd8, 16'd0, 40'd0, 4'(1 << slice)};
  endfunction

  // A gap error on one queue: its first full entry reads wqe counter 2 instead of 0, as in
  // consumer_corruption. Returns once CONSUMER_ERRORS has stopped rising for 20 us.
  task automatic trace_consumer_gap(input int cq, inout int errors);
    logic [31:0] value;
    int first = errors;
    int quiet = 0;
    plant_read_corruption(reference.current[cq].base * 8, 1, 32'h0020_0000);
    send(cq, random_key());
    send_run(cq, 7, random_key());
    for (int waited = 0; quiet < 4; waited += 5) begin
      #5_000_000;
      reg_read(REG_CONSUMER_ERRORS, value);
      if (int'(value[15:0]) == errors && errors != first) quiet++;
      else quiet = 0;
      errors = int'(value[15:0]);
      if (waited > 500) begin
        fail($sformatf("cq %0d: consumer errors went from %0d to %0d in 500 us", cq, first, errors));
        break;
      end
    end
  endtask

  // The kinds that need the consumer or a reset, each captured and each as the trigger: a
  // release and a memory restart behind the completions written before them, and the
  // consumer errors of two queues, the second queue's first error as the trigger.
  task automatic scenario_host_trace_consumer();
    int clean [$] = '{330, 600, 900};
    int broken [$] = '{70, 850, 520};
    logic [63:0] entries [$];
    logic [63:0] expected [$];
    logic [31:0] value, start_status;
    int status, from, errors, first_errors;

    consumer_start();
    reg_write(REG_CONSUMER_BACKOFF, 0);
    configure_eq(0, 4);
    foreach (clean[i]) configure_cq(clean[i], 7, i % 2, 8);
    foreach (broken[i]) configure_cq(broken[i], 7, i % 2, 8);
    wait_drain();

    // release of slice 1 after the eight completions of its run, eight completions of
    // slice 2 after it
    host_read(HOST_TRACE_STATUS, start_status, status);
    trace_start(32'h102, 32'h8, 8, 32'h4);
    from = records_sent;
    send_run(330, 8, random_key());
    wait_drain();
    send_run(600, 8, random_key());
    wait_drain();
    trace_collect(0, entries, value);
    trace_expect_status("release trigger", value, 17, 1, 1);
    expected.delete();
    for (int k = from; k < from + 8; k++) expected.push_back(trace_completion(stimulus.record_at(k)));
    expected.push_back(trace_release(1));
    for (int k = from + 8; k < from + 16; k++) expected.push_back(trace_completion(stimulus.record_at(k)));
    trace_compare("release trigger with eight after", entries, expected, TRACE_FIELDS);
    host_expect(HOST_TRACE_TRIGGER_PTR, 32'((start_status[13:0] + 14'd8)), "TRACE_TRIGGER_POINTER after the release trigger");

    // memory restart after a read-back run of slice 3, and nothing else with every kind
    // selected but the time mark
    send_run(900, 8, random_key());
    wait_drain();
    consumer_wait(queue_total(clean));
    host_read(HOST_TRACE_STATUS, start_status, status);
    trace_start(32'h202, 32'h9, 0, 32'h4);
    from = records_sent;
    send_run(900, 8, random_key());
    wait_drain();
    consumer_wait(queue_total(clean));
    host_write_ok(REG_CONTROL, 32'h2, "CONTROL memory reset");
    #2_000_000;
    host_write_ok(REG_CONTROL, 0, "CONTROL memory reset end");
    host_wait_status(32'h1f, 600);
    trace_collect(0, entries, value);
    trace_expect_status("memory restart trigger", value, 9, 1, 1);
    expected.delete();
    for (int k = from; k < from + 8; k++) expected.push_back(trace_completion(stimulus.record_at(k)));
    expected.push_back({4'd9, 60'd0});
    trace_compare("memory restart trigger", entries, expected, TRACE_FIELDS);
    host_expect(HOST_TRACE_TRIGGER_PTR, 32'((start_status[13:0] + 14'd8)),
                "TRACE_TRIGGER_POINTER after the memory restart trigger");
    trace_start(32'h3fe, 32'h9, 0, 32'h6);
    host_write_ok(REG_CONTROL, 32'h2, "CONTROL memory reset");
    #2_000_000;
    host_write_ok(REG_CONTROL, 0, "CONTROL memory reset end");
    host_wait_status(32'h1f, 600);
    trace_collect(0, entries, value);
    trace_expect_status("memory restart trigger, all kinds", value, 1, 1, 1);
    trace_compare("memory restart trigger, all kinds", entries, '{{4'd9, 60'd0}}, TRACE_FIELDS);

    // every error of the first queue, then the first error of the second as the trigger
    reg_read(REG_CONSUMER_ERRORS, value);
    errors = int'(value[15:0]);
    host_read(HOST_TRACE_STATUS, start_status, status);
    trace_start(32'h80, 32'h7 | 32'h10 | (32'd850 << 16), 0, 32'h4);
    first_errors = errors;
    trace_consumer_gap(70, errors);
    first_errors = errors - first_errors;
    trace_consumer_gap(850, errors);
    trace_collect(0, entries, value);
    $display("INFO consumer errors: %0d on cq 70, %0d on cq 850", first_errors, errors - first_errors);
    trace_expect_status("consumer error trigger", value, first_errors + 1, 1, 1);
    expected.delete();
    repeat (first_errors) expected.push_back(trace_consumer_error(70));
    expected.push_back(trace_consumer_error(850));
    trace_compare("consumer errors and trigger", entries, expected, TRACE_FIELDS);
    host_expect(HOST_TRACE_TRIGGER_PTR, 32'((start_status[13:0] + 14'(first_errors))),
                "TRACE_TRIGGER_POINTER after the consumer error trigger");
    host_expect(HOST_TRACE_LOST, 0, "TRACE_LOST with consumer errors alone");

    // a consumer error as the trigger of any queue among every other kind but the time mark
    trace_start(32'h3fe, 32'h7, 0, 32'h6);
    from = errors;
    trace_consumer_gap(520, errors);
    trace_collect(0, entries, value);
    trace_expect_status("consumer error trigger, all kinds", value, 1, 1, 1);
    trace_compare("consumer error trigger, all kinds", entries, '{trace_consumer_error(520)}, TRACE_FIELDS);
    consumer_check_queues(clean, 1);
    consumer_summary();
  endtask

  // records sent from first on that carry queue cq, as indices into the stimulus
  function automatic void trace_records_of_queue(input int first, input int cq, output int indices [$]);
    indices.delete();
    for (int k = first; k < records_sent; k++) begin
      record_t r = stimulus.record_at(k);
      if (int'(r.cq) == cq) indices.push_back(k);
    end
  endfunction

  // A completion trigger on one queue, with completions and flushes selected. Each attempt
  // starts on an idle engine and closes a run of eight on another slice a few records ahead
  // of the first completion of the trigger queue, so that the flush and that completion can
  // meet in one cycle. The trigger entry must then be a later completion of the queue, every
  // earlier one is counted in TRACE_LOST, and no entry ahead of the trigger is one of them.
  // +break=trace_trigger_unfiltered lets a trigger-kind handshake trigger although it loses
  // the priority, +break=trace_lost_wraps makes TRACE_LOST wrap at the top instead of holding,
  // and +break=trace_bridge_writes_blocked stops the bank writes while the bridge domain is in
  // reset. Each reproduces a design fault that one of the three scenarios below must catch.
`ifndef GATE_NETLIST
  bit          break_lost_wrap;
  logic [31:0] break_lost_value;
  bit          break_lost_due;

  always @(posedge dut.clk_engine)
    if (break_lost_wrap && dut.trace.capture.lost_step != '0
        && dut.trace.capture.lost > 32'hffff_ffff - 32'(dut.trace.capture.lost_step)) begin
      break_lost_value = dut.trace.capture.lost + 32'(dut.trace.capture.lost_step);
      break_lost_due = 1;
    end

  // the counter has saturated at the edge, so the wrapped value replaces it half a cycle later
  always @(negedge dut.clk_engine)
    if (break_lost_due) begin
      dut.trace.capture.lost = break_lost_value;
      break_lost_due = 0;
    end

  bit break_bank_writes;

  always @(dut.rst_bridge_n)
    if (break_bank_writes) begin
      if (!dut.rst_bridge_n) begin
        force dut.trace.g_bank[0].memory.write_enable = 1'b0;
        force dut.trace.g_bank[1].memory.write_enable = 1'b0;
        force dut.trace.g_bank[2].memory.write_enable = 1'b0;
        force dut.trace.g_bank[3].memory.write_enable = 1'b0;
        break_applied("bridge reset");
      end else begin
        release dut.trace.g_bank[0].memory.write_enable;
        release dut.trace.g_bank[1].memory.write_enable;
        release dut.trace.g_bank[2].memory.write_enable;
        release dut.trace.g_bank[3].memory.write_enable;
      end
    end
`endif

  task automatic scenario_host_trace_trigger_lost();
    int cqs [$] = '{50, 306, 562, 818};
    int queue = 562;
    logic [63:0] entries [$];
    logic [31:0] value, start_status, lost, trigger_pointer;
    int indices [$];
    int status, from, hits = 0, attempts = 0;

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 6});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 11, i % 2, 64, 0, 0});
    send_mixed(cqs, 100);
    host_step(HOST_DO_DRAIN, '{3000});
`ifndef GATE_NETLIST
    if (break_check == "trace_trigger_unfiltered") begin
      force dut.trace.capture.trigger_hit = |(dut.trace.capture.candidate & dut.trace.capture.trigger_match);
      break_applied("trace trigger");
    end
`endif

    for (int round = 0; round < 2; round++)
      for (int ahead = 0; ahead < 8; ahead++) begin
        int trigger_record = -1, skipped = -1, completions_written = 0;
        attempts++;
        host_read(HOST_TRACE_STATUS, start_status, status);
        trace_start(32'h6, 32'h1 | 32'h10 | (32'(queue) << 16), 0, 32'h4);
        from = records_sent;
        send_run(50, 8, random_key());
        send_run(306, ahead, random_key());
        for (int k = 0; k < 6; k++) begin
          send(queue, random_key());
          send_run(818, 2, random_key());
        end
        host_step(HOST_DO_DRAIN, '{3000});
        trace_collect(0, entries, value);
        host_read(HOST_TRACE_LOST, lost, status);
        host_read(HOST_TRACE_TRIGGER_PTR, trigger_pointer, status);

        trace_records_of_queue(from, queue, indices);
        if (entries.size() > 0)
          foreach (indices[i])
            if (((entries[entries.size() - 1] ^ trace_completion(stimulus.record_at(indices[i]))) & TRACE_FIELDS) == 0) begin
              trigger_record = indices[i];
              skipped = i;
              break;
            end
        if (trigger_record < 0 || (host_plant && round == 0 && ahead == 0)) begin
          fail($sformatf("attempt %0d: the last of %0d entries is %016h, no completion of cq %0d", attempts,
                         entries.size(), entries.size() > 0 ? entries[entries.size() - 1] : 64'h0, queue));
          continue;
        end
        trace_expect_status($sformatf("attempt %0d", attempts), value, entries.size(), 1, 1);
        if (trigger_pointer[13:0] != 14'(value[13:0] - 14'd1))
          fail($sformatf("attempt %0d: TRACE_TRIGGER_POINTER %0d, the trigger entry has pointer %0d", attempts,
                         trigger_pointer[13:0], 14'(value[13:0] - 14'd1)));
        foreach (entries[i]) begin
          if (entries[i][63:60] == 4'd1) completions_written++;
          if (i + 1 < entries.size() && entries[i][63:60] == 4'd1 && int'(entries[i][43:34]) == queue)
            fail($sformatf("attempt %0d: entry %0d, %016h, is a completion of cq %0d ahead of the trigger", attempts,
                           i, entries[i], queue));
        end

        // Only completions lose here, so every completion taken up to the trigger is either
        // an entry or counted once.
        if (int'(lost) != trigger_record - from + 1 - completions_written)
          fail($sformatf("attempt %0d: TRACE_LOST %0d, expected %0d (%0d completions to the trigger, %0d written)",
                         attempts, lost, trigger_record - from + 1 - completions_written, trigger_record - from + 1,
                         completions_written));
        if (skipped > 0) hits++;
        $display("INFO attempt %0d, %0d records ahead: trigger on completion %0d of cq %0d, %0d entries, TRACE_LOST %0d",
                 attempts, ahead, skipped + 1, queue, entries.size(), lost);
      end
    $display("INFO %0d of %0d attempts lost the first completion of cq %0d to a flush", hits, attempts, queue);
    if (hits == 0) fail("no attempt lost the first completion of the trigger queue, the case is not reached");
  endtask

  // TRACE_LOST holds at 2^32 - 1. The counter is preloaded close to that value through the
  // hierarchy, because 2^32 losses take at least 86 s of engine time. The losses that follow
  // are counted from the trace itself: completions sent less completion entries.
  task automatic trace_loss_traffic(input int cqs [$], input int rounds, output int lost);
    logic [63:0] entries [$];
    logic [31:0] value;
    int from = records_sent;
    int written = 0;
    int status, first;
    host_read(HOST_TRACE_STATUS, value, status);
    first = int'(value[13:0]);
    for (int k = 0; k < rounds; k++) begin
      send_run(cqs[0], 1 + k % 2, random_key());
      send_run(cqs[1 + k % 3], 3, random_key());
    end
    host_step(HOST_DO_DRAIN, '{3000});
    trace_collect(1, entries, value);

    // entries of earlier runs since the clear come first
    for (int i = entries.size() - ((int'(value[13:0]) - first) & 16'h3fff); i < entries.size(); i++)
      if (i >= 0 && entries[i][63:60] == 4'd1) written++;
    lost = records_sent - from - written;
  endtask

  task automatic scenario_host_trace_lost_saturation();
    int cqs [$] = '{50, 306, 562, 818};
    localparam logic [31:0] PRELOAD = 32'hffff_ffff - 32'd40;
    logic [31:0] value;
    int status, lost, more;

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 6});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 11, i % 2, 64, 0, 0});

`ifdef GATE_NETLIST
    fail("the TRACE_LOST preload needs the RTL hierarchy");
`else
    // preload with capture stopped, so no loss is counted at the same edge
    host_write_ok(HOST_TRACE_CONTROL, 32'h10, "TRACE_CONTROL clear");
    @(posedge dut.clk_engine);
    dut.trace.capture.lost = PRELOAD;
    host_expect(HOST_TRACE_LOST, PRELOAD, "TRACE_LOST after the preload");
    if (break_check == "trace_lost_wraps") begin
      break_lost_wrap = 1;
      break_applied("TRACE_LOST preload");
    end

    // losses past the top, in a run started without a clear
    host_write_ok(HOST_TRACE_SELECT, 32'h6, "TRACE_SELECT");
    host_write_ok(HOST_TRACE_CONTROL, 32'h1, "TRACE_CONTROL run");
    trace_loss_traffic(cqs, 300, lost);
    $display("INFO %0d completions lost from %08h", lost, PRELOAD);
    if (lost < 41 + 8) fail($sformatf("only %0d losses after the preload, the top is not passed", lost));
    host_expect(HOST_TRACE_LOST, host_plant ? 32'(PRELOAD + 32'(lost)) : 32'hffff_ffff, "TRACE_LOST past the top");

    // more losses hold it there
    host_write_ok(HOST_TRACE_CONTROL, 32'h1, "TRACE_CONTROL run");
    trace_loss_traffic(cqs, 100, more);
    if (more == 0) fail("no loss in the second run, the hold is not reached");
    host_expect(HOST_TRACE_LOST, 32'hffff_ffff, "TRACE_LOST held at the top");

    // a clear returns it to 0 and it counts again from there
    host_write_ok(HOST_TRACE_CONTROL, 32'h10, "TRACE_CONTROL clear");
    host_expect(HOST_TRACE_LOST, 0, "TRACE_LOST after a clear at the top");
    host_write_ok(HOST_TRACE_CONTROL, 32'h1, "TRACE_CONTROL run");
    trace_loss_traffic(cqs, 100, more);
    $display("INFO %0d completions lost after the clear", more);
    if (more == 0) fail("no loss after the clear");
    host_expect(HOST_TRACE_LOST, 32'(more), "TRACE_LOST counted again after the clear");
`endif
  endtask

  // bridge pins and trace writes around a bridge reset, in bridge and engine cycles
  bit bridge_watch;
  int bridge_reset_edges;
  int bridge_reset_pin_errors;
  int bridge_since_release;
  int bridge_first_transfer;
  int trace_writes_in_bridge_reset;
`ifndef GATE_NETLIST
  always @(posedge dut.clk_bridge)
    if (bridge_watch) begin
      if (!dut.rst_bridge_n) begin
        bridge_reset_edges++;
        bridge_since_release = 0;
        if (usb_rd_n !== 1'b1 || usb_wr_n !== 1'b1 || usb_oe_n !== 1'b1 || usb_be !== 2'b00) begin
          bridge_reset_pin_errors++;
          if (bridge_reset_pin_errors <= 4)
            $display("FAIL %s: bridge in reset with rd_n %b, wr_n %b, oe_n %b, be %b", scenario, usb_rd_n, usb_wr_n,
                     usb_oe_n, usb_be);
        end
      end else if (bridge_reset_edges > 0) begin
        bridge_since_release++;
        if (bridge_first_transfer < 0 && usb_rd_n === 1'b0 && usb_rxf_n === 1'b0)
          bridge_first_transfer = bridge_since_release;
      end
    end

  always @(posedge dut.clk_engine)
    if (bridge_watch && !dut.rst_bridge_n && dut.trace.write_enable) trace_writes_in_bridge_reset++;
`endif

  // A trace read cut by a bridge reset (usb_clk stopped, so PLL 2 loses lock), with
  // completions captured during the reset. Two commands wait in the device FIFO through the
  // reset: a TRACE_STATUS read, taken at the first transfer edge that the bridge can make,
  // and a trace read of the entries captured during the reset.
  task automatic scenario_host_trace_bridge_reset();
    int cqs [$] = '{50, 306, 562, 818};
    logic [63:0] entries [$];
    logic [63:0] seen [$];
    logic [31:0] value;
    logic [15:0] word, low, cut [$];
    logic [3:0] tag, status_tag, trace_tag;
    int status, ok, origin, from, during, reset_pointer, stray = 0;

    host_step(HOST_DO_CONFIGURE_EQ, '{0, 6});
    foreach (cqs[i]) host_step(HOST_DO_CONFIGURE_CQ, '{cqs[i], 11, i % 2, 64, 0, 0});
    send_mixed(cqs, 100);
    host_step(HOST_DO_DRAIN, '{3000});

`ifdef GATE_NETLIST
    fail("the bridge reset checks need the RTL hierarchy");
`else
    host_read(HOST_TRACE_STATUS, value, status);
    origin = int'(value[13:0]);
    trace_start(32'h2, 0, 0, 0);
    from = records_sent;
    for (int run = 0; run < 60; run++) send_run(cqs[run % cqs.size()], 8, random_key());
    host_step(HOST_DO_DRAIN, '{3000});

    // trace read of 255 entries, cut after 30 by stopping usb_clk
    while (host.busy) @(posedge usb_clk_host);
    host.busy = 1;
    host.expecting = 1;
    tag = host.next_tag;
    host.next_tag = tag + 4'h1;
    host.to_device.push_back({4'h3, tag, 8'd255});
    host.to_device.push_back(16'(origin));
    host.next_word(word, ok);
    if (ok != 0 || word != {4'hb, tag, 8'd255}) fail($sformatf("trace read of 255 answered %04h", word));
    for (int i = 0; i < 150 && ok == 0; i++) begin
      host.next_word(word, ok);
      cut.push_back(word);
    end

    bridge_reset_edges = 0;
    bridge_reset_pin_errors = 0;
    bridge_first_transfer = -1;
    trace_writes_in_bridge_reset = 0;
    reset_seen[2] = 0;
    bridge_watch = 1;
    break_bank_writes = break_check == "trace_bridge_writes_blocked";
    usb_clock_stopped = 1;
    during = records_sent;
    for (int run = 0; run < 8; run++) send_run(cqs[run % cqs.size()], 8, random_key());
    #1_000_000;
    if (!reset_seen[2]) fail("no bridge reset 1 us after usb_clk stopped");

    // words sent before the reset took hold belong to the cut response
    while (host.from_device.size() > 0) cut.push_back(host.from_device.pop_front());
    status_tag = host.next_tag;
    trace_tag = status_tag + 4'h1;
    host.next_tag = status_tag + 4'h2;
    reset_pointer = (origin + 8 * 60) & 16'h3fff;
    host.to_device.push_back({4'h2, status_tag, 8'd1});
    host.to_device.push_back(HOST_TRACE_STATUS);
    host.to_device.push_back({4'h3, trace_tag, 8'd8});
    host.to_device.push_back(16'(reset_pointer));
    #2_000_000;
    usb_clock_stopped = 0;

    // the first word after the reset is the header of the status read, nothing of the cut one
    host.next_word(word, ok);
    while (ok == 0 && word != {4'ha, status_tag, 8'd1} && stray < 1300) begin
      stray++;
      host.next_word(word, ok);
    end
    if (stray > 0) fail($sformatf("%0d words of the cut response after the bridge reset", stray));
    host.next_word(low, ok);
    if (ok == 0) host.next_word(word, ok);
    value = {word, low};
    if (ok == 0) host.next_word(word, ok);
    if (ok != 0 || word != {4'hc, status_tag, 8'd0})
      fail($sformatf("TRACE_STATUS read after the bridge reset: status word %04h", word));
    $display("INFO TRACE_STATUS %08h in the first command after the bridge reset, %0d entries written in the reset",
             value, trace_writes_in_bridge_reset);
    if (!value[28] || int'(value[27:14]) != ((int'(value[13:0]) - origin) & 16'h3fff) ||
        int'(value[27:14]) < 8 * 60 + trace_writes_in_bridge_reset || int'(value[27:14]) > records_sent - from)
      fail($sformatf("TRACE_STATUS %08h after the bridge reset, %0d entries before it and %0d during it", value,
                     8 * 60, trace_writes_in_bridge_reset));

    host.next_word(word, ok);
    if (ok != 0 || word != {4'hb, trace_tag, 8'd8})
      fail($sformatf("trace read of 8 after the bridge reset answered %04h", word));
    seen.delete();
    for (int i = 0; i < 8 && ok == 0 && word[7:0] == 8'd8; i++) begin
      logic [15:0] part [5];
      for (int j = 0; j < 5 && ok == 0; j++) host.next_word(part[j], ok);
      if (ok == 0) begin
        if (part[4] != 16'((reset_pointer + i) & 16'h3fff))
          fail($sformatf("entry %0d after the bridge reset carries word 4 %04h", i, part[4]));
        seen.push_back({part[3], part[2], part[1], part[0]});
      end
    end
    host.finish_command();
    bridge_watch = 0;

    begin
      logic [63:0] expected [$];
      for (int k = during; k < during + 8; k++) expected.push_back(trace_completion(stimulus.record_at(k)));
      trace_compare("entries read in the first trace read after the bridge reset", seen, expected, TRACE_FIELDS);
    end
    $display("INFO bridge reset: %0d bridge cycles in reset with the clock running, first transfer at edge %0d after the release, %0d words of the cut read",
             bridge_reset_edges, bridge_first_transfer, cut.size());
    if (bridge_reset_edges == 0) fail("no bridge clock edge in the reset, the pins were not checked");
    if (bridge_reset_pin_errors > 0) fail($sformatf("%0d bridge edges in reset with a strobe or the bus driven",
                                                    bridge_reset_pin_errors));

    // The flag is registered at the pin after the release, usb_oe_n falls at the next edge
    // and usb_rd_n at the one after, so the first word moves at the fourth edge.
    if (bridge_first_transfer != 4)
      fail($sformatf("first transfer after the bridge reset at edge %0d, expected 4", bridge_first_transfer));
    if (trace_writes_in_bridge_reset == 0) fail("no trace entry written during the bridge reset");

    // the cut response is a whole-entry prefix of the 255 entries, the rest discarded
    if (cut.size() < 150 || cut.size() >= 5 * 255) fail($sformatf("%0d words of the cut read", cut.size()));
    for (int i = 0; 5 * i + 4 < cut.size(); i++) begin
      logic [63:0] entry;
      entry = {cut[5 * i + 3], cut[5 * i + 2], cut[5 * i + 1], cut[5 * i]};
      if (cut[5 * i + 4] != 16'((origin + i) & 16'h3fff) ||
          ((entry ^ trace_completion(stimulus.record_at(from + i + (host_plant ? 1 : 0)))) & TRACE_FIELDS) != 0)
        fail($sformatf("entry %0d of the cut read is %016h with word 4 %04h", i, entry, cut[5 * i + 4]));
    end

    // capture went on: every completion since the start, in order, nothing lost
    host_expect(REG_CONTROL, 0, "CONTROL after the bridge reset");
    send_mixed(cqs, 100);
    host_step(HOST_DO_DRAIN, '{3000});
    trace_collect(1, entries, value);
    begin
      logic [63:0] expected [$];
      for (int k = from; k < records_sent; k++) expected.push_back(trace_completion(stimulus.record_at(k)));
      trace_compare("completions captured across the bridge reset", entries, expected, TRACE_FIELDS);
    end
    host_expect(HOST_TRACE_LOST, 0, "TRACE_LOST with completions alone");
    if (!reset_seen[2]) fail("bridge reset never asserted");
`endif
  endtask

  task automatic dispatch_trace(input string name, inout bit found);
    found = 0;
    case (name)
      "host_trace_kinds",
      "host_trace_triggers",
      "host_trace_lost",
      "host_trace_wrap_read",
      "host_trace_time",
      "host_trace_consumer",
      "host_trace_trigger_lost",
      "host_trace_lost_saturation",
      "host_trace_bridge_reset": found = 1;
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
    if (host_scenario == "host_trace_kinds") begin
      scenario_host_trace_kinds();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_trace_triggers") begin
      scenario_host_trace_triggers();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_trace_lost") begin
      scenario_host_trace_lost();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_trace_wrap_read") begin
      scenario_host_trace_wrap_read();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_trace_time") begin
      scenario_host_trace_time();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_trace_consumer") begin
      scenario_host_trace_consumer();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_trace_trigger_lost") begin
      scenario_host_trace_trigger_lost();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_trace_lost_saturation") begin
      scenario_host_trace_lost_saturation();
      host_scenario_done = 1;
    end
  end

  initial begin
    @(host_scenario_start);
    if (host_scenario == "host_trace_bridge_reset") begin
      scenario_host_trace_bridge_reset();
      host_scenario_done = 1;
    end
  end
