module cqe_consumer
  import cqe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // configuration on its way to the slices and the event unit
  input  logic                    cq_config_valid,
  input  cq_config_t              cq_config,
  input  logic                    eq_config_valid,
  input  eq_config_t              eq_config,

  // host memory reads
  output logic                    read_valid,
  input  logic                    read_ready,
  output logic [LINE_ADDR_W-1:0]  read_line,
  output logic                    read_single,
  output logic                    read_half,
  output logic [3:0]              read_tag,
  input  logic                    read_data_valid,
  input  logic [127:0]            read_data,
  input  logic [3:0]              read_data_tag,
  input  logic [1:0]              read_data_beat,
  input  logic                    memory_restart,

  // doorbells
  output logic                    cq_doorbell_valid,
  input  logic                    cq_doorbell_ready,
  output cq_doorbell_t            cq_doorbell,
  output logic                    eq_doorbell_valid,
  input  logic                    eq_doorbell_ready,
  output eq_doorbell_t            eq_doorbell,

  // registers 0x0080 to 0x00ff
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic [6:0]              reg_address,
  input  logic [31:0]             reg_data,
  output logic                    reg_response_valid,
  output logic [31:0]             reg_response_data,

  output logic                    error_valid,
  output logic [9:0]              error_cq,
  output logic [15:0]             ecc_single,
  output logic [15:0]             ecc_double
);

  assign read_valid        = 1'b0;
  assign read_line         = '0;
  assign read_single       = 1'b0;
  assign read_half         = 1'b0;
  assign read_tag          = '0;
  assign cq_doorbell_valid = 1'b0;
  assign cq_doorbell       = '0;
  assign eq_doorbell_valid = 1'b0;
  assign eq_doorbell       = '0;
  assign error_valid       = 1'b0;
  assign error_cq          = '0;
  assign ecc_single        = '0;
  assign ecc_double        = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_response_valid <= 1'b0;
      reg_response_data  <= '0;
    end else begin
      reg_response_valid <= reg_valid;
      reg_response_data  <= '0;
    end
  end

  logic unused;
  assign unused = ^{cq_config_valid, cq_config, eq_config_valid, eq_config, read_ready, read_data_valid,
                    read_data, read_data_tag, read_data_beat, memory_restart, cq_doorbell_ready,
                    eq_doorbell_ready, reg_write, reg_address, reg_data};

endmodule
