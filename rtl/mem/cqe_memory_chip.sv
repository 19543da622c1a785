module cqe_memory_chip
  import cqe_pkg::*;
#(
  parameter int COUNT_W            = ORDER_COUNT_W,
  parameter int WRITE_COUNT_W      = 8,
  parameter int POWER_UP_CYCLES    = 25000,
  parameter int REFRESH_INTERVAL   = 960,
  parameter int CAPTURE_DELAY      = 5,
  parameter int REQUEST_DEPTH_LOG2 = 4,
  parameter int BEAT_DEPTH_LOG2    = 9
) (
  input  logic                        clk_engine,
  input  logic                        rst_engine_n,
  input  logic                        clk_mem,
  input  logic                        rst_mem_n,
  input  logic                        memory_rst_n,
  input  logic                        controller_rst_n,
  input  logic                        stream_rst_n,
  input  logic                        count_rst_n,

  input  logic                        request_valid,
  output logic                        request_ready,
  input  mem_request_t                request,
  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic [127:0]                beat_data,

  input  logic                        read_room,
  output logic                        read_burst,
  output logic                        read_beat_valid,
  output logic [127:0]                read_beat_data,
  output logic [3:0]                  read_beat_tag,
  output logic [1:0]                  read_beat_index,

  output logic [3:0][COUNT_W-1:0]     issued,
  input  logic [3:0][COUNT_W-1:0]     other_issued,
  output logic [3:0][COUNT_W-1:0]     issued_gray,
  output logic [WRITE_COUNT_W-1:0]    written_gray,

  output logic                        pin_cke,
  output logic                        pin_cs_n,
  output logic                        pin_ras_n,
  output logic                        pin_cas_n,
  output logic                        pin_we_n,
  output logic [1:0]                  pin_ba,
  output logic [12:0]                 pin_addr,
  output logic [3:0]                  pin_dqm,
  output logic [31:0]                 pin_dq,
  output logic                        pin_dq_oe,
  input  logic [31:0]                 pin_dq_in,

  output logic                        init_done,
  output logic [15:0]                 refreshes,
  output logic [15:0]                 ecc_single,
  output logic [15:0]                 ecc_double
);

  // requests
  mem_request_t head_request;
  logic         fifo_request_valid;
  logic         fifo_request_ready;
  logic         head_valid;
  logic         head_ready;

  cqe_async_fifo #(
    .WIDTH      ($bits(mem_request_t)),
    .DEPTH_LOG2 (REQUEST_DEPTH_LOG2),
    .ECC        (1),
    .MEMORY     ("flops")
  ) request_fifo (
    .write_clk    (clk_engine),
    .write_rst_n  (rst_engine_n),
    .write_valid  (request_valid),
    .write_ready  (request_ready),
    .write_data   (request),
    .read_clk     (clk_mem),
    .read_rst_n   (memory_rst_n),
    .read_valid   (fifo_request_valid),
    .read_ready   (fifo_request_ready),
    .read_data    (head_request),
    .write_count  (),
    .read_count   (),
    .single_count (),
    .double_count ()
  );

  // The controller sees the FIFO's valid a cycle late, so that its request take starts from
  // registers and not from the Gray compare behind the valid. This is exact because the
  // controller's ready is never high in two cycles running: a word seen one cycle ago and not
  // taken since is still there. The flag clears with the FIFO's own read reset, which a memory
  // reset asserts while the controller still drains.
  logic request_rst_n;

  assign request_rst_n = memory_rst_n & stream_rst_n;

  always_ff @(posedge clk_mem or negedge request_rst_n) begin
    if (!request_rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= fifo_request_valid;
  end

  assign fifo_request_ready = head_valid && head_ready;

`ifndef SYNTHESIS
  always @(posedge clk_mem) begin
    if (fifo_request_ready && !fifo_request_valid)
      $error("request taken from an empty request FIFO");
  end
`endif

  // write beats, coded here and checked after a register on the read side
  logic [15:0]  beat_check;
  logic [143:0] fifo_beat;
  logic         fifo_beat_valid;
  logic         fifo_beat_ready;

  for (genvar word = 0; word < 2; word++) begin : beat_code
    cqe_secded_encode #(.DATA_W(64)) encode (
      .data  (beat_data[64 * word +: 64]),
      .check (beat_check[8 * word +: 8])
    );
  end

  cqe_async_fifo #(
    .WIDTH           (144),
    .DEPTH_LOG2      (BEAT_DEPTH_LOG2),
    .ECC             (0),
    .MEMORY          ("ebr"),
    .OUTPUT_REGISTER (1)
  ) beat_fifo (
    .write_clk    (clk_engine),
    .write_rst_n  (rst_engine_n),
    .write_valid  (beat_valid),
    .write_ready  (beat_ready),
    .write_data   ({beat_check, beat_data}),
    .read_clk     (clk_mem),
    .read_rst_n   (memory_rst_n),
    .read_valid   (fifo_beat_valid),
    .read_ready   (fifo_beat_ready),
    .read_data    (fifo_beat),
    .write_count  (),
    .read_count   (),
    .single_count (),
    .double_count ()
  );

  logic         next_beat_valid;
  logic         next_beat_pair;
  logic [3:2]   beats_held;
  logic         beat_rst_n;
  logic         next_beat_ready;
  logic [127:0] next_beat;

  cqe_beat_prefetch prefetch (
    .clk          (clk_mem),
    .rst_n        (beat_rst_n),
    .fifo_valid   (fifo_beat_valid),
    .fifo_ready   (fifo_beat_ready),
    .fifo_data    (fifo_beat),
    .beat_valid   (next_beat_valid),
    .beat_pair    (next_beat_pair),
    .beats_held   (beats_held),
    .beat_ready   (next_beat_ready),
    .beat_data    (next_beat),
    .single_count (ecc_single),
    .double_count (ecc_double)
  );

  // controller
  logic [WRITE_COUNT_W-1:0] written;

  // The read room flag comes from the memory unit in the middle of the device. It is
  // registered once more here, beside the controller, so that the long wire ends at a flop.
  logic read_room_near;

  always_ff @(posedge clk_mem or negedge stream_rst_n) begin
    if (!stream_rst_n)
      read_room_near <= 1'b0;
    else
      read_room_near <= read_room;
  end

  cqe_sdram_controller #(
    .COUNT_W          (COUNT_W),
    .WRITE_COUNT_W    (WRITE_COUNT_W),
    .POWER_UP_CYCLES  (POWER_UP_CYCLES),
    .REFRESH_INTERVAL (REFRESH_INTERVAL),
    .CAPTURE_DELAY    (CAPTURE_DELAY)
  ) controller (
    .clk             (clk_mem),
    .rst_n           (controller_rst_n),
    .stream_rst_n    (stream_rst_n),
    .count_rst_n     (count_rst_n),
    .halt            (!rst_mem_n),
    .request_valid   (head_valid),
    .request_ready   (head_ready),
    .request         (head_request),
    .beat_valid      (next_beat_valid),
    .beat_pair       (next_beat_pair),
    .beats_held      (beats_held),
    .beat_ready      (next_beat_ready),
    .beat_rst_n      (beat_rst_n),
    .beat_data       (next_beat),
    .read_room       (read_room_near),
    .read_burst      (read_burst),
    .read_beat_valid (read_beat_valid),
    .read_beat_data  (read_beat_data),
    .read_beat_tag   (read_beat_tag),
    .read_beat_index (read_beat_index),
    .issued          (issued),
    .written         (written),
    .other_issued    (other_issued),
    .pin_cke         (pin_cke),
    .pin_cs_n        (pin_cs_n),
    .pin_ras_n       (pin_ras_n),
    .pin_cas_n       (pin_cas_n),
    .pin_we_n        (pin_we_n),
    .pin_ba          (pin_ba),
    .pin_addr        (pin_addr),
    .pin_dqm         (pin_dqm),
    .pin_dq          (pin_dq),
    .pin_dq_oe       (pin_dq_oe),
    .pin_dq_in       (pin_dq_in),
    .init_done       (init_done),
    .refreshes       (refreshes)
  );

  // issued counts towards the engine
  for (genvar k = 0; k < 4; k++) begin : slice
    cqe_count_send #(.WIDTH(COUNT_W)) send (
      .clk    (clk_mem),
      .rst_n  (count_rst_n),
      .target (issued[k]),
      .gray   (issued_gray[k])
    );
  end

  cqe_count_send #(.WIDTH(WRITE_COUNT_W)) written_send (
    .clk    (clk_mem),
    .rst_n  (count_rst_n),
    .target (written),
    .gray   (written_gray)
  );

endmodule
