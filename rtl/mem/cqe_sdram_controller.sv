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
  // memory clocks from the READ leaving its I/O register to the edge that captures the first
  // word, which the phase of clk_sdram places in the middle of the data eye
  parameter int CAPTURE_DELAY    = 4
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
  output logic                         beat_ready,
  input  logic [127:0]                 beat_data,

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

  localparam int READ_DELAY   = 2 + CAPTURE_DELAY;
  localparam int WRITE_TO_PRE = 8 + T_WR;
  localparam int READ_TO_WRITE = 8 + CAS_LATENCY + 1;
  localparam int TIMER_W      = 5;
  localparam int POWER_W      = $clog2(POWER_UP_CYCLES + 1);
  localparam int REFRESH_W    = $clog2(REFRESH_INTERVAL + 1);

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

  // refresh timer
  logic [REFRESH_W-1:0]  refresh_count;
  logic                  refresh_due;

  // current and next request
  mem_request_t          current;

  // single-burst requests are not built yet
  logic unused_size;
  assign unused_size = current.single ^ current.half;
  logic                  current_valid;
  logic [1:0]            current_age;
  logic                  current_burst;
  logic                  current_hold;
  logic                  head_settled;
  logic                  line_written;
  logic                  request_written;
  logic [1:0]            line_written_slice;

  logic [1:0]            current_bank;
  logic [12:0]           current_row;
  logic [1:0]            next_bank;
  logic [12:0]           next_row;

  // request head, a register so that the look-ahead does not start at the fifo storage
  mem_request_t          head;
  logic                  head_valid;
  logic                  head_take;

  assign head_take     = head_valid && !current_valid && running;
  assign request_ready = request_valid && (!head_valid || head_take);

  assign current_bank = current.chip_line[6:5];
  assign current_row  = current.chip_line[19:7];
  assign next_bank    = head.chip_line[6:5];
  assign next_row     = head.chip_line[19:7];

  // bank state, with row compares one cycle behind
  logic [3:0]            bank_open;
  logic [3:0][12:0]      bank_row;
  logic [3:0]            bank_touched;
  logic                  current_touched;
  logic                  next_touched;
  logic                  current_can_access;
  logic                  current_can_close;
  logic                  current_can_open;
  logic                  next_can_close;
  logic                  next_can_open;
  logic                  current_open;
  logic                  current_hit;
  logic                  next_open;
  logic                  next_hit;
  logic                  next_elsewhere;

  // write data staging
  logic [127:0]          write_beat;
  logic                  write_beat_valid;
  logic                  write_active;
  logic [2:0]            write_word;
  logic [3:0]            write_mask;
  logic                  write_burst_index;

  // dependency hold, two stages behind the request it checks
  logic [COUNT_W-1:0]    snapshot_lead;
  logic [COUNT_W-1:0]    predecessor_lead;
  logic                  depend_stage;
  logic                  predecessor_pending;

  // a stale predecessor number outside the window of lines merged before this one only
  // delays the line until the other chip has issued that window, so it can never hang.
  assign predecessor_pending = predecessor_lead != '0 && predecessor_lead <= snapshot_lead;

  // timers
  logic                  issue_access;
  logic                  issue_read;
  logic                  issue_write;
  logic                  issue_activate;
  logic                  issue_precharge;
  logic                  issue_precharge_all;
  logic                  issue_refresh;
  logic [1:0]            command_bank;
  logic [3:0]            bank_activate;
  logic [3:0]            bank_precharge;
  logic [3:0]            bank_access;
  logic [3:0]            to_close;
  logic [3:0]            to_recover;
  logic [3:0]            to_open;
  logic [3:0]            to_cycle;
  logic [3:0]            soon_access;
  logic [3:0]            soon_close;
  logic [3:0]            soon_recover;
  logic [3:0]            soon_open;
  logic [3:0]            soon_cycle;
  logic                  to_activate;
  logic                  to_read;
  logic                  to_write;

  for (genvar b = 0; b < 4; b++) begin : bank
    assign bank_activate[b]  = issue_activate && command_bank == 2'(b);
    assign bank_precharge[b] = issue_precharge_all || issue_precharge && command_bank == 2'(b);
    assign bank_access[b]    = issue_access && current_bank == 2'(b);

    cqe_sdram_timer #(.WIDTH(TIMER_W)) rcd_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_activate[b]), .cycles (TIMER_W'(T_RCD - 1)), .ready (), .ready_next (soon_access[b]));
    cqe_sdram_timer #(.WIDTH(TIMER_W)) ras_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_activate[b]), .cycles (TIMER_W'(T_RAS - 1)), .ready (to_close[b]), .ready_next (soon_close[b]));
    cqe_sdram_timer #(.WIDTH(TIMER_W)) rc_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_activate[b]), .cycles (TIMER_W'(T_RC - 1)), .ready (to_cycle[b]), .ready_next (soon_cycle[b]));
    cqe_sdram_timer #(.WIDTH(TIMER_W)) recovery_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_access[b]),
      .cycles (current.read ? TIMER_W'(7) : TIMER_W'(WRITE_TO_PRE - 1)), .ready (to_recover[b]), .ready_next (soon_recover[b]));
    cqe_sdram_timer #(.WIDTH(TIMER_W)) rp_timer (
      .clk (clk), .rst_n (rst_n), .load (bank_precharge[b] || issue_refresh),
      .cycles (issue_refresh ? TIMER_W'(T_RFC - 1) : TIMER_W'(T_RP - 1)), .ready (to_open[b]), .ready_next (soon_open[b]));
  end

  cqe_sdram_timer #(.WIDTH(TIMER_W)) rrd_timer (
    .clk (clk), .rst_n (rst_n), .load (issue_activate), .cycles (TIMER_W'(T_RRD - 1)), .ready (to_activate),
    .ready_next ());
  cqe_sdram_timer #(.WIDTH(TIMER_W)) read_timer (
    .clk (clk), .rst_n (rst_n), .load (issue_access), .cycles (TIMER_W'(7)), .ready (to_read),
    .ready_next ());
  cqe_sdram_timer #(.WIDTH(TIMER_W)) write_timer (
    .clk (clk), .rst_n (rst_n), .load (issue_access),
    .cycles (current.read ? TIMER_W'(READ_TO_WRITE - 1) : TIMER_W'(7)), .ready (to_write),
    .ready_next ());

  // write data for a burst chosen now, counting the beat that the running burst may take at
  // this edge
  logic write_data_ready;

  assign write_data_ready = (write_active && write_word[1:0] == 2'd3 || !write_beat_valid) ? beat_pair : beat_valid;

  // command choice
  logic        all_closable;
  logic        all_openable;
  logic        current_ready;
  logic        next_ready;
  logic        access_ready;
  logic        quiet;

  always_comb begin
    all_closable = bank_touched == '0;
    all_openable = bank_touched == '0 && bank_open == '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && !(to_close[b] && to_recover[b])) all_closable = 1'b0;
      if (!(to_open[b] && to_cycle[b])) all_openable = 1'b0;
    end

    quiet         = refresh_due && !current_burst;
    current_ready = current_valid && current_age[0] && !current_touched && !quiet;
    next_ready    = current_valid && head_settled && next_elsewhere && !next_touched && !refresh_due;

    if (current.read)
      access_ready = to_read && read_room;
    else
      access_ready = to_write && write_data_ready && (current_burst || !current_hold);
    access_ready = access_ready && current_age[1] && current_can_access;
  end

  // the command is chosen one cycle and issued from registers the next, and no command is
  // chosen while one is being issued, because the bank state does not show it yet
  logic choose_access;
  logic choose_current_precharge;
  logic choose_current_activate;
  logic choose_ahead_precharge;
  logic choose_ahead_activate;
  logic choose_precharge_all;
  logic choose_refresh;
  logic current_precharge;
  logic current_activate;
  logic ahead_precharge;
  logic ahead_activate;
  logic command_pending;

  assign command_pending = issue_access || current_precharge || current_activate || ahead_precharge
                         || ahead_activate || issue_precharge_all || issue_refresh;

  always_comb begin
    choose_access            = 1'b0;
    choose_current_precharge = 1'b0;
    choose_current_activate  = 1'b0;
    choose_precharge_all     = 1'b0;
    choose_refresh           = 1'b0;

    if (running && !command_pending) begin
      if (quiet && bank_open != '0)
        choose_precharge_all = all_closable;
      else if (quiet)
        choose_refresh = all_openable;
      else if (current_ready && current_hit)
        choose_access = access_ready;
      else if (current_ready && current_open)
        choose_current_precharge = current_can_close;
      else if (current_ready)
        choose_current_activate = current_can_open && to_activate;
    end

    // bank look-ahead for the request behind the current one, when the current has no command
    choose_ahead_precharge = 1'b0;
    choose_ahead_activate  = 1'b0;
    if (running && !command_pending && !quiet && next_ready
        && !(current_ready && (current_hit ? access_ready
                                           : current_open ? current_can_close
                                                          : current_can_open && to_activate))) begin
      if (next_open && !next_hit)
        choose_ahead_precharge = next_can_close;
      else if (!next_open)
        choose_ahead_activate = next_can_open && to_activate;
    end
  end

  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      issue_access        <= 1'b0;
      current_precharge   <= 1'b0;
      current_activate    <= 1'b0;
      ahead_precharge     <= 1'b0;
      ahead_activate      <= 1'b0;
      issue_precharge_all <= 1'b0;
      issue_refresh       <= 1'b0;
    end else begin
      issue_access        <= choose_access;
      current_precharge   <= choose_current_precharge;
      current_activate    <= choose_current_activate;
      ahead_precharge     <= choose_ahead_precharge;
      ahead_activate      <= choose_ahead_activate;
      issue_precharge_all <= choose_precharge_all;
      issue_refresh       <= choose_refresh;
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

  assign pin_addr_next = ({13{issue_access}} & {4'b0000, current.chip_line[4:0], current_burst, 3'b000})
                       | ({13{current_activate}} & current_row)
                       | ({13{ahead_activate}} & next_row)
                       | ({13{all_banks}} & 13'h400)
                       | ({13{init_mode}} & MODE_WORD);
  assign pin_ba_next   = init_mode ? 2'b00 : command_bank;

  // write data words
  logic        write_word_now;
  logic [2:0]  word_index;
  logic [31:0] word_data;
  logic [3:0]  word_mask;
  logic        beat_consumed;

  assign write_word_now = write_active || issue_access && !current.read;
  assign word_index     = write_active ? write_word : 3'd0;
  assign word_data      = write_beat[32 * word_index[1:0] +: 32];
  assign beat_consumed  = write_active && write_word[1:0] == 2'd3;

  logic [1:0] line_beat;
  logic [3:0] line_beats;

  assign line_beat  = write_active ? {write_burst_index, word_index[2]} : {current_burst, 1'b0};
  assign line_beats = write_active ? write_mask : current.tag;
  assign word_mask  = line_beats[line_beat] ? 4'b0000 : 4'b1111;

  assign beat_ready = beat_valid && (!write_beat_valid || beat_consumed);

  // read data window for the mask pins
  logic [TIMER_W-1:0] read_window;

  // capture pipeline
  logic [READ_DELAY-1:0]       read_mark;
  logic [READ_DELAY-1:0][3:0]  read_mark_tag;
  logic [READ_DELAY-1:0]       read_mark_burst;
  logic                        capture_active;
  logic [2:0]                  capture_word;
  logic [3:0]                  capture_tag;
  logic                        capture_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_state        <= 7'(1 << INIT_WAIT);
      init_count        <= POWER_W'(POWER_UP_CYCLES);
      init_expired      <= 1'b0;
      init_done         <= 1'b0;
      running           <= 1'b0;
      bank_open         <= '0;
      bank_row          <= '0;
      bank_touched      <= '0;
      current_touched   <= 1'b0;
      next_touched      <= 1'b0;
      current_can_access <= 1'b0;
      current_can_close <= 1'b0;
      current_can_open  <= 1'b0;
      next_can_close    <= 1'b0;
      next_can_open     <= 1'b0;
      current_open      <= 1'b0;
      current_hit       <= 1'b0;
      next_open         <= 1'b0;
      next_hit          <= 1'b0;
      next_elsewhere    <= 1'b0;
      head_settled      <= 1'b0;
      refresh_count     <= REFRESH_W'(REFRESH_INTERVAL - 1);
      refresh_due       <= 1'b0;
      refreshes         <= '0;
      current_hold      <= 1'b1;
      snapshot_lead     <= '0;
      predecessor_lead  <= '0;
      depend_stage      <= 1'b0;
      read_window       <= '0;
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
      init_expired   <= init_expired ? init_count_next == '0 : init_count == POWER_W'(1);
      if (init_state[INIT_SETTLE] && init_expired) begin
        init_done <= 1'b1;
        running   <= 1'b1;
      end
      if (halt)
        running <= 1'b0;

      // bank state
      bank_touched <= '0;
      // a closed bank keeps taking the row that an activate would open, which keeps the
      // command choice off the row register enables.
      for (int b = 0; b < 4; b++) begin
        if (!bank_open[b])
          bank_row[b] <= (current_bank == 2'(b)) ? current_row : next_row;
        if (current_activate && current_bank == 2'(b) || ahead_activate && next_bank == 2'(b)) begin
          bank_open[b]    <= 1'b1;
          bank_touched[b] <= 1'b1;
        end
        if (current_precharge && current_bank == 2'(b) || ahead_precharge && next_bank == 2'(b)) begin
          bank_open[b]    <= 1'b0;
          bank_touched[b] <= 1'b1;
        end
      end
      if (issue_precharge_all || issue_refresh) begin
        bank_open    <= '0;
        bank_touched <= '1;
      end

      current_open   <= bank_open[current_bank];
      current_hit    <= bank_open[current_bank] && bank_row[current_bank] == current_row;
      next_open      <= bank_open[next_bank];
      next_hit       <= bank_row[next_bank] == next_row;
      next_elsewhere <= head_valid && next_bank != current_bank;
      head_settled   <= head_valid && !head_take;

      current_touched    <= issue_precharge_all || issue_refresh || current_precharge || current_activate;
      next_touched       <= issue_precharge_all || issue_refresh || ahead_precharge || ahead_activate;
      current_can_access <= soon_access[current_bank];
      current_can_close  <= soon_close[current_bank] && soon_recover[current_bank];
      current_can_open   <= soon_open[current_bank] && soon_cycle[current_bank];
      next_can_close     <= soon_close[next_bank] && soon_recover[next_bank];
      next_can_open      <= soon_open[next_bank] && soon_cycle[next_bank];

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

      // dependency hold
      snapshot_lead    <= COUNT_W'(current.depend_snapshot) - other_issued[current.depend_slice];
      predecessor_lead <= COUNT_W'(current.depend_index) - other_issued[current.depend_slice];
      depend_stage     <= current.depend;
      current_hold     <= depend_stage && !snapshot_lead[COUNT_W-1] && predecessor_pending;

      if (issue_read)
        read_window <= TIMER_W'(CAS_LATENCY + 5);
      else if (read_window != '0)
        read_window <= read_window - 1'b1;

      // pins
      pin_cke <= 1'b1;
      {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n} <= command;
      pin_ba    <= pin_ba_next;
      pin_addr  <= pin_addr_next;
      pin_dq_oe <= write_word_now;
      if (write_word_now)
        pin_dqm <= word_mask;
      else if (issue_read || read_window != '0)
        pin_dqm <= 4'b0000;
      else
        pin_dqm <= 4'b1111;
    end
  end

  // requests and write data restart with the engine side as well, because an engine reset
  // empties both crossings. the bank state and refresh carry on.
  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      head               <= '0;
      head_valid         <= 1'b0;
      current            <= '0;
      current_valid      <= 1'b0;
      current_age        <= '0;
      current_burst      <= 1'b0;
      line_written       <= 1'b0;
      request_written    <= 1'b0;
      line_written_slice <= '0;
      write_beat_valid   <= 1'b0;
      write_active       <= 1'b0;
      write_word         <= '0;
      write_mask         <= '0;
      write_burst_index  <= 1'b0;
      read_burst         <= 1'b0;
    end else begin
      // request in hand
      current_age <= {current_age[0], current_valid};
      if (request_ready) begin
        head       <= request;
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
      if (head_take) begin
        current       <= head;
        current_valid <= 1'b1;
        current_age   <= '0;
        current_burst <= 1'b0;
      end else if (issue_access) begin
        current_burst <= !current_burst;
        if (current_burst)
          current_valid <= 1'b0;
      end

      // issued counts step one cycle after the second write, off the command path
      line_written       <= issue_write && current_burst && current.counted;
      request_written    <= issue_write && current_burst;
      line_written_slice <= current.slice;

      // write burst data
      if (beat_ready) begin
        write_beat_valid <= 1'b1;
      end else if (beat_consumed) begin
        write_beat_valid <= 1'b0;
      end
      if (issue_write) begin
        write_active      <= 1'b1;
        write_word        <= 3'd1;
        write_mask        <= current.tag;
        write_burst_index <= current_burst;
      end else if (write_active) begin
        write_word <= write_word + 1'b1;
        if (write_word == 3'd7) write_active <= 1'b0;
      end

      read_burst <= issue_read;
    end
  end

  // the counts live through a memory reset, so the engine side sees them continue
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      issued  <= '0;
      written <= '0;
    end else begin
      if (line_written)
        issued[line_written_slice] <= issued[line_written_slice] + 1'b1;
      if (request_written)
        written <= written + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) write_beat <= beat_data;
    pin_dq <= word_data;
  end

  // read capture
  always_ff @(posedge clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      read_mark       <= '0;
      read_mark_tag   <= '0;
      read_mark_burst <= '0;
      capture_active  <= 1'b0;
      capture_word    <= '0;
      capture_tag     <= '0;
      capture_burst   <= 1'b0;
      read_beat_valid <= 1'b0;
      read_beat_tag   <= '0;
      read_beat_index <= '0;
    end else begin
      read_mark       <= {read_mark[READ_DELAY-2:0], issue_read};
      read_mark_tag   <= {read_mark_tag[READ_DELAY-2:0], current.tag};
      read_mark_burst <= {read_mark_burst[READ_DELAY-2:0], current_burst};

      read_beat_valid <= 1'b0;
      if (read_mark[READ_DELAY-1]) begin
        capture_active <= 1'b1;
        capture_word   <= 3'd1;
        capture_tag    <= read_mark_tag[READ_DELAY-1];
        capture_burst  <= read_mark_burst[READ_DELAY-1];
      end else if (capture_active) begin
        capture_word <= capture_word + 1'b1;
        if (capture_word == 3'd7) capture_active <= 1'b0;
        if (capture_word[1:0] == 2'd3) begin
          read_beat_valid <= 1'b1;
          read_beat_tag   <= capture_tag;
          read_beat_index <= {capture_burst, capture_word[2]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] word;
    word = read_mark[READ_DELAY-1] ? 2'd0 : capture_word[1:0];
    if (read_mark[READ_DELAY-1] || capture_active)
      read_beat_data[32 * word +: 32] <= pin_dq_in;
  end

endmodule
