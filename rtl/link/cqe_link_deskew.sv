module cqe_link_deskew #(
  parameter int LANES = 20,
  parameter int WINDOW = 15
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          retrain,
  input  logic [1:0]                    side_locked,
  input  logic [1:0]                    side_all_held,
  input  logic [1:0]                    side_any_held,
  input  logic [1:0]                    side_all_deep,
  input  logic [1:0]                    side_slot_valid,
  input  logic [1:0][LANES/2-1:0][11:0] side_slot,
  input  logic [1:0]                    side_slot_training,
  input  logic [1:0]                    side_slot_bad,
  output logic [1:0]                    mode,
  output logic                          read,
  output logic                          aligned,
  output logic                          slot_valid,
  input  logic                          slot_ready,
  output logic [LANES-1:0][11:0]        slot,
  output logic                          slot_training,
  output logic                          slot_bad
);

  typedef enum logic [1:0] {
    DRAIN,
    SEARCH,
    RELEASE,
    ALIGNED
  } state_t;

  state_t                      state;
  logic                        all_held;
  logic                        any_held;
  logic [$clog2(WINDOW+2)-1:0] window;
  logic                        window_open;

  // side flags arrive registered and are registered once more here, so a
  // lane's hold reaches the decision two cycles after its head shows the
  // marker, as with a single fifo bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_held <= 1'b0;
      any_held <= 1'b0;
    end else begin
      all_held <= &side_all_held;
      any_held <= |side_any_held;
    end
  end

  // a search ignores the flags for three cycles: the side sees a release or
  // drain one cycle late and its flags take two more
  // The end of the settling time and of the window are kept as flags of their
  // own, so that the next state is a function of ten flops.
  logic [1:0] settle;
  logic       settled;
  logic       window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DRAIN;
      window <= '0;
      window_open <= 1'b0;
      window_end <= 1'b0;
      settle <= '0;
      settled <= 1'b1;
    end else if (retrain || !(&side_locked)) begin
      state <= DRAIN;
      window_open <= 1'b0;
      window_end <= 1'b0;
    end else begin
      case (state)
        DRAIN: begin
          state <= SEARCH;
          window_open <= 1'b0;
          window_end <= 1'b0;
          settle <= 2'd3;
          settled <= 1'b0;
        end
        SEARCH: begin
          if (!settled) begin
            settle <= settle - 2'd1;
            settled <= settle == 2'd1;
          end else if (all_held) begin
            state <= ALIGNED;
            window_open <= 1'b0;
            window_end <= 1'b0;
          end else if (window_end) begin
            state <= RELEASE;
            window_open <= 1'b0;
            window_end <= 1'b0;
          end else if (any_held && !window_open) begin
            window_open <= 1'b1;
            window <= '0;
            window_end <= WINDOW == 0;
          end else if (window_open) begin
            window <= window + 1'b1;
            window_end <= window + 1'b1 == WINDOW[$bits(window)-1:0];
          end
        end
        RELEASE: begin
          state <= SEARCH;
          settle <= 2'd3;
          settled <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  assign mode = state;
  assign aligned = state == ALIGNED;

  // slot reads at most every other cycle, which the group always takes in
  // time, while both sides hold three symbols in every lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read <= 1'b0;
    else
      read <= state == ALIGNED && !retrain && &side_all_deep && !read;
  end

  // slot register, filled from the side registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_valid <= 1'b0;
    else if (state != ALIGNED || retrain)
      slot_valid <= 1'b0;
    else if (side_slot_valid[0])
      slot_valid <= 1'b1;
    else if (slot_ready)
      slot_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (side_slot_valid[0]) begin
      slot <= side_slot;
      slot_training <= &side_slot_training;
      slot_bad <= |side_slot_bad;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (side_slot_valid[0] != side_slot_valid[1])
      $error("%m: the sides delivered slots in different cycles");
    if (state == ALIGNED && side_slot_valid[0] && slot_valid && !slot_ready)
      $error("%m: slot overwritten before the group took it");
  end
`endif

endmodule
