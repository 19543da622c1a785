module cqe_bridge (
  input  logic        clk_bridge,
  input  logic        rst_bridge_n,

  input  logic [15:0] usb_data_in,
  (* syn_useioff = 1 *) output logic [15:0] usb_data_out,
  output logic        usb_data_enable,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  (* syn_useioff = 1 *) output logic        usb_wr_n,
  (* syn_useioff = 1 *) output logic        usb_rd_n,
  (* syn_useioff = 1 *) output logic        usb_oe_n,
  output logic        usb_reset_n,
  output logic        usb_wakeup_n,

  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic        response_status,
  input  logic [31:0] response_data,

  input  logic        trace_up,
  output logic        trace_request_valid,
  input  logic        trace_request_ready,
  output logic [13:0] trace_request_start,
  output logic [7:0]  trace_request_count,
  input  logic        trace_answer_valid,
  input  logic [7:0]  trace_answer_count,
  input  logic        trace_entry_valid,
  output logic        trace_entry_ready,
  input  logic [79:0] trace_entry,

  output logic [4:0]  control,
  output logic        activity
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0001;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;
  localparam logic [3:0] OP_TRACE = 4'h3;

  localparam logic [3:0] REPLY_WRITE  = 4'h9;
  localparam logic [3:0] REPLY_READ   = 4'hA;
  localparam logic [3:0] REPLY_TRACE  = 4'hB;
  localparam logic [3:0] REPLY_STATUS = 4'hC;
  localparam logic [3:0] REPLY_ERROR  = 4'hF;

  // The FIFO chip is never reset from here, because it supplies usb_clk and PLL 2.
  assign usb_reset_n  = 1'b1;
  assign usb_wakeup_n = 1'b1;

  // pin registers, packed into the I/O cells on the FPGA
  (* syn_useioff = 1 *) logic [15:0] data_sampled;
  (* syn_useioff = 1 *) logic        rxf_sampled;
  (* syn_useioff = 1 *) logic        txe_sampled;
  logic        read_strobed;
  logic        write_strobed;
  logic        read_strobe;
  logic        write_strobe;

  // Input and output registers of one pin share the reset and enable of the I/O cell, so
  // the data registers both take the bridge reset and neither has an enable.
  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      data_sampled  <= '0;
      rxf_sampled   <= 1'b1;
      txe_sampled   <= 1'b1;
      read_strobed  <= 1'b0;
      write_strobed <= 1'b0;
    end else begin
      data_sampled  <= usb_data_in;
      rxf_sampled   <= usb_rxf_n;
      txe_sampled   <= usb_txe_n;
      read_strobed  <= read_strobe;
      write_strobed <= write_strobe;
    end
  end

  // A word moves at an edge where the strobe and the flag are both low. The flag after a
  // transfer reaches the logic two cycles later, so a strobe waits for both strobe copies to
  // be idle and is never asserted while the device may have become empty or full.
  logic read_taken;
  logic write_taken;

  assign read_taken  = read_strobed & ~rxf_sampled;
  assign write_taken = write_strobed & ~txe_sampled;

  // receive fifo
  logic [FIFO_DEPTH-1:0][15:0] receive_entry;
  logic [1:0]                  receive_head;
  logic [1:0]                  receive_tail;
  logic [2:0]                  receive_count;
  logic                        receive_pop;
  logic [15:0]                 receive_word;

  assign receive_word = receive_entry[receive_head];

  always_ff @(posedge clk_bridge) begin
    if (read_taken) receive_entry[receive_tail] <= data_sampled;
  end

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      receive_head  <= '0;
      receive_tail  <= '0;
      receive_count <= '0;
    end else begin
      if (read_taken)  receive_tail <= receive_tail + 2'd1;
      if (receive_pop) receive_head <= receive_head + 2'd1;
      receive_count <= receive_count + 3'(read_taken) - 3'(receive_pop);
    end
  end

  // transmit fifo
  logic [FIFO_DEPTH-1:0][15:0] transmit_entry;
  logic [1:0]                  transmit_head;
  logic [1:0]                  transmit_tail;
  logic [2:0]                  transmit_count;
  logic                        transmit_push;
  logic [15:0]                 transmit_word;
  logic [2:0]                  transmit_left;
  logic [1:0]                  transmit_next;

  assign transmit_left = transmit_count - 3'(write_taken);
  assign transmit_next = transmit_head + 2'(write_taken);

  always_ff @(posedge clk_bridge) begin
    if (transmit_push) transmit_entry[transmit_tail] <= transmit_word;
  end

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      transmit_head  <= '0;
      transmit_tail  <= '0;
      transmit_count <= '0;
    end else begin
      if (transmit_push) transmit_tail <= transmit_tail + 2'd1;
      if (write_taken)   transmit_head <= transmit_head + 2'd1;
      transmit_count <= transmit_count + 3'(transmit_push) - 3'(write_taken);
    end
  end

  // bus phases
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_READ,
    BUS_WRITE
  } bus_phase_t;

  bus_phase_t  bus_phase;
  bus_phase_t  bus_phase_next;
  logic        receive_room;
  logic        read_more;
  logic        write_more;
  logic        output_enable;
  logic        rd_n_next;
  logic        wr_n_next;
  logic        oe_n_next;
  logic        drive_next;

  // room for the word now in the pin register and the one the next strobe can bring
  assign receive_room = (receive_count + 3'(read_taken)) <= 3'(FIFO_DEPTH - 1);
  assign read_more    = ~rxf_sampled & receive_room & (transmit_count == '0);
  assign write_more   = (transmit_left != '0) & ~txe_sampled;

  always_comb begin
    bus_phase_next     = bus_phase;
    rd_n_next   = 1'b1;
    wr_n_next  = 1'b1;
    oe_n_next = ~output_enable;
    drive_next         = usb_data_enable;

    unique case (bus_phase)
      BUS_IDLE: begin
        if (!write_strobed && !usb_data_enable && !output_enable) begin
          if (transmit_count != '0 && !txe_sampled) begin
            bus_phase_next = BUS_WRITE;
            drive_next     = 1'b1;
          end else if (read_more) begin
            bus_phase_next     = BUS_READ;
            oe_n_next = 1'b0;
          end
        end
      end

      // the chip drives the bus one cycle after usb_oe_n falls, so usb_rd_n waits for it
      BUS_READ: begin
        if (!read_strobe && !read_strobed && output_enable) begin
          if (read_more) begin
            rd_n_next = 1'b0;
          end else begin
            bus_phase_next     = BUS_IDLE;
            oe_n_next = 1'b1;
          end
        end
      end

      BUS_WRITE: begin
        if (!write_strobe && !write_strobed) begin
          if (write_more) begin
            wr_n_next = 1'b0;
          end else if (transmit_left == '0) begin
            bus_phase_next = BUS_IDLE;
            drive_next     = 1'b0;
          end
        end
      end

      default: bus_phase_next = BUS_IDLE;
    endcase
  end

  // The strobes are registered twice, once for the logic here and once at the pins,
  // because an I/O cell register cannot feed the fabric. The copies here are of opposite
  // polarity to keep synthesis from merging them with the pin registers.
  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      bus_phase       <= BUS_IDLE;
      read_strobe     <= 1'b0;
      write_strobe    <= 1'b0;
      output_enable   <= 1'b0;
      usb_data_enable <= 1'b0;
      usb_rd_n        <= 1'b1;
      usb_wr_n        <= 1'b1;
      usb_oe_n        <= 1'b1;
      usb_data_out    <= '0;
    end else begin
      bus_phase       <= bus_phase_next;
      read_strobe     <= ~rd_n_next;
      write_strobe    <= ~wr_n_next;
      output_enable   <= ~oe_n_next;
      usb_data_enable <= drive_next;
      usb_rd_n        <= rd_n_next;
      usb_wr_n        <= wr_n_next;
      usb_oe_n        <= oe_n_next;
      usb_data_out    <= transmit_entry[transmit_next];
    end
  end

  // command framing
  typedef enum logic [3:0] {
    COMMAND_HEADER,
    COMMAND_ADDRESS,
    COMMAND_DATA_LOW,
    COMMAND_DATA_HIGH,
    COMMAND_ACCESS,
    COMMAND_WAIT,
    COMMAND_READ_LOW,
    COMMAND_READ_HIGH,
    COMMAND_REPLY,
    COMMAND_STATUS,
    COMMAND_TRACE_REQUEST,
    COMMAND_TRACE_ANSWER,
    COMMAND_TRACE_ENTRY,
    COMMAND_TRACE_WORD
  } command_state_t;

  command_state_t command_state;
  logic [3:0]     command_op;
  logic [3:0]     command_tag;
  logic [7:0]     command_count;
  logic [7:0]     command_left;
  logic [7:0]     command_status;
  logic [15:0]    access_address;
  logic [31:0]    access_data;
  logic           transmit_room;
  logic           local_access;

  // trace entries, five words each
  logic [79:0]    entry_held;
  logic [2:0]     entry_word;
  logic [15:0]    entry_word_value;

  assign transmit_room = transmit_count < 3'(FIFO_DEPTH);
  assign local_access  = access_address == CONTROL_ADDRESS;

  assign request_write   = command_op == OP_WRITE;
  assign request_address = access_address;
  assign request_data    = access_data;
  assign request_valid   = command_state == COMMAND_ACCESS && !local_access;

  assign trace_request_valid = command_state == COMMAND_TRACE_REQUEST && trace_up;
  assign trace_request_start = access_address[13:0];
  assign trace_request_count = command_count;
  assign trace_entry_ready   = command_state == COMMAND_TRACE_ENTRY;

  always_comb begin
    unique case (entry_word)
      3'd0:    entry_word_value = entry_held[15:0];
      3'd1:    entry_word_value = entry_held[31:16];
      3'd2:    entry_word_value = entry_held[47:32];
      3'd3:    entry_word_value = entry_held[63:48];
      default: entry_word_value = entry_held[79:64];
    endcase
  end

  always_comb begin
    receive_pop   = 1'b0;
    transmit_push = 1'b0;
    transmit_word = '0;

    unique case (command_state)
      COMMAND_HEADER, COMMAND_ADDRESS, COMMAND_DATA_LOW, COMMAND_DATA_HIGH:
        receive_pop = receive_count != '0;
      COMMAND_READ_LOW: begin
        transmit_push = transmit_room;
        transmit_word = access_data[15:0];
      end
      COMMAND_READ_HIGH: begin
        transmit_push = transmit_room;
        transmit_word = access_data[31:16];
      end
      COMMAND_REPLY: begin
        transmit_push = transmit_room;
        unique case (command_op)
          OP_WRITE: transmit_word = {REPLY_WRITE, command_tag, command_status};
          OP_READ:  transmit_word = {REPLY_READ, command_tag, command_count};
          OP_TRACE: transmit_word = {REPLY_TRACE, command_tag, command_left};
          default:  transmit_word = {REPLY_ERROR, command_tag, 8'd0};
        endcase
      end
      COMMAND_STATUS: begin
        transmit_push = transmit_room;
        transmit_word = {REPLY_STATUS, command_tag, command_status};
      end
      COMMAND_TRACE_WORD: begin
        transmit_push = transmit_room;
        transmit_word = entry_word_value;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_bridge or negedge rst_bridge_n) begin
    if (!rst_bridge_n) begin
      command_state  <= COMMAND_HEADER;
      command_op     <= '0;
      command_tag    <= '0;
      command_count  <= '0;
      command_left   <= '0;
      command_status <= '0;
      access_address <= '0;
      access_data    <= '0;
      entry_held     <= '0;
      entry_word     <= '0;
      control        <= '0;
      activity       <= 1'b0;
    end else begin
      unique case (command_state)
        COMMAND_HEADER: begin
          if (receive_pop) begin
            {command_op, command_tag, command_count} <= receive_word;
            command_state <= COMMAND_ADDRESS;
            activity      <= ~activity;
          end
        end

        COMMAND_ADDRESS: begin
          if (receive_pop) begin
            access_address <= receive_word;
            command_left   <= command_count;
            command_status <= '0;
            if (command_op == OP_WRITE && command_count != '0)
              command_state <= COMMAND_DATA_LOW;
            else if (command_op == OP_TRACE)
              command_state <= COMMAND_TRACE_REQUEST;
            else
              command_state <= COMMAND_REPLY;
          end
        end

        COMMAND_DATA_LOW: begin
          if (receive_pop) begin
            access_data[15:0] <= receive_word;
            command_state     <= COMMAND_DATA_HIGH;
          end
        end

        COMMAND_DATA_HIGH: begin
          if (receive_pop) begin
            access_data[31:16] <= receive_word;
            command_state      <= COMMAND_ACCESS;
          end
        end

        COMMAND_ACCESS: begin
          if (local_access) begin
            if (command_op == OP_WRITE) begin
              control       <= access_data[4:0];
              command_state <= COMMAND_WAIT;
            end else begin
              access_data   <= {27'd0, control};
              command_state <= COMMAND_READ_LOW;
            end
          end else if (request_ready) begin
            command_state <= COMMAND_WAIT;
          end
        end

        // a local CONTROL write passes here with no response pending
        COMMAND_WAIT: begin
          if (response_valid || local_access) begin
            if (!local_access) begin
              command_status[0] <= command_status[0] | response_status;
              if (command_op == OP_READ) access_data <= response_data;
            end
            if (command_op == OP_READ) begin
              command_state <= COMMAND_READ_LOW;
            end else begin
              access_address <= access_address + 16'd1;
              command_left   <= command_left - 8'd1;
              if (command_left == 8'd1) command_state <= COMMAND_REPLY;
              else                      command_state <= COMMAND_DATA_LOW;
            end
          end
        end

        COMMAND_READ_LOW: begin
          if (transmit_push) command_state <= COMMAND_READ_HIGH;
        end

        COMMAND_READ_HIGH: begin
          if (transmit_push) begin
            access_address <= access_address + 16'd1;
            command_left   <= command_left - 8'd1;
            if (command_left == 8'd1) command_state <= COMMAND_STATUS;
            else                      command_state <= COMMAND_ACCESS;
          end
        end

        COMMAND_REPLY: begin
          if (transmit_push) begin
            if (command_op == OP_READ && command_left != '0)
              command_state <= COMMAND_ACCESS;
            else if (command_op == OP_READ)
              command_state <= COMMAND_STATUS;
            else if (command_op == OP_TRACE && command_left != '0)
              command_state <= COMMAND_TRACE_ENTRY;
            else
              command_state <= COMMAND_HEADER;
          end
        end

        COMMAND_STATUS: begin
          if (transmit_push) command_state <= COMMAND_HEADER;
        end

        // the trace answers with the entry count, or 0 when its bridge side is in reset
        COMMAND_TRACE_REQUEST: begin
          if (!trace_up) begin
            command_left  <= '0;
            command_state <= COMMAND_REPLY;
          end else if (trace_request_ready) begin
            command_state <= COMMAND_TRACE_ANSWER;
          end
        end

        COMMAND_TRACE_ANSWER: begin
          if (trace_answer_valid) begin
            command_left  <= trace_answer_count;
            command_state <= COMMAND_REPLY;
          end else if (!trace_up) begin
            command_left  <= '0;
            command_state <= COMMAND_REPLY;
          end
        end

        // CONTROL changes only between commands, so the trace side stays up from its answer
        // to the last entry
        COMMAND_TRACE_ENTRY: begin
          entry_word <= '0;
          if (trace_entry_valid) begin
            entry_held    <= trace_entry;
            command_state <= COMMAND_TRACE_WORD;
          end
        end

        COMMAND_TRACE_WORD: begin
          if (transmit_push) begin
            entry_word <= entry_word + 3'd1;
            if (entry_word == 3'd4) begin
              command_left <= command_left - 8'd1;
              if (command_left == 8'd1) command_state <= COMMAND_HEADER;
              else                      command_state <= COMMAND_TRACE_ENTRY;
            end
          end
        end

        default: command_state <= COMMAND_HEADER;
      endcase
    end
  end

endmodule
