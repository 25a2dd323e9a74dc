// Room in the FFT engine's queue

// The delay line, filter, derotator and FFT engine, wired as the top module wires them. The other
// units are left out, and their outputs into these four are free inputs, which can only add
// behaviour: the command handler's restart, BIST block and filter settings, the estimator's
// est_done and step, the read data of the delay line's and the banks' macros, and the equalizer's
// side of the engine's interface. The data paths reach no check, so the proof's script drops them.
module queue_room #(
  parameter int IQ_TAPS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  restart,
  input  logic                  smp_valid,
  input  logic                  smp_start,
  input  logic [15:0]           smp_i,
  input  logic [15:0]           smp_q,
  input  logic                  bist_block,
  input  logic [31:0]           delay_ram_rdata,
  input  logic                  est_done,
  input  logic [23:0]           cfo_step,
  input  logic [17:0]           seed_re,
  input  logic [17:0]           seed_im,
  input  logic [1:0]            lms_mode,
  input  logic [3:0]            train_shift,
  input  logic [3:0]            track_shift,
  input  logic [11:0]           train_len,
  input  logic [31:0]           bank0_rdata,
  input  logic [31:0]           bank1_rdata,
  input  logic                  set_take,
  input  logic                  release_valid,
  input  logic [2:0]            release_set,
  input  logic                  transform_req,
  input  logic [2:0]            transform_set,
  input  logic                  transform_inverse,
  input  logic                  access_req,
  input  logic                  access_write,
  input  logic [2:0]            access_set,
  input  logic [5:0]            access_point,
  input  logic [31:0]           access_wdata
);

  // Functional mode: scan shift loads the flops through chains that the RTL does not have yet
  localparam logic SCAN_ENABLE = 1'b0;

  // Delay line
  logic        dp_valid;
  logic        dp_first;
  logic [15:0] dp_i;
  logic [15:0] dp_q;
  logic [15:0] dp_index;
  logic        dp_end;
  logic [2:0]  dp_end_code;

  // Image-rejection filter
  logic        filter_valid;
  logic        filter_first;
  logic [15:0] filter_i;
  logic [15:0] filter_q;
  logic [15:0] filter_index;
  logic        filter_end;
  logic [2:0]  filter_end_code;

  // Derotator
  logic        rotated_valid;
  logic        rotated_first;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;
  logic [15:0] rotated_index;
  logic        rotated_end;
  logic [2:0]  rotated_end_code;

  // FFT engine
  logic        fft_gclk;
  logic        fft_clock_enable;
  logic        fft_hold;
  logic        marker_hold;
  logic        set_valid;

  rxfe_delay u_delay (
    .clk         (clk),
    .test_enable (SCAN_ENABLE),
    .rst_n       (rst_n),
    .restart     (restart),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .bist_block  (bist_block),
    .hold        (fft_hold),
    .marker_hold (marker_hold),
    .ram_req     (),
    .ram_we      (),
    .ram_addr    (),
    .ram_wdata   (),
    .ram_rdata   (delay_ram_rdata),
    .est_start   (),
    .est_valid   (),
    .est_index   (),
    .est_i       (),
    .est_q       (),
    .lag16_valid (),
    .lag16_i     (),
    .lag16_q     (),
    .lag64_valid (),
    .lag64_i     (),
    .lag64_q     (),
    .est_done    (est_done),
    .dp_valid    (dp_valid),
    .dp_first    (dp_first),
    .dp_i        (dp_i),
    .dp_q        (dp_q),
    .dp_index    (dp_index),
    .dp_end      (dp_end),
    .dp_end_code (dp_end_code),
    .bist_report (),
    .aborts_lost (),
    .packet_open (),
    .busy        ()
  );

  rxfe_iq_filter #(
    .IQ_TAPS (IQ_TAPS)
  ) u_iq_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .test_enable  (SCAN_ENABLE),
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
    .coef_re      (),
    .coef_im      (),
    .busy         ()
  );

  rxfe_derotator u_derotator (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .test_enable  (SCAN_ENABLE),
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
    .busy         ()
  );

  rxfe_clock_gate u_gate_fft (
    .clk         (clk),
    .enable      (fft_clock_enable),
    .test_enable (SCAN_ENABLE),
    .gclk        (fft_gclk)
  );

  rxfe_fft u_fft (
    .clk               (clk),
    .gclk              (fft_gclk),
    .test_enable       (SCAN_ENABLE),
    .rst_n             (rst_n),
    .restart           (restart),
    .clock_enable      (fft_clock_enable),
    .busy              (),
    .in_valid          (rotated_valid),
    .in_first          (rotated_first),
    .in_i              (rotated_i),
    .in_q              (rotated_q),
    .in_index          (rotated_index),
    .in_end            (rotated_end),
    .in_end_code       (rotated_end_code),
    .hold              (fft_hold),
    .marker_hold       (marker_hold),
    .bank0_a_req       (),
    .bank0_a_addr      (),
    .bank0_a_rdata     (bank0_rdata),
    .bank0_b_req       (),
    .bank0_b_addr      (),
    .bank0_b_wdata     (),
    .bank1_a_req       (),
    .bank1_a_addr      (),
    .bank1_a_rdata     (bank1_rdata),
    .bank1_b_req       (),
    .bank1_b_addr      (),
    .bank1_b_wdata     (),
    .packet_start      (),
    .set_valid         (set_valid),
    .set_id            (),
    .set_tag           (),
    .set_end           (),
    .set_started       (),
    .set_take          (set_take),
    .release_valid     (release_valid),
    .release_set       (release_set),
    .transform_req     (transform_req),
    .transform_set     (transform_set),
    .transform_inverse (transform_inverse),
    .transform_done    (),
    .access_req        (access_req),
    .access_write      (access_write),
    .access_set        (access_set),
    .access_point      (access_point),
    .access_wdata      (access_wdata),
    .access_rvalid     (),
    .access_rdata      ()
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      in_reset: assume (!rst_n);
    end
  end

  // The equalizer takes the queue's head only while there is one (FFT engine chapter, section
  // Interface to the equalizer). check-spaced-writes proves it on the equalizer with free inputs.
  always_comb begin
    take_head: assume (!set_take || set_valid);
  end

  // The equalizer never writes to the banks in consecutive cycles (same section), proved by
  // check-spaced-writes as well
  logic wrote = 1'b0;

  always_ff @(posedge clk) begin
    wrote <= access_req && access_write;
  end

  always_comb begin
    if (wrote) begin
      spaced_writes: assume (!(access_req && access_write));
    end
  end

  // Items between the data path's decision and the queue
  //
  // A read or marker decided in phase-2 cycle r is in one of these stages in cycle r + a, and each
  // stage holds one item at most (interface chapter, section Tone timing: it reaches the engine in
  // r + 31). Index 0 is the oldest.
  localparam int STAGES = 13;

  logic [STAGES-1:0] stage_read;
  logic [STAGES-1:0] stage_marker;

  // Engine input, a = 31
  assign stage_read[0]   = rotated_valid;
  assign stage_marker[0] = rotated_end;

  // Derotator gain stage, a = 30 to 28
  assign stage_read[1]   = u_derotator.gain_done && !u_derotator.gain_tag.last;
  assign stage_marker[1] = u_derotator.gain_done && u_derotator.gain_tag.last;
  assign stage_read[2]   = u_derotator.gain_y && !u_derotator.gain_tag.last;
  assign stage_marker[2] = u_derotator.gain_y && u_derotator.gain_tag.last;
  assign stage_read[3]   = u_derotator.gain_x && !u_derotator.stage_tag[2].last;
  assign stage_marker[3] = u_derotator.gain_x && u_derotator.stage_tag[2].last;

  // Derotator iterations, a = 27 to 12
  for (genvar s = 0; s < 3; s++) begin : g_rotation
    assign stage_read[6-s]   = u_derotator.stage_busy[s] && !u_derotator.stage_tag[s].last;
    assign stage_marker[6-s] = u_derotator.stage_busy[s] && u_derotator.stage_tag[s].last;
  end

  // Filter output, a = 11
  assign stage_read[7]   = filter_valid;
  assign stage_marker[7] = filter_end;

  // Filter sum at phase 4, a = 10, and the issue phases, a = 9 to 4
  assign stage_read[8]   = u_iq_filter.sum_on && u_iq_filter.sum_phase == 3'd4 && u_iq_filter.sum_filter;
  assign stage_marker[8] = u_iq_filter.sum_on && u_iq_filter.sum_phase == 3'd4 && u_iq_filter.result_end;
  assign stage_read[9]   = u_iq_filter.issue_on && u_iq_filter.issue_filter;
  assign stage_marker[9] = u_iq_filter.issue_on && !u_iq_filter.issue_filter;

  // Delay line output, read in flight and request, a = 3 to 1
  assign stage_read[10]   = dp_valid;
  assign stage_marker[10] = dp_end;
  assign stage_read[11]   = u_delay.flight_kind == 2'd3;
  assign stage_marker[11] = u_delay.end_flight;
  assign stage_read[12]   = u_delay.request_kind == 2'd3;
  assign stage_marker[12] = u_delay.end_request;

  // Entries still to be pushed
  //
  // Every marker on its way pushes one entry, and so does the read that completes the open window:
  // the window tracker takes the reads ahead of the first marker in turn, and the one at position
  // 63 completes it. A first sample among them would close the window, but one comes only after a
  // marker or with no window open. The queue and these entries never pass 16, because a marker is
  // decided with at most 10 entries queued and five items ahead of it, and a completing read with
  // at most 11 and no marker or completing read ahead (FFT engine chapter, section Room for end
  // markers).
  logic [3:0] reads_ahead;
  logic [3:0] markers_due;
  logic       window_due;
  logic [5:0] entries_due;

  always_comb begin
    logic open;
    open        = 1'b1;
    reads_ahead = 4'd0;
    markers_due = {3'd0, u_fft.end_pending};
    for (int k = 0; k < STAGES; k++) begin
      open        = open && !stage_marker[k];
      reads_ahead = reads_ahead + {3'd0, open && stage_read[k]};
      markers_due = markers_due + {3'd0, stage_marker[k]};
    end
  end

  assign window_due  = u_fft.in_window && {2'd0, 6'd63 - u_fft.position} < {4'd0, reads_ahead};
  assign entries_due = {1'b0, u_fft.queue_count} + {2'd0, markers_due}
                     + {5'd0, u_fft.iw_valid && u_fft.iw_push} + {5'd0, window_due};

  // No push onto a full queue
  always_comb begin
    if (rst_n) begin
      queue_space: assert (!((u_fft.push_set || u_fft.push_end) && u_fft.queue_count == 5'd16));
    end
  end

  // Invariants proved with it
  always_comb begin
    if (rst_n) begin
      room: assert (entries_due <= 6'd16);
      // The equalizer takes only entries that the engine has passed, and the engine transforms
      // only queued windows
      transform_behind_write: assert (u_fft.transform_pointer - u_fft.read_pointer <= u_fft.queue_count);
      queue_transform_queued: assert (!u_fft.active || u_fft.active_from_request
                                      || (u_fft.transform_waiting && !u_fft.transform_end));
    end
  end

endmodule
