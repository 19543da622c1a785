module cqe_sdram_io (
  input  logic        clk,
  input  logic        clk_sdram,
  input  logic        clk_capture,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // command, address and mask registers
  logic [23:0] command_in;
  logic [23:0] command_q;

  assign command_in = {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};

  for (genvar i = 0; i < 24; i++) begin : command_pad
`ifdef CQE_FPGA
    // each register is an instance with keep, because yosys merges flops that carry
    // one value (the masks, or cke beside cs_n), and a merged flop fits in no I/O cell
    (* keep *) OFS1P3DX #(.GSR("DISABLED")) command_register (
      .SCLK (clk),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (command_in[i]),
      .Q    (command_q[i])
    );
`else
    always_ff @(posedge clk) command_q[i] <= command_in[i];
`endif
  end

  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_addr,
          sdram_dqm} = command_q;

  // data pads
  for (genvar i = 0; i < 32; i++) begin : data_pad
    (* syn_useioff *) logic out_q;
    logic tristate_q;
    logic pad_in;
    logic capture_q;
    logic in_q;

    // Read data is sampled in the fabric on clk_capture, because the I/O cell has a single
    // clock for its input, output and tristate registers. The floorplan script puts both
    // registers in the tile beside the pad.
    always_ff @(posedge clk_capture)
      capture_q <= pad_in;

    always_ff @(posedge clk)
      in_q <= capture_q;

    assign dq_in[i] = in_q;

`ifdef CQE_FPGA
    // the enable register is instantiated with keep, because yosys merges the 32 equal
    // enable flops into one, which nextpnr can then place in no I/O cell
    (* keep *) OFS1P3DX #(.GSR("DISABLED")) data_register (
      .SCLK (clk),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (dq_out[i]),
      .Q    (out_q)
    );

    (* keep *) OFS1P3DX #(.GSR("DISABLED")) tristate_register (
      .SCLK (clk),
      .SP   (1'b1),
      .CD   (1'b0),
      .D    (!dq_oe),
      .Q    (tristate_q)
    );

    BB pad (
      .I (out_q),
      .T (tristate_q),
      .O (pad_in),
      .B (sdram_dq[i])
    );
`else
    always_ff @(posedge clk) begin
      out_q <= dq_out[i];
      tristate_q <= !dq_oe;
    end

    assign sdram_dq[i] = tristate_q ? 1'bz : out_q;
    assign pad_in      = sdram_dq[i];
`endif
  end

  // forwarded clock
`ifdef CQE_FPGA
  ODDRX1F clock_out (
    .SCLK (clk_sdram),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );
`else
  assign sdram_clk = clk_sdram;
`endif

endmodule
