module cqe_reg_crossing (
  input  logic        clk_bridge,
  input  logic        rst_bridge_n,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  output logic        response_status,
  output logic [31:0] response_data,

  input  logic        clk_engine,
  input  logic        rst_engine_n,
  output logic        reg_request_valid,
  output logic        reg_request_write,
  output logic [15:0] reg_request_address,
  output logic [31:0] reg_request_data,
  input  logic        reg_response_valid,
  input  logic        reg_response_status,
  input  logic [31:0] reg_response_data
);

  // The request and acknowledge are levels in a four-phase handshake, so a reset of either
  // side returns its level to the idle value and can never start an access.

  // bridge side
  logic        request_level;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        waiting;
  logic        acknowledge_bridge;
  logic        engine_up_bridge;
  logic        open_bridge;
  logic        bridge_up;
  logic [2:0]  bridge_settle;

  logic        acknowledge_level;
  logic        engine_up;
  logic        access_open;
  logic        answer_status;
  logic [31:0] answer_data;

  // A new access waits until the engine side has no access open. After a bridge reset that
  // keeps it off an acknowledge that belongs to an access taken before the reset.
  assign request_ready = bridge_up & ~waiting & ~request_level & ~open_bridge;

  always_ff @(posedge clk_bridge) begin
    if (request_valid && request_ready) begin
      held_write   <= request_write;
      held_address <= request_address;
      held_data    <= request_data;
    end
  end

  // An access is refused at once while the engine is not up. A wait is also ended by the
  // engine going down, because its reset drops the request.
  // After reset the bridge side stays down for eight cycles. The engine can still take a
  // request that the reset dropped up to three engine cycles after the drop, and its open
  // level needs two more bridge cycles to arrive here.
  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      bridge_settle   <= '0;
      bridge_up       <= 1'b0;
      request_level   <= 1'b0;
      waiting         <= 1'b0;
      response_valid  <= 1'b0;
      response_status <= 1'b0;
      response_data   <= '0;
    end else begin
      if (bridge_settle != '1)
        bridge_settle <= bridge_settle + 3'd1;
      bridge_up      <= bridge_settle == '1;
      response_valid <= 1'b0;
      if (request_valid && request_ready) begin
        if (engine_up_bridge) begin
          request_level <= 1'b1;
          waiting       <= 1'b1;
        end else begin
          response_valid  <= 1'b1;
          response_status <= 1'b1;
          response_data   <= '0;
        end
      end else if (waiting && !engine_up_bridge) begin
        request_level   <= 1'b0;
        waiting         <= 1'b0;
        response_valid  <= 1'b1;
        response_status <= 1'b1;
        response_data   <= '0;
      end else if (waiting && acknowledge_bridge) begin
        request_level   <= 1'b0;
        waiting         <= 1'b0;
        response_valid  <= 1'b1;
        response_status <= answer_status;
        response_data   <= answer_status ? '0 : answer_data;
      end
    end
  end

  cqe_sync #(.WIDTH(3)) to_bridge_sync (
    .clk   (clk_bridge),
    .rst_n (rst_bridge_n),
    .d     ({engine_up, acknowledge_level, access_open}),
    .q     ({engine_up_bridge, acknowledge_bridge, open_bridge})
  );

  // engine side
  logic        request_engine;
  logic        busy;
  logic [1:0]  settle;
  logic        take_request;
  logic        engine_write;
  logic [15:0] engine_address;
  logic [31:0] engine_data;

  cqe_sync #(.WIDTH(1)) to_engine_sync (
    .clk   (clk_engine),
    .rst_n (rst_engine_n),
    .d     (request_level),
    .q     (request_engine)
  );

  // After reset the engine side waits three cycles for the synchronizer to refill, then
  // for any request left from before the reset to drop, and only then is up.
  always_ff @(posedge clk_engine or negedge rst_engine_n) begin
    if (!rst_engine_n) begin
      settle            <= '0;
      engine_up         <= 1'b0;
      acknowledge_level <= 1'b0;
      access_open       <= 1'b0;
      busy              <= 1'b0;
      reg_request_valid <= 1'b0;
      answer_status     <= 1'b1;
      answer_data       <= '0;
    end else begin
      reg_request_valid <= 1'b0;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end else if (!engine_up) begin
        engine_up <= ~request_engine;
      end else begin
        if (take_request) begin
          busy              <= 1'b1;
          access_open       <= 1'b1;
          reg_request_valid <= 1'b1;
        end
        if (busy && reg_response_valid) begin
          busy              <= 1'b0;
          answer_status     <= reg_response_status;
          answer_data       <= reg_response_data;
          acknowledge_level <= 1'b1;
        end
        if (acknowledge_level && !request_engine) begin
          acknowledge_level <= 1'b0;
          access_open       <= 1'b0;
        end
      end
    end
  end

  assign take_request = engine_up & (settle == 2'd3) & request_engine & ~busy & ~acknowledge_level;

  // The held bridge registers are stable from two engine cycles before take_request, so
  // they are copied into engine-clock flops in that cycle. The only paths between the
  // clocks are then these register-to-register copies, and the register block decodes the
  // address from engine flops alone.
  always_ff @(posedge clk_engine) begin
    if (take_request) begin
      engine_write   <= held_write;
      engine_address <= held_address;
      engine_data    <= held_data;
    end
  end

  assign reg_request_write   = engine_write;
  assign reg_request_address = engine_address;
  assign reg_request_data    = engine_data;

endmodule
