module io_case (
  input  logic       clk_osc,
  input  logic       usb_clk,

  input  logic       link_left_clk,
  input  logic [1:0] link_left_data,
  output logic       return_clk,
  output logic       return_data,

  output logic       sdram_a_clk,
  output logic       sdram_a_cs_n,
  output logic       sdram_a_addr,
  inout  wire  [1:0] sdram_a_dq,

  inout  wire        usb_data,
  inout  wire        usb_be,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  (* syn_useioff = 1 *) output logic usb_wr_n,
  output logic       usb_reset_n,
  output logic       led
);

  logic clk_mem;
  logic clk_sdram;
  logic clk_capture;
  logic capture_pll;
  logic clk_bridge;

  // pll 1 as in the design, clk_sdram 19 and clk_capture 11 eighths of the vco period late
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS2 = "125",
     FREQUENCY_PIN_CLKOS3 = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (4),
    .CLKOS2_CPHASE (5),
    .CLKOS2_FPHASE (3),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (4),
    .CLKOS3_CPHASE (4),
    .CLKOS3_FPHASE (3)
  ) pll_main (
    .CLKI (clk_osc), .CLKFB (clk_mem),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clk_mem), .CLKOS (), .CLKOS2 (clk_sdram), .CLKOS3 (capture_pll),
    .LOCK (), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // two capture registers are too few loads for nextpnr to promote the clock, as the design's 64 are
  DCCA capture_buffer (.CLKI (capture_pll), .CE (1'b1), .CLKO (clk_capture));

  // pll 2 as in the design, clk_bridge four vco periods after the feedback
  logic bridge_feedback;

  (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100",
     ICP_CURRENT = "12", LPF_RESISTOR = "8" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (6),
    .CLKOP_CPHASE (5),
    .CLKOP_FPHASE (0),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (9),
    .CLKOS_FPHASE (0)
  ) pll_bridge (
    .CLKI (usb_clk), .CLKFB (bridge_feedback),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (bridge_feedback), .CLKOS (clk_bridge), .CLKOS2 (), .CLKOS3 (),
    .LOCK (), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // link receive on the edge clock
  logic       eclk;
  logic       sclk;
  logic [1:0][3:0] lane_bits;
  logic [7:0] lane_word;

  ECLKSYNCB edge_sync (.ECLKI (link_left_clk), .STOP (1'b0), .ECLKO (eclk));
  CLKDIVF #(.DIV ("2.0")) divider (.CLKI (eclk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (sclk));

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    IDDRX2F capture (
      .D (link_left_data[lane]), .SCLK (sclk), .ECLK (eclk), .RST (1'b0), .ALIGNWD (1'b0),
      .Q0 (lane_bits[lane][0]), .Q1 (lane_bits[lane][1]), .Q2 (lane_bits[lane][2]), .Q3 (lane_bits[lane][3])
    );
  end

  always_ff @(posedge sclk)
    lane_word <= lane_bits;

  // return link on the memory clock
  logic [1:0] return_pair;

  always_ff @(posedge clk_mem)
    return_pair <= {^lane_word[3:0], ^lane_word[7:4]};

  ODDRX1F return_data_out (.SCLK (clk_mem), .RST (1'b0), .D0 (return_pair[0]), .D1 (return_pair[1]),
                           .Q (return_data));
  ODDRX1F return_clk_out (.SCLK (clk_mem), .RST (1'b0), .D0 (1'b1), .D1 (1'b0), .Q (return_clk));

  // sdram pads on the memory clock
  logic [3:0] count;
  logic [1:0] dq_q;
  logic       dq_enable;

  always_ff @(posedge clk_mem) begin
    count <= count + 4'd1;
    dq_enable <= count[3];
  end

  OFS1P3DX #(.GSR ("DISABLED")) cs_register (.SCLK (clk_mem), .SP (1'b1), .CD (1'b0), .D (count[0]),
                                            .Q (sdram_a_cs_n));
  OFS1P3DX #(.GSR ("DISABLED")) addr_register (.SCLK (clk_mem), .SP (1'b1), .CD (1'b0), .D (count[1]),
                                              .Q (sdram_a_addr));

  for (genvar i = 0; i < 2; i++) begin : g_dq
    logic capture_q;
    logic in_q;
    logic out_q;
    logic tristate_q;
    logic pad_in;

    always_ff @(posedge clk_capture)
      capture_q <= pad_in;

    always_ff @(posedge clk_mem)
      in_q <= capture_q;

    assign dq_q[i] = in_q;

    OFS1P3DX #(.GSR ("DISABLED")) data_register (.SCLK (clk_mem), .SP (1'b1), .CD (1'b0),
                                                .D (count[i] ^ dq_q[i]), .Q (out_q));
    OFS1P3DX #(.GSR ("DISABLED")) tristate_register (.SCLK (clk_mem), .SP (1'b1), .CD (1'b0),
                                                    .D (!dq_enable), .Q (tristate_q));
    BB pad (.I (out_q), .T (tristate_q), .O (pad_in), .B (sdram_a_dq[i]));
  end

  ODDRX1F sdram_clk_out (.SCLK (clk_sdram), .RST (1'b0), .D0 (1'b1), .D1 (1'b0), .Q (sdram_a_clk));

  // usb pins on the bridge clock, the enable and the txe_n register stay in the fabric
  (* syn_useioff *) logic data_sampled;
  (* syn_useioff *) logic rxf_sampled;
  (* syn_useioff *) logic data_out;
  logic data_enable;
  logic txe_sampled;

  always_ff @(posedge clk_bridge) begin
    data_sampled <= usb_data;
    rxf_sampled  <= usb_rxf_n;
    data_out     <= !data_sampled;
    data_enable  <= !rxf_sampled;
    txe_sampled  <= usb_txe_n;
    usb_wr_n     <= rxf_sampled | txe_sampled;
    led          <= data_sampled ^ ^dq_q;
  end

  assign usb_data    = data_enable ? data_out : 1'bz;
  assign usb_be      = data_enable ? 1'b1 : 1'bz;
  assign usb_reset_n = 1'b1;

endmodule
