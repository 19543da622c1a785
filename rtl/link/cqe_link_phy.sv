module cqe_link_phy #(
  parameter int LANES = 10
) (
  input  logic                  clk_mem,
  input  logic                  rst_mem_n,
  input  logic                  soft_reset,
  input  logic                  link_clk,
  input  logic [LANES-1:0]      link_data,
  output logic                  sclk,
  output logic                  sclk_rst_n,
  output logic [LANES-1:0][3:0] lane_bits,
  output logic                  ready,
  output logic                  clock_lost
);

  // edge clock and divided clock
  logic eclk;
  logic eclk_stop;
  logic ddr_reset;
  logic eclk_stop_io;
  logic ddr_reset_io;

  ECLKSYNCB edge_sync (
    .ECLKI (link_clk),
    .STOP  (eclk_stop_io),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (ddr_reset_io),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // input registers, Q0 is the earliest bit
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    IDDRX2F capture (
      .D       (link_data[lane]),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (ddr_reset_io),
      .ALIGNWD (1'b0),
      .Q0      (lane_bits[lane][0]),
      .Q1      (lane_bits[lane][1]),
      .Q2      (lane_bits[lane][2]),
      .Q3      (lane_bits[lane][3])
    );
  end

  // activity of the divided clock, seen on the memory clock
  logic [2:0] activity;
  logic       activity_at_mem;
  logic       activity_previous;
  logic       activity_edge;

  always_ff @(posedge sclk or posedge ddr_reset_io) begin
    if (ddr_reset_io)
      activity <= '0;
    else
      activity <= activity + 3'd1;
  end

  cqe_sync activity_sync (
    .clk   (clk_mem),
    .rst_n (rst_mem_n),
    .d     (activity[2]),
    .q     (activity_at_mem)
  );

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n)
      activity_previous <= 1'b0;
    else
      activity_previous <= activity_at_mem;
  end

  assign activity_edge = activity_at_mem != activity_previous;

  // start-up: stop the edge clock, reset the divider, restart, so that SCLK
  // and the IDDRX2F word phase line up with the edge clock
  typedef enum logic [2:0] {
    RESET,
    STOP,
    RELEASE,
    START,
    RUN
  } phase_t;

  phase_t     phase;
  logic [7:0] timer;
  logic [3:0] edges;
  logic       soft_reset_taken;
  logic       soft_reset_near;

  // The soft reset comes from the register block's synchronizer in the middle of the device,
  // while this phy sits at its side beside the link pins. It passes two flops here before it
  // reaches the enables of the state below. With one flop the placer left it halfway, and the
  // wire from there to the sequence's logic limited the memory clock.
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      soft_reset_taken <= 1'b0;
      soft_reset_near <= 1'b0;
    end else begin
      soft_reset_taken <= soft_reset;
      soft_reset_near <= soft_reset_taken;
    end
  end

`ifndef SYNTHESIS
  // soft_reset_near is soft_reset of two cycles before
  logic [1:0] soft_reset_past;

  always @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      soft_reset_past <= '0;
    end else begin
      soft_reset_past <= {soft_reset_past[0], soft_reset};
      if (soft_reset_near != soft_reset_past[1])
        $error("link phy %m: soft_reset_near differs from soft_reset two cycles before");
    end
  end
`endif

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      phase <= RESET;
      timer <= '0;
      edges <= '0;
      eclk_stop <= 1'b0;
      ddr_reset <= 1'b1;
      ready <= 1'b0;
      clock_lost <= 1'b0;
    end else begin
      clock_lost <= 1'b0;
      timer <= timer + 8'd1;
      if (activity_edge)
        timer <= '0;
      if (soft_reset_near) begin
        phase <= RESET;
        timer <= '0;
        eclk_stop <= 1'b0;
        ddr_reset <= 1'b1;
        ready <= 1'b0;
      end else begin
        case (phase)
          RESET: if (timer[4]) begin
            phase <= STOP;
            timer <= '0;
            eclk_stop <= 1'b1;
          end
          STOP: if (timer[3]) begin
            phase <= RELEASE;
            timer <= '0;
            ddr_reset <= 1'b0;
          end
          RELEASE: if (timer[3]) begin
            phase <= START;
            timer <= '0;
            edges <= '0;
            eclk_stop <= 1'b0;
          end
          START: begin
            if (activity_edge)
              edges <= edges + 4'd1;
            if (edges == 4'd15) begin
              phase <= RUN;
              ready <= 1'b1;
            end else if (timer == 8'hff) begin
              phase <= RESET;
              timer <= '0;
              ddr_reset <= 1'b1;
            end
          end
          default: if (timer[6]) begin
            phase <= RESET;
            timer <= '0;
            ddr_reset <= 1'b1;
            ready <= 1'b0;
            clock_lost <= 1'b1;
          end
        endcase
      end
    end
  end

  // The stop and reset reach the clock and input cells beside the pins from flops of their
  // own, one cycle after the sequence above sets them, so that the sequence's flops stay with
  // its logic. Both move by the same cycle, so their order is the sequence's.
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      eclk_stop_io <= 1'b0;
      ddr_reset_io <= 1'b1;
    end else begin
      eclk_stop_io <= eclk_stop;
      ddr_reset_io <= ddr_reset;
    end
  end

  // local reset of the divided clock domain
  cqe_reset_sync sclk_reset (
    .clk         (sclk),
    .async_rst_n (ready),
    .rst_n       (sclk_rst_n)
  );

endmodule
