module cqe_trace_capture
  import cqe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  trace_tap_t        tap,

  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [3:0]        reg_address,
  input  logic [31:0]       reg_data,
  output logic              reg_response_valid,
  output logic [31:0]       reg_response_data,

  output logic              write_enable,
  output logic [12:0]       write_index,
  output logic [63:0]       write_entry,
  output logic [13:0]       pointer,
  output logic              engine_up
);

  localparam int SOURCES = 16;

  localparam logic [3:0] KIND_TIME           = 4'd0;
  localparam logic [3:0] KIND_COMPLETION     = 4'd1;
  localparam logic [3:0] KIND_FLUSH          = 4'd2;
  localparam logic [3:0] KIND_EVENT_REQUEST  = 4'd3;
  localparam logic [3:0] KIND_EVENT_WRITE    = 4'd4;
  localparam logic [3:0] KIND_OPERATION      = 4'd5;
  localparam logic [3:0] KIND_ARM            = 4'd6;
  localparam logic [3:0] KIND_CONSUMER_ERROR = 4'd7;
  localparam logic [3:0] KIND_RELEASE        = 4'd8;
  localparam logic [3:0] KIND_RESTART        = 4'd9;

  // sources in priority order, highest first, four bits each (flat, for Icarus)
  localparam logic [4*SOURCES-1:0] SOURCE_KIND = {
    KIND_COMPLETION, KIND_RELEASE,
    KIND_FLUSH, KIND_FLUSH, KIND_FLUSH, KIND_FLUSH,
    KIND_EVENT_REQUEST, KIND_EVENT_REQUEST, KIND_EVENT_REQUEST, KIND_EVENT_REQUEST,
    KIND_EVENT_WRITE, KIND_OPERATION, KIND_ARM, KIND_CONSUMER_ERROR, KIND_RESTART, KIND_TIME
  };

  localparam logic [3:0]  ADDRESS_CONTROL         = 4'h0;
  localparam logic [3:0]  ADDRESS_SELECT          = 4'h1;
  localparam logic [3:0]  ADDRESS_TRIGGER         = 4'h2;
  localparam logic [3:0]  ADDRESS_POST            = 4'h3;
  localparam logic [3:0]  ADDRESS_STATUS          = 4'h4;
  localparam logic [3:0]  ADDRESS_TRIGGER_POINTER = 4'h5;
  localparam logic [3:0]  ADDRESS_LOST            = 4'h6;
  localparam logic [3:0]  ADDRESS_TIME            = 4'h7;

  localparam logic [13:0] FULL = 14'd8192;

  // settings
  logic        run;
  logic        start_on_trigger;
  logic        stop_on_trigger;
  logic        stop_when_full;
  logic [9:0]  select_kinds;
  logic        queue_filter;
  logic [9:0]  filter_cq;
  logic [3:0]  trigger_kind;
  logic        trigger_queue_match;
  logic [9:0]  trigger_cq;
  logic [12:0] post;

  // state
  logic [47:0] cycle;
  logic [13:0] entries;
  logic        triggered;
  logic        stopped;
  logic        wrapped;
  logic [13:0] trigger_pointer;
  logic [31:0] lost;
  logic        post_counting;
  logic [12:0] post_left;

  // source fields, 44 bits each
  logic [SOURCES-1:0]       source_valid;
  logic [SOURCES-1:0][43:0] source_fields;

  // the count and EQ of a request are not traced
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [43:0] event_fields(input event_request_t request);
    return {request.cq, request.kind, request.producer_index, 1'b0, request.flush_mark};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // the second line of a flush is not traced
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [43:0] flush_fields(input flush_t flushed);
    return {flushed.cq, flushed.buffer, flushed.length, flushed.layout, flushed.line0_owner, 1'b0,
            flushed.line0_addr};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    source_valid  = '0;
    source_fields = '0;

    source_valid[0]  = cycle[15:0] == '0;
    source_fields[0] = {12'd0, cycle[47:16]};

    source_valid[1]  = tap.memory_restart;

    source_valid[2]  = tap.consumer_error_valid;
    source_fields[2] = {tap.consumer_error_cq, 34'd0};

    source_valid[3]  = tap.arm_valid;
    source_fields[3] = {tap.arm_cq, 34'd0};

    source_valid[4]  = |tap.op_valid;
    source_fields[4] = {tap.op.cq, tap.op.kind, tap.op.layout, tap.op.base,
                        tap.op.kind == SLICE_OP_DOORBELL ? tap.op.consumer_index
                                                         : {9'd0, tap.op.log2_size}};

    source_valid[5]  = tap.event_write_valid;
    source_fields[5] = {tap.event_write.cq, tap.event_write.kind, tap.event_write.owner,
                        tap.event_write.sub, 6'd0, tap.event_write.line_addr};

    // written out per slice, because Icarus takes no member of a variably indexed struct
    source_valid[6]  = tap.event_request_valid[0];
    source_valid[7]  = tap.event_request_valid[1];
    source_valid[8]  = tap.event_request_valid[2];
    source_valid[9]  = tap.event_request_valid[3];
    source_fields[6] = event_fields(tap.event_request[0]);
    source_fields[7] = event_fields(tap.event_request[1]);
    source_fields[8] = event_fields(tap.event_request[2]);
    source_fields[9] = event_fields(tap.event_request[3]);

    source_valid[10]  = tap.flush_valid[0];
    source_valid[11]  = tap.flush_valid[1];
    source_valid[12]  = tap.flush_valid[2];
    source_valid[13]  = tap.flush_valid[3];
    source_fields[10] = flush_fields(tap.flush[0]);
    source_fields[11] = flush_fields(tap.flush[1]);
    source_fields[12] = flush_fields(tap.flush[2]);
    source_fields[13] = flush_fields(tap.flush[3]);

    source_valid[14]  = |tap.release_valid;
    source_fields[14] = {40'd0, tap.release_valid};

    source_valid[15]  = |tap.completion_valid;
    source_fields[15] = {tap.completion.cq, tap.completion.source, tap.completion.opcode,
                         tap.completion.status, tap.completion.wqe_counter};
  end

  // register access
  logic control_write;
  logic clear;

  assign control_write = reg_valid && reg_write && reg_address == ADDRESS_CONTROL;
  assign clear         = control_write && reg_data[4];

  // The tap fields and the entry register stop while capture is off. The gate opens on a
  // control write as well, because a source offered in the cycle that sets run is written.
  logic capture_clk;
  logic capture_enable;

  cqe_clock_gate capture_gate (
    .clk          (clk),
    .enable       (run || control_write),
    .test_enable  (1'b0),
    .gated_clk    (capture_clk),
    .clock_enable (capture_enable)
  );

  // tap register, masked by the kind select
  logic [SOURCES-1:0]       offered;
  logic [SOURCES-1:0][43:0] offered_fields;
  logic [15:0]              offered_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= '0;
    end else begin
      for (int i = 0; i < SOURCES; i++)
        offered[i] <= source_valid[i] && select_kinds[SOURCE_KIND[4*i +: 4]];
    end
  end

  always_ff @(posedge capture_clk) begin
    if (capture_enable) begin
      offered_fields <= source_fields;
      offered_time   <= cycle[15:0];
    end
  end

  // queue filter, trigger match and priority
  logic [SOURCES-1:0] has_queue;
  logic [SOURCES-1:0] candidate;
  logic [SOURCES-1:0] trigger_match;
  logic [SOURCES-1:0] grant;
  logic [43:0]        chosen_fields;
  logic [3:0]         chosen_kind;
  logic               any_candidate;
  logic               trigger_hit;

  // queue field of each offered source, taken apart outside the loop for Icarus
  logic [SOURCES-1:0][9:0] offered_queue;

  for (genvar source = 0; source < SOURCES; source++) begin : g_queue
    assign offered_queue[source] = offered_fields[source][43:34];
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      has_queue[i] = SOURCE_KIND[4*i +: 4] >= KIND_COMPLETION && SOURCE_KIND[4*i +: 4] <= KIND_CONSUMER_ERROR;
      candidate[i] = offered[i]
                     && !(queue_filter && has_queue[i] && offered_queue[i] != filter_cq);
      trigger_match[i]   = SOURCE_KIND[4*i +: 4] == trigger_kind
                     && !(trigger_queue_match
                          && !(has_queue[i] && offered_queue[i] == trigger_cq));
    end
    grant = candidate & (~candidate + 1'b1);

    chosen_fields = '0;
    chosen_kind   = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        chosen_fields = chosen_fields | offered_fields[i];
        chosen_kind   = chosen_kind | SOURCE_KIND[4*i +: 4];
      end
    end
    any_candidate = candidate != '0;
    trigger_hit   = |(grant & trigger_match);
  end

  // write decision
  logic trigger_now;
  logic write_now;
  logic post_done;
  logic full_done;
  logic stop_now;

  assign trigger_now = run && !triggered && any_candidate && trigger_hit;
  assign write_now   = run && any_candidate && (!start_on_trigger || triggered || trigger_now);
  assign post_done   = trigger_now ? stop_on_trigger && post == '0
                                   : write_now && post_counting && post_left == 13'd1;
  assign full_done   = write_now && stop_when_full && entries == FULL - 14'd1;
  assign stop_now    = post_done || full_done;

  // losses are summed a cycle later, off the priority path
  logic [4:0] lost_step;
  logic [4:0] candidates_counted;

  always_comb begin
    candidates_counted = '0;
    for (int i = 0; i < SOURCES; i++)
      candidates_counted = candidates_counted + 5'(candidate[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle               <= '0;
      run                 <= 1'b0;
      start_on_trigger    <= 1'b0;
      stop_on_trigger     <= 1'b0;
      stop_when_full      <= 1'b0;
      select_kinds        <= 10'h3fe;
      queue_filter        <= 1'b0;
      filter_cq           <= '0;
      trigger_kind        <= '0;
      trigger_queue_match <= 1'b0;
      trigger_cq          <= '0;
      post                <= '0;
      pointer             <= '0;
      entries             <= '0;
      triggered           <= 1'b0;
      stopped             <= 1'b0;
      wrapped             <= 1'b0;
      trigger_pointer     <= '0;
      lost                <= '0;
      lost_step           <= '0;
      post_counting       <= 1'b0;
      post_left           <= '0;
      write_enable        <= 1'b0;
      write_index         <= '0;
      reg_response_valid  <= 1'b0;
      reg_response_data   <= '0;
    end else begin
      cycle        <= cycle + 48'd1;
      write_enable <= write_now;
      write_index  <= pointer[12:0];

      // capture
      if (write_now) begin
        pointer <= pointer + 14'd1;
        if (entries == FULL) wrapped <= 1'b1;
        else                 entries <= entries + 14'd1;
      end
      lost_step <= write_now ? candidates_counted - 5'd1 : 5'd0;
      if (lost_step != '0)
        lost <= (lost > 32'hffff_ffff - 32'(lost_step)) ? 32'hffff_ffff : lost + 32'(lost_step);

      if (trigger_now) begin
        triggered       <= 1'b1;
        trigger_pointer <= pointer;
        post_counting   <= stop_on_trigger && post != '0;
        post_left       <= post;
      end else if (write_now && post_counting) begin
        post_left <= post_left - 13'd1;
      end
      if (stop_now) begin
        run           <= 1'b0;
        stopped       <= 1'b1;
        post_counting <= 1'b0;
      end

      // register writes
      if (reg_valid && reg_write) begin
        unique case (reg_address)
          ADDRESS_CONTROL: begin
            run              <= reg_data[0];
            start_on_trigger <= reg_data[1];
            stop_on_trigger  <= reg_data[2];
            stop_when_full   <= reg_data[3];
            if (reg_data[0] && !run) begin
              triggered     <= 1'b0;
              stopped       <= 1'b0;
              post_counting <= 1'b0;
            end
          end
          ADDRESS_SELECT: begin
            select_kinds <= reg_data[9:0];
            queue_filter <= reg_data[15];
            filter_cq    <= reg_data[25:16];
          end
          ADDRESS_TRIGGER: begin
            trigger_kind        <= reg_data[3:0];
            trigger_queue_match <= reg_data[4];
            trigger_cq          <= reg_data[25:16];
          end
          ADDRESS_POST: post <= reg_data[12:0];
          default: ;
        endcase
      end
      if (clear) begin
        entries         <= '0;
        wrapped         <= 1'b0;
        triggered       <= 1'b0;
        stopped         <= 1'b0;
        trigger_pointer <= '0;
        lost            <= '0;
        lost_step       <= '0;
        post_counting   <= 1'b0;
      end

      // register reads, answered in the next cycle
      reg_response_valid <= reg_valid;
      if (reg_valid) begin
        if (reg_write) begin
          reg_response_data <= '0;
        end else begin
          unique case (reg_address)
            ADDRESS_CONTROL:    reg_response_data <= {28'd0, stop_when_full, stop_on_trigger,
                                                           start_on_trigger, run};
            ADDRESS_SELECT:          reg_response_data <= {6'd0, filter_cq, queue_filter, 5'd0,
                                                           select_kinds};
            ADDRESS_TRIGGER:         reg_response_data <= {6'd0, trigger_cq, 11'd0, trigger_queue_match,
                                                           trigger_kind};
            ADDRESS_POST:            reg_response_data <= {19'd0, post};
            ADDRESS_STATUS:          reg_response_data <= {wrapped, stopped, triggered, run, entries,
                                                           pointer};
            ADDRESS_TRIGGER_POINTER: reg_response_data <= {18'd0, trigger_pointer};
            ADDRESS_LOST:            reg_response_data <= lost;
            ADDRESS_TIME:            reg_response_data <= cycle[47:16];
            default:                 reg_response_data <= '0;
          endcase
        end
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    if (capture_enable)
      write_entry <= {chosen_kind, offered_time, chosen_fields};
  end

  // up four cycles after reset, once the pointer sender holds a stable 0
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle    <= '0;
      engine_up <= 1'b0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end else begin
      engine_up <= 1'b1;
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{tap.completion, tap.flush, tap.event_request, tap.event_write, tap.op,
                       reg_data[31:26], reg_data[14:13]};

endmodule
