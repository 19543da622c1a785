module cqe_count_receive #(
  parameter int WIDTH = 16,
  parameter bit SPLIT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] gray_synced;

  cqe_sync #(.WIDTH(WIDTH)) sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gray),
    .q     (gray_synced)
  );

  if (SPLIT) begin : g_split
    // The conversion is split over a register, so the count comes one cycle later. The Gray
    // word is registered with the parity of each whole group of four bits from the top, and a
    // bit is then the parity of its part of its own group and of the groups above. Converted
    // in one cycle, the bits are mapped as a chain from the top bit down wherever the mapper
    // has slack elsewhere in the netlist (seven LUT levels at ten bits).
    localparam int GROUPS = WIDTH / 4;

    if (GROUPS == 0) begin : g_narrow
      $error("cqe_count_receive: SPLIT takes at least four bits, not %0d", WIDTH);
    end

    logic [WIDTH-1:0]  gray_held;
    logic [GROUPS-1:0] group_parity;
    logic [GROUPS-1:0] parity_next;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign parity_next[group] = ^gray_synced[WIDTH - 1 - 4 * group -: 4];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gray_held <= '0;
        group_parity <= '0;
      end else begin
        gray_held <= gray_synced;
        group_parity <= parity_next;
      end
    end

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int GROUP = (WIDTH - 1 - bit_index) / 4;
      localparam int TOP = WIDTH - 1 - 4 * GROUP;
      if (GROUP > 0 && TOP - bit_index == 3) begin : g_whole
        assign count[bit_index] = ^group_parity[GROUP:0];
      end else if (GROUP == 0) begin : g_top
        assign count[bit_index] = ^gray_held[TOP:bit_index];
      end else begin : g_lower
        assign count[bit_index] = ^{gray_held[TOP:bit_index], group_parity[GROUP-1:0]};
      end
    end

    // the lowest bit of each whole group below the top one is covered by the group parity
    logic unused_held;
    assign unused_held = ^gray_held;
  end else begin : g_direct
    // each bit is its own reduction, so the conversion is a balanced tree
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      assign count[bit_index] = ^gray_synced[WIDTH-1:bit_index];
    end
  end

endmodule
