module cqe_slice_order #(
  parameter int DEPTH_LOG2 = 7
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       insert_valid,
  input  logic [5:0] insert_buffer,
  input  logic [7:0] insert_queue,
  input  logic       remove_valid,
  input  logic [5:0] remove_buffer,
  output logic       head_valid,
  output logic [5:0] head_buffer,
  output logic [7:0] head_queue,
  output logic       crowded,
  output logic [6:0] count,
  output logic       read_single,
  output logic       read_double
);

  typedef struct packed {
    logic [3:0] generation;
    logic [5:0] buffer;
    logic [7:0] cq;
  } opening_t;

  logic [63:0]      open;
  logic [63:0][3:0] generation;
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] used;
  opening_t         head;
  opening_t         head_held;
  logic             head_uncorrectable;
  logic [DEPTH_LOG2:0] fetch_pointer;
  logic [DEPTH_LOG2:0] head_pointer;
  logic             fetched;
  logic             fetch;
  logic             fetch_arrived;
  logic             head_written;
  logic             head_current;
  logic             head_live;
  logic             full;
  logic             pop;

  // openings in order, closed runs are dropped when they reach the head
  // Each head is fetched once, decoded a cycle later and then held, so an error is counted once
  // and the block RAM read stays off the liveness check.
  cqe_mem #(.DEPTH(1 << DEPTH_LOG2), .WIDTH($bits(opening_t)), .ECC(1)) openings (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (insert_valid),
    .write_address (write_pointer[DEPTH_LOG2-1:0]),
    .write_data    ({generation[insert_buffer] + 4'd1, insert_buffer, insert_queue}),
    .read_enable   (fetch),
    .read_address  (read_pointer[DEPTH_LOG2-1:0]),
    .read_data     (head),
    .read_single   (read_single),
    .read_double   (read_double),
    .single_count  (),
    .double_count  (),
    .count_clear   (1'b0)
  );

  assign used = write_pointer - read_pointer;
  assign full = used[DEPTH_LOG2];
  // a full list that takes an insert overwrites the head entry, which is then not read
  assign fetch = used != '0 && !(fetched && fetch_pointer == read_pointer) && !(full && insert_valid);
  assign head_current = head_written && head_pointer == read_pointer;
  // an opening with a double error is dropped at the head like that of a closed run
  assign head_live = head_current && !head_uncorrectable && open[head_held.buffer]
                  && generation[head_held.buffer] == head_held.generation;

  // a full list gives up its oldest entry, which is then no longer reclaimed
  assign pop = (head_current && !head_live) || (full && insert_valid);

  assign head_valid = head_live;
  assign head_buffer = head_held.buffer;
  assign head_queue = head_held.cq;
  assign crowded = used >= (DEPTH_LOG2 + 1)'((1 << DEPTH_LOG2) - 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= '0;
      generation <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (remove_valid)
        open[remove_buffer] <= 1'b0;
      if (insert_valid) begin
        open[insert_buffer] <= 1'b1;
        generation[insert_buffer] <= generation[insert_buffer] + 4'd1;
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      // a reclaim that finds its run closed removes a buffer that may no longer be open
      count <= count - 7'(remove_valid && open[remove_buffer]) + 7'(insert_valid);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= 1'b0;
      fetch_pointer <= '0;
      fetch_arrived <= 1'b0;
      head_held <= '0;
      head_uncorrectable <= 1'b0;
      head_pointer <= '0;
      head_written <= 1'b0;
    end else begin
      fetch_arrived <= fetch;
      if (fetch) begin
        fetched <= 1'b1;
        fetch_pointer <= read_pointer;
      end
      if (fetch_arrived) begin
        head_held <= head;
        head_uncorrectable <= read_double;
        head_pointer <= fetch_pointer;
        head_written <= 1'b1;
      end
    end
  end

endmodule
