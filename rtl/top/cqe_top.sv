module cqe_top
  import cqe_pkg::*;
#(
  // clk_sdram and clk_capture phases in eighths of the 2 ns VCO period, set by the memory
  // timing budget
  parameter int SDRAM_PHASE_EIGHTHS = 19,
  parameter int CAPTURE_PHASE_EIGHTHS = 11,
  // clk_bridge delay after the feedback output in 1.667 ns VCO periods, set by the USB timing budget
  parameter int BRIDGE_PHASE_STEPS = 4,
  parameter int LED_STRETCH_LOG2 = 22
) (
  input  logic        clk_osc,
  input  logic        reset_button_n,
  output logic [7:0]  led,

  input  logic        link_left_clk,
  input  logic [9:0]  link_left_data,
  input  logic        link_right_clk,
  input  logic [9:0]  link_right_data,
  output logic        return_clk,
  output logic [1:0]  return_data,

  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [12:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,

  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [12:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,

  input  logic        usb_clk,
  inout  wire  [15:0] usb_data,
  inout  wire  [1:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,
  output logic        usb_reset_n,
  output logic        usb_wakeup_n
);

  localparam int SDRAM_CPHASE = 3 + SDRAM_PHASE_EIGHTHS / 8;
  localparam int SDRAM_FPHASE = SDRAM_PHASE_EIGHTHS % 8;
  localparam int CAPTURE_CPHASE = 3 + CAPTURE_PHASE_EIGHTHS / 8;
  localparam int CAPTURE_FPHASE = CAPTURE_PHASE_EIGHTHS % 8;

  logic clk_mem;
  logic clk_engine;
  logic clk_sdram;
  logic clk_capture;
  logic clk_bridge;
  logic pll_main_lock;
  logic pll_bridge_lock;

  // pll 1, vco 500 MHz
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "50",
     FREQUENCY_PIN_CLKOS2 = "125", FREQUENCY_PIN_CLKOS3 = "125", ICP_CURRENT = "12",
     LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (10),
    .CLKOS_CPHASE  (9),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (4),
    .CLKOS2_CPHASE (SDRAM_CPHASE),
    .CLKOS2_FPHASE (SDRAM_FPHASE),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (4),
    .CLKOS3_CPHASE (CAPTURE_CPHASE),
    .CLKOS3_FPHASE (CAPTURE_FPHASE)
  ) pll_main (
    .CLKI         (clk_osc),
    .CLKFB        (clk_mem),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_mem),
    .CLKOS        (clk_engine),
    .CLKOS2       (clk_sdram),
    .CLKOS3       (clk_capture),
    .LOCK         (pll_main_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // pll 2, vco 600 MHz
  // The feedback is taken from CLKOP ahead of the global buffer, so a clock on CLKOP would reach
  // the pin registers a whole clock network after usb_clk. CLKOS is set four VCO periods (240°)
  // after CLKOP, 3.33 ns ahead of its next edge, to cancel that delay (olenek-cqe specification,
  // section USB FIFO bridge).
  logic bridge_feedback;

  (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100",
     ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (5),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (5 + BRIDGE_PHASE_STEPS),
    .CLKOS_FPHASE (0)
  ) pll_bridge (
    .CLKI         (usb_clk),
    .CLKFB        (bridge_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (bridge_feedback),
    .CLKOS        (clk_bridge),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_bridge_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // full resets
  logic main_reset_n;
  logic bridge_reset_n;
  logic rst_bridge_n;
  logic full_rst_engine_n;
  logic rst_hold_n;

  assign main_reset_n   = reset_button_n & pll_main_lock;
  assign bridge_reset_n = reset_button_n & pll_bridge_lock;

  cqe_reset_sync bridge_reset_sync (
    .clk         (clk_bridge),
    .async_rst_n (bridge_reset_n),
    .rst_n       (rst_bridge_n)
  );

  cqe_reset_sync engine_reset_sync (
    .clk         (clk_engine),
    .async_rst_n (main_reset_n),
    .rst_n       (full_rst_engine_n)
  );

  cqe_reset_sync memory_reset_sync (
    .clk         (clk_mem),
    .async_rst_n (main_reset_n),
    .rst_n       (rst_hold_n)
  );

  // soft reset bits from CONTROL
  logic [4:0] control;
  logic       soft_engine;
  logic       soft_memory;
  logic [1:0] soft_link;
  logic       rst_trace_n;

  cqe_reset_sync trace_reset_sync (
    .clk         (clk_bridge),
    .async_rst_n (rst_bridge_n & ~control[4]),
    .rst_n       (rst_trace_n)
  );

  cqe_sync #(.WIDTH(1)) engine_soft_sync (
    .clk   (clk_engine),
    .rst_n (full_rst_engine_n),
    .d     (control[0]),
    .q     (soft_engine)
  );

  cqe_sync #(.WIDTH(3)) memory_soft_sync (
    .clk   (clk_mem),
    .rst_n (rst_hold_n),
    .d     (control[3:1]),
    .q     ({soft_link, soft_memory})
  );

  // engine reset, held in an active-high flop so that its net reaches the flop reset inputs
  // without an inverter (see cqe_reset_sync)
  logic rst_engine;
  logic rst_engine_n;

  always_ff @(posedge clk_engine or negedge full_rst_engine_n) begin
    if (!full_rst_engine_n) rst_engine <= 1'b1;
    else                    rst_engine <= soft_engine;
  end

  assign rst_engine_n = !rst_engine;

  // memory reset
  // A soft reset of the memory domain is asserted on a clock edge, never asynchronously,
  // because the held link counters keep running through it and must see the logic in
  // reset stop cleanly. The link holds them itself from rst_mem_n.
  // The flop is active high for the same reason as the engine reset's.
  logic rst_mem;
  logic rst_mem_n;

  always_ff @(posedge clk_mem or negedge rst_hold_n) begin
    if (!rst_hold_n) rst_mem <= 1'b1;
    else             rst_mem <= soft_memory;
  end

  assign rst_mem_n = !rst_mem;

  // link
  logic        record_valid;
  logic        record_ready;
  record_t     record;
  link_status_t link_status;

  cqe_link link (
    .link_left_clk    (link_left_clk),
    .link_left_data   (link_left_data),
    .link_right_clk   (link_right_clk),
    .link_right_data  (link_right_data),
    .return_clk       (return_clk),
    .return_data      (return_data),
    .clk_mem          (clk_mem),
    .rst_mem_n        (rst_mem_n),
    .rst_hold_n       (rst_hold_n),
    .soft_reset_left  (soft_link[0]),
    .soft_reset_right (soft_link[1]),
    .clk_engine       (clk_engine),
    .rst_engine_n     (rst_engine_n),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record           (record),
    .status           (link_status)
  );

  // memory
  logic [3:0]                 flush_valid;
  logic [3:0]                 flush_ready;
  flush_t [3:0]               flush;
  logic [3:0]                 flush_uncorrectable;
  logic [3:0]                 stage_read;
  logic [3:0][5:0]            stage_buffer;
  logic [3:0]                 stage_row;
  logic [3:0][7:0]            stage_lanes;
  logic [3:0][511:0]          stage_data;
  logic [3:0][7:0]            stage_uncorrectable;
  logic [3:0]                 release_valid;
  logic [3:0][5:0]            release_buffer;
  logic [3:0][15:0]           flushes_pushed;
  logic                       event_write_valid;
  logic                       event_write_ready;
  event_write_t               event_write;
  logic                       read_valid;
  logic                       read_ready;
  logic [LINE_ADDR_W-1:0]     read_line;
  logic                       read_single;
  logic                       read_half;
  logic [3:0]                 read_tag;
  logic                       memory_restart;
  logic                       read_data_valid;
  logic [127:0]               read_data;
  logic [3:0]                 read_data_tag;
  logic [1:0]                 read_data_beat;
  memory_status_t             memory_status;

  cqe_memory memory (
    .clk_engine        (clk_engine),
    .rst_engine_n      (rst_engine_n),
    .clk_mem           (clk_mem),
    .rst_mem_n         (rst_mem_n),
    .rst_full_n        (rst_hold_n),
    .clk_sdram         (clk_sdram),
    .clk_capture       (clk_capture),
    .flush_valid       (flush_valid),
    .flush_ready       (flush_ready),
    .flush             (flush),
    .flush_uncorrectable (flush_uncorrectable),
    .stage_read        (stage_read),
    .stage_buffer      (stage_buffer),
    .stage_row         (stage_row),
    .stage_lanes       (stage_lanes),
    .stage_data        (stage_data),
    .stage_uncorrectable (stage_uncorrectable),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer),
    .merged_flushes    (),
    .slice_flushes_pushed (flushes_pushed),
    .event_write_valid (event_write_valid),
    .event_write_ready (event_write_ready),
    .event_write       (event_write),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_line         (read_line),
    .read_single       (read_single),
    .read_half         (read_half),
    .read_tag          (read_tag),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .read_data_tag     (read_data_tag),
    .read_data_beat    (read_data_beat),
    .memory_restart    (memory_restart),
    .sdram_a_clk       (sdram_a_clk),
    .sdram_a_cke       (sdram_a_cke),
    .sdram_a_cs_n      (sdram_a_cs_n),
    .sdram_a_ras_n     (sdram_a_ras_n),
    .sdram_a_cas_n     (sdram_a_cas_n),
    .sdram_a_we_n      (sdram_a_we_n),
    .sdram_a_ba        (sdram_a_ba),
    .sdram_a_addr      (sdram_a_addr),
    .sdram_a_dqm       (sdram_a_dqm),
    .sdram_a_dq        (sdram_a_dq),
    .sdram_b_clk       (sdram_b_clk),
    .sdram_b_cke       (sdram_b_cke),
    .sdram_b_cs_n      (sdram_b_cs_n),
    .sdram_b_ras_n     (sdram_b_ras_n),
    .sdram_b_cas_n     (sdram_b_cas_n),
    .sdram_b_we_n      (sdram_b_we_n),
    .sdram_b_ba        (sdram_b_ba),
    .sdram_b_addr      (sdram_b_addr),
    .sdram_b_dqm       (sdram_b_dqm),
    .sdram_b_dq        (sdram_b_dq),
    .status            (memory_status)
  );

  // status into the engine domain
  link_status_t   link_status_engine;
  memory_status_t memory_status_engine;
  logic [1:0]     pll_lock_engine;

  cqe_bus_sync #(.WIDTH($bits(link_status_t))) link_status_sync (
    .source_clk   (clk_mem),
    .source_rst_n (rst_hold_n),
    .source_data  (link_status),
    .dest_clk     (clk_engine),
    .dest_rst_n   (rst_engine_n),
    .dest_data    (link_status_engine)
  );

  cqe_bus_sync #(.WIDTH($bits(memory_status_t))) memory_status_sync (
    .source_clk   (clk_mem),
    .source_rst_n (rst_mem_n),
    .source_data  (memory_status),
    .dest_clk     (clk_engine),
    .dest_rst_n   (rst_engine_n),
    .dest_data    (memory_status_engine)
  );

  cqe_sync #(.WIDTH(2)) pll_lock_sync (
    .clk   (clk_engine),
    .rst_n (rst_engine_n),
    .d     ({pll_bridge_lock, pll_main_lock}),
    .q     (pll_lock_engine)
  );

  // register path
  logic        bridge_request_valid;
  logic        bridge_request_ready;
  logic        bridge_request_write;
  logic [15:0] bridge_request_address;
  logic [31:0] bridge_request_data;
  logic        bridge_response_valid;
  logic        bridge_response_status;
  logic [31:0] bridge_response_data;
  logic        reg_request_valid;
  logic        reg_request_write;
  logic [15:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic        reg_response_valid;
  logic        reg_response_status;
  logic [31:0] reg_response_data;
  logic [15:0] usb_data_out;
  logic        usb_data_enable;
  logic        bridge_activity;
  logic        trace_up;
  logic        trace_request_valid;
  logic        trace_request_ready;
  logic [13:0] trace_request_start;
  logic [7:0]  trace_request_count;
  logic        trace_answer_valid;
  logic [7:0]  trace_answer_count;
  logic        trace_entry_valid;
  logic        trace_entry_ready;
  logic [79:0] trace_entry;

  // the FIFO chip drives the bus only while usb_oe_n is low
  assign usb_data = usb_data_enable ? usb_data_out : 'z;
  assign usb_be   = usb_data_enable ? 2'b11 : 'z;

  cqe_bridge bridge (
    .clk_bridge       (clk_bridge),
    .rst_bridge_n     (rst_bridge_n),
    .usb_data_in      (usb_data),
    .usb_data_out     (usb_data_out),
    .usb_data_enable  (usb_data_enable),
    .usb_txe_n        (usb_txe_n),
    .usb_rxf_n        (usb_rxf_n),
    .usb_wr_n         (usb_wr_n),
    .usb_rd_n         (usb_rd_n),
    .usb_oe_n         (usb_oe_n),
    .usb_reset_n      (usb_reset_n),
    .usb_wakeup_n     (usb_wakeup_n),
    .request_valid    (bridge_request_valid),
    .request_ready    (bridge_request_ready),
    .request_write    (bridge_request_write),
    .request_address  (bridge_request_address),
    .request_data     (bridge_request_data),
    .response_valid   (bridge_response_valid),
    .response_status  (bridge_response_status),
    .response_data    (bridge_response_data),
    .trace_up            (trace_up),
    .trace_request_valid (trace_request_valid),
    .trace_request_ready (trace_request_ready),
    .trace_request_start (trace_request_start),
    .trace_request_count (trace_request_count),
    .trace_answer_valid  (trace_answer_valid),
    .trace_answer_count  (trace_answer_count),
    .trace_entry_valid   (trace_entry_valid),
    .trace_entry_ready   (trace_entry_ready),
    .trace_entry         (trace_entry),
    .control          (control),
    .activity         (bridge_activity)
  );

  cqe_reg_crossing reg_crossing (
    .clk_bridge          (clk_bridge),
    .rst_bridge_n        (rst_bridge_n),
    .request_valid       (bridge_request_valid),
    .request_ready       (bridge_request_ready),
    .request_write       (bridge_request_write),
    .request_address     (bridge_request_address),
    .request_data        (bridge_request_data),
    .response_valid      (bridge_response_valid),
    .response_status     (bridge_response_status),
    .response_data       (bridge_response_data),
    .clk_engine          (clk_engine),
    .rst_engine_n        (rst_engine_n),
    .reg_request_valid   (reg_request_valid),
    .reg_request_write   (reg_request_write),
    .reg_request_address (reg_request_address),
    .reg_request_data    (reg_request_data),
    .reg_response_valid  (reg_response_valid),
    .reg_response_status (reg_response_status),
    .reg_response_data   (reg_response_data)
  );

  // trace capture
  trace_tap_t  trace_tap;
  logic        trace_reg_valid;
  logic        trace_reg_write;
  logic [3:0]  trace_reg_address;
  logic [31:0] trace_reg_data;
  logic        trace_reg_response_valid;
  logic [31:0] trace_reg_response_data;
  logic [15:0] trace_ecc_single;
  logic [15:0] trace_ecc_double;

  cqe_trace trace (
    .clk_engine         (clk_engine),
    .rst_engine_n       (rst_engine_n),
    .tap                (trace_tap),
    .reg_valid          (trace_reg_valid),
    .reg_write          (trace_reg_write),
    .reg_address        (trace_reg_address),
    .reg_data           (trace_reg_data),
    .reg_response_valid (trace_reg_response_valid),
    .reg_response_data  (trace_reg_response_data),
    .ecc_single         (trace_ecc_single),
    .ecc_double         (trace_ecc_double),
    .clk_bridge         (clk_bridge),
    .rst_bridge_n       (rst_trace_n),
    .up                 (trace_up),
    .request_valid      (trace_request_valid),
    .request_ready      (trace_request_ready),
    .request_start      (trace_request_start),
    .request_count      (trace_request_count),
    .answer_valid       (trace_answer_valid),
    .answer_count       (trace_answer_count),
    .entry_valid        (trace_entry_valid),
    .entry_ready        (trace_entry_ready),
    .entry              (trace_entry)
  );

  // engine
  cqe_core core (
    .clk_engine           (clk_engine),
    .rst_engine_n         (rst_engine_n),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record               (record),
    .flush_valid          (flush_valid),
    .flush_ready          (flush_ready),
    .flush                (flush),
    .flush_uncorrectable (flush_uncorrectable),
    .stage_read           (stage_read),
    .stage_buffer         (stage_buffer),
    .stage_row            (stage_row),
    .stage_lanes          (stage_lanes),
    .stage_data           (stage_data),
    .stage_uncorrectable (stage_uncorrectable),
    .release_valid        (release_valid),
    .release_buffer       (release_buffer),
    .flushes_pushed       (flushes_pushed),
    .event_write_valid    (event_write_valid),
    .event_write_ready    (event_write_ready),
    .event_write          (event_write),
    .read_valid           (read_valid),
    .read_ready           (read_ready),
    .read_line            (read_line),
    .read_single          (read_single),
    .read_half            (read_half),
    .read_tag             (read_tag),
    .read_data_valid      (read_data_valid),
    .read_data            (read_data),
    .read_data_tag        (read_data_tag),
    .read_data_beat       (read_data_beat),
    .memory_restart       (memory_restart),
    .reg_request_valid    (reg_request_valid),
    .reg_request_write    (reg_request_write),
    .reg_request_address  (reg_request_address),
    .reg_request_data     (reg_request_data),
    .reg_response_valid   (reg_response_valid),
    .reg_response_status  (reg_response_status),
    .reg_response_data    (reg_response_data),
    .trace_tap                (trace_tap),
    .trace_reg_valid          (trace_reg_valid),
    .trace_reg_write          (trace_reg_write),
    .trace_reg_address        (trace_reg_address),
    .trace_reg_data           (trace_reg_data),
    .trace_reg_response_valid (trace_reg_response_valid),
    .trace_reg_response_data  (trace_reg_response_data),
    .trace_ecc_single         (trace_ecc_single),
    .trace_ecc_double         (trace_ecc_double),
    .link_status_engine   (link_status_engine),
    .memory_status_engine (memory_status_engine),
    .pll_lock             (pll_lock_engine)
  );

  // leds
  logic       host_activity;
  logic       host_activity_seen;
  logic [2:0] host_settle;
  logic       host_header;
  logic [2:0] activity;
  logic [2:0] led_stretch;

  assign activity = {host_header, |(flush_valid & flush_ready), record_valid & record_ready};

  // the bridge toggles its activity flop once per command header
  cqe_sync #(.WIDTH(1)) bridge_activity_sync (
    .clk   (clk_engine),
    .rst_n (rst_engine_n),
    .d     (bridge_activity),
    .q     (host_activity)
  );

  // A change is taken only once the synchronizer has refilled after an engine reset, because
  // the bridge keeps its toggle through that reset.
  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      host_activity_seen <= 1'b0;
      host_settle        <= '0;
    end else begin
      host_activity_seen <= host_activity;
      host_settle        <= {host_settle[1:0], 1'b1};
    end
  end

  assign host_header = host_settle[2] & (host_activity ^ host_activity_seen);

  logic [2:0][LED_STRETCH_LOG2-1:0] stretch_count;

  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      stretch_count <= '0;
      led_stretch   <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (activity[i])
          stretch_count[i] <= '1;
        else if (stretch_count[i] != '0)
          stretch_count[i] <= stretch_count[i] - 1'b1;
        led_stretch[i] <= stretch_count[i] != '0;
      end
    end
  end

  assign led[0]   = pll_main_lock;
  assign led[1]   = pll_bridge_lock;
  assign led[2]   = link_status_engine.running;
  assign led[4:3] = memory_status_engine.init_done;
  assign led[7:5] = led_stretch;

endmodule
