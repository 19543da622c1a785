module cqe_link_receiver #(
  parameter int LANES = 20
) (
  input  logic                   clk_mem,
  input  logic                   rst_mem_n,
  input  logic                   rst_hold_n,
  output logic                   rst_link_n,
  input  logic [1:0]             side_clk,
  input  logic [1:0]             side_rst_n,
  input  logic [LANES-1:0]       symbol_valid,
  input  logic [LANES-1:0][9:0]  symbol,
  input  logic [LANES-1:0]       lane_locked,
  input  logic [1:0]             clock_lost,
  input  logic                   clk_engine,
  input  logic                   rst_engine_n,
  output logic                   record_valid,
  input  logic                   record_ready,
  output cqe_pkg::record_t       record,
  output logic                   running,
  output logic [31:0]            acknowledge,
  output logic [31:0]            limit,
  output cqe_pkg::link_status_t  status
);

  localparam int HALF = LANES / 2;

  // reset order: on entry the held state stops first and the rest is reset
  // two cycles later, on exit the rest leaves reset before the held state
  // moves again, so no held counter sees an enable from logic in reset
  // hold_n is a register: it is decoded a cycle ahead from the synchronizer's
  // stage before mem_run and from run_delay[2], and so equals
  // mem_run && run_delay[3] in every cycle
  logic       mem_run_ahead;
  logic       mem_run;
  logic [3:0] run_delay;
  logic       hold_n;
  logic       link_reset;

  cqe_sync mem_reset_sync (
    .clk   (clk_mem),
    .rst_n (rst_hold_n),
    .d     (rst_mem_n),
    .q     (mem_run_ahead)
  );

  always_ff @(posedge clk_mem or negedge rst_hold_n) begin
    if (!rst_hold_n) begin
      mem_run <= 1'b0;
      run_delay <= '0;
      hold_n <= 1'b0;
      link_reset <= 1'b1;
    end else begin
      mem_run <= mem_run_ahead;
      run_delay <= {run_delay[2:0], mem_run};
      hold_n <= mem_run_ahead && run_delay[2];
      link_reset <= !mem_run;
    end
  end

