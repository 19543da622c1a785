module cqe_consumer
  import cqe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration on its way to the slices and the event unit
  input  logic                    cq_config_valid,
  input  cq_config_t              cq_config,
  input  logic                    eq_config_valid,
  input  eq_config_t              eq_config,

  // host memory reads
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [LINE_ADDR_W-1:0]  read_line,
  output logic                    read_single,
  output logic                    read_half,
  output logic [3:0]              read_tag,
  input  logic                    read_data_valid,
  input  logic [127:0]            read_data,
  input  logic [3:0]              read_data_tag,
  input  logic [1:0]              read_data_beat,
  input  logic                    memory_restart,

  // doorbells
  output logic                    cq_doorbell_valid,
  input  logic                    cq_doorbell_ready,
  output cq_doorbell_t            cq_doorbell,
  output logic                    eq_doorbell_valid,
  input  logic                    eq_doorbell_ready,
  output eq_doorbell_t            eq_doorbell,

  // registers 0x0080 to 0x00ff
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic [6:0]              reg_address,
  input  logic [31:0]             reg_data,
  output logic                    reg_response_valid,
  output logic [31:0]             reg_response_data,

  output logic                    error_valid,
  output logic [9:0]              error_cq,
  output logic [15:0]             ecc_single,
  output logic [15:0]             ecc_double
);

  localparam int LINE_TAGS = 8;
  localparam int POLL_SLOTS = 2;
  localparam int POLL_SLOT_W = $clog2(POLL_SLOTS);
  localparam int EVENT_DEPTH = 8;
  localparam int JOB_DEPTH = 4;

  localparam logic [3:0] ERROR_RANGE      = 4'd9;
  localparam logic [3:0] ERROR_EVENT_KIND = 4'd10;

  localparam logic [6:0] ADDRESS_CONTROL      = 7'h00;
  localparam logic [6:0] ADDRESS_RATE         = 7'h01;
  localparam logic [6:0] ADDRESS_COMPLETIONS  = 7'h02;
  localparam logic [6:0] ADDRESS_ERRORS       = 7'h03;
  localparam logic [6:0] ADDRESS_EVENTS       = 7'h04;
  localparam logic [6:0] ADDRESS_READS        = 7'h05;
  localparam logic [6:0] ADDRESS_QUEUE_SELECT = 7'h06;
  localparam logic [6:0] ADDRESS_QUEUE_COUNT  = 7'h07;
  localparam logic [6:0] ADDRESS_QUEUE_CRC    = 7'h08;
  localparam logic [6:0] ADDRESS_QUEUE_STATE  = 7'h09;
  localparam logic [6:0] ADDRESS_EVENT_OTHER  = 7'h10;
  localparam logic [6:0] ADDRESS_RESTARTS     = 7'h11;
  localparam logic [6:0] ADDRESS_STATUS       = 7'h12;
  localparam logic [6:0] ADDRESS_BACKOFF      = 7'h13;
  localparam logic [6:0] ADDRESS_DISCARDED    = 7'h14;

  localparam logic [2:0] TAG_FREE  = 3'd0;
  localparam logic [2:0] TAG_ISSUE = 3'd1;
  localparam logic [2:0] TAG_OUT   = 3'd2;
  localparam logic [2:0] TAG_WAIT  = 3'd3;
  localparam logic [2:0] TAG_DONE  = 3'd4;

  typedef struct packed {
    logic [GENERATION_W-1:0] generation;
    logic                    layout;
    logic [3:0]              log2_size;
    logic [BASE_W-1:0]       base;
  } queue_ring_t;

  typedef struct packed {
    logic [15:0]             expected;
    logic [RING_INDEX_W-1:0] consumer_index;
  } queue_position_t;

  typedef struct packed {
    logic [31:0]             crc;
    logic [31:0]             count;
  } queue_totals_t;

  // control registers
  logic        enable;
  logic        stall;
  logic        rearm;
  logic [15:0] line_gap;
  logic [15:0] poll_gap;
  logic [9:0]  queue_select;
  logic [2:0]  backoff_max;
  logic        clear_request;

  // sweep of the per-queue state after reset and on clear
  logic        sweeping;
  logic        sweep_reset;
  logic [9:0]  sweep_address;
  logic        bitmap_clearing;
  logic        initializing;
  logic        sweep_step;
  logic        clear_start;
  logic        between_events;

  assign bitmap_clearing = sweeping && sweep_reset && sweep_address < 10'd64;
  assign initializing    = sweeping && sweep_reset;

  // configure snoop, applied one cycle later
  logic       config_pending;
  cq_config_t config_held;
  logic       config_write;

  assign config_write = config_pending && !bitmap_clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b0;
      config_held    <= '0;
    end else begin
      if (cq_config_valid) begin
        config_pending <= 1'b1;
        config_held    <= cq_config;
      end else if (config_write) begin
        config_pending <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (cq_config_valid && config_pending && !config_write) begin
      $error("consumer %m: a CQ configuration arrived while one was waiting");
    end
  end
