module cqe_async_fifo #(
  parameter int    WIDTH = 32,
  parameter int    DEPTH_LOG2 = 4,
  parameter bit    ECC = 1,
  parameter string MEMORY = "ebr",
  parameter bit    OUTPUT_REGISTER = 0,
  parameter bit    EMPTY_REGISTER = 0
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_count,
  input  logic                  read_clk,
  input  logic                  read_rst_n,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic [DEPTH_LOG2:0]   read_count,
  output logic [15:0]           single_count,
  output logic [15:0]           double_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_W = DEPTH_LOG2 + 1;

  // either side's reset empties both sides
  logic both_rst_n;
  logic write_local_rst_n;
  logic read_local_rst_n;

  assign both_rst_n = write_rst_n & read_rst_n;

  cqe_reset_sync write_reset (
    .clk         (write_clk),
    .async_rst_n (both_rst_n),
    .rst_n       (write_local_rst_n)
  );

  cqe_reset_sync read_reset (
    .clk         (read_clk),
    .async_rst_n (both_rst_n),
    .rst_n       (read_local_rst_n)
  );

  // pointers
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] write_pointer_at_read;
  logic [POINTER_W-1:0] read_pointer_at_write;
  logic                 write_fire;
  logic                 fetch;
  logic                 empty;

  cqe_count_send #(.WIDTH(POINTER_W)) write_send (
    .clk    (write_clk),
    .rst_n  (write_local_rst_n),
    .target (write_pointer),
    .gray   (write_gray)
  );

  cqe_count_send #(.WIDTH(POINTER_W)) read_send (
    .clk    (read_clk),
    .rst_n  (read_local_rst_n),
    .target (read_pointer),
    .gray   (read_gray)
  );

  cqe_count_receive #(.WIDTH(POINTER_W)) read_receive (
    .clk   (write_clk),
    .rst_n (write_local_rst_n),
    .gray  (read_gray),
    .count (read_pointer_at_write)
  );

  // write side
  // ready is registered, with both outcomes of this cycle's write compared ahead, so a
  // write only selects one; the read pointer is registered once more, which is safe
  // because a late read pointer can only make the fifo look fuller
  logic [POINTER_W-1:0] read_pointer_held;
  logic [POINTER_W-1:0] write_pointer_after;
  logic [POINTER_W-1:0] full_pointer;
  logic                 room_after_write;
  logic                 room_without_write;

  // The fifo is full when the write pointer is the read pointer with its wrap bit inverted.
  // Equality compares, with the incremented pointer kept in a register, keep the carry chain
  // off the ready path.
  assign write_count = write_pointer - read_pointer_held;
  assign write_fire = write_valid && write_ready;
  assign full_pointer = read_pointer_held ^ POINTER_W'(DEPTH);
  assign room_after_write = write_pointer_after != full_pointer;
  assign room_without_write = write_pointer != full_pointer;

  always_ff @(posedge write_clk or negedge write_local_rst_n) begin
    if (!write_local_rst_n) begin
      write_pointer <= '0;
      write_pointer_after <= POINTER_W'(1);
      write_ready <= 1'b0;
      read_pointer_held <= '0;
    end else begin
      read_pointer_held <= read_pointer_at_write;
      if (write_fire) begin
        write_pointer <= write_pointer_after;
        write_pointer_after <= write_pointer_after + 1'b1;
      end
      write_ready <= write_fire ? room_after_write : room_without_write;
    end
  end