`ifndef SYNTHESIS
  // compared from the first reset on; before it the flops hold their power-up values
  logic delay_checked;

  initial delay_checked = 1'b0;

  always @(posedge clk_mem or negedge rst_hold_n) begin
    if (!rst_hold_n) begin
      delay_checked <= 1'b1;
    end else if (!delay_checked) begin
    end else if (hold_n != (mem_run && run_delay[3])) begin
      $error("link receiver %m: hold_n differs from mem_run && run_delay[3]");
    end else if (link_reset != !run_delay[0]) begin
      $error("link receiver %m: link_reset differs from !run_delay[0]");
    end
  end
`endif

  // the link reset is an active-high copy of !run_delay[0], so that its net reaches the flop
  // reset inputs without an inverter (see cqe_reset_sync)
  assign rst_link_n = !link_reset;

  // each side keeps its lane fifos and their read logic; the middle sees
  // only registered side flags and sends registered commands back
  logic [1:0]                 side_all_locked;
  logic [1:0]                 side_all_held;
  logic [1:0]                 side_any_held;
  logic [1:0]                 side_all_deep;
  logic [1:0]                 side_slot_valid;
  logic [1:0][HALF-1:0][11:0] side_slot;
  logic [1:0]                 side_slot_training;
  logic [1:0]                 side_slot_bad;
  logic [1:0]                 deskew_mode;
  logic                       deskew_read;

  for (genvar side = 0; side < 2; side++) begin : g_side
    cqe_link_side #(.LANES(HALF)) lanes (
      .clk_mem       (clk_mem),
      .rst_n         (rst_link_n),
      .side_clk      (side_clk[side]),
      .side_rst_n    (side_rst_n[side]),
      .symbol_valid  (symbol_valid[HALF*side +: HALF]),
      .symbol        (symbol[HALF*side +: HALF]),
      .lane_locked   (lane_locked[HALF*side +: HALF]),
      .mode          (deskew_mode),
      .read          (deskew_read),
      .locked        (),
      .all_locked    (side_all_locked[side]),
      .all_held      (side_all_held[side]),
      .any_held      (side_any_held[side]),
      .all_deep      (side_all_deep[side]),
      .slot_valid    (side_slot_valid[side]),
      .slot          (side_slot[side]),
      .slot_training (side_slot_training[side]),
      .slot_bad      (side_slot_bad[side])
    );
  end


  // LANE_LOCK keeps reading through a memory reset, so its copy is held like the counters
  logic [LANES-1:0] locked_status;

  cqe_sync #(.WIDTH(LANES)) lock_status_sync (
    .clk   (clk_mem),
    .rst_n (rst_hold_n),
    .d     (lane_locked),
    .q     (locked_status)
  );

  // deskew
  logic                   retrain;
  logic                   aligned;
  logic                   slot_valid;
  logic                   slot_ready;
  logic [LANES-1:0][11:0] slot;
  logic                   slot_training;
  logic                   slot_bad;

  cqe_link_deskew #(.LANES(LANES)) deskew (
    .clk                (clk_mem),
    .rst_n              (rst_link_n),
    .retrain            (retrain),
    .side_locked        (side_all_locked),
    .side_all_held      (side_all_held),
    .side_any_held      (side_any_held),
    .side_all_deep      (side_all_deep),
    .side_slot_valid    (side_slot_valid),
    .side_slot          (side_slot),
    .side_slot_training (side_slot_training),
    .side_slot_bad      (side_slot_bad),
    .mode               (deskew_mode),
    .read               (deskew_read),
    .aligned            (aligned),
    .slot_valid         (slot_valid),
    .slot_ready         (slot_ready),
    .slot               (slot),
    .slot_training      (slot_training),
    .slot_bad           (slot_bad)
  );

  // group check and commit
  logic         write_enable;
  logic [8:0]   write_address;
  logic [127:0] write_data;
  logic [31:0]  committed;
  logic [9:0]   read_count;
  logic [15:0]  code_errors;
  logic [15:0]  group_errors;
  logic [15:0]  retrains;
  logic [31:0]  replay_discards;

  cqe_link_group #(.LANES(LANES)) group (
    .clk             (clk_mem),
    .rst_n           (rst_link_n),
    .hold_rst_n      (rst_hold_n),
    .hold_n          (hold_n),
    .aligned         (aligned),
    .slot_valid      (slot_valid),
    .slot_ready      (slot_ready),
    .slot            (slot),
    .slot_training   (slot_training),
    .slot_bad        (slot_bad),
    .read_count      (read_count),
    .retrain         (retrain),
    .running         (running),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .committed       (committed),
    .code_errors     (code_errors),
    .group_errors    (group_errors),
    .retrains        (retrains),
    .replay_discards (replay_discards)
  );

  // record fifo
  logic [15:0] ecc_single_engine;
  logic [15:0] ecc_double_engine;

  cqe_link_record_fifo record_fifo (
    .clk_mem       (clk_mem),
    .rst_hold_n    (rst_hold_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .committed     (committed[9:0]),
    .read_count    (read_count),
    .clk_engine    (clk_engine),
    .rst_engine_n  (rst_engine_n),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record        (record),
    .ecc_single    (ecc_single_engine),
    .ecc_double    (ecc_double_engine)
  );

  logic [31:0] ecc_at_mem;

  cqe_bus_sync #(.WIDTH(32)) ecc_sync (
    .source_clk   (clk_engine),
    .source_rst_n (rst_engine_n),
    .source_data  ({ecc_double_engine, ecc_single_engine}),
    .dest_clk     (clk_mem),
    .dest_rst_n   (rst_link_n),
    .dest_data    (ecc_at_mem)
  );

  // credit limit from the engine read count, which trails the commit count
  // by at most 512; both are taken in the same cycle and the sum is
  // pipelined, so the limit lags but is never ahead of the true one
  logic [31:0] committed_taken;
  logic [9:0]  unread;
  logic [31:0] read_total;

  assign acknowledge = committed;

  always_ff @(posedge clk_mem or negedge rst_hold_n) begin
    if (!rst_hold_n) begin
      committed_taken <= '0;
      unread <= '0;
      read_total <= '0;
      limit <= 32'd512;
    end else if (hold_n) begin
      committed_taken <= committed;
      unread <= committed[9:0] - read_count;
      read_total <= committed_taken - 32'(unread);
      limit <= read_total + 32'd512;
    end
  end

  // clock losses, held like the other counters
  logic [15:0] clock_losses;

  always_ff @(posedge clk_mem or negedge rst_hold_n) begin
    if (!rst_hold_n)
      clock_losses <= '0;
    else if (hold_n && |clock_lost)
      clock_losses <= clock_losses + 16'(clock_lost[0]) + 16'(clock_lost[1]);
  end

  assign status.running = running;
  assign status.lane_locked = locked_status;
  assign status.committed = committed;
  assign status.code_errors = code_errors;
  assign status.group_errors = group_errors;
  assign status.clock_losses = clock_losses;
  assign status.retrains = retrains;
  assign status.replay_discards = replay_discards;
  assign status.ecc_single = ecc_at_mem[15:0];
  assign status.ecc_double = ecc_at_mem[31:16];

endmodule
