module cqe_trace
  import cqe_pkg::*;
(
  input  logic         clk_engine,
  input  logic         rst_engine_n,
  input  trace_tap_t   tap,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [3:0]   reg_address,
  input  logic [31:0]  reg_data,
  output logic         reg_response_valid,
  output logic [31:0]  reg_response_data,
  output logic [15:0]  ecc_single,
  output logic [15:0]  ecc_double,

  input  logic         clk_bridge,
  input  logic         rst_bridge_n,
  output logic         up,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [13:0]  request_start,
  input  logic [7:0]   request_count,
  output logic         answer_valid,
  output logic [7:0]   answer_count,
  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [79:0]  entry
);

  localparam int BANKS = 4;

  // engine side
  logic        write_enable;
  logic [12:0] write_index;
  logic [63:0] write_entry;
  logic [13:0] pointer;
  logic        engine_up;

  cqe_trace_capture capture (
    .clk                (clk_engine),
    .rst_n              (rst_engine_n),
    .tap                (tap),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_data           (reg_data),
    .reg_response_valid (reg_response_valid),
    .reg_response_data  (reg_response_data),
    .write_enable       (write_enable),
    .write_index        (write_index),
    .write_entry        (write_entry),
    .pointer            (pointer),
    .engine_up          (engine_up)
  );

  // entries are coded here and checked by the reader in two pipeline stages, so the
  // wrappers store plain 72-bit words
  logic [7:0] write_check;

  cqe_secded_encode #(.DATA_W(64)) encode (
    .data  (write_entry),
    .check (write_check)
  );

  // four banks of 2,048 entries, 8 EBRs each
  logic             read_enable;
  logic [10:0]      read_index;
  logic [BANKS-1:0][71:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [71:0] bank_data;

    assign read_data[bank] = bank_data;

    cqe_mem_dual #(.DEPTH(2048), .WIDTH(72), .ECC(0), .OUTPUT_REGISTER(1)) memory (
      .write_clk          (clk_engine),
      .write_rst_n        (rst_engine_n),
      .write_enable       (write_enable && write_index[12:11] == bank),
      .write_address      (write_index[10:0]),
      .write_data         ({write_check, write_entry}),
      .read_clk           (clk_bridge),
      .read_rst_n         (rst_bridge_n),
      .read_enable        (read_enable),
      .read_address       (read_index),
      .read_output_enable (1'b1),
      .read_data          (bank_data),
      .read_single        (),
      .read_double        (),
      .single_count       (),
      .double_count       (),
      .count_clear        (1'b0)
    );
  end

  // pointer and engine-up level to the bridge clock
  logic [13:0] pointer_gray;
  logic [13:0] pointer_bridge;
  logic        engine_up_bridge;

  cqe_count_send #(.WIDTH(14)) pointer_send (
    .clk    (clk_engine),
    .rst_n  (rst_engine_n),
    .target (pointer),
    .gray   (pointer_gray)
  );

  cqe_count_receive #(.WIDTH(14)) pointer_receive (
    .clk   (clk_bridge),
    .rst_n (rst_bridge_n),
    .gray  (pointer_gray),
    .count (pointer_bridge)
  );

  cqe_sync #(.WIDTH(1)) engine_up_sync (
    .clk   (clk_bridge),
    .rst_n (rst_bridge_n),
    .d     (engine_up),
    .q     (engine_up_bridge)
  );

  // bridge side
  logic [15:0] single_count;
  logic [15:0] double_count;

  cqe_trace_reader reader (
    .clk           (clk_bridge),
    .rst_n         (rst_bridge_n),
    .pointer       (pointer_bridge),
    .engine_up     (engine_up_bridge),
    .up            (up),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_start (request_start),
    .request_count (request_count),
    .answer_valid  (answer_valid),
    .answer_count  (answer_count),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry         (entry),
    .read_enable   (read_enable),
    .read_index    (read_index),
    .read_data     (read_data),
    .single_count  (single_count),
    .double_count  (double_count)
  );

  // correction counts back to the engine clock for the ECC sums
  cqe_bus_sync #(.WIDTH(32)) ecc_sync (
    .source_clk   (clk_bridge),
    .source_rst_n (rst_bridge_n),
    .source_data  ({double_count, single_count}),
    .dest_clk     (clk_engine),
    .dest_rst_n   (rst_engine_n),
    .dest_data    ({ecc_double, ecc_single})
  );

endmodule
