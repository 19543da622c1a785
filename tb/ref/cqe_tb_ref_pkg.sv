package cqe_tb_ref_pkg;
  import cqe_pkg::*;
  import cqe_tb_sdram_pkg::*;

  localparam int REPORT_LIMIT = 8;

  typedef struct {
    int cq;
    int kind;
    int producer_index;
    int count;
    int generation;
    int ring;
  } event_t;

  function automatic logic [7:0] trailer_byte(input bit owner, input logic [1:0] kind, input bit layout,
                                              input int count);
    return {owner, kind, layout, 4'(count)};
  endfunction

  function automatic int line_address_of(input int chip, input int chip_line);
    logic [20:0] address;
    address[20:1] = 20'(chip_line);
    address[0] = 1'(chip) ^ address[5] ^ address[10] ^ address[15] ^ address[20];
    return int'(address);
  endfunction

  // CRC-32 of IEEE 802.3, reflected, initial value all ones and no final inversion
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    /*verilator no_inline_task*/
    crc ^= 32'(value);
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    return crc;
  endfunction

  // The tail field of the other layout and the reserved bits are not carried by runs, so the
  // expanded record has them at zero whichever way the completion was written.
  function automatic logic [31:0] stream_crc(input logic [31:0] crc, input record_t record, input bit layout);
    /*verilator no_inline_task*/
    record_t expanded;
    expanded = record;
    expanded.reserved = '0;
    if (layout) expanded.checksum = '0;
    else expanded.flow_hash = '0;
    for (int i = 0; i < 16; i++) crc = crc_byte(crc, expanded[8 * i +: 8]);
    return crc;
  endfunction

  function automatic string record_text(input record_t r);
    return $sformatf("cq %0d source %0d opcode %02h status %02h flow %06h wqe %04h bytes %06h checksum %04h hash %04h reserved %0h",
                     r.cq, r.source, r.opcode, r.status, r.flow, r.wqe_counter, r.byte_count, r.checksum,
                     r.flow_hash, r.reserved);
  endfunction

  // field by field difference of two lines of the same ring position
  function automatic string line_difference(input logic [511:0] expected, input logic [511:0] actual);
    string text;
    trailer_t expected_trailer, actual_trailer;
    text = "";
    expected_trailer = expected[511:504];
    actual_trailer = actual[511:504];
    if (actual == 0) return "line never written";
    if (expected_trailer.owner != actual_trailer.owner)
      text = {text, $sformatf(" owner %0d/%0d", expected_trailer.owner, actual_trailer.owner)};
    if (expected_trailer.kind != actual_trailer.kind)
      text = {text, $sformatf(" kind %0d/%0d", expected_trailer.kind, actual_trailer.kind)};
    if (expected_trailer.layout != actual_trailer.layout)
      text = {text, $sformatf(" layout %0d/%0d", expected_trailer.layout, actual_trailer.layout)};
    if (expected_trailer.count != actual_trailer.count)
      text = {text, $sformatf(" count %0d/%0d", expected_trailer.count, actual_trailer.count)};
    if (expected_trailer.kind == LINE_FULL) begin
      record_t e, a;
      e = expected[127:0];
      a = actual[127:0];
      if (e.cq != a.cq) text = {text, $sformatf(" cq %0d/%0d", e.cq, a.cq)};
      if (e.source != a.source) text = {text, $sformatf(" source %0d/%0d", e.source, a.source)};
      if (e.opcode != a.opcode) text = {text, $sformatf(" opcode %02h/%02h", e.opcode, a.opcode)};
      if (e.status != a.status) text = {text, $sformatf(" status %02h/%02h", e.status, a.status)};
      if (e.flow != a.flow) text = {text, $sformatf(" flow %06h/%06h", e.flow, a.flow)};
      if (e.wqe_counter != a.wqe_counter) text = {text, $sformatf(" wqe_counter %04h/%04h", e.wqe_counter, a.wqe_counter)};
      if (e.byte_count != a.byte_count) text = {text, $sformatf(" byte_count %06h/%06h", e.byte_count, a.byte_count)};
      if (e.checksum != a.checksum) text = {text, $sformatf(" checksum %04h/%04h", e.checksum, a.checksum)};
      if (e.flow_hash != a.flow_hash) text = {text, $sformatf(" flow_hash %04h/%04h", e.flow_hash, a.flow_hash)};
      if (e.reserved != a.reserved) text = {text, $sformatf(" reserved %0h/%0h", e.reserved, a.reserved)};
      if (actual[503:128] != 0) text = {text, " nonzero padding"};
    end else if (expected_trailer.kind == LINE_TITLE) begin
      title_word_t e, a;
      e = expected[63:0];
      a = actual[63:0];
      if (e.cq != a.cq) text = {text, $sformatf(" title cq %0d/%0d", e.cq, a.cq)};
      if (e.source != a.source) text = {text, $sformatf(" title source %0d/%0d", e.source, a.source)};
      if (e.opcode != a.opcode) text = {text, $sformatf(" title opcode %02h/%02h", e.opcode, a.opcode)};
      if (e.status != a.status) text = {text, $sformatf(" title status %02h/%02h", e.status, a.status)};
      if (e.flow != a.flow) text = {text, $sformatf(" title flow %06h/%06h", e.flow, a.flow)};
      if (a.zero != 0 || actual[503:64] != 0) text = {text, " nonzero padding"};
    end else begin
      for (int i = 0; i < 8; i++) begin
        mini_t e, a;
        e = expected[64*i +: 64];
        a = actual[64*i +: 64];
        if (i == 7) begin
          e.trailer = 0;
          a.trailer = 0;
        end
        if (e.wqe_counter != a.wqe_counter) text = {text, $sformatf(" mini %0d wqe_counter %04h/%04h", i, e.wqe_counter, a.wqe_counter)};
        if (e.byte_count != a.byte_count) text = {text, $sformatf(" mini %0d byte_count %06h/%06h", i, e.byte_count, a.byte_count)};
        if (e.tail != a.tail) text = {text, $sformatf(" mini %0d tail %04h/%04h", i, e.tail, a.tail)};
        if (a.trailer != 0) text = {text, $sformatf(" mini %0d nonzero top byte", i)};
      end
    end
    if (text == "" && expected != actual) text = " other bits differ";
    return text;
  endfunction

  class cqe_tb_ring;
    int id;
    int cq;
    int base;
    int log2_size;
    bit layout;
    int moderation_count;
    int moderation_time;
    int eq;
    int state;
    int generation;
    bit abandoned;
    bit before_reset;
    longint created_ps;

    int producer;
    int consumer;
    record_t run [$];
    int unsignaled;
    bit armed;
    bit pending;
    int pending_kind;
    int pending_index;
    int pending_count;
    int discarded;
    bit pending_dropped;

    logic [511:0] lines [$];
    record_t accepted [$];
    event_t events [$];
    event_t due [$];
    bit consumer_live;
    int dropped;
    int ring_full;

    // order check state
    int completed;
    int rewrites;

    // ring indices that a scenario expects poisoned or never written, and the completions in
    // the lines never written
    bit poisoned [int];
    bit lost [int];
    int lost_completions;

    function new(input int id, input int cq, input int base, input int log2_size, input bit layout,
                 input int moderation_count, input int moderation_time, input int eq);
      this.id = id;
      this.cq = cq;
      this.base = base;
      this.log2_size = log2_size;
      this.layout = layout;
      this.moderation_count = moderation_count;
      this.moderation_time = moderation_time;
      this.eq = eq;
      state = 1;
      created_ps = $time;
    endfunction

    function int size();
      return 1 << log2_size;
    endfunction

    function int line_address(input int index);
      return base * 8 + (index & (size() - 1));
    endfunction

    function bit owner(input int index);
      return !((index >> log2_size) & 1);
    endfunction

    function int open_lines();
      if (run.size() == 0) return 0;
      return run.size() == 1 ? 1 : 2;
    endfunction

    function void close_run();
      int length;
      logic [511:0] line;
      length = run.size();
      if (length == 0) return;
      if (length == 1) begin
        line = 0;
        line[127:0] = run[0];
        line[511:504] = trailer_byte(owner(producer), LINE_FULL, layout, 1);
        lines.push_back(line);
        producer++;
      end else begin
        title_word_t title;
        title = '0;
        title.cq = run[0].cq;
        title.flow = run[0].flow;
        title.status = run[0].status;
        title.opcode = run[0].opcode;
        title.source = run[0].source;
        line = 0;
        line[63:0] = title;
        line[511:504] = trailer_byte(owner(producer), LINE_TITLE, layout, length);
        lines.push_back(line);
        producer++;
        line = 0;
        for (int i = 0; i < length; i++) begin
          mini_t mini;
          mini = '0;
          mini.wqe_counter = run[i].wqe_counter;
          mini.byte_count = run[i].byte_count;
          mini.tail = layout ? run[i].flow_hash : run[i].checksum;
          line[64*i +: 64] = mini;
        end
        line[511:504] = trailer_byte(owner(producer), LINE_MINI, layout, length);
        lines.push_back(line);
        producer++;
      end
      run.delete();
    endfunction

    function void post_event(input int kind, input int index);
      event_t entry;
      entry.cq = cq;
      entry.kind = kind;
      entry.producer_index = index & 13'h1fff;
      entry.count = unsignaled;
      entry.generation = generation;
      entry.ring = id;
      due.push_back(entry);
      if (armed) begin
        events.push_back(entry);
        armed = 0;
      end else begin
        pending_count = (pending ? pending_count : 0) + unsignaled;
        pending = 1;
        pending_kind = kind;
        pending_index = index & 13'h1fff;
      end
      unsignaled = 0;
    endfunction

    function void arm();
      event_t entry;
      if (pending) begin
        entry.cq = cq;
        entry.kind = pending_kind;
        entry.producer_index = pending_index;
        entry.count = pending_count & 16'hffff;
        entry.generation = generation;
        entry.ring = id;
        events.push_back(entry);
        pending = 0;
        armed = 0;
      end else begin
        armed = 1;
      end
    endfunction

    // a configure or disable closes the open run, sends the final event of the ring when
    // completions are unsignaled, then drops the pending event and disarms the queue
    // note_drop marks a ring whose pending event the harness knows to be dropped, which holds
    // only while the harness makes every arm of the ring
    function void retire(input bit note_drop = 0);
      close_run();
      if (state == 1 && unsignaled > 0) post_event(EVENT_COMPLETION, producer);
      if (pending) begin
        discarded += pending_count;
        pending_dropped = note_drop;
      end
      pending = 0;
      armed = 0;
      state = 0;
    endfunction

    function int written_completions();
      int total = 0;
      foreach (events[k]) total += events[k].count;
      return total;
    endfunction

    function bit same_run(input record_t r);
      return run.size() > 0 && run[0].source == r.source && run[0].opcode == r.opcode &&
             run[0].status == r.status && run[0].flow == r.flow;
    endfunction

    function void completion(input record_t r);
      bit extend;
      int added;
      if (state != 1) begin
        dropped++;
        return;
      end
      extend = same_run(r);
      added = extend ? (run.size() == 1 ? 1 : 0) : 1;
      // A consumer in the device frees lines as it goes, so only a harness-kept index sees a full ring.
      if (!consumer_live && producer - consumer + open_lines() + added > size()) begin
        close_run();
        state = 2;
        ring_full++;
        dropped++;
        post_event(EVENT_RING_FULL, producer);
        return;
      end
      if (!extend) close_run();
      run.push_back(r);
      accepted.push_back(r);
      unsignaled++;
      if (run.size() == 8) close_run();
      if ((moderation_count != 0 && unsignaled >= moderation_count) ||
          (moderation_count == 0 && moderation_time == 0) || unsignaled >= 255) begin
        close_run();
        post_event(EVENT_COMPLETION, producer);
      end
    endfunction
  endclass

  class cqe_tb_reference;
    cqe_tb_ring rings [$];
    cqe_tb_ring current [int];
    int eq_base [int];
    int eq_log2_size [int];
    // generations of CQs and epochs of EQs count from power-up and survive engine resets
    int cq_generation [int];
    int eq_epoch [int];
    int errors;
    int order_violations;
    bit consumer_live;
    int events_logged;
    int events_stale;

    // generation, count and epoch of every entry checked in check_events_live
    bit check_entry_fields;

    // writes before the last engine reset belong to no current ring
    longint reset_ps;

    function void fail(input string text);
      if (errors < 4 * REPORT_LIMIT) $display("MISMATCH %s", text);
      errors++;
    endfunction

    function void configure_eq(input int eq, input int base, input int log2_size);
      eq_base[eq] = base;
      eq_log2_size[eq] = log2_size;
      eq_epoch[eq] = ((eq_epoch.exists(eq) ? eq_epoch[eq] : 0) + 1) & 16'hffff;
    endfunction

    function void next_generation(input int cq);
      cq_generation[cq] = ((cq_generation.exists(cq) ? cq_generation[cq] : 0) + 1) & 63;
    endfunction

    function cqe_tb_ring configure_cq(input int cq, input int base, input int log2_size, input bit layout,
                                      input int moderation_count, input int moderation_time, input int eq);
      cqe_tb_ring ring;
      if (current.exists(cq)) current[cq].retire(check_entry_fields);
      next_generation(cq);
      ring = new(rings.size(), cq, base, log2_size, layout, moderation_count, moderation_time, eq);
      ring.generation = cq_generation[cq];
      ring.consumer_live = consumer_live;
      rings.push_back(ring);
      current[cq] = ring;
      return ring;
    endfunction

    function void disable_cq(input int cq);
      next_generation(cq);
      if (!current.exists(cq)) return;
      current[cq].retire();
    endfunction

    // completions of pending events dropped by configures and disables
    function int event_discarded();
      int total = 0;
      foreach (rings[i]) if (!rings[i].abandoned) total += rings[i].discarded;
      return total;
    endfunction

    // Completions and events written for rings that are no longer current, which the consumer
    // passes over. Exact only where the harness made every arm of those rings.
    function int stale_completions();
      int total = 0;
      foreach (rings[i])
        if (!rings[i].abandoned && rings[i].state == 0) total += rings[i].written_completions();
      return total;
    endfunction

    function int stale_events();
      int total = 0;
      foreach (rings[i]) if (!rings[i].abandoned && rings[i].state == 0) total += rings[i].events.size();
      return total;
    endfunction

    function void doorbell(input int cq, input int consumer, input bit arm);
      if (!current.exists(cq)) return;
      current[cq].consumer = consumer;
      if (arm) current[cq].arm();
    endfunction

    function void completion(input record_t r);
      if (!current.exists(int'(r.cq))) return;
      current[int'(r.cq)].completion(r);
    endfunction

    // engine reset: every queue configured so far loses its state
    function void engine_reset();
      foreach (rings[i]) begin
        rings[i].abandoned = 1;
        rings[i].before_reset = 1;
        rings[i].state = 0;
      end
      reset_ps = $time;
      current.delete();
      eq_base.delete();
      eq_log2_size.delete();
    endfunction

    function int slice_dropped(input int slice);
      int total = 0;
      foreach (rings[i]) if (!rings[i].abandoned && rings[i].cq / 256 == slice) total += rings[i].dropped;
      return total;
    endfunction

    function int slice_ring_full(input int slice);
      int total = 0;
      foreach (rings[i]) if (!rings[i].abandoned && rings[i].cq / 256 == slice) total += rings[i].ring_full;
      return total;
    endfunction

    function int event_count();
      int total = 0;
      foreach (rings[i]) if (!rings[i].abandoned) total += rings[i].events.size();
      return total;
    endfunction

    function int eq_line_address(input int eq, input int entry);
      return eq_base[eq] + ((entry / 4) & ((1 << eq_log2_size[eq]) - 1));
    endfunction

    // line addresses that the checks read back
    function void needed_lines(ref int addresses [$]);
      foreach (rings[i]) begin
        if (rings[i].abandoned) continue;
        for (int j = 0; j < rings[i].size(); j++) addresses.push_back(rings[i].base * 8 + j);
      end
      foreach (eq_base[eq])
        for (int j = 0; j < (1 << eq_log2_size[eq]); j++) addresses.push_back(eq_base[eq] + j);
    endfunction

    // ring contents against the prediction
    function void check_rings(ref logic [511:0] image [int]);
      foreach (rings[i]) begin
        cqe_tb_ring ring;
        int first;
        int reported;
        int seen [int];
        int losses, repeats;
        ring = rings[i];
        if (ring.abandoned) continue;
        reported = 0;
        first = ring.lines.size() > ring.size() ? ring.lines.size() - ring.size() : 0;
        for (int j = first; j < ring.lines.size(); j++) begin
          logic [511:0] actual;
          logic [511:0] expected;
          actual = image[ring.line_address(j)];
          expected = ring.lines[j];
          if (ring.poisoned.exists(j)) expected[64*6+63] = 1'b1;
          if (ring.lost.exists(j)) expected = '0;
          if (actual != expected) begin
            if (reported < REPORT_LIMIT)
              fail($sformatf("cq %0d ring index %0d line %0d (expected/actual):%s", ring.cq, j,
                             ring.line_address(j), line_difference(expected, actual)));
            else errors++;
            reported++;
          end
        end
        if (ring.lines.size() < ring.size()) begin
          logic [511:0] beyond;
          beyond = image[ring.line_address(ring.lines.size())];
          if (beyond != 0)
            fail($sformatf("cq %0d ring index %0d written beyond the %0d predicted lines", ring.cq,
                           ring.lines.size(), ring.lines.size()));
        end

        // completions by wqe counter, which carries the sequence number
        for (int j = first; j < ring.lines.size(); j++) begin
          logic [511:0] actual;
          trailer_t trailer;
          actual = image[ring.line_address(j)];
          trailer = actual[511:504];
          if (trailer.kind == LINE_FULL && actual != 0) begin
            record_t r;
            r = actual[127:0];
            seen[int'(r.wqe_counter)] = seen.exists(int'(r.wqe_counter)) ? seen[int'(r.wqe_counter)] + 1 : 1;
          end else if (trailer.kind == LINE_MINI) begin
            for (int m = 0; m < trailer.count && m < 8; m++) begin
              mini_t mini;
              mini = actual[64*m +: 64];
              seen[int'(mini.wqe_counter)] = seen.exists(int'(mini.wqe_counter)) ? seen[int'(mini.wqe_counter)] + 1 : 1;
            end
          end
        end
        losses = 0;
        repeats = 0;
        if (first == 0) begin
          foreach (ring.accepted[k]) begin
            int key;
            key = int'(ring.accepted[k].wqe_counter);
            if (k >= ring.accepted.size() - ring.run.size()) continue;
            if (!seen.exists(key)) losses++;
            else if (seen[key] > 1) repeats++;
          end
          if (losses != ring.lost_completions || repeats != 0)
            fail($sformatf("cq %0d: %0d completions lost, %0d repeated", ring.cq, losses, repeats));
        end
      end
    endfunction

    // event queues: per queue order exact, order between queues free
    function void check_events(ref logic [511:0] image [int]);
      event_t expected [int][$];
      int total [int];
      foreach (rings[i]) begin
        if (rings[i].abandoned) continue;
        foreach (rings[i].events[k]) begin
          expected[rings[i].cq].push_back(rings[i].events[k]);
          total[rings[i].eq] = total.exists(rings[i].eq) ? total[rings[i].eq] + 1 : 1;
        end
      end
      foreach (eq_base[eq]) begin
        int count;
        int entries;
        count = total.exists(eq) ? total[eq] : 0;
        entries = 4 << eq_log2_size[eq];
        for (int e = 0; e <= count && e < entries; e++) begin
          logic [511:0] line;
          event_entry_t entry;
          line = image[eq_line_address(eq, e)];
          entry = line[128*(e % 4) +: 128];
          if (e == count) begin
            if (entry.owner == !((e / entries) & 1) && int'(entry.epoch) == eq_epoch[eq])
              fail($sformatf("eq %0d entry %0d: unexpected event cq %0d producer %0d", eq, e, entry.cq,
                             entry.producer_index));
            break;
          end
          if (entry.owner != !((e / entries) & 1)) begin
            fail($sformatf("eq %0d entry %0d missing (owner bit %0d)", eq, e, entry.owner));
            continue;
          end
          if (!expected.exists(int'(entry.cq)) || expected[int'(entry.cq)].size() == 0) begin
            fail($sformatf("eq %0d entry %0d: event for cq %0d not expected (producer %0d kind %0d)", eq, e,
                           entry.cq, entry.producer_index, entry.kind));
            continue;
          end
          begin
            event_t head;
            head = expected[int'(entry.cq)].pop_front();
            if (head.producer_index != int'(entry.producer_index) || head.kind != int'(entry.kind)
                || head.count != int'(entry.count) || head.generation != int'(entry.generation)
                || eq_epoch[eq] != int'(entry.epoch))
              fail($sformatf("eq %0d entry %0d cq %0d (expected/actual): producer %0d/%0d kind %0d/%0d count %0d/%0d generation %0d/%0d epoch %0d/%0d",
                             eq, e, entry.cq, head.producer_index,
                             entry.producer_index, head.kind, entry.kind, head.count, entry.count, head.generation,
                             entry.generation, eq_epoch[eq], entry.epoch));
          end
        end
      end
      foreach (expected[cq])
        if (expected[cq].size() != 0)
          fail($sformatf("cq %0d: %0d events never written, first producer %0d", cq, expected[cq].size(),
                         expected[cq][0].producer_index));
    endfunction

    // Events with the consumer re-arming. Queues with an abandoned ring are left out. Every EQ entry index is written exactly once, at its
    // position and with the owner bit of its pass, though entries on different chips may land
    // in either order. Taken in index order, the events of a queue are those of its due events
    // that found it armed, so they form a subsequence of them that ends with the last one.
    function void check_events_live(ref write_entry_t log [$]);
      int eq_of [int];
      int passes [int][int];
      event_t written [int][int];
      event_t seen [int][$];
      event_t expected [int][$];
      bit unchecked [int];
      events_logged = 0;
      events_stale = 0;
      foreach (rings[i]) if (rings[i].abandoned && !(check_entry_fields && rings[i].before_reset)) unchecked[rings[i].cq] = 1;
      foreach (eq_base[eq])
        for (int j = 0; j < (1 << eq_log2_size[eq]); j++) eq_of[eq_base[eq] + j] = eq;
      foreach (log[k]) begin
        int address, eq;
        address = line_address_of(log[k].chip, log[k].chip_line);
        if (!eq_of.exists(address)) continue;
        eq = eq_of[address];
        for (int sub = 0; sub < 4; sub++) begin
          event_entry_t entry;
          event_t taken;
          int entries, position, pass, index;
          if (log[k].byte_mask[16 * sub +: 16] == 0) continue;
          entry = log[k].data[128 * sub +: 128];

          // an entry of an earlier configuration of the EQ, also from before an engine reset
          if (check_entry_fields && int'(entry.epoch) != eq_epoch[eq]) begin
            events_stale++;
            continue;
          end
          entries = 4 << eq_log2_size[eq];
          position = 4 * (address - eq_base[eq]) + sub;
          pass = passes[eq].exists(position) ? passes[eq][position] : 0;
          passes[eq][position] = pass + 1;
          index = pass * entries + position;
          if (entry.owner != !(pass & 1))
            fail($sformatf("%0t ps: eq %0d entry %0d written with owner %0d on pass %0d", log[k].time_ps, eq, position,
                           entry.owner, pass));
          taken.cq = int'(entry.cq);
          taken.kind = int'(entry.kind);
          taken.producer_index = int'(entry.producer_index);
          taken.count = int'(entry.count);
          taken.generation = int'(entry.generation);
          written[eq][index] = taken;
          events_logged++;
        end
      end
      foreach (written[eq]) begin
        int count = written[eq].size();
        for (int index = 0; index < count; index++) begin
          if (!written[eq].exists(index)) begin
            fail($sformatf("eq %0d: entry index %0d never written, %0d written in all", eq, index, count));
            break;
          end
          seen[written[eq][index].cq].push_back(written[eq][index]);
        end
      end
      foreach (rings[i])
        if (!rings[i].abandoned) foreach (rings[i].due[k]) expected[rings[i].cq].push_back(rings[i].due[k]);
      // A written event reports the completions of its own due request and of those of the
      // same ring that were pending before it. Requests pending at a configure are dropped.
      foreach (seen[cq]) begin
        int next = 0;
        int sum = 0;
        int sum_ring = -1;
        if (unchecked.exists(cq)) continue;
        if (!expected.exists(cq)) begin
          fail($sformatf("cq %0d: %0d events written, none due", cq, seen[cq].size()));
          continue;
        end
        foreach (seen[cq][k]) begin
          while (next < expected[cq].size() && (expected[cq][next].producer_index != seen[cq][k].producer_index ||
                                                expected[cq][next].kind != seen[cq][k].kind ||
                                                (check_entry_fields &&
                                                 expected[cq][next].generation != seen[cq][k].generation))) begin
            if (expected[cq][next].ring != sum_ring) sum = 0;
            sum_ring = expected[cq][next].ring;
            sum += expected[cq][next].count;
            next++;
          end
          if (next == expected[cq].size()) begin
            fail($sformatf("cq %0d event %0d (producer %0d kind %0d generation %0d) is not a due event in order", cq, k,
                           seen[cq][k].producer_index, seen[cq][k].kind, seen[cq][k].generation));
            break;
          end
          if (expected[cq][next].ring != sum_ring) sum = 0;
          sum += expected[cq][next].count;
          if (check_entry_fields && seen[cq][k].count != (sum & 16'hffff))
            fail($sformatf("cq %0d event %0d (producer %0d generation %0d) reports %0d completions, expected %0d", cq, k,
                           seen[cq][k].producer_index, seen[cq][k].generation, seen[cq][k].count, sum));
          sum = 0;
          sum_ring = expected[cq][next].ring;
          next++;
        end
      end
      foreach (expected[cq]) begin
        event_t last;
        if (unchecked.exists(cq)) continue;
        last = expected[cq][expected[cq].size() - 1];

        // the last request of a retired ring may have been pending and dropped with it
        if (rings[last.ring].pending_dropped) continue;
        if (!seen.exists(cq) || seen[cq][seen[cq].size() - 1].producer_index != last.producer_index ||
            seen[cq][seen[cq].size() - 1].kind != last.kind)
          fail($sformatf("cq %0d: last due event (producer %0d kind %0d generation %0d) never written, %0d written, the last producer %0d kind %0d generation %0d",
                         cq, last.producer_index, last.kind, last.generation, seen.exists(cq) ? seen[cq].size() : 0,
                         seen.exists(cq) ? seen[cq][$].producer_index : -1, seen.exists(cq) ? seen[cq][$].kind : -1,
                         seen.exists(cq) ? seen[cq][$].generation : -1));
      end
    endfunction

    // ordering from the write logs of both chips, merged by time
    function void check_order(ref write_entry_t log [$]);
      int ring_of [int];
      int eq_of [int];
      int index;
      // the newest ring of each queue that has a line written so far, for queues configured again
      int written_ring [int];
      foreach (rings[i]) begin
        rings[i].completed = 0;
        while (rings[i].lost.exists(rings[i].completed)) rings[i].completed++;
        rings[i].rewrites = 0;
        if (rings[i].abandoned) continue;
        for (int j = 0; j < rings[i].size(); j++) ring_of[rings[i].base * 8 + j] = i;
      end
      foreach (eq_base[eq])
        for (int j = 0; j < (1 << eq_log2_size[eq]); j++) eq_of[eq_base[eq] + j] = eq;

      index = 0;
      while (index < log.size()) begin
        int group_end;
        int advance [$];
        group_end = index;
        while (group_end < log.size() && log[group_end].time_ps == log[index].time_ps) group_end++;
        for (int k = index; k < group_end; k++) begin
          int address;
          address = line_address_of(log[k].chip, log[k].chip_line);
          if (ring_of.exists(address) && log[k].time_ps >= reset_ps) begin
            cqe_tb_ring ring;
            int position, j;
            ring = rings[ring_of[address]];
            position = address - ring.base * 8;
            if (log[k].byte_mask[63]) begin
              bit owner;
              owner = log[k].data[511];
              j = ring.completed + ((position - ring.completed) & (ring.size() - 1));
              if (ring.owner(j) != owner) j -= ring.size();
              if (log[k].byte_mask[63:32] != '1) order_fail($sformatf("cq %0d line %0d: partial write, mask %h",
                                                                   ring.cq, address, log[k].byte_mask));
              if (j > ring.completed)
                order_fail($sformatf("%0t ps: cq %0d ring index %0d written before index %0d", log[k].time_ps,
                                     ring.cq, j, ring.completed));
              else if (j < ring.completed) ring.rewrites++;
              else advance.push_back(ring_of[address]);
            end else if (log[k].byte_mask != 0 && log[k].byte_mask[31:0] != '1) begin
              order_fail($sformatf("cq %0d line %0d: partial write, mask %h", ring.cq, address, log[k].byte_mask));
            end
          end else if (eq_of.exists(address)) begin
            for (int sub = 0; sub < 4; sub++) begin
              event_entry_t entry;
              if (log[k].byte_mask[16*sub +: 16] == 0) continue;
              entry = log[k].data[128*sub +: 128];
              if (log[k].byte_mask[16*sub +: 16] != '1)
                order_fail($sformatf("eq %0d line %0d: partial event write", eq_of[address], address));
              if (written_ring.exists(int'(entry.cq)) || current.exists(int'(entry.cq))) begin
                cqe_tb_ring ring;
                ring = written_ring.exists(int'(entry.cq)) ? rings[written_ring[int'(entry.cq)]] : current[int'(entry.cq)];
                if (log[k].time_ps >= reset_ps && ((ring.completed - int'(entry.producer_index)) & 13'h1fff) >= 4096)
                  order_fail($sformatf("%0t ps: event for cq %0d producer %0d written with only %0d lines written",
                                       log[k].time_ps, entry.cq, entry.producer_index, ring.completed));
              end
            end
          end
        end
        foreach (advance[a]) begin
          rings[advance[a]].completed++;
          while (rings[advance[a]].lost.exists(rings[advance[a]].completed)) rings[advance[a]].completed++;
          if (!written_ring.exists(rings[advance[a]].cq) || written_ring[rings[advance[a]].cq] < advance[a])
            written_ring[rings[advance[a]].cq] = advance[a];
        end
        index = group_end;
      end
    endfunction

    function void order_fail(input string text);
      if (order_violations < REPORT_LIMIT) $display("ORDER %s", text);
      order_violations++;
      errors++;
    endfunction
  endclass

endpackage
