module cqe_slice_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 5,
  parameter bit DISCARD = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                write_first,
  input  logic [WIDTH-1:0]    write_first_data,
  input  logic                write_second,
  input  logic [WIDTH-1:0]    write_second_data,
  output logic                read_valid,
  input  logic                read_ready,
  output logic [WIDTH-1:0]    read_data,
  output logic                read_uncorrectable,
  output logic                read_discarded,
  output logic [DEPTH_LOG2:0] count,
  output logic                read_single,
  output logic                read_double
);

  localparam int BANK_LOG2 = DEPTH_LOG2 - 1;

  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] fetch_pointer;
  logic [DEPTH_LOG2-1:1] write_pointer_next;
  logic [1:0][WIDTH-1:0] bank_data;
  logic [1:0]          bank_single;
  logic [1:0]          bank_double;
  logic                fetch;
  logic                fetched_valid;
  logic                fetched_bank;
  logic                move;
  logic                arrived;
  logic                held_double;
  logic                fetched_double;
  logic                discard;
  logic                discarded;

  assign write_pointer_next = write_pointer[DEPTH_LOG2-1:1] + (DEPTH_LOG2 - 1)'(write_pointer[0]);

  // The head entry is read from its bank a cycle ahead and decoded into the output register,
  // because the block RAM returns its word one cycle after the read.
  assign move = fetched_valid && (!read_valid || read_ready);
  assign fetch = write_pointer != fetch_pointer && (!fetched_valid || move);

  // two banks of alternate entries, so two entries can be written per cycle
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 own_first;
    logic                 bank_write;
    logic [BANK_LOG2-1:0] bank_address;
    logic [WIDTH-1:0]     bank_write_data;
    logic                 bank_read;

    assign own_first = write_pointer[0] == bank[0];
    assign bank_write = own_first ? write_first : write_second;
    assign bank_address = own_first ? write_pointer[DEPTH_LOG2-1:1]
                                    : write_pointer_next;
    assign bank_write_data = own_first ? write_first_data : write_second_data;
    assign bank_read = fetch && fetch_pointer[0] == bank[0];

    cqe_mem #(.DEPTH(1 << BANK_LOG2), .WIDTH(WIDTH), .ECC(1)) bank_memory (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (bank_write),
      .write_address (bank_address),
      .write_data    (bank_write_data),
      .read_enable   (bank_read),
      .read_address  (fetch_pointer[DEPTH_LOG2-1:1]),
      .read_data     (bank_data[bank]),
      .read_single   (bank_single[bank]),
      .read_double   (bank_double[bank]),
      .single_count  (),
      .double_count  (),
      .count_clear   (1'b0)
    );
  end

  assign read_single = |bank_single;
  assign read_double = |bank_double;

  // The wrapper flags a word only in the cycle after its read, and the word can wait in the
  // fetch stage, so the flag is held until the word moves on.
  assign fetched_double = arrived ? read_double : held_double;
  assign discard = DISCARD && move && fetched_double;
  assign read_discarded = discarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      fetched_valid <= 1'b0;
      fetched_bank <= 1'b0;
      read_valid <= 1'b0;
      count <= '0;
      arrived <= 1'b0;
      held_double <= 1'b0;
      discarded <= 1'b0;
    end else begin
      arrived <= fetch;
      held_double <= fetched_double;
      // a discarded entry leaves the count a cycle late, to keep the decoder off the adder
      discarded <= discard;
      write_pointer <= write_pointer + (DEPTH_LOG2 + 1)'(write_first) + (DEPTH_LOG2 + 1)'(write_second);
      // entries in the banks, the fetch stage and the output register, kept as a register for admission
      count <= count + (DEPTH_LOG2 + 1)'(write_first) + (DEPTH_LOG2 + 1)'(write_second) - (DEPTH_LOG2 + 1)'(discarded)
             - (DEPTH_LOG2 + 1)'(read_valid && read_ready);
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        fetched_bank <= fetch_pointer[0];
      end
      if (fetch)
        fetched_valid <= 1'b1;
      else if (move)
        fetched_valid <= 1'b0;
      if (move)
        read_valid <= !discard;
      else if (read_ready)
        read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      read_data <= bank_data[fetched_bank];
      read_uncorrectable <= fetched_double;
    end
  end

endmodule
