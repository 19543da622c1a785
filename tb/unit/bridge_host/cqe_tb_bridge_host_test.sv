`timescale 1ps/1ps

module cqe_tb_bridge_host_test;

  wire        usb_clk;
  wire [15:0] usb_data;
  wire [1:0]  usb_be;
  wire        usb_txe_n;
  wire        usb_rxf_n;
  wire        usb_wr_n;
  wire        usb_rd_n;
  wire        usb_oe_n;
  wire        usb_reset_n;
  wire        usb_wakeup_n;

  cqe_tb_bridge_host host (.*);

  // device side: the bridge and a register file answering on the bridge clock
  logic        rst_bridge_n = 1'b1;
  logic [15:0] usb_data_out;
  logic        usb_data_enable;
  logic        bridge_wr_n;
  logic        request_valid;
  logic        request_ready;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid = 1'b0;
  logic        response_status = 1'b0;
  logic [31:0] response_data = '0;
  logic [4:0]  control;
  logic        activity;

  assign usb_data = usb_data_enable ? usb_data_out : 16'hzzzz;
  assign usb_be = usb_data_enable ? 2'b11 : 2'bzz;
  assign usb_wr_n = bridge_wr_n;

  // bridge clock through PLL 2 settings of the top level, at the budget's offset from usb_clk
  wire clk_bridge;
  wire bridge_feedback;
  wire pll_reference;
  wire pll_lock;

  cqe_tb_bridge_clock #(.PLL_PHASE_PS(4 * 10000 / 6)) bridge_clock (.usb_clk(usb_clk), .pll_clk(pll_reference));

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(9), .CLKOS_FPHASE(0)
  ) pll (
    .CLKI(pll_reference), .CLKFB(bridge_feedback), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(bridge_feedback), .CLKOS(clk_bridge), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );

  cqe_bridge bridge (
    .clk_bridge(clk_bridge), .rst_bridge_n(rst_bridge_n),
    .usb_data_in(usb_data), .usb_data_out(usb_data_out), .usb_data_enable(usb_data_enable),
    .usb_txe_n(usb_txe_n), .usb_rxf_n(usb_rxf_n), .usb_wr_n(bridge_wr_n), .usb_rd_n(usb_rd_n),
    .usb_oe_n(usb_oe_n), .usb_reset_n(usb_reset_n), .usb_wakeup_n(usb_wakeup_n),
    .request_valid(request_valid), .request_ready(request_ready), .request_write(request_write),
    .request_address(request_address), .request_data(request_data),
    .response_valid(response_valid), .response_status(response_status), .response_data(response_data),
    .control(control), .activity(activity)
  );

  logic [31:0] registers[int];
  int response_delay = 3;
  bit in_reset_window = 0;

  assign request_ready = 1'b1;

  always @(posedge clk_bridge) begin
    if (request_valid) begin
      automatic bit write = request_write;
      automatic int address = int'(request_address);
      automatic logic [31:0] data = request_data;
      fork
        begin
          repeat (response_delay) @(posedge clk_bridge);
          begin
            #1000;
            response_status = in_reset_window;
            response_data = in_reset_window ? 32'h0 : (registers.exists(address) ? registers[address] : 32'h0);
            if (write && !in_reset_window) registers[address] = data;
            response_valid = 1'b1;
            @(posedge clk_bridge);
            #1000;
            response_valid = 1'b0;
          end
        end
      join_none
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL: %s", message);
    end
  endtask

  initial begin
    int status;
    int data;
    int expected[int];
    int trace[$];

    #1;
    rst_bridge_n = 1'b0;
    wait (pll_lock);
    @(posedge clk_bridge);
    #1000;
    rst_bridge_n = 1'b1;
    #50000;

    for (int i = 0; i < 40; i++) begin
      int address;
      int value;
      address = 16'h0020 + $urandom_range(15);
      value = int'($urandom);
      host.write_register(address, value, status);
      check(status == 0, $sformatf("write %04h status %0d", address, status));
      expected[address] = value;
    end
    foreach (expected[address]) begin
      host.read_register(address, data, status);
      check(status == 0 && data == expected[address],
            $sformatf("read %04h gave %08h status %0d, expected %08h", address, data, status, expected[address]));
    end

    host.write_register(16'h0001, 32'h0000_0014, status);
    check(status == 0 && control == 5'h14, $sformatf("control write, status %0d control %h", status, control));
    host.read_register(16'h0001, data, status);
    check(status == 0 && data == 32'h14, $sformatf("control read %08h", data));

    // a unit in reset answers status 1
    in_reset_window = 1;
    host.write_register(16'h0020, 32'h1234_5678, status);
    check(status == 1, $sformatf("write in reset, status %0d", status));
    in_reset_window = 0;

    // stalls on the chip side
    host.txe_stall_percent = 60;
    host.rxf_gap_percent = 60;
    for (int i = 0; i < 10; i++) begin
      host.read_register(16'h0020 + i, data, status);
      check(status == 0, "read under stalls");
    end
    host.txe_stall_percent = 0;
    host.rxf_gap_percent = 0;

    // commands of count 0
    begin
      logic [31:0] none [$];
      host.write_registers(16'h0020, none, status);
      check(status == 0, $sformatf("write of count 0, status %0d", status));
      host.read_registers(16'h0000, 0, none, status);
      check(status == 0 && none.size() == 0, $sformatf("read of count 0, status %0d", status));
    end

    // unknown ops, each answered {0xf, tag, 0} after its address word
    for (int i = 0; i < 6; i++) begin
      logic [3:0] ops [6] = '{4'h0, 4'h4, 4'h7, 4'h8, 4'hc, 4'hf};
      logic [15:0] response [$];
      int ok;
      host.raw_command(ops[i], 2, '{16'h0020}, 1, response, ok);
      check(ok == 0 && response.size() == 1 && response[0][15:12] == 4'hf && response[0][7:0] == 0,
            $sformatf("op %h answered %p", ops[i], response));
    end
    host.read_register(16'h0020, data, status);
    check(status == 0 && data == expected[16'h0020], "read after the unknown ops");

    host.read_trace(0, 4, trace);
    $display("trace read returned %0d words", trace.size());

    #100000;
    $display("bridge host: %0d commands, %0d words sent, %0d received, %0d strobes checked, %0d protocol errors",
             host.commands, host.words_sent, host.words_received, host.strobes_checked, host.protocol_errors);
    check(host.protocol_errors == 0, "bridge host protocol errors");
    if (errors != 0) $fatal(1, "bridge host: FAIL");
    $display("bridge host: PASS");
    $finish;
  end

  initial begin
    #100000000;
    $fatal(1, "bridge host: FAIL, time-out");
  end

endmodule
