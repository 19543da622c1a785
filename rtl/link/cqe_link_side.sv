module cqe_link_side #(
  parameter int LANES = 10
) (
  input  logic                   clk_mem,
  input  logic                   rst_n,
  input  logic                   side_clk,
  input  logic                   side_rst_n,
  input  logic [LANES-1:0]       symbol_valid,
  input  logic [LANES-1:0][9:0]  symbol,
  input  logic [LANES-1:0]       lane_locked,
  input  logic [1:0]             mode,
  input  logic                   read,
  output logic [LANES-1:0]       locked,
  output logic                   all_locked,
  output logic                   all_held,
  output logic                   any_held,
  output logic                   all_deep,
  output logic                   slot_valid,
  output logic [LANES-1:0][11:0] slot,
  output logic                   slot_training,
  output logic                   slot_bad
);

  localparam logic [9:0] MARKER = {1'b0, 1'b1, 8'h7C};
  localparam logic [9:0] IDLE = {1'b0, 1'b1, 8'hBC};
  localparam logic [9:0] HEADER_MARK = {1'b0, 1'b1, 8'hFB};
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] ALIGNED = 2'd3;

  // Each side leaves the link reset from a flop of its own, one memory cycle after the middle,
  // so that the reset of its lane FIFOs and flags starts near them and not at the receiver's
  // link_reset at the far side of the device. Entry is still asynchronous with rst_n.
  logic side_reset;
  logic local_rst_n;

  always_ff @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n)
      side_reset <= 1'b1;
    else
      side_reset <= 1'b0;
  end

  assign local_rst_n = !side_reset;

`ifndef SYNTHESIS
  // the side stays in reset exactly one cycle longer than rst_n; checked from the first link
  // reset on, before which the flops hold their power-up values
  logic reset_checked;
  logic released;

  initial reset_checked = 1'b0;

  always @(posedge clk_mem or negedge rst_n) begin
    if (!rst_n) begin
      reset_checked <= 1'b1;
      released <= 1'b0;
    end else begin
      released <= 1'b1;
      if (reset_checked && side_reset == released)
        $error("link side %m: side_reset is not rst_n held for one more cycle");
    end
  end
`endif

  // commands from the middle, registered on arrival and decoded so that a
  // lane's pop is one gate: searching lanes pop up to the marker, and every
  // lane pops on a drain, a release or a slot read
  logic search_here;
  logic take_here;
  logic read_here;

  always_ff @(posedge clk_mem or negedge local_rst_n) begin
    if (!local_rst_n) begin
      search_here <= 1'b0;
      take_here <= 1'b1;
      read_here <= 1'b0;
    end else begin
      search_here <= mode == SEARCH;
      take_here <= mode != SEARCH && (mode != ALIGNED || read);
      read_here <= mode == ALIGNED && read;
    end
  end

  // lane fifos with a head register each; the marker flag is formed on the
  // write side so that the head takes it without a compare
  logic [LANES-1:0]        fifo_valid;
  logic [LANES-1:0]        fifo_ready;
  logic [LANES-1:0][10:0]  fifo_data;
  logic [LANES-1:0][4:0]   fifo_count;
  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0]        head_marker;
  logic [LANES-1:0][9:0]   head_symbol;
  logic [LANES-1:0]        head_idle;
  logic [LANES-1:0]        head_header;
  logic [LANES-1:0]        pop;
  logic [LANES-1:0]        held;
  logic [LANES-1:0]        deep;
  logic [LANES-1:0]        deep_seen;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cqe_async_fifo #(
      .WIDTH          (11),
      .DEPTH_LOG2     (4),
      .ECC            (1'b0),
      .MEMORY         ("flops"),
      .EMPTY_REGISTER (1'b1)
    ) fifo (
      .write_clk    (side_clk),
      .write_rst_n  (side_rst_n),
      .write_valid  (symbol_valid[lane]),
      .write_ready  (),
      .write_data   ({symbol[lane] == MARKER, symbol[lane]}),
      .write_count  (),
      .read_clk     (clk_mem),
      .read_rst_n   (local_rst_n),
      .read_valid   (fifo_valid[lane]),
      .read_ready   (fifo_ready[lane]),
      .read_data    (fifo_data[lane]),
      .read_count   (fifo_count[lane]),
      .single_count (),
      .double_count ()
    );

    assign pop[lane] = head_valid[lane] && (take_here || (search_here && !head_marker[lane]));
    assign fifo_ready[lane] = !head_valid[lane] || take_here || (search_here && !head_marker[lane]);
    assign held[lane] = head_valid[lane] && head_marker[lane] && search_here;

    always_ff @(posedge clk_mem or negedge local_rst_n) begin
      if (!local_rst_n)
        head_valid[lane] <= 1'b0;
      else
        head_valid[lane] <= fifo_valid[lane] || (head_valid[lane] && !pop[lane]);
    end

    // the character flags of the group check are formed as the head loads
    always_ff @(posedge clk_mem) begin
      if (fifo_ready[lane]) begin
        {head_marker[lane], head_symbol[lane]} <= fifo_data[lane];
        head_idle[lane] <= fifo_data[lane][9:0] == IDLE;
        head_header[lane] <= fifo_data[lane][9:0] == HEADER_MARK;
      end
    end

    // three or more symbols in the fifo and the head
    assign deep[lane] = |fifo_count[lane][4:2]
                        || (fifo_count[lane][1] && (fifo_count[lane][0] || head_valid[lane]));
  end

  // side flags, registered before they travel to the middle
  always_ff @(posedge clk_mem or negedge local_rst_n) begin
    if (!local_rst_n) begin
      deep_seen <= '0;
      all_held <= 1'b0;
      any_held <= 1'b0;
      all_deep <= 1'b0;
      all_locked <= 1'b0;
    end else begin
      deep_seen <= deep;
      all_held <= &held;
      any_held <= |held;
      all_deep <= &deep_seen;
      all_locked <= &locked;
    end
  end

  cqe_sync #(.WIDTH(LANES)) lock_sync (
    .clk   (clk_mem),
    .rst_n (local_rst_n),
    .d     (lane_locked),
    .q     (locked)
  );

  // slot of this side with the character flags of the group check,
  // registered before it travels to the middle
  logic [LANES-1:0] head_training;
  logic [LANES-1:0] head_error;
  logic [LANES-1:0][11:0] next_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_flag
    assign head_training[lane] = head_idle[lane] || head_marker[lane];
    assign head_error[lane] = head_symbol[lane][9];
    assign next_slot[lane] = {head_header[lane], head_idle[lane],
                              head_symbol[lane][9] || !head_valid[lane], head_symbol[lane][8:0]};
  end

  always_ff @(posedge clk_mem or negedge local_rst_n) begin
    if (!local_rst_n)
      slot_valid <= 1'b0;
    else
      slot_valid <= read_here;
  end

  always_ff @(posedge clk_mem) begin
    if (read_here) begin
      for (int lane = 0; lane < LANES; lane++)
        slot[lane] <= next_slot[lane];
      slot_training <= &head_training;
      // A read that finds an empty head comes from flags that lag a link reset or a clock
      // stop by a few cycles. The empty lanes carry the decoder's error bit, so the link
      // retrains and the stimulus board replays the uncommitted group.
      slot_bad <= |head_error || !(&head_valid);
    end
  end

endmodule
