module cqe_memory
  import cqe_pkg::*;
#(
  parameter int    COUNT_W            = ORDER_COUNT_W,
  parameter int    POWER_UP_CYCLES    = 25000,
  parameter int    REFRESH_INTERVAL   = 960,
  parameter int    CAPTURE_DELAY      = 5,
  parameter int    REQUEST_DEPTH_LOG2 = 4,
  parameter int    BEAT_DEPTH_LOG2    = 9,
  parameter int    READ_DEPTH_LOG2    = 4,
  parameter int    WRITE_COUNT_W      = 8,
  parameter int    DRAIN_CYCLES       = 20
) (
  input  logic                    clk_engine,
  input  logic                    rst_engine_n,
  input  logic                    clk_mem,
  input  logic                    rst_mem_n,
  input  logic                    rst_full_n,
  input  logic                    clk_sdram,
  input  logic                    clk_capture,

  input  logic [3:0]              flush_valid,
  output logic [3:0]              flush_ready,
  input  flush_t [3:0]            flush,
  input  logic [3:0]              flush_uncorrectable,

  output logic [3:0]              stage_read,
  output logic [3:0][5:0]         stage_buffer,
  output logic [3:0]              stage_row,
  output logic [3:0][7:0]         stage_lanes,
  input  logic [3:0][511:0]       stage_data,
  input  logic [3:0][7:0]         stage_uncorrectable,

  output logic [3:0]              release_valid,
  output logic [3:0][5:0]         release_buffer,
  output logic [3:0][15:0]        merged_flushes,
  input  logic [3:0][15:0]        slice_flushes_pushed,

  input  logic                    event_write_valid,
  output logic                    event_write_ready,
  input  event_write_t            event_write,

  input  logic                    read_valid,
  output logic                    read_ready,
  input  logic [LINE_ADDR_W-1:0]  read_line,
  input  logic                    read_single,
  input  logic                    read_half,
  input  logic [3:0]              read_tag,
  output logic                    read_data_valid,
  output logic [127:0]            read_data,
  output logic [3:0]              read_data_tag,
  output logic [1:0]              read_data_beat,
  output logic                    memory_restart,

  output logic                    sdram_a_clk,
  output logic                    sdram_a_cke,
  output logic                    sdram_a_cs_n,
  output logic                    sdram_a_ras_n,
  output logic                    sdram_a_cas_n,
  output logic                    sdram_a_we_n,
  output logic [1:0]              sdram_a_ba,
  output logic [12:0]             sdram_a_addr,
  output logic [3:0]              sdram_a_dqm,
  inout  wire  [31:0]             sdram_a_dq,

  output logic                    sdram_b_clk,
  output logic                    sdram_b_cke,
  output logic                    sdram_b_cs_n,
  output logic                    sdram_b_ras_n,
  output logic                    sdram_b_cas_n,
  output logic                    sdram_b_we_n,
  output logic [1:0]              sdram_b_ba,
  output logic [12:0]             sdram_b_addr,
  output logic [3:0]              sdram_b_dqm,
  inout  wire  [31:0]             sdram_b_dq,

  output memory_status_t          status
);

  localparam int READ_W    = 128 + 4 + 2;
  localparam int READ_DEPTH = 1 << READ_DEPTH_LOG2;
  localparam int READ_MARGIN = 7;

  // engine reset as seen by the memory side
  // it is taken from a flop of this unit, so that every reset crossing into the memory clock
  // starts next to its synchronizer. the flop is active high, because the flop reset inputs
  // are, and an active-low source would put an inverter on each crossing.
  logic engine_reset;
  logic engine_rst_n;

  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) engine_reset <= 1'b1;
    else               engine_reset <= 1'b0;
  end

  assign engine_rst_n = !engine_reset;

  // writer, engine clock
  logic [1:0]                   writer_request_valid;
  logic [1:0]                   writer_request_ready;
  mem_request_t                 writer_request;
  logic [1:0]                   writer_beat_valid;
  logic [1:0]                   writer_beat_ready;
  logic [127:0]                 writer_beat_data;
  logic [3:0][1:0][COUNT_W-1:0] issued_engine;
  logic [1:0][WRITE_COUNT_W-1:0] written_engine;
  logic                         memory_up;
  logic [1:0]                   init_engine;
  logic [15:0]                  order_single;
  logic [15:0]                  order_double;

  cqe_mem_writer #(.COUNT_W(COUNT_W), .WRITE_COUNT_W(WRITE_COUNT_W)) writer (
    .clk               (clk_engine),
    .rst_n             (rst_engine_n),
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
    .merged_flushes    (merged_flushes),
    .slice_flushes_pushed (slice_flushes_pushed),
    .event_write_valid (event_write_valid),
    .event_write_ready (event_write_ready),
    .event_write       (event_write),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_line         (read_line),
    .read_single       (read_single),
    .read_half         (read_half),
    .read_tag          (read_tag),
    .memory_restart    (memory_restart),
    .request_valid     (writer_request_valid),
    .request_ready     (writer_request_ready),
    .request           (writer_request),
    .beat_valid        (writer_beat_valid),
    .beat_ready        (writer_beat_ready),
    .beat_data         (writer_beat_data),
    .issued            (issued_engine),
    .written           (written_engine),
    .memory_up         (memory_up),
    .memory_initialized (init_engine == 2'b11),
    .ecc_single        (order_single),
    .ecc_double        (order_double)
  );

  // memory side resets
  // The controllers enter and leave reset 20 cycles after the memory domain. A line whose first
  // burst issues at most one cycle after the memory reset has its second burst out eight cycles
  // later and its last word on the pins at cycle 17, so no line is left half written, with the
  // engine domain in reset as well.
  logic [DRAIN_CYCLES-1:0] drain;
  logic                    controller_rst_n;
  logic                    memory_reset;
  logic                    memory_rst_n;
  logic                    stream_rst_n;
  logic                    count_rst_n;

  // issued counts and their senders restart only with the engine side
  cqe_reset_sync count_reset (
    .clk         (clk_mem),
    .async_rst_n (engine_rst_n),
    .rst_n       (count_rst_n)
  );

  // Only the full reset clears the drain at once. A soft reset of the memory domain, with the
  // engine's or alone, runs it out first, so that no burst is cut.
  always_ff @(posedge clk_mem or negedge rst_full_n) begin
    if (!rst_full_n) drain <= '0;
    else             drain <= {drain[DRAIN_CYCLES-2:0], rst_mem_n};
  end

  // the controllers' reset is an active-high copy of !drain[DRAIN_CYCLES-1], so that its net
  // reaches the flop reset inputs in both chip blocks without an inverter (see cqe_reset_sync)
  logic controller_reset;

  always_ff @(posedge clk_mem or negedge rst_full_n) begin
    if (!rst_full_n) controller_reset <= 1'b1;
    else             controller_reset <= !drain[DRAIN_CYCLES-2];
  end

  assign controller_rst_n = !controller_reset;

