`timescale 1ps/1ps

module cqe_tb_sdram #(
  parameter int    CHIP = 0,
  parameter string NAME = "sdram",
  parameter int    T_AC_PS = 5400,
  parameter int    T_OH_PS = 2700,
  // read data delay of the board and FPGA (cqe_tb_sdram_pkg); a model built with none takes no
  // plusarg either, because its testbench applies the delay
  parameter int    READ_DELAY_PS = cqe_tb_sdram_pkg::READ_DELAY_NOMINAL_PS,
  parameter int    REPORT_LIMIT = 10,
  // every row is refreshed once per window, 8192 AUTO REFRESH per 64 ms
  parameter int     REFRESH_COUNT = 8192,
  parameter longint REFRESH_WINDOW_PS = 64_000_000_000,
  // the controller's own bound on the cycles between two AUTO REFRESH, 0 for none
  parameter int     REFRESH_GAP_LIMIT = 1040
) (
  input        clk,
  input        cke,
  input        cs_n,
  input        ras_n,
  input        cas_n,
  input        we_n,
  input  [1:0] ba,
  input [12:0] addr,
  input  [3:0] dqm,
  inout [31:0] dq
);
  import cqe_tb_sdram_pkg::*;

  localparam longint NEVER = -1000;

  // data, one 32-bit word per column, keyed by chip line and column
  logic [31:0] words [int];

  cqe_tb_sdram_pkg::write_entry_t write_log [$];
  cqe_tb_sdram_pkg::read_entry_t  read_log [$];

  // planted read corruption: the next read of a word returns it with these bits inverted
  logic [31:0] read_corruption [int];
  int          corruptions_applied;

  int violations;
  int refreshes;
  int activates;
  int read_bursts;
  int write_bursts;
  int contentions;
  int initializations;
  int mode_loads;
  string first_violation = "";

  // bank state
  bit          bank_active [4];
  logic [12:0] bank_row [4];
  longint      bank_activate_cycle [4];
  longint      bank_precharge_cycle [4];
  longint      bank_write_cycle [4];
  bit          bank_auto_precharge [4];
  longint      bank_auto_precharge_cycle [4];

  longint cycle = 0;
  longint last_activate = NEVER;
  longint last_refresh = NEVER;
  longint last_mode = NEVER;
  longint first_edge_ps = -1;
  bit     dqm_history [longint];

  // power-up and refresh bookkeeping
  bit     precharged_all;
  int     init_refreshes;
  bit     mode_loaded;
  bit     initialized;
  longint initialized_ps;
  longint refresh_times [$];
  bit     refresh_late;
  longint longest_refresh_gap_ps;
  bit     refresh_gap_open;
  bit     cke_before;
  int     power_up_restarts;
  longint restart_times [$];

  // The design moves DQM only at 16-byte beats. The selftest writes single masked words, so
  // the top-level testbench sets this.
  bit     whole_beat_masks = 0;

  // write burst in progress
  bit          write_active;
  int          write_bank;
  int          write_chip_line;
  logic [8:0]  write_column;
  int          write_beat;
  longint      write_start_ps;
  logic [63:0] write_mask;
  logic [3:0]  write_dqm [BURST];

  // scheduled read beats
  typedef struct {
    longint cycle;
    int     bank;
    int     key;
  } read_beat_t;
  read_beat_t read_beats [$];

  logic        drive_enable;
  logic [31:0] drive_value;
  logic        next_enable;
  logic [31:0] next_value;

  assign dq = drive_enable ? drive_value : 32'bz;

  // A pin that changes in the same time step as the clock edge is taken as changing
  // after it (zero hold time), so the result does not depend on event order when the
  // controller launches from a clock in phase with the SDRAM clock.
  typedef struct packed {
    logic        cke;
    logic        cs_n;
    logic        ras_n;
    logic        cas_n;
    logic        we_n;
    logic [1:0]  ba;
    logic [12:0] addr;
    logic [3:0]  dqm;
    logic [31:0] dq;
  } pins_t;

  pins_t  pins_now;
  pins_t  pins_before;
  longint pins_changed_ps = -1;
  pins_t  pins;

  always @(cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm, dq) begin
    if ($time != pins_changed_ps) pins_before = pins_now;
    pins_now = {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm, dq};
    pins_changed_ps = $time;
  end

  int read_delay = READ_DELAY_PS;

  initial begin
    if (READ_DELAY_PS != 0) begin
      read_delay = cqe_tb_sdram_pkg::read_delay_ps(READ_DELAY_PS);
      if (REPORT_LIMIT > 0) $display("%s: read data %0d ps late", NAME, read_delay);
    end
    drive_enable = 0;
    drive_value = 0;
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      bank_activate_cycle[b] = NEVER;
      bank_precharge_cycle[b] = NEVER;
      bank_write_cycle[b] = NEVER;
      bank_auto_precharge[b] = 0;
    end
  end

  function automatic void violation(input string text);
    string line;
    line = $sformatf("%s: %0t ps cycle %0d: %s", NAME, $time, cycle, text);
    if (violations == 0) first_violation = line;
    if (violations < REPORT_LIMIT) $display("SDRAM VIOLATION %s", line);
    violations++;
  endfunction

  function automatic int chip_line_of(input int bank, input logic [12:0] row, input logic [8:0] column);
    return (int'(row) << 7) | (bank << 5) | int'(column[8:4]);
  endfunction

  function automatic int beat_key(input int chip_line, input logic [8:0] column, input int beat);
    logic [8:0] beat_column;
    beat_column = {column[8:3], 3'(column[2:0] + 3'(beat))};
    return (chip_line << 4) | int'(beat_column[3:0]);
  endfunction

  // backdoor
  function automatic logic [511:0] read_line(input int chip_line);
    logic [511:0] line;
    for (int c = 0; c < 16; c++) begin
      int key;
      key = (chip_line << 4) | c;
      line[32*c +: 32] = words.exists(key) ? words[key] : 32'h0;
    end
    return line;
  endfunction

  function automatic void corrupt_next_read(input int chip_line, input int column, input logic [31:0] bits);
    read_corruption[(chip_line << 4) | (column & 15)] = bits;
  endfunction

  function automatic void write_line(input int chip_line, input logic [511:0] line);
    for (int c = 0; c < 16; c++) words[(chip_line << 4) | c] = line[32*c +: 32];
  endfunction

  function automatic void log_write(input logic [63:0] mask);
    cqe_tb_sdram_pkg::write_entry_t entry;
    entry.time_ps = write_start_ps;
    entry.chip = CHIP;
    entry.chip_line = write_chip_line;
    entry.byte_mask = mask;
    entry.data = read_line(write_chip_line);
    write_log.push_back(entry);
    write_bursts++;
  endfunction

  function automatic void check_beat_masks();
    string pattern = "";
    bit    split = 0;
    for (int word = 0; word < write_beat; word++) begin
      pattern = {pattern, word == 0 ? "" : " ", $sformatf("%h", write_dqm[word])};
      if (write_dqm[word] != write_dqm[word - word % 4] || !(write_dqm[word] inside {4'h0, 4'hf})) split = 1;
    end
    if (split)
      violation($sformatf("write burst with DQM %s, expected it constant over each 16-byte beat of 4 words", pattern));
  endfunction

  function automatic void end_write_burst();
    if (write_active) begin
      if (whole_beat_masks) check_beat_masks();
      log_write(write_mask);
    end
    write_active = 0;
  endfunction

  function automatic bit any_bank_active();
    for (int b = 0; b < 4; b++) if (bank_active[b]) return 1;
    return 0;
  endfunction

  function automatic longint latest_precharge();
    longint latest = NEVER;
    for (int b = 0; b < 4; b++) if (bank_precharge_cycle[b] > latest) latest = bank_precharge_cycle[b];
    return latest;
  endfunction

  // A beat dropped here is one that the controller asked for and never gets.
  function automatic void drop_read_beats(input int bank, input longint from_cycle, input string command);
    read_beat_t kept [$];
    int dropped = 0;
    foreach (read_beats[i])
      if (!(read_beats[i].cycle >= from_cycle && (bank < 0 || read_beats[i].bank == bank)))
        kept.push_back(read_beats[i]);
      else
        dropped++;
    read_beats = kept;
    if (dropped != 0) violation($sformatf("%s cuts a read burst short by %0d words", command, dropped));
  endfunction

  function automatic void write_cut(input string command);
    if (write_active && write_beat < BURST)
      violation($sformatf("%s cuts a write burst short after %0d words", command, write_beat));
  endfunction

  function automatic bit beat_driven(input longint at_cycle);
    foreach (read_beats[i])
      if (read_beats[i].cycle == at_cycle)
        return !(dqm_history.exists(at_cycle - 2) && dqm_history[at_cycle - 2]);
    return 0;
  endfunction

  function automatic bit read_pending(input longint from_cycle);
    foreach (read_beats[i]) if (read_beats[i].cycle >= from_cycle) return 1;
    return 0;
  endfunction

  function automatic void common_timing(input string command);
    if (cycle - last_refresh < T_RFC) violation($sformatf("tRFC before %s", command));
    if (cycle - last_mode < T_MRD) violation($sformatf("tMRD before %s", command));
  endfunction

  function automatic void command_activate(input int bank, input logic [12:0] row);
    if (!initialized) violation("ACTIVATE before initialization");
    if (bank_active[bank]) violation($sformatf("ACTIVATE to open bank %0d", bank));
    if (cycle - bank_precharge_cycle[bank] < T_RP) violation($sformatf("tRP before ACTIVATE bank %0d", bank));
    if (cycle - bank_activate_cycle[bank] < T_RC) violation($sformatf("tRC bank %0d", bank));
    if (cycle - last_activate < T_RRD) violation("tRRD");
    common_timing("ACTIVATE");
    bank_active[bank] = 1;
    bank_row[bank] = row;
    bank_activate_cycle[bank] = cycle;
    last_activate = cycle;
    activates++;
  endfunction

  function automatic void command_column(input bit write, input int bank, input logic [12:0] address);
    string name;
    name = write ? "WRITE" : "READ";
    if (!initialized) violation($sformatf("%s before initialization", name));
    if (!bank_active[bank]) violation($sformatf("%s to bank %0d that is not active", name, bank));
    else if (cycle - bank_activate_cycle[bank] < T_RCD) violation($sformatf("tRCD before %s bank %0d", name, bank));
    if (cycle - last_mode < T_MRD) violation($sformatf("tMRD before %s", name));

    // a new column command ends the previous burst
    write_cut(name);
    end_write_burst();
    if (write) begin
      if (beat_driven(cycle) || beat_driven(cycle + 1) || (read_pending(cycle) && !(dqm_history.exists(cycle - 1) && dqm_history[cycle - 1]))) begin
        violation("bus contention, WRITE while read data is driven");
        contentions++;
      end
      drop_read_beats(-1, cycle, name);
    end else begin
      drop_read_beats(-1, cycle + CAS_LATENCY, name);
    end

    if (bank_active[bank]) begin
      int line;
      line = chip_line_of(bank, bank_row[bank], address[8:0]);
      if (write) begin
        write_active = 1;
        write_bank = bank;
        write_chip_line = line;
        write_column = address[8:0];
        write_beat = 0;
        write_start_ps = $time;
        write_mask = 0;
      end else begin
        for (int b = 0; b < BURST; b++) begin
          read_beat_t beat;
          beat.cycle = cycle + CAS_LATENCY + b;
          beat.bank = bank;
          beat.key = beat_key(line, address[8:0], b);
          read_beats.push_back(beat);
        end
        begin
          cqe_tb_sdram_pkg::read_entry_t entry;
          entry.time_ps = $time;
          entry.chip = CHIP;
          entry.chip_line = line;
          entry.half = int'(address[3]);
          read_log.push_back(entry);
        end
        read_bursts++;
      end
      if (address[10]) begin
        bank_auto_precharge[bank] = 1;
        bank_auto_precharge_cycle[bank] = write ? cycle + BURST - 1 + T_WR : cycle + BURST;
      end
    end
  endfunction

  function automatic void command_precharge(input bit all, input int bank);
    for (int b = 0; b < 4; b++) begin
      if (!(all || b == bank)) continue;
      if (bank_active[b]) begin
        if (cycle - bank_activate_cycle[b] < T_RAS) violation($sformatf("tRAS before PRECHARGE bank %0d", b));
        if (cycle - bank_write_cycle[b] < T_WR) violation($sformatf("tWR before PRECHARGE bank %0d", b));
        bank_precharge_cycle[b] = cycle;
      end
      if (write_active && write_bank == b) begin
        write_cut("PRECHARGE");
        end_write_burst();
      end
      drop_read_beats(b, cycle + CAS_LATENCY, "PRECHARGE");
      bank_active[b] = 0;
      bank_auto_precharge[b] = 0;
    end
    common_timing("PRECHARGE");
    if (all && !initialized) begin
      precharged_all = 1;
      init_refreshes = 0;
    end
  endfunction

  function automatic void command_refresh();
    if (any_bank_active()) violation("AUTO REFRESH with a bank open");
    if (cycle - latest_precharge() < T_RP) violation("tRP before AUTO REFRESH");
    common_timing("AUTO REFRESH");
    if (!initialized && !precharged_all) violation("AUTO REFRESH before PRECHARGE ALL in power-up");
    if (refresh_times.size() > 0 && $time - refresh_times[$] > longest_refresh_gap_ps)
      longest_refresh_gap_ps = $time - refresh_times[$];
    if (refresh_gap_open && REPORT_LIMIT > 0)
      $display("%s: AUTO REFRESH %0d cycles after the one before", NAME, cycle - last_refresh);
    refresh_gap_open = 0;
    last_refresh = cycle;
    refreshes++;
    init_refreshes++;
    refresh_times.push_back($time);
    if (refresh_times.size() > REFRESH_COUNT) void'(refresh_times.pop_front());
    refresh_late = 0;
  endfunction

  function automatic void command_mode(input logic [1:0] bank_bits, input logic [12:0] address);
    if (any_bank_active()) violation("LOAD MODE with a bank open");
    if (cycle - latest_precharge() < T_RP) violation("tRP before LOAD MODE");
    common_timing("LOAD MODE");
    if (address != MODE_VALUE || bank_bits != 0)
      violation($sformatf("mode register %h, expected BL8 sequential CL3 burst write (%h)", address, MODE_VALUE));
    if (!initialized && (!precharged_all || init_refreshes < 2))
      violation("LOAD MODE before PRECHARGE ALL and two AUTO REFRESH");
    last_mode = cycle;
    mode_loaded = 1;
    mode_loads++;
    if (!initialized) begin
      initialized = 1;
      if (initializations == 0) initialized_ps = $time;
      initializations++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (first_edge_ps < 0) first_edge_ps = $time;
    pins = ($time == pins_changed_ps) ? pins_before : pins_now;

    // auto precharge completion
    for (int b = 0; b < 4; b++)
      if (bank_auto_precharge[b] && cycle >= bank_auto_precharge_cycle[b]) begin
        bank_auto_precharge[b] = 0;
        bank_active[b] = 0;
        bank_precharge_cycle[b] = bank_auto_precharge_cycle[b];
      end

    // CKE falls only when the controller is reset, which begins a new power-up sequence
    if (cke_before && pins.cke !== 1'b1) begin
      if (write_active && write_beat < BURST)
        violation($sformatf("CKE falls %0d words into a write burst, expected the burst completed first", write_beat));
      end_write_burst();
      initialized = 0;
      precharged_all = 0;
      init_refreshes = 0;
      refresh_gap_open = 0;
      power_up_restarts++;
      restart_times.push_back($time);
    end
    cke_before = pins.cke === 1'b1;

    if (REFRESH_GAP_LIMIT > 0 && initialized && last_refresh != NEVER && !refresh_gap_open
        && cycle - last_refresh > REFRESH_GAP_LIMIT) begin
      violation($sformatf("no AUTO REFRESH in the %0d cycles since the one at cycle %0d, expected the next within %0d",
                          cycle - last_refresh, last_refresh, REFRESH_GAP_LIMIT));
      refresh_gap_open = 1;
    end

    // the row refreshed REFRESH_COUNT commands ago, or at initialization, must not age past the window
    if (initialized && !refresh_late) begin
      longint oldest;
      oldest = refresh_times.size() == REFRESH_COUNT ? refresh_times[0] : initialized_ps;
      if ($time - oldest > REFRESH_WINDOW_PS) begin
        violation($sformatf("fewer than %0d AUTO REFRESH in %0d us", REFRESH_COUNT, REFRESH_WINDOW_PS / 1_000_000));
        refresh_late = 1;
      end
    end

    if (pins.cke) begin
      dqm_history[cycle] = &pins.dqm;
      if (dqm_history.exists(cycle - 8)) dqm_history.delete(cycle - 8);

      // command
      if (!pins.cs_n && !(pins.ras_n && pins.cas_n && pins.we_n)) begin
        if ($time - first_edge_ps < POWER_UP_PS)
          violation("command during the power-up wait");
        case ({pins.ras_n, pins.cas_n, pins.we_n})
          3'b011: command_activate(int'(pins.ba), pins.addr);
          3'b101: command_column(0, int'(pins.ba), pins.addr);
          3'b100: command_column(1, int'(pins.ba), pins.addr);
          3'b010: command_precharge(pins.addr[10], int'(pins.ba));
          3'b001: command_refresh();
          3'b000: command_mode(pins.ba, pins.addr);
          3'b110: begin
            write_cut("BURST TERMINATE");
            end_write_burst();
            drop_read_beats(-1, cycle + CAS_LATENCY - 1, "BURST TERMINATE");
          end
          default: ;
        endcase
      end

      // write beat
      if (write_active) begin
        int key;
        logic [31:0] word;
        key = beat_key(write_chip_line, write_column, write_beat);
        word = words.exists(key) ? words[key] : 32'h0;
        write_dqm[write_beat] = pins.dqm;
        for (int lane = 0; lane < 4; lane++)
          if (!pins.dqm[lane]) begin
            word[8*lane +: 8] = pins.dq[8*lane +: 8];
            write_mask[4 * (key & 15) + lane] = 1;
          end
        if (!(&pins.dqm)) bank_write_cycle[write_bank] = cycle;
        words[key] = word;
        write_beat++;
        if (write_beat == BURST) end_write_burst();
      end
    end

    // read data for the next edge
    next_enable = 0;
    next_value = 0;
    foreach (read_beats[i])
      if (read_beats[i].cycle == cycle + 1) begin
        next_enable = !(dqm_history.exists(cycle - 1) && dqm_history[cycle - 1]);
        next_value = words.exists(read_beats[i].key) ? words[read_beats[i].key] : 32'h0;
        if (read_corruption.exists(read_beats[i].key)) begin
          next_value ^= read_corruption[read_beats[i].key];
          read_corruption.delete(read_beats[i].key);
          corruptions_applied++;
        end
      end
    while (read_beats.size() > 0 && read_beats[0].cycle <= cycle) void'(read_beats.pop_front());
  end

  // Output data is held for tOH after the edge and valid tAC after it, both later by the
  // read delay. The beat is taken just after the edge, because with the delay its output
  // runs into the next clock cycle.
  always @(posedge clk) begin
    #1;
    fork
      begin
        automatic logic enable = next_enable;
        automatic logic [31:0] value = next_value;
        #(T_OH_PS + read_delay - 1);
        if (drive_enable) drive_value = ~drive_value;
        #(T_AC_PS - T_OH_PS);
        drive_enable = enable;
        drive_value = value;
      end
    join_none
  end

endmodule
