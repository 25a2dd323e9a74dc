// Clock gate as its cell behaves

// The latch takes the enable while clk is low, so the gated clock rises with clk only in the cycles
// whose enable is 1. The proof's script turns each gated register into one on clk with that enable.
module rxfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gclk = clk & open;

endmodule
