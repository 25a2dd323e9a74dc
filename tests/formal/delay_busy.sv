// Output strobes of the delay line inside its busy flag

// The delay line's busy has a term for each of its output strobes. Each of the five strobes below
// comes only while a term of busy other than the strobes is 1, so their terms never decide busy.
// The end marker dp_end can come alone, which the self-test of make check-delay-busy shows.

module delay_busy (
  input logic       clk,
  input logic       rst_n,
  input logic       packet_open,
  input logic [1:0] fifo_count,
  input logic       close_request,
  input logic       reading_valid,
  input logic       waiting_valid,
  input logic [9:0] aborts_before,
  input logic [9:0] aborts_after,
  input logic [1:0] request_kind,
  input logic [1:0] flight_kind,
  input logic       end_request,
  input logic       end_flight,
  input logic       write_queued,
  input logic [9:0] write_count,
  input logic       est_start,
  input logic       est_valid,
  input logic       lag16_valid,
  input logic       lag64_valid,
  input logic       dp_valid,
  input logic       dp_end
);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      in_reset: assume (!rst_n);
    end
  end

  // Terms of busy other than the output strobes
  logic held;

  assign held = packet_open | (fifo_count != 2'd0) | close_request | reading_valid | waiting_valid
              | (aborts_before != 10'd0) | (aborts_after != 10'd0) | (request_kind != 2'd0)
              | (flight_kind != 2'd0) | end_request | end_flight;

  // Each strobe comes with another term
  always_comb begin
    est_start_held:   assert (!est_start || held);
    est_valid_held:   assert (!est_valid || held);
    lag16_valid_held: assert (!lag16_valid || held);
    lag64_valid_held: assert (!lag64_valid || held);
    dp_valid_held:    assert (!dp_valid || held);
  end

  // A queued packet has 330 samples or more, which the induction needs
  always_comb begin
    queued_counted: assert (!write_queued || write_count >= 10'd330);
  end

endmodule

bind rxfe_delay delay_busy u_delay_busy (
  .clk            (clk),
  .rst_n          (rst_n),
  .packet_open    (packet_open),
  .fifo_count     (fifo_count),
  .close_request  (close_request),
  .reading_valid  (reading.valid),
  .waiting_valid  (waiting.valid),
  .aborts_before  (aborts_before),
  .aborts_after   (aborts_after),
  .request_kind   (request_kind),
  .flight_kind    (flight_kind),
  .end_request    (end_request),
  .end_flight     (end_flight),
  .write_queued   (write_queued),
  .write_count    (write_count),
  .est_start      (est_start),
  .est_valid      (est_valid),
  .lag16_valid    (lag16_valid),
  .lag64_valid    (lag64_valid),
  .dp_valid       (dp_valid),
  .dp_end         (dp_end)
);
