package cqe_tb_sdram_pkg;

  // one burst as written, stamped with its WRITE command
  typedef struct {
    longint       time_ps;
    int           chip;
    int           chip_line;
    logic [63:0]  byte_mask;
    logic [511:0] data;
  } write_entry_t;

  // one read burst, stamped with its READ command
  typedef struct {
    longint time_ps;
    int     chip;
    int     chip_line;
    int     half;
  } read_entry_t;

  // assumed part figures, memory clock cycles
  localparam int CAS_LATENCY = 3;
  localparam int BURST       = 8;
  localparam int T_RCD       = 3;
  localparam int T_RP        = 3;
  localparam int T_RAS       = 6;
  localparam int T_RC        = 8;
  localparam int T_WR        = 2;
  localparam int T_RRD       = 2;
  localparam int T_MRD       = 2;
  localparam int T_RFC       = 9;

  // Read data reaches the capture registers later than the model drives it by the clock
  // network and pin delay of the SDRAM clock, the board both ways and the pad route P, less the
  // network of the capture clock, none of which the simulation has. The ends are those of the
  // SDRAM budget of the specification, with P of the routed committed seed.
  localparam int PAD_TO_REGISTER_MIN_PS = 1406;
  localparam int PAD_TO_REGISTER_MAX_PS = 2609;
  localparam int READ_DELAY_EARLY_PS    = 2564 + PAD_TO_REGISTER_MIN_PS;
  localparam int READ_DELAY_LATE_PS     = 5498 + PAD_TO_REGISTER_MAX_PS;
  localparam int READ_DELAY_NOMINAL_PS  = (READ_DELAY_EARLY_PS + READ_DELAY_LATE_PS) / 2;

  // On the same time scale the FPGA's own data drivers act later than their registers by the
  // memory clock network, the tristate path to the pin (3.056 to 3.681 ns) and P, less the
  // capture clock network: at the earliest when they turn on, at the latest when they turn off.
  localparam int DRIVE_DELAY_EARLY_PS = 2056 + PAD_TO_REGISTER_MIN_PS;
  localparam int DRIVE_DELAY_LATE_PS  = 4681 + PAD_TO_REGISTER_MAX_PS;

  // +sdram_read_end=early or late picks an end of the range, +sdram_read_delay_ps any delay
  function automatic int read_delay_ps(input int default_ps);
    string end_name;
    int    delay = default_ps;
    if ($value$plusargs("sdram_read_end=%s", end_name)) begin
      if (end_name == "early")
        delay = READ_DELAY_EARLY_PS;
      else if (end_name == "late")
        delay = READ_DELAY_LATE_PS;
      else
        $fatal(1, "sdram_read_end must be early or late, not %s", end_name);
    end
    void'($value$plusargs("sdram_read_delay_ps=%d", delay));
    return delay;
  endfunction

  // power-up, picoseconds
  localparam longint POWER_UP_PS = 200_000_000;

  // mode register: burst write, CL3, sequential, BL8
  localparam logic [12:0] MODE_VALUE = 13'b000_0_00_011_0_011;

endpackage
