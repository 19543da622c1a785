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

  // power-up, picoseconds
  localparam longint POWER_UP_PS = 200_000_000;

  // mode register: burst write, CL3, sequential, BL8
  localparam logic [12:0] MODE_VALUE = 13'b000_0_00_011_0_011;

endpackage
