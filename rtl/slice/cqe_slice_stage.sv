module cqe_slice_stage (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      write_enable,
  input  logic [6:0]      write_address,
  input  logic [7:0][63:0] write_data,
  input  logic            read_enable,
  input  logic [6:0]      read_address,
  input  logic [7:0]      read_lanes,
  output logic [511:0]    read_data,
  output logic [7:0]      read_single,
  output logic [7:0]      read_double
);

  logic [511:0] corrected;
  logic [7:0]   single_error;
  logic [7:0]   double_error;
  logic [7:0]   read_used;
  logic         read_idle;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0]  check;
    logic [71:0] word;
    logic        lane_single;
    logic        lane_double;

    cqe_secded_encode #(.DATA_W(64)) encode (
      .data  (write_data[lane]),
      .check (check)
    );

    cqe_mem #(.DEPTH(128), .WIDTH(72), .ECC(0)) memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (write_enable[lane]),
      .write_address (write_address),
      .write_data    ({check, write_data[lane]}),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (word),
      .read_single   (),
      .read_double   (),
      .single_count  (),
      .double_count  (),
      .count_clear   (1'b0)
    );

    cqe_secded_decode #(.DATA_W(64)) decode (
      .data         (word[63:0]),
      .check        (word[71:64]),
      .corrected    (corrected[64*lane +: 64]),
      .single_error (lane_single),
      .double_error (lane_double)
    );

    assign single_error[lane] = read_used[lane] && lane_single;
    assign double_error[lane] = read_used[lane] && lane_double;
  end

  // The corrected word is registered once more, so the row is valid two cycles after the read.
  // In every other cycle the register holds zero, because the writer merges the four slices'
  // rows with an or rather than a select across the device.
  always_ff @(posedge clk) begin
    if (read_idle) read_data <= '0;
    else           read_data <= corrected;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_idle <= 1'b1;
      read_used <= '0;
      read_single <= '0;
      read_double <= '0;
    end else begin
      read_idle <= !read_enable;
      // flags of lanes that the reader does not take are neither counted nor returned
      read_used <= read_enable ? read_lanes : '0;
      read_single <= single_error;
      read_double <= double_error;
    end
  end

endmodule
