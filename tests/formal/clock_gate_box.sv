// Clock gate whose output may pulse in any cycle

module rxfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  (* anyseq *) logic pulse;

  assign gclk = pulse;

endmodule