`endif

  // queue enable bits, 1,024 in LUT RAM, cleared in the first 64 cycles after reset
  logic [5:0]  bitmap_address;
  logic [15:0] bitmap_word;
  logic [15:0] bitmap_write_data;
  logic        bitmap_write;
  logic [9:0]  issue_read_cq;

  always_comb begin
    bitmap_address    = config_write ? config_held.cq[9:4] : issue_read_cq[9:4];
    bitmap_write      = bitmap_clearing || config_write;
    bitmap_write_data = bitmap_word;
    bitmap_write_data[config_held.cq[3:0]] = config_held.enable;
    if (bitmap_clearing) begin
      bitmap_address    = sweep_address[5:0];
      bitmap_write_data = '0;
    end
  end

  cqe_lutram #(.DEPTH(64), .WIDTH(16)) queue_enabled (
    .write_clk     (clk),
    .write_enable  (bitmap_write),
    .write_address (bitmap_address),
    .write_data    (bitmap_write_data),
    .read_address  (bitmap_address),
    .read_data     (bitmap_word)
  );

  // per-queue memories
  logic            queue_read;
  logic            queue_read_pending;
  logic            queue_collision;
  logic            issue_read;
  logic            totals_read;
  logic            totals_grant;
  logic            writeback;
  logic            writeback_grant;
  logic [9:0]      writeback_cq;
  logic [28:0]     writeback_position;
  logic [63:0]     writeback_totals;

  logic            ring_write;
  queue_ring_t     ring_write_data;
  queue_ring_t     ring_read_data;
  logic            position_write;
  logic [9:0]      position_write_address;
  queue_position_t position_write_data;
  logic [9:0]      position_read_address;
  queue_position_t position_read_data;
  logic            totals_write;
  logic [9:0]      totals_write_address;
  queue_totals_t   totals_write_data;
  logic [9:0]      totals_read_address;
  queue_totals_t   totals_read_data;
  logic [9:0]      checker_cq;

  // The checker reads the totals of its queue only in a cycle without a configure write, the only
  // write that can meet that read. Its read enable follows the grant, so that it never reads the
  // selected queue while a host read waits for a write there.
  assign writeback_grant = !config_write;
  assign totals_grant    = !queue_read_pending && !config_write;
  assign sweep_step      = sweeping && !config_write && !writeback;

  always_comb begin
    ring_write      = config_write && config_held.enable;
    ring_write_data = {config_held.generation, config_held.layout, config_held.log2_size, config_held.base};

    position_write         = 1'b0;
    position_write_address = sweep_address;
    position_write_data    = '0;
    totals_write           = 1'b0;
    totals_write_address   = sweep_address;
    totals_write_data      = {32'hffffffff, 32'd0};
    if (config_write) begin
      position_write         = config_held.enable;
      position_write_address = config_held.cq;
      totals_write           = config_held.enable;
      totals_write_address   = config_held.cq;
    end else if (writeback) begin
      position_write         = 1'b1;
      position_write_address = writeback_cq;
      position_write_data    = queue_position_t'(writeback_position);
      totals_write           = 1'b1;
      totals_write_address   = writeback_cq;
      totals_write_data      = queue_totals_t'(writeback_totals);
    end else if (sweeping) begin
      position_write = sweep_reset;
      totals_write   = 1'b1;
    end
  end

  assign position_read_address = queue_read_pending ? queue_select : issue_read_cq;
  assign totals_read_address   = queue_read_pending ? queue_select : checker_cq;

  // A block RAM read that meets a write to its address returns an undefined word, so a host
  // read of the selected queue waits while its position or totals are being written, and
  // takes the next cycle without such a write. A queue is written by a configure, a
  // writeback or a sweep step, each a single cycle; simulation stops if a read waits more
  // than 16 cycles.
  assign queue_collision = config_write && config_held.enable && config_held.cq == queue_select
                        || !config_write && writeback && writeback_cq == queue_select
                        || !config_write && !writeback && sweeping && sweep_address == queue_select;

`ifndef SYNTHESIS
  int queue_read_waited;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_read_waited <= 0;
    else begin
      queue_read_waited <= (queue_read_pending && !queue_read) ? queue_read_waited + 1 : 0;
      if (queue_read_waited > 16)
        $error("host read of queue %0d waited %0d cycles for writes to it", queue_select, queue_read_waited);
    end
  end
