module cqe_lutram_ecc #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 8,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_address,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_address,
  output logic [WIDTH-1:0]  read_data,
  output logic              read_single,
  output logic              read_double,
  output logic [15:0]       single_count,
  output logic [15:0]       double_count,
  input  logic              count_clear
);

  // code words of up to 64 data bits, split evenly to keep the decoders shallow
  localparam int WORDS = (WIDTH + 63) / 64;
  localparam int WORD_W = (WIDTH + WORDS - 1) / WORDS;
  localparam int LAST_W = WIDTH - WORD_W * (WORDS - 1);
  localparam int FULL_CHECK_W = cqe_secded_pkg::check_width(WORD_W);
  localparam int LAST_CHECK_W = cqe_secded_pkg::check_width(LAST_W);
  localparam int STORE_W = WIDTH + FULL_CHECK_W * (WORDS - 1) + LAST_CHECK_W;

  logic [STORE_W-1:0] store_in;
  logic [STORE_W-1:0] store_out;
  logic [WORDS-1:0]   word_single;
  logic [WORDS-1:0]   word_double;

  assign store_in[WIDTH-1:0] = write_data;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam int DATA_W = (word == WORDS - 1) ? LAST_W : WORD_W;
    localparam int CHECK_W = (word == WORDS - 1) ? LAST_CHECK_W : FULL_CHECK_W;
    localparam int CHECK_AT = WIDTH + FULL_CHECK_W * word;

    logic [DATA_W-1:0] corrected;
    logic              single_error;
    logic              double_error;

    cqe_secded_encode #(.DATA_W(DATA_W)) encode (
      .data  (write_data[WORD_W*word +: DATA_W]),
      .check (store_in[CHECK_AT +: CHECK_W])
    );

    cqe_secded_decode #(.DATA_W(DATA_W)) decode (
      .data         (store_out[WORD_W*word +: DATA_W]),
      .check        (store_out[CHECK_AT +: CHECK_W]),
      .corrected    (corrected),
      .single_error (single_error),
      .double_error (double_error)
    );

    assign read_data[WORD_W*word +: DATA_W] = corrected;
    assign word_single[word] = single_error;
    assign word_double[word] = double_error;
  end

  cqe_lutram #(.DEPTH(DEPTH), .WIDTH(STORE_W)) memory (
    .write_clk     (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (store_in),
    .read_address  (read_address),
    .read_data     (store_out)
  );

  // flags count only for reads the user takes, one cycle later to keep the decoder off the counters
  assign read_single = read_enable && |word_single;
  assign read_double = read_enable && |word_double;

  logic single_seen;
  logic double_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_seen <= 1'b0;
      double_seen <= 1'b0;
      single_count <= '0;
      double_count <= '0;
    end else begin
      single_seen <= read_single;
      double_seen <= read_double;
      if (count_clear) begin
        single_count <= '0;
        double_count <= '0;
      end else begin
        if (single_seen && single_count != 16'hffff)
          single_count <= single_count + 16'd1;
        if (double_seen && double_count != 16'hffff)
          double_count <= double_count + 16'd1;
      end
    end
  end

endmodule
