// Enable registers behind a clock buffer chain

module enable_mux (clk, rst_n, ready, valid, pend, q);
  input clk;
  input rst_n;
  input ready;
  input valid;
  input [2:0] pend;
  output [2:0] q;
  wire clk_1, clk_2, clk_3, clk_4, clk_leaf;
  wire clk_leaf_n, ready_in, keep, load;
  wire [2:0] next_n, next;

  sg13g2_buf_16 clk_root (.A(clk), .X(clk_1));
  sg13g2_buf_16 clk_branch (.A(clk_1), .X(clk_2));
  sg13g2_buf_2 clk_pad (.A(clk_2), .X(clk_3));
  sg13g2_buf_2 clk_tap (.A(clk_3), .X(clk_4));
  sg13g2_inv_4 clk_leaf_0 (.A(clk_4), .Y(clk_leaf_n));
  sg13g2_inv_4 clk_leaf_1 (.A(clk_leaf_n), .Y(clk_leaf));

  sg13g2_buf_1 ready_buf (.A(ready), .X(ready_in));
  sg13g2_nor2b_2 keep_gate (.A(ready_in), .B_N(valid), .Y(keep));
  sg13g2_inv_2 load_gate (.A(keep), .Y(load));

  sg13g2_a22oi_1 mux_0 (.A1(load), .A2(pend[0]), .B1(q[0]), .B2(keep), .Y(next_n[0]));
  sg13g2_a22oi_1 mux_1 (.A1(load), .A2(pend[1]), .B1(q[1]), .B2(keep), .Y(next_n[1]));
  sg13g2_a22oi_1 mux_2 (.A1(load), .A2(pend[2]), .B1(q[2]), .B2(keep), .Y(next_n[2]));
  sg13g2_inv_1 next_0 (.A(next_n[0]), .Y(next[0]));
  sg13g2_inv_1 next_1 (.A(next_n[1]), .Y(next[1]));
  sg13g2_inv_1 next_2 (.A(next_n[2]), .Y(next[2]));

  sg13g2_dfrbpq_1 reg_0 (.CLK(clk_leaf), .D(next[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 reg_1 (.CLK(clk_leaf), .D(next[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 reg_2 (.CLK(clk_leaf), .D(next[2]), .RESET_B(rst_n), .Q(q[2]));
endmodule
