`timescale 1ps/1ps
module tb_wrap;

  int failures = 0;

  // secded, every single and a spread of double errors
  logic [63:0] data;
  logic [7:0]  check;
  logic [63:0] flipped_data;
  logic [7:0]  flipped_check;
  logic [63:0] corrected;
  logic        single_error;
  logic        double_error;

  cqe_secded_encode #(.DATA_W(64)) encode (.data(data), .check(check));
  cqe_secded_decode #(.DATA_W(64)) decode (
    .data(flipped_data), .check(flipped_check), .corrected(corrected),
    .single_error(single_error), .double_error(double_error));

  task automatic check_code(input int first, input int second);
    logic [71:0] word;
    #1;
    word = {check, data};
    if (first >= 0) word[first] = ~word[first];
    if (second >= 0) word[second] = ~word[second];
    {flipped_check, flipped_data} = word;
    #1;
    if (first < 0 && (single_error || double_error || corrected != data)) begin
      $display("FAIL clean word flagged"); failures++;
    end
    if (first >= 0 && second < 0 && (!single_error || double_error || corrected != data)) begin
      $display("FAIL single error at %0d not corrected", first); failures++;
    end
    if (first >= 0 && second >= 0 && (!double_error || single_error)) begin
      $display("FAIL double error at %0d %0d not detected", first, second); failures++;
    end
  endtask

  // fifo across two clocks
  logic write_clk = 0;
  logic read_clk = 0;
  logic rst_n = 0;
  always #3100 write_clk = ~write_clk;
  always #4900 read_clk = ~read_clk;

  logic        write_valid;
  logic        write_ready;
  logic [39:0] write_word;
  logic        read_valid;
  logic        read_ready;
  logic [39:0] read_word;
  int          written = 0;
  int          read_back = 0;

  cqe_async_fifo #(.WIDTH(40), .DEPTH_LOG2(4)) fifo (
    .write_clk(write_clk), .write_rst_n(rst_n), .write_valid(write_valid),
    .write_ready(write_ready), .write_data(write_word), .write_count(),
    .read_clk(read_clk), .read_rst_n(rst_n), .read_valid(read_valid),
    .read_ready(read_ready), .read_data(read_word), .read_count(),
    .single_count(), .double_count());

  assign write_word = 40'(written) * 40'd2654435761;

  always_ff @(posedge write_clk) begin
    write_valid <= rst_n && written < 2000 && ($urandom % 4 != 0);
    if (write_valid && write_ready) written <= written + 1;
  end

  always_ff @(posedge read_clk) begin
    read_ready <= ($urandom % 3 != 0);
    if (read_valid && read_ready) begin
      if (read_word != 40'(read_back) * 40'd2654435761) begin
        $display("FAIL fifo word %0d", read_back); failures++;
      end
      read_back <= read_back + 1;
    end
  end

  // the same traffic through a flop fifo with the registered empty flag
  logic        flop_write_valid;
  logic        flop_write_ready;
  logic [39:0] flop_write_word;
  logic        flop_read_valid;
  logic        flop_read_ready;
  logic [39:0] flop_read_word;
  logic [4:0]  flop_read_count;
  int          flop_written = 0;
  int          flop_read_back = 0;

  cqe_async_fifo #(.WIDTH(40), .DEPTH_LOG2(4), .ECC(0), .MEMORY("flops"), .EMPTY_REGISTER(1)) flop_fifo (
    .write_clk(write_clk), .write_rst_n(rst_n), .write_valid(flop_write_valid),
    .write_ready(flop_write_ready), .write_data(flop_write_word), .write_count(),
    .read_clk(read_clk), .read_rst_n(rst_n), .read_valid(flop_read_valid),
    .read_ready(flop_read_ready), .read_data(flop_read_word), .read_count(flop_read_count),
    .single_count(), .double_count());

  assign flop_write_word = 40'(flop_written) * 40'd2654435761;

  always_ff @(posedge write_clk) begin
    // slower than the reader in the first half, so the fifo runs empty often
    flop_write_valid <= rst_n && flop_written < 2000
                        && (flop_written < 1000 ? $urandom % 4 == 0 : $urandom % 4 != 0);
    if (flop_write_valid && flop_write_ready) flop_written <= flop_written + 1;
  end

  // the count never shows a word that has not been written, nor fewer than the flag
  always_ff @(posedge read_clk) begin
    flop_read_ready <= ($urandom % 3 != 0);
    if (rst_n && (int'(flop_read_count) > flop_written - flop_read_back
                  || (flop_read_valid && flop_read_count == 5'd0))) begin
      $display("FAIL flop fifo count %0d with %0d written and %0d read", flop_read_count,
               flop_written, flop_read_back); failures++;
    end
    if (flop_read_valid && flop_read_ready) begin
      if (flop_read_word != 40'(flop_read_back) * 40'd2654435761) begin
        $display("FAIL flop fifo word %0d", flop_read_back); failures++;
      end
      flop_read_back <= flop_read_back + 1;
    end
  end

  // a Gray count received in one cycle and split over a register, which must
  // give the same count one cycle later
  logic [9:0] count_target = '0;
  logic [9:0] count_gray;
  logic [9:0] count_direct;
  logic [9:0] count_split;
  logic [9:0] count_direct_late;
  int         count_checked = 0;

  always_ff @(posedge write_clk)
    if (rst_n && $urandom % 3 != 0) count_target <= count_target + 10'(1 + $urandom % 3);

  cqe_count_send #(.WIDTH(10)) count_send (
    .clk(write_clk), .rst_n(rst_n), .target(count_target), .gray(count_gray));
  cqe_count_receive #(.WIDTH(10)) count_receive_direct (
    .clk(read_clk), .rst_n(rst_n), .gray(count_gray), .count(count_direct));
  cqe_count_receive #(.WIDTH(10), .SPLIT(1)) count_receive_split (
    .clk(read_clk), .rst_n(rst_n), .gray(count_gray), .count(count_split));

  always_ff @(posedge read_clk) begin
    count_direct_late <= count_direct;
    if (rst_n) begin
      count_checked <= count_checked + 1;
      if (count_split != count_direct_late) begin
        $display("FAIL split count %0d against %0d", count_split, count_direct_late); failures++;
      end
    end
  end

  // memory read during write returns the old word
  logic        mem_we = 0;
  logic        mem_re = 0;
  logic [63:0] mem_wd;
  logic [63:0] mem_rd;

  cqe_mem #(.DEPTH(16), .WIDTH(64)) memory (
    .clk(write_clk), .rst_n(rst_n), .write_enable(mem_we), .write_address(4'd3),
    .write_data(mem_wd), .read_enable(mem_re), .read_address(4'd3), .read_data(mem_rd),
    .read_single(), .read_double(), .single_count(), .double_count(), .count_clear(1'b0));

  initial begin
    check_code(-1, -1);
    for (int trial = 0; trial < 200; trial++) begin
      data = {$urandom, $urandom};
      check_code(-1, -1);
      check_code(trial % 72, -1);
      check_code(trial % 72, (trial * 7 + 1) % 72 == trial % 72 ? (trial + 1) % 72 : (trial * 7 + 1) % 72);
    end

    #20000 rst_n = 1;
    @(negedge write_clk) begin mem_we = 1; mem_wd = 64'h1111; end
    @(negedge write_clk) begin mem_we = 1; mem_re = 1; mem_wd = 64'h2222; end
    @(negedge write_clk) begin mem_we = 0; mem_re = 0; end
    if (mem_rd != 64'h1111) begin
      $display("FAIL read during write gave %h", mem_rd); failures++;
    end
    @(negedge write_clk) mem_re = 1;
    @(negedge write_clk) mem_re = 0;
    if (mem_rd != 64'h2222) begin
      $display("FAIL read after write gave %h", mem_rd); failures++;
    end

    wait ((read_back == 2000 && flop_read_back == 2000) || $time > 100_000_000);
    if (read_back != 2000) begin
      $display("FAIL fifo delivered %0d of 2000", read_back); failures++;
    end
    if (flop_read_back != 2000) begin
      $display("FAIL flop fifo delivered %0d of 2000", flop_read_back); failures++;
    end
    if (count_split != count_direct_late || count_checked < 1000 || count_target == '0) begin
      $display("FAIL split count checked in %0d cycles", count_checked); failures++;
    end
    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule
