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
  input  logic [3:0]                     flush_uncorrectable,

  output logic [3:0]                     stage_read,
  output logic [3:0][5:0]                stage_buffer,
  output logic [3:0]                     stage_row,
  output logic [3:0][7:0]                stage_lanes,
  input  logic [3:0][511:0]              stage_data,
  input  logic [3:0][7:0]                stage_uncorrectable,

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

  localparam int RELEASE_W   = (COUNT_W < 8) ? COUNT_W : 8;
  localparam int LOG_INDEX_W = $clog2(LOG_DEPTH);
  // the slice and flush mark of an event are spent at the merge, so the log drops them
  localparam int PAYLOAD_W   = $bits(event_write_t) - 2 - ORDER_COUNT_W;

  typedef struct packed {
    logic                     is_event;
    logic [1:0]               slice;
    logic                     line_index;
    logic                     depend;
    logic [ORDER_COUNT_W-1:0] depend_index;
    logic [ORDER_COUNT_W-1:0] depend_snapshot;
    logic [PAYLOAD_W-1:0]     payload;
  } log_entry_t;

  // what a line slot needs besides its data
  typedef struct packed {
    mem_request_t request;
    logic         chip;
    trailer_t     trailer;
    logic         single;
    logic         mini;
    logic         event_beat;
  } slot_descriptor_t;

  // memory reset seen from the engine side
  // the writer halts in the cycle in which memory_up falls, and captures the written counts in
  // the first cycle in which it is high again
  logic memory_up_q;
  logic memory_lost;
  logic replay_wanted;
  logic halt;
  logic capture;

  assign memory_lost = memory_up_q && !memory_up;
  assign halt        = memory_lost || replay_wanted;
  assign capture     = replay_wanted && memory_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_up_q   <= 1'b0;
      replay_wanted <= 1'b0;
    end else begin
      memory_up_q <= memory_up;
      if (memory_lost)
        replay_wanted <= 1'b1;
      else if (capture)
        replay_wanted <= 1'b0;
    end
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

  // order table clear after reset
  logic       clearing;
  logic [9:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 10'(NUM_CQ - 1)) clearing <= 1'b0;
    end
  end

  // event gate, one cycle behind the event head
  // an event waits while its flush mark lies in (merged, pushed] of its slice. a pending event
  // can wait any time for its arm, so a mark of any age outside that window has been merged.
  logic [15:0] event_lead;
  logic [15:0] event_window;
  logic        event_waits;
  logic        event_gate;

  assign event_lead   = event_write.flush_mark - merged_flushes[event_write.slice];
  assign event_window = slice_flushes_pushed[event_write.slice] - merged_flushes[event_write.slice];
  assign event_waits  = event_lead != '0 && event_lead <= event_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      event_gate <= 1'b0;
    else
      event_gate <= event_write_valid && !event_write_ready && !event_waits;
  end

  // merge round robin over four slices and the event head
  // the choice is registered and reads zero in the two cycles after a grant, so a grant never
  // uses a head that the grant before it has taken
  logic [4:0] candidates;
  logic [4:0] choice;
  logic [4:0] choice_q;
  logic [4:0] grant;
  logic       granted;
  logic       granted_q;
  logic [2:0] round_robin;
  logic [2:0] grant_index;
  logic       log_room;

  assign candidates = {event_write_valid && event_gate, flush_valid};

  always_comb begin
    choice = '0;
    for (int step = 0; step < 5; step++) begin
      logic [3:0] index;
      index = 4'(round_robin) + 4'(step);
      if (index >= 4'd5) index = index - 4'd5;
      if (candidates[index[2:0]] && choice == '0) choice[index[2:0]] = 1'b1;
    end
  end

  assign grant   = (log_room && !clearing) ? choice_q & {event_write_valid, flush_valid} : '0;
  assign granted = grant != '0;

  always_comb begin
    grant_index = 3'd0;
    for (int index = 0; index < 5; index++)
      if (choice_q[index]) grant_index = 3'(index);
  end

  assign flush_ready       = grant[3:0];
  assign event_write_ready = grant[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_q    <= '0;
      granted_q   <= 1'b0;
      round_robin <= '0;
    end else begin
      choice_q  <= (granted || granted_q) ? '0 : choice;
      granted_q <= granted;
      if (granted)
        round_robin <= (grant_index == 3'd4) ? 3'd0 : grant_index + 3'd1;
    end
  end

  // merge job, G is the grant
  logic               job_event;
  logic               job_discard;
  logic [1:0]         job_slice;
  flush_t             job_flush;
  event_write_t       job_write;
  logic [1:0]         job_chip;
  logic               job_two;
  logic [3:1]         job_step;
  logic               pred_chip;
  logic [COUNT_W-1:0] pred_index;
  logic [1:0][COUNT_W-1:0] sent_base;
  logic [1:0][COUNT_W-1:0] sent_one;
  logic [1:0][COUNT_W-1:0] sent_two;
  logic [7:0][COUNT_W-1:0] sent;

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_step           <= '0;
      order_read         <= 1'b0;
      order_read_address <= '0;
    end else begin
      job_step           <= {job_step[2:1], granted};
      order_read         <= granted;
      order_read_address <= grant[4] ? event_write.cq : flush[grant_index[1:0]].cq;
    end
  end

  // G: job register, G+2: predecessor and the sent counts of the slice
  always_ff @(posedge clk) begin
    if (granted) begin
      job_event <= grant[4];
      job_discard <= !grant[4] && flush_uncorrectable[grant_index[1:0]];
      job_slice <= grant[4] ? event_write.slice : grant_index[1:0];
      job_flush <= flush[grant_index[1:0]];
      job_write <= event_write;
      job_two   <= flush[grant_index[1:0]].length > 4'd1;
      job_chip  <= grant[4] ? {2{line_chip(event_write.line_addr)}}
                            : {line_chip(flush[grant_index[1:0]].line1_addr),
                               line_chip(flush[grant_index[1:0]].line0_addr)};
    end
    if (job_step[2]) begin
      {pred_chip, pred_index} <= order_read_data;
      // an order word with a double error is replaced by the last line of the slice on the
      // other chip, which the write can only wait for longer than its true predecessor
      if (order_double) begin
        pred_chip  <= !job_chip[0];
        pred_index <= sent[{job_slice, !job_chip[0]}];
      end
      for (int c = 0; c < 2; c++) begin
        sent_base[c] <= sent[{job_slice, 1'(c)}];
        sent_one[c]  <= sent[{job_slice, 1'(c)}] + COUNT_W'(1);
        sent_two[c]  <= sent[{job_slice, 1'(c)}] + COUNT_W'(2);
      end
    end
  end

  // G+3: fields of the job's writes
  logic               line0_chip;
  logic               line1_chip;
  logic [COUNT_W-1:0] line0_index;
  logic [COUNT_W-1:0] line1_index;
  logic               first_depend;
  logic [COUNT_W-1:0] first_snapshot;
  log_entry_t         first_entry;
  log_entry_t         second_entry;
  logic               second_chip;
  logic               second_write;
  logic               merge_write;
  logic               merge_count;
  logic               merge_flush;
  logic [1:0][1:0]    chip_lines;

  // a flush request with a double error is counted as merged and writes nothing else
  assign merge_write = job_step[3] && !job_discard;
  assign merge_count = job_step[3] && !job_event;
  assign merge_flush = merge_count && !job_discard;

  assign line0_chip     = job_chip[0];
  assign line1_chip     = job_chip[1];
  assign line0_index    = sent_one[line0_chip];
  assign line1_index    = (line1_chip == line0_chip) ? sent_two[line0_chip] : sent_one[line1_chip];
  assign first_depend   = pred_chip != line0_chip;
  assign first_snapshot = sent_base[pred_chip];

  always_comb begin
    for (int c = 0; c < 2; c++)
      chip_lines[c] = 2'(line0_chip == 1'(c)) + 2'(job_two && line1_chip == 1'(c));

    first_entry                 = '0;
    first_entry.is_event        = job_event;
    first_entry.slice           = job_slice;
    first_entry.line_index      = 1'b0;
    first_entry.depend          = first_depend;
    first_entry.depend_index    = first_depend ? ORDER_COUNT_W'(pred_index) : '0;
    first_entry.depend_snapshot = first_depend ? ORDER_COUNT_W'(first_snapshot) : '0;
    first_entry.payload         = job_event ? PAYLOAD_W'(job_write) : PAYLOAD_W'(job_flush);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent           <= '0;
      merged_flushes <= '0;
      second_write   <= 1'b0;
      second_entry   <= '0;
      second_chip    <= 1'b0;
    end else begin
      second_write <= merge_flush && job_two;
      if (merge_count)
        merged_flushes[job_slice] <= merged_flushes[job_slice] + 1'b1;
      if (merge_flush) begin
        for (int c = 0; c < 2; c++)
          case (chip_lines[c])
            2'd0:    sent[{job_slice, 1'(c)}] <= sent_base[c];
            2'd1:    sent[{job_slice, 1'(c)}] <= sent_one[c];
            default: sent[{job_slice, 1'(c)}] <= sent_two[c];
          endcase
        second_chip                  <= line1_chip;
        second_entry                 <= first_entry;
        second_entry.line_index      <= 1'b1;
        second_entry.depend          <= line1_chip != line0_chip;
        second_entry.depend_index    <= (line1_chip != line0_chip) ? ORDER_COUNT_W'(line0_index) : '0;
        second_entry.depend_snapshot <= (line1_chip != line0_chip) ? ORDER_COUNT_W'(line0_index) : '0;
      end
    end
  end

  always_comb begin
    order_write         = 1'b0;
    order_write_address = job_flush.cq;
    order_write_data    = job_two ? {line1_chip, line1_index} : {line0_chip, line0_index};
    if (clearing) begin
      order_write         = 1'b1;
      order_write_address = clear_address;
      order_write_data    = '0;
    end else if (merge_flush) begin
      order_write = 1'b1;
    end
  end

  // replay log, every merged write until its chip reports it issued
  logic [LOG_INDEX_W:0]          log_head;
  logic [LOG_INDEX_W:0]          log_tail;
  logic [LOG_INDEX_W:0]          fetch_pointer;
  logic [LOG_DEPTH-1:0]          log_chip;
  logic                          log_write;
  log_entry_t                    log_write_data;
  logic                          log_write_chip;
  logic                          log_read;
  log_entry_t                    log_entry;
  logic                          log_retire;
  logic                          head_chip;
  logic [1:0][WRITE_COUNT_W-1:0] retired;
  logic                          log_single;
  logic                          log_double;
  logic [15:0]                   log_single_count;
  logic [15:0]                   log_double_count;

  assign log_write      = merge_write || second_write;
  assign log_write_data = second_write ? second_entry : first_entry;
  assign log_write_chip = second_write ? second_chip : line0_chip;

  cqe_mem #(.DEPTH(LOG_DEPTH), .WIDTH($bits(log_entry_t)), .ECC(1)) replay_log (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (log_write),
    .write_address (log_tail[LOG_INDEX_W-1:0]),
    .write_data    (log_write_data),
    .read_enable   (log_read),
    .read_address  (fetch_pointer[LOG_INDEX_W-1:0]),
    .read_data     (log_entry),
    .read_single   (log_single),
    .read_double   (log_double),
    .single_count  (log_single_count),
    .double_count  (log_double_count),
    .count_clear   (1'b0)
  );

  // a chip issues in log order, so the head retires once its chip has issued one write more
  // than the log has retired for it. the head never passes the fetch pointer, whose entries
  // a replay walk has still to visit.
  assign head_chip  = log_chip[log_head[LOG_INDEX_W-1:0]];
  assign log_retire = log_head != log_tail && log_head != fetch_pointer && !capture
                      && written[head_chip] != retired[head_chip];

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
        log_chip[log_tail[LOG_INDEX_W-1:0]] <= log_write_chip;
      end
      if (log_retire) begin
        log_head <= log_head + 1'b1;
        retired[head_chip] <= retired[head_chip] + 1'b1;
      end
      // a grant writes at most two entries, three and four cycles later
      log_room <= (LOG_INDEX_W + 1)'(log_tail - log_head) <= (LOG_INDEX_W + 1)'(LOG_DEPTH - 4);
    end
  end

  // fetch, with the replay skip of entries that their chip issued before a memory reset
  logic [1:0][WRITE_COUNT_W-1:0] replay_written;
  logic [1:0][WRITE_COUNT_W-1:0] walk_position;
  logic [WRITE_COUNT_W-1:0]      walk_lag;
  logic                          walk_skip;
  logic                          fetch_chip;
  logic                          fetch_go;
  logic                          log_read_q;
  logic [LOG_INDEX_W:0]          log_read_index;
  logic                          next_full;
  logic                          next_uncorrectable;
  log_entry_t                    next_entry;
  logic                          next_chip;
  logic [LOG_INDEX_W:0]          next_index;
  logic                          decide;

  assign fetch_chip = log_chip[fetch_pointer[LOG_INDEX_W-1:0]];
  assign walk_lag   = replay_written[fetch_chip] - walk_position[fetch_chip];
  assign walk_skip  = walk_lag != '0 && !walk_lag[WRITE_COUNT_W-1];
  assign fetch_go   = !halt && !next_full && !log_read_q && fetch_pointer != log_tail;
  assign log_read   = fetch_go && !walk_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer  <= '0;
      replay_written <= '0;
      walk_position  <= '0;
      log_read_q     <= 1'b0;
      log_read_index <= '0;
      next_full      <= 1'b0;
      next_uncorrectable <= 1'b0;
      next_chip      <= 1'b0;
      next_index     <= '0;
    end else begin
      if (log_read_q)
        next_uncorrectable <= log_double;
      log_read_q     <= log_read;
      log_read_index <= fetch_pointer;
      if (capture) begin
        replay_written <= written;
        walk_position  <= retired;
        fetch_pointer  <= log_head;
      end else if (fetch_go) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        if (walk_skip)
          walk_position[fetch_chip] <= walk_position[fetch_chip] + 1'b1;
      end
      if (halt) begin
        next_full <= 1'b0;
      end else if (log_read_q) begin
        next_full  <= 1'b1;
        next_chip  <= log_chip[log_read_index[LOG_INDEX_W-1:0]];
        next_index <= log_read_index;
      end else if (decide) begin
        next_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (log_read_q)
      next_entry <= log_entry;
  end

  // decision, the next entry into the slot at the fill index
  flush_t             next_flush;
  event_write_t       next_write;
  logic               next_title;
  logic               next_follows;
  logic               last_title_valid;
  logic [LOG_INDEX_W:0] last_title_index;
  slot_descriptor_t   next_descriptor;
  logic [1:0]         slot_busy;
  logic [1:0]         slot_ready;
  logic               fill_index;

  assign next_flush = next_entry.payload[$bits(flush_t)-1:0];
  assign next_write = event_write_t'(next_entry.payload);
  assign next_title = !next_entry.is_event && !next_entry.line_index && next_flush.length > 4'd1;

  // a line 1 follows its title only when the title was the decision before it. after a halt,
  // which clears the record, or when a replay walk skipped the title, it reads its full row too.
  assign next_follows = last_title_valid && next_index == last_title_index + 1'b1;

  // a log entry with a double error is never decided, so the writer stops before it
  assign decide = next_full && !next_uncorrectable && !slot_busy[fill_index] && !halt;

  always_comb begin
    logic [LINE_ADDR_W-1:0] line_addr;

    line_addr = next_entry.is_event ? next_write.line_addr
              : next_entry.line_index ? next_flush.line1_addr : next_flush.line0_addr;

    next_descriptor                         = '0;
    next_descriptor.chip                    = next_chip;
    next_descriptor.single                  = next_entry.is_event;
    next_descriptor.mini                    = !next_entry.is_event && next_entry.line_index;
    next_descriptor.event_beat              = next_write.sub[0];
    next_descriptor.request.read            = 1'b0;
    next_descriptor.request.single          = next_descriptor.single;
    next_descriptor.request.half            = next_entry.is_event && next_write.sub[1];
    next_descriptor.request.chip_line       = chip_line(line_addr);
    next_descriptor.request.counted         = !next_entry.is_event;
    next_descriptor.request.slice           = next_entry.slice;
    next_descriptor.request.depend          = next_entry.depend;
    next_descriptor.request.depend_slice    = next_entry.slice;
    next_descriptor.request.depend_index    = next_entry.depend_index;
    next_descriptor.request.depend_snapshot = next_entry.depend_snapshot;
    // byte enables are whole beats, so the request tag carries the beat mask of a write
    next_descriptor.request.tag             = next_entry.is_event ? 4'b0001 << next_write.sub : 4'b1111;
    next_descriptor.trailer.owner           = next_entry.line_index ? next_flush.line1_owner : next_flush.line0_owner;
    next_descriptor.trailer.layout          = next_flush.layout;
    next_descriptor.trailer.count           = next_flush.length;
    if (next_entry.line_index)
      next_descriptor.trailer.kind = LINE_MINI;
    else if (next_flush.length > 4'd1)
      next_descriptor.trailer.kind = LINE_TITLE;
    else
      next_descriptor.trailer.kind = LINE_FULL;
  end

  // staging reads and the landing pipe
  // the read ports are driven from flops, since the slices lie across the device. a row read
  // in cycle D+1 lands in D+3, where the pipe carries its slot and row.
  typedef struct packed {
    logic       valid;
    logic       slot;
    logic       row;
    logic       fill;
    logic       last;
  } landing_t;

  landing_t [3:1] landing_pipe;
  landing_t       landing;
  landing_t       second_read;
  logic [1:0]     second_slice;
  logic [7:0]     second_lanes;
  logic           landing_slot;
  logic [7:0]     mini_lanes;

  // the full row is read for the record in lanes 0 and 1, the mini row for mini-entries 1 to
  // length - 1
  assign mini_lanes = 8'((9'd1 << next_flush.length) - 9'd1) & 8'hfe;

  // a plain signal for the slot, which Icarus does not take from a struct as an index
  assign landing = landing_pipe[3];
  assign landing_slot = landing.slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read       <= '0;
      stage_buffer     <= '0;
      stage_row        <= '0;
      stage_lanes      <= '0;
      landing_pipe     <= '0;
      second_read      <= '0;
      second_slice     <= '0;
      second_lanes     <= '0;
      last_title_valid <= 1'b0;
      last_title_index <= '0;
    end else begin
      stage_read   <= '0;
      landing_pipe <= {landing_pipe[2:1], landing_t'(0)};
      second_read  <= '0;
      if (halt) begin
        landing_pipe     <= '0;
        last_title_valid <= 1'b0;
      end else if (second_read.valid) begin
        stage_read[second_slice]  <= 1'b1;
        stage_row[second_slice]   <= 1'b1;
        stage_lanes[second_slice] <= second_lanes;
        landing_pipe[1]               <= second_read;
      end else if (decide && !next_entry.is_event) begin
        stage_read[next_entry.slice]   <= 1'b1;
        stage_buffer[next_entry.slice] <= next_flush.buffer;
        stage_row[next_entry.slice]    <= next_entry.line_index && next_follows;
        stage_lanes[next_entry.slice]  <= (next_entry.line_index && next_follows) ? mini_lanes : 8'h03;
        landing_pipe[1].valid <= 1'b1;
        landing_pipe[1].slot  <= fill_index;
        landing_pipe[1].row   <= next_entry.line_index && next_follows;
        landing_pipe[1].fill  <= !next_entry.line_index || next_follows;
        landing_pipe[1].last  <= !next_entry.line_index || next_follows;
        if (next_entry.line_index && !next_follows) begin
          second_read.valid <= 1'b1;
          second_read.slot  <= fill_index;
          second_slice      <= next_entry.slice;
          second_read.row   <= 1'b1;
          second_read.fill  <= 1'b1;
          second_read.last  <= 1'b1;
          second_lanes      <= mini_lanes;
        end
      end
      if (decide) begin
        last_title_valid <= next_title;
        last_title_index <= next_index;
      end
    end
  end

`ifndef SYNTHESIS
  // the landing or of the slices' rows holds only with one read per cycle
  always @(posedge clk or negedge rst_n) begin
    if (rst_n && !$onehot0(stage_read))
      $error("writer: staging reads of two slices in one cycle, %b", stage_read);
  end
`endif

  // landing, composed into the slot
  record_t          stage_record;
  logic [7:1][55:0] stage_minis;
  logic [55:0]      mini_first;
  logic             mini_first_uncorrectable;
  logic             landing_uncorrectable;
  logic [1:0]       slot_poisoned;
  logic [55:0]      stage_first;
  title_word_t      stage_title;

  // a slice drives its row and flags only in the cycle of its own landing, and one slice is
  // read per cycle, so the rows merge with an or
  always_comb begin
    logic [511:0] row;

    row = stage_data[0] | stage_data[1] | stage_data[2] | stage_data[3];

    stage_record = row[127:0];
    landing_uncorrectable = |stage_uncorrectable;
    for (int i = 1; i < 8; i++)
      stage_minis[i] = row[64 * i +: 56];
  end

  // line slots
  logic [1:0][7:0][55:0]       slot_data;
  slot_descriptor_t [1:0]      slot_descriptor;
  logic [7:0][55:0]            mini_word;

  // mini slot as it lands, entries past the run length cleared
  always_comb begin
    mini_word[0] = mini_first;
    for (int i = 1; i < 8; i++)
      mini_word[i] = (4'(i) < slot_descriptor[landing_slot].trailer.count) ? stage_minis[i] : '0;
  end

  always_comb begin
    stage_title.zero   = '0;
    stage_title.cq     = stage_record.cq;
    stage_title.flow   = stage_record.flow;
    stage_title.status = stage_record.status;
    stage_title.opcode = stage_record.opcode;
    stage_title.source = stage_record.source;
  end

  assign stage_first = {(slot_descriptor[landing.slot].trailer.layout == LAYOUT_HASH)
                          ? stage_record.flow_hash : stage_record.checksum,
                        stage_record.byte_count, stage_record.wqe_counter};

  // push stage
  logic         push_index;
  logic [1:0]   beat;
  logic         push_active;
  logic         beat_last;
  logic         push_beat;
  logic         push_request;
  logic         push_chip;
  slot_descriptor_t push_descriptor;

  assign push_descriptor = slot_descriptor[push_index];
  assign push_chip       = push_descriptor.chip;
  assign push_active     = slot_ready[push_index] && !halt;
  assign beat_last       = push_descriptor.single ? beat[0] : beat == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy  <= '0;
      slot_ready <= '0;
      fill_index <= 1'b0;
      push_index <= 1'b0;
      beat       <= '0;
      slot_poisoned <= '0;
      mini_first_uncorrectable <= 1'b0;
    end else if (halt) begin
      slot_busy  <= '0;
      slot_ready <= '0;
      fill_index <= 1'b0;
      push_index <= 1'b0;
      beat       <= '0;
    end else begin
      if (decide) begin
        slot_busy[fill_index]  <= 1'b1;
        slot_ready[fill_index] <= next_entry.is_event;
        fill_index             <= !fill_index;
      end
      if (landing.valid && landing.last)
        slot_ready[landing.slot] <= 1'b1;

      // poison of the line, from the full row for mini-entry 0 as well
      if (decide)
        slot_poisoned[fill_index] <= 1'b0;
      if (landing.valid && landing.row == 1'b0
          && slot_descriptor[landing_slot].trailer.kind != LINE_FULL)
        mini_first_uncorrectable <= landing_uncorrectable;
      if (landing.valid && landing.fill)
        slot_poisoned[landing_slot] <= landing_uncorrectable
                                    || (landing.row && mini_first_uncorrectable);
      if (push_beat)
        beat <= beat + 1'b1;
      if (push_request) begin
        slot_busy[push_index]  <= 1'b0;
        slot_ready[push_index] <= 1'b0;
        push_index             <= !push_index;
        beat                   <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      slot_descriptor[fill_index] <= next_descriptor;
      if (next_entry.is_event) begin
        event_entry_t entry;
        entry                = '0;
        entry.owner          = next_write.owner;
        entry.kind           = next_write.kind;
        entry.producer_index = next_write.producer_index;
        entry.generation     = next_write.generation;
        entry.cq             = next_write.cq;
        entry.count          = next_write.count;
        entry.epoch          = next_write.epoch;
        slot_data[fill_index] <= 448'(entry);
      end
    end
    if (landing.valid && landing.row == 1'b0 && slot_descriptor[landing_slot].trailer.kind != LINE_FULL)
      mini_first <= stage_first;
    if (landing.valid && landing.fill) begin
      if (landing.row) begin
        slot_data[landing_slot] <= mini_word;
      end else if (slot_descriptor[landing_slot].trailer.kind == LINE_TITLE) begin
        slot_data[landing_slot] <= 448'({64'd0, stage_title});
      end else begin
        slot_data[landing_slot] <= 448'(stage_record);
      end
    end
  end

  // beats, the request goes with the last one
  always_comb begin
    logic [7:0][55:0] data;
    logic [127:0]     flat;

    data      = slot_data[push_index];
    flat      = {data[2][15:0], data[1], data[0]};
    beat_data = '0;
    if (push_descriptor.mini) begin
      beat_data = {8'd0, data[2 * beat + 1], 8'd0, data[2 * beat]};
      if (beat == 2'd3) beat_data[127:120] = push_descriptor.trailer;
      if (beat == 2'd3) beat_data[63] = slot_poisoned[push_index];
    end else if (push_descriptor.single) begin
      if (push_descriptor.event_beat == beat[0]) beat_data = flat[127:0];
    end else if (beat == 2'd0) begin
      beat_data = flat[127:0];
    end else if (beat == 2'd3) begin
      beat_data[127:120] = push_descriptor.trailer;
      beat_data[63]      = slot_poisoned[push_index];
    end
  end

  // consumer reads, in cycles in which the push stage sends no request
  logic                   read_full;
  logic                   read_chip;
  logic                   read_bus;
  logic                   read_taken;
  mem_request_t           read_request;

  assign read_ready = reads_open && !memory_restart && memory_up && !replay_wanted && !read_full;
  assign read_bus   = read_full && !halt && !(push_active && beat_last);
  assign read_taken = read_bus && request_ready[read_chip];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_full <= 1'b0;
      read_chip <= 1'b0;
    end else begin
      if (halt || read_taken)
        read_full <= 1'b0;
      else if (read_valid && read_ready)
        read_full <= 1'b1;
      if (read_valid && read_ready)
        read_chip <= line_chip(read_line);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_ready) begin
      read_request           <= '0;
      read_request.read      <= 1'b1;
      read_request.single    <= read_single;
      read_request.half      <= read_half;
      read_request.chip_line <= chip_line(read_line);
      read_request.tag       <= read_tag;
    end
  end

  always_comb begin
    request_valid = '0;
    beat_valid    = '0;
    push_request  = 1'b0;
    push_beat     = 1'b0;
    request       = read_request;
    if (push_active && !beat_last) begin
      beat_valid[push_chip] = 1'b1;
      push_beat = beat_ready[push_chip];
    end else if (push_active) begin
      request                  = push_descriptor.request;
      request_valid[push_chip] = beat_ready[push_chip];
      beat_valid[push_chip]    = request_ready[push_chip];
      push_request = beat_ready[push_chip] && request_ready[push_chip];
      push_beat    = push_request;
    end
    if (read_bus)
      request_valid[read_chip] = 1'b1;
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
  logic [1:0]                   fetch_slot;
  logic                         fetch_read;
  logic                         fetch_loading;
  logic [1:0]                   fetch_loading_slot;
  logic [9:0]                   fetch_data;
  logic                         release_single;
  logic                         release_double;
  logic [15:0]                  release_single_count;
  logic [15:0]                  release_double_count;

  assign release_entry = {chip_lines[1], chip_lines[0], job_flush.buffer};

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
    logic                    head_uncorrectable;

    assign release_push[k] = merge_flush && job_slice == 2'(k);
    assign fetched         = fetch_read && fetch_slot == 2'(k);
    assign loaded          = fetch_loading && fetch_loading_slot == 2'(k);

    for (genvar c = 0; c < 2; c++) begin : chip
      logic [1:0] lines;
      assign lines         = release_head[k][7 + 2 * c -: 2];
      assign one_issued[c] = issued[k][c][RELEASE_W-1:0] != released[c];
      assign two_issued[c] = one_issued[c] && issued[k][c][RELEASE_W-1:0] != released_next[c];
      assign chip_done[c]  = lines == 2'd0 || lines == 2'd1 && one_issued[c] || two_issued[c];
    end

    // a head with a double error is never released, so the releases of the slice stop there
    assign release_go[k] = release_head_valid[k] && !head_uncorrectable && chip_done == 2'b11;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_tail[k]       <= '0;
        release_fetch[k]      <= '0;
        release_stored[k]     <= '0;
        release_head_valid[k] <= 1'b0;
        release_head[k]       <= '0;
        head_uncorrectable    <= 1'b0;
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
          head_uncorrectable    <= release_double;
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

  assign ecc_single = order_single_count + log_single_count + release_single_count;
  assign ecc_double = order_double_count + log_double_count + release_double_count;

  wire unused = &{1'b0, order_single, order_double, log_single, log_double, release_single, release_double,
                  job_write.slice, job_write.flush_mark, next_write.slice, next_write.flush_mark, next_flush.cq};

endmodule
