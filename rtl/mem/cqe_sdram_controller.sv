module cqe_sdram_controller
  import cqe_pkg::*;
#(
  parameter int COUNT_W          = ORDER_COUNT_W,
  parameter int WRITE_COUNT_W    = 8,
  parameter int CAS_LATENCY      = 3,
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 8,
  parameter int T_WR             = 2,
  parameter int T_RRD            = 2,
  parameter int T_MRD            = 2,
  parameter int T_RFC            = 9,
  parameter int REFRESH_INTERVAL = 960,
  parameter int POWER_UP_CYCLES  = 25000,
  // memory clocks from the READ leaving its I/O register to the clk_mem edge that takes the
  // first word from its capture register, one cycle after the clk_capture edge that samples it
  parameter int CAPTURE_DELAY    = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         stream_rst_n,
  input  logic                         count_rst_n,
  input  logic                         halt,

  input  logic                         request_valid,
  output logic                         request_ready,
  input  mem_request_t                 request,

  input  logic                         beat_valid,
  input  logic                         beat_pair,
  input  logic [3:2]                   beats_held,
  output logic                         beat_ready,
  input  logic [127:0]                 beat_data,
  output logic                         beat_rst_n,

  input  logic                         read_room,
  output logic                         read_burst,
  output logic                         read_beat_valid,
  output logic [127:0]                 read_beat_data,
  output logic [3:0]                   read_beat_tag,
  output logic [1:0]                   read_beat_index,

  output logic [3:0][COUNT_W-1:0]      issued,
  output logic [WRITE_COUNT_W-1:0]     written,
  input  logic [3:0][COUNT_W-1:0]      other_issued,

  output logic                         pin_cke,
  output logic                         pin_cs_n,
  output logic                         pin_ras_n,
  output logic                         pin_cas_n,
  output logic                         pin_we_n,
  output logic [1:0]                   pin_ba,
  output logic [12:0]                  pin_addr,
  output logic [3:0]                   pin_dqm,
  output logic [31:0]                  pin_dq,
  output logic                         pin_dq_oe,
  input  logic [31:0]                  pin_dq_in,

  output logic                         init_done,
  output logic [15:0]                  refreshes
);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_NOP = 4'b0111;

  // burst of 8, sequential, CAS latency, burst write
  localparam logic [12:0] MODE_WORD = 13'({3'b000, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'b011});

  // Commands issue only in the last cycle of a four-cycle slot. The slot reads the timers
  // three cycles ahead of the issue, so a limit of T cycles between two issues loads its
  // timer with T - 3, and limits of four cycles or less hold by the slot alone.
  localparam int SLOT_LEAD    = 3;
  localparam int READ_DELAY   = 2 + CAPTURE_DELAY;
  localparam int WRITE_TO_PRE = 8 + T_WR;
  localparam int READ_TO_PRE  = 8;
  localparam int READ_TO_WRITE = 8 + CAS_LATENCY + 1;
  localparam int BURST_GAP    = 8;
  localparam int TIMER_W      = 5;
  localparam int WAIT_W       = 12;
  localparam int POWER_W      = $clog2(POWER_UP_CYCLES + 1);
  localparam int REFRESH_W    = $clog2(REFRESH_INTERVAL + 1);

  function automatic logic [TIMER_W-1:0] slot_wait(input int limit);
    return TIMER_W'((limit > SLOT_LEAD + 1) ? limit - SLOT_LEAD : 1);
  endfunction

  if (T_RRD > 4 || T_MRD > 4) begin : g_slot_limits
    $error("tRRD and tMRD must fit in one command slot");
  end
  if (READ_TO_WRITE - SLOT_LEAD > WAIT_W || T_RFC - SLOT_LEAD > WAIT_W || WRITE_TO_PRE - SLOT_LEAD > WAIT_W) begin : g_wait_limits
    $error("a timer limit exceeds the timer width");
  end

  // power-up sequence, one-hot
  localparam int INIT_WAIT      = 0;
  localparam int INIT_PRECHARGE = 1;
  localparam int INIT_REFRESH_1 = 2;
  localparam int INIT_REFRESH_2 = 3;
  localparam int INIT_MODE      = 4;
  localparam int INIT_SETTLE    = 5;
  localparam int INIT_RUN       = 6;

  logic [6:0]            init_state;
  logic [6:0]            init_state_next;
  logic [POWER_W-1:0]    init_count;
  logic [POWER_W-1:0]    init_count_next;
  logic                  init_expired;
  logic                  init_precharge;
  logic                  init_refresh;
  logic                  init_mode;

  assign init_precharge = init_state[INIT_PRECHARGE] && init_expired;
  assign init_refresh   = (init_state[INIT_REFRESH_1] || init_state[INIT_REFRESH_2]) && init_expired;
  assign init_mode      = init_state[INIT_MODE] && init_expired;

  logic                  running;

  always_comb begin
    init_state_next = init_state;
    init_count_next = !init_expired ? init_count - 1'b1 : init_count;
    if (init_expired) begin
      if (init_state[INIT_WAIT]) begin
        init_state_next = 7'(1 << INIT_PRECHARGE);
      end
      if (init_state[INIT_PRECHARGE]) begin
        init_state_next = 7'(1 << INIT_REFRESH_1);
        init_count_next = POWER_W'(T_RP - 1);
      end
      if (init_state[INIT_REFRESH_1]) begin
        init_state_next = 7'(1 << INIT_REFRESH_2);
        init_count_next = POWER_W'(T_RFC - 1);
      end
      if (init_state[INIT_REFRESH_2]) begin
        init_state_next = 7'(1 << INIT_MODE);
        init_count_next = POWER_W'(T_RFC - 1);
      end
      if (init_state[INIT_MODE]) begin
        init_state_next = 7'(1 << INIT_SETTLE);
        init_count_next = POWER_W'(T_MRD - 1);
      end
      if (init_state[INIT_SETTLE])
        init_state_next = 7'(1 << INIT_RUN);
    end
  end

  // slot phase, one-hot: 0 bank compares, 1 command flags, 2 choice, 3 issue
  logic [3:0]            phase;

  // refresh timer
  logic [REFRESH_W-1:0]  refresh_count;
  logic                  refresh_due;

  // current request and the one behind it
  mem_request_t          current;
  logic                  current_valid;
  logic [3:0]            current_age;
  logic                  current_burst;
  logic                  current_column;
  logic                  current_last;
  logic                  current_hold;
  mem_request_t          head;
  logic                  head_valid;
  logic                  head_take;
  logic                  line_written;
  logic                  request_written;
  logic [1:0]            line_written_slice;

  logic [1:0]            current_bank;
  logic [12:0]           current_row;
  logic [1:0]            next_bank;
  logic [12:0]           next_row;

  assign current_bank   = current.chip_line[6:5];
  assign current_row    = current.chip_line[19:7];
  assign next_bank      = head.chip_line[6:5];
  assign next_row       = head.chip_line[19:7];
  assign current_column = current.single ? current.half : current_burst;
  assign current_last   = current.single || current_burst;

  // a request moves up only at the issue edge, so a slot never sees it change. ready is a
  // register, set from the next values of the head flags.
  logic head_valid_next;
  logic head_take_next;

  assign head_valid_next = request_valid && request_ready || head_valid && !head_take;

  // bank state
  logic [3:0]            bank_open;
  logic [3:0][12:0]      bank_row;

  // write data staging
  logic [127:0]          write_beat;
  logic                  write_beat_valid;
  logic                  write_active;
  logic [2:0]            write_word;
  logic [1:0]            write_mask;

  // dependency hold, four stages behind the request it checks
  logic [3:0][COUNT_W-1:0] other_issued_held;
  logic [COUNT_W-1:0]    depend_issued;
  logic [COUNT_W-1:0]    depend_snapshot;
  logic [COUNT_W-1:0]    depend_index;
  logic                  depend_first;
  logic [COUNT_W-1:0]    snapshot_lead;
  logic [COUNT_W-1:0]    predecessor_lead;
  logic                  depend_stage;
  logic                  depend_checked;
  logic                  predecessor_pending;
  logic                  predecessor_any;
  logic                  predecessor_window;
  logic                  snapshot_behind;

  // a stale predecessor number outside the window of lines merged before this one only
  // delays the line until the other chip has issued that window, so it can never hang.
  assign predecessor_pending = predecessor_any && predecessor_lead <= snapshot_lead;

  // issued command, one-hot
  logic                  issue_access;
  logic                  issue_read;
  logic                  issue_write;
  logic                  current_precharge;
  logic                  current_activate;
  logic                  ahead_precharge;
  logic                  ahead_activate;
  logic                  issue_precharge;
  logic                  issue_activate;
  logic                  issue_precharge_all;
  logic                  issue_refresh;
  logic [1:0]            command_bank;

  // timers, each ready three cycles ahead of the issue it allows
  logic [3:0]            bank_activate;
  logic [3:0]            bank_precharge;
  logic [3:0]            bank_access;
  logic [3:0]            rcd_ready;
  logic [3:0]            ras_ready;
  logic [3:0]            rc_ready;
  logic [3:0]            recovery_ready;
  logic [3:0]            rp_ready;
  logic                  read_ready;
  logic                  write_ready;

  for (genvar b = 0; b < 4; b++) begin : bank
    cqe_sdram_timer #(.WIDTH(WAIT_W)) rcd_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_activate[b]), .cycles (slot_wait(T_RCD)), .ready (rcd_ready[b]));
    cqe_sdram_timer #(.WIDTH(WAIT_W)) ras_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_activate[b]), .cycles (slot_wait(T_RAS)), .ready (ras_ready[b]));
    cqe_sdram_timer #(.WIDTH(WAIT_W)) rc_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_activate[b]), .cycles (slot_wait(T_RC)), .ready (rc_ready[b]));
    cqe_sdram_timer #(.WIDTH(WAIT_W)) recovery_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_access[b]),
      .cycles (current.read ? slot_wait(READ_TO_PRE) : slot_wait(WRITE_TO_PRE)), .ready (recovery_ready[b]));
    cqe_sdram_timer #(.WIDTH(WAIT_W)) rp_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_precharge[b] || issue_refresh),
      .cycles (issue_refresh ? slot_wait(T_RFC) : slot_wait(T_RP)), .ready (rp_ready[b]));
  end

  cqe_sdram_timer #(.WIDTH(WAIT_W)) read_timer (
    .clk (clk), .rst_n (rst_n), .load (issue_access), .cycles (slot_wait(BURST_GAP)), .ready (read_ready));
  cqe_sdram_timer #(.WIDTH(WAIT_W)) write_timer (
    .clk (clk), .rst_n (rst_n), .load (issue_access),
    .cycles (current.read ? slot_wait(READ_TO_WRITE) : slot_wait(BURST_GAP)), .ready (write_ready));

  // slot stage 1: bank compares and timer flags, registered
  logic [3:0]            current_row_equal;
  logic [3:0]            next_row_equal;
  logic [3:0]            current_access_bank;
  logic [3:0]            current_close_bank;
  logic [3:0]            current_open_bank;
  logic [3:0]            next_close_bank;
  logic [3:0]            next_open_bank;
  logic                  any_open;
  logic                  all_closable;
  logic                  all_openable;
  logic                  column_ready;
  logic                  next_elsewhere;
  logic                  refresh_wait;
  logic                  refresh_pending;
  logic                  write_data_ready;

  // write data for a burst issued three cycles on, counting the beat that a running burst
  // takes before then
  assign write_data_ready = beat_pair || !write_active && write_beat_valid && beat_valid;

  // A line starts only once its second burst's beats have left the beat FIFO as well, because
  // an engine reset empties that FIFO and the line must then still be written whole. A running
  // burst has taken both its beats from the prefetch by the time this is read.
  logic line_data_ready;

  assign line_data_ready = beats_held[3] || !write_active && write_beat_valid && beats_held[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_row_equal   <= '0;
      next_row_equal      <= '0;
      current_access_bank <= '0;
      current_close_bank  <= '0;
      current_open_bank   <= '0;
      next_close_bank     <= '0;
      next_open_bank      <= '0;
      any_open            <= 1'b0;
      all_closable        <= 1'b0;
      all_openable        <= 1'b0;
      column_ready        <= 1'b0;
      next_elsewhere      <= 1'b0;
      refresh_wait        <= 1'b0;
      refresh_pending     <= 1'b0;
    end else begin
      // row compares and bank flags stay apart until stage 2
      for (int b = 0; b < 4; b++) begin
        current_row_equal[b]   <= bank_row[b] == current_row;
        next_row_equal[b]      <= bank_row[b] == next_row;
        current_access_bank[b] <= current_valid && current_bank == 2'(b) && bank_open[b] && rcd_ready[b];
        current_close_bank[b]  <= current_valid && current_bank == 2'(b) && bank_open[b] && ras_ready[b]
                                  && recovery_ready[b];
        current_open_bank[b]   <= current_valid && current_bank == 2'(b) && !bank_open[b] && rp_ready[b] && rc_ready[b];
        next_close_bank[b]     <= head_valid && next_bank == 2'(b) && bank_open[b] && ras_ready[b] && recovery_ready[b];
        next_open_bank[b]      <= head_valid && next_bank == 2'(b) && !bank_open[b] && rp_ready[b] && rc_ready[b];
      end
      any_open     <= bank_open != '0;
      all_closable <= &(~bank_open | (ras_ready & recovery_ready));
      all_openable <= &(rp_ready & rc_ready);
      // the dependency hold is valid four cycles after the request moved up
      if (current.read)
        column_ready <= current_age[3] && read_ready && read_room;
      else
        column_ready <= current_age[3] && write_ready && write_data_ready && (current_burst || !current_hold)
                        && (current_burst || current.single || line_data_ready);
      next_elsewhere  <= current_valid && head_valid && next_bank != current_bank;
      refresh_wait    <= refresh_due && !(current_valid && current_burst);
      refresh_pending <= refresh_due;
    end
  end

  // slot stage 2: what the current request, the one behind it and refresh may issue
  logic                  access_now;
  logic                  close_now;
  logic                  open_now;
  logic                  may_access;
  logic                  may_close;
  logic                  may_open;
  logic                  may_close_ahead;
  logic                  may_open_ahead;
  logic                  may_close_all;
  logic                  may_refresh;

  // A line write whose first burst has issued goes on to its second burst through a memory
  // reset, because after the reset nothing writes the rest of the line. The flag is a cycle
  // behind the request, which the slot allows.
  logic line_open;

  // the bank look-ahead only when the current request has nothing to issue
  assign access_now = (running || line_open) && !refresh_wait && column_ready && (current_access_bank & current_row_equal) != '0;
  assign close_now  = running && !refresh_wait && (current_close_bank & ~current_row_equal) != '0;
  assign open_now   = running && !refresh_wait && current_open_bank != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      may_access      <= 1'b0;
      may_close       <= 1'b0;
      may_open        <= 1'b0;
      may_close_ahead <= 1'b0;
      may_open_ahead  <= 1'b0;
      may_close_all   <= 1'b0;
      may_refresh     <= 1'b0;
    end else begin
      may_access      <= access_now;
      may_close       <= close_now;
      may_open        <= open_now;
      may_close_ahead <= running && !refresh_pending && next_elsewhere && (next_close_bank & ~next_row_equal) != '0
                         && !(access_now || close_now || open_now);
      may_open_ahead  <= running && !refresh_pending && next_elsewhere && next_open_bank != '0
                         && !(access_now || close_now || open_now);
      may_close_all   <= running && refresh_wait && any_open && all_closable;
      may_refresh     <= running && refresh_wait && !any_open && all_openable;
    end
  end

  // slot stage 3: the choice. the timers and bank state take a per-bank copy of the command.

  assign head_take_next = phase[2] && running && head_valid && (!current_valid || may_access && current_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_access        <= 1'b0;
      current_precharge   <= 1'b0;
      current_activate    <= 1'b0;
      ahead_precharge     <= 1'b0;
      ahead_activate      <= 1'b0;
      issue_precharge_all <= 1'b0;
      issue_refresh       <= 1'b0;
      bank_activate       <= '0;
      bank_precharge      <= '0;
      bank_access         <= '0;
    end else begin
      issue_access        <= phase[2] && may_access;
      current_precharge   <= phase[2] && may_close;
      current_activate    <= phase[2] && may_open;
      ahead_precharge     <= phase[2] && may_close_ahead;
      ahead_activate      <= phase[2] && may_open_ahead;
      issue_precharge_all <= phase[2] && may_close_all;
      issue_refresh       <= phase[2] && may_refresh;
      for (int b = 0; b < 4; b++) begin
        bank_activate[b]  <= phase[2] && (may_open && current_bank == 2'(b)
                                          || may_open_ahead && next_bank == 2'(b));
        bank_precharge[b] <= phase[2] && (may_close_all || may_close && current_bank == 2'(b)
                                          || may_close_ahead && next_bank == 2'(b));
        bank_access[b]    <= phase[2] && may_access && current_bank == 2'(b);
      end
    end
  end

  assign issue_precharge = current_precharge || ahead_precharge;
  assign issue_activate  = current_activate || ahead_activate;
  assign issue_read      = issue_access && current.read;
  assign issue_write     = issue_access && !current.read;

  // pins, an and-or of exclusive commands over operands that are all registers
  logic [3:0]  command;
  logic [12:0] pin_addr_next;
  logic [1:0]  pin_ba_next;
  logic        row_command;
  logic        column_command;
  logic        write_enable_command;
  logic        all_banks;

  assign row_command          = issue_activate || issue_precharge || issue_precharge_all || issue_refresh
                              || init_precharge || init_refresh || init_mode;
  assign column_command       = issue_access || issue_refresh || init_refresh || init_mode;
  assign write_enable_command = issue_write || issue_precharge || issue_precharge_all || init_precharge
                              || init_mode;
  assign all_banks            = issue_precharge_all || init_precharge;
  assign command              = {1'b0, !row_command, !column_command, !write_enable_command};
  assign command_bank         = (ahead_precharge || ahead_activate) ? next_bank : current_bank;

  assign pin_addr_next = ({13{issue_access}} & {4'b0000, current.chip_line[4:0], current_column, 3'b000})
                       | ({13{current_activate}} & current_row)
                       | ({13{ahead_activate}} & next_row)
                       | ({13{all_banks}} & 13'h400)
                       | ({13{init_mode}} & MODE_WORD);
  assign pin_ba_next   = init_mode ? 2'b00 : command_bank;

  // write data words
  logic        write_word_now;
  logic [3:0]  word_select;
  logic [31:0] word_data;
  logic [3:0]  word_mask;
  logic        beat_consumed;

  assign write_word_now = write_active || issue_write;

  always_comb begin
    word_data = '0;
    for (int word = 0; word < 4; word++)
      word_data |= write_beat[32 * word +: 32] & {32{word_select[word]}};
  end

  // beats of the burst that the current request issues next, kept a cycle ahead of the issue
  logic [1:0] column_beats;

  assign word_mask = (write_active ? write_mask[write_word[2]] : column_beats[0]) ? 4'b0000 : 4'b1111;

  assign beat_ready = beat_valid && (!write_beat_valid || beat_consumed);

  // read data window for the mask pins
  logic [TIMER_W-1:0] read_window;
  logic               read_window_open;

  // capture pipeline
  logic [READ_DELAY-1:0]       read_mark;
  logic [READ_DELAY-1:0][3:0]  read_mark_tag;
  logic [READ_DELAY-1:0]       read_mark_burst;
  logic [7:1]                  capture_step;
  logic [3:0]                  capture_enable;
  logic [3:0]                  capture_tag;
  logic                        capture_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state        <= 7'(1 << INIT_WAIT);
      init_count        <= POWER_W'(POWER_UP_CYCLES);
      init_expired      <= 1'b0;
      init_done         <= 1'b0;
      running           <= 1'b0;
      phase             <= 4'b0001;
      bank_open         <= '0;
      bank_row          <= '0;
      refresh_count     <= REFRESH_W'(REFRESH_INTERVAL - 1);
      refresh_due       <= 1'b0;
      refreshes         <= '0;
      current_hold      <= 1'b1;
      other_issued_held <= '0;
      depend_issued     <= '0;
      depend_snapshot   <= '0;
      depend_index      <= '0;
      depend_first      <= 1'b0;
      snapshot_lead     <= '0;
      predecessor_lead  <= '0;
      predecessor_any   <= 1'b0;
      depend_stage      <= 1'b0;
      depend_checked    <= 1'b0;
      predecessor_window <= 1'b0;
      snapshot_behind   <= 1'b0;
      read_window       <= '0;
      read_window_open  <= 1'b0;
      pin_cke           <= 1'b0;
      {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= COMMAND_NOP;
      pin_ba            <= '0;
      pin_addr          <= '0;
      pin_dqm           <= 4'b1111;
      pin_dq_oe         <= 1'b0;
    end else begin
      // power-up
      init_state     <= init_state_next;
      init_count     <= init_count_next;
      // a loaded count is a constant of the state, so its expiry is known without a compare
      if (!init_expired)
        init_expired <= init_count == POWER_W'(1);
      else if (init_state[INIT_PRECHARGE])
        init_expired <= T_RP <= 1;
      else if (init_state[INIT_REFRESH_1] || init_state[INIT_REFRESH_2])
        init_expired <= T_RFC <= 1;
      else if (init_state[INIT_MODE])
        init_expired <= T_MRD <= 1;
      if (init_state[INIT_SETTLE] && init_expired) begin
        init_done <= 1'b1;
        running   <= 1'b1;
      end
      if (halt)
        running <= 1'b0;
      phase <= {phase[2:0], phase[3]};

      // bank state
      for (int b = 0; b < 4; b++) begin
        if (bank_activate[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b]  <= ahead_activate ? next_row : current_row;
        end
        if (bank_precharge[b] || issue_refresh)
          bank_open[b] <= 1'b0;
      end

      // refresh interval
      if (running) begin
        if (refresh_count == '0) begin
          refresh_count <= REFRESH_W'(REFRESH_INTERVAL - 1);
          refresh_due   <= 1'b1;
        end else begin
          refresh_count <= refresh_count - 1'b1;
        end
      end
      if (issue_refresh) begin
        refresh_due <= 1'b0;
        refreshes   <= refreshes + 1'b1;
      end

      // dependency hold, the other chip's counts held once because that chip sits at the far
      // side of the device; a late count only delays a line
      other_issued_held <= other_issued;
      depend_issued     <= other_issued_held[current.depend_slice];
      depend_snapshot   <= COUNT_W'(current.depend_snapshot);
      depend_index      <= COUNT_W'(current.depend_index);
      depend_first      <= current.depend;
      snapshot_lead     <= depend_snapshot - depend_issued;
      predecessor_lead  <= depend_index - depend_issued;
      predecessor_any   <= depend_index != depend_issued;
      depend_stage      <= depend_first;
      depend_checked    <= depend_stage;
      predecessor_window <= predecessor_pending;
      snapshot_behind   <= snapshot_lead[COUNT_W-1];
      current_hold      <= depend_checked && !snapshot_behind && predecessor_window;

      if (issue_read)
        read_window <= TIMER_W'(CAS_LATENCY + 5);
      else if (read_window != '0)
        read_window <= read_window - 1'b1;
      read_window_open <= issue_read || read_window > TIMER_W'(1);

      // pins
      pin_cke <= 1'b1;
      {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= command;
      pin_ba    <= pin_ba_next;
      pin_addr  <= pin_addr_next;
      pin_dq_oe <= write_word_now;
      if (write_word_now)
        pin_dqm <= word_mask;
      else if (issue_read || read_window_open)
        pin_dqm <= 4'b0000;
      else
        pin_dqm <= 4'b1111;
    end
  end

  // The head, the take and the count pulses restart with the engine side, because an engine
  // reset empties both crossings. The current request and the write burst below are on the
  // controller reset, so a line whose first burst has issued is still written whole.
  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      head_valid         <= 1'b0;
      request_ready      <= 1'b1;
      head_take          <= 1'b0;
      line_written       <= 1'b0;
      request_written    <= 1'b0;
      line_written_slice <= '0;
      read_burst         <= 1'b0;
    end else begin
      head_valid    <= head_valid_next;
      // ready assumes that a request offered now is taken, which keeps the fifo's valid
      // off this register; at worst the head waits one cycle more
      request_ready <= request_ready ? head_take_next : !head_valid || head_take || head_take_next;
      head_take     <= head_take_next;

      // issued counts step one cycle after the last write of a request, off the command path
      line_written       <= issue_write && current_last && current.counted;
      request_written    <= issue_write && current_last;
      line_written_slice <= current.slice;

      read_burst <= issue_read;
    end
  end

  // engine reset in progress, until no taken write is left
  logic stopping;
  logic beat_reset;
  logic write_left;

  assign write_left = current_valid || write_active || issue_access;

  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) stopping <= 1'b1;
    else               stopping <= stopping && write_left;
  end

  // the prefetch and the staged beat are cleared once the kept line is out, because the beats
  // behind it belong to dropped requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) beat_reset <= 1'b1;
    else        beat_reset <= stopping && !write_left;
  end

  assign beat_rst_n = !beat_reset;

`ifndef SYNTHESIS
  // a reset that follows the drain of a memory reset must find no line half written
  logic halt_before;

  always @(posedge clk) halt_before <= halt;

  always @(negedge rst_n) begin
    if (halt_before && (write_active || current_valid && current_burst && !current.read))
      $error("sdram %m: controller reset before the second burst of a line was written");
  end

  // the kept line must be written while the count pulses are still held in reset
  always @(posedge clk or negedge stream_rst_n) begin
    if (stream_rst_n && stopping && current_valid && current_burst)
      $error("sdram %m: engine reset ended before the line it keeps was written");
  end
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head          <= '0;
      current       <= '0;
      current_valid <= 1'b0;
      current_age   <= '0;
      current_burst <= 1'b0;
      write_active  <= 1'b0;
      write_word    <= '0;
      write_mask    <= '0;
      word_select   <= 4'b0001;
      column_beats  <= '0;
      line_open     <= 1'b0;
    end else begin
      // request in hand
      current_age <= {current_age[2:0], current_valid};
      line_open   <= current_valid && current_burst && !current.read;
      if (request_valid && request_ready)
        head <= request;
      if (issue_access) begin
        current_burst <= !current_burst;
        if (current_last)
          current_valid <= 1'b0;
      end
      if (head_take) begin
        current       <= head;
        current_valid <= 1'b1;
        current_age   <= '0;
        current_burst <= 1'b0;
      end
      // An engine reset drops the request at the issue edge, so that no slot sees it go, unless
      // it is a line write whose first burst has issued. A started read goes too, because its
      // beats would reach the consumer after the reset.
      if (stopping && phase[3] && (head_take || current.read || current_burst == issue_access))
        current_valid <= 1'b0;

      // write burst words
      if (issue_write) begin
        write_active      <= 1'b1;
        write_word        <= 3'd1;
        write_mask        <= column_beats;
      end else if (write_active) begin
        write_word <= write_word + 1'b1;
        if (write_word == 3'd7) write_active <= 1'b0;
      end

      // The word of the beat for the next cycle is kept one-hot in a register, so that the 32
      // data selects and the beat release start from flops and not from a decode of the count.
      if (issue_write)
        word_select <= 4'b0010;
      else if (write_active)
        word_select <= {word_select[2:0], word_select[3]};
      else
        word_select <= 4'b0001;

      column_beats <= current_column ? current.tag[3:2] : current.tag[1:0];
    end
  end

  // staged write beat
  always_ff @(posedge clk or negedge beat_rst_n) begin
    if (!beat_rst_n) begin
      write_beat_valid <= 1'b0;
      beat_consumed    <= 1'b0;
    end else begin
      if (beat_ready) begin
        write_beat_valid <= 1'b1;
      end else if (beat_consumed) begin
        write_beat_valid <= 1'b0;
      end
      // the last word of a beat goes out next cycle, registered to keep beat ready one lookup
      beat_consumed <= !issue_write && word_select[2];
    end
  end

`ifndef SYNTHESIS
  // the word select must name the word of the burst count, and word 0 outside a burst, from
  // the first reset on
  logic select_checked;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      select_checked <= 1'b1;
    else if (select_checked && word_select != 4'(1 << (write_active ? write_word[1:0] : 2'd0)))
      $error("sdram %m: word select %b does not match burst word %0d", word_select, write_word);
  end
`endif

  // the counts live through a memory reset, so the engine side sees them continue
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      issued  <= '0;
      written <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        if (line_written && line_written_slice == 2'(k))
          issued[k] <= issued[k] + 1'b1;
      if (request_written)
        written <= written + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) write_beat <= beat_data;
    pin_dq <= word_data;
  end

  // read capture
  // The words of a burst arrive in the eight cycles from the last read mark on. Each step of
  // the burst and each word's enable of the beat register is a flop of its own, set a cycle
  // ahead, so the 128 enables start from registers and not from a word count.
  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      read_mark       <= '0;
      read_mark_tag   <= '0;
      read_mark_burst <= '0;
      capture_step    <= '0;
      capture_enable  <= '0;
      capture_tag     <= '0;
      capture_burst   <= 1'b0;
      read_beat_valid <= 1'b0;
      read_beat_tag   <= '0;
      read_beat_index <= '0;
    end else begin
      read_mark       <= {read_mark[READ_DELAY-2:0], issue_read};
      read_mark_tag   <= {read_mark_tag[READ_DELAY-2:0], current.tag};
      read_mark_burst <= {read_mark_burst[READ_DELAY-2:0], current_column};

      capture_step   <= {capture_step[6:1], read_mark[READ_DELAY-1]};
      capture_enable <= {capture_step[2] || capture_step[6], capture_step[1] || capture_step[5],
                         read_mark[READ_DELAY-1] || capture_step[4], read_mark[READ_DELAY-2] || capture_step[3]};
      if (read_mark[READ_DELAY-1]) begin
        capture_tag   <= read_mark_tag[READ_DELAY-1];
        capture_burst <= read_mark_burst[READ_DELAY-1];
      end

      read_beat_valid <= capture_step[3] || capture_step[7];
      if (capture_step[3] || capture_step[7]) begin
        read_beat_tag   <= capture_tag;
        read_beat_index <= {capture_burst, capture_step[7]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++)
      if (capture_enable[word])
        read_beat_data[32 * word +: 32] <= pin_dq_in;
  end

endmodule
