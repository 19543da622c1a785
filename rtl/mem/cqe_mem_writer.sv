module cqe_mem_writer
  import cqe_pkg::*;
#(
  parameter int COUNT_W       = ORDER_COUNT_W,
  parameter int WRITE_COUNT_W = 8,
  parameter int LOG_DEPTH     = 64
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [3:0]                     flush_valid,
  output logic [3:0]                     flush_ready,
  input  flush_t [3:0]                   flush,

  output logic [3:0]                     stage_read,
  output logic [3:0][5:0]                stage_buffer,
  output logic [3:0]                     stage_row,
  input  logic [3:0][511:0]              stage_data,

  output logic [3:0]                     release_valid,
  output logic [3:0][5:0]                release_buffer,
  output logic [3:0][15:0]               merged_flushes,
  input  logic [3:0][15:0]               slice_flushes_pushed,

  input  logic                           event_write_valid,
  output logic                           event_write_ready,
  input  event_write_t                   event_write,

  input  logic                           read_valid,
  output logic                           read_ready,
  input  logic [LINE_ADDR_W-1:0]         read_line,
  input  logic                           read_single,
  input  logic                           read_half,
  input  logic [3:0]                     read_tag,
  output logic                           memory_restart,

  output logic [1:0]                     request_valid,
  input  logic [1:0]                     request_ready,
  output mem_request_t                   request,
  output logic [1:0]                     beat_valid,
  input  logic [1:0]                     beat_ready,
  output logic [127:0]                   beat_data,

  input  logic [3:0][1:0][COUNT_W-1:0]   issued,
  input  logic [1:0][WRITE_COUNT_W-1:0]  written,
  input  logic                           memory_up,
  input  logic                           memory_initialized,

  output logic [15:0]                    ecc_single,
  output logic [15:0]                    ecc_double
);

  typedef enum logic [3:0] {CLEAR, PICK, FETCH_WAIT, FETCH_DECODE, FETCH_FULL, FETCH_MINI, PUSH, REPLAY_NEXT,
                            REPLAY_LOAD, RESUME} state_t;

  localparam int RELEASE_W = (COUNT_W < 8) ? COUNT_W : 8;

  localparam logic [1:0] JOB_FLUSH = 2'd0;
  localparam logic [1:0] JOB_EVENT = 2'd1;
  localparam logic [1:0] JOB_READ  = 2'd2;

  state_t                      state;
  logic [1:0]                  job_kind;
  logic [1:0]                  job_slice;
  flush_t                      job_flush;
  event_write_t                job_event;
  logic [LINE_ADDR_W-1:0]      job_read_line;
  logic [1:0]                  flush_chip;
  logic                        event_chip;
  logic                        read_chip;
  logic [3:0]                  job_read_tag;
  logic                        job_read_single;
  logic                        job_read_half;
  record_t                     record;
  logic [7:1][55:0]            mini_row;
  logic                        line_index;
  logic [1:0]                  beat;
  logic                        pred_chip;
  logic [COUNT_W-1:0]          pred_index;
  logic [1:0][1:0]             chip_lines;
  logic [2:0]                  round_robin;
  logic [9:0]                  clear_address;
  logic [7:0][COUNT_W-1:0]      sent;

  // replay log
  localparam int LOG_INDEX_W = $clog2(LOG_DEPTH);
  localparam int PAYLOAD_W   = $bits(event_write_t);

  typedef struct packed {
    logic                     is_event;
    logic [1:0]               slice;
    logic                     line_index;
    logic                     depend;
    logic [ORDER_COUNT_W-1:0] depend_index;
    logic [ORDER_COUNT_W-1:0] depend_snapshot;
    logic [PAYLOAD_W-1:0]     payload;
  } log_entry_t;

  log_entry_t               log_write_data;
  log_entry_t               log_entry;
  flush_t                   log_flush;
  logic                     log_write;
  logic                     log_read;
  logic [LOG_INDEX_W:0]     log_head;
  logic [LOG_INDEX_W:0]     log_tail;
  logic [LOG_INDEX_W:0]     log_walk;
  logic [LOG_DEPTH-1:0]     log_chip;
  logic                     log_room;
  logic                     log_retire;
  logic                     head_chip;
  logic [1:0][WRITE_COUNT_W-1:0] retired;
  logic                     log_single;
  logic                     log_double;
  logic [15:0]              log_single_count;
  logic [15:0]              log_double_count;

  // memory reset seen from the engine side
  logic memory_up_q;
  logic memory_lost;
  logic replay_wanted;
  logic replaying;
  logic suspended;
  logic resuming;

  // replay walk, against the writes of each chip issued when the memory side left reset
  logic [1:0][WRITE_COUNT_W-1:0] replay_written;
  logic [1:0][WRITE_COUNT_W-1:0] walk_position;
  logic [WRITE_COUNT_W-1:0]      walk_lag;
  logic                          walk_chip;
  logic                          walk_done;
  logic                          walk_issued;
  logic                          replay_chip;

  logic                     replay_depend;
  logic [ORDER_COUNT_W-1:0] replay_depend_index;
  logic [ORDER_COUNT_W-1:0] replay_depend_snapshot;

  // the job that a memory reset interrupted
  logic [1:0]   saved_kind;
  logic [1:0]   saved_slice;
  logic         saved_line_index;
  flush_t       saved_flush;
  event_write_t saved_event;

  // order table
  logic                        order_write;
  logic [9:0]                  order_write_address;
  logic [COUNT_W:0]            order_write_data;
  logic                        order_read;
  logic [9:0]                  order_read_address;
  logic [COUNT_W:0]            order_read_data;
  logic                        order_single;
  logic                        order_double;
  logic [15:0]                 order_single_count;
  logic [15:0]                 order_double_count;

  cqe_mem #(.DEPTH(NUM_CQ), .WIDTH(COUNT_W + 1), .ECC(1)) order_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (order_write),
    .write_address (order_write_address),
    .write_data    (order_write_data),
    .read_enable   (order_read),
    .read_address  (order_read_address),
    .read_data     (order_read_data),
    .read_single   (order_single),
    .read_double   (order_double),
    .single_count  (order_single_count),
    .double_count  (order_double_count),
    .count_clear   (1'b0)
  );

  // event gate, one cycle behind the event head
  // an event waits while its flush mark lies in (merged, pushed] of its slice. a pending event
  // can wait any time for its arm, so a mark of any age outside that window has been merged.
  logic [15:0] event_lead;
  logic [15:0] event_window;
  logic        event_waits;
  logic        event_gate;
  logic        event_eligible;

  assign event_lead     = event_write.flush_mark - merged_flushes[event_write.slice];
  assign event_window   = slice_flushes_pushed[event_write.slice] - merged_flushes[event_write.slice];
  assign event_waits    = event_lead != '0 && event_lead <= event_window;
  assign event_eligible = event_write_valid && event_gate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      event_gate <= 1'b0;
    else
      event_gate <= event_write_valid && !event_write_ready && !event_waits;
  end

  // reads are taken from one restart pulse to the next loss of the memory side, so that no
  // beat of a read taken before a restart can arrive after it
  logic reads_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_open     <= 1'b0;
      memory_restart <= 1'b0;
    end else begin
      memory_restart <= 1'b0;
      if (!memory_up || !memory_initialized) begin
        reads_open <= 1'b0;
      end else if (!reads_open) begin
        reads_open     <= 1'b1;
        memory_restart <= 1'b1;
      end
    end
  end

  // round robin over four slices, events and reads
  // the choice is registered. a slice or the event unit keeps its head until it is granted,
  // and every grant to one of them is followed by at least two cycles outside PICK, so the
  // registered choice is never stale when it is used. a read is checked again when granted.
  logic [5:0] candidates;
  logic [5:0] choice;
  logic [5:0] choice_q;
  logic [5:0] grant;
  logic       pick_allowed;
  logic [1:0] grant_slice;
  logic [2:0] grant_index;

  assign candidates = {read_valid && reads_open, event_eligible, flush_valid};

  always_comb begin
    choice = '0;
    for (int step = 0; step < 6; step++) begin
      logic [3:0] index;
      index = 4'(round_robin) + 4'(step);
      if (index >= 4'd6) index = index - 4'd6;
      if (candidates[index[2:0]] && choice == '0) choice[index[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      choice_q <= '0;
    else
      choice_q <= (state == PICK && choice_q != '0) ? '0 : choice;
  end

  // a read is granted only while it is still offered and reads are open
  assign grant = (state == PICK && pick_allowed) ? choice_q & {read_valid && reads_open, 5'b11111} : '0;

  always_comb begin
    grant_index = 3'd0;
    for (int index = 0; index < 6; index++)
      if (choice_q[index]) grant_index = 3'(index);
    grant_slice = grant_index[1:0];
  end

  assign flush_ready       = grant[3:0];
  assign event_write_ready = grant[4];
  assign read_ready        = grant[5];

  // staging and order table reads
  // the read ports are driven straight from flops, since the slices lie across the device. a
  // slice returns the decoded staging word two cycles after its read, so a read set up in PICK
  // or RESUME returns its data in FETCH_FULL, three cycles later, and the mini row one cycle
  // after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read         <= '0;
      stage_buffer       <= '0;
      stage_row          <= '0;
      order_read         <= 1'b0;
      order_read_address <= '0;
    end else begin
      stage_read <= '0;
      for (int k = 0; k < 4; k++) begin
        stage_buffer[k] <= (state == PICK) ? flush[k].buffer : job_flush.buffer;
        stage_row[k]    <= state == FETCH_WAIT;
      end
      if (state == PICK)
        stage_read <= grant[3:0];
      else if (state == RESUME && job_kind == JOB_FLUSH)
        stage_read[job_slice] <= 1'b1;
      else if (state == FETCH_WAIT && job_kind == JOB_FLUSH && job_flush.length > 4'd1)
        stage_read[job_slice] <= 1'b1;

      order_read         <= grant[4:0] != '0;
      order_read_address <= grant[4] ? event_write.cq : flush[grant_slice].cq;
    end
  end

  // current line
  logic [LINE_ADDR_W-1:0] line_addr;
  logic                   line_chip_index;
  logic                   line_has_data;
  logic                   line_counted;
  logic                   line_last;
  logic                   line_single;
  logic                   line_half;
  logic                   beat_last;

  always_comb begin
    case (job_kind)
      JOB_FLUSH: line_addr = line_index ? job_flush.line1_addr : job_flush.line0_addr;
      JOB_EVENT: line_addr = job_event.line_addr;
      default:   line_addr = job_read_line;
    endcase
    case (job_kind)
      JOB_FLUSH: line_chip_index = flush_chip[line_index];
      JOB_EVENT: line_chip_index = event_chip;
      default:   line_chip_index = read_chip;
    endcase
    line_has_data   = job_kind != JOB_READ;
    line_counted    = job_kind == JOB_FLUSH;
    line_last       = job_kind != JOB_FLUSH || line_index || job_flush.length <= 4'd1;
    // an event is one burst with two beats, of which only the beat of its entry is enabled
    line_single     = job_kind == JOB_EVENT || job_kind == JOB_READ && job_read_single;
    line_half       = (job_kind == JOB_EVENT) ? job_event.sub[1] : job_read_half;
    beat_last       = line_single ? beat[0] : beat == 2'd3;
  end

  // line contents
  trailer_t          trailer;
  title_word_t       title;
  event_entry_t      entry;
  logic [15:0]       mini_tail;
  logic [7:0][55:0]  minis;

  always_comb begin
    trailer.owner  = line_index ? job_flush.line1_owner : job_flush.line0_owner;
    trailer.layout = job_flush.layout;
    trailer.count  = job_flush.length;
    if (line_index)
      trailer.kind = LINE_MINI;
    else if (job_flush.length > 4'd1)
      trailer.kind = LINE_TITLE;
    else
      trailer.kind = LINE_FULL;

    title.zero   = '0;
    title.cq     = record.cq;
    title.flow   = record.flow;
    title.status = record.status;
    title.opcode = record.opcode;
    title.source = record.source;

    mini_tail = (job_flush.layout == LAYOUT_HASH) ? record.flow_hash : record.checksum;

    minis[0] = {mini_tail, record.byte_count, record.wqe_counter};
    for (int i = 1; i < 8; i++)
      minis[i] = (4'(i) < job_flush.length) ? mini_row[i] : '0;

    entry                = '0;
    entry.owner          = job_event.owner;
    entry.kind           = job_event.kind;
    entry.producer_index = job_event.producer_index;
    entry.generation     = job_event.generation;
    entry.cq             = job_event.cq;
  end

  always_comb begin
    beat_data = '0;
    if (job_kind == JOB_EVENT) begin
      if (job_event.sub[0] == beat[0]) beat_data = entry;
    end else if (line_index) begin
      case (beat)
        2'd0: beat_data = {8'd0, minis[1], 8'd0, minis[0]};
        2'd1: beat_data = {8'd0, minis[3], 8'd0, minis[2]};
        2'd2: beat_data = {8'd0, minis[5], 8'd0, minis[4]};
        default: beat_data = {trailer, minis[7], 8'd0, minis[6]};
      endcase
    end else if (beat == 2'd0) begin
      beat_data = (job_flush.length > 4'd1) ? {64'd0, title} : record;
    end else if (beat == 2'd3) begin
      beat_data[127:120] = trailer;
    end
  end

  // push handshake, the request goes with the last beat
  logic push_request;
  logic push_beat;

  always_comb begin
    request_valid = '0;
    beat_valid    = '0;
    push_request  = 1'b0;
    push_beat     = 1'b0;
    if (state == PUSH && !replay_wanted) begin
      if (!line_has_data) begin
        request_valid[line_chip_index] = 1'b1;
        push_request = request_ready[line_chip_index];
      end else if (!beat_last) begin
        beat_valid[line_chip_index] = 1'b1;
        push_beat = beat_ready[line_chip_index];
      end else begin
        request_valid[line_chip_index] = beat_ready[line_chip_index];
        beat_valid[line_chip_index]    = request_ready[line_chip_index];
        push_request = beat_ready[line_chip_index] && request_ready[line_chip_index];
        push_beat    = push_request;
      end
    end
  end

  // request fields and ordering
  logic [COUNT_W-1:0] line_sent_index;

  assign line_sent_index = sent[{job_slice, line_chip_index}] + 1'b1;

  always_comb begin
    request                 = '0;
    request.read            = job_kind == JOB_READ;
    request.single          = line_single;
    request.half            = line_half;
    request.chip_line       = chip_line(line_addr);
    request.counted         = line_counted;
    request.slice           = job_slice;
    // byte enables are whole beats, so the request tag carries the beat mask of a write
    case (job_kind)
      JOB_READ:  request.tag = job_read_tag;
      JOB_EVENT: request.tag = 4'b0001 << job_event.sub;
      default:   request.tag = 4'b1111;
    endcase
    if (replaying) begin
      request.depend          = replay_depend;
      request.depend_slice    = job_slice;
      request.depend_index    = replay_depend_index;
      request.depend_snapshot = replay_depend_snapshot;
    end else if (job_kind != JOB_READ && pred_chip != line_chip_index) begin
      request.depend          = 1'b1;
      request.depend_slice    = job_slice;
      request.depend_index    = ORDER_COUNT_W'(pred_index);
      request.depend_snapshot = ORDER_COUNT_W'(sent[{job_slice, pred_chip}]);
    end
  end

  always_comb begin
    order_write         = 1'b0;
    order_write_address = job_flush.cq;
    order_write_data    = {line_chip_index, line_sent_index};
    if (state == CLEAR) begin
      order_write         = 1'b1;
      order_write_address = clear_address;
      order_write_data    = '0;
    end else if (push_request && line_counted && line_last && !replaying) begin
      order_write = 1'b1;
    end
  end

  // release queues
  // the four queues share one memory with SECDED, a quarter each. the head of every queue is
  // held in a register, refilled in a fetch slot that visits the slices in turn.
  logic [3:0]                   release_push;
  logic [9:0]                   release_entry;
  logic [3:0][5:0]              release_tail;
  logic [3:0][5:0]              release_fetch;
  logic [3:0][6:0]              release_stored;
  logic [3:0]                   release_head_valid;
  logic [3:0][9:0]              release_head;
  logic [3:0]                   release_go;
  logic [1:0][1:0]              final_lines;
  logic [1:0]                   fetch_slot;
  logic                         fetch_read;
  logic                         fetch_loading;
  logic [1:0]                   fetch_loading_slot;
  logic [9:0]                   fetch_data;
  logic                         release_single;
  logic                         release_double;
  logic [15:0]                  release_single_count;
  logic [15:0]                  release_double_count;

  always_comb begin
    final_lines = chip_lines;
    final_lines[line_chip_index] = chip_lines[line_chip_index] + 2'd1;
  end

  assign release_entry = {final_lines[1], final_lines[0], job_flush.buffer};

  // an entry written at an edge is read at a later edge only, so the memory's behaviour on a
  // read of the address being written does not matter
  assign fetch_read = release_stored[fetch_slot] != '0 && !release_head_valid[fetch_slot];

  cqe_mem #(.DEPTH(4 * NUM_BUFFERS), .WIDTH(10), .ECC(1)) release_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (release_push != '0),
    .write_address ({job_slice, release_tail[job_slice]}),
    .write_data    (release_entry),
    .read_enable   (fetch_read),
    .read_address  ({fetch_slot, release_fetch[fetch_slot]}),
    .read_data     (fetch_data),
    .read_single   (release_single),
    .read_double   (release_double),
    .single_count  (release_single_count),
    .double_count  (release_double_count),
    .count_clear   (1'b0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_slot         <= '0;
      fetch_loading      <= 1'b0;
      fetch_loading_slot <= '0;
    end else begin
      fetch_slot         <= fetch_slot + 1'b1;
      fetch_loading      <= fetch_read;
      fetch_loading_slot <= fetch_slot;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : release_queue
    // released counts, and the same plus one, so that the test is an equality. a slice has
    // at most 128 lines in flight per chip, so the low eight bits decide it.
    logic [1:0][RELEASE_W-1:0] released;
    logic [1:0][RELEASE_W-1:0] released_next;
    logic [1:0]              one_issued;
    logic [1:0]              two_issued;
    logic [1:0]              chip_done;
    logic                    fetched;
    logic                    loaded;

    assign release_push[k] = push_request && line_counted && line_last && !replaying && job_slice == 2'(k);
    assign fetched         = fetch_read && fetch_slot == 2'(k);
    assign loaded          = fetch_loading && fetch_loading_slot == 2'(k);

    for (genvar c = 0; c < 2; c++) begin : chip
      logic [1:0] lines;
      assign lines         = release_head[k][7 + 2 * c -: 2];
      assign one_issued[c] = issued[k][c][RELEASE_W-1:0] != released[c];
      assign two_issued[c] = one_issued[c] && issued[k][c][RELEASE_W-1:0] != released_next[c];
      assign chip_done[c]  = lines == 2'd0 || lines == 2'd1 && one_issued[c] || two_issued[c];
    end

    assign release_go[k] = release_head_valid[k] && chip_done == 2'b11;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_tail[k]       <= '0;
        release_fetch[k]      <= '0;
        release_stored[k]     <= '0;
        release_head_valid[k] <= 1'b0;
        release_head[k]       <= '0;
        released              <= '0;
        released_next         <= {RELEASE_W'(1), RELEASE_W'(1)};
        release_valid[k]      <= 1'b0;
        release_buffer[k]     <= '0;
      end else begin
        release_valid[k]  <= release_go[k];
        release_buffer[k] <= release_head[k][5:0];
        if (release_push[k])
          release_tail[k] <= release_tail[k] + 1'b1;
        if (fetched)
          release_fetch[k] <= release_fetch[k] + 1'b1;
        release_stored[k] <= release_stored[k] + 7'(release_push[k]) - 7'(fetched);
        if (loaded) begin
          release_head_valid[k] <= 1'b1;
          release_head[k]       <= fetch_data;
        end else if (release_go[k]) begin
          release_head_valid[k] <= 1'b0;
        end
        if (release_go[k]) begin
          for (int c = 0; c < 2; c++) begin
            released[c]      <= released[c] + RELEASE_W'(release_head[k][7 + 2 * c -: 2]);
            released_next[c] <= released_next[c] + RELEASE_W'(release_head[k][7 + 2 * c -: 2]);
          end
        end
      end
    end
  end

  // replay log of pushed writes, oldest first, until their chip reports them issued
  assign log_flush = log_entry.payload[$bits(flush_t)-1:0];
  assign log_write = push_request && line_has_data && !replaying;
  assign log_read  = state == REPLAY_NEXT;

  always_comb begin
    log_write_data                 = '0;
    log_write_data.is_event        = job_kind == JOB_EVENT;
    log_write_data.slice           = job_slice;
    log_write_data.line_index      = line_index;
    log_write_data.depend          = request.depend;
    log_write_data.depend_index    = request.depend_index;
    log_write_data.depend_snapshot = request.depend_snapshot;
    log_write_data.payload         = (job_kind == JOB_EVENT) ? PAYLOAD_W'(job_event) : PAYLOAD_W'(job_flush);
  end

  cqe_mem #(.DEPTH(LOG_DEPTH), .WIDTH($bits(log_entry_t)), .ECC(1)) replay_log (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (log_write),
    .write_address (log_tail[LOG_INDEX_W-1:0]),
    .write_data    (log_write_data),
    .read_enable   (log_read),
    .read_address  (log_walk[LOG_INDEX_W-1:0]),
    .read_data     (log_entry),
    .read_single   (log_single),
    .read_double   (log_double),
    .single_count  (log_single_count),
    .double_count  (log_double_count),
    .count_clear   (1'b0)
  );

  // a chip issues in push order, so the head retires once its chip has issued one write
  // more than the log has retired for it
  assign head_chip  = log_chip[log_head[LOG_INDEX_W-1:0]];
  assign log_retire = log_head != log_tail && written[head_chip] != retired[head_chip];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_head <= '0;
      log_tail <= '0;
      log_chip <= '0;
      log_room <= 1'b0;
      retired  <= '0;
    end else begin
      if (log_write) begin
        log_tail <= log_tail + 1'b1;
        log_chip[log_tail[LOG_INDEX_W-1:0]] <= line_chip_index;
      end
      if (log_retire) begin
        log_head <= log_head + 1'b1;
        retired[head_chip] <= retired[head_chip] + 1'b1;
      end
      // a job pushes at most two writes after it is picked
      log_room <= (LOG_INDEX_W + 1)'(log_tail - log_head) <= (LOG_INDEX_W + 1)'(LOG_DEPTH - 4);
    end
  end

  assign memory_lost  = memory_up_q && !memory_up;
  assign pick_allowed = log_room && !replay_wanted;

  // replay walk
  assign walk_chip   = log_chip[log_walk[LOG_INDEX_W-1:0]];
  assign walk_lag    = replay_written[walk_chip] - walk_position[walk_chip];
  assign walk_issued = walk_lag != '0 && !walk_lag[WRITE_COUNT_W-1];
  assign walk_done   = log_walk == log_tail;

  // job sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= CLEAR;
      clear_address  <= '0;
      round_robin    <= '0;
      job_kind       <= JOB_FLUSH;
      job_slice      <= '0;
      line_index     <= 1'b0;
      beat           <= '0;
      pred_chip      <= 1'b0;
      pred_index     <= '0;
      chip_lines     <= '0;
      sent           <= '0;
      merged_flushes <= '0;
      memory_up_q    <= 1'b0;
      replay_wanted  <= 1'b0;
      replaying      <= 1'b0;
      suspended      <= 1'b0;
      resuming       <= 1'b0;
      replay_written <= '0;
      walk_position  <= '0;
      log_walk       <= '0;
      replay_chip    <= 1'b0;
      replay_depend  <= 1'b0;
      replay_depend_index    <= '0;
      replay_depend_snapshot <= '0;
      saved_kind       <= JOB_FLUSH;
      saved_slice      <= '0;
      saved_line_index <= 1'b0;
    end else begin
      memory_up_q <= memory_up;
      if (memory_lost)
        replay_wanted <= 1'b1;

      case (state)
        CLEAR: begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == 10'(NUM_CQ - 1)) state <= PICK;
        end

        PICK: begin
          line_index <= 1'b0;
          beat       <= '0;
          chip_lines <= '0;
          if (replay_wanted && memory_up && !memory_lost) begin
            state <= REPLAY_NEXT;
          end else if (grant != '0) begin
            round_robin <= (grant_index == 3'd5) ? 3'd0 : grant_index + 3'd1;
            if (grant[3:0] != '0) begin
              job_kind  <= JOB_FLUSH;
              job_slice <= grant_slice;
              state     <= FETCH_WAIT;
            end else if (grant[4]) begin
              job_kind  <= JOB_EVENT;
              job_slice <= event_write.slice;
              state     <= FETCH_WAIT;
            end else begin
              job_kind  <= JOB_READ;
              state     <= PUSH;
            end
          end
        end

        FETCH_WAIT:
          if (job_kind == JOB_FLUSH)
            state <= FETCH_DECODE;
          else
            state <= FETCH_FULL;

        FETCH_DECODE: state <= FETCH_FULL;

        FETCH_FULL: begin
          if (!replaying && !resuming)
            {pred_chip, pred_index} <= order_read_data;
          // the mini records land in the first push cycle, which line 0 does not need them for,
          // so only a job that starts at line 1 waits for them
          if (job_kind == JOB_FLUSH && job_flush.length > 4'd1 && line_index)
            state <= FETCH_MINI;
          else
            state <= PUSH;
        end

        FETCH_MINI: state <= PUSH;

        PUSH: begin
          resuming <= 1'b0;
          if (replay_wanted) begin
            // beats pushed before the reset were lost with the fifo, so the line starts again
            beat <= '0;
            if (memory_up && !memory_lost) begin
              // a read in hand is dropped, and the consumer asks again after the restart
              if (!replaying && job_kind != JOB_READ) begin
                suspended        <= 1'b1;
                saved_kind       <= job_kind;
                saved_slice      <= job_slice;
                saved_line_index <= line_index;
              end
              state <= REPLAY_NEXT;
            end
          end else begin
            if (push_beat) beat <= beat + 1'b1;
            if (push_request) begin
              beat <= '0;
              if (replaying) begin
                state <= REPLAY_NEXT;
              end else begin
                if (line_counted) begin
                  sent[{job_slice, line_chip_index}] <= line_sent_index;
                  pred_chip  <= line_chip_index;
                  pred_index <= line_sent_index;
                  chip_lines <= final_lines;
                end
                if (line_last) begin
                  state <= PICK;
                  if (line_counted)
                    merged_flushes[job_slice] <= merged_flushes[job_slice] + 1'b1;
                end else begin
                  line_index <= 1'b1;
                end
              end
            end
          end
        end

        REPLAY_NEXT: begin
          if (replay_wanted) begin
            // the walk starts at the oldest write not yet retired, once the issued counts
            // are final
            if (memory_up && !memory_lost) begin
              replay_wanted  <= 1'b0;
              replaying      <= 1'b1;
              replay_written <= written;
              walk_position  <= retired;
              log_walk       <= log_head;
            end
          end else if (walk_done) begin
            replaying <= 1'b0;
            if (suspended) begin
              suspended  <= 1'b0;
              resuming   <= 1'b1;
              job_kind   <= saved_kind;
              job_slice  <= saved_slice;
              line_index <= saved_line_index;
              state      <= RESUME;
            end else begin
              state <= PICK;
            end
          end else begin
            log_walk    <= log_walk + 1'b1;
            replay_chip <= walk_chip;
            walk_position[walk_chip] <= walk_position[walk_chip] + 1'b1;
            if (!walk_issued)
              state <= REPLAY_LOAD;
          end
        end

        REPLAY_LOAD: begin
          job_kind   <= log_entry.is_event ? JOB_EVENT : JOB_FLUSH;
          job_slice  <= log_entry.slice;
          line_index <= log_entry.line_index;
          beat       <= '0;
          replay_depend          <= log_entry.depend;
          replay_depend_index    <= log_entry.depend_index;
          replay_depend_snapshot <= log_entry.depend_snapshot;
          state      <= RESUME;
        end

        RESUME: begin
          beat  <= '0;
          state <= state_t'((job_kind == JOB_FLUSH) ? FETCH_WAIT : PUSH);
        end

        default: state <= PICK;
      endcase
    end
  end

  // job payload
  logic [511:0] stage_selected;
  logic         mini_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mini_due <= 1'b0;
    else
      mini_due <= state == FETCH_FULL;
  end

  always_comb begin
    stage_selected = stage_data[0];
    for (int k = 1; k < 4; k++)
      if (job_slice == 2'(k)) stage_selected = stage_data[k];
  end

  // the chips of the job's lines are kept beside it, off the push path
  event_write_t log_event;

  assign log_event = log_entry.payload;

  always_ff @(posedge clk) begin
    if (state == PICK) begin
      job_flush     <= flush[grant_slice];
      job_event     <= event_write;
      job_read_line <= read_line;
      job_read_tag  <= read_tag;
      job_read_single <= read_single;
      job_read_half <= read_half;
      flush_chip    <= {line_chip(flush[grant_slice].line1_addr), line_chip(flush[grant_slice].line0_addr)};
      event_chip    <= line_chip(event_write.line_addr);
      read_chip     <= line_chip(read_line);
    end
    if (state == PUSH && replay_wanted && !replaying) begin
      saved_flush <= job_flush;
      saved_event <= job_event;
    end
    if (state == REPLAY_LOAD) begin
      job_flush  <= log_flush;
      job_event  <= log_event;
      flush_chip <= {2{replay_chip}};
      event_chip <= replay_chip;
    end
    if (state == REPLAY_NEXT && walk_done && suspended) begin
      job_flush  <= saved_flush;
      job_event  <= saved_event;
      flush_chip <= {line_chip(saved_flush.line1_addr), line_chip(saved_flush.line0_addr)};
      event_chip <= line_chip(saved_event.line_addr);
    end
    if (state == FETCH_FULL)
      record <= stage_selected[127:0];
    if (mini_due)
      for (int i = 1; i < 8; i++)
        mini_row[i] <= stage_selected[64 * i +: 56];
  end

  assign ecc_single = order_single_count + log_single_count + release_single_count;
  assign ecc_double = order_double_count + log_double_count + release_double_count;

  wire unused = &{1'b0, order_single, order_double, log_single, log_double, release_single, release_double,
                  job_event.slice, job_event.flush_mark};

endmodule