`ifndef SYNTHESIS
  // compared from the first reset on; before it both flops hold their power-up values
  logic controller_checked;

  initial controller_checked = 1'b0;

  always @(posedge clk_mem or negedge rst_full_n) begin
    if (!rst_full_n)
      controller_checked <= 1'b1;
    else if (controller_checked && controller_reset != !drain[DRAIN_CYCLES-1])
      $error("memory %m: controller_reset differs from !drain[DRAIN_CYCLES-1]");
  end
`endif

  // the memory domain or the controllers in reset, kept in one active-high flop because it
  // leaves for the engine clock. it follows the drain stage before the controllers' own, so
  // memory_rst_n equals rst_mem_n & controller_rst_n.
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) memory_reset <= 1'b1;
    else            memory_reset <= !drain[DRAIN_CYCLES-2];
  end

  assign memory_rst_n = !memory_reset;

  cqe_reset_sync stream_reset (
    .clk         (clk_mem),
    .async_rst_n (count_rst_n & controller_rst_n),
    .rst_n       (stream_rst_n)
  );

  // the writer learns of a memory reset however short it is
  logic memory_stretch_n;

  cqe_reset_sync memory_stretch (
    .clk         (clk_engine),
    .async_rst_n (memory_rst_n),
    .rst_n       (memory_stretch_n)
  );

  cqe_sync #(.WIDTH(1)) memory_up_sync (
    .clk   (clk_engine),
    .rst_n (rst_engine_n),
    .d     (memory_stretch_n),
    .q     (memory_up)
  );

  // reads are taken only once both controllers have run their power-up sequence
  logic [1:0] init_done;

  cqe_sync #(.WIDTH(2)) init_sync (
    .clk   (clk_engine),
    .rst_n (rst_engine_n),
    .d     (init_done),
    .q     (init_engine)
  );

  // per chip crossing, controller and pads
  logic [1:0][3:0][COUNT_W-1:0] issued_memory;
  logic [1:0][15:0]             refreshes;
  logic [1:0]                   read_burst;
  logic [1:0]                   chip_beat_valid;
  logic [1:0][127:0]            chip_beat_data;
  logic [1:0][3:0]              chip_beat_tag;
  logic [1:0][1:0]              chip_beat_index;
  logic                         read_room;
  logic [1:0][15:0]             beat_single;
  logic [1:0][15:0]             beat_double;
  logic [15:0]                  read_ecc_single;
  logic [15:0]                  read_ecc_double;

  logic [1:0]        pin_clk;
  logic [1:0]        pin_cke;
  logic [1:0]        pin_cs_n;
  logic [1:0]        pin_ras_n;
  logic [1:0]        pin_cas_n;
  logic [1:0]        pin_we_n;
  logic [1:0][1:0]   pin_ba;
  logic [1:0][12:0]  pin_addr;
  logic [1:0][3:0]   pin_dqm;

  for (genvar c = 0; c < 2; c++) begin : chip
    logic                     cke;
    logic                     cs_n;
    logic                     ras_n;
    logic                     cas_n;
    logic                     we_n;
    logic [1:0]               ba;
    logic [12:0]              addr;
    logic [3:0]               dqm;
    logic [31:0]              dq_out;
    logic                     dq_oe;
    logic [31:0]              dq_in;
    logic [3:0][COUNT_W-1:0]  issued_gray;
    logic [WRITE_COUNT_W-1:0] written_gray;

    cqe_memory_chip #(
      .COUNT_W            (COUNT_W),
      .WRITE_COUNT_W      (WRITE_COUNT_W),
      .POWER_UP_CYCLES    (POWER_UP_CYCLES),
      .REFRESH_INTERVAL   (REFRESH_INTERVAL),
      .CAPTURE_DELAY      (CAPTURE_DELAY),
      .REQUEST_DEPTH_LOG2 (REQUEST_DEPTH_LOG2),
      .BEAT_DEPTH_LOG2    (BEAT_DEPTH_LOG2)
    ) memory_chip (
      .clk_engine       (clk_engine),
      .rst_engine_n     (engine_rst_n),
      .clk_mem          (clk_mem),
      .rst_mem_n        (rst_mem_n),
      .memory_rst_n     (memory_rst_n),
      .controller_rst_n (controller_rst_n),
      .stream_rst_n     (stream_rst_n),
      .count_rst_n      (count_rst_n),
      .request_valid    (writer_request_valid[c]),
      .request_ready    (writer_request_ready[c]),
      .request          (writer_request),
      .beat_valid       (writer_beat_valid[c]),
      .beat_ready       (writer_beat_ready[c]),
      .beat_data        (writer_beat_data),
      .read_room        (read_room),
      .read_burst       (read_burst[c]),
      .read_beat_valid  (chip_beat_valid[c]),
      .read_beat_data   (chip_beat_data[c]),
      .read_beat_tag    (chip_beat_tag[c]),
      .read_beat_index  (chip_beat_index[c]),
      .issued           (issued_memory[c]),
      .other_issued     (issued_memory[1 - c]),
      .issued_gray      (issued_gray),
      .written_gray     (written_gray),
      .pin_cke          (cke),
      .pin_cs_n         (cs_n),
      .pin_ras_n        (ras_n),
      .pin_cas_n        (cas_n),
      .pin_we_n         (we_n),
      .pin_ba           (ba),
      .pin_addr         (addr),
      .pin_dqm          (dqm),
      .pin_dq           (dq_out),
      .pin_dq_oe        (dq_oe),
      .pin_dq_in        (dq_in),
      .init_done        (init_done[c]),
      .refreshes        (refreshes[c]),
      .ecc_single       (beat_single[c]),
      .ecc_double       (beat_double[c])
    );

    // counts into the engine domain
    for (genvar k = 0; k < 4; k++) begin : slice
      cqe_count_receive #(.WIDTH(COUNT_W)) receive (
        .clk    (clk_engine),
        .rst_n  (rst_engine_n),
        .gray   (issued_gray[k]),
        .count  (issued_engine[k][c])
      );
    end

    cqe_count_receive #(.WIDTH(WRITE_COUNT_W)) written_receive (
      .clk    (clk_engine),
      .rst_n  (rst_engine_n),
      .gray   (written_gray),
      .count  (written_engine[c])
    );

    if (c == 0) begin : pads_a
      cqe_sdram_io pads (
        .clk         (clk_mem),
        .clk_sdram   (clk_sdram),
        .clk_capture (clk_capture),
        .cke         (cke),
        .cs_n        (cs_n),
        .ras_n       (ras_n),
        .cas_n       (cas_n),
        .we_n        (we_n),
        .ba          (ba),
        .addr        (addr),
        .dqm         (dqm),
        .dq_out      (dq_out),
        .dq_oe       (dq_oe),
        .dq_in       (dq_in),
        .sdram_clk   (pin_clk[c]),
        .sdram_cke   (pin_cke[c]),
        .sdram_cs_n  (pin_cs_n[c]),
        .sdram_ras_n (pin_ras_n[c]),
        .sdram_cas_n (pin_cas_n[c]),
        .sdram_we_n  (pin_we_n[c]),
        .sdram_ba    (pin_ba[c]),
        .sdram_addr  (pin_addr[c]),
        .sdram_dqm   (pin_dqm[c]),
        .sdram_dq    (sdram_a_dq)
      );
    end else begin : pads_b
      cqe_sdram_io pads (
        .clk         (clk_mem),
        .clk_sdram   (clk_sdram),
        .clk_capture (clk_capture),
        .cke         (cke),
        .cs_n        (cs_n),
        .ras_n       (ras_n),
        .cas_n       (cas_n),
        .we_n        (we_n),
        .ba          (ba),
        .addr        (addr),
        .dqm         (dqm),
        .dq_out      (dq_out),
        .dq_oe       (dq_oe),
        .dq_in       (dq_in),
        .sdram_clk   (pin_clk[c]),
        .sdram_cke   (pin_cke[c]),
        .sdram_cs_n  (pin_cs_n[c]),
        .sdram_ras_n (pin_ras_n[c]),
        .sdram_cas_n (pin_cas_n[c]),
        .sdram_we_n  (pin_we_n[c]),
        .sdram_ba    (pin_ba[c]),
        .sdram_addr  (pin_addr[c]),
        .sdram_dqm   (pin_dqm[c]),
        .sdram_dq    (sdram_b_dq)
      );
    end
  end

  assign sdram_a_clk   = pin_clk[0];
  assign sdram_a_cke   = pin_cke[0];
  assign sdram_a_cs_n  = pin_cs_n[0];
  assign sdram_a_ras_n = pin_ras_n[0];
  assign sdram_a_cas_n = pin_cas_n[0];
  assign sdram_a_we_n  = pin_we_n[0];
  assign sdram_a_ba    = pin_ba[0];
  assign sdram_a_addr  = pin_addr[0];
  assign sdram_a_dqm   = pin_dqm[0];

  assign sdram_b_clk   = pin_clk[1];
  assign sdram_b_cke   = pin_cke[1];
  assign sdram_b_cs_n  = pin_cs_n[1];
  assign sdram_b_ras_n = pin_ras_n[1];
  assign sdram_b_cas_n = pin_cas_n[1];
  assign sdram_b_we_n  = pin_we_n[1];
  assign sdram_b_ba    = pin_ba[1];
  assign sdram_b_addr  = pin_addr[1];
  assign sdram_b_dqm   = pin_dqm[1];

  // read beats of both chips into one crossing
  logic [1:0]                 pending_valid;
  logic [1:0][READ_W-1:0]     pending;
  logic                       read_write_valid;
  logic                       read_write_ready;
  logic                       read_pick;
  logic [READ_DEPTH_LOG2:0]   read_fill;
  logic [READ_DEPTH_LOG2:0]   read_fill_seen;
  logic [READ_DEPTH_LOG2+2:0] read_promised;
  logic [1:0]                 read_burst_seen;

  assign read_pick        = pending_valid[1] && !pending_valid[0];
  assign read_write_valid = pending_valid != '0;

  always_ff @(posedge clk_mem or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      pending_valid   <= '0;
      read_promised   <= '0;
      read_room       <= 1'b0;
      read_fill_seen  <= '0;
      read_burst_seen <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (chip_beat_valid[c])
          pending_valid[c] <= 1'b1;
        else if (read_write_valid && read_write_ready && read_pick == 1'(c))
          pending_valid[c] <= 1'b0;
      end
      // The burst flags of the two controllers, which sit at the sides of the device, and the
      // fill of the FIFO are registered before they are added, so the sum starts from
      // registers next to it. Two bursts can start unseen while the flag is in flight (one
      // per chip), each of two beats, the burst being chosen needs two, and the fill is a
      // cycle old, which can understate it by the one beat written in that cycle: 7 beats.
      read_burst_seen <= read_burst;
      read_fill_seen  <= read_fill;
      read_promised <= read_promised
                     + (READ_DEPTH_LOG2 + 3)'({read_burst_seen[0], 1'b0})
                     + (READ_DEPTH_LOG2 + 3)'({read_burst_seen[1], 1'b0})
                     - (READ_DEPTH_LOG2 + 3)'(read_write_valid && read_write_ready);
      read_room <= (READ_DEPTH_LOG2 + 3)'(read_fill_seen) + read_promised
                   <= (READ_DEPTH_LOG2 + 3)'(READ_DEPTH - READ_MARGIN);
    end
  end

  always_ff @(posedge clk_mem) begin
    for (int c = 0; c < 2; c++)
      if (chip_beat_valid[c])
        pending[c] <= {chip_beat_tag[c], chip_beat_index[c], chip_beat_data[c]};
  end

