module cqe_beat_prefetch #(
  // six, so that the four beats of the next line are held while the running line's last beat
  // still waits, which the controller needs before it starts a line
  parameter int DEPTH = 6
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          fifo_valid,
  output logic          fifo_ready,
  input  logic [143:0]  fifo_data,

  output logic          beat_valid,
  output logic          beat_pair,
  output logic [3:2]    beats_held,
  input  logic          beat_ready,
  output logic [127:0]  beat_data,

  output logic [15:0]   single_count,
  output logic [15:0]   double_count
);

  localparam int CHECK_W   = cqe_secded_pkg::check_width(64);
  localparam int HAMMING_W = CHECK_W - 1;
  localparam int INDEX_W   = $clog2(DEPTH);

  // the block RAM output goes straight into a register, because its clock to output
  // time leaves no room for the decoder in the same cycle
  logic [143:0] raw;
  logic         raw_valid;

  always_ff @(posedge clk) raw <= fifo_data;

  // partial sums, each over one sixteen-bit chunk of a word, so that no stage has a wide xor
  localparam int CHUNKS = 4;

  logic [1:0][63:0]                     checked_data;
  logic [1:0][HAMMING_W-1:0]            checked_stored;
  logic [1:0][HAMMING_W-1:0][CHUNKS-1:0] partial;
  logic [1:0][CHUNKS-1:0]               parity_partial;
  logic [1:0]                           stored_parity;
  logic                                 checked_valid;

  // The parity of the whole syndrome is summed on its own, over the data bits under the
  // combined mask of all checks and over the stored check bits, so it does not wait for the
  // syndrome bits.
  function automatic logic [63:0] syndrome_parity_mask();
    logic [63:0] mask;
    mask = cqe_secded_pkg::parity_mask(64);
    for (int check = 0; check < HAMMING_W; check++)
      mask ^= cqe_secded_pkg::check_mask(64, check);
    return mask;
  endfunction

  localparam logic [63:0] PARITY_MASK = syndrome_parity_mask();

  for (genvar word = 0; word < 2; word++) begin : code_word
    for (genvar check = 0; check < HAMMING_W; check++) begin : check_bit
      localparam logic [63:0] MASK = cqe_secded_pkg::check_mask(64, check);
      for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : chunk_sum
        always_ff @(posedge clk)
          partial[word][check][chunk] <= ^(raw[64 * word + 16 * chunk +: 16] & MASK[16 * chunk +: 16]);
      end
    end

    for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : parity_chunk
      always_ff @(posedge clk)
        parity_partial[word][chunk] <= ^(raw[64 * word + 16 * chunk +: 16] & PARITY_MASK[16 * chunk +: 16]);
    end

    always_ff @(posedge clk) begin
      checked_data[word]   <= raw[64 * word +: 64];
      checked_stored[word] <= raw[128 + CHECK_W * word +: HAMMING_W];
      stored_parity[word]  <= ^raw[128 + CHECK_W * word +: CHECK_W];
    end
  end

  // syndrome and error kind, with the syndrome decoded in two halves so that the correction
  // of a bit is one lookup
  localparam int LOW_W  = HAMMING_W / 2 + 1;
  localparam int HIGH_W = HAMMING_W - LOW_W;

  logic [1:0][63:0]          located_data;
  logic [1:0][HAMMING_W-1:0] located_syndrome;
  logic [1:0]                parity_error;
  logic [1:0][(1 << LOW_W)-1:0]  located_low;
  logic [1:0][(1 << HIGH_W)-1:0] located_high;
  logic                      located_valid;

  for (genvar word = 0; word < 2; word++) begin : locate_word
    logic [HAMMING_W-1:0] change;

    for (genvar check = 0; check < HAMMING_W; check++) begin : check_bit
      assign change[check] = checked_stored[word][check] ^ (^partial[word][check]);
    end

    always_ff @(posedge clk) begin
      located_data[word]     <= checked_data[word];
      located_syndrome[word] <= change;
      parity_error[word]     <= stored_parity[word] ^ (^parity_partial[word]);
      for (int value = 0; value < (1 << LOW_W); value++)
        located_low[word][value] <= change[LOW_W-1:0] == LOW_W'(value);
      for (int value = 0; value < (1 << HIGH_W); value++)
        located_high[word][value] <= change[HAMMING_W-1:LOW_W] == HIGH_W'(value);
    end
  end

  // correction
  logic [127:0] fixed;
  logic         fixed_valid;
  logic [1:0]   fixed_single;
  logic [1:0]   fixed_double;

  for (genvar word = 0; word < 2; word++) begin : correct_word
    for (genvar i = 0; i < 64; i++) begin : data_bit
      localparam logic [HAMMING_W-1:0] POSITION = HAMMING_W'(cqe_secded_pkg::data_position(i));
      always_ff @(posedge clk)
        fixed[64 * word + i] <= located_data[word][i]
                              ^ (parity_error[word] && located_high[word][POSITION[HAMMING_W-1:LOW_W]]
                                 && located_low[word][POSITION[LOW_W-1:0]]);
    end

    always_ff @(posedge clk) begin
      fixed_single[word] <= parity_error[word];
      fixed_double[word] <= !parity_error[word] && located_syndrome[word] != '0;
    end
  end

  // queue of corrected beats
  logic [DEPTH-1:0][127:0] queue;
  logic [INDEX_W-1:0]      write_index;
  logic [INDEX_W-1:0]      read_index;
  logic [DEPTH-1:0]        queued;
  logic [DEPTH-1:0]        queued_next;
  logic [DEPTH-1:0]        held;
  logic [DEPTH-1:0]        held_next;
  logic                    room;
  logic                    pop;
  logic                    take;

  // ready does not wait for valid, which keeps the fifo empty compare off the ready path
  assign fifo_ready = room;
  assign take       = fifo_valid && room;
  assign beat_data  = queue[read_index];
  assign pop        = beat_valid && beat_ready;
  assign beat_valid      = queued[0];
  assign beat_pair       = queued[1];
  // beats taken from the fifo and not yet popped, three or more and four or more
  assign beats_held      = held[3:2];

  // fill levels are thermometer codes, and beats in the four stages ahead of the queue count
  // against it, so that room is one flop
  assign held_next   = (take && !pop) ? {held[DEPTH-2:0], 1'b1}
                     : (pop && !take) ? {1'b0, held[DEPTH-1:1]} : held;
  assign queued_next = (fixed_valid && !pop) ? {queued[DEPTH-2:0], 1'b1}
                     : (pop && !fixed_valid) ? {1'b0, queued[DEPTH-1:1]} : queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid     <= 1'b0;
      checked_valid <= 1'b0;
      located_valid <= 1'b0;
      fixed_valid   <= 1'b0;
      write_index   <= '0;
      read_index    <= '0;
      queued        <= '0;
      held          <= '0;
      room          <= 1'b0;
      single_count  <= '0;
      double_count  <= '0;
    end else begin
      raw_valid     <= take;
      checked_valid <= raw_valid;
      located_valid <= checked_valid;
      fixed_valid   <= located_valid;
      held          <= held_next;
      // room counts the beat that may be taken in this cycle, so it needs no look at the
      // handshakes of this cycle; the queue keeps one more entry for that
      room          <= !held[DEPTH-2];
      if (fixed_valid)
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      queued        <= queued_next;
      if (fixed_valid && fixed_single != '0 && single_count != 16'hffff)
        single_count <= single_count + 1'b1;
      if (fixed_valid && fixed_double != '0 && double_count != 16'hffff)
        double_count <= double_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++)
      if (fixed_valid && write_index == INDEX_W'(entry))
        queue[entry] <= fixed;
  end

endmodule
