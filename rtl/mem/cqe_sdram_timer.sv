module cqe_sdram_timer #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [4:0]       cycles,
  output logic             ready
);

  // the cycles left are a thermometer code, so that ready and every count bit are one
  // lookup from registers
  logic [WIDTH-1:0] pending;
  logic [WIDTH-1:0] loaded;

  always_comb begin
    loaded = '0;
    for (int i = 0; i < WIDTH; i++)
      if (i + 1 < int'(cycles)) loaded[i] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      ready   <= 1'b1;
    end else if (load) begin
      pending <= loaded;
      ready   <= cycles <= 5'd1;
    end else begin
      pending <= pending >> 1;
      ready   <= !pending[1];
    end
  end

endmodule
