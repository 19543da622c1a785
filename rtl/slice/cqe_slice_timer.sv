module cqe_slice_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tick,
  input  logic       enable,
  input  logic       write_enable,
  input  logic [7:0] write_queue,
  input  logic       write_set,
  input  logic [7:0] write_delay,
  output logic       request_valid,
  output logic [7:0] request_queue,
  input  logic       request_taken,
  output logic       read_single,
  output logic       read_double
);

  logic [15:0] now;
  logic [7:0]  scan_index;
  logic [16:0] entry;
  logic        entry_single;
  logic        entry_double;
  logic        read_valid;
  logic [7:0]  read_queue;
  logic        probe_valid;
  logic [7:0]  probe_queue;
  logic [16:0] probe_entry;
  logic        probe_uncorrectable;
  logic [15:0] remaining;
  logic        probe_hit;
  logic        advance;

  // deadline table, valid and microsecond time, read by the scanner one entry per advance
  cqe_mem #(.DEPTH(256), .WIDTH(17), .ECC(1)) deadlines (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_queue),
    .write_data    ({write_set, now + 16'(write_delay)}),
    .read_enable   (advance),
    .read_address  (scan_index),
    .read_data     (entry),
    .read_single   (entry_single),
    .read_double   (entry_double),
    .single_count  (),
    .double_count  (),
    .count_clear   (1'b0)
  );

  // A read that meets a write to the same entry returns an undefined word from the block RAM,
  // so that read is dropped and the entry is looked at again on the next pass.
  assign read_single = read_valid && entry_single;
  assign read_double = read_valid && entry_double;

  // deadlines lie at most 255 us ahead, so anything outside that window has passed
  assign remaining = probe_entry[15:0] - now;
  // an entry with a double error is taken as passed, and the timer operation writes it again
  assign probe_hit = probe_valid && (probe_uncorrectable
                                     || probe_entry[16] && (remaining == '0 || remaining[15:8] != '0));

  assign advance = enable && (!request_valid || request_taken);

  // read, decoded probe and request move together on each advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      scan_index <= '0;
      read_valid <= 1'b0;
      read_queue <= '0;
      probe_valid <= 1'b0;
      probe_queue <= '0;
      probe_entry <= '0;
      probe_uncorrectable <= 1'b0;
      request_valid <= 1'b0;
      request_queue <= '0;
    end else begin
      if (tick)
        now <= now + 1'b1;

      if (request_taken)
        request_valid <= 1'b0;

      if (advance) begin
        read_valid <= !(write_enable && write_queue == scan_index);
        read_queue <= scan_index;
        scan_index <= scan_index + 1'b1;
        probe_valid <= read_valid;
        probe_queue <= read_queue;
        probe_entry <= entry;
        probe_uncorrectable <= read_double;
        if (probe_hit) begin
          request_valid <= 1'b1;
          request_queue <= probe_queue;
        end
      end
    end
  end

endmodule
