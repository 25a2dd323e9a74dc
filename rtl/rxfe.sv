// rxfe receive front end

module rxfe #(
  parameter int IQ_TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  output logic        tone_valid,
  input  logic        tone_ready,
  output logic [15:0] tone_i,
  output logic [15:0] tone_q,
  output logic [5:0]  tone_index,
  output logic        tone_last,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data,
  output logic        sts_last,
  input  logic        scan_en,
  // The chains are stitched after placement, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [4:0]  bist_fail
);

  // Reset and soft restart
  logic                  rst_sync_n;
  logic                  restart;

  // Delay line
  logic                  delay_ram_req;
  logic                  delay_ram_we;
  logic [8:0]            delay_ram_addr;
  logic [31:0]           delay_ram_wdata;
  logic [31:0]           delay_ram_rdata;
  logic                  est_start;
  logic                  est_valid;
  logic [9:0]            est_index;
  logic [15:0]           est_i;
  logic [15:0]           est_q;
  logic                  lag16_valid;
  logic [15:0]           lag16_i;
  logic [15:0]           lag16_q;
  logic                  lag64_valid;
  logic [15:0]           lag64_i;
  logic [15:0]           lag64_q;
  logic                  dp_valid;
  logic                  dp_first;
  logic [15:0]           dp_i;
  logic [15:0]           dp_q;
  logic [15:0]           dp_index;
  logic                  dp_end;
  logic [2:0]            dp_end_code;
  logic                  bist_busy_report;
  logic [1:0]            aborts_lost;
  logic                  packet_open;
  logic                  delay_busy;

  // Preamble estimator
  logic                  estimator_gclk;
  logic                  estimator_clock_enable;
  logic                  est_done;
  logic [23:0]           cfo_step;
  logic [17:0]           seed_re;
  logic [17:0]           seed_im;
  logic                  preamble_busy;

  // Image-rejection filter
  logic                  filter_valid;
  logic                  filter_first;
  logic [15:0]           filter_i;
  logic [15:0]           filter_q;
  logic [15:0]           filter_index;
  logic                  filter_end;
  logic [2:0]            filter_end_code;
  logic [IQ_TAPS*18-1:0] coef_re;
  logic [IQ_TAPS*18-1:0] coef_im;
  logic                  filter_busy;

  // Derotator
  logic                  rotated_valid;
  logic                  rotated_first;
  logic [15:0]           rotated_i;
  logic [15:0]           rotated_q;
  logic [15:0]           rotated_index;
  logic                  rotated_end;
  logic [2:0]            rotated_end_code;
  logic                  derotator_busy;

  // FFT engine and its banks
  logic                  fft_gclk;
  logic                  fft_clock_enable;
  logic                  fft_busy;
  logic                  fft_hold;
  logic                  marker_hold;
  logic                  bank0_a_req;
  logic [7:0]            bank0_a_addr;
  logic [31:0]           bank0_rdata;
  logic                  bank0_b_req;
  logic [7:0]            bank0_b_addr;
  logic [31:0]           bank0_b_wdata;
  logic                  bank1_a_req;
  logic [7:0]            bank1_a_addr;
  logic [31:0]           bank1_rdata;
  logic                  bank1_b_req;
  logic [7:0]            bank1_b_addr;
  logic [31:0]           bank1_b_wdata;

  // FFT and equalizer
  logic                  packet_start;
  logic                  set_valid;
  logic [2:0]            set_id;
  logic [2:0]            set_tag;
  logic                  set_end;
  logic                  set_started;
  logic                  set_take;
  logic                  release_valid;
  logic [2:0]            release_set;
  logic                  transform_req;
  logic [2:0]            transform_set;
  logic                  transform_inverse;
  logic                  transform_done;
  logic                  access_req;
  logic                  access_write;
  logic [2:0]            access_set;
  logic [5:0]            access_point;
  logic [31:0]           access_wdata;
  logic                  access_rvalid;
  logic [31:0]           access_rdata;

  // Equalizer and channel store
  logic                  equalizer_gclk;
  logic                  equalizer_clock_enable;
  logic                  equalizer_busy;
  logic                  chan_ram_req;
  logic                  chan_ram_we;
  logic [7:0]            chan_ram_addr;
  logic [31:0]           chan_ram_wdata;
  logic [31:0]           chan_ram_rdata;
  logic                  estimates_valid;
  logic [2:0]            exponent;

  // Equalizer and reorder
  logic                  symbol_begin;
  logic                  tone_write;
  logic [5:0]            tone_write_index;
  logic [31:0]           tone_write_data;
  logic                  symbol_end;
  logic                  symbol_wide;
  logic                  packet_end;
  logic [2:0]            packet_code;
  logic                  packet_ht;
  logic                  slot_available;
  logic                  marker_free;

  // Reorder buffer
  logic                  reorder_ram_req;
  logic                  reorder_ram_we;
  logic [7:0]            reorder_ram_addr;
  logic [31:0]           reorder_ram_wdata;
  logic [31:0]           reorder_ram_rdata;
  logic                  report_valid;
  logic [2:0]            report_code;
  logic                  report_ht;
  logic [15:0]           report_symbols;
  logic                  reorder_busy;

  // Command handler
  logic                  snapshot;
  logic [1:0]            format;
  logic [1:0]            lms_mode;
  logic [3:0]            train_shift;
  logic [3:0]            track_shift;
  logic [11:0]           train_len;
  logic                  rb_req;
  logic [7:0]            rb_addr;
  logic                  rb_valid;
  logic [31:0]           rb_rdata;
  logic                  readback_busy;

  // Memory BIST
  logic                  idle;
  logic                  bist_running;
  logic                  bist_block;
  logic                  bist_report;
  logic                  bist_invalidate;
  logic                  bist_en;
  logic                  bist_we;
  logic [8:0]            bist_addr;
  logic [31:0]           bist_wdata;
  logic                  delay_bist_req;
  logic                  bank0_bist_read;
  logic                  bank0_bist_write;
  logic                  bank1_bist_read;
  logic                  bank1_bist_write;
  logic                  chan_bist_req;
  logic                  reorder_bist_req;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

  rxfe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  rxfe_cmd #(
    .IQ_TAPS (IQ_TAPS)
  ) u_cmd (
    .clk              (clk),
    .test_enable      (scan_en),
    .rst_n            (rst_sync_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .sts_valid        (sts_valid),
    .sts_ready        (sts_ready),
    .sts_data         (sts_data),
    .sts_last         (sts_last),
    .restart          (restart),
    .snapshot         (snapshot),
    .format           (format),
    .lms_mode         (lms_mode),
    .train_shift      (train_shift),
    .track_shift      (track_shift),
    .train_len        (train_len),
    .packet_open      (packet_open),
    .bist_running     (bist_running),
    .estimates_valid  (estimates_valid),
    .cfo_step         (cfo_step),
    .seed_re          (seed_re),
    .seed_im          (seed_im),
    .exponent         (exponent),
    .coef_re          (coef_re),
    .coef_im          (coef_im),
    .rb_req           (rb_req),
    .rb_addr          (rb_addr),
    .rb_valid         (rb_valid),
    .rb_rdata         (rb_rdata),
    .readback_busy    (readback_busy),
    .report_valid     (report_valid),
    .report_code      (report_code),
    .report_ht        (report_ht),
    .report_symbols   (report_symbols),
    .bist_busy_report (bist_busy_report),
    .aborts_lost      (aborts_lost),
    .bist_report      (bist_report),
    .bist_fail        (bist_fail)
  );

  // Take the snapshot when the data path reads sample d = 0
  assign snapshot = dp_valid & dp_first;

  rxfe_delay u_delay (
    .clk         (clk),
    .test_enable (scan_en),
    .rst_n       (rst_sync_n),
    .restart     (restart),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .bist_block  (bist_block),
    .hold        (fft_hold),
    .marker_hold (marker_hold),
    .ram_req     (delay_ram_req),
    .ram_we      (delay_ram_we),
    .ram_addr    (delay_ram_addr),
    .ram_wdata   (delay_ram_wdata),
    .ram_rdata   (delay_ram_rdata),
    .est_start   (est_start),
    .est_valid   (est_valid),
    .est_index   (est_index),
    .est_i       (est_i),
    .est_q       (est_q),
    .lag16_valid (lag16_valid),
    .lag16_i     (lag16_i),
    .lag16_q     (lag16_q),
    .lag64_valid (lag64_valid),
    .lag64_i     (lag64_i),
    .lag64_q     (lag64_q),
    .est_done    (est_done),
    .dp_valid    (dp_valid),
    .dp_first    (dp_first),
    .dp_i        (dp_i),
    .dp_q        (dp_q),
    .dp_index    (dp_index),
    .dp_end      (dp_end),
    .dp_end_code (dp_end_code),
    .bist_report (bist_busy_report),
    .aborts_lost (aborts_lost),
    .packet_open (packet_open),
    .busy        (delay_busy)
  );

  rxfe_sram_1p512x32 u_delay_ram (
    .clk        (clk),
    .test_enable (scan_en),
    .rst_n      (rst_sync_n),
    .req        (delay_ram_req),
    .we         (delay_ram_we),
    .addr       (delay_ram_addr),
    .wdata      (delay_ram_wdata),
    .rdata      (delay_ram_rdata),
    .bist_en    (bist_en),
    .bist_req   (delay_bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  rxfe_clock_gate u_gate_estimator (
    .clk         (clk),
    .enable      (estimator_clock_enable),
    .test_enable (scan_en),
    .gclk        (estimator_gclk)
  );

  rxfe_preamble u_preamble (
    .clk          (clk),
    .gclk         (estimator_gclk),
    .rst_n        (rst_sync_n),
    .restart      (restart),
    .clock_enable (estimator_clock_enable),
    .est_start    (est_start),
    .est_valid    (est_valid),
    .est_index    (est_index),
    .est_i        (est_i),
    .est_q        (est_q),
    .lag16_valid  (lag16_valid),
    .lag16_i      (lag16_i),
    .lag16_q      (lag16_q),
    .lag64_valid  (lag64_valid),
    .lag64_i      (lag64_i),
    .lag64_q      (lag64_q),
    .est_done     (est_done),
    .cfo_step     (cfo_step),
    .seed_re      (seed_re),
    .seed_im      (seed_im),
    .busy         (preamble_busy)
  );

  rxfe_iq_filter #(
    .IQ_TAPS (IQ_TAPS)
  ) u_iq_filter (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .restart      (restart),
    .test_enable  (scan_en),
    .in_valid     (dp_valid),
    .in_first     (dp_first),
    .in_i         (dp_i),
    .in_q         (dp_q),
    .in_index     (dp_index),
    .in_end       (dp_end),
    .in_end_code  (dp_end_code),
    .seed_re      (seed_re),
    .seed_im      (seed_im),
    .lms_mode     (lms_mode),
    .train_shift  (train_shift),
    .track_shift  (track_shift),
    .train_len    (train_len),
    .out_valid    (filter_valid),
    .out_first    (filter_first),
    .out_i        (filter_i),
    .out_q        (filter_q),
    .out_index    (filter_index),
    .out_end      (filter_end),
    .out_end_code (filter_end_code),
    .coef_re      (coef_re),
    .coef_im      (coef_im),
    .busy         (filter_busy)
  );

  rxfe_derotator u_derotator (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .restart      (restart),
    .test_enable  (scan_en),
    .in_valid     (filter_valid),
    .in_first     (filter_first),
    .in_i         (filter_i),
    .in_q         (filter_q),
    .in_index     (filter_index),
    .in_end       (filter_end),
    .in_end_code  (filter_end_code),
    .cfo_step     (cfo_step),
    .out_valid    (rotated_valid),
    .out_first    (rotated_first),
    .out_i        (rotated_i),
    .out_q        (rotated_q),
    .out_index    (rotated_index),
    .out_end      (rotated_end),
    .out_end_code (rotated_end_code),
    .busy         (derotator_busy)
  );

  rxfe_clock_gate u_gate_fft (
    .clk         (clk),
    .enable      (fft_clock_enable),
    .test_enable (scan_en),
    .gclk        (fft_gclk)
  );

  rxfe_fft u_fft (
    .clk               (clk),
    .gclk              (fft_gclk),
    .test_enable       (scan_en),
    .rst_n             (rst_sync_n),
    .restart           (restart),
    .clock_enable      (fft_clock_enable),
    .busy              (fft_busy),
    .in_valid          (rotated_valid),
    .in_first          (rotated_first),
    .in_i              (rotated_i),
    .in_q              (rotated_q),
    .in_index          (rotated_index),
    .in_end            (rotated_end),
    .in_end_code       (rotated_end_code),
    .hold              (fft_hold),
    .marker_hold       (marker_hold),
    .bank0_a_req       (bank0_a_req),
    .bank0_a_addr      (bank0_a_addr),
    .bank0_a_rdata     (bank0_rdata),
    .bank0_b_req       (bank0_b_req),
    .bank0_b_addr      (bank0_b_addr),
    .bank0_b_wdata     (bank0_b_wdata),
    .bank1_a_req       (bank1_a_req),
    .bank1_a_addr      (bank1_a_addr),
    .bank1_a_rdata     (bank1_rdata),
    .bank1_b_req       (bank1_b_req),
    .bank1_b_addr      (bank1_b_addr),
    .bank1_b_wdata     (bank1_b_wdata),
    .packet_start      (packet_start),
    .set_valid         (set_valid),
    .set_id            (set_id),
    .set_tag           (set_tag),
    .set_end           (set_end),
    .set_started       (set_started),
    .set_take          (set_take),
    .release_valid     (release_valid),
    .release_set       (release_set),
    .transform_req     (transform_req),
    .transform_set     (transform_set),
    .transform_inverse (transform_inverse),
    .transform_done    (transform_done),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_set        (access_set),
    .access_point      (access_point),
    .access_wdata      (access_wdata),
    .access_rvalid     (access_rvalid),
    .access_rdata      (access_rdata)
  );

  rxfe_sram_2p256x32 u_fft_bank0 (
    .clk          (clk),
    .test_enable  (scan_en),
    .rst_n        (rst_sync_n),
    .a_req        (bank0_a_req),
    .a_addr       (bank0_a_addr),
    .a_rdata      (bank0_rdata),
    .b_req        (bank0_b_req),
    .b_addr       (bank0_b_addr),
    .b_wdata      (bank0_b_wdata),
    .bist_en      (bist_en),
    .bist_a_req   (bank0_bist_read),
    .bist_a_addr  (bist_addr[7:0]),
    .bist_b_req   (bank0_bist_write),
    .bist_b_addr  (bist_addr[7:0]),
    .bist_b_wdata (bist_wdata)
  );

  rxfe_sram_2p256x32 u_fft_bank1 (
    .clk          (clk),
    .test_enable  (scan_en),
    .rst_n        (rst_sync_n),
    .a_req        (bank1_a_req),
    .a_addr       (bank1_a_addr),
    .a_rdata      (bank1_rdata),
    .b_req        (bank1_b_req),
    .b_addr       (bank1_b_addr),
    .b_wdata      (bank1_b_wdata),
    .bist_en      (bist_en),
    .bist_a_req   (bank1_bist_read),
    .bist_a_addr  (bist_addr[7:0]),
    .bist_b_req   (bank1_bist_write),
    .bist_b_addr  (bist_addr[7:0]),
    .bist_b_wdata (bist_wdata)
  );

  rxfe_clock_gate u_gate_equalizer (
    .clk         (clk),
    .enable      (equalizer_clock_enable),
    .test_enable (scan_en),
    .gclk        (equalizer_gclk)
  );

  rxfe_equalizer u_equalizer (
    .clk               (clk),
    .gclk              (equalizer_gclk),
    .rst_n             (rst_sync_n),
    .test_enable       (scan_en),
    .restart           (restart),
    .clock_enable      (equalizer_clock_enable),
    .busy              (equalizer_busy),
    .packet_start      (packet_start),
    .set_valid         (set_valid),
    .set_id            (set_id),
    .set_tag           (set_tag),
    .set_end           (set_end),
    .set_started       (set_started),
    .set_take          (set_take),
    .release_valid     (release_valid),
    .release_set       (release_set),
    .transform_req     (transform_req),
    .transform_set     (transform_set),
    .transform_inverse (transform_inverse),
    .transform_done    (transform_done),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_set        (access_set),
    .access_point      (access_point),
    .access_wdata      (access_wdata),
    .access_rvalid     (access_rvalid),
    .access_rdata      (access_rdata),
    .ram_req           (chan_ram_req),
    .ram_we            (chan_ram_we),
    .ram_addr          (chan_ram_addr),
    .ram_wdata         (chan_ram_wdata),
    .ram_rdata         (chan_ram_rdata),
    .rb_req            (rb_req),
    .rb_addr           (rb_addr),
    .rb_valid          (rb_valid),
    .rb_rdata          (rb_rdata),
    .format            (format),
    .bist_invalidate   (bist_invalidate),
    .estimates_valid   (estimates_valid),
    .exponent          (exponent),
    .symbol_begin      (symbol_begin),
    .tone_write        (tone_write),
    .tone_write_index  (tone_write_index),
    .tone_write_data   (tone_write_data),
    .symbol_end        (symbol_end),
    .symbol_wide       (symbol_wide),
    .packet_end        (packet_end),
    .packet_code       (packet_code),
    .packet_ht         (packet_ht),
    .slot_available    (slot_available),
    .marker_space      (marker_free)
  );

  rxfe_sram_1p256x32 u_chan_ram (
    .clk        (clk),
    .test_enable (scan_en),
    .rst_n      (rst_sync_n),
    .req        (chan_ram_req),
    .we         (chan_ram_we),
    .addr       (chan_ram_addr),
    .wdata      (chan_ram_wdata),
    .rdata      (chan_ram_rdata),
    .bist_en    (bist_en),
    .bist_req   (chan_bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata)
  );

  rxfe_reorder u_reorder (
    .clk              (clk),
    .test_enable      (scan_en),
    .rst_n            (rst_sync_n),
    .restart          (restart),
    .busy             (reorder_busy),
    .symbol_begin     (symbol_begin),
    .tone_write       (tone_write),
    .tone_write_index (tone_write_index),
    .tone_write_data  (tone_write_data),
    .symbol_end       (symbol_end),
    .symbol_wide      (symbol_wide),
    .packet_end       (packet_end),
    .packet_code      (packet_code),
    .packet_ht        (packet_ht),
    .slot_available   (slot_available),
    .marker_free      (marker_free),
    .ram_req          (reorder_ram_req),
    .ram_we           (reorder_ram_we),
    .ram_addr         (reorder_ram_addr),
    .ram_wdata        (reorder_ram_wdata),
    .ram_rdata        (reorder_ram_rdata),
    .tone_valid       (tone_valid),
    .tone_ready       (tone_ready),
    .tone_i           (tone_i),
    .tone_q           (tone_q),
    .tone_index       (tone_index),
    .tone_last        (tone_last),
    .report_valid     (report_valid),
    .report_code      (report_code),
    .report_ht        (report_ht),
    .report_symbols   (report_symbols)
  );

  rxfe_sram_1p256x32 u_reorder_ram (
    .clk        (clk),
    .test_enable (scan_en),
    .rst_n      (rst_sync_n),
    .req        (reorder_ram_req),
    .we         (reorder_ram_we),
    .addr       (reorder_ram_addr),
    .wdata      (reorder_ram_wdata),
    .rdata      (reorder_ram_rdata),
    .bist_en    (bist_en),
    .bist_req   (reorder_bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata)
  );

  // Start the BIST only with no packet open and every data-path unit idle
  assign idle = ~packet_open & ~delay_busy & ~preamble_busy & ~filter_busy & ~derotator_busy &
                ~fft_busy & ~equalizer_busy & ~reorder_busy;

  rxfe_mbist u_mbist (
    .clk              (clk),
    .test_enable      (scan_en),
    .rst_n            (rst_sync_n),
    .bist_start       (bist_start),
    .idle             (idle),
    .readback_busy    (readback_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_running     (bist_running),
    .bist_block       (bist_block),
    .bist_report      (bist_report),
    .invalidate       (bist_invalidate),
    .bist_en          (bist_en),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .delay_bist_req   (delay_bist_req),
    .bank0_bist_read  (bank0_bist_read),
    .bank0_bist_write (bank0_bist_write),
    .bank1_bist_read  (bank1_bist_read),
    .bank1_bist_write (bank1_bist_write),
    .chan_bist_req    (chan_bist_req),
    .reorder_bist_req (reorder_bist_req),
    .delay_rdata      (delay_ram_rdata),
    .bank0_rdata      (bank0_rdata),
    .bank1_rdata      (bank1_rdata),
    .chan_rdata       (chan_ram_rdata),
    .reorder_rdata    (reorder_ram_rdata)
  );

endmodule
