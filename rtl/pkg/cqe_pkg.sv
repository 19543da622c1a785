package cqe_pkg;

  // sizes
  localparam int NUM_LANES        = 20;
  localparam int LANES_PER_SIDE   = 10;
  localparam int NUM_SLICES       = 4;
  localparam int QUEUES_PER_SLICE = 256;
  localparam int NUM_CQ           = 1024;
  localparam int NUM_EQ           = 64;
  localparam int NUM_BUFFERS      = 64;
  localparam int NUM_LANES_STAGE  = 8;
  localparam int RECORD_FIFO_LOG2 = 9;
  localparam int CREDIT_WINDOW    = 512;
  localparam int TRACE_DEPTH      = 8192;

  localparam int LINE_ADDR_W   = 21;
  localparam int CHIP_LINE_W   = 20;
  localparam int RING_INDEX_W  = 13;
  localparam int EQ_INDEX_W    = 14;
  localparam int BASE_W        = 18;
  localparam int ORDER_COUNT_W = 16;
  localparam int GENERATION_W  = 6;
  localparam int EPOCH_W       = 16;
  localparam int EVENT_COUNT_W = 16;
  localparam int REQUEST_COUNT_W = 8;

  // completion record, queue number in the low bits
  typedef struct packed {
    logic [3:0]  reserved;
    logic [15:0] flow_hash;
    logic [15:0] checksum;
    logic [23:0] byte_count;
    logic [15:0] wqe_counter;
    logic [23:0] flow;
    logic [7:0]  status;
    logic [7:0]  opcode;
    logic [1:0]  source;
    logic [9:0]  cq;
  } record_t;

  // line trailer, bits 63:56 of word 7 of every line
  localparam logic [1:0] LINE_FULL  = 2'd0;
  localparam logic [1:0] LINE_TITLE = 2'd1;
  localparam logic [1:0] LINE_MINI  = 2'd2;

  typedef struct packed {
    logic       owner;
    logic [1:0] kind;
    logic       layout;
    logic [3:0] count;
  } trailer_t;

  // title entry, word 0
  typedef struct packed {
    logic [11:0] zero;
    logic [9:0]  cq;
    logic [23:0] flow;
    logic [7:0]  status;
    logic [7:0]  opcode;
    logic [1:0]  source;
  } title_word_t;

  localparam logic LAYOUT_CHECKSUM = 1'b0;
  localparam logic LAYOUT_HASH     = 1'b1;

  // mini-entry, bits 63:56 zero except the trailer in word 7
  typedef struct packed {
    logic [7:0]  trailer;
    logic [15:0] tail;
    logic [23:0] byte_count;
    logic [15:0] wqe_counter;
  } mini_t;

  // event entry, 16 bytes
  localparam logic [3:0] EVENT_COMPLETION = 4'd0;
  localparam logic [3:0] EVENT_RING_FULL  = 4'd1;

  // request kinds that only pass from a slice to the event unit
  localparam logic [3:0] EVENT_CONFIGURE  = 4'd2;
  localparam logic [3:0] EVENT_DISABLE    = 4'd3;

  typedef struct packed {
    logic        owner;
    logic [58:0] zero_high;
    logic [EPOCH_W-1:0] epoch;
    logic [EVENT_COUNT_W-1:0] count;
    logic [3:0]  kind;
    logic [2:0]  zero_mid;
    logic [12:0] producer_index;
    logic [5:0]  generation;
    logic [9:0]  cq;
  } event_entry_t;

  // queue context, two SECDED words of 64 data bits
  localparam logic [1:0] QUEUE_DISABLED = 2'd0;
  localparam logic [1:0] QUEUE_ACTIVE   = 2'd1;
  localparam logic [1:0] QUEUE_ERROR    = 2'd2;

  typedef struct packed {
    logic        spare;
    logic [1:0]  state;
    logic        layout;
    logic [3:0]  log2_size;
    logic [BASE_W-1:0] base;
    logic [RING_INDEX_W-1:0] producer_index;
    logic [RING_INDEX_W-1:0] consumer_index;
    logic [7:0]  moderation_count;
    logic [7:0]  moderation_time;
    logic [7:0]  unsignaled;
    logic        run_open;
    logic [5:0]  run_buffer;
    logic [2:0]  run_length_m1;
    logic [1:0]  run_source;
    logic [7:0]  run_opcode;
    logic [7:0]  run_status;
    logic [23:0] run_flow;
  } context_t;

  // slice to writer
  typedef struct packed {
    logic [9:0]  cq;
    logic [5:0]  buffer;
    logic [3:0]  length;
    logic        layout;
    logic [LINE_ADDR_W-1:0] line0_addr;
    logic        line0_owner;
    logic [LINE_ADDR_W-1:0] line1_addr;
    logic        line1_owner;
  } flush_t;

  // slice to event unit
  typedef struct packed {
    logic [9:0]  cq;
    logic [3:0]  kind;
    logic [RING_INDEX_W-1:0] producer_index;
    logic [ORDER_COUNT_W-1:0] flush_mark;
    logic [REQUEST_COUNT_W-1:0] count;
    logic [5:0]  eq;
  } event_request_t;

  // event unit to writer, slice and flush mark on top because the writer's log drops them
  typedef struct packed {
    logic [1:0]  slice;
    logic [ORDER_COUNT_W-1:0] flush_mark;
    logic [EPOCH_W-1:0] epoch;
    logic [EVENT_COUNT_W-1:0] count;
    logic [9:0]  cq;
    logic [3:0]  kind;
    logic [RING_INDEX_W-1:0] producer_index;
    logic [GENERATION_W-1:0] generation;
    logic [LINE_ADDR_W-1:0] line_addr;
    logic [1:0]  sub;
    logic        owner;
  } event_write_t;

  // register side operations into a slice
  localparam logic [1:0] SLICE_OP_DOORBELL  = 2'd0;
  localparam logic [1:0] SLICE_OP_CONFIGURE = 2'd1;
  localparam logic [1:0] SLICE_OP_DISABLE   = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [9:0]  cq;
    logic [RING_INDEX_W-1:0] consumer_index;
    logic        layout;
    logic [3:0]  log2_size;
    logic [BASE_W-1:0] base;
    logic [7:0]  moderation_count;
    logic [7:0]  moderation_time;
    logic [5:0]  eq;
  } slice_op_t;

  // writer to controller request, one line
  typedef struct packed {
    logic        read;
    logic        single;
    logic        half;
    logic [CHIP_LINE_W-1:0] chip_line;
    logic        counted;
    logic [1:0]  slice;
    logic        depend;
    logic [1:0]  depend_slice;
    logic [ORDER_COUNT_W-1:0] depend_index;
    logic [ORDER_COUNT_W-1:0] depend_snapshot;
    logic [3:0]  tag;
  } mem_request_t;

  // write data beat, a quarter line
  typedef struct packed {
    logic [15:0]  byte_enable;
    logic [127:0] data;
  } mem_beat_t;

  // status carried to the register block
  typedef struct packed {
    logic        running;
    logic [19:0] lane_locked;
    logic [31:0] committed;
    logic [15:0] code_errors;
    logic [15:0] group_errors;
    logic [15:0] clock_losses;
    logic [15:0] retrains;
    logic [31:0] replay_discards;
    logic [15:0] ecc_single;
    logic [15:0] ecc_double;
  } link_status_t;

  typedef struct packed {
    logic [1:0]  init_done;
    logic [15:0] refreshes;
    logic [15:0] ecc_single;
    logic [15:0] ecc_double;
  } memory_status_t;

  typedef struct packed {
    logic [6:0]  free_buffers;
    logic [6:0]  open_runs;
    logic [15:0] dropped;
    logic [15:0] ring_full_errors;
    logic [15:0] ecc_single;
    logic [15:0] ecc_double;
  } slice_status_t;

  typedef struct packed {
    logic [15:0] written;
    logic [15:0] dropped;
    logic [31:0] discarded;
    logic [15:0] ecc_single;
    logic [15:0] ecc_double;
  } event_status_t;

  // configuration taken by a slice, seen by the consumer
  typedef struct packed {
    logic [9:0]        cq;
    logic              enable;
    logic [BASE_W-1:0] base;
    logic [3:0]        log2_size;
    logic              layout;
    logic [5:0]        eq;
    logic [GENERATION_W-1:0] generation;
  } cq_config_t;

  typedef struct packed {
    logic [5:0]             eq;
    logic [LINE_ADDR_W-1:0] base;
    logic [3:0]             log2_size;
    logic                   enable;
    logic [EPOCH_W-1:0]     epoch;
  } eq_config_t;

  // doorbells from the consumer
  typedef struct packed {
    logic [9:0]              cq;
    logic [RING_INDEX_W-1:0] consumer_index;
    logic                    arm;
  } cq_doorbell_t;

  typedef struct packed {
    logic [5:0]            eq;
    logic [EQ_INDEX_W-1:0] consumer_index;
  } eq_doorbell_t;

  // engine events offered to trace capture, each valid for one cycle per handshake
  typedef struct packed {
    logic [3:0]           completion_valid;
    record_t              completion;
    logic [3:0]           flush_valid;
    flush_t [3:0]         flush;
    logic [3:0]           event_request_valid;
    event_request_t [3:0] event_request;
    logic                 event_write_valid;
    event_write_t         event_write;
    logic [3:0]           op_valid;
    slice_op_t            op;
    logic                 arm_valid;
    logic [9:0]           arm_cq;
    logic                 consumer_error_valid;
    logic [9:0]           consumer_error_cq;
    logic [3:0]           release_valid;
    logic                 memory_restart;
  } trace_tap_t;

  // chip of a line address
  function automatic logic line_chip(input logic [LINE_ADDR_W-1:0] line_addr);
    return line_addr[0] ^ line_addr[5] ^ line_addr[10] ^ line_addr[15] ^ line_addr[20];
  endfunction

  function automatic logic [CHIP_LINE_W-1:0] chip_line(input logic [LINE_ADDR_W-1:0] line_addr);
    return line_addr[LINE_ADDR_W-1:1];
  endfunction

endpackage
