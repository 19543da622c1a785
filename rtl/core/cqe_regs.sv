module cqe_regs
  import cqe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    request_valid,
  input  logic                    request_write,
  input  logic [15:0]             request_address,
  input  logic [31:0]             request_data,
  output logic                    response_valid,
  output logic                    response_status,
  output logic [31:0]             response_data,

  output logic [3:0]              slice_op_valid,
  input  logic [3:0]              slice_op_ready,
  output slice_op_t               slice_op,
  output logic                    arm_valid,
  output logic [9:0]              arm_cq,
  output logic [9:0]              probe_cq,
  input  logic                    probe_busy,
  input  logic                    configure_done,
  input  logic [9:0]              configure_cq,
  input  logic [3:0]              event_discarded,
  input  logic [GENERATION_W-1:0] configure_generation,
  output logic                    eq_config_valid,
  output logic [5:0]              eq_config_eq,
  output logic [LINE_ADDR_W-1:0]  eq_config_base,
  output logic [3:0]              eq_config_log2_size,
  output logic                    eq_config_enable,
  output logic [EPOCH_W-1:0]      eq_config_epoch,
  output logic                    eq_doorbell_valid,
  output logic [5:0]              eq_doorbell_eq,
  output logic [EQ_INDEX_W-1:0]   eq_doorbell_index,
  output logic                    cq_config_valid,
  output cq_config_t              cq_config,

  // doorbells of the consumer, taken when no register access needs the same path
  input  logic                    consumer_cq_doorbell_valid,
  output logic                    consumer_cq_doorbell_ready,
  input  cq_doorbell_t            consumer_cq_doorbell,
  input  logic                    consumer_eq_doorbell_valid,
  output logic                    consumer_eq_doorbell_ready,
  input  eq_doorbell_t            consumer_eq_doorbell,

  // register ranges served by the consumer (0x0080 to 0x00ff) and the trace (0x0070 to 0x007f)
  output logic                    consumer_reg_valid,
  output logic                    unit_reg_write,
  output logic [6:0]              unit_reg_address,
  output logic [31:0]             unit_reg_data,
  input  logic                    consumer_reg_response_valid,
  input  logic [31:0]             consumer_reg_response_data,
  output logic                    trace_reg_valid,
  input  logic                    trace_reg_response_valid,
  input  logic [31:0]             trace_reg_response_data,
  input  logic [15:0]             consumer_ecc_single,
  input  logic [15:0]             consumer_ecc_double,
  input  logic [15:0]             trace_ecc_single,
  input  logic [15:0]             trace_ecc_double,

  input  slice_status_t [3:0]     slice_status,
  input  event_status_t           event_status,
  input  link_status_t            link_status,
  input  memory_status_t          memory_status,
  input  logic [1:0]              pll_lock
);

  localparam logic [31:0] ID_VALUE = 32'h4351_4531;

  localparam logic [15:0] ADDRESS_ID                   = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS               = 16'h0002;
  localparam logic [15:0] ADDRESS_LANE_LOCK            = 16'h0003;
  localparam logic [15:0] ADDRESS_LINK_COMMITTED       = 16'h0004;
  localparam logic [15:0] ADDRESS_LINK_ERRORS          = 16'h0005;
  localparam logic [15:0] ADDRESS_LINK_RETRAINS        = 16'h0006;
  localparam logic [15:0] ADDRESS_LINK_REPLAYS         = 16'h0007;
  localparam logic [15:0] ADDRESS_CQ_DOORBELL          = 16'h0010;
  localparam logic [15:0] ADDRESS_EQ_DOORBELL          = 16'h0011;
  localparam logic [15:0] ADDRESS_CQ_CONFIG_BASE       = 16'h0020;
  localparam logic [15:0] ADDRESS_CQ_CONFIG_RING       = 16'h0021;
  localparam logic [15:0] ADDRESS_CQ_CONFIG_MODERATION = 16'h0022;
  localparam logic [15:0] ADDRESS_CQ_CONFIG_COMMAND    = 16'h0023;
  localparam logic [15:0] ADDRESS_EQ_CONFIG_BASE       = 16'h0030;
  localparam logic [15:0] ADDRESS_EQ_CONFIG_RING       = 16'h0031;
  localparam logic [15:0] ADDRESS_EQ_CONFIG_COMMAND    = 16'h0032;
  localparam logic [15:0] ADDRESS_EVENT_STATUS         = 16'h0050;
  localparam logic [15:0] ADDRESS_EVENT_DISCARDED      = 16'h0051;
  localparam logic [15:0] ADDRESS_ECC_SINGLE           = 16'h0060;
  localparam logic [15:0] ADDRESS_ECC_DOUBLE           = 16'h0061;

  // configuration staging
  logic [BASE_W-1:0]      cq_base;
  logic [3:0]             cq_log2_size;
  logic                   cq_layout;
  logic [5:0]             cq_eq;
  logic [7:0]             cq_moderation_count;
  logic [7:0]             cq_moderation_time;
  logic [LINE_ADDR_W-1:0] eq_base;
  logic [3:0]             eq_log2_size;
  logic                   eq_enable;

  // The access is registered once more with its address decoded, so that the decode of the
  // address that the register crossing has just taken does not lie in front of the doorbell
  // handshakes with the consumer. Each access is answered one cycle later for it.
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        hit_cq_doorbell;
  logic        hit_cq_command;
  logic        hit_eq_doorbell;
  logic        hit_eq_command;
  logic        hit_consumer;
  logic        hit_trace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    access_write    <= request_write;
    access_address  <= request_address;
    access_data     <= request_data;
    hit_cq_doorbell <= request_address == ADDRESS_CQ_DOORBELL;
    hit_cq_command  <= request_address == ADDRESS_CQ_CONFIG_COMMAND;
    hit_eq_doorbell <= request_address == ADDRESS_EQ_DOORBELL;
    hit_eq_command  <= request_address == ADDRESS_EQ_CONFIG_COMMAND;
    hit_consumer    <= request_address[15:7] == 9'd1;
    hit_trace       <= request_address[15:4] == 12'h007;
  end

  // EQ epochs, counted per EQ and never reset, so that entries of an earlier configuration of
  // an EQ, also from before an engine reset, never read as current
  logic               epoch_configure;
  logic [EPOCH_W-1:0] epoch_read;
  logic [15:0]        epoch_single;
  logic [15:0]        epoch_double;

  assign epoch_configure = access_valid && access_write && hit_eq_command && access_data[31];

  cqe_lutram_ecc #(.DEPTH(NUM_EQ), .WIDTH(EPOCH_W)) epochs (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (eq_config_valid),
    .write_address (eq_config_eq),
    .write_data    (eq_config_epoch),
    .read_enable   (epoch_configure),
    .read_address  (access_data[5:0]),
    .read_data     (epoch_read),
    .read_single   (),
    .read_double   (),
    .single_count  (epoch_single),
    .double_count  (epoch_double),
    .count_clear   (1'b0)
  );

  // ECC sums over two registered levels, because the counters lie all over the device: the
  // four slices in pairs, the link with the memory unit, and the event unit with the consumer
  // and trace. ECC_SINGLE and ECC_DOUBLE read the counts of two cycles before.
  logic [17:0] ecc_single_part [4];
  logic [17:0] ecc_double_part [4];
  logic [31:0] ecc_single_sum;
  logic [31:0] ecc_double_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        ecc_single_part[k] <= '0;
        ecc_double_part[k] <= '0;
      end
      ecc_single_sum <= '0;
      ecc_double_sum <= '0;
    end else begin
      ecc_single_part[0] <= 18'(slice_status[0].ecc_single) + 18'(slice_status[1].ecc_single);
      ecc_single_part[1] <= 18'(slice_status[2].ecc_single) + 18'(slice_status[3].ecc_single);
      ecc_single_part[2] <= 18'(link_status.ecc_single) + 18'(memory_status.ecc_single);
      ecc_single_part[3] <= 18'(event_status.ecc_single) + 18'(consumer_ecc_single)
                          + 18'(trace_ecc_single) + 18'(epoch_single);
      ecc_double_part[0] <= 18'(slice_status[0].ecc_double) + 18'(slice_status[1].ecc_double);
      ecc_double_part[1] <= 18'(slice_status[2].ecc_double) + 18'(slice_status[3].ecc_double);
      ecc_double_part[2] <= 18'(link_status.ecc_double) + 18'(memory_status.ecc_double);
      ecc_double_part[3] <= 18'(event_status.ecc_double) + 18'(consumer_ecc_double)
                          + 18'(trace_ecc_double) + 18'(epoch_double);
      ecc_single_sum <= 32'(ecc_single_part[0]) + 32'(ecc_single_part[1])
                      + 32'(ecc_single_part[2]) + 32'(ecc_single_part[3]);
      ecc_double_sum <= 32'(ecc_double_part[0]) + 32'(ecc_double_part[1])
                      + 32'(ecc_double_part[2]) + 32'(ecc_double_part[3]);
    end
  end

  // the refresh count is not in the register map
  logic unused_refreshes;
  assign unused_refreshes = ^memory_status.refreshes;

  // read mux
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    unique casez (access_address)
      ADDRESS_ID:                   read_value = ID_VALUE;
      ADDRESS_STATUS:               read_value = {27'd0, memory_status.init_done,
                                                  link_status.running, pll_lock};
      ADDRESS_LANE_LOCK:            read_value = {12'd0, link_status.lane_locked};
      ADDRESS_LINK_COMMITTED:       read_value = link_status.committed;
      ADDRESS_LINK_ERRORS:          read_value = {link_status.group_errors, link_status.code_errors};
      ADDRESS_LINK_RETRAINS:        read_value = {link_status.clock_losses, link_status.retrains};
      ADDRESS_LINK_REPLAYS:         read_value = link_status.replay_discards;
      ADDRESS_CQ_CONFIG_BASE:       read_value = {14'd0, cq_base};
      ADDRESS_CQ_CONFIG_RING:       read_value = {10'd0, cq_eq, 7'd0, cq_layout, 4'd0, cq_log2_size};
      ADDRESS_CQ_CONFIG_MODERATION: read_value = {16'd0, cq_moderation_time, cq_moderation_count};
      ADDRESS_EQ_CONFIG_BASE:       read_value = {11'd0, eq_base};
      ADDRESS_EQ_CONFIG_RING:       read_value = {23'd0, eq_enable, 4'd0, eq_log2_size};
      16'b0000_0000_0100_00??:      read_value = {slice_status[access_address[1:0]].dropped, 1'b0,
                                                  slice_status[access_address[1:0]].open_runs, 1'b0,
                                                  slice_status[access_address[1:0]].free_buffers};
      16'b0000_0000_0100_01??:      read_value = {16'd0, slice_status[access_address[1:0]].ring_full_errors};
      ADDRESS_EVENT_STATUS:         read_value = {event_status.dropped, event_status.written};
      ADDRESS_EVENT_DISCARDED:      read_value = event_status.discarded;
      ADDRESS_ECC_SINGLE:           read_value = ecc_single_sum;
      ADDRESS_ECC_DOUBLE:           read_value = ecc_double_sum;
      default:                      read_value = '0;
    endcase
  end

  // unit ranges
  logic request_consumer;
  logic request_trace;
  logic request_unit;

  assign request_consumer = hit_consumer;
  assign request_trace    = hit_trace;
  assign request_unit     = request_consumer || request_trace;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumer_reg_valid <= 1'b0;
      trace_reg_valid    <= 1'b0;
      unit_reg_write     <= 1'b0;
      unit_reg_address   <= '0;
      unit_reg_data      <= '0;
    end else begin
      consumer_reg_valid <= access_valid && request_consumer;
      trace_reg_valid    <= access_valid && request_trace;
      if (access_valid && request_unit) begin
        unit_reg_write   <= access_write;
        unit_reg_address <= access_address[6:0];
        unit_reg_data    <= access_data;
      end
    end
  end

  // slice operations
  // A doorbell or command to a busy slice holds the response until the slice takes it.
  logic      op_pending;
  logic      arm_pending;
  logic      op_taken;
  logic      write_cq_doorbell;
  logic      write_cq_command;
  logic      cq_command_configure;
  logic      cq_command_disable;
  logic      op_issue;
  logic      op_from_consumer;
  logic      consumer_op_issue;
  slice_op_t op_next;
  logic      eq_doorbell_write;
  logic      held_valid;
  slice_op_t held_op;
  logic      held_arm;
  logic      register_issue;
  logic      command_next;
  logic      command_ready;
  logic      held_probed;
  logic      configure_busy;
  logic      configure_taken;
  logic      configure_lost;
  logic      configure_finished;
  logic [1:0] configure_quiet;

  assign write_cq_doorbell    = access_valid && access_write && hit_cq_doorbell;
  assign write_cq_command     = access_valid && access_write && hit_cq_command;
  assign cq_command_configure = access_data[31];
  assign cq_command_disable   = access_data[30] && !access_data[31];
  assign op_issue             = write_cq_doorbell
                                || (write_cq_command && (cq_command_configure || cq_command_disable));
  assign op_taken             = |(slice_op_valid & slice_op_ready);
  assign eq_doorbell_write    = access_valid && access_write && hit_eq_doorbell;

  // A register operation that finds a consumer doorbell pending is held until the slice
  // takes the doorbell, and then goes ahead of further consumer doorbells. A CQ configure or
  // disable is always held, and the event unit is asked whether an arm of its CQ is still on
  // its way. It is issued once none is, and nothing else is issued until the event unit has
  // applied it, so that no arm meets it there. The answer comes from a flop, so it is taken
  // from the second cycle of the hold. Consumer doorbells wait three cycles more, until the
  // consumer has cancelled its work for the configured queue.
  assign command_next               = held_valid ? held_op.kind != SLICE_OP_DOORBELL
                                                 : !write_cq_doorbell;
  assign command_ready              = held_valid && held_probed && !probe_busy && !arm_valid;
  assign probe_cq                   = held_op.cq;
  assign configure_taken    = configure_busy && configure_done && configure_cq == slice_op.cq;
  assign configure_lost     = configure_busy && !configure_taken && event_discarded[slice_op.cq[9:8]];
  assign configure_finished = configure_taken || configure_lost;

  assign register_issue             = (op_issue || held_valid) && !op_pending && !configure_busy
                                      && (!command_next || command_ready);
  assign consumer_op_issue          = consumer_cq_doorbell_valid && !op_issue && !held_valid
                                      && !op_pending && !configure_busy && configure_quiet == '0;
  assign consumer_cq_doorbell_ready = consumer_op_issue;
  // A consumer EQ doorbell keeps clear of an EQ configure until the event unit has applied it,
  // which takes at most its three pipeline stages.
  logic       eq_config_write;
  logic [2:0] eq_config_quiet;

  assign eq_config_write            = access_valid && access_write && hit_eq_command;
  assign consumer_eq_doorbell_ready = consumer_eq_doorbell_valid && !eq_doorbell_write
                                      && !eq_config_write && eq_config_quiet == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      eq_config_quiet <= '0;
    else if (eq_config_write)
      eq_config_quiet <= 3'd7;
    else if (eq_config_quiet != '0)
      eq_config_quiet <= eq_config_quiet - 3'd1;
  end

  always_comb begin
    op_next                  = '0;
    op_next.cq               = access_data[9:0];
    op_next.layout           = cq_layout;
    op_next.log2_size        = cq_log2_size;
    op_next.base             = cq_base;
    op_next.moderation_count = cq_moderation_count;
    op_next.moderation_time  = cq_moderation_time;
    op_next.eq               = cq_eq;
    if (write_cq_doorbell) begin
      op_next.kind           = SLICE_OP_DOORBELL;
      op_next.consumer_index = access_data[28:16];
    end else if (cq_command_configure) begin
      op_next.kind = SLICE_OP_CONFIGURE;
    end else begin
      op_next.kind = SLICE_OP_DISABLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_base             <= '0;
      cq_log2_size        <= '0;
      cq_layout           <= 1'b0;
      cq_eq               <= '0;
      cq_moderation_count <= '0;
      cq_moderation_time  <= '0;
      eq_base             <= '0;
      eq_log2_size        <= '0;
      eq_enable           <= 1'b0;
      slice_op_valid      <= '0;
      slice_op            <= '0;
      op_pending          <= 1'b0;
      arm_pending         <= 1'b0;
      arm_valid           <= 1'b0;
      arm_cq              <= '0;
      configure_busy      <= 1'b0;
      configure_quiet     <= '0;
      eq_config_valid     <= 1'b0;
      eq_config_eq        <= '0;
      eq_config_base      <= '0;
      eq_config_log2_size <= '0;
      eq_config_enable    <= 1'b0;
      eq_config_epoch     <= '0;
      eq_doorbell_valid   <= 1'b0;
      eq_doorbell_eq      <= '0;
      eq_doorbell_index   <= '0;
      op_from_consumer    <= 1'b0;
      held_valid          <= 1'b0;
      held_probed         <= 1'b0;
      held_op             <= '0;
      held_arm            <= 1'b0;
      cq_config_valid     <= 1'b0;
      cq_config           <= '0;
      response_valid  <= 1'b0;
      response_status <= 1'b0;
      response_data   <= '0;
    end else begin
      arm_valid          <= 1'b0;
      eq_config_valid    <= 1'b0;
      eq_doorbell_valid  <= 1'b0;
      cq_config_valid    <= 1'b0;
      response_valid <= 1'b0;

      // register writes
      if (access_valid && access_write) begin
        unique case (access_address)
          ADDRESS_CQ_CONFIG_BASE: cq_base <= access_data[BASE_W-1:0];
          ADDRESS_CQ_CONFIG_RING: begin
            cq_log2_size <= access_data[3:0];
            cq_layout    <= access_data[8];
            cq_eq        <= access_data[21:16];
          end
          ADDRESS_CQ_CONFIG_MODERATION: begin
            cq_moderation_count <= access_data[7:0];
            cq_moderation_time  <= access_data[15:8];
          end
          ADDRESS_EQ_CONFIG_BASE: eq_base <= access_data[LINE_ADDR_W-1:0];
          ADDRESS_EQ_CONFIG_RING: begin
            eq_log2_size <= access_data[3:0];
            eq_enable    <= access_data[8];
          end
          ADDRESS_EQ_CONFIG_COMMAND: begin
            eq_config_valid     <= access_data[31];
            eq_config_eq        <= access_data[5:0];
            eq_config_base      <= eq_base;
            eq_config_log2_size <= eq_log2_size;
            eq_config_enable    <= eq_enable;
            eq_config_epoch     <= epoch_read + EPOCH_W'(1);
          end
          ADDRESS_EQ_DOORBELL: begin
            eq_doorbell_valid <= 1'b1;
            eq_doorbell_eq    <= access_data[5:0];
            eq_doorbell_index <= access_data[29:16];
          end
          default: ;
        endcase
      end
      if (consumer_eq_doorbell_ready) begin
        eq_doorbell_valid <= 1'b1;
        eq_doorbell_eq    <= consumer_eq_doorbell.eq;
        eq_doorbell_index <= consumer_eq_doorbell.consumer_index;
      end

      held_probed <= held_valid && !register_issue;
      if (op_issue && !register_issue) begin
        held_valid <= 1'b1;
        held_op    <= op_next;
        held_arm   <= write_cq_doorbell && access_data[31];
      end

      // the arm follows the doorbell, so the event unit sees the new consumer index first
      if (register_issue) begin
        held_valid       <= 1'b0;
        op_pending       <= 1'b1;
        op_from_consumer <= 1'b0;
        if (held_valid) begin
          slice_op       <= held_op;
          slice_op_valid <= 4'b0001 << held_op.cq[9:8];
          arm_cq         <= held_op.cq;
          arm_pending    <= held_arm;
        end else begin
          slice_op       <= op_next;
          slice_op_valid <= 4'b0001 << access_data[9:8];
          arm_cq         <= access_data[9:0];
          arm_pending    <= write_cq_doorbell && access_data[31];
        end
      end else if (consumer_op_issue) begin
        op_pending                <= 1'b1;
        op_from_consumer          <= 1'b1;
        slice_op                  <= '0;
        slice_op.kind             <= SLICE_OP_DOORBELL;
        slice_op.cq               <= consumer_cq_doorbell.cq;
        slice_op.consumer_index   <= consumer_cq_doorbell.consumer_index;
        slice_op_valid            <= 4'b0001 << consumer_cq_doorbell.cq[9:8];
        arm_cq                    <= consumer_cq_doorbell.cq;
        arm_pending               <= consumer_cq_doorbell.arm;
      end else if (op_taken) begin
        op_pending      <= 1'b0;
        slice_op_valid  <= '0;
        arm_valid       <= slice_op.kind == SLICE_OP_DOORBELL && arm_pending;
        configure_busy  <= slice_op.kind != SLICE_OP_DOORBELL;
      end

      // The command has taken effect in the event unit, and slice_op still holds it. A
      // double error in the slice's event FIFO can discard the command's request, so a discard
      // there ends the wait with the queue disabled at the consumer, which then passes over and
      // counts its events until it is configured again.
      if (configure_finished) begin
        configure_busy       <= 1'b0;
        configure_quiet      <= 2'd3;
        cq_config_valid      <= 1'b1;
        cq_config.cq         <= slice_op.cq;
        cq_config.enable     <= slice_op.kind == SLICE_OP_CONFIGURE && !configure_lost;
        cq_config.base       <= slice_op.base;
        cq_config.log2_size  <= slice_op.log2_size;
        cq_config.layout     <= slice_op.layout;
        cq_config.eq         <= slice_op.eq;
        cq_config.generation <= configure_generation;
      end else if (configure_quiet != '0) begin
        configure_quiet <= configure_quiet - 2'd1;
      end

      // responses
      if (access_valid && request_unit) begin
        // answered by the unit
      end else if (consumer_reg_response_valid || trace_reg_response_valid) begin
        response_valid  <= 1'b1;
        response_status <= 1'b0;
        response_data   <= consumer_reg_response_valid ? consumer_reg_response_data : trace_reg_response_data;
      end else if (access_valid && !op_issue) begin
        response_valid  <= 1'b1;
        response_status <= 1'b0;
        response_data   <= access_write ? '0 : read_value;
      end else if ((op_pending && op_taken && !op_from_consumer && slice_op.kind == SLICE_OP_DOORBELL)
                   || configure_finished) begin
        response_valid  <= 1'b1;
        response_status <= 1'b0;
        response_data   <= '0;
      end
    end
  end

endmodule
