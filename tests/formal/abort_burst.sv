// Burst of aborted packets

// A start sample in every cycle and an equalizer that takes nothing: the delay line aborts a packet
// in every slot and owes the engine an abort marker for each. A delay line that sends them whatever
// the queue holds pushes a 17th entry in about 150 cycles. The trace uses it to find that push
// quickly; the proof does not read this file.
module abort_burst (
  input logic started,
  input logic rst_n,
  input logic restart,
  input logic bist_block,
  input logic smp_valid,
  input logic smp_start,
  input logic set_take,
  input logic release_valid,
  input logic transform_req,
  input logic access_req
);

  always_comb begin
    if (started) begin
      running: assume (rst_n && !restart && !bist_block);
    end
    starts: assume (smp_valid && smp_start);
    equalizer_idle: assume (!set_take && !release_valid && !transform_req && !access_req);
  end

endmodule

bind queue_room abort_burst u_abort_burst (
  .started       (started),
  .rst_n         (rst_n),
  .restart       (restart),
  .bist_block    (bist_block),
  .smp_valid     (smp_valid),
  .smp_start     (smp_start),
  .set_take      (set_take),
  .release_valid (release_valid),
  .transform_req (transform_req),
  .access_req    (access_req)
);
