module cqe_core
  import cqe_pkg::*;
(
  input  logic                 clk_engine,
  input  logic                 rst_engine_n,

  // records from the link
  input  logic                 record_valid,
  output logic                 record_ready,
  input  record_t              record,

  // writer
  output logic [3:0]           flush_valid,
  input  logic [3:0]           flush_ready,
  output flush_t [3:0]         flush,
  output logic [3:0]           flush_uncorrectable,
  input  logic [3:0]           stage_read,
  input  logic [3:0][5:0]      stage_buffer,
  input  logic [3:0]           stage_row,
  input  logic [3:0][7:0]      stage_lanes,
  output logic [3:0][511:0]    stage_data,
  output logic [3:0][7:0]      stage_uncorrectable,
  input  logic [3:0]           release_valid,
  input  logic [3:0][5:0]      release_buffer,
  output logic [3:0][15:0]     flushes_pushed,
  output logic                 event_write_valid,
  input  logic                 event_write_ready,
  output event_write_t         event_write,

  // consumer reads
  output logic                 read_valid,
  input  logic                 read_ready,
  output logic [LINE_ADDR_W-1:0] read_line,
  output logic                 read_single,
  output logic                 read_half,
  output logic [3:0]           read_tag,
  input  logic                 read_data_valid,
  input  logic [127:0]         read_data,
  input  logic [3:0]           read_data_tag,
  input  logic [1:0]           read_data_beat,
  input  logic                 memory_restart,

  // register bus, engine side
  input  logic                 reg_request_valid,
  input  logic                 reg_request_write,
  input  logic [15:0]          reg_request_address,
  input  logic [31:0]          reg_request_data,
  output logic                 reg_response_valid,
  output logic                 reg_response_status,
  output logic [31:0]          reg_response_data,

  // trace capture
  output trace_tap_t           trace_tap,
  output logic                 trace_reg_valid,
  output logic                 trace_reg_write,
  output logic [3:0]           trace_reg_address,
  output logic [31:0]          trace_reg_data,
  input  logic                 trace_reg_response_valid,
  input  logic [31:0]          trace_reg_response_data,
  input  logic [15:0]          trace_ecc_single,
  input  logic [15:0]          trace_ecc_double,

  // status
  input  link_status_t         link_status_engine,
  input  memory_status_t       memory_status_engine,
  input  logic [1:0]           pll_lock
);

  logic tick;

  cqe_timer_divider #(.DIVIDE(50)) timer_divider (
    .clk   (clk_engine),
    .rst_n (rst_engine_n),
    .tick  (tick)
  );

  // dispatch
  logic [3:0] slice_valid;
  logic [3:0] slice_ready;
  record_t    slice_record;

  cqe_dispatch dispatch (
    .clk          (clk_engine),
    .rst_n        (rst_engine_n),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record       (record),
    .slice_valid  (slice_valid),
    .slice_ready  (slice_ready),
    .slice_record (slice_record)
  );

  // register block
  logic [3:0]      slice_op_valid;
  logic [3:0]      slice_op_ready;
  slice_op_t       slice_op;
  logic            arm_valid;
  logic [9:0]      arm_cq;
  logic [9:0]      probe_cq;
  logic            probe_busy;
  logic            configure_done;
  logic [9:0]      configure_cq;
  logic [3:0]      event_discarded;
  logic [GENERATION_W-1:0] configure_generation;
  logic            eq_config_valid;
  logic [5:0]      eq_config_eq;
  logic [20:0]     eq_config_base;
  logic [3:0]      eq_config_log2_size;
  logic            eq_config_enable;
  logic [EPOCH_W-1:0] eq_config_epoch;
  logic            eq_doorbell_valid;
  logic [5:0]      eq_doorbell_eq;
  logic [13:0]     eq_doorbell_index;
  slice_status_t [3:0] slice_status;
  event_status_t   event_status;
  logic            cq_config_valid;
  cq_config_t      cq_config;
  logic            consumer_cq_doorbell_valid;
  logic            consumer_cq_doorbell_ready;
  cq_doorbell_t    consumer_cq_doorbell;
  logic            consumer_eq_doorbell_valid;
  logic            consumer_eq_doorbell_ready;
  eq_doorbell_t    consumer_eq_doorbell;
  logic            consumer_reg_valid;
  logic            unit_reg_write;
  logic [6:0]      unit_reg_address;
  logic [31:0]     unit_reg_data;
  logic            consumer_reg_response_valid;
  logic [31:0]     consumer_reg_response_data;
  logic [15:0]     consumer_ecc_single;
  logic [15:0]     consumer_ecc_double;
  logic            consumer_error_valid;
  logic [9:0]      consumer_error_cq;

  cqe_regs regs (
    .clk                  (clk_engine),
    .rst_n                (rst_engine_n),
    .request_valid        (reg_request_valid),
    .request_write        (reg_request_write),
    .request_address      (reg_request_address),
    .request_data         (reg_request_data),
    .response_valid       (reg_response_valid),
    .response_status      (reg_response_status),
    .response_data        (reg_response_data),
    .slice_op_valid       (slice_op_valid),
    .slice_op_ready       (slice_op_ready),
    .slice_op             (slice_op),
    .arm_valid            (arm_valid),
    .arm_cq               (arm_cq),
    .probe_cq             (probe_cq),
    .probe_busy           (probe_busy),
    .configure_done       (configure_done),
    .configure_cq         (configure_cq),
    .event_discarded      (event_discarded),
    .configure_generation (configure_generation),
    .eq_config_valid      (eq_config_valid),
    .eq_config_eq         (eq_config_eq),
    .eq_config_base       (eq_config_base),
    .eq_config_log2_size  (eq_config_log2_size),
    .eq_config_enable     (eq_config_enable),
    .eq_config_epoch      (eq_config_epoch),
    .eq_doorbell_valid    (eq_doorbell_valid),
    .eq_doorbell_eq       (eq_doorbell_eq),
    .eq_doorbell_index    (eq_doorbell_index),
    .cq_config_valid      (cq_config_valid),
    .cq_config            (cq_config),
    .consumer_cq_doorbell_valid  (consumer_cq_doorbell_valid),
    .consumer_cq_doorbell_ready  (consumer_cq_doorbell_ready),
    .consumer_cq_doorbell        (consumer_cq_doorbell),
    .consumer_eq_doorbell_valid  (consumer_eq_doorbell_valid),
    .consumer_eq_doorbell_ready  (consumer_eq_doorbell_ready),
    .consumer_eq_doorbell        (consumer_eq_doorbell),
    .consumer_reg_valid          (consumer_reg_valid),
    .unit_reg_write              (unit_reg_write),
    .unit_reg_address            (unit_reg_address),
    .unit_reg_data               (unit_reg_data),
    .consumer_reg_response_valid (consumer_reg_response_valid),
    .consumer_reg_response_data  (consumer_reg_response_data),
    .trace_reg_valid             (trace_reg_valid),
    .trace_reg_response_valid    (trace_reg_response_valid),
    .trace_reg_response_data     (trace_reg_response_data),
    .consumer_ecc_single         (consumer_ecc_single),
    .consumer_ecc_double         (consumer_ecc_double),
    .trace_ecc_single            (trace_ecc_single),
    .trace_ecc_double            (trace_ecc_double),
    .slice_status         (slice_status),
    .event_status         (event_status),
    .link_status          (link_status_engine),
    .memory_status        (memory_status_engine),
    .pll_lock             (pll_lock)
  );

  // queue slices
  logic [3:0]                 event_valid;
  logic [3:0]                 event_ready;
  event_request_t [3:0]       event_request;

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    // the slice number comes in on a port, so the four slices are one module
    cqe_slice queue_slice (
      .clk            (clk_engine),
      .rst_n          (rst_engine_n),
      .slice_number   (2'(slice)),
      .tick           (tick),
      .cpl_valid      (slice_valid[slice]),
      .cpl_ready      (slice_ready[slice]),
      .cpl            (slice_record),
      .op_valid       (slice_op_valid[slice]),
      .op_ready       (slice_op_ready[slice]),
      .op             (slice_op),
      .flush_valid    (flush_valid[slice]),
      .flush_ready    (flush_ready[slice]),
      .flush          (flush[slice]),
      .flush_uncorrectable (flush_uncorrectable[slice]),
      .stage_read     (stage_read[slice]),
      .stage_buffer   (stage_buffer[slice]),
      .stage_row      (stage_row[slice]),
      .stage_lanes    (stage_lanes[slice]),
      .stage_data     (stage_data[slice]),
      .stage_uncorrectable (stage_uncorrectable[slice]),
      .release_valid  (release_valid[slice]),
      .release_buffer (release_buffer[slice]),
      .event_valid    (event_valid[slice]),
      .event_discarded (event_discarded[slice]),
      .event_ready    (event_ready[slice]),
      .event_request    (event_request[slice]),
      .free_buffers     (slice_status[slice].free_buffers),
      .open_runs        (slice_status[slice].open_runs),
      .dropped          (slice_status[slice].dropped),
      .ring_full_errors (slice_status[slice].ring_full_errors),
      .ecc_single       (slice_status[slice].ecc_single),
      .ecc_double       (slice_status[slice].ecc_double),
      .flushes_pushed   (flushes_pushed[slice])
    );
  end

  // event unit
  cqe_event_unit event_unit (
    .clk                  (clk_engine),
    .rst_n                (rst_engine_n),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_request        (event_request),
    .arm_valid            (arm_valid),
    .arm_cq               (arm_cq),
    .probe_cq             (probe_cq),
    .probe_busy           (probe_busy),
    .configure_done       (configure_done),
    .configure_cq         (configure_cq),
    .configure_generation (configure_generation),
    .eq_config_valid      (eq_config_valid),
    .eq_config_eq         (eq_config_eq),
    .eq_config_base       (eq_config_base),
    .eq_config_log2_size  (eq_config_log2_size),
    .eq_config_enable     (eq_config_enable),
    .eq_config_epoch      (eq_config_epoch),
    .eq_doorbell_valid    (eq_doorbell_valid),
    .eq_doorbell_eq       (eq_doorbell_eq),
    .eq_doorbell_index    (eq_doorbell_index),
    .event_write_valid    (event_write_valid),
    .event_write_ready    (event_write_ready),
    .event_write          (event_write),
    .status               (event_status)
  );

  // host-side consumer
  eq_config_t eq_config;

  assign eq_config.eq        = eq_config_eq;
  assign eq_config.base      = eq_config_base;
  assign eq_config.log2_size = eq_config_log2_size;
  assign eq_config.enable    = eq_config_enable;
  assign eq_config.epoch     = eq_config_epoch;

  cqe_consumer consumer (
    .clk                (clk_engine),
    .rst_n              (rst_engine_n),
    .cq_config_valid    (cq_config_valid),
    .cq_config          (cq_config),
    .eq_config_valid    (eq_config_valid),
    .eq_config          (eq_config),
    .read_valid         (read_valid),
    .read_ready         (read_ready),
    .read_line          (read_line),
    .read_single        (read_single),
    .read_half          (read_half),
    .read_tag           (read_tag),
    .read_data_valid    (read_data_valid),
    .read_data          (read_data),
    .read_data_tag      (read_data_tag),
    .read_data_beat     (read_data_beat),
    .memory_restart     (memory_restart),
    .cq_doorbell_valid  (consumer_cq_doorbell_valid),
    .cq_doorbell_ready  (consumer_cq_doorbell_ready),
    .cq_doorbell        (consumer_cq_doorbell),
    .eq_doorbell_valid  (consumer_eq_doorbell_valid),
    .eq_doorbell_ready  (consumer_eq_doorbell_ready),
    .eq_doorbell        (consumer_eq_doorbell),
    .reg_valid          (consumer_reg_valid),
    .reg_write          (unit_reg_write),
    .reg_address        (unit_reg_address),
    .reg_data           (unit_reg_data),
    .reg_response_valid (consumer_reg_response_valid),
    .reg_response_data  (consumer_reg_response_data),
    .error_valid        (consumer_error_valid),
    .error_cq           (consumer_error_cq),
    .ecc_single         (consumer_ecc_single),
    .ecc_double         (consumer_ecc_double)
  );

  // trace taps
  assign trace_reg_write   = unit_reg_write;
  assign trace_reg_address = unit_reg_address[3:0];
  assign trace_reg_data    = unit_reg_data;

  always_comb begin
    trace_tap                      = '0;
    trace_tap.completion_valid     = slice_valid & slice_ready;
    trace_tap.completion           = slice_record;
    trace_tap.flush_valid          = flush_valid & flush_ready;
    trace_tap.flush                = flush;
    trace_tap.event_request_valid  = event_valid & event_ready;
    trace_tap.event_request        = event_request;
    trace_tap.event_write_valid    = event_write_valid && event_write_ready;
    trace_tap.event_write          = event_write;
    trace_tap.op_valid             = slice_op_valid & slice_op_ready;
    trace_tap.op                   = slice_op;
    trace_tap.arm_valid            = arm_valid;
    trace_tap.arm_cq               = arm_cq;
    trace_tap.consumer_error_valid = consumer_error_valid;
    trace_tap.consumer_error_cq    = consumer_error_cq;
    trace_tap.release_valid        = release_valid;
    trace_tap.memory_restart       = memory_restart;
  end

endmodule
