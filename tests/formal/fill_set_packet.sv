// One packet into an idle engine

// Samples in every cycle after reset, no end, no restart and an equalizer that does nothing. A
// window starts 29 cycles after the first sample, so a change that its samples read reaches the
// ports within 40 cycles. The trace uses it to find that difference quickly; the proof does not
// read this file.
module fill_set_packet (
  input logic started,
  input logic gclk_enable,
  input logic test_enable,
  input logic rst_n,
  input logic restart,
  input logic in_valid,
  input logic in_end,
  input logic set_take,
  input logic release_valid,
  input logic transform_req,
  input logic access_req
);

  always_comb begin
    if (started) begin
      running: assume (rst_n && !restart && in_valid && !in_end);
    end
    functional: assume (gclk_enable && !test_enable);
    equalizer_idle: assume (!set_take && !release_valid && !transform_req && !access_req);
  end

endmodule

bind fill_set fill_set_packet u_fill_set_packet (
  .started       (started),
  .gclk_enable   (gclk_enable),
  .test_enable   (test_enable),
  .rst_n         (rst_n),
  .restart       (restart),
  .in_valid      (in_valid),
  .in_end        (in_end),
  .set_take      (set_take),
  .release_valid (release_valid),
  .transform_req (transform_req),
  .access_req    (access_req)
);
