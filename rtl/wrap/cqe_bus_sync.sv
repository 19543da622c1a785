module cqe_bus_sync #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  output logic [WIDTH-1:0] dest_data
);

  // Either side's reset resets both sides, so the destination shows 0 through a source reset
  // and the handshake starts again from idle. Each reset is first held in a flop of its own
  // side, so that the crossing paths into the other side's reset stages start inside the cell.
  logic source_reset;
  logic dest_reset;
  logic both_rst_n;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) source_reset <= 1'b1;
    else               source_reset <= 1'b0;
  end

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) dest_reset <= 1'b1;
    else             dest_reset <= 1'b0;
  end

  assign both_rst_n = !(source_reset | dest_reset);

  // reset stages of each side, active high as in cqe_reset_sync
  (* async_reg = "true" *) logic [2:0] source_stage;
  (* async_reg = "true" *) logic [2:0] dest_stage;
  logic source_local_rst_n;
  logic dest_local_rst_n;

  always_ff @(posedge source_clk or negedge both_rst_n) begin
    if (!both_rst_n) source_stage <= '1;
    else             source_stage <= {source_stage[1:0], 1'b0};
  end

  always_ff @(posedge dest_clk or negedge both_rst_n) begin
    if (!both_rst_n) dest_stage <= '1;
    else             dest_stage <= {dest_stage[1:0], 1'b0};
  end

  assign source_local_rst_n = !source_stage[2];
  assign dest_local_rst_n   = !dest_stage[2];

  // the held word is stable for the two synchronizer cycles before it is taken
  logic             request;
  logic             request_at_source;
  logic             acknowledge;
  logic             acknowledge_at_dest;
  logic [WIDTH-1:0] held;

  cqe_sync request_sync (
    .clk   (source_clk),
    .rst_n (source_local_rst_n),
    .d     (request),
    .q     (request_at_source)
  );

  always_ff @(posedge source_clk or negedge source_local_rst_n) begin
    if (!source_local_rst_n) begin
      acknowledge <= 1'b0;
      held <= '0;
    end else if (request_at_source != acknowledge) begin
      acknowledge <= request_at_source;
      held <= source_data;
    end
  end

  cqe_sync acknowledge_sync (
    .clk   (dest_clk),
    .rst_n (dest_local_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_at_dest)
  );

  always_ff @(posedge dest_clk or negedge dest_local_rst_n) begin
    if (!dest_local_rst_n) begin
      request <= 1'b0;
      dest_data <= '0;
    end else if (acknowledge_at_dest == request) begin
      request <= ~request;
      dest_data <= held;
    end
  end

endmodule
