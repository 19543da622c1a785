module cqe_slice_stage (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      write_enable,
  input  logic [6:0]      write_address,
  input  logic [7:0][63:0] write_data,
  input  logic            read_enable,
  input  logic [6:0]      read_address,
  output logic [511:0]    read_data,
  output logic [7:0]      read_single,
  output logic [7:0]      read_double
);

  logic [511:0] corrected;
  logic [7:0]   single_error;
  logic [7:0]   double_error;
  logic         read_valid;
  logic [7:0]   unused_parity;

  // The decoder is written out here rather than taken from the memory wrapper, with the
  // syndrome decoded in two groups and kept, so that each bit is corrected by a single lookup.
  // The wrapper's decoder mapped to about ten levels behind the EBR and missed the cycle.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0]  check;
    logic [71:0] word;
    logic [7:0]  recomputed;
    (* keep *) logic [6:0]  syndrome;
    (* keep *) logic        parity_error;
    (* keep *) logic [7:0]  syndrome_high;
    (* keep *) logic [15:0] syndrome_low;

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

    // syndrome and overall parity
    cqe_secded_encode #(.DATA_W(64)) recheck (
      .data  (word[63:0]),
      .check (recomputed)
    );

    assign syndrome = word[70:64] ^ recomputed[6:0];
    assign parity_error = ^word;
    assign unused_parity[lane] = recomputed[7];

    for (genvar value = 0; value < 8; value++) begin : g_high
      assign syndrome_high[value] = syndrome[6:4] == 3'(value);
    end
    for (genvar value = 0; value < 16; value++) begin : g_low
      assign syndrome_low[value] = syndrome[3:0] == 4'(value);
    end

    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_correct
      localparam int POSITION = cqe_secded_pkg::data_position(bit_index);
      assign corrected[64*lane + bit_index] = word[bit_index]
          ^ (parity_error && syndrome_high[POSITION / 16] && syndrome_low[POSITION % 16]);
    end

    assign single_error[lane] = read_valid && parity_error;
    assign double_error[lane] = read_valid && !parity_error && syndrome != '0;
  end

  // the corrected word is registered once more, so the row is valid two cycles after the read
  always_ff @(posedge clk) begin
    read_data <= corrected;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_single <= '0;
      read_double <= '0;
    end else begin
      read_valid <= read_enable;
      read_single <= single_error;
      read_double <= double_error;
    end
  end

endmodule