`ifndef SYNTHESIS
  // A beat that meets a full register in front of the FIFO would overwrite the one waiting
  // there, which the read room flag must rule out. A memory reset stops the FIFO at once while
  // the controllers still return beats for their 20 drain cycles. Those beats belong to lost
  // reads and may replace each other, so the check waits for memory_rst_n, and the registers
  // must be empty when it rises.
  logic read_fifo_up;

  always @(posedge clk_mem or negedge memory_rst_n) begin
    if (!memory_rst_n)
      read_fifo_up <= 1'b0;
    else begin
      if (!read_fifo_up && pending_valid != '0)
        $error("read beat from before the memory reset still waits for the read-data FIFO");
      read_fifo_up <= 1'b1;
    end
  end

  always @(posedge clk_mem or negedge stream_rst_n) begin
    if (stream_rst_n && read_fifo_up)
      for (int c = 0; c < 2; c++)
        if (chip_beat_valid[c] && pending_valid[c]
            && !(read_write_valid && read_write_ready && read_pick == 1'(c)))
          $error("memory read beat of chip %0d overwrites a waiting beat", c);
  end
`endif

  logic              fifo_read_valid;
  logic [READ_W-1:0] fifo_read_data;

  cqe_async_fifo #(
    .WIDTH      (READ_W),
    .DEPTH_LOG2 (READ_DEPTH_LOG2),
    .ECC        (1),
    .MEMORY     ("flops")
  ) read_fifo (
    .write_clk   (clk_mem),
    .write_rst_n (memory_rst_n),
    .write_valid (read_write_valid),
    .write_ready (read_write_ready),
    .write_data  (pending[read_pick]),
    .read_clk    (clk_engine),
    .read_rst_n  (engine_rst_n),
    .read_valid  (fifo_read_valid),
    .read_ready  (1'b1),
    .read_data   (fifo_read_data),
    .write_count (read_fill),
    .read_count  (),
    .single_count (read_ecc_single),
    .double_count (read_ecc_double)
  );

  // the beats leave from a register, so the crossing path from the fifo storage ends here
  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      read_data_valid <= 1'b0;
      read_data_tag   <= '0;
      read_data_beat  <= '0;
    end else begin
      read_data_valid <= fifo_read_valid;
      if (fifo_read_valid)
        {read_data_tag, read_data_beat} <= fifo_read_data[READ_W-1:128];
    end
  end

  always_ff @(posedge clk_engine) begin
    if (fifo_read_valid)
      read_data <= fifo_read_data[127:0];
  end

  // status, engine side counters brought over to the memory clock
  logic [31:0] engine_counts;

  cqe_bus_sync #(.WIDTH(32)) engine_count_sync (
    .source_clk   (clk_engine),
    .source_rst_n (rst_engine_n),
    .source_data  ({order_double + read_ecc_double, order_single + read_ecc_single}),
    .dest_clk     (clk_mem),
    .dest_rst_n   (rst_mem_n),
    .dest_data    (engine_counts)
  );

  // The counts of the two chips come from the sides of the device, so they are registered
  // before they are summed and the sums are registered before they leave; the status lags the
  // counters by two memory cycles.
  logic [1:0][15:0] refreshes_seen;
  logic [1:0][15:0] beat_single_seen;
  logic [1:0][15:0] beat_double_seen;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      refreshes_seen   <= '0;
      beat_single_seen <= '0;
      beat_double_seen <= '0;
      status           <= '0;
    end else begin
      refreshes_seen    <= refreshes;
      beat_single_seen  <= beat_single;
      beat_double_seen  <= beat_double;
      status.init_done  <= init_done;
      status.refreshes  <= refreshes_seen[0] + refreshes_seen[1];
      status.ecc_single <= engine_counts[15:0] + beat_single_seen[0] + beat_single_seen[1];
      status.ecc_double <= engine_counts[31:16] + beat_double_seen[0] + beat_double_seen[1];
    end
  end

endmodule
