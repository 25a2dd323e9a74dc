// One packet through the delay line

// A start sample, then a sample in every slot, with the estimates ready, no hold and no restart.
// The packet reaches its 330th sample and is read, so that every strobe of the proof comes in one
// trace of about 2000 cycles. Only the sample and read data are free, so the search has no choice
// to make. The proof does not read this file.
module delay_busy_reach (
  input logic        clk,
  input logic [15:0] smp_i,
  input logic [15:0] smp_q,
  input logic [31:0] ram_rdata
);

  logic started = 1'b0;
  logic opened = 1'b0;
  logic [2:0] slot = 3'd0;

  // Count the slot from the first cycle after reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started) begin
      slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
    end
    if (started && slot == 3'd0) begin
      opened <= 1'b1;
    end
  end

  logic est_start;
  logic est_valid;
  logic lag16_valid;
  logic lag64_valid;
  logic dp_valid;

  rxfe_delay u_delay (
    .clk         (clk),
    .test_enable (1'b0),
    .rst_n       (started),
    .restart     (1'b0),
    .smp_valid   (started && slot == 3'd0),
    .smp_start   (started && slot == 3'd0 && !opened),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .bist_block  (1'b0),
    .hold        (1'b0),
    .marker_hold (1'b0),
    .ram_req     (),
    .ram_we      (),
    .ram_addr    (),
    .ram_wdata   (),
    .ram_rdata   (ram_rdata),
    .est_start   (est_start),
    .est_valid   (est_valid),
    .est_index   (),
    .est_i       (),
    .est_q       (),
    .lag16_valid (lag16_valid),
    .lag16_i     (),
    .lag16_q     (),
    .lag64_valid (lag64_valid),
    .lag64_i     (),
    .lag64_q     (),
    .est_done    (1'b1),
    .dp_valid    (dp_valid),
    .dp_first    (),
    .dp_i        (),
    .dp_q        (),
    .dp_index    (),
    .dp_end      (),
    .dp_end_code (),
    .bist_report (),
    .aborts_lost (),
    .packet_open (),
    .busy        ()
  );

  // Record each strobe once seen
  logic [4:0] seen = 5'd0;

  always_ff @(posedge clk) begin
    seen <= seen | {est_start, est_valid, lag16_valid, lag64_valid, dp_valid};
  end

  // Fails in the cycle after the last of the five first comes, which is what the search looks for
  always_comb begin
    strobes_seen: assert (seen != 5'b11111);
  end

endmodule