`ifndef SYNTHESIS
  // checked only once a reset has set the pointers
  logic write_reset_seen;

  initial write_reset_seen = 1'b0;

  always @(posedge write_clk or negedge write_local_rst_n) begin
    if (!write_local_rst_n) begin
      write_reset_seen <= 1'b1;
    end else if (write_reset_seen) begin
      if (write_pointer_after != write_pointer + 1'b1)
        $error("async fifo %m: write pointer %0d with %0d held as the next", write_pointer,
               write_pointer_after);
      if (room_without_write != (write_pointer - read_pointer_held != POINTER_W'(DEPTH)))
        $error("async fifo %m: room compare differs from the pointer difference");
    end
  end
`endif

  // read side
  // Whether words are waiting is a register, set from Gray compares against the pointer before
  // and after this cycle's fetch, so the fetch is one lookup. The block RAM with its output
  // register always takes this form, and the flop memory with EMPTY_REGISTER.
  localparam bit WAITING_REGISTER = MEMORY == "ebr" ? OUTPUT_REGISTER : EMPTY_REGISTER;

  if (WAITING_REGISTER) begin : g_waiting
    logic                 waiting;
    logic                 ahead_now;
    logic                 ahead_after;
    logic [POINTER_W-1:0] read_pointer_after;
    logic [POINTER_W-1:0] read_gray_now;
    logic [POINTER_W-1:0] read_gray_after;
    logic [POINTER_W-1:0] read_pointer_later;
    logic [POINTER_W-1:0] write_gray_at_read;

    // the write pointer is synchronized here and not by cqe_count_receive, because the
    // compares need its Gray word
    cqe_sync #(.WIDTH(POINTER_W)) write_sync (
      .clk   (read_clk),
      .rst_n (read_local_rst_n),
      .d     (write_gray),
      .q     (write_gray_at_read)
    );

    // The write pointer in binary is needed for the count only. It is registered, so the count
    // lags the synchronized pointer by one cycle like the flag.
    logic [POINTER_W-1:0] write_pointer_converted;

    for (genvar bit_index = 0; bit_index < POINTER_W; bit_index++) begin : g_bit
      assign write_pointer_converted[bit_index] = ^write_gray_at_read[POINTER_W-1:bit_index];
    end

    assign empty = !waiting;

    // The compares are kept as two-bit pieces, so that the flag is the fetch select of two
    // three-level compares and not the deeper form the mapper picks otherwise.
    localparam int PAIRS = (POINTER_W + 1) / 2;

    logic [2*PAIRS-1:0]        gray_written;
    logic [2*PAIRS-1:0]        gray_now;
    logic [2*PAIRS-1:0]        gray_after;
    (* keep *) logic [PAIRS-1:0] pair_now;
    (* keep *) logic [PAIRS-1:0] pair_after;

    assign gray_written = (2*PAIRS)'(write_gray_at_read);
    assign gray_now = (2*PAIRS)'(read_gray_now);
    assign gray_after = (2*PAIRS)'(read_gray_after);

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      assign pair_now[pair] = gray_written[2*pair +: 2] != gray_now[2*pair +: 2];
      assign pair_after[pair] = gray_written[2*pair +: 2] != gray_after[2*pair +: 2];
    end

    assign ahead_now = |pair_now;
    assign ahead_after = |pair_after;
    assign read_pointer_later = read_pointer_after + 1'b1;

    always_ff @(posedge read_clk or negedge read_local_rst_n) begin
      if (!read_local_rst_n) begin
        read_pointer <= '0;
        read_pointer_after <= POINTER_W'(1);
        read_gray_now <= '0;
        read_gray_after <= POINTER_W'(1);
        waiting <= 1'b0;
        write_pointer_at_read <= '0;
      end else begin
        write_pointer_at_read <= write_pointer_converted;
        if (fetch) begin
          read_pointer <= read_pointer_after;
          read_pointer_after <= read_pointer_later;
          read_gray_now <= read_gray_after;
          read_gray_after <= read_pointer_later ^ (read_pointer_later >> 1);
        end
        waiting <= fetch ? ahead_after : ahead_now;
      end
    end
  end else begin : g_read_pointer
    cqe_count_receive #(.WIDTH(POINTER_W)) write_receive (
      .clk   (read_clk),
      .rst_n (read_local_rst_n),
      .gray  (write_gray),
      .count (write_pointer_at_read)
    );

    assign empty = read_pointer == write_pointer_at_read;

    always_ff @(posedge read_clk or negedge read_local_rst_n) begin
      if (!read_local_rst_n)
        read_pointer <= '0;
      else if (fetch)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  if (MEMORY == "ebr" && OUTPUT_REGISTER) begin : g_registered
    // the memory output register is the fifo head and the memory read stage sits ahead of it
    logic      stage_valid;
    logic      output_valid;
    logic      advance;
    (* keep *) logic fetch_kept;

    assign advance = stage_valid && (!output_valid || read_ready);
    assign fetch_kept = !empty && (!stage_valid || !output_valid || read_ready);
    assign fetch = fetch_kept;

    always_ff @(posedge read_clk or negedge read_local_rst_n) begin
      if (!read_local_rst_n) begin
        stage_valid <= 1'b0;
        output_valid <= 1'b0;
      end else begin
        if (fetch)
          stage_valid <= 1'b1;
        else if (advance)
          stage_valid <= 1'b0;
        if (advance)
          output_valid <= 1'b1;
        else if (read_ready)
          output_valid <= 1'b0;
      end
    end

    cqe_mem_dual #(.DEPTH(DEPTH), .WIDTH(WIDTH), .ECC(ECC), .OUTPUT_REGISTER(1)) memory (
      .write_clk          (write_clk),
      .write_rst_n        (write_local_rst_n),
      .write_enable       (write_fire),
      .write_address      (write_pointer[DEPTH_LOG2-1:0]),
      .write_data         (write_data),
      .read_clk           (read_clk),
      .read_rst_n         (read_local_rst_n),
      .read_enable        (fetch),
      .read_output_enable (advance),
      .read_address       (read_pointer[DEPTH_LOG2-1:0]),
      .read_data          (read_data),
      .read_single        (),
      .read_double        (),
      .single_count       (single_count),
      .double_count       (double_count),
      .count_clear        (1'b0)
    );

    assign read_valid = output_valid;
    assign read_count = write_pointer_at_read - read_pointer + POINTER_W'(stage_valid)
                      + POINTER_W'(output_valid);
  end else if (MEMORY == "ebr") begin : g_ebr
    logic output_valid;

    // the memory output register is the fifo head
    assign fetch = read_local_rst_n && !empty && (!output_valid || read_ready);

    always_ff @(posedge read_clk or negedge read_local_rst_n) begin
      if (!read_local_rst_n)
        output_valid <= 1'b0;
      else if (fetch)
        output_valid <= 1'b1;
      else if (read_ready)
        output_valid <= 1'b0;
    end

    cqe_mem_dual #(.DEPTH(DEPTH), .WIDTH(WIDTH), .ECC(ECC)) memory (
      .write_clk     (write_clk),
      .write_rst_n   (write_local_rst_n),
      .write_enable  (write_fire),
      .write_address (write_pointer[DEPTH_LOG2-1:0]),
      .write_data    (write_data),
      .read_clk      (read_clk),
      .read_rst_n    (read_local_rst_n),
      .read_enable   (fetch),
      .read_address  (read_pointer[DEPTH_LOG2-1:0]),
      .read_data     (read_data),
      .read_single   (),
      .read_double   (),
      .single_count  (single_count),
      .double_count  (double_count),
      .count_clear   (1'b0)
    );

    assign read_valid = output_valid;
    assign read_count = write_pointer_at_read - read_pointer + POINTER_W'(output_valid);
  end else if (MEMORY != "ebr") begin : g_flops
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge write_clk) begin
      if (write_fire)
        storage[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
    end

    assign fetch = read_local_rst_n && !empty && read_ready;
    assign read_valid = read_local_rst_n && !empty;
    assign read_data = storage[read_pointer[DEPTH_LOG2-1:0]];
    assign read_count = write_pointer_at_read - read_pointer;
    assign single_count = '0;
    assign double_count = '0;
  end

endmodule