`endif

  logic [2:0][15:0] memory_single;
  logic [2:0][15:0] memory_double;
  logic             unused_flags;
  logic [2:0]       memory_flag_single;
  logic [2:0]       memory_flag_double;

  cqe_mem #(.DEPTH(NUM_CQ), .WIDTH($bits(queue_ring_t))) ring_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (ring_write),
    .write_address (config_held.cq),
    .write_data    (ring_write_data),
    .read_enable   (issue_read),
    .read_address  (issue_read_cq),
    .read_data     (ring_read_data),
    .read_single   (memory_flag_single[0]),
    .read_double   (memory_flag_double[0]),
    .single_count  (memory_single[0]),
    .double_count  (memory_double[0]),
    .count_clear   (1'b0)
  );

  cqe_mem #(.DEPTH(NUM_CQ), .WIDTH($bits(queue_position_t))) position_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (position_write),
    .write_address (position_write_address),
    .write_data    (position_write_data),
    .read_enable   (queue_read || issue_read),
    .read_address  (position_read_address),
    .read_data     (position_read_data),
    .read_single   (memory_flag_single[1]),
    .read_double   (memory_flag_double[1]),
    .single_count  (memory_single[1]),
    .double_count  (memory_double[1]),
    .count_clear   (1'b0)
  );

  cqe_mem #(.DEPTH(NUM_CQ), .WIDTH($bits(queue_totals_t))) totals_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (totals_write),
    .write_address (totals_write_address),
    .write_data    (totals_write_data),
    .read_enable   (queue_read || totals_read && totals_grant),
    .read_address  (totals_read_address),
    .read_data     (totals_read_data),
    .read_single   (memory_flag_single[2]),
    .read_double   (memory_flag_double[2]),
    .single_count  (memory_single[2]),
    .double_count  (memory_double[2]),
    .count_clear   (1'b0)
  );

  assign unused_flags = ^{memory_flag_single, memory_flag_double, config_held.eq};

  // decoded words are registered before use, the SECDED decoder follows the EBR output
  queue_position_t position_held;
  queue_totals_t   totals_held;

  always_ff @(posedge clk) begin
    position_held <= position_read_data;
    totals_held   <= totals_read_data;
  end

  function automatic logic [15:0] saturating_sum(input logic [2:0][15:0] counts);
    logic [17:0] total;
    total = 18'(counts[0]) + 18'(counts[1]) + 18'(counts[2]);
    return total > 18'hffff ? 16'hffff : total[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_single <= '0;
      ecc_double <= '0;
    end else begin
      ecc_single <= saturating_sum(memory_single);
      ecc_double <= saturating_sum(memory_double);
    end
  end

  // event polling
  logic                    reads_start;
  logic                    poll_request_valid;
  logic [POLL_SLOT_W-1:0]  poll_request_slot;
  logic [LINE_ADDR_W-1:0]  poll_request_line;
  logic                    poll_request_half;
  logic                    poll_load;
  logic                    poll_accept;
  logic                    beat_valid;
  logic [3:0]              beat_tag;
  logic [1:0]              beat_index;
  logic [127:0]            beat_data;
  logic                    event_valid;
  logic [9:0]              event_cq;
  logic [RING_INDEX_W-1:0] event_producer;
  logic [3:0]              event_kind;
  logic [GENERATION_W-1:0] event_generation;
  logic [EVENT_COUNT_W-1:0]      event_completions;
  logic [5:0]              event_eq;
  logic [5:0]              cq_doorbell_eq;
  logic                    event_pop;
  logic                    poll_started;
  logic                    event_taken;
  logic [2:0]              poll_repeated;
  logic [2:0]              slots_held;
  logic [3:0]              events_waiting;

  assign reads_start = enable && !stall && !initializing;

  cqe_consumer_poll #(.SLOTS(POLL_SLOTS), .EVENT_DEPTH(EVENT_DEPTH)) poll (
    .clk               (clk),
    .rst_n             (rst_n),
    .run               (reads_start),
    .doorbell_enable   (enable),
    .poll_gap          (poll_gap),
    .backoff_max       (backoff_max),
    .eq_config_valid   (eq_config_valid),
    .eq_config         (eq_config),
    .cq_config_valid   (cq_config_valid),
    .cq_config         (cq_config),
    .wake_valid        (cq_doorbell_valid && cq_doorbell_ready && cq_doorbell.arm),
    .wake_eq           (cq_doorbell_eq),
    .request_valid     (poll_request_valid),
    .request_slot      (poll_request_slot),
    .request_line      (poll_request_line),
    .request_half      (poll_request_half),
    .request_load      (poll_load),
    .accept_valid      (poll_accept),
    .accept_slot       (read_tag[POLL_SLOT_W-1:0]),
    .restart           (memory_restart),
    .beat_valid        (beat_valid && beat_tag[3]),
    .beat_slot         (beat_tag[POLL_SLOT_W-1:0]),
    .beat_second       (beat_index[0]),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .event_valid       (event_valid),
    .event_cq          (event_cq),
    .event_producer    (event_producer),
    .event_kind        (event_kind),
    .event_generation  (event_generation),
    .event_completions (event_completions),
    .event_eq          (event_eq),
    .event_pop         (event_pop),
    .eq_doorbell_valid (eq_doorbell_valid),
    .eq_doorbell_ready (eq_doorbell_ready),
    .eq_doorbell       (eq_doorbell),
    .poll_started      (poll_started),
    .event_taken       (event_taken),
    .repeated          (poll_repeated),
    .slots_held        (slots_held),
    .events_waiting    (events_waiting)
  );

  // line tags, allocated and checked in ring order
  logic [LINE_TAGS-1:0][2:0] tag_state;
  logic [LINE_TAGS-1:0][3:0] tag_received;
  logic [2:0]                tag_head;
  logic [2:0]                tag_tail;
  logic [3:0]                tags_held;
  logic                      tag_allocate;
  logic                      head_pop;
  logic [LINE_ADDR_W-1:0]    allocate_line;
  logic [RING_INDEX_W-1:0]   allocate_position;
  logic [RING_INDEX_W-1:0]   head_position;
  logic [2:0]                issue_tag;
  logic                      issue_found;
  logic [LINE_ADDR_W-1:0]    issue_line;
  logic [1:0]                beat_select;
  logic [127:0]              head_beat;

  cqe_lutram #(.DEPTH(LINE_TAGS), .WIDTH(LINE_ADDR_W)) tag_line (
    .write_clk     (clk),
    .write_enable  (tag_allocate),
    .write_address (tag_tail),
    .write_data    (allocate_line),
    .read_address  (issue_tag),
    .read_data     (issue_line)
  );

  cqe_lutram #(.DEPTH(LINE_TAGS), .WIDTH(RING_INDEX_W)) tag_position (
    .write_clk     (clk),
    .write_enable  (tag_allocate),
    .write_address (tag_tail),
    .write_data    (allocate_position),
    .read_address  (tag_head),
    .read_data     (head_position)
  );

  // returned beats are written without flow control, one per cycle
  logic line_beat;

  assign line_beat = beat_valid && !beat_tag[3] && tag_state[beat_tag[2:0]] == TAG_WAIT;

  cqe_lutram #(.DEPTH(LINE_TAGS * 4), .WIDTH(128)) line_buffer (
    .write_clk     (clk),
    .write_enable  (line_beat),
    .write_address ({beat_tag[2:0], beat_index}),
    .write_data    (beat_data),
    .read_address  ({tag_head, beat_select}),
    .read_data     (head_beat)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_tag   <= '0;
      beat_index <= '0;
    end else begin
      beat_valid <= read_data_valid;
      beat_tag   <= read_data_tag;
      beat_index <= read_data_beat;
    end
  end

  // beat register, clocked only on a returned beat
  logic beat_clk;
  logic beat_enable;

  cqe_clock_gate beat_gate (
    .clk          (clk),
    .enable       (read_data_valid),
    .test_enable  (1'b0),
    .gated_clk    (beat_clk),
    .clock_enable (beat_enable)
  );

  always_ff @(posedge beat_clk) begin
    if (beat_enable)
      beat_data <= read_data;
  end

  always_comb begin
    issue_found = 1'b0;
    issue_tag   = '0;
    for (int tag = LINE_TAGS - 1; tag >= 0; tag--) begin
      if (tag_state[tag] == TAG_ISSUE) begin
        issue_found = 1'b1;
        issue_tag   = 3'(tag);
      end
    end
  end

  // read requests, polls first
  logic       read_load;
  logic       read_accept;
  logic       line_load;
  logic [3:0] line_repeated;
  logic       line_complete;

  assign read_load   = !read_valid || read_ready;
  assign read_accept = read_valid && read_ready;
  assign poll_load   = read_load && poll_request_valid;
  assign line_load   = read_load && !poll_request_valid && issue_found;
  assign poll_accept = read_accept && read_tag[3];
  assign line_complete = line_beat && (tag_received[beat_tag[2:0]] | (4'd1 << beat_index)) == 4'hf;

  // reads repeated after a restart, counted a cycle later from a registered mask
  logic [LINE_TAGS-1:0] line_repeat_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      line_repeat_mask <= '0;
    else
      for (int tag = 0; tag < LINE_TAGS; tag++)
        line_repeat_mask[tag] <= memory_restart && tag_state[tag] == TAG_WAIT
                                 && !(line_complete && beat_tag[2:0] == 3'(tag));
  end

  always_comb begin
    line_repeated = '0;
    for (int tag = 0; tag < LINE_TAGS; tag++)
      line_repeated = line_repeated + 4'(line_repeat_mask[tag]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_line    <= '0;
      read_single  <= 1'b0;
      read_half    <= 1'b0;
      read_tag     <= '0;
      tag_state    <= '0;
      tag_received <= '0;
      tag_head     <= '0;
      tag_tail     <= '0;
      tags_held    <= '0;
    end else begin
      if (poll_load) begin
        read_valid  <= 1'b1;
        read_line   <= poll_request_line;
        read_single <= 1'b1;
        read_half   <= poll_request_half;
        read_tag    <= 4'd8 | 4'(poll_request_slot);
      end else if (line_load) begin
        read_valid  <= 1'b1;
        read_line   <= issue_line;
        read_single <= 1'b0;
        read_half   <= 1'b0;
        read_tag    <= {1'b0, issue_tag};
        tag_state[issue_tag] <= TAG_OUT;
      end else if (read_load) begin
        read_valid <= 1'b0;
      end

      if (read_accept && !read_tag[3])
        tag_state[read_tag[2:0]] <= TAG_WAIT;

      if (line_beat) begin
        tag_received[beat_tag[2:0]] <= tag_received[beat_tag[2:0]] | (4'd1 << beat_index);
        if (line_complete)
          tag_state[beat_tag[2:0]] <= TAG_DONE;
      end

      // beats of an accepted read that had not all arrived never come, the read is made again
      if (memory_restart) begin
        for (int tag = 0; tag < LINE_TAGS; tag++) begin
          if (tag_state[tag] == TAG_WAIT && !(line_complete && beat_tag[2:0] == 3'(tag))) begin
            tag_state[tag]    <= TAG_ISSUE;
            tag_received[tag] <= '0;
          end
        end
      end

      if (tag_allocate) begin
        tag_state[tag_tail]    <= TAG_ISSUE;
        tag_received[tag_tail] <= '0;
        tag_tail <= tag_tail + 3'd1;
      end
      if (head_pop) begin
        tag_state[tag_head] <= TAG_FREE;
        tag_head <= tag_head + 3'd1;
      end
      tags_held <= tags_held + 4'(tag_allocate) - 4'(head_pop);
    end
  end

  // issuer: one event at a time, its lines in ring order
  typedef enum logic [1:0] {ISSUE_IDLE, ISSUE_READ, ISSUE_DECIDE, ISSUE_LINES} issue_state_t;

  issue_state_t            issue_state;
  logic [9:0]              issue_cq;
  logic [5:0]              issue_eq;
  logic                    issue_cancel;
  logic [RING_INDEX_W-1:0] issue_producer;
  logic [3:0]              issue_kind;
  logic [GENERATION_W-1:0] issue_generation;
  logic [EVENT_COUNT_W-1:0]      issue_completions;
  logic                    issue_discard;
  logic                    issue_enabled;
  queue_ring_t             issue_ring;
  queue_position_t         issue_position;
  logic [RING_INDEX_W-1:0] issue_next;
  logic [RING_INDEX_W-1:0] issue_remaining;
  logic [RING_INDEX_W-1:0] issue_lines;
  logic [RING_INDEX_W:0]   ring_lines;
  logic [11:0]             ring_mask;
  logic [15:0]             line_timer;
  logic                    job_room;
  logic [2:0]              jobs_held;
  logic                    query_busy;
  logic                    push_valid;
  logic [3:0]              push_error;
  logic                    ring_full_event;
  logic                    ignored_event;

  assign issue_read_cq = issue_state == ISSUE_IDLE ? event_cq : issue_cq;
  assign issue_read    = issue_state == ISSUE_IDLE && event_valid && !initializing && job_room
                         && !query_busy && !config_write && !queue_read_pending;
  assign event_pop     = issue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_cq <= '0;
      issue_eq <= '0;
    end else if (issue_read) begin
      issue_cq <= event_cq;
      issue_eq <= event_eq;
    end
  end

  assign issue_lines = issue_producer - issue_position.consumer_index;
  assign ring_lines  = (RING_INDEX_W + 1)'(1) << issue_ring.log2_size;
  assign ring_mask   = 12'(ring_lines - (RING_INDEX_W + 1)'(1));

  always_comb begin
    push_valid      = 1'b0;
    push_error      = '0;
    ring_full_event = 1'b0;
    ignored_event   = 1'b0;
    if (issue_state == ISSUE_DECIDE && !issue_cancel) begin
      if (issue_kind != EVENT_COMPLETION && issue_kind != EVENT_RING_FULL) begin
        push_valid = 1'b1;
        push_error = ERROR_EVENT_KIND;
      end else if (!issue_enabled || issue_generation != issue_ring.generation) begin
        ignored_event = 1'b1;
      end else if (issue_kind == EVENT_RING_FULL) begin
        ring_full_event = 1'b1;
      end else if ((RING_INDEX_W + 1)'(issue_lines) > ring_lines) begin
        push_valid = 1'b1;
        push_error = ERROR_RANGE;
      end else begin
        push_valid = 1'b1;
      end
    end
  end

  // completions of an event passed over or cancelled before it becomes a job
  assign issue_discard = issue_state == ISSUE_DECIDE && (issue_cancel || ignored_event || ring_full_event);

  assign allocate_line     = (LINE_ADDR_W'(issue_ring.base) << 3) + LINE_ADDR_W'(issue_next & RING_INDEX_W'(ring_mask));
  assign allocate_position = issue_next;
  assign tag_allocate      = issue_state == ISSUE_LINES && tag_state[tag_tail] == TAG_FREE
                             && enable && !stall && line_timer == 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state     <= ISSUE_IDLE;
      issue_cancel    <= 1'b0;
      issue_producer  <= '0;
      issue_kind      <= '0;
      issue_generation <= '0;
      issue_completions <= '0;
      issue_enabled   <= 1'b0;
      issue_ring      <= '0;
      issue_position  <= '0;
      issue_next      <= '0;
      issue_remaining <= '0;
      line_timer      <= '0;
    end else begin
      unique case (issue_state)
        ISSUE_IDLE: begin
          if (issue_read) begin
            issue_cancel   <= 1'b0;
            issue_producer <= event_producer;
            issue_kind     <= event_kind;
            issue_generation <= event_generation;
            issue_completions <= event_completions;
            issue_enabled  <= bitmap_word[event_cq[3:0]];
            issue_state    <= ISSUE_READ;
          end
        end
        ISSUE_READ: begin
          issue_ring     <= ring_read_data;
          issue_position <= position_read_data;
          issue_state    <= ISSUE_DECIDE;
        end
        ISSUE_DECIDE: begin
          issue_next      <= issue_position.consumer_index;
          issue_remaining <= issue_lines;
          issue_state     <= issue_state_t'(push_valid && push_error == 4'd0 && issue_lines != '0
                                            && !issue_cancel ? ISSUE_LINES : ISSUE_IDLE);
        end
        ISSUE_LINES: begin
          if (tag_allocate) begin
            issue_next      <= issue_next + RING_INDEX_W'(1);
            issue_remaining <= issue_remaining - RING_INDEX_W'(1);
            if (issue_remaining == RING_INDEX_W'(1))
              issue_state <= ISSUE_IDLE;
          end
        end
        default: issue_state <= ISSUE_IDLE;
      endcase

      // a configure or disable of the queue cancels the event before it becomes a job
      if (config_write && (issue_state == ISSUE_READ || issue_state == ISSUE_DECIDE)
          && config_held.cq == issue_cq)
        issue_cancel <= 1'b1;

      if (tag_allocate)
        line_timer <= line_gap == 16'd0 ? 16'd0 : line_gap - 16'd1;
      else if (line_timer != 16'd0)
        line_timer <= line_timer - 16'd1;
    end
  end

  // checker
  logic       check_error_valid;
  logic [3:0] check_error_kind;
  logic [9:0] check_error_cq;
  logic       completion;
  logic [EVENT_COUNT_W-1:0] check_discarded;
  logic       doorbell_pending;
  logic       check_hold;

  assign check_hold = sweeping || clear_request;

  cqe_consumer_check #(.JOB_DEPTH(JOB_DEPTH)) check (
    .clk                (clk),
    .rst_n              (rst_n),
    .hold               (check_hold),
    .doorbell_enable    (enable),
    .rearm              (rearm),
    .push_valid         (push_valid),
    .push_cq            (issue_cq),
    .push_eq            (issue_eq),
    .push_layout        (issue_ring.layout),
    .push_log2_size     (issue_ring.log2_size),
    .push_lines         (issue_lines),
    .push_end           (issue_producer),
    .push_expected      (issue_position.expected),
    .push_completions   (issue_completions),
    .push_error         (push_error),
    .job_room           (job_room),
    .jobs_held          (jobs_held),
    .cancel_valid       (config_write),
    .cancel_cq          (config_held.cq),
    .query_cq           (event_cq),
    .query_busy         (query_busy),
    .head_ready         (tag_state[tag_head] == TAG_DONE),
    .head_position      (head_position),
    .beat_select        (beat_select),
    .beat_data          (head_beat),
    .head_pop           (head_pop),
    .totals_read        (totals_read),
    .totals_grant       (totals_grant),
    .totals_data        (totals_held),
    .writeback          (writeback),
    .writeback_grant    (writeback_grant),
    .writeback_cq       (writeback_cq),
    .writeback_position (writeback_position),
    .writeback_totals   (writeback_totals),
    .cq_doorbell_valid  (cq_doorbell_valid),
    .cq_doorbell_ready  (cq_doorbell_ready),
    .cq_doorbell        (cq_doorbell),
    .cq_doorbell_eq     (cq_doorbell_eq),
    .error_valid        (check_error_valid),
    .error_kind         (check_error_kind),
    .error_cq           (check_error_cq),
    .completion         (completion),
    .discarded          (check_discarded),
    .between_events     (between_events),
    .doorbell_pending   (doorbell_pending)
  );

  assign checker_cq  = writeback_cq;
  assign error_valid = check_error_valid;
  assign error_cq    = check_error_cq;

  // sweep
  assign clear_start = clear_request && between_events && !sweeping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_reset   <= 1'b1;
      sweep_address <= '0;
    end else begin
      if (clear_start) begin
        sweeping      <= 1'b1;
        sweep_reset   <= 1'b0;
        sweep_address <= '0;
      end else if (sweep_step) begin
        sweep_address <= sweep_address + 10'd1;
        if (sweep_address == 10'd1023) begin
          sweeping    <= 1'b0;
          sweep_reset <= 1'b0;
        end
      end
    end
  end

  // counters
  logic [31:0] completions;
  logic [15:0] errors;
  logic [3:0]  first_kind;
  logic [9:0]  first_cq;
  logic [31:0] events;
  logic [15:0] line_reads;
  logic [15:0] polls;
  logic [15:0] ring_full_events;
  logic [15:0] ignored_events;
  logic [15:0] restarts;
  logic [15:0] repeats;
  logic [31:0] discarded;
  logic [EVENT_COUNT_W-1:0] issue_discarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completions      <= '0;
      errors           <= '0;
      first_kind       <= '0;
      first_cq         <= '0;
      events           <= '0;
      line_reads       <= '0;
      polls            <= '0;
      ring_full_events <= '0;
      ignored_events   <= '0;
      restarts         <= '0;
      repeats          <= '0;
      discarded        <= '0;
      issue_discarded  <= '0;
    end else if (clear_start) begin
      completions      <= '0;
      errors           <= '0;
      first_kind       <= '0;
      first_cq         <= '0;
      events           <= '0;
      line_reads       <= '0;
      polls            <= '0;
      ring_full_events <= '0;
      ignored_events   <= '0;
      restarts         <= '0;
      repeats          <= '0;
      discarded        <= '0;
      issue_discarded  <= '0;
    end else begin
      issue_discarded <= issue_discard ? issue_completions : '0;
      discarded <= discarded + 32'(issue_discarded) + 32'(check_discarded);
      if (completion)
        completions <= completions + 32'd1;
      if (check_error_valid) begin
        if (errors == 16'd0) begin
          first_kind <= check_error_kind;
          first_cq   <= check_error_cq;
        end
        if (errors != 16'hffff)
          errors <= errors + 16'd1;
      end
      if (event_taken)
        events <= events + 32'd1;
      if (tag_allocate)
        line_reads <= line_reads + 16'd1;
      if (poll_started)
        polls <= polls + 16'd1;
      if (ring_full_event)
        ring_full_events <= ring_full_events + 16'd1;
      if (ignored_event)
        ignored_events <= ignored_events + 16'd1;
      if (memory_restart)
        restarts <= restarts + 16'd1;
      repeats <= repeats + 16'(line_repeated) + 16'(poll_repeated);
    end
  end

  // register access
  logic        queue_read_wait;
  logic        queue_read_data;
  logic [6:0]  queue_read_address;
  logic        idle;
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign queue_read = queue_read_pending && !queue_collision;

  assign idle = tags_held == '0 && slots_held == '0 && events_waiting == '0 && jobs_held == '0
                && issue_state == ISSUE_IDLE && !read_valid && !doorbell_pending;

  always_comb begin
    status_word        = '0;
    status_word[0]     = idle;
    status_word[11:8]  = tags_held;
    status_word[14:12] = slots_held;
    status_word[19:16] = events_waiting;
    status_word[22:20] = jobs_held;
  end

  always_comb begin
    unique case (reg_address)
      ADDRESS_CONTROL:      read_word = {28'd0, clear_request || sweeping, rearm, stall, enable};
      ADDRESS_RATE:         read_word = {poll_gap, line_gap};
      ADDRESS_COMPLETIONS:  read_word = completions;
      ADDRESS_ERRORS:       read_word = {first_kind, 2'd0, first_cq, errors};
      ADDRESS_EVENTS:       read_word = events;
      ADDRESS_READS:        read_word = {polls, line_reads};
      ADDRESS_QUEUE_SELECT: read_word = {22'd0, queue_select};
      ADDRESS_EVENT_OTHER:  read_word = {ignored_events, ring_full_events};
      ADDRESS_RESTARTS:     read_word = {repeats, restarts};
      ADDRESS_STATUS:       read_word = status_word;
      ADDRESS_BACKOFF:      read_word = {29'd0, backoff_max};
      ADDRESS_DISCARDED:    read_word = discarded;
      default:              read_word = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable             <= 1'b0;
      stall              <= 1'b0;
      rearm              <= 1'b0;
      line_gap           <= '0;
      poll_gap           <= '0;
      queue_select       <= '0;
      backoff_max        <= 3'd6;
      clear_request      <= 1'b0;
      queue_read_pending <= 1'b0;
      queue_read_wait    <= 1'b0;
      queue_read_data    <= 1'b0;
      queue_read_address <= '0;
      reg_response_valid <= 1'b0;
      reg_response_data  <= '0;
    end else begin
      reg_response_valid <= 1'b0;
      queue_read_pending <= queue_read_pending && !queue_read;
      queue_read_wait    <= queue_read;
      queue_read_data    <= queue_read_wait;

      if (clear_start)
        clear_request <= 1'b0;

      if (reg_valid && reg_write) begin
        unique case (reg_address)
          ADDRESS_CONTROL: begin
            enable <= reg_data[0];
            stall  <= reg_data[1];
            rearm  <= reg_data[2];
            if (reg_data[3])
              clear_request <= 1'b1;
          end
          ADDRESS_RATE: begin
            line_gap <= reg_data[15:0];
            poll_gap <= reg_data[31:16];
          end
          ADDRESS_QUEUE_SELECT: queue_select <= reg_data[9:0];
          ADDRESS_BACKOFF:      backoff_max  <= reg_data[2:0];
          default: ;
        endcase
        reg_response_valid <= 1'b1;
        reg_response_data  <= '0;
      end else if (reg_valid && (reg_address == ADDRESS_QUEUE_COUNT || reg_address == ADDRESS_QUEUE_CRC
                                 || reg_address == ADDRESS_QUEUE_STATE)) begin
        queue_read_pending <= 1'b1;
        queue_read_address <= reg_address;
      end else if (reg_valid) begin
        reg_response_valid <= 1'b1;
        reg_response_data  <= read_word;
      end

      if (queue_read_data) begin
        reg_response_valid <= 1'b1;
        unique case (queue_read_address)
          ADDRESS_QUEUE_COUNT: reg_response_data <= totals_held.count;
          ADDRESS_QUEUE_CRC:   reg_response_data <= totals_held.crc;
          default:             reg_response_data <= {position_held.expected, 3'd0,
                                                     position_held.consumer_index};
        endcase
      end
    end
  end

endmodule
