module cqe_link_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic [31:0] acknowledge,
  input  logic [31:0] limit,
  output logic        return_clk,
  output logic [1:0]  return_data
);

  localparam logic [7:0] K28_5 = 8'hBC;

  // message timing, 5 cycles per symbol and 6 symbols per message
  // The count leaves reset at pair 1 of the last symbol, so that the first
  // K28.5 has passed the three encoder registers when the shift registers load.
  // The byte is selected into a register a cycle ahead, from a selection
  // decoded two cycles ahead from a second count that runs a cycle early.
  // starting is decoded from that count too: it is high in the cycles with
  // pair 4 of symbol 5, where a message starts and the snapshot is taken, and
  // it is a register, so the snapshot enables are not decoded from pair.
  logic [2:0] pair;
  logic [2:0] symbol;
  logic [2:0] pair_next;
  logic [2:0] symbol_next;
  logic [2:0] pair_ahead;
  logic [2:0] symbol_ahead;
  logic [2:0] pair_after;
  logic [2:0] symbol_after;
  logic       starting;
  logic [5:0] symbol_select;
  logic       byte_lane_select;

  always_comb begin
    if (pair == 3'd4) begin
      pair_next = '0;
      symbol_next = (symbol == 3'd5) ? 3'd0 : symbol + 3'd1;
    end else begin
      pair_next = pair + 3'd1;
      symbol_next = symbol;
    end
    if (pair_ahead == 3'd4) begin
      pair_after = '0;
      symbol_after = (symbol_ahead == 3'd5) ? 3'd0 : symbol_ahead + 3'd1;
    end else begin
      pair_after = pair_ahead + 3'd1;
      symbol_after = symbol_ahead;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 3'd1;
      symbol <= 3'd5;
      pair_ahead <= 3'd2;
      symbol_ahead <= 3'd5;
      starting <= 1'b0;
      symbol_select <= 6'b100000;
      byte_lane_select <= 1'b0;
    end else begin
      pair <= pair_next;
      symbol <= symbol_next;
      pair_ahead <= pair_after;
      symbol_ahead <= symbol_after;
      starting <= pair_ahead == 3'd4 && symbol_ahead == 3'd5;
      symbol_select <= 6'b1 << symbol_after;
      byte_lane_select <= pair_after == 3'd1;
    end
  end

`ifndef SYNTHESIS
  // starting stands for the decode of the message start from pair and symbol
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (starting != (pair == 3'd4 && symbol == 3'd5)) begin
      $error("return link %m: starting differs from the message start of the count");
    end
  end
`endif

  // snapshot and CRC-8, one byte per cycle
  logic [7:0]  status;
  logic [31:0] acknowledge_held;
  logic [31:0] limit_held;
  logic [71:0] crc_queue;
  logic [3:0]  crc_count;
  logic [7:0]  crc;
  logic [7:0]  crc_next;

  always_comb begin
    crc_next = crc ^ crc_queue[7:0];
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc_next = crc_next[7] ? {crc_next[6:0], 1'b0} ^ 8'h07 : {crc_next[6:0], 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      acknowledge_held <= '0;
      limit_held <= '0;
      crc_queue <= '0;
      crc <= '0;
      crc_count <= '0;
    end else if (starting) begin
      status <= {7'd0, running};
      acknowledge_held <= acknowledge;
      limit_held <= limit;
      crc_queue <= {limit, acknowledge, 7'd0, running};
      crc <= '0;
      crc_count <= 4'd9;
    end else if (crc_count != 4'd0) begin
      crc <= crc_next;
      crc_queue <= crc_queue >> 8;
      crc_count <= crc_count - 4'd1;
    end
  end

  // symbol contents per lane, selected into a register a cycle before the
  // byte is looked up; the status byte of a message is selected in the cycle
  // that snapshots it, so it is taken from its source then
  logic [5:0][7:0] lane_bytes;
  logic [7:0]      selected_byte;
  logic [7:0]      next_byte;
  logic            next_control;

  assign lane_bytes = byte_lane_select
                      ? {K28_5, crc, limit_held[31:24], limit_held[23:16], limit_held[15:8], limit_held[7:0]}
                      : {K28_5, acknowledge_held[31:24], acknowledge_held[23:16], acknowledge_held[15:8],
                         acknowledge_held[7:0], status};

  assign selected_byte = ({8{symbol_select[0]}} & lane_bytes[0]) | ({8{symbol_select[1]}} & lane_bytes[1])
                         | ({8{symbol_select[2]}} & lane_bytes[2]) | ({8{symbol_select[3]}} & lane_bytes[3])
                         | ({8{symbol_select[4]}} & lane_bytes[4]) | ({8{symbol_select[5]}} & lane_bytes[5]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_byte <= K28_5;
      next_control <= 1'b1;
    end else begin
      next_byte <= starting ? {7'd0, running} : selected_byte;
      next_control <= symbol_select[5];
    end
  end

  // the byte is looked up in the sub-block tables two cycles ahead and both
  // disparity forms are made from the registered lookup a cycle ahead; the
  // running disparity only picks one, lane 0 in the fourth cycle of a symbol
  // and lane 1 in the fifth, so that no path runs through the byte selection
  // and the code tables
  logic [2:0]      encode_high;
  logic [1:0]      encode_choice;
  logic            encode_control;
  logic [5:0]      table_six;
  logic            table_six_balanced;
  logic            table_six_flip;
  logic            table_k28;
  logic            table_alternate_low;
  logic            table_alternate_high;
  logic [2:0]      table_high;
  logic [5:0]      lookup_six;
  logic            lookup_six_balanced;
  logic            lookup_six_flip;
  logic            lookup_k28;
  logic            lookup_alternate_low;
  logic            lookup_alternate_high;
  logic [2:0]      lookup_high;
  logic            lookup_control;
  logic [1:0][9:0] form_code;
  logic [1:0]      form_disparity;
  logic [1:0][9:0] encoded_code;
  logic [1:0]      encoded_disparity;

  // The tables are split across the byte register. Each output is looked up from the low four
  // bits of the next byte for both values of bit 4 and of the control flag, and the register
  // keeps all four, so that one select is left after it. In one piece behind the register the
  // tables were mapped up to seven LUT levels deep.
  logic [3:0][10:0] choice_next;
  logic [3:0][10:0] choice_held;

  for (genvar choice = 0; choice < 4; choice++) begin : g_choice
    cqe_link_encoder_tables tables (
      .data           ({next_byte[7:5], 1'(choice / 2), next_byte[3:0]}),
      .control        (1'(choice % 2)),
      .six_minus      (choice_next[choice][10:5]),
      .six_balanced   (choice_next[choice][4]),
      .six_flip       (choice_next[choice][3]),
      .k28            (choice_next[choice][2]),
      .alternate_low  (choice_next[choice][1]),
      .alternate_high (choice_next[choice][0]),
      .high           ()
    );
  end

  always_ff @(posedge clk) begin
    choice_held <= choice_next;
    encode_high <= next_byte[7:5];
    encode_choice <= {next_byte[4], next_control};
    encode_control <= next_control;
  end

  assign {table_six, table_six_balanced, table_six_flip, table_k28, table_alternate_low,
          table_alternate_high} = choice_held[encode_choice];
  assign table_high = encode_high;

  always_ff @(posedge clk) begin
    lookup_six <= table_six;
    lookup_six_balanced <= table_six_balanced;
    lookup_six_flip <= table_six_flip;
    lookup_k28 <= table_k28;
    lookup_alternate_low <= table_alternate_low;
    lookup_alternate_high <= table_alternate_high;
    lookup_high <= table_high;
    lookup_control <= encode_control;
  end

  for (genvar form = 0; form < 2; form++) begin : g_form
    cqe_link_encoder_forms encoder (
      .six_minus      (lookup_six),
      .six_balanced   (lookup_six_balanced),
      .six_flip       (lookup_six_flip),
      .k28            (lookup_k28),
      .alternate_low  (lookup_alternate_low),
      .alternate_high (lookup_alternate_high),
      .high           (lookup_high),
      .control        (lookup_control),
      .disparity_in   (1'(form)),
      .code           (form_code[form]),
      .disparity_out  (form_disparity[form])
    );
  end

  always_ff @(posedge clk) begin
    encoded_code <= form_code;
    encoded_disparity <= form_disparity;
  end

  logic [1:0] disparity;
  logic       lane_select;
  logic [9:0] code;
  logic [9:0] code_first;

  assign lane_select = pair == 3'd4;
  assign code = encoded_code[disparity[lane_select]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity <= '0;
      code_first <= '0;
    end else if (pair == 3'd3) begin
      disparity[0] <= encoded_disparity[disparity[0]];
      code_first <= code;
    end else if (pair == 3'd4) begin
      disparity[1] <= encoded_disparity[disparity[1]];
    end
  end

  // serialize, bit 0 first
  logic [1:0][9:0] shift;
  logic [1:0][1:0] pair_out;
  logic [1:0][9:0] loaded;

  assign loaded = {code, code_first};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift[lane] <= '0;
        pair_out[lane] <= '0;
      end else if (pair == 3'd4) begin
        shift[lane] <= {2'b00, loaded[lane][9:2]};
        pair_out[lane] <= loaded[lane][1:0];
      end else begin
        shift[lane] <= shift[lane] >> 2;
        pair_out[lane] <= shift[lane][1:0];
      end
    end

    ODDRX1F data_out (
      .SCLK (clk),
      .RST  (!rst_n),
      .D0   (pair_out[lane][0]),
      .D1   (pair_out[lane][1]),
      .Q    (return_data[lane])
    );
  end

  // forwarded clock rises with the first bit of each pair
  ODDRX1F clock_out (
    .SCLK (clk),
    .RST  (!rst_n),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (return_clk)
  );

endmodule
