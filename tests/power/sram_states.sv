// SRAM clock-pin state counter

module rxfe_sram_states #(
  parameter string CELL = "",
  parameter string PORT = ""
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  longint unsigned state_edges [8];
  longint unsigned unknown_edges;

  initial begin
    for (int state = 0; state < 8; state++) state_edges[state] = 0;
    unknown_edges = 0;
  end

  // Count the pins as the edge samples them, state {MEN, WEN, REN}. An edge with an unknown
  // pin is counted apart, so that it is never taken for an idle one.
  always @(posedge clk) begin
    if ($isunknown({men, wen, ren})) unknown_edges++;
    else state_edges[{men, wen, ren}]++;
  end

  // Print the counts at the end of the run
  final begin
    $display("STATECOUNT %m %s %s %0d %0d %0d %0d %0d %0d %0d %0d %0d", CELL, PORT,
             state_edges[0], state_edges[1], state_edges[2], state_edges[3],
             state_edges[4], state_edges[5], state_edges[6], state_edges[7], unknown_edges);
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist rxfe_sram_states #(.CELL("RM_IHPSG13_1P_512x32_c2_bm_bist"), .PORT("A"))
  u_states_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist rxfe_sram_states #(.CELL("RM_IHPSG13_1P_512x32_c2_bm_bist"), .PORT("A_BIST"))
  u_states_a_bist (.clk(A_BIST_CLK), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));

bind RM_IHPSG13_1P_256x32_c2_bm_bist rxfe_sram_states #(.CELL("RM_IHPSG13_1P_256x32_c2_bm_bist"), .PORT("A"))
  u_states_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist rxfe_sram_states #(.CELL("RM_IHPSG13_1P_256x32_c2_bm_bist"), .PORT("A_BIST"))
  u_states_a_bist (.clk(A_BIST_CLK), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist rxfe_sram_states #(.CELL("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("A"))
  u_states_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist rxfe_sram_states #(.CELL("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("A_BIST"))
  u_states_a_bist (.clk(A_BIST_CLK), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist rxfe_sram_states #(.CELL("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("B"))
  u_states_b (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist rxfe_sram_states #(.CELL("RM_IHPSG13_2P_256x32_c2_bm_bist"), .PORT("B_BIST"))
  u_states_b_bist (.clk(B_BIST_CLK), .men(B_BIST_MEN), .wen(B_BIST_WEN), .ren(B_BIST_REN));
