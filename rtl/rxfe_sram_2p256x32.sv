// FFT bank memory, 256 x 32 two port

module rxfe_sram_2p256x32 (
  input  logic        clk,
  input  logic        test_enable,
  // The assertions also read rst_n, in their disable conditions
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        a_req,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_req,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic        bist_en,
  input  logic        bist_a_req,
  input  logic [7:0]  bist_a_addr,
  input  logic        bist_b_req,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_wdata
);

  logic        bist_en_macro;
  logic        bist_en_last;
  logic        guard;
  logic        macro_a_men;
  logic        macro_b_men;
  logic        macro_a_bist_men;
  logic        macro_b_bist_men;
  logic [31:0] macro_a_dout;
  logic        read_issued;
  logic        rdata_gclk;

  // Delay BIST_EN by a cycle so that the cycle before its change is known
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_macro <= 1'b0;
      bist_en_last  <= 1'b0;
    end else begin
      bist_en_macro <= bist_en;
      bist_en_last  <= bist_en_macro;
    end
  end

  // Block every enable in the cycle on either side of a BIST_EN change
  assign guard            = (bist_en ^ bist_en_macro) | (bist_en_macro ^ bist_en_last);
  assign macro_a_men      = a_req & ~guard;
  assign macro_b_men      = b_req & ~guard;
  assign macro_a_bist_men = bist_a_req & ~guard;
  assign macro_b_bist_men = bist_b_req & ~guard;

  // Port A reads and port B writes, in function and in BIST
  // verilator lint_off PINCONNECTEMPTY
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_macro),
    .A_BIST_MEN  (macro_a_bist_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_a_req),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_macro),
    .B_BIST_MEN  (macro_b_bist_men),
    .B_BIST_WEN  (bist_b_req),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_wdata),
    .B_BIST_BM   ({32{1'b1}})
  );
  // verilator lint_on PINCONNECTEMPTY

  // Register the read data at the macro in the cycle after a read only, since the macro output
  // holds its word until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= macro_a_men | macro_a_bist_men;
    end
  end

  rxfe_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    a_rdata <= macro_a_dout;
  end

  men_quiet_around_bist_en: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en_macro != bist_en_last) |->
      !(macro_a_men || macro_b_men || macro_a_bist_men || macro_b_bist_men) &&
      $past(!(macro_a_men || macro_b_men || macro_a_bist_men || macro_b_bist_men)));

  function_access_outside_bist: assert property (@(posedge clk) disable iff (!rst_n)
    (a_req || b_req) |-> !bist_en_macro);

  bist_access_inside_bist: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_a_req || bist_b_req) |-> bist_en_macro);

  no_row_collision: assert property (@(posedge clk) disable iff (!rst_n)
    (macro_a_men && macro_b_men) |-> a_addr != b_addr);

  no_bist_row_collision: assert property (@(posedge clk) disable iff (!rst_n)
    (macro_a_bist_men && macro_b_bist_men) |-> bist_a_addr != bist_b_addr);

endmodule
