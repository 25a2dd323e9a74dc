// Legacy estimates back to back

// No reset or restart after the first cycle, and an LTF2 entry always at the queue head, so the
// equalizer starts a legacy estimate whenever it is idle and reaches FIT in about 310 cycles. The
// trace uses it to reach a fault in FILL or FIT quickly; the proof does not read this file.
module spaced_writes_estimate (
  input logic       started,
  input logic       rst_n,
  input logic       restart,
  input logic       set_valid,
  input logic       set_end,
  input logic [2:0] set_tag
);

  always_comb begin
    if (started) begin
      running: assume (rst_n && !restart);
    end
    ltf2_head: assume (set_valid && !set_end && set_tag == 3'd1);
  end

endmodule

bind spaced_writes spaced_writes_estimate u_spaced_writes_estimate (
  .started   (started),
  .rst_n     (rst_n),
  .restart   (restart),
  .set_valid (set_valid),
  .set_end   (set_end),
  .set_tag   (set_tag)
);
