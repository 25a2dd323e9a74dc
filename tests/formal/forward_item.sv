// Equalizer item count through FORWARD

module forward_item (
  input logic       clock,
  input logic       rst_n,
  input logic [3:0] phase,
  input logic [8:0] item
);

  localparam logic [3:0] FORWARD = 4'd6;

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      in_reset: assume (!rst_n);
    end
  end

  // FIT hands over with item at its count of 128, and FORWARD counts nothing
  always_comb begin
    if (rst_n) begin
      held: assert (phase != FORWARD || item == 9'd128);
    end
  end

endmodule

bind rxfe_equalizer forward_item u_forward_item (
  .clock (gclk),
  .rst_n (rst_n),
  .phase (phase),
  .item  (item)
);
