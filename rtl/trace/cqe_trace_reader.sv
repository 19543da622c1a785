module cqe_trace_reader (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [13:0]      pointer,
  input  logic             engine_up,

  output logic             up,
  input  logic             request_valid,
  output logic             request_ready,
  input  logic [13:0]      request_start,
  input  logic [7:0]       request_count,
  output logic             answer_valid,
  output logic [7:0]       answer_count,
  output logic             entry_valid,
  input  logic             entry_ready,
  output logic [79:0]      entry,

  output logic             read_enable,
  output logic [10:0]      read_index,
  input  logic [3:0][71:0] read_data,

  output logic [15:0]      single_count,
  output logic [15:0]      double_count
);

  localparam int CHECK_W   = cqe_secded_pkg::check_width(64);
  localparam int HAMMING_W = CHECK_W - 1;

  typedef enum logic [2:0] {
    READER_IDLE,
    READER_DISTANCE,
    READER_LIMIT,
    READER_READ,
    READER_WAIT,
    READER_HOLD
  } reader_state_t;

  reader_state_t state;
  logic [13:0]   address;
  logic [7:0]    count;
  logic [7:0]    left;
  logic [13:0]   distance;
  logic          pointer_ok;
  logic [13:0]   pointer_held;
  logic          engine_up_held;

  assign request_ready = up && state == READER_IDLE;
  assign read_index    = address[10:0];

  // The pointer is taken one cycle after the engine-up level, so a pointer caught while
  // the engine reset clears its sender is never used with the level still high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_held   <= '0;
      engine_up_held <= 1'b0;
    end else begin
      pointer_held   <= pointer;
      engine_up_held <= engine_up;
    end
  end

  // read pipeline after the bank output registers: bank select, syndrome, correction
  logic [4:0]         stage_valid;
  logic [1:0]         bank;
  logic [71:0]        raw;
  logic [63:0]        checked_data;
  logic [HAMMING_W-1:0] syndrome;
  logic               parity_change;
  logic [CHECK_W-1:0] recomputed;
  logic [63:0]        located_data;
  logic [HAMMING_W-1:0] located_syndrome;
  logic               syndrome_nonzero;
  logic               parity_error;
  logic [63:0]        corrected;
  logic               word_single;
  logic               word_double;
  logic               single_seen;
  logic               double_seen;

  always_ff @(posedge clk) begin
    bank <= address[12:11];
    raw  <= read_data[bank];
  end

  cqe_secded_encode #(.DATA_W(64)) recompute (
    .data  (raw[63:0]),
    .check (recomputed)
  );

  always_ff @(posedge clk) begin
    checked_data     <= raw[63:0];
    syndrome         <= raw[64 +: HAMMING_W] ^ recomputed[HAMMING_W-1:0];
    parity_change    <= raw[64 + HAMMING_W] ^ recomputed[HAMMING_W];
    located_data     <= checked_data;
    located_syndrome <= syndrome;
    syndrome_nonzero <= syndrome != '0;
    parity_error     <= parity_change ^ (^syndrome);
  end

  assign word_single = parity_error;
  assign word_double = !parity_error && syndrome_nonzero;

  for (genvar i = 0; i < 64; i++) begin : g_correct
    localparam logic [HAMMING_W-1:0] POSITION = HAMMING_W'(cqe_secded_pkg::data_position(i));
    assign corrected[i] = located_data[i] ^ (parity_error && located_syndrome == POSITION);
  end

  // command sequence, one entry read at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up           <= 1'b0;
      state        <= READER_IDLE;
      address      <= '0;
      count        <= '0;
      left         <= '0;
      distance     <= '0;
      pointer_ok   <= 1'b0;
      answer_valid <= 1'b0;
      answer_count <= '0;
      read_enable  <= 1'b0;
      stage_valid  <= '0;
      entry_valid  <= 1'b0;
      entry        <= '0;
      single_seen  <= 1'b0;
      double_seen  <= 1'b0;
    end else begin
      up           <= 1'b1;
      answer_valid <= 1'b0;
      read_enable  <= 1'b0;
      single_seen  <= 1'b0;
      double_seen  <= 1'b0;
      stage_valid  <= {stage_valid[3:0], read_enable};

      unique case (state)
        READER_IDLE: begin
          if (request_valid && request_ready) begin
            address <= request_start;
            count   <= request_count;
            state   <= READER_DISTANCE;
          end
        end

        READER_DISTANCE: begin
          distance   <= pointer_held - address;
          pointer_ok <= engine_up_held;
          state      <= READER_LIMIT;
        end

        READER_LIMIT: begin
          answer_valid <= 1'b1;
          if (!pointer_ok || distance > 14'd8192 || distance == '0 || count == '0) begin
            answer_count <= '0;
            state        <= READER_IDLE;
          end else begin
            answer_count <= (distance < 14'(count)) ? distance[7:0] : count;
            left         <= (distance < 14'(count)) ? distance[7:0] : count;
            state        <= READER_READ;
          end
        end

        READER_READ: begin
          read_enable <= 1'b1;
          state       <= READER_WAIT;
        end

        READER_WAIT: begin
          if (stage_valid[4]) begin
            entry_valid <= 1'b1;
            entry       <= {word_double, word_single, address, corrected};
            single_seen <= word_single;
            double_seen <= word_double;
            state       <= READER_HOLD;
          end
        end

        READER_HOLD: begin
          if (entry_ready) begin
            entry_valid <= 1'b0;
            address     <= address + 14'd1;
            left        <= left - 8'd1;
            if (left == 8'd1)
              state <= READER_IDLE;
            else
              state <= READER_READ;
          end
        end

        default: state <= READER_IDLE;
      endcase
    end
  end

  // Error counts follow the entry by one cycle, and a full flag replaces the all-ones compare,
  // so each counter enable is a flop and one LUT.
  logic single_full;
  logic double_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_count <= '0;
      double_count <= '0;
      single_full  <= 1'b0;
      double_full  <= 1'b0;
    end else begin
      if (single_seen && !single_full) begin
        single_count <= single_count + 16'd1;
        single_full  <= single_count == 16'hfffe;
      end
      if (double_seen && !double_full) begin
        double_count <= double_count + 16'd1;
        double_full  <= double_count == 16'hfffe;
      end
    end
  end

`ifndef SYNTHESIS
  // entry-cycle form of the double flag and the counts
  logic [15:0] single_direct;
  logic [15:0] double_direct;
  logic [15:0] single_lagged;
  logic [15:0] double_lagged;
  logic        double_exact;

  assign double_exact = !parity_error && located_syndrome != '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single_direct <= '0;
      double_direct <= '0;
      single_lagged <= '0;
      double_lagged <= '0;
    end else begin
      if (state == READER_WAIT && stage_valid[4]) begin
        if (word_double != double_exact)
          $error("trace reader %m: double flag %b, syndrome %h and parity error %b give %b",
                 word_double, located_syndrome, parity_error, double_exact);
        if (word_single && single_direct != 16'hffff) single_direct <= single_direct + 16'd1;
        if (double_exact && double_direct != 16'hffff) double_direct <= double_direct + 16'd1;
      end
      single_lagged <= single_direct;
      double_lagged <= double_direct;
      if (single_count != single_lagged || double_count != double_lagged)
        $error("trace reader %m: counts %0d and %0d, expected %0d and %0d",
               single_count, double_count, single_lagged, double_lagged);
      if (single_full != (single_count == 16'hffff) || double_full != (double_count == 16'hffff))
        $error("trace reader %m: full flags %b %b with counts %0d and %0d",
               single_full, double_full, single_count, double_count);
    end
  end
`endif

endmodule
