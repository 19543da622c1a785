module cqe_consumer_check
  import cqe_pkg::*;
#(
  parameter int JOB_DEPTH = 4,
  localparam int JOB_W = $clog2(JOB_DEPTH)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    hold,
  input  logic                    doorbell_enable,
  input  logic                    rearm,

  // events handed over by the issuer, in order
  input  logic                    push_valid,
  input  logic [9:0]              push_cq,
  input  logic [5:0]              push_eq,
  input  logic                    push_layout,
  input  logic [3:0]              push_log2_size,
  input  logic [RING_INDEX_W-1:0] push_lines,
  input  logic [RING_INDEX_W-1:0] push_end,
  input  logic [15:0]             push_expected,
  input  logic [EVENT_COUNT_W-1:0]      push_completions,
  input  logic [3:0]              push_error,
  output logic                    job_room,
  output logic [JOB_W:0]          jobs_held,

  input  logic                    cancel_valid,
  input  logic [9:0]              cancel_cq,
  input  logic [9:0]              query_cq,
  output logic                    query_busy,

  // head of the line buffer
  input  logic                    head_ready,
  input  logic [RING_INDEX_W-1:0] head_position,
  output logic [1:0]              beat_select,
  input  logic [127:0]            beat_data,
  output logic                    head_pop,

  // per-queue totals
  output logic                    totals_read,
  input  logic                    totals_grant,
  input  logic [63:0]             totals_data,
  output logic                    writeback,
  input  logic                    writeback_grant,
  output logic [9:0]              writeback_cq,
  output logic [28:0]             writeback_position,
  output logic [63:0]             writeback_totals,

  output logic                    cq_doorbell_valid,
  input  logic                    cq_doorbell_ready,
  output cq_doorbell_t            cq_doorbell,
  output logic [5:0]              cq_doorbell_eq,

  output logic                    error_valid,
  output logic [3:0]              error_kind,
  output logic [9:0]              error_cq,
  output logic                    completion,
  output logic [EVENT_COUNT_W-1:0]      discarded,
  output logic                    between_events,
  output logic                    doorbell_pending
);

  localparam logic [3:0] ERROR_GAP        = 4'd1;
  localparam logic [3:0] ERROR_REPEAT     = 4'd2;
  localparam logic [3:0] ERROR_OWNER      = 4'd3;
  localparam logic [3:0] ERROR_LINE_KIND  = 4'd4;
  localparam logic [3:0] ERROR_COUNT      = 4'd5;
  localparam logic [3:0] ERROR_LAYOUT     = 4'd6;
  localparam logic [3:0] ERROR_QUEUE      = 4'd7;
  localparam logic [3:0] ERROR_SPLIT      = 4'd8;
  localparam logic [3:0] ERROR_POISONED   = 4'd11;

  // job queue
  logic [JOB_DEPTH-1:0]                   job_valid;
  logic [JOB_DEPTH-1:0]                   job_cancel;
  logic [JOB_DEPTH-1:0][9:0]              job_cq;
  logic [JOB_DEPTH-1:0][5:0]              job_eq;
  logic [JOB_DEPTH-1:0]                   job_layout;
  logic [JOB_DEPTH-1:0][3:0]              job_log2_size;
  logic [JOB_DEPTH-1:0][RING_INDEX_W-1:0] job_lines;
  logic [JOB_DEPTH-1:0][RING_INDEX_W-1:0] job_end;
  logic [JOB_DEPTH-1:0][15:0]             job_expected;
  logic [JOB_DEPTH-1:0][EVENT_COUNT_W-1:0]      job_completions;
  logic [JOB_DEPTH-1:0][3:0]              job_error;
  logic [JOB_W-1:0] job_head;
  logic [JOB_W-1:0] job_tail;
  logic [JOB_W:0]   job_count;
  logic             job_pop;

  assign job_room  = job_count != (JOB_W + 1)'(JOB_DEPTH);
  assign jobs_held = job_count;

  always_comb begin
    query_busy = 1'b0;
    for (int job = 0; job < JOB_DEPTH; job++)
      if (job_valid[job] && job_cq[job] == query_cq)
        query_busy = 1'b1;
  end

  logic [JOB_DEPTH-1:0] cancel_next;
  logic [JOB_W-1:0]     head_next;
  logic                 head_pushed;

  always_comb begin
    cancel_next = job_cancel;
    if (cancel_valid) begin
      for (int job = 0; job < JOB_DEPTH; job++)
        if (job_valid[job] && job_cq[job] == cancel_cq)
          cancel_next[job] = 1'b1;
    end
    if (push_valid)
      cancel_next[job_tail] = cancel_valid && cancel_cq == push_cq;
  end

  assign head_next   = job_head + JOB_W'(job_pop);
  assign head_pushed = push_valid && job_tail == head_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid  <= '0;
      job_cancel <= '0;
      job_head   <= '0;
      job_tail   <= '0;
      job_count  <= '0;
    end else begin
      job_cancel <= cancel_next;
      if (push_valid) begin
        job_valid[job_tail] <= 1'b1;
        job_tail <= job_tail + JOB_W'(1);
      end
      if (job_pop) begin
        job_valid[job_head] <= 1'b0;
        job_head <= job_head + JOB_W'(1);
      end
      job_count <= job_count + (JOB_W + 1)'(push_valid) - (JOB_W + 1)'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      job_cq[job_tail]        <= push_cq;
      job_eq[job_tail]        <= push_eq;
      job_layout[job_tail]    <= push_layout;
      job_log2_size[job_tail] <= push_log2_size;
      job_lines[job_tail]     <= push_lines;
      job_end[job_tail]       <= push_end;
      job_expected[job_tail]  <= push_expected;
      job_completions[job_tail] <= push_completions;
      job_error[job_tail]     <= push_error;
    end
  end

  // The job at the head is kept in registers loaded from the entry that becomes the head, so
  // the checks and the write-back start at a register and not behind a multiplexer.
  logic                    head_cancel;
  logic [9:0]              head_cq;
  logic [5:0]              head_eq;
  logic                    head_layout;
  logic [3:0]              head_log2_size;
  logic                    head_empty;
  logic [RING_INDEX_W-1:0] head_end;
  logic [15:0]             head_expected;
  logic [EVENT_COUNT_W-1:0]      head_completions;
  logic [3:0]              head_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_cancel <= 1'b0;
    else
      head_cancel <= cancel_next[head_next];
  end

  always_ff @(posedge clk) begin
    if (head_pushed) begin
      head_cq        <= push_cq;
      head_eq        <= push_eq;
      head_layout    <= push_layout;
      head_log2_size <= push_log2_size;
      head_empty     <= push_lines == '0;
      head_end       <= push_end;
      head_expected  <= push_expected;
      head_completions <= push_completions;
      head_error     <= push_error;
    end else begin
      head_cq        <= job_cq[head_next];
      head_eq        <= job_eq[head_next];
      head_layout    <= job_layout[head_next];
      head_log2_size <= job_log2_size[head_next];
      head_empty     <= job_lines[head_next] == '0;
      head_end       <= job_end[head_next];
      head_expected  <= job_expected[head_next];
      head_completions <= job_completions[head_next];
      head_error     <= job_error[head_next];
    end
  end

  // sequencer
  typedef enum logic [3:0] {
    CHECK_IDLE, CHECK_LOAD, CHECK_READ, CHECK_LOADED, CHECK_TRAILER, CHECK_HEAD, CHECK_DECIDE, CHECK_EMIT,
    CHECK_DRAIN, CHECK_FINISH
  } check_state_t;

  check_state_t            state;
  logic [RING_INDEX_W-1:0] remaining;
  logic                    expect_mini;
  logic                    skip_next;
  trailer_t                trailer;
  logic                    poisoned;
  logic [63:0]             head_word;
  title_word_t             title;
  logic [3:0]              title_count;
  logic [2:0]              emit_index;
  logic [2:0]              emit_last;
  logic                    emit_full;

  logic [15:0]             expected;
  logic [31:0]             count;
  logic [31:0]             crc;

  // pipeline of expanded completions
  logic                    item_valid;
  logic [127:0]            item_beat;
  logic                    item_word;
  logic                    item_full;
  logic                    record_valid;
  record_t                 record;
  logic                    sum_valid;
  logic [31:0]             sum;

  // line checks
  logic        owner_expected;
  logic [RING_INDEX_W+3:0] position_wide;
  title_word_t head_title;
  title_word_t line_title;
  record_t     line_record;
  logic [3:0]  check_error;
  logic        check_title;
  logic        check_full;
  logic        check_mini;
  logic [3:0]  line_error;
  logic        line_is_title;
  logic        line_is_full;
  logic        line_is_mini;
  logic        line_last;

  // The line is checked in CHECK_HEAD, on word 0 as it leaves the line buffer, and the result
  // is registered for CHECK_DECIDE. Nothing that the check reads changes between the two.
  assign position_wide  = {4'd0, head_position};
  assign owner_expected = !position_wide[5'(head_log2_size)];
  assign head_title     = title_word_t'(head_word);
  assign line_title     = title_word_t'(beat_data[63:0]);
  assign line_record    = record_t'({64'd0, beat_data[63:0]});
  assign line_last      = remaining == RING_INDEX_W'(1);

  always_comb begin
    check_error = '0;
    check_title = 1'b0;
    check_full  = 1'b0;
    check_mini  = 1'b0;
    if (trailer.owner != owner_expected) begin
      check_error = ERROR_OWNER;
    end else if (expect_mini) begin
      if (trailer.kind != LINE_MINI)
        check_error = ERROR_LINE_KIND;
      else if (trailer.layout != head_layout)
        check_error = ERROR_LAYOUT;
      else if (trailer.count != title_count)
        check_error = ERROR_COUNT;
      else if (poisoned)
        check_error = ERROR_POISONED;
      else
        check_mini = 1'b1;
    end else if (trailer.kind == LINE_FULL) begin
      if (trailer.layout != head_layout)
        check_error = ERROR_LAYOUT;
      else if (trailer.count != 4'd1)
        check_error = ERROR_COUNT;
      else if (poisoned)
        check_error = ERROR_POISONED;
      else if (line_record.cq != head_cq)
        check_error = ERROR_QUEUE;
      else
        check_full = 1'b1;
    end else if (trailer.kind == LINE_TITLE) begin
      if (trailer.layout != head_layout)
        check_error = ERROR_LAYOUT;
      else if (trailer.count < 4'd2 || trailer.count > 4'd8)
        check_error = ERROR_COUNT;
      else if (poisoned)
        check_error = ERROR_POISONED;
      else if (line_title.cq != head_cq)
        check_error = ERROR_QUEUE;
      else if (line_last)
        check_error = ERROR_SPLIT;
      else
        check_title = 1'b1;
    end else begin
      check_error = ERROR_LINE_KIND;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK_HEAD) begin
      line_error    <= check_error;
      line_is_title <= check_title;
      line_is_full  <= check_full;
      line_is_mini  <= check_mini;
    end
  end

  // a line error is reported only in a cycle without a completion check, so one error per cycle
  logic       line_drop;
  logic       line_report;
  logic       decide_wait;
  logic       line_done;

  assign line_drop   = head_cancel || skip_next;
  assign line_report = !line_drop && line_error != 4'd0;
  assign decide_wait = line_report && record_valid;

  assign between_events = state == CHECK_IDLE;

  // doorbell register
  logic doorbell_held;
  logic doorbell_free;

  assign doorbell_free     = !doorbell_held || (doorbell_enable && cq_doorbell_ready);
  assign cq_doorbell_valid = doorbell_held && doorbell_enable;
  assign doorbell_pending  = doorbell_held;

  // finish
  logic finish_go;
  logic finish_write;

  assign finish_write = state == CHECK_FINISH && !head_cancel && !head_empty;
  assign finish_go    = state == CHECK_FINISH
                        && (head_cancel || (doorbell_free && (head_empty || writeback_grant)));
  assign writeback    = finish_write && doorbell_free;
  assign writeback_cq = head_cq;
  assign writeback_position = {expected, head_end};
  assign writeback_totals   = {crc, count};

  assign totals_read = state == CHECK_LOAD;

  always_comb begin
    beat_select = 2'd0;
    if (state == CHECK_TRAILER)
      beat_select = 2'd3;
    else if (state == CHECK_EMIT && !emit_full)
      beat_select = emit_index[2:1];
  end

  assign line_done = (state == CHECK_DECIDE && !decide_wait && !(line_is_full || line_is_mini) && !line_drop)
                     || (state == CHECK_DECIDE && line_drop)
                     || (state == CHECK_EMIT && emit_index == emit_last);
  assign head_pop  = line_done;

  logic idle_error;

  assign idle_error = state == CHECK_IDLE && job_count != '0 && !hold && head_error != 4'd0;
  assign job_pop    = finish_go || idle_error;

  logic       report_valid;
  logic [3:0] report_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= CHECK_IDLE;
      remaining     <= '0;
      expect_mini   <= 1'b0;
      skip_next     <= 1'b0;
      trailer       <= '0;
      poisoned      <= 1'b0;
      head_word     <= '0;
      title         <= '0;
      title_count   <= '0;
      emit_index    <= '0;
      emit_last     <= '0;
      emit_full     <= 1'b0;
      item_valid    <= 1'b0;
      doorbell_held <= 1'b0;
      cq_doorbell   <= '0;
      cq_doorbell_eq <= '0;
    end else begin
      item_valid <= 1'b0;
      if (doorbell_enable && cq_doorbell_ready)
        doorbell_held <= 1'b0;
      // a doorbell for the old ring of a configured queue is never sent
      if (cancel_valid && cq_doorbell.cq == cancel_cq)
        doorbell_held <= 1'b0;

      unique case (state)
        CHECK_IDLE: begin
          if (job_count != '0 && !hold && head_error == 4'd0)
            state <= check_state_t'(head_empty ? CHECK_FINISH : CHECK_LOAD);
        end
        CHECK_LOAD: begin
          if (totals_grant)
            state <= CHECK_READ;
        end
        CHECK_READ: begin
          state <= CHECK_LOADED;
        end
        CHECK_LOADED: begin
          remaining   <= job_lines[job_head];
          expect_mini <= 1'b0;
          skip_next   <= 1'b0;
          state       <= CHECK_TRAILER;
        end
        CHECK_TRAILER: begin
          if (head_ready) begin
            trailer  <= trailer_t'(beat_data[127:120]);
            poisoned <= beat_data[63];
            state    <= CHECK_HEAD;
          end
        end
        CHECK_HEAD: begin
          head_word <= beat_data[63:0];
          state     <= CHECK_DECIDE;
        end
        CHECK_DECIDE: begin
          if (line_drop) begin
            skip_next <= 1'b0;
          end else if (!decide_wait) begin
            if (line_is_title) begin
              title       <= head_title;
              title_count <= trailer.count;
              expect_mini <= 1'b1;
            end else if (line_is_full || line_is_mini) begin
              emit_index <= '0;
              emit_last  <= line_is_full ? 3'd0 : 3'(trailer.count - 4'd1);
              emit_full  <= line_is_full;
              expect_mini <= 1'b0;
              state      <= CHECK_EMIT;
            end else begin
              // a title in error takes its mini slot with it
              skip_next   <= !expect_mini && line_error != ERROR_OWNER && trailer.kind == LINE_TITLE
                             && line_error != ERROR_SPLIT;
              expect_mini <= 1'b0;
            end
          end
        end
        CHECK_EMIT: begin
          item_valid <= 1'b1;
          emit_index <= emit_index + 3'd1;
        end
        CHECK_DRAIN: begin
          if (!item_valid && !record_valid && !sum_valid)
            state <= CHECK_FINISH;
        end
        CHECK_FINISH: begin
          if (finish_go) begin
            state <= CHECK_IDLE;
            if (!head_cancel && !(cancel_valid && cancel_cq == head_cq)) begin
              doorbell_held <= 1'b1;
              cq_doorbell.cq <= head_cq;
              cq_doorbell.consumer_index <= head_end;
              cq_doorbell.arm <= rearm;
              cq_doorbell_eq <= head_eq;
            end
          end
        end
        default: state <= CHECK_IDLE;
      endcase

      if (line_done) begin
        remaining <= remaining - RING_INDEX_W'(1);
        if (state == CHECK_DECIDE && line_drop)
          expect_mini <= 1'b0;
        state <= check_state_t'(line_last ? CHECK_DRAIN : CHECK_TRAILER);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK_EMIT) begin
      item_beat <= beat_data;
      item_word <= emit_index[0];
      item_full <= emit_full;
    end
  end

  // expansion
  mini_t   item_mini;
  record_t item_record;

  assign item_mini = mini_t'(item_word ? item_beat[127:64] : item_beat[63:0]);

  always_comb begin
    if (item_full) begin
      item_record = record_t'(item_beat);
    end else begin
      item_record             = '0;
      item_record.cq          = head_cq;
      item_record.source      = title.source;
      item_record.opcode      = title.opcode;
      item_record.status      = title.status;
      item_record.flow        = title.flow;
      item_record.wqe_counter = item_mini.wqe_counter;
      item_record.byte_count  = item_mini.byte_count;
      item_record.checksum    = item_mini.tail;
      item_record.flow_hash   = item_mini.tail;
    end
    item_record.reserved = '0;
    if (head_layout == LAYOUT_CHECKSUM)
      item_record.flow_hash = '0;
    else
      item_record.checksum = '0;
  end

  // stream check, count and crc
  function automatic logic [31:0] crc_advance(input logic [31:0] value, input logic [127:0] data);
    logic [31:0] next;
    next = value;
    for (int bit_index = 0; bit_index < 128; bit_index++)
      next = (next >> 1) ^ ({32{next[0] ^ data[bit_index]}} & 32'hEDB88320);
    return next;
  endfunction

  // the update is linear, so each bit is a flat xor over a constant mask. written as the
  // unrolled shift register, it was mapped to a chain of over twenty lut levels.
  function automatic logic [32*32-1:0] state_rows();
    logic [32*32-1:0] rows;
    logic [31:0]      column;
    rows = '0;
    for (int in = 0; in < 32; in++) begin
      column = crc_advance(32'd1 << in, '0);
      for (int out = 0; out < 32; out++)
        rows[32 * out + in] = column[out];
    end
    return rows;
  endfunction

  function automatic logic [32*128-1:0] data_rows();
    logic [32*128-1:0] rows;
    logic [31:0]       column;
    rows = '0;
    for (int in = 0; in < 128; in++) begin
      column = crc_advance('0, 128'd1 << in);
      for (int out = 0; out < 32; out++)
        rows[128 * out + in] = column[out];
    end
    return rows;
  endfunction

  localparam logic [32*32-1:0]  STATE_ROWS = state_rows();
  localparam logic [32*128-1:0] DATA_ROWS  = data_rows();

  logic [31:0] crc_next;
  logic [31:0] record_sum;

  always_comb begin
    for (int out = 0; out < 32; out++) begin
      crc_next[out]   = ^(crc & STATE_ROWS[32 * out +: 32]) ^ sum[out];
      record_sum[out] = ^(record & DATA_ROWS[128 * out +: 128]);
    end
  end

  logic [15:0] wqe_distance;

  assign wqe_distance = record.wqe_counter - expected;

  always_comb begin
    report_valid = 1'b0;
    report_kind  = '0;
    if (record_valid && !head_cancel && wqe_distance != 16'd0) begin
      report_valid = 1'b1;
      report_kind  = wqe_distance[15] ? ERROR_REPEAT : ERROR_GAP;
    end else if (state == CHECK_DECIDE && line_report && !decide_wait) begin
      report_valid = 1'b1;
      report_kind  = line_error;
    end else if (idle_error && !head_cancel) begin
      report_valid = 1'b1;
      report_kind  = head_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      sum_valid    <= 1'b0;
      expected     <= '0;
      count        <= '0;
      crc          <= '1;
      error_valid  <= 1'b0;
      error_kind   <= '0;
      error_cq     <= '0;
      completion   <= 1'b0;
    end else begin
      record_valid <= item_valid;
      sum_valid    <= record_valid;
      completion   <= record_valid && !head_cancel;
      error_valid  <= report_valid;
      error_kind   <= report_kind;
      error_cq     <= head_cq;

      if (state == CHECK_LOADED) begin
        expected <= head_expected;
        count    <= totals_data[31:0];
        crc      <= totals_data[63:32];
      end else begin
        if (record_valid) begin
          expected <= record.wqe_counter + 16'd1;
          count    <= count + 32'd1;
        end else if (state == CHECK_DECIDE && line_report && line_error == ERROR_POISONED) begin
          // the completions of a poisoned line are passed over, so none is reported as a gap
          expected <= expected + 16'(trailer.count);
        end
        if (sum_valid)
          crc <= crc_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid)
      record <= item_record;
    if (record_valid)
      sum <= record_sum;
  end

  // completions checked for the head job, so that a cancelled job reports the rest as discarded
  logic [EVENT_COUNT_W-1:0] checked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checked   <= '0;
      discarded <= '0;
    end else begin
      discarded <= job_pop && head_cancel ? head_completions - checked : '0;
      if (job_pop)
        checked <= '0;
      else if (record_valid && !head_cancel)
        checked <= checked + EVENT_COUNT_W'(1);
    end
  end

  logic unused;
  assign unused = ^{item_mini.trailer, line_record, line_title, title.cq, title.zero};

endmodule
