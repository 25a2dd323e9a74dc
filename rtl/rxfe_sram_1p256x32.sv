// Channel store and reorder memory, 256 x 32 single port

module rxfe_sram_1p256x32 (
  input  logic        clk,
  input  logic        test_enable,
  // The assertions also read rst_n, in their disable conditions
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        bist_en_macro;
  logic        bist_en_last;
  logic        guard;
  logic        macro_men;
  logic        macro_bist_men;
  logic [31:0] macro_dout;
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

  // Block both enables in the cycle on either side of a BIST_EN change
  assign guard          = (bist_en ^ bist_en_macro) | (bist_en_macro ^ bist_en_last);
  assign macro_men      = req & ~guard;
  assign macro_bist_men = bist_req & ~guard;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_macro),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_req & bist_we),
    .A_BIST_REN  (bist_req & ~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Register the read data at the macro in the cycle after a read only, since the macro output
  // holds its word until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (macro_men & ~we) | (macro_bist_men & ~bist_we);
    end
  end

  rxfe_clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata <= macro_dout;
  end

  men_quiet_around_bist_en: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en_macro != bist_en_last) |-> !macro_men && !macro_bist_men && $past(!macro_men && !macro_bist_men));

  function_access_outside_bist: assert property (@(posedge clk) disable iff (!rst_n)
    req |-> !bist_en_macro);

  bist_access_inside_bist: assert property (@(posedge clk) disable iff (!rst_n)
    bist_req |-> bist_en_macro);

endmodule
