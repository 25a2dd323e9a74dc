// rxfe top-level testbench

`timescale 1ns / 1ps

module rxfe_tb;

  // limits from the specification
  localparam int STALL_LIMIT = 1920;
  localparam real SYMBOL_CYCLES_MAX = 480.0;
  localparam int SYMBOL_TONES_MIN = 56;
  localparam real IMAGE_REJECTION_MIN_DB = 40.0;
  localparam int RESET_LOW_CYCLES = 4;

  // the data path's abort counts stop at this limit, and the marker hold starts at this many
  // FFT engine queue entries
  localparam int ABORT_LIMIT = 1023;
  localparam int MARKER_HOLD_ENTRIES = 11;

  // packet fields: a packet ends without estimates below 330 samples, and the window of symbol m
  // ends at packet sample 395 + 80m
  localparam int ESTIMATE_SAMPLES = 330;
  localparam int SYMBOL_WINDOW_END = 396;
  localparam int SYMBOL_SAMPLES = 80;
  localparam int LEGACY_TONES = 52;

  // packet whose data-path samples, from sample 160 on, exactly fill the 512-word delay line
  localparam int DELAY_FILL_SAMPLES = 160 + 512;

  // input-buffer overflow: four samples in consecutive cycles from this packet sample, well inside
  // symbol 8's window so that the packet keeps 8 symbols whichever of them is lost
  localparam int BURST_SAMPLE = 1000;
  localparam int BURST_LENGTH = 4;

  // back-to-back pairs: a first packet of five symbols, which its estimate releases together, so a
  // stall on the last tone of symbol 0 keeps the four reorder slots taken and the equalizer holding
  // symbol 4; the stall grows by one cycle a pair, up to the allowance
  localparam int PAIR_COUNT = 12;
  localparam int PAIR_FIRST_SAMPLES = 716;
  localparam int PAIR_SECOND_SAMPLES = 476;
  localparam int PAIR_STALL_TONE = 51;
  localparam int PAIR_STALL_CYCLES = STALL_LIMIT - PAIR_COUNT + 1;

  // Pairs with four 1-sample packets between: the first packet runs 62 samples past its fifth
  // window, so the equalizer is free before the third abort marker comes and no fifth marker gets
  // in. The fourth abort marker waits for room with the second packet's LTF1 and LTF2 behind it.
  // Only a stall of 2,011 cycles or more on the first packet's last tone, past the allowance, moves
  // the second estimate.
  localparam int WAIT_FIRST_SAMPLES = 778;
  localparam int WAIT_ABORTED = 4;
  localparam int WAIT_STALL_TONE = 5 * LEGACY_TONES - 1;
  localparam int WAIT_STALL_CYCLES = 2011;

  // a WRITE of CONTROL.format moved across a packet's snapshot, three cycles either side; the
  // packet has six symbol windows, so as HT-mixed it holds back symbols 3 and 4 and sends a 56-tone
  // symbol 5
  localparam int FORMAT_SWEEP_SIDE = 3;
  localparam int FORMAT_SWEEP_SAMPLES = SYMBOL_WINDOW_END + 5 * SYMBOL_SAMPLES;

  // a packet that ends with its fourth window, then five 1-sample packets: their markers reach the
  // equalizer while it still works on that packet's symbols
  localparam int MARKER_BURST_SAMPLES = 636;
  localparam int MARKER_BURST_ABORTED = 5;

  // run queue-overflow-01: twelve one-sample packets behind such a packet pushed a 17th entry onto
  // the FFT engine's queue before the marker hold
  localparam int QUEUE_OVERFLOW_ABORTED = 12;

  // The longest run of one-sample packets behind the largest stall: such a packet's first tone is
  // held while 4 markers wait in the reorder unit, 16 in the engine's queue and 1023 in the abort
  // count, and LIMIT_LOST more packets are lost at the limit
  localparam int LIMIT_LOST = 120;
  localparam int LIMIT_ABORTED = 3 + 16 + ABORT_LIMIT + LIMIT_LOST;

  // Behind them, a packet waits behind the held markers and a second one is aborted at its sample
  // 329. The first ends 13 samples past the estimates' 330, so that the delay line keeps room for
  // the 329 samples of the second from the first's data-path sample 0.
  localparam int LIMIT_WAIT_SAMPLES = ESTIMATE_SAMPLES + 13;

  // aborted packets whose reports wait with a READ's response behind a blocked status stream
  localparam int RESTART_REPORTS = 4;

  // The longest run of pops 4 cycles apart: a legacy packet that runs 62 samples past its fifth
  // window, so the equalizer is idle when its end marker comes, and one-sample packets one a slot
  // behind it, whose markers are decided in every slot and never held. At the first pop p0 the
  // reorder unit holds 4 markers, the FFT engine's queue 11, and 5 more are on their way.
  localparam int ENGINE_QUEUE = 16;
  localparam int BACKLOG_SAMPLES = WAIT_FIRST_SAMPLES;
  localparam int BACKLOG_ABORTED = 19;
  localparam int BACKLOG_QUEUED = 11;
  localparam int BACKLOG_FLIGHT = 5;
  localparam int BACKLOG_STRETCH = 64;
  localparam int BACKLOG_RUN = 42;

  // A one-sample packet presented in s is taken in s + 2, counted at the next start's take 6
  // cycles later and decided 3 cycles after that, so the 19th of them, presented 123 cycles
  // before p0, is decided in p0 - 4
  localparam int BACKLOG_START_LEAD = 123;

  // STATUS polled at the limit of the interface chapter's rule and one cycle short of it, with the
  // first header POLL_LEAD cycles before p0; one short, report POLL_LOST_REPORT of the burst is lost.
  // Plusargs poll_gap, poll_lead and poll_lost override them.
  localparam int POLL_GAP = 44;
  localparam int POLL_LEAD = 103;
  localparam int POLL_LOST_REPORT = 42;

  // the READ headers of that lost case, relative to p0, as the interface chapter gives them
  localparam int POLL_LOST_HEADERS [6] = '{-103, -51, 1, 54, 106, 158};

  // design review row M2: a legacy packet of 1120 samples and twelve one-sample packets
  localparam int M2_SAMPLES = 1120;
  localparam int M2_ABORTED = 12;

  // cycles from the packet's start sample, presented in a phase-0 cycle, to its end marker's pop
  localparam int M2_FIRST_POP = 8180;

  // A header-only response to a header transferred in t is written in t + 5, so a second header,
  // transferred in t + 1, starts its response step in t + 8. A packet's last tone transferred in
  // t + 4 has its end marker popped in t + 6, and the packet report is queued from t + 8.
  localparam int TURN_OFFSET = 4;

  // a packet of four symbols, cut by the allowance in symbol 0, so that three are dropped
  localparam int DROP_SAMPLES = SYMBOL_WINDOW_END + 3 * SYMBOL_SAMPLES;

  // A packet report whose end or abort marker is popped in p arrives in p + 1 and, on an idle status
  // stream with sts_ready high, is granted from p + 3, written in p + 3 and first seen in p + 5
  localparam int REPORT_HEADER_LAG = 5;

  // a legacy packet cut after two symbols, where a check needs a complete packet and not a long
  // one, and a packet of six symbols cut by the allowance in symbol 1
  localparam int SHORT_SAMPLES = SYMBOL_WINDOW_END + SYMBOL_SAMPLES;
  localparam int STALL_CUT_SAMPLES = SYMBOL_WINDOW_END + 5 * SYMBOL_SAMPLES;

  // readback during packets: the HT-mixed packet's legacy estimate is stored at about 815 samples
  // and its HT estimate starts writing at about 940; a cut legacy packet and a whole HT-mixed
  // packet are read until their last estimate is stored
  localparam int READBACK_CAPTURE_SAMPLES = 860;
  localparam int READBACK_LEGACY_SAMPLES = 880;
  localparam int READBACK_HT_SAMPLES = 1280;

  // samples of a legacy packet after which the data path, the first transform, the smoothing's
  // inverse transform and the reciprocal division run in the RTL
  localparam int DATA_PATH_SAMPLES = 400;
  localparam int TRANSFORM_SAMPLES = 450;
  localparam int SMOOTHING_SAMPLES = 600;
  localparam int RECIPROCAL_SAMPLES = 760;

  // image-rejection window of case irr (one legacy packet, L-SIG and 55 data symbols): symbols
  // 50 to 55, whose FFT windows start at d >= 4172, 4,000 samples after the L-LTF ends at d = 160
  localparam int IRR_FIRST_SYMBOL = 50;
  localparam int IRR_LAST_SYMBOL = 55;

  // injected imbalance of requirement 7, 1.5 dB and 6 degrees, as the received signal
  // mu x + nu conj(x) with mu = (1 + g exp(-j phi)) / 2 and nu = (1 - g exp(j phi)) / 2
  localparam real IRR_MU_RE = 1.0909957439400393;
  localparam real IRR_MU_IM = -0.06211615571208736;
  localparam real IRR_NU_RE = -0.09099574394003918;
  localparam real IRR_NU_IM = -0.06211615571208736;
  localparam real COEFFICIENT_ONE = 131072.0;
  localparam real TWO_PI = 6.283185307179586;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5258_4645;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] LMS_RESET = 32'h0100_0F60;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_LMS = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_PACKETS = 16'h0008;
  localparam logic [15:0] REG_COEF = 16'h0010;

  // command opcodes and status kinds
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_STORE = 8'h03;
  localparam logic [7:0] OP_RESTART = 8'h04;
  localparam logic [7:0] KIND_REPORT = 8'h90;
  localparam logic [7:0] KIND_BIST = 8'h91;
  localparam logic [7:0] KIND_ERROR = 8'hFF;

  // response codes
  localparam logic [7:0] CODE_OK = 8'd0;
  localparam logic [7:0] CODE_BAD_OPCODE = 8'd1;
  localparam logic [7:0] CODE_BAD_ADDRESS = 8'd2;
  localparam logic [7:0] CODE_BAD_COUNT = 8'd3;
  localparam logic [7:0] CODE_BIST_BUSY = 8'd4;
  localparam logic [7:0] CODE_INVALID = 8'd5;

  // packet report codes
  localparam logic [7:0] REPORT_COMPLETE = 8'd0;
  localparam logic [7:0] REPORT_OVERFLOW = 8'd1;
  localparam logic [7:0] REPORT_STALL = 8'd2;
  localparam logic [7:0] REPORT_ABORTED = 8'd3;
  localparam logic [7:0] REPORT_BIST_BUSY = 8'd4;

  // case storage
  localparam int SLOTS = 2;
  localparam int SAMPLE_DEPTH = 65536;
  localparam int TONE_DEPTH = 65536;
  localparam int REPORT_DEPTH = 512;
  localparam int CONFIG_DEPTH = 64;
  localparam int REGISTER_DEPTH = 64;
  localparam int PACKET_DEPTH = 128;
  localparam int COEFFICIENT_DEPTH = 12 * PACKET_DEPTH;
  localparam int EXPECT_DEPTH = 2048;

  // handshake modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALL = 3;

  // pins
  logic clk;
  logic rst_n;
  logic smp_valid;
  logic smp_start;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic tone_valid;
  logic tone_ready;
  logic [15:0] tone_i;
  logic [15:0] tone_q;
  logic [5:0] tone_index;
  logic tone_last;
  logic cmd_valid;
  logic cmd_ready;
  logic [31:0] cmd_data;
  logic sts_valid;
  logic sts_ready;
  logic [31:0] sts_data;
  logic sts_last;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic bist_start;
  logic bist_done;
  logic [4:0] bist_fail;

  rxfe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_valid  (smp_valid),
    .smp_start  (smp_start),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .tone_valid (tone_valid),
    .tone_ready (tone_ready),
    .tone_i     (tone_i),
    .tone_q     (tone_q),
    .tone_index (tone_index),
    .tone_last  (tone_last),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data),
    .sts_last   (sts_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int watchdog_cycles;

  // bench state
  int cycle;
  event sampled;
  bit failed;
  int fail_cycle;
  int fail_lines;
  bit reset_acted;
  bit reset_clears_data;
  int edges_since_release;
  int resets_applied;

  // case vectors
  logic [63:0] sample_mem [SLOTS*SAMPLE_DEPTH];
  logic [47:0] tone_mem [SLOTS*TONE_DEPTH];
  logic [47:0] report_mem [SLOTS*REPORT_DEPTH];
  logic [31:0] store_mem [SLOTS*256];
  logic [47:0] config_mem [SLOTS*CONFIG_DEPTH];
  logic [47:0] register_mem [SLOTS*REGISTER_DEPTH];
  logic [63:0] coefficient_mem [SLOTS*COEFFICIENT_DEPTH];
  string case_name [SLOTS];
  int case_sample_count [SLOTS];
  int case_tone_count [SLOTS];
  int case_report_count [SLOTS];
  int case_config_count [SLOTS];
  int case_register_count [SLOTS];
  int case_coefficient_count [SLOTS];
  int case_packet_count [SLOTS];
  logic [31:0] case_control [SLOTS];
  logic [31:0] case_lms [SLOTS];
  bit case_estimates [SLOTS];
  int packet_sample_first [SLOTS*PACKET_DEPTH];
  int packet_sample_count [SLOTS*PACKET_DEPTH];
  int packet_tone_first [SLOTS*PACKET_DEPTH];
  int packet_tone_count [SLOTS*PACKET_DEPTH];
  int packet_symbols [SLOTS*PACKET_DEPTH];
  logic [31:0] packet_report_header [SLOTS*PACKET_DEPTH];
  logic [31:0] packet_report_data [SLOTS*PACKET_DEPTH];

  // the kind of each packet sent (-1 unknown, 0 legacy, 1 HT-mixed) and its data symbols
  logic [47:0] format_mem [PACKET_DEPTH+1];
  int packet_sent_kind [SLOTS*PACKET_DEPTH];
  int packet_sent_symbols [SLOTS*PACKET_DEPTH];
  int kinds_checked;

  // expected packets, in the order of their tones and reports
  int expect_count;
  int tone_pointer;
  int report_pointer;
  string expect_label [EXPECT_DEPTH];
  int expect_slot [EXPECT_DEPTH];
  int expect_packet [EXPECT_DEPTH];
  int expect_tone_first [EXPECT_DEPTH];
  int expect_tone_count [EXPECT_DEPTH];
  int expect_tones_got [EXPECT_DEPTH];
  int expect_symbols_got [EXPECT_DEPTH];
  int expect_stall_cycles [EXPECT_DEPTH];
  bit expect_stall_passed [EXPECT_DEPTH];
  bit expect_ht [EXPECT_DEPTH];
  bit expect_report [EXPECT_DEPTH];
  bit expect_may_refuse [EXPECT_DEPTH];
  bit expect_refused [EXPECT_DEPTH];
  logic [31:0] expect_report_header [EXPECT_DEPTH];
  logic [31:0] expect_report_data [EXPECT_DEPTH];
  int expect_symbol_first_cycle [EXPECT_DEPTH];
  int expect_symbol_tones [EXPECT_DEPTH];
  int expect_previous_data_cycle [EXPECT_DEPTH];
  int expect_sent_kind [EXPECT_DEPTH];
  int expect_sent_symbols [EXPECT_DEPTH];
  int expect_report_seen [EXPECT_DEPTH];

  // tone port tracking
  bit tone_symbol_open;
  int tone_symbol_width;
  int tone_next_index;
  bit tone_waiting;
  logic [38:0] tone_held;
  int tones_received;
  int symbols_ended;
  int status_words_taken;
  int command_words_taken;
  int edge_tones;

  // throughput and image-rejection accounting
  real interval_sum;
  int interval_count;
  int data_symbol_count;
  int data_symbol_min_tones;
  int irr_slot;
  real irr_signal_power;
  real irr_image_power;
  int irr_symbols;
  real irr_lowest_db;
  int irr_packets_measured;

  // status stream tracking
  bit status_waiting;
  logic [32:0] status_held;
  bit status_in_packet;
  int status_words_left;
  int status_header_cycle;
  logic [31:0] status_packet [$];
  logic [31:0] response_words [$];
  int response_lengths [$];
  logic [31:0] response_data [$];
  int bist_busy_expected;
  int bist_reports_expected;
  bit count_reports_only;
  int bist_busy_seen;
  int bist_reports_seen;
  int reports_complete;
  int reports_other;

  // command stream
  logic [31:0] command_queue [$];
  bit command_header [$];
  bit command_taken;
  int command_gap_percent;
  int command_words_sent;
  int command_cycle;

  // sample stream
  logic [63:0] sample_queue [$];
  bit sample_count_restart;
  int sample_since_last;
  int samples_sent;

  // handshake controls
  int tone_mode;
  int tone_ready_percent;
  int stall_expect;
  int stall_at_tone;
  int stall_length;
  bit stall_armed;
  bit stall_active;
  int stall_counted;
  int status_mode;
  int status_ready_percent;
  bit restart_window;
  int restart_low_run;
  int restart_low_max;

  // random streams
  logic [31:0] random_tone;
  logic [31:0] random_status;
  logic [31:0] random_command;
  logic [31:0] random_scenario;

  // register shadows
  logic [31:0] control_shadow;
  logic [31:0] lms_shadow;
  int iq_taps;
  logic [31:0] read_words [$];

  // readback during packets: the store as it stands before, between and after a packet's estimates
  logic [31:0] store_stage [3][256];
  int readback_address [$];
  logic [31:0] readback_word [$];
  int readback_responses;
  int readback_fill [3];
  int readback_recip [3];

  // port cycles numbered from the third edge with rst_n high after a reset (cycle 0)
  int zero_edge;
  int port_cycle;

  // cycles of each expected packet's join, its first estimate and a request that met an input write
  int expect_join_cycle [EXPECT_DEPTH];
  int expect_estimate_cycle [EXPECT_DEPTH];
  int expect_request_cycle [EXPECT_DEPTH];
  int expect_marker_pop [EXPECT_DEPTH];
  int expect_start_take [EXPECT_DEPTH];
  int expect_snapshot [EXPECT_DEPTH];
  bit expect_format_free [EXPECT_DEPTH];
  bit expect_values [EXPECT_DEPTH];
  int expect_cut_symbols [EXPECT_DEPTH];
  int pr_tone_transfer_last;
  int seen_tone_transfer_last;
  int seen_tone_last;
  int pr_requests;
  int pr_requests_met;
  int pr_delayed_windows;
  int pr_marker_room_cycle;
  int pr_paced_markers;
  int pr_queue_peak;
  int pr_held_slots;
  int pr_abort_peak;

  // aborted packets lost at the abort counts' limit: the cycles from which each is counted, the
  // counts so far, the count that each PACKETS word carries, and how many cycles after the last
  // loss's count cycle each STATUS and PACKETS word is written
  int lost_abort_at [$];
  int pr_aborts_lost;
  int pr_aborts_lost_reported;
  int pr_last_loss_count;
  int pr_packets_counts [$];
  int pr_status_offsets [$];
  int pr_packets_offsets [$];

  // tone timing predictor, stepped once a cycle from what the bench sees and drives at the ports
  localparam int PR_PACKETS = 64;
  localparam int PR_TAKES = 8192;
  localparam int PR_QUEUE = 32;
  localparam int PR_SLOTS = 8;
  localparam int PR_SETS = 8;
  localparam int PR_NEVER = 32'h3FFF_FFFF;
  localparam int BIST_ACTIVE_CYCLES = 7174;
  localparam int PR_IDLE = 0;
  localparam int PR_RAW = 1;
  localparam int PR_FILL = 2;
  localparam int PR_INVERSE = 3;
  localparam int PR_COPY = 4;
  localparam int PR_FIT = 5;
  localparam int PR_FORWARD = 6;
  localparam int PR_RECIP = 7;
  localparam int PR_EQUALIZE = 8;

  bit pr_on;
  bit pr_lost;
  int pr_symbols_exact;
  int pr_symbols_bounded;
  int pr_readback_words;
  int pr_restarts;
  int pr_bists;
  int smp_tag;
  bit pr_offer_valid;
  bit pr_offer_start;
  int pr_offer_tag;

  // commands and restarts
  int pr_command_left;
  int pr_restart_first;
  int pr_restart_last;
  int rb_pending_address [$];

  // command handler: buffered words, the command in hand and its response
  localparam int HD_WAIT = 0;
  localparam int HD_DECODE = 1;
  localparam int HD_DATA = 2;
  localparam int HD_RESPOND = 3;
  logic [31:0] hq_word [$];
  int hq_ready [$];
  bit hq_header [$];
  int hd_state;
  int hd_wait_from;
  int hd_take;
  logic [7:0] hd_opcode;
  int hd_count;
  int hd_address;
  int hd_index;
  int hd_previous_take;
  int hd_respond_from;
  int hd_words;
  int hd_written;
  bit hd_store_data;
  int hd_store_write [$];
  int pr_header_takes [$];
  int pr_control_take;

  // status register, grants and the report queue
  localparam int SW_RESPONSE = 0;
  localparam int SW_RESPONSE_DATA = 1;
  localparam int SW_REPORT = 2;
  localparam int SW_REPORT_DATA = 3;
  localparam int RQ_BIST = 0;
  localparam int RQ_PACKET = 1;
  localparam int RQ_BUSY = 2;
  bit sr_full;
  int sr_written;
  int sr_kind;
  int sr_report;
  logic [7:0] sr_opcode;
  int gr_owner;
  int gr_from;
  int gr_free_from;
  int gr_next;
  bit gr_report_turn;
  int gr_report_words;
  int rq_kind [$];
  int rq_from [$];
  int rq_packet_arrive [$];
  int rq_busy_arrive [$];
  int pr_reports_lost;
  int pr_status_lost;
  int pr_packet_reports;
  int pr_lost_base;
  int pr_status_counts [$];
  bit model_keeps_reports;
  int pr_status_words;
  int pr_turns;
  int pr_report_turns;
  int pr_ack_seen;
  int pr_restart_transfer;
  bit st_first_seen;
  logic [31:0] st_word;

  // controller polling STATUS during packet traffic, and the reports that the rules lose meanwhile
  bit poll_on;
  int poll_gap;
  int poll_next;
  int poll_planned;
  int poll_outstanding;
  int poll_reads;
  int poll_nonzero;
  int poll_count_sum;
  int poll_last_count;
  int response_last_cycle;
  bit losses_allowed;
  int loss_expect_offset;
  int lost_report_cycle [$];
  int lost_report_expect [$];
  int burst_first;
  int poll_limit_gap;
  int poll_lead;
  int poll_lost_report;
  int poll_headers [$];
  int marker_push [$];

  // CONTROL as the block holds it, the snapshots of packets and the stored estimates' valid flag
  logic [31:0] pr_control;
  logic [31:0] pr_control_next;
  int pr_control_at;
  int snap_packet [$];
  int snap_at [$];
  int pr_valid;
  int rs_from;
  int rs_until;

  // BIST
  bit pr_bist_previous;
  bit pr_bist_reset_level;
  int pr_bist_until;
  int pr_bist_done_at;
  int pr_bist_clear_at;
  int pr_markers_due;
  int pr_bist_refusals;
  bit pr_bist_expect;

  // input buffer and the two sides of the open packet
  int pr_buffer_count;
  bit pr_buffer_start [2];
  int pr_buffer_tag [2];
  int pr_buffer_from [2];
  bit pr_buffer_mark [2];
  int pr_buffer_mark_code [2];
  bit pr_buffer_mark_abort [2];
  bit pr_input_open;
  int pr_input_last;
  bit pr_start_lost;
  int pr_write_packet;
  int pr_write_close_at;
  int pr_take_count;
  int pr_take_cycle [PR_TAKES];

  // packets of the front half, in a ring
  int pr_next_packet;
  int pk_tag [PR_PACKETS];
  int pk_first [PR_PACKETS];
  int pk_count [PR_PACKETS];
  bit pk_closed [PR_PACKETS];
  int pk_close [PR_PACKETS];
  int pk_code [PR_PACKETS];
  int pk_join [PR_PACKETS];
  bit pk_ht [PR_PACKETS];
  int pk_ltf1_set [PR_PACKETS];

  // data path: the waiting packet, the abort markers due ahead of it and behind it, the packet
  // being read, items in flight
  int dp_waiting;
  int dp_ahead;
  int dp_behind;
  int pr_read_packet;
  int pr_read_d;
  int pipe_arrive [$];
  int pipe_kind [$];
  int pipe_packet [$];
  int pipe_d [$];

  // FFT engine
  int eng_packet;
  int eng_last;
  int eng_window_start;
  int eng_window_set;
  int eng_window_tag;
  int eng_firsts_seen;
  int set_free_from [PR_SETS];
  bit set_busy [PR_SETS];
  int set_last_write [PR_SETS];
  int pr_reserved;
  int pr_reserved_from;
  bit pr_write_active;
  int pr_write_set;
  int pr_write_from;
  int pr_write_cycle;
  bit pr_write_push;
  int pr_write_packet_tag;
  int pr_write_window_tag;
  int pr_marker_push_at;
  int pr_marker_packet;
  int q_kind [PR_QUEUE];
  int q_packet [PR_QUEUE];
  int q_tag [PR_QUEUE];
  int q_set [PR_QUEUE];
  int q_push [PR_QUEUE];
  int q_leave [PR_QUEUE];
  int q_head;
  int q_position;
  int q_tail;
  int q_taken_total;
  int q_pushed_total;
  bit tr_busy;
  int tr_issued;
  int tr_finish;
  bit tr_request;
  bit tr_forward;
  int tr_entry;
  int tr_set;
  bit pr_kept;
  bit req_pending;
  int req_from;
  int req_set;
  bit req_forward;

  // equalizer
  int eq_phase;
  int eq_start;
  int eq_done;
  bit eq_ht;
  int eq_set;
  int eq_second_set;
  int eq_packet;
  int eq_tag;
  int eq_tones;
  int eq_slot;
  int eq_open_until;
  int pr_estimates;
  int eq_markers_out_of_engine;

  // channel store: the estimate that wrote each word last, and whether it holds the folded taps
  int store_serial [256];
  bit store_taps [256];
  int rb_state;
  int rb_address;
  int rb_count;
  int rb_word;
  int rb_request;
  int rb_issue;
  int pr_rb_serial [$];
  bit pr_rb_taps [$];
  int pr_rb_issue [$];
  int pr_rb_phase [$];
  int pr_rb_estimate [$];

  // reorder unit and tone port
  int ro_kind [PR_QUEUE];
  int ro_packet [PR_QUEUE];
  int ro_tag [PR_QUEUE];
  int ro_tones [PR_QUEUE];
  int ro_slot [PR_QUEUE];
  int ro_from [PR_QUEUE];
  int ro_head;
  int ro_tail;
  int slot_from [PR_SLOTS];
  int slot_free [PR_SLOTS];
  int marker_sent [$];
  int marker_pop [$];
  int marker_live;
  int marker_popped;
  bit marker_paced;
  int port_reads_left;
  int port_reads_from;
  int port_tones;
  int port_slot;
  int port_packet;
  int port_tag;
  int port_loaded;
  int port_read_cycles [$];
  int port_first_offer;
  int port_dropping_until;
  bit port_valid;
  bit port_valid_previous;
  int stall_count;
  bit stall_cut;
  int stall_cut_cycle;

  // symbol events, predicted and seen
  int pe_first [$];
  int pe_last [$];
  string pe_label [$];
  int ae_first [$];
  int ae_last [$];
  bit ae_open;
  int ae_open_first;
  bit status_previous_valid;
  bit status_previous_ready;

  // bench procedures, kept in a class so that the simulator compiles each one once
  class Bench;

    static function automatic logic [31:0] next_random(input logic [31:0] state);
      logic [31:0] value;
      value = state;
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      return value;
    endfunction

    static function automatic int signed_index(input logic [5:0] value);
      return int'($signed(value));
    endfunction

    static function automatic real tone_power(input logic [15:0] re, input logic [15:0] im);
      real x;
      real y;
      x = real'($signed(re));
      y = real'($signed(im));
      return x * x + y * y;
    endfunction

    // failure reporting
    static function automatic void fail(input string cause);
      if (pr_marker_room_cycle >= 0)
        cause = $sformatf("%s, after the rules held back an end marker in cycle %0d for want of room in the reorder unit",
                          cause, pr_marker_room_cycle);
      if (!failed) begin
        failed = 1'b1;
        fail_cycle = cycle;
        $display("BENCH FAIL: %s (test %s, cycle %0d)", cause, test_name, cycle);
      end else if (fail_lines < 4) begin
        fail_lines++;
        $display("  then: %s (cycle %0d)", cause, cycle);
      end
    endfunction

    static function automatic void note(input string text);
      $display("[%8d] %s: %s", cycle, test_name, text);
    endfunction

    // scenario time lies 1 ns after a rising edge, away from the bench's drivers at the falling edge
    static task automatic tick(input int count);
      repeat (count) @(posedge clk);
      #1;
    endtask

    // Wait for the monitor's next sample, right after it at the falling edge, which costs no time
    // step of its own. State that the monitor and the drivers keep then stands as the next tick
    // finds it, so a wait on that state alone takes one tick once it ends.
    static task automatic wait_sample();
      @(sampled);
    endtask

    // wait until scenario time is in the given port cycle, in one tick
    static task automatic wait_cycle(input int t);
      if (t > cycle + 1 - zero_edge) tick(t - (cycle + 1 - zero_edge));
    endtask

    // ---------------------------------------------------------------- monitor

    static task automatic monitor_step();
      bit tone_transfer;
      bit status_transfer;
      bit command_transfer;
      if (!reset_acted) return;
      if (rst_n === 1'b1 && edges_since_release == 2) zero_edge = cycle + 1;
      port_cycle = cycle + 1 - zero_edge;
      timing_step();

      // hold the handshake and BIST outputs low while the block is in reset
      if (!rst_n || edges_since_release < 3) begin
        if (tone_valid !== 1'b0) fail("tone_valid high while the block is in reset");
        if (sts_valid !== 1'b0) fail("sts_valid high while the block is in reset");
        if (cmd_ready !== 1'b0) fail("cmd_ready high while the command port is in reset");
        if (bist_done !== 1'b0 || bist_fail !== 5'd0) fail("bist_done or bist_fail high in reset");

        // rst_n clears every flop, so the data outputs read 0 as well
        if (reset_clears_data && {tone_last, tone_i, tone_q, tone_index} !== 39'd0)
          fail($sformatf("tone data not cleared in reset: tone_last %b tone_i %h tone_q %h tone_index %h", tone_last, tone_i, tone_q, tone_index));
        if (reset_clears_data && {sts_last, sts_data} !== 33'd0) fail($sformatf("status data not cleared in reset: sts_last %b sts_data %h", sts_last, sts_data));
        tone_waiting = 1'b0;
        tone_symbol_open = 1'b0;
        status_waiting = 1'b0;
        status_in_packet = 1'b0;
        status_packet.delete();
        return;
      end
      if (edges_since_release == 3 && cmd_ready !== 1'b1) fail("cmd_ready not high at the fourth rising edge after reset");

      // reject unknown control outputs, and unknown data or last flags while valid
      if ($isunknown({tone_valid, cmd_ready, sts_valid, bist_done, bist_fail}))
        fail($sformatf("unknown control output: tone_valid %b cmd_ready %b sts_valid %b bist_done %b bist_fail %b",
                       tone_valid, cmd_ready, sts_valid, bist_done, bist_fail));
      if (tone_valid === 1'b1 && $isunknown({tone_i, tone_q, tone_index, tone_last})) fail("unknown tone data while tone_valid");
      if (sts_valid === 1'b1 && $isunknown({sts_data, sts_last})) fail("unknown status data while sts_valid");

      // hold tone data until its transfer
      if (tone_waiting && !restart_window) begin
        if (tone_valid !== 1'b1) fail("tone_valid fell before the tone was taken");
        else if ({tone_i, tone_q, tone_index, tone_last} !== tone_held) fail("tone data changed while tone_ready was low");
      end
      tone_transfer = tone_valid === 1'b1 && tone_ready === 1'b1;
      tone_waiting = tone_valid === 1'b1 && tone_ready !== 1'b1;
      tone_held = {tone_i, tone_q, tone_index, tone_last};
      if (tone_waiting) count_stall();
      if (restart_window) begin
        if (tone_valid === 1'b1) restart_low_run = 0;
        else restart_low_run++;
        if (restart_low_run > restart_low_max) restart_low_max = restart_low_run;
      end
      if (tone_transfer) tone_taken();

      // hold status data until its transfer
      if (status_waiting) begin
        if (sts_valid !== 1'b1) fail("sts_valid fell before the word was taken");
        else if ({sts_data, sts_last} !== status_held) fail("sts_data or sts_last changed while sts_ready was low");
      end
      status_transfer = sts_valid === 1'b1 && sts_ready === 1'b1;
      status_waiting = sts_valid === 1'b1 && sts_ready !== 1'b1;
      status_held = {sts_data, sts_last};
      if (status_transfer) begin
        status_words_taken++;
        status_taken();
      end

      // count command words
      command_transfer = cmd_valid === 1'b1 && cmd_ready === 1'b1;
      if (command_transfer) begin
        command_words_taken++;
        command_cycle = port_cycle;
      end
      if (command_transfer && pr_on) predictor_command(cmd_data, port_cycle);
    endtask

    // stall allowance: past it the symbol in transfer ends the packet
    static task automatic count_stall();
      int k;
      int position;
      if (tone_pointer >= expect_count) return;
      k = tone_pointer;
      expect_stall_cycles[k]++;
      if (expect_stall_cycles[k] == STALL_LIMIT + 1) begin
        position = expect_tones_got[k];
        while (position < expect_tone_count[k] && !tone_mem[expect_slot[k]*TONE_DEPTH + expect_tone_first[k] + position][40]) position++;
        if (position >= expect_tone_count[k]) begin
          fail($sformatf("%s: stall allowance passed with no symbol in transfer", expect_label[k]));
          return;
        end
        expect_tone_count[k] = position + 1;
        expect_stall_passed[k] = 1'b1;
        expect_report_header[k][15:8] = REPORT_STALL;
        expect_report_data[k][15:0] = 16'(expect_symbols_got[k] + 1);
        note($sformatf("%s: stall allowance passed in symbol %0d, later symbols must be dropped", expect_label[k], expect_symbols_got[k]));
      end
    endtask

    static task automatic advance_tone_pointer();
      while (tone_pointer < expect_count && expect_tones_got[tone_pointer] >= expect_tone_count[tone_pointer]) tone_pointer++;
    endtask

    static task automatic advance_report_pointer();
      while (report_pointer < expect_count && !expect_report[report_pointer]) report_pointer++;
    endtask

    // check one delivered tone
    static task automatic tone_taken();
      int k;
      int index;
      int position;
      int symbol;
      logic [47:0] word;
      tones_received++;
      index = signed_index(tone_index);

      // check order and tone_last
      if (!tone_symbol_open) begin
        if (index == -26) tone_symbol_width = 26;
        else if (index == -28) tone_symbol_width = 28;
        else fail($sformatf("symbol starts at tone %0d, not -26 or -28", index));
        tone_symbol_open = 1'b1;
        tone_next_index = index;
      end
      if (index != tone_next_index) fail($sformatf("tone %0d out of order, expected tone %0d", index, tone_next_index));
      if (tone_last !== (index == tone_symbol_width)) fail($sformatf("tone_last is %b on tone %0d of a %0d-tone symbol", tone_last, index, 2 * tone_symbol_width));
      tone_next_index = (index == -1) ? 1 : index + 1;
      if (tone_last === 1'b1) begin
        tone_symbol_open = 1'b0;
        symbols_ended++;
      end

      // compare with the model
      advance_tone_pointer();
      if (tone_pointer >= expect_count) begin
        fail($sformatf("tone %0d (%0d, %0d) delivered when no packet is expected", index, $signed(tone_i), $signed(tone_q)));
        return;
      end
      k = tone_pointer;
      position = expect_tones_got[k];
      symbol = expect_symbols_got[k];
      word = tone_mem[expect_slot[k]*TONE_DEPTH + expect_tone_first[k] + position];

      // The kind of packet sent gives each symbol's width, and the first tone shows it, since the
      // order and tone_last checks above hold the rest of the symbol to it
      if (expect_sent_kind[k] >= 0 && expect_symbol_tones[k] == 0) begin
        if (symbol >= sent_symbols(k))
          fail($sformatf("%s: symbol %0d delivered, but a packet sent as %s has %0d symbols", expect_label[k], symbol, kind_name(k), sent_symbols(k)));
        else if (index != -sent_width(k, symbol) / 2)
          fail($sformatf("%s symbol %0d starts at tone %0d, but the packet was sent as %s, whose symbol %0d carries %0d tones",
                         expect_label[k], symbol, index, kind_name(k), symbol, sent_width(k, symbol)));
      end
      if (expect_values[k] && (word[40] !== tone_last || word[37:32] !== tone_index || word[31:16] !== tone_i || word[15:0] !== tone_q))
        fail($sformatf("%s symbol %0d: got tone %0d (%0d, %0d) last %b, expected tone %0d (%0d, %0d) last %b",
                       expect_label[k], symbol, index, $signed(tone_i), $signed(tone_q), tone_last,
                       signed_index(word[37:32]), $signed(word[31:16]), $signed(word[15:0]), word[40]));
      expect_may_refuse[k] = 1'b0;

      // count per symbol
      if (expect_symbol_tones[k] == 0) expect_symbol_first_cycle[k] = cycle;
      expect_symbol_tones[k]++;
      if (expect_ht[k] && symbol >= 3 && (index == 27 || index == 28 || index == -27 || index == -28)) edge_tones++;
      if (irr_slot == expect_slot[k] && expect_packet[k] == 0 && symbol >= IRR_FIRST_SYMBOL && symbol <= IRR_LAST_SYMBOL) begin
        if (index > 0) irr_signal_power += tone_power(tone_i, tone_q);
        else irr_image_power += tone_power(tone_i, tone_q);
      end
      expect_tones_got[k]++;
      if (tone_last === 1'b1) symbol_taken(k, symbol);
      advance_tone_pointer();
    endtask

    // per-symbol rules: widths, throughput, image window
    static task automatic symbol_taken(input int k, input int symbol);
      int width;
      width = (expect_ht[k] && symbol >= 3) ? 56 : 52;
      if (expect_symbol_tones[k] != width)
        fail($sformatf("%s symbol %0d carried %0d tones, expected %0d", expect_label[k], symbol, expect_symbol_tones[k], width));
      if (expect_ht[k] && symbol >= 3) begin
        data_symbol_count++;
        if (expect_symbol_tones[k] < data_symbol_min_tones) data_symbol_min_tones = expect_symbol_tones[k];
        if (expect_previous_data_cycle[k] >= 0) begin
          interval_sum += real'(expect_symbol_first_cycle[k] - expect_previous_data_cycle[k]);
          interval_count++;
        end
        expect_previous_data_cycle[k] = expect_symbol_first_cycle[k];
      end
      if (irr_slot == expect_slot[k] && expect_packet[k] == 0 && symbol >= IRR_FIRST_SYMBOL && symbol <= IRR_LAST_SYMBOL) irr_symbols++;
      expect_symbol_tones[k] = 0;
      expect_symbols_got[k]++;
    endtask

    // symbols and widths of a whole packet of the kind sent: L-SIG and the data symbols, or L-SIG,
    // HT-SIG1 and HT-SIG2 and then 56-tone data symbols
    static function automatic int sent_symbols(input int k);
      return (expect_sent_kind[k] == 1) ? 3 + expect_sent_symbols[k] : 1 + expect_sent_symbols[k];
    endfunction

    static function automatic int sent_width(input int k, input int symbol);
      return (expect_sent_kind[k] == 1 && symbol >= 3) ? 56 : 52;
    endfunction

    static function automatic string format_name(input bit ht);
      if (ht) return "HT-mixed";
      return "legacy";
    endfunction

    static function automatic string kind_name(input int k);
      return format_name(expect_sent_kind[k] == 1);
    endfunction

    // assemble status packets
    static task automatic status_taken();
      logic [31:0] header;
      if (!status_in_packet) begin
        status_header_cycle = port_cycle;
        status_packet.delete();
        status_packet.push_back(sts_data);
        status_words_left = int'(sts_data[23:16]);
        status_in_packet = 1'b1;
      end else begin
        status_packet.push_back(sts_data);
        status_words_left--;
      end
      if (sts_last !== (status_words_left == 0)) begin
        fail($sformatf("sts_last is %b with %0d words of status packet %08h left", sts_last, status_words_left, status_packet[0]));
        status_in_packet = 1'b0;
        return;
      end
      if (status_words_left > 0) return;
      status_in_packet = 1'b0;
      header = status_packet[0];
      case (header[31:24])
        KIND_REPORT: report_taken(header, status_packet.size() > 1 ? status_packet[1] : 32'd0);
        KIND_BIST: bist_report_taken(header, status_packet.size() > 1 ? status_packet[1] : 32'd0);
        8'h81, 8'h82, 8'h83, 8'h84, KIND_ERROR: begin
          foreach (status_packet[i]) response_words.push_back(status_packet[i]);
          response_lengths.push_back(status_packet.size());
          response_last_cycle = port_cycle;
        end
        default: fail($sformatf("status packet of unknown kind %02h (header %08h)", header[31:24], header));
      endcase
    endtask

    // check one packet report
    static task automatic report_taken(input logic [31:0] header, input logic [31:0] data);
      int k;
      if (header[23:16] != 8'd1 || header[7:0] != 8'd0) fail($sformatf("malformed packet report header %08h", header));
      if (header[15:8] == REPORT_COMPLETE) reports_complete++;
      else reports_other++;

      // count an smp_start that BIST ignored
      if (header[15:8] == REPORT_BIST_BUSY) begin
        bist_busy_seen++;
        if (count_reports_only) return;
        if (data !== 32'd0) fail($sformatf("BIST_BUSY report data %08h, expected 0", data));
        advance_report_pointer();
        if (bist_busy_expected > 0) begin
          bist_busy_expected--;
          note("BIST_BUSY report for an ignored smp_start");
        end else if (report_pointer < expect_count && expect_may_refuse[report_pointer] && expect_tones_got[report_pointer] == 0) begin
          k = report_pointer;
          expect_refused[k] = 1'b1;
          expect_may_refuse[k] = 1'b0;
          expect_tone_count[k] = 0;
          expect_report[k] = 1'b0;
          note($sformatf("%s refused with BIST_BUSY", expect_label[k]));
          advance_tone_pointer();
          advance_report_pointer();
        end else fail("unexpected BIST_BUSY report");
        return;
      end
      if (count_reports_only) return;

      // compare with the next expected packet
      advance_report_pointer();
      if (report_pointer >= expect_count) begin
        fail($sformatf("unexpected packet report %08h %08h", header, data));
        return;
      end
      k = report_pointer;
      expect_report_seen[k] = status_header_cycle;

      // the format bit and the symbol count follow from the kind of packet sent
      if (expect_sent_kind[k] >= 0) begin
        kinds_checked++;
        if (data[31] !== expect_sent_kind[k][0] || data[15:0] != 16'(sent_symbols(k)))
          fail($sformatf("%s: report data %08h gives %s with %0d symbols, but the packet was sent as %s with %0d symbols",
                         expect_label[k], data, format_name(data[31]), data[15:0], kind_name(k), sent_symbols(k)));
      end
      if (header !== expect_report_header[k] || data !== expect_report_data[k])
        fail($sformatf("%s: report %08h %08h, expected %08h %08h", expect_label[k], header, data, expect_report_header[k], expect_report_data[k]));
      else if (expect_tones_got[k] != expect_tone_count[k])
        fail($sformatf("%s: report arrived after %0d of %0d tones", expect_label[k], expect_tones_got[k], expect_tone_count[k]));
      expect_may_refuse[k] = 1'b0;
      if (expect_ht[k]) note($sformatf("%s: %0d symbols, report code %0d, HT-mixed", expect_label[k], expect_symbols_got[k], header[15:8]));
      else note($sformatf("%s: %0d symbols, report code %0d", expect_label[k], expect_symbols_got[k], header[15:8]));
      report_pointer++;
      advance_report_pointer();
    endtask

    static task automatic bist_report_taken(input logic [31:0] header, input logic [31:0] data);
      bist_reports_seen++;
      if (count_reports_only) return;
      if (bist_reports_expected == 0) begin
        fail($sformatf("unexpected BIST report %08h %08h", header, data));
        return;
      end
      bist_reports_expected--;
      if (header !== {KIND_BIST, 8'd1, 8'd0, 8'd0} || data !== 32'd0)
        fail($sformatf("BIST report %08h %08h, expected a pass (91010000 00000000)", header, data));
      else note("BIST report: pass");
    endtask

    // ---------------------------------------------------------------- tone timing predictor

    static function automatic bit used_bin(input int b, input bit ht);
      if (ht) return (b >= 1 && b <= 28) || (b >= 36 && b <= 63);
      return (b >= 1 && b <= 26) || (b >= 38 && b <= 63);
    endfunction

    static function automatic string packet_name(input int p);
      if (p >= 0 && pk_tag[p] > 0) return expect_label[pk_tag[p] - 1];
      return "a packet the bench does not track";
    endfunction

    static function automatic string symbol_name(input int tag);
      if (tag == -2) return "LTF1";
      if (tag == -1) return "LTF2";
      return $sformatf("symbol %0d", tag);
    endfunction

    static task automatic predictor_lost(input string why);
      if (pr_lost) return;
      pr_lost = 1'b1;
      fail($sformatf("tone timing: the rules do not cover %s (cycle %0d)", why, port_cycle));
    endtask

    // clear the data path; a reset also clears the command side and the store's history
    static task automatic predictor_clear(input bit full, input int t);
      pr_buffer_count = 0;
      pr_input_open = 1'b0;
      pr_input_last = -PR_NEVER;
      pr_start_lost = 1'b0;
      pr_write_packet = -1;
      pr_write_close_at = PR_NEVER;
      dp_waiting = -1;
      dp_ahead = 0;
      dp_behind = 0;
      pr_read_packet = -1;
      pr_read_d = 0;
      pipe_arrive.delete();
      pipe_kind.delete();
      pipe_packet.delete();
      pipe_d.delete();
      eng_packet = -1;
      eng_last = 0;
      eng_window_start = -1;
      eng_firsts_seen = 0;
      for (int s = 0; s < PR_SETS; s++) begin
        set_free_from[s] = t + 1;
        set_busy[s] = 1'b0;
        set_last_write[s] = -PR_NEVER;
      end
      pr_reserved = -1;
      pr_reserved_from = PR_NEVER;
      pr_write_active = 1'b0;
      pr_marker_push_at = PR_NEVER;
      q_head = 0;
      q_position = 0;
      q_tail = 0;
      q_taken_total = 0;
      q_pushed_total = 0;
      tr_busy = 1'b0;
      tr_finish = -PR_NEVER;
      pr_kept = 1'b0;
      req_pending = 1'b0;
      eq_phase = PR_IDLE;
      eq_start = 0;
      eq_done = -1;
      eq_markers_out_of_engine = 0;
      eq_open_until = -PR_NEVER;
      eq_set = -1;
      ro_head = 0;
      ro_tail = 0;
      for (int s = 0; s < PR_SLOTS; s++) begin
        slot_from[s] = PR_NEVER;
        slot_free[s] = -PR_NEVER;
      end
      marker_sent.delete();
      marker_pop.delete();
      marker_live = 0;
      marker_popped = -PR_NEVER;
      marker_paced = 1'b0;
      port_reads_left = 0;
      port_read_cycles.delete();
      port_dropping_until = -PR_NEVER;
      port_valid = 1'b0;
      port_valid_previous = 1'b0;
      port_loaded = 0;
      port_tones = 0;
      stall_count = 0;
      stall_cut = 1'b0;
      rb_state = 0;
      ae_open = 1'b0;
      pr_markers_due = 0;
      snap_packet.delete();
      snap_at.delete();
      if (full) begin
        pr_command_left = 0;
        pr_restart_first = PR_NEVER;
        pr_restart_last = PR_NEVER;
        pr_bist_until = -PR_NEVER;
        pr_bist_done_at = PR_NEVER;
        pr_bist_clear_at = PR_NEVER;
        pr_bist_expect = 1'b0;
        pr_bist_previous = pr_bist_reset_level;
        pr_offer_valid = 1'b0;
        hq_word.delete();
        hq_ready.delete();
        hq_header.delete();
        hd_state = HD_WAIT;
        hd_wait_from = t;
        hd_store_write.delete();
        sr_full = 1'b0;
        gr_owner = 0;
        gr_free_from = t;
        gr_report_turn = 1'b1;
        rq_kind.delete();
        rq_from.delete();
        rq_packet_arrive.delete();
        rq_busy_arrive.delete();
        pr_control = CONTROL_RESET;
        pr_control_at = PR_NEVER;
        pr_lost_base = pr_status_lost;
        lost_abort_at.delete();
        pr_aborts_lost = 0;
        pr_last_loss_count = -PR_NEVER;
        pr_valid = 0;
        rs_from = PR_NEVER;
        rs_until = PR_NEVER;
        pr_tone_transfer_last = -PR_NEVER;
        seen_tone_transfer_last = -PR_NEVER;
        for (int a = 0; a < 256; a++) begin
          store_serial[a] = -1;
          store_taps[a] = 1'b0;
        end
      end
    endtask

    // compare predicted and seen symbols in order
    static task automatic compare_symbol_events(input int t);
      while (pe_first.size() > 0 && ae_first.size() > 0) begin
        if (pe_first[0] != ae_first[0] || pe_last[0] != ae_last[0])
          fail($sformatf("tone timing: %s: first tone predicted in cycle %0d, seen in %0d; tone_last predicted in cycle %0d, seen in %0d",
                         pe_label[0], pe_first[0], ae_first[0], pe_last[0], ae_last[0]));
        else pr_symbols_exact++;
        void'(pe_first.pop_front());
        void'(pe_last.pop_front());
        void'(pe_label.pop_front());
        void'(ae_first.pop_front());
        void'(ae_last.pop_front());
      end
      if (pe_first.size() > 0 && t > pe_last[0] + 4000) begin
        fail($sformatf("tone timing: %s predicted with its first tone in cycle %0d and tone_last in %0d, not seen", pe_label[0], pe_first[0], pe_last[0]));
        pe_first.delete();
      end
      if (ae_first.size() > 0 && t > ae_last[0] + 4000) begin
        fail($sformatf("tone timing: a symbol seen with its first tone in cycle %0d and tone_last in %0d was not predicted", ae_first[0], ae_last[0]));
        ae_first.delete();
      end
    endtask

    // equalizer phase that covers cycle t
    static task automatic equalizer_advance(input int t);
      if (eq_phase == PR_RAW && t == eq_start + 138) begin
        if (!eq_ht) release_set(eq_second_set, t);
        eq_phase = PR_FILL;
        eq_start = t;
      end
      if (eq_phase == PR_FILL && t == eq_start + 142) begin
        eq_phase = PR_INVERSE;
        eq_start = t;
        eq_done = -1;
        req_pending = 1'b1;
        req_from = t + 1;
        req_set = eq_set;
        req_forward = 1'b0;
      end
      if (eq_phase == PR_INVERSE && eq_done >= 0 && t == eq_done + 1) begin
        eq_phase = PR_COPY;
        eq_start = t;
      end
      if (eq_phase == PR_COPY && t == eq_start + 24) begin
        eq_phase = PR_FIT;
        eq_start = t;
      end
      if (eq_phase == PR_FIT && t == eq_start + 144) begin
        eq_phase = PR_FORWARD;
        eq_start = t;
        eq_done = -1;
        req_pending = 1'b1;
        req_from = t + 1;
        req_set = eq_set;
        req_forward = 1'b1;
      end
      if (eq_phase == PR_FORWARD && eq_done >= 0 && t == eq_done + 1) begin
        eq_phase = PR_RECIP;
        eq_start = t;
        if (pr_valid != 1) pr_valid = 2;
      end
      if (eq_phase == PR_RECIP && t == eq_start + 661) begin
        release_set(eq_set, t);
        pr_valid = 1;
        eq_phase = PR_IDLE;
      end
      if (eq_phase == PR_EQUALIZE && t == eq_start + 2 * eq_tones + 13) begin
        release_set(eq_set, t);
        ro_kind[ro_tail % PR_QUEUE] = 0;
        ro_packet[ro_tail % PR_QUEUE] = eq_packet;
        ro_tag[ro_tail % PR_QUEUE] = eq_tag;
        ro_tones[ro_tail % PR_QUEUE] = eq_tones;
        ro_slot[ro_tail % PR_QUEUE] = eq_slot;
        ro_from[ro_tail % PR_QUEUE] = t + 1;
        ro_tail++;
        eq_phase = PR_IDLE;
      end
    endtask

    // a set released in cycle t is free from t + 1
    static task automatic release_set(input int s, input int t);
      if (s < 0) return;
      set_busy[s] = 1'b0;
      set_free_from[s] = t + 1;
    endtask

    // bank accesses and tone writes of the equalizer in cycle t
    static task automatic equalizer_accesses(input int t, output bit bank_read, output bit bank_write, output bit tone_write);
      int i;
      bank_read = 1'b0;
      bank_write = 1'b0;
      tone_write = 1'b0;
      i = t - eq_start;
      case (eq_phase)
        PR_RAW: begin
          if (i % 2 == 1 && i <= 127 && used_bin((i - 1) / 2, eq_ht)) bank_read = 1'b1;
          if (!eq_ht && i % 2 == 0 && i >= 2 && i <= 128 && used_bin((i - 2) / 2, 1'b0)) bank_read = 1'b1;
        end
        PR_FILL: if ((i % 2 == 1 && i >= 11 && i <= 135) || i == 139) bank_write = 1'b1;
        PR_COPY: if (i >= 1 && i <= 16) bank_read = 1'b1;
        PR_FIT: begin
          if (i % 2 == 0 && i >= 2 && i <= 128 && (i - 1) % 16 != 9 && (i - 1) % 16 != 11) bank_write = 1'b1;
          if (i >= 26 && (i - 26) % 16 == 0 && (i - 26) / 16 <= 7) bank_write = 1'b1;
          if (i >= 28 && (i - 28) % 16 == 0 && (i - 28) / 16 <= 7) bank_write = 1'b1;
        end
        PR_RECIP: if (i % 10 == 1 && (i - 1) / 10 <= 63 && used_bin((i - 1) / 10, eq_ht)) bank_read = 1'b1;
        PR_EQUALIZE: begin
          if (i % 2 == 1 && i <= 2 * eq_tones - 1) bank_read = 1'b1;
          if (i % 2 == 1 && i >= 11 && i <= 2 * eq_tones + 9) tone_write = 1'b1;
        end
        default: ;
      endcase
    endtask

    // the equalizer's store cycle at cycle x: any access, and the word written (-1 for none)
    static task automatic equalizer_store(input int x, output bit access, output int written);
      int i;
      int k;
      access = 1'b0;
      written = -1;
      i = x - eq_start;
      case (eq_phase)
        PR_RAW: if (i >= 9 && i <= 135 && i % 2 == 1) begin
          access = 1'b1;
          written = (i - 9) / 2;
        end
        PR_FILL: if (i >= 1 && i <= 130) access = 1'b1;
        PR_COPY: if (i >= 7 && i <= 22) begin
          access = 1'b1;
          written = (i % 2 == 1) ? 64 + (i - 7) / 2 : 72 + (i - 8) / 2;
        end
        PR_FIT: if (i >= 1 && i <= 128) access = 1'b1;
        PR_RECIP: if (i >= 6) begin
          k = (i - 6) / 10;
          case ((i - 6) % 10)
            0: if (k >= 2 && k <= 65) begin
              access = 1'b1;
              written = 128 + k - 2;
            end
            1: if (k >= 1 && k <= 64 && used_bin(k - 1, eq_ht)) access = 1'b1;
            2: if (k >= 2 && k <= 65) begin
              access = 1'b1;
              written = 192 + k - 2;
            end
            3: if (k <= 63) begin
              access = 1'b1;
              written = 64 + k;
            end
            default: ;
          endcase
        end
        PR_EQUALIZE: if (i >= 1 && i <= 2 * eq_tones) access = 1'b1;
        default: ;
      endcase
    endtask

    static function automatic bit equalizer_phase_covers(input int x);
      case (eq_phase)
        PR_RAW: return x < eq_start + 138;
        PR_FILL: return x < eq_start + 142;
        PR_INVERSE, PR_FORWARD: return eq_done < 0 || x <= eq_done;
        PR_COPY: return x < eq_start + 24;
        PR_FIT: return x < eq_start + 144;
        PR_RECIP: return x < eq_start + 661;
        PR_EQUALIZE: return x < eq_start + 2 * eq_tones + 13;
        default: return 1'b0;
      endcase
    endfunction

    static function automatic int slots_in_use(input int t);
      int used;
      used = 0;
      for (int s = 0; s < PR_SLOTS; s++) if (slot_from[s] <= t && slot_free[s] > t) used++;
      return used;
    endfunction

    // Markers leave in order, so those popped before t - 1 are passed over for good
    static function automatic int markers_held(input int t);
      int held;
      held = 0;
      while (marker_live < marker_pop.size() && marker_pop[marker_live] >= 0 && marker_pop[marker_live] < t - 1) marker_live++;
      for (int i = marker_live; i < marker_sent.size(); i++) if (marker_sent[i] + 1 <= t && (marker_pop[i] < 0 || marker_pop[i] >= t)) held++;
      return held;
    endfunction

    static function automatic int markers_sent_in(input int t);
      int sent;
      sent = 0;
      for (int i = marker_live; i < marker_sent.size(); i++) if (marker_sent[i] == t) sent++;
      return sent;
    endfunction

    static function automatic bit write_in_flight(input int s, input int t);
      if (pr_write_active && pr_write_set == s && t >= pr_write_from && (pr_write_cycle < 0 || t <= pr_write_cycle)) return 1'b1;
      return set_last_write[s] >= t - 6 && set_last_write[s] <= t - 1;
    endfunction

    static function automatic int next_window(input int k);
      if (k < 28) return 28;
      if (k < 92) return 92;
      if (k < 172) return 172;
      return 172 + 80 * ((k - 172) / 80 + 1);
    endfunction

    static function automatic int window_tag(input int d);
      if (d == 28) return -2;
      if (d == 92) return -1;
      if (d >= 172 && (d - 172) % 80 == 0) return (d - 172) / 80;
      return -3;
    endfunction

    // the marker hold counts the same queue entries as hold, with a lower limit
    static function automatic bit predicted_marker_hold();
      return q_pushed_total - q_taken_total >= MARKER_HOLD_ENTRIES;
    endfunction

    static function automatic bit predicted_hold(input int t);
      bit reserved;
      reserved = pr_reserved >= 0 && pr_reserved_from <= t;
      if (eng_packet >= 0 && !reserved && next_window(eng_last) - (eng_last + 1) <= 10) return 1'b1;
      if (q_pushed_total - q_taken_total >= 12) return 1'b1;
      if (eng_firsts_seen - eq_markers_out_of_engine >= 7) return 1'b1;
      return 1'b0;
    endfunction

    // a packet's entry is kept until its end marker has been popped
    static function automatic bit packet_in_use(input int p);
      if (pr_write_packet == p || pr_read_packet == p || eng_packet == p || (eq_phase != PR_IDLE && eq_packet == p)) return 1'b1;
      if ((port_reads_left > 0 || port_read_cycles.size() > 0 || port_valid) && port_packet == p) return 1'b1;
      if (dp_waiting == p) return 1'b1;
      foreach (pipe_packet[i]) if (pipe_packet[i] == p) return 1'b1;
      foreach (snap_packet[i]) if (snap_packet[i] == p) return 1'b1;
      for (int e = q_head; e < q_tail; e++) if (q_packet[e % PR_QUEUE] == p) return 1'b1;
      for (int e = ro_head; e < ro_tail; e++) if (ro_packet[e % PR_QUEUE] == p) return 1'b1;
      return 1'b0;
    endfunction

    static task automatic close_write_packet(input int t, input int code);
      int p;
      p = pr_write_packet;
      if (p < 0) return;
      pk_closed[p] = 1'b1;
      pk_close[p] = t;
      pk_code[p] = code;
      if (pk_count[p] < ESTIMATE_SAMPLES) count_abort(t, pk_tag[p]);
      pr_write_packet = -1;
      pr_write_close_at = PR_NEVER;
    endtask

    // An aborted packet counted in t goes ahead of the waiting packet, or behind it while one waits.
    // One that finds its count at the limit is lost, and counted in PACKETS and lost_reports from t + 1.
    static task automatic count_abort(input int t, input int tag);
      int count;
      count = (dp_waiting >= 0) ? dp_behind : dp_ahead;
      if (count < ABORT_LIMIT) begin
        if (dp_waiting >= 0) dp_behind++;
        else dp_ahead++;
        if (count + 1 > pr_abort_peak) pr_abort_peak = count + 1;
        return;
      end
      lost_abort_at.push_back(t + 1);
      pr_last_loss_count = t;
      if (pr_markers_due > 0) pr_markers_due--;
      if (losses_allowed) predictor_lost("an aborted packet lost at the abort count's limit while reports are paired with packets by position");
      if (tag > 0) expect_report[tag - 1] = 1'b0;
    endtask

    // input buffer, packet ends and data-path reads
    static task automatic front_step(input int t, input bit restart_cycle, input bit hold, input bit marker_hold);
      int n;
      int p;
      int g;
      bit start;

      // a start sample offered to a running BIST is reported in the next cycle
      if (pr_offer_valid && pr_offer_start && !restart_cycle && t <= pr_bist_until) rq_busy_arrive.push_back(t + 1);

      // offer the sample presented in the previous cycle
      if (pr_offer_valid && !restart_cycle && !(pr_offer_start && t <= pr_bist_until) && (pr_offer_start || pr_input_open)) begin
        n = pr_buffer_count - ((t % 6 == 5 && pr_buffer_count > 0) ? 1 : 0);
        if (n < 2) begin
          if (pr_offer_start) pr_markers_due++;
          pr_buffer_start[pr_buffer_count] = pr_offer_start;
          pr_buffer_tag[pr_buffer_count] = pr_offer_tag;
          pr_buffer_from[pr_buffer_count] = t + 1;
          pr_buffer_mark[pr_buffer_count] = 1'b0;
          pr_buffer_mark_abort[pr_buffer_count] = 1'b0;
          pr_buffer_count++;
          pr_input_open = 1'b1;
          pr_input_last = t - 1;
          pr_start_lost = 1'b0;
        end else begin
          // a lost sample ends the packet at the take of the newest entry
          pr_input_open = 1'b0;
          if (!pr_buffer_mark[pr_buffer_count - 1]) begin
            pr_buffer_mark[pr_buffer_count - 1] = 1'b1;
            pr_buffer_mark_code[pr_buffer_count - 1] = pr_offer_start ? 0 : 1;
          end
          if (pr_offer_start && !pr_buffer_mark_abort[pr_buffer_count - 1]) begin
            pr_buffer_mark_abort[pr_buffer_count - 1] = 1'b1;
            pr_markers_due++;
          end
        end
      end

      // end the input side after the idle gap
      if (pr_input_open && t - pr_input_last >= 49) begin
        pr_input_open = 1'b0;
        if (pr_buffer_count > 0) begin
          pr_buffer_mark[pr_buffer_count - 1] = 1'b1;
          pr_buffer_mark_code[pr_buffer_count - 1] = 0;
        end else begin
          pr_write_close_at = pr_input_last + 50;
          while (pr_write_close_at % 6 != 5) pr_write_close_at++;
        end
      end

      // take one entry in a phase-5 cycle
      if (t % 6 == 5 && pr_buffer_count > 0 && pr_buffer_from[0] <= t) begin
        start = pr_buffer_start[0];
        g = pr_take_count;
        pr_take_count++;
        pr_take_cycle[g % PR_TAKES] = t;
        if (start) begin
          close_write_packet(t, 0);
          // an aborted packet leaves no trace but its count, so its entry is free again at once
          p = pr_next_packet % PR_PACKETS;
          for (int tries = 0; tries < PR_PACKETS && packet_in_use(p); tries++) begin
            pr_next_packet++;
            p = pr_next_packet % PR_PACKETS;
          end
          pr_next_packet++;
          if (packet_in_use(p)) predictor_lost($sformatf("more than %0d packets between the sample port and the tone port", PR_PACKETS));
          pk_tag[p] = pr_buffer_tag[0];
          pk_first[p] = g;
          pk_count[p] = 1;
          pk_closed[p] = 1'b0;
          pk_join[p] = PR_NEVER;
          pk_ht[p] = 1'b0;
          if (pk_tag[p] > 0) expect_start_take[pk_tag[p] - 1] = t;
          pk_ltf1_set[p] = -1;
          pr_write_packet = p;
        end else if (pr_write_packet >= 0) begin
          p = pr_write_packet;

          // A packet that would join while another waits is aborted at its sample 329, which is
          // not written. The input side stops there unless a start sample is buffered.
          if (pk_count[p] == ESTIMATE_SAMPLES - 1 && dp_waiting >= 0) begin
            close_write_packet(t, 0);
            start = 1'b0;
            for (int i = 1; i < pr_buffer_count; i++) if (pr_buffer_start[i]) start = 1'b1;
            if (!start) pr_input_open = 1'b0;
          end else begin
            pk_count[p]++;
            if (pk_count[p] == ESTIMATE_SAMPLES) begin
              if (pk_tag[p] > 0) expect_join_cycle[pk_tag[p] - 1] = t;
              pk_join[p] = t;
              dp_waiting = p;
            end
          end
        end
        if (pr_buffer_mark[0]) begin
          close_write_packet(t, pr_buffer_mark_code[0]);
          if (pr_buffer_mark_abort[0]) count_abort(t, 0);
        end
        for (int i = 0; i + 1 < pr_buffer_count; i++) begin
          pr_buffer_start[i] = pr_buffer_start[i + 1];
          pr_buffer_tag[i] = pr_buffer_tag[i + 1];
          pr_buffer_from[i] = pr_buffer_from[i + 1];
          pr_buffer_mark[i] = pr_buffer_mark[i + 1];
          pr_buffer_mark_code[i] = pr_buffer_mark_code[i + 1];
          pr_buffer_mark_abort[i] = pr_buffer_mark_abort[i + 1];
        end
        pr_buffer_count--;
      end
      if (pr_write_close_at == t) close_write_packet(t, 0);

      // Read one item in a phase-2 cycle. An end or abort marker waits while the marker hold is 1,
      // and so does everything behind it.
      if (t % 6 == 2 && !restart_cycle) begin
        if (pr_read_packet < 0 && dp_ahead == 0 && dp_waiting >= 0) begin
          pr_read_packet = dp_waiting;
          pr_read_d = 0;
          dp_waiting = -1;
          dp_ahead = dp_behind;
          dp_behind = 0;
        end
        if (pr_read_packet >= 0) begin
          p = pr_read_packet;
          if (t >= pk_join[p] + 3) begin
            n = 160 + pr_read_d;
            if (n < pk_count[p] && pr_take_cycle[(pk_first[p] + n) % PR_TAKES] < t) begin
              if (!hold) begin
                if (pr_read_d == 0) begin
                  snap_packet.push_back(p);
                  snap_at.push_back(t + 3);
                end
                pipe_arrive.push_back(t + 31);
                pipe_kind.push_back(0);
                pipe_packet.push_back(p);
                pipe_d.push_back(pr_read_d);
                pr_read_d++;
              end
            end else if (pk_closed[p] && pk_close[p] < t && n >= pk_count[p]) begin
              if (marker_hold) pr_held_slots++;
              else begin
                pipe_arrive.push_back(t + 31);
                pipe_kind.push_back(1);
                pipe_packet.push_back(p);
                pipe_d.push_back(0);
                pr_read_packet = -1;
              end
            end
          end
        end else if (dp_ahead > 0 && marker_hold) pr_held_slots++;
        else if (dp_ahead > 0) begin
          dp_ahead--;
          pipe_arrive.push_back(t + 31);
          pipe_kind.push_back(2);
          pipe_packet.push_back(-1);
          pipe_d.push_back(0);
        end
      end
    endtask

    static function automatic string queue_overflow();
      int markers;
      markers = 0;
      for (int e = q_head; e < q_tail; e++) if (q_kind[e % PR_QUEUE] == 1) markers++;
      return $sformatf("a 17th entry in the FFT engine's queue of %0d: %0d end markers and %0d windows, the last pushed in cycle %0d",
                       ENGINE_QUEUE, markers, q_tail - q_head - markers, q_push[(q_tail - 1) % PR_QUEUE]);
    endfunction

    static task automatic push_queue(input int kind, input int p, input int tag, input int s, input int t);
      if (kind == 1) marker_push.push_back(t);
      q_kind[q_tail % PR_QUEUE] = kind;
      q_packet[q_tail % PR_QUEUE] = p;
      q_tag[q_tail % PR_QUEUE] = tag;
      q_set[q_tail % PR_QUEUE] = s;
      q_push[q_tail % PR_QUEUE] = t;
      q_leave[q_tail % PR_QUEUE] = -1;
      q_tail++;
      q_pushed_total++;
      if (q_tail - q_head > PR_QUEUE) predictor_lost("more than 32 queue entries");
    endtask

    // FFT engine: arrivals, input writes, queue, transforms and set reservation
    static task automatic engine_step(input int t, input bit bank_access, input bit bank_write);
      bit reserved_at_start;
      bit window_pushed;
      int kind;
      int p;
      int d;
      int tag;
      int e;
      int at;
      reserved_at_start = pr_reserved >= 0 && pr_reserved_from <= t;
      window_pushed = 1'b0;

      // item at the FFT input
      if (pipe_arrive.size() > 0 && pipe_arrive[0] == t) begin
        kind = pipe_kind.pop_front();
        p = pipe_packet.pop_front();
        d = pipe_d.pop_front();
        void'(pipe_arrive.pop_front());
        if (kind == 0) begin
          if (d == 0) begin
            eng_packet = p;
            eng_last = 0;
            eng_window_start = -1;
            eng_firsts_seen++;
          end
          if (eng_packet == p) begin
            eng_last = d;
            tag = window_tag(d);
            if (tag != -3) begin
              if (!reserved_at_start) predictor_lost($sformatf("a window of %s without a reserved set", packet_name(p)));
              else begin
                eng_window_start = d;
                eng_window_set = pr_reserved;
                eng_window_tag = tag;
                set_busy[pr_reserved] = 1'b1;
                pr_reserved = -1;
              end
            end
            if (eng_window_start >= 0 && d >= eng_window_start && d <= eng_window_start + 63) begin
              pr_write_active = 1'b1;
              pr_write_set = eng_window_set;
              pr_write_from = t + 1;
              pr_write_cycle = -1;
              pr_write_push = d == eng_window_start + 63;
              pr_write_packet_tag = p;
              pr_write_window_tag = eng_window_tag;
              if (pr_write_push) eng_window_start = -1;
            end
          end
        end else begin
          if (kind == 1 && eng_packet == p) begin
            if (eng_window_start >= 0) release_set(eng_window_set, t);
            eng_window_start = -1;
            eng_packet = -1;
          end
          pr_marker_push_at = t + 1;
          pr_marker_packet = (kind == 1) ? p : -1;
        end
      end

      // input write: F + 1, or F + 2 behind an equalizer write
      if (pr_write_active && t == pr_write_from) pr_write_cycle = bank_write ? t + 1 : t;
      if (pr_write_active && t == pr_write_from && bank_write && pr_write_push) pr_delayed_windows++;

      // end of a transform
      if (tr_busy && tr_finish == t) begin
        tr_busy = 1'b0;
        if (tr_request) begin
          eq_done = t + 1;
          if (!tr_forward) pr_kept = 1'b1;
        end else begin
          q_leave[tr_entry % PR_QUEUE] = t;
          q_position++;
        end
      end

      // start a transform in an idle cycle
      if (!tr_busy && t >= tr_finish + 1) begin
        if (req_pending && t >= req_from) begin
          if (!write_in_flight(req_set, t)) begin
            // count requests that start with an input write to another set pending
            pr_requests++;
            if (pr_write_active && pr_write_set != req_set && t >= pr_write_from && t <= pr_write_cycle) begin
              pr_requests_met++;
              if (eq_packet >= 0 && pk_tag[eq_packet] > 0) expect_request_cycle[pk_tag[eq_packet] - 1] = t;
            end
            tr_busy = 1'b1;
            tr_request = 1'b1;
            tr_forward = req_forward;
            tr_set = req_set;
            tr_issued = 0;
            tr_finish = PR_NEVER;
            req_pending = 1'b0;
            if (req_forward) pr_kept = 1'b0;
          end
        end else if (!pr_kept && q_position < q_tail && q_kind[q_position % PR_QUEUE] == 0) begin
          e = q_position;
          at = q_push[e % PR_QUEUE];
          if (e > 0 && q_leave[(e - 1) % PR_QUEUE] + 1 > at) at = q_leave[(e - 1) % PR_QUEUE] + 1;
          if (t >= at && !write_in_flight(q_set[e % PR_QUEUE], t)) begin
            tr_busy = 1'b1;
            tr_request = 1'b0;
            tr_entry = e;
            tr_set = q_set[e % PR_QUEUE];
            tr_issued = 0;
            tr_finish = PR_NEVER;
          end
        end
      end else if (tr_busy && tr_issued < 192 && tr_finish == PR_NEVER) begin
        // butterflies wait for input writes and for every bank access of the equalizer
        if (!(pr_write_active && t >= pr_write_from && t <= pr_write_cycle) && !bank_access) begin
          tr_issued++;
          if (tr_issued == 192) tr_finish = t + 7;
        end
      end

      // writes made in this cycle
      if (pr_write_active && pr_write_cycle == t) begin
        set_last_write[pr_write_set] = t;
        pr_write_active = 1'b0;
        if (pr_write_push) begin
          push_queue(0, pr_write_packet_tag, pr_write_window_tag, pr_write_set, t);
          window_pushed = 1'b1;
        end
      end
      if (bank_write && eq_set >= 0) set_last_write[eq_set] = t;

      // end marker into the queue
      if (pr_marker_push_at == t) begin
        if (window_pushed) pr_marker_push_at = t + 1;
        else begin
          push_queue(1, pr_marker_packet, 0, -1, t);
          pr_marker_push_at = PR_NEVER;
        end
      end

      // a marker at the transform position leaves at the end of the cycle
      if (q_position < q_tail && q_kind[q_position % PR_QUEUE] == 1) begin
        e = q_position;
        at = q_push[e % PR_QUEUE];
        if (e > 0 && q_leave[(e - 1) % PR_QUEUE] + 1 > at) at = q_leave[(e - 1) % PR_QUEUE] + 1;
        if (t >= at && q_push[e % PR_QUEUE] < t) begin
          q_leave[e % PR_QUEUE] = t;
          q_position++;
        end
      end

      // reserve a free set
      if (!reserved_at_start && pr_reserved < 0) begin
        for (int s = 0; s < PR_SETS; s++) if (!set_busy[s] && set_free_from[s] <= t) begin
          pr_reserved = s;
          pr_reserved_from = t + 1;
          break;
        end
      end
    endtask

    // the equalizer takes the entry at its head
    static task automatic equalizer_take(input int t);
      int e;
      int p;
      int tag;
      int slot;
      bit ht;
      if (eq_phase != PR_IDLE || q_head >= q_tail) return;
      e = q_head % PR_QUEUE;
      if (q_leave[e] < 0 || q_leave[e] + 1 > t) return;
      p = q_packet[e];
      tag = q_tag[e];
      if (q_kind[e] == 1) begin
        // A marker taken in t - 1 is held only from t + 1, so count it here as well
        if (markers_held(t) + markers_sent_in(t) >= 4) begin
          if (markers_held(t) < 4 && pr_marker_room_cycle < 0) pr_marker_room_cycle = t;
          return;
        end
        marker_sent.push_back(t + 1);
        marker_pop.push_back(-1);
        ro_kind[ro_tail % PR_QUEUE] = 1;
        ro_packet[ro_tail % PR_QUEUE] = p;
        ro_from[ro_tail % PR_QUEUE] = t + 2;
        ro_tail++;
        if (p >= 0) begin
          if (pk_ltf1_set[p] >= 0) release_set(pk_ltf1_set[p], t + 1);
          pk_ltf1_set[p] = -1;
          eq_markers_out_of_engine++;
        end
      end else begin
        ht = (p >= 0) ? pk_ht[p] : 1'b0;
        if (tag == -2) pk_ltf1_set[p] = q_set[e];
        else if (tag == -1) begin
          eq_phase = PR_RAW;
          eq_start = t + 1;
          eq_ht = 1'b0;
          eq_set = pk_ltf1_set[p];
          eq_second_set = q_set[e];
          eq_packet = p;
          pk_ltf1_set[p] = -1;
          pr_estimates++;
          if (p >= 0 && pk_tag[p] > 0) expect_estimate_cycle[pk_tag[p] - 1] = t + 1;
        end else if (ht && tag == 3) release_set(q_set[e], t + 1);
        else if (ht && tag == 4) begin
          eq_phase = PR_RAW;
          eq_start = t + 1;
          eq_ht = 1'b1;
          eq_set = q_set[e];
          eq_second_set = -1;
          eq_packet = p;
          pr_estimates++;
        end else begin
          if (slots_in_use(t) >= 4 || t <= eq_open_until) return;
          slot = -1;
          for (int s = 0; s < PR_SLOTS; s++) if (slot_from[s] == PR_NEVER || slot_free[s] <= t) begin
            slot = s;
            break;
          end
          if (slot < 0) begin
            predictor_lost("a symbol with no reorder slot");
            return;
          end
          slot_from[slot] = t + 2;
          slot_free[slot] = PR_NEVER;
          eq_phase = PR_EQUALIZE;
          eq_start = t + 1;
          eq_ht = ht;
          eq_set = q_set[e];
          eq_packet = p;
          eq_tag = tag;
          eq_tones = (ht && tag >= 5) ? 56 : 52;
          eq_slot = slot;
          eq_open_until = t + 1 + 2 * eq_tones + 13;
        end
      end
      q_head++;
      q_taken_total++;
    endtask

    // reorder unit and tone port
    static task automatic port_step(input int t, input bit tone_write, input bit restart_cycle);
      bit idle;
      bit offered;
      bit next_valid;
      bit loaded;
      int e;
      int waiting;
      offered = port_valid;
      next_valid = 1'b0;
      loaded = 1'b0;

      // transfer or stall of the offered tone
      if (offered && tone_ready === 1'b1) begin
        pr_tone_transfer_last = t;
        if (port_loaded == port_tones) begin
          slot_free[port_slot] = t + 2;
          pe_first.push_back(port_first_offer);
          pe_last.push_back(t);
          pe_label.push_back($sformatf("%s %s", packet_name(port_packet), symbol_name(port_tag)));
        end
      end else if (offered) begin
        next_valid = 1'b1;
        stall_count++;
        if (stall_count == STALL_LIMIT + 1) begin
          stall_cut = 1'b1;
          stall_cut_cycle = t;
        end
      end

      // pop the next entry when the port is idle, an end marker only 4 or more cycles after the last
      idle = port_reads_left == 0 && t > port_dropping_until && port_read_cycles.size() == 0 && !offered && !port_valid_previous &&
             ro_head < ro_tail && ro_from[ro_head % PR_QUEUE] <= t;
      if (idle && ro_kind[ro_head % PR_QUEUE] == 1 && t - marker_popped <= 3) begin
        if (!marker_paced) pr_paced_markers++;
        marker_paced = 1'b1;
      end else if (idle) begin
        marker_paced = 1'b0;
        e = ro_head % PR_QUEUE;
        ro_head++;
        if (ro_kind[e] == 1) begin
          marker_popped = t;
          for (int i = marker_live; i < marker_pop.size(); i++) if (marker_pop[i] < 0) begin
            marker_pop[i] = t;
            break;
          end
          if (pr_markers_due > 0) pr_markers_due--;
          if (ro_packet[e] >= 0 && pk_tag[ro_packet[e]] > 0) expect_marker_pop[pk_tag[ro_packet[e]] - 1] = t;
          if (!restart_cycle) rq_packet_arrive.push_back(t + 1);
          stall_count = 0;
          stall_cut = 1'b0;
        end else if (stall_cut && t >= stall_cut_cycle + 3) begin
          slot_free[ro_slot[e]] = t + 2;
          port_dropping_until = t + 1;
        end else begin
          port_reads_left = ro_tones[e];
          port_reads_from = t + 1;
          port_tones = ro_tones[e];
          port_slot = ro_slot[e];
          port_packet = ro_packet[e];
          port_tag = ro_tag[e];
          port_loaded = 0;
        end
      end

      // read the next tone into the prefetch buffer
      if (port_reads_left > 0 && t >= port_reads_from && !tone_write) begin
        waiting = port_read_cycles.size();
        if (waiting < 4) begin
          port_read_cycles.push_back(t);
          port_reads_left--;
        end
      end

      // load the oldest prefetched tone onto the port
      if (!offered && port_read_cycles.size() > 0 && port_read_cycles[0] + 4 <= t) begin
        void'(port_read_cycles.pop_front());
        if (port_loaded == 0) port_first_offer = t + 1;
        port_loaded++;
        next_valid = 1'b1;
      end
      port_valid_previous = offered;
      port_valid = next_valid;
    endtask

    // READ_STORE words: the read and the status port
    static task automatic readback_step(input int t, input bit restart_cycle);
      bit access;
      int written;
      if (rb_state == 2 && t >= rb_request) begin
        access = 1'b0;
        if (equalizer_phase_covers(t + 1)) equalizer_store(t + 1, access, written);
        if (!access) begin
          rb_issue = t;
          hd_store_write.push_back(t + 4);
          pr_rb_serial.push_back(store_serial[rb_address + rb_word]);
          pr_rb_taps.push_back(store_taps[rb_address + rb_word]);
          pr_rb_issue.push_back(t);
          pr_rb_phase.push_back((eq_phase == PR_EQUALIZE) ? PR_IDLE : eq_phase);
          pr_rb_estimate.push_back(pr_estimates);
          rb_state = 3;
        end
      end
    endtask

    // a status word seen for the first time in cycle t
    static task automatic readback_status(input int t, input bit first_seen, input logic [31:0] word, input bit new_packet);
      if (rb_state == 0 && rb_pending_address.size() > 0 && first_seen && new_packet && word[31:24] == 8'h83) begin
        rb_address = rb_pending_address.pop_front();
        if (word[23:16] != 8'd0) begin
          rb_count = int'(word[23:16]);
          rb_word = 0;
          rb_request = t + 1;
          rb_state = 2;
        end
        return;
      end
      if (rb_state == 3 && t >= rb_issue + 6 && (!status_previous_valid || status_previous_ready)) begin
        if (!first_seen) fail($sformatf("READ_STORE timing: word %0d (store word %0d) read in cycle %0d, predicted on the status port in cycle %0d, not there",
                                        rb_word, rb_address + rb_word, rb_issue, t));
        pr_readback_words++;
        rb_word++;
        if (rb_word < rb_count) begin
          rb_request = t + 1;
          rb_state = 2;
        end else rb_state = 0;
      end else if (rb_state == 3 && first_seen) fail($sformatf("READ_STORE timing: word %0d (store word %0d) on the status port in cycle %0d, predicted later (read in cycle %0d)",
                                                               rb_word, rb_address + rb_word, t, rb_issue));
    endtask

    static function automatic bit predicted_idle();
      if (pr_input_open || pr_buffer_count > 0 || pr_write_packet >= 0 || pr_read_packet >= 0 || dp_waiting >= 0 || dp_ahead > 0 || dp_behind > 0) return 1'b0;
      if (pipe_arrive.size() > 0) return 1'b0;
      if (eng_packet >= 0 || q_head < q_tail || tr_busy || eq_phase != PR_IDLE || ro_head < ro_tail || port_valid || port_reads_left > 0) return 1'b0;
      if (port_read_cycles.size() > 0) return 1'b0;
      for (int s = 0; s < PR_SETS; s++) if (set_busy[s]) return 1'b0;
      return 1'b1;
    endfunction

    // status word appearing in t, the grant of the status port and the words written in t
    static task automatic status_step(input int t);
      bit appear;
      bit responding;
      bit wrote;
      int queued;
      logic [7:0] kind;
      appear = 1'b0;
      if (sr_full && t >= sr_written + 2 && (!status_previous_valid || status_previous_ready)) begin
        appear = 1'b1;
        sr_full = 1'b0;
      end

      // compare with the port
      if (appear && !st_first_seen) fail($sformatf("status timing: a %s predicted on the status port in cycle %0d, not there", status_word_name(sr_kind), t));
      else if (!appear && st_first_seen) fail($sformatf("status timing: word %08h on the status port in cycle %0d, not predicted", st_word, t));
      else if (appear) begin
        pr_status_words++;
        kind = st_word[31:24];
        if (sr_kind == SW_RESPONSE) begin
          if (kind != ((sr_opcode >= OP_WRITE && sr_opcode <= OP_RESTART) ? 8'h80 + sr_opcode : KIND_ERROR))
            fail($sformatf("status timing: word %08h in cycle %0d, predicted the response to opcode %02h", st_word, t, sr_opcode));
          if (sr_opcode == OP_RESTART) pr_ack_seen = t;
        end
        if (sr_kind == SW_REPORT && (kind != ((sr_report == RQ_BIST) ? KIND_BIST : KIND_REPORT) || (kind == KIND_REPORT && (st_word[15:8] == REPORT_BIST_BUSY) != (sr_report == RQ_BUSY))))
          fail($sformatf("status timing: word %08h in cycle %0d, predicted a %s report", st_word, t, (sr_report == RQ_BIST) ? "BIST" : (sr_report == RQ_BUSY) ? "BIST_BUSY" : "packet"));
      end

      // grant the port to a response or a report, in turns
      queued = 0;
      foreach (rq_from[i]) if (rq_from[i] <= t) queued++;
      responding = hd_state == HD_RESPOND && t >= hd_respond_from;
      if (gr_owner == 0 && t >= gr_free_from) begin
        if (responding && (!gr_report_turn || queued == 0)) begin
          if (queued > 0) pr_turns++;
          gr_owner = 1;
          gr_report_turn = 1'b1;
        end else if (queued > 0) begin
          if (responding) begin
            pr_turns++;
            pr_report_turns++;
          end
          gr_owner = 2;
          gr_report_words = 0;
          gr_report_turn = 1'b0;
        end
        gr_from = t + 1;
        gr_next = t + 1;
      end

      // write the granted packet's next word
      if (gr_owner == 1 && t >= gr_from) begin
        wrote = 1'b0;
        if (hd_written > 0 && hd_store_data) begin
          if (hd_store_write.size() > 0 && hd_store_write[0] == t) begin
            void'(hd_store_write.pop_front());
            if (sr_full) predictor_lost("a READ_STORE word written while the status register is full");
            wrote = 1'b1;
          end
        end else if (!sr_full && t >= gr_next) wrote = 1'b1;
        if (wrote) begin
          sr_full = 1'b1;
          sr_written = t;
          sr_kind = (hd_written == 0) ? SW_RESPONSE : SW_RESPONSE_DATA;
          sr_opcode = hd_opcode;
          if (hd_written > 0 && hd_opcode == OP_READ && hd_address + hd_written - 1 == int'(REG_STATUS)) begin
            pr_status_counts.push_back(status_lost_count());
            pr_status_offsets.push_back(t - pr_last_loss_count);
          end
          if (hd_written > 0 && hd_opcode == OP_READ && hd_address + hd_written - 1 == int'(REG_PACKETS)) begin
            pr_packets_counts.push_back(pr_aborts_lost);
            pr_packets_offsets.push_back(t - pr_last_loss_count);
          end
          hd_written++;
          gr_next = t + 1;
          if (hd_written == hd_words) begin
            gr_owner = 0;
            gr_free_from = t + 1;
            hd_state = HD_WAIT;
            hd_wait_from = t + 1;
            if (hd_store_data) rs_until = t - 1;
          end
        end
      end else if (gr_owner == 2 && t >= gr_from && !sr_full && t >= gr_next) begin
        sr_full = 1'b1;
        sr_written = t;
        sr_kind = (gr_report_words == 0) ? SW_REPORT : SW_REPORT_DATA;
        sr_report = rq_kind[0];
        gr_report_words++;
        gr_next = t + 1;
        if (gr_report_words == 2) begin
          void'(rq_kind.pop_front());
          void'(rq_from.pop_front());
          gr_owner = 0;
          gr_free_from = t + 1;
        end
      end
    endtask

    static function automatic string status_word_name(input int kind);
      case (kind)
        SW_RESPONSE: return "response header";
        SW_RESPONSE_DATA: return "response data word";
        SW_REPORT: return "report header";
        default: return "report data word";
      endcase
    endfunction

    // the command handler: header and data-word takes, decode and the response step
    static task automatic handler_step(input int t);
      logic [31:0] word;
      bit busy;
      case (hd_state)
        HD_WAIT: if (t >= hd_wait_from && hq_word.size() > 0 && hq_ready[0] <= t) begin
          if (!hq_header[0]) predictor_lost("a data word where the command handler waits for a header");
          word = hq_word.pop_front();
          void'(hq_ready.pop_front());
          void'(hq_header.pop_front());
          hd_take = t;
          hd_opcode = word[31:24];
          hd_count = int'(word[23:16]);
          hd_address = int'(word[15:0]);
          hd_state = HD_DECODE;
          pr_header_takes.push_back(t);
        end
        HD_DECODE: begin
          hd_written = 0;
          hd_words = 1;
          hd_store_data = 1'b0;
          hd_store_write.delete();
          if ((hd_opcode == OP_WRITE || hd_opcode == 8'h00 || hd_opcode > OP_RESTART) && hd_count > 0) begin
            hd_state = HD_DATA;
            hd_index = 0;
            hd_previous_take = t;
          end else if (hd_opcode == OP_RESTART) begin
            pr_restart_first = t + 1;
            pr_restart_last = t + 8;
            hd_respond_from = t + 9;
            hd_state = HD_RESPOND;
          end else begin
            hd_respond_from = t + 1;
            hd_state = HD_RESPOND;
            if (hd_opcode == OP_READ && hd_count > 0) hd_words = 1 + hd_count;
            busy = hd_take >= pr_bist_until - BIST_ACTIVE_CYCLES && hd_take <= pr_bist_until - 1;
            if (hd_opcode == OP_READ_STORE && hd_count > 0 && hd_address + hd_count <= 256 && !busy) begin
              if (pr_valid == 2) predictor_lost("a READ_STORE decoded while the first estimate after a reset or BIST writes its reciprocals");
              else if (pr_valid == 1) begin
                hd_words = 1 + hd_count;
                hd_store_data = 1'b1;
                rs_from = hd_take + 1;
                rs_until = PR_NEVER;
              end
            end
          end
        end
        HD_DATA: if (hq_word.size() > 0 && hq_ready[0] <= t && t >= hd_previous_take + 1) begin
          if (hq_header[0]) predictor_lost("a header where the command handler waits for a data word");
          word = hq_word.pop_front();
          void'(hq_ready.pop_front());
          void'(hq_header.pop_front());
          if (hd_opcode == OP_WRITE && hd_address + hd_index == int'(REG_CONTROL)) begin
            pr_control_next = word;
            pr_control_at = t + 1;
            pr_control_take = t;
          end
          hd_index++;
          hd_previous_take = t;
          if (hd_index == hd_count) begin
            hd_respond_from = t + 1;
            hd_state = HD_RESPOND;
          end
        end
        default: ;
      endcase
    endtask

    // reports arriving in t, in the order BIST, packet, BIST_BUSY
    static task automatic report_arrive(input int kind, input int t);
      int k;
      if (!pr_control[0]) return;
      k = pr_packet_reports + loss_expect_offset;
      if (kind == RQ_PACKET) pr_packet_reports++;
      if (rq_kind.size() >= 4 && !model_keeps_reports) begin
        pr_reports_lost++;
        pr_status_lost++;

        // where a run allows losses, the report check stops waiting for the packet whose report is lost
        if (kind == RQ_PACKET && !count_reports_only && losses_allowed) begin
          if (k < 0 || k >= expect_count || !expect_report[k]) begin
            fail($sformatf("report queue: the rules lose a packet report arriving in cycle %0d that no expected packet owns", t));
            return;
          end
          expect_report[k] = 1'b0;
          lost_report_cycle.push_back(t);
          lost_report_expect.push_back(k);
          return;
        end

        // fail on a lost packet report that the report check still waits for
        if (kind == RQ_PACKET && !count_reports_only)
          fail($sformatf("report queue: the rules lose a packet report arriving in cycle %0d, which the report check expects", t));
        return;
      end
      rq_kind.push_back(kind);
      rq_from.push_back(t + 1);
    endtask

    // the lost_reports count that a STATUS word written now carries
    static function automatic int status_lost_count();
      int count;
      count = pr_status_lost - pr_lost_base;
      return (count > 255) ? 255 : count;
    endfunction

    // a packet's format as CONTROL stands at its snapshot, r0 + 3
    static task automatic take_format(input int p, input int t);
      int k;
      int symbols;
      int sent;
      bit ht;
      k = pk_tag[p] - 1;
      case (pr_control[2:1])
        2'd1: ht = 1'b0;
        2'd2: ht = 1'b1;
        default: ht = (k >= 0) ? expect_ht[k] : 1'b0;
      endcase
      pk_ht[p] = ht;
      if (k < 0) return;
      expect_snapshot[k] = t;
      if (ht == expect_ht[k]) return;
      symbols = expect_cut_symbols[k];
      if (!expect_format_free[k] || !ht || symbols < 0) begin
        fail($sformatf("tone timing: %s takes CONTROL %08h in cycle %0d, a format its vectors do not hold", expect_label[k], pr_control, t));
        return;
      end

      // an HT-mixed packet holds back symbols 3 and 4, and its later symbols carry 56 tones
      sent = ((symbols < 3) ? symbols : 3) + ((symbols > 5) ? symbols - 5 : 0);
      expect_ht[k] = 1'b1;
      expect_values[k] = 1'b0;
      expect_tone_count[k] = LEGACY_TONES * ((symbols < 3) ? symbols : 3) + 56 * ((symbols > 5) ? symbols - 5 : 0);
      expect_report_data[k] = {1'b1, 15'd0, 16'(sent)};
    endtask

    // one cycle of the predictor, after the monitor has sampled the ports
    static task automatic predictor_step();
      int t;
      int p;
      bit restart_cycle;
      bit bank_read;
      bit bank_write;
      bit tone_write;
      bit access;
      bit hold;
      int written;
      t = port_cycle;
      if (!pr_on) begin
        predictor_clear(1'b1, t);
        pr_on = 1'b1;
      end

      // a WRITE data word taken in w is in CONTROL from w + 1
      if (pr_control_at <= t) begin
        pr_control = pr_control_next;
        pr_control_at = PR_NEVER;
      end

      // command handler and status port
      status_step(t);
      handler_step(t);
      restart_cycle = t >= pr_restart_first && t <= pr_restart_last;
      if (t == pr_restart_first) pr_restarts++;

      // equalizer phase, its accesses and its store writes in t
      equalizer_advance(t);
      equalizer_accesses(t, bank_read, bank_write, tone_write);
      if (restart_cycle) begin
        bank_read = 1'b0;
        bank_write = 1'b0;
      end
      access = 1'b0;
      written = -1;
      if (equalizer_phase_covers(t)) equalizer_store(t, access, written);
      if (written >= 0) begin
        store_serial[written] = pr_estimates;
        store_taps[written] = eq_phase == PR_COPY;
      end
      readback_step(t, restart_cycle);

      // tone port
      port_step(t, tone_write, restart_cycle);
      if (t == pr_restart_first && pr_tone_transfer_last != seen_tone_transfer_last)
        fail($sformatf("tone timing: last tone transfer before the restart in cycle %0d predicted in cycle %0d, seen in %0d", t, pr_tone_transfer_last, seen_tone_transfer_last));

      // front half, engine and equalizer
      hold = predicted_hold(t);
      front_step(t, restart_cycle, hold, predicted_marker_hold());
      engine_step(t, bank_read || bank_write, bank_write);

      // The engine's queue holds 16 entries. A push in t counts every entry that the equalizer had
      // not taken before t, since the chapter does not let a take in t make room.
      if (q_tail - q_head > pr_queue_peak) pr_queue_peak = q_tail - q_head;
      if (!restart_cycle && q_tail - q_head > ENGINE_QUEUE) predictor_lost(queue_overflow());
      if (!restart_cycle) equalizer_take(t);

      // format snapshots
      while (snap_at.size() > 0 && snap_at[0] <= t) begin
        p = snap_packet.pop_front();
        void'(snap_at.pop_front());
        take_format(p, t);
      end

      // aborted packets lost at the abort counts' limit
      while (lost_abort_at.size() > 0 && lost_abort_at[0] <= t) begin
        void'(lost_abort_at.pop_front());
        pr_aborts_lost++;
        if (pr_control[0]) begin
          pr_aborts_lost_reported++;
          pr_status_lost++;
        end
      end

      // report arrivals
      if (t == pr_bist_done_at) report_arrive(RQ_BIST, t);
      while (rq_packet_arrive.size() > 0 && rq_packet_arrive[0] <= t) begin
        void'(rq_packet_arrive.pop_front());
        report_arrive(RQ_PACKET, t);
      end
      while (rq_busy_arrive.size() > 0 && rq_busy_arrive[0] <= t) begin
        void'(rq_busy_arrive.pop_front());
        report_arrive(RQ_BUSY, t);
      end

      // bist_done as the accepted edges leave it
      if (t == pr_bist_clear_at) pr_bist_expect = 1'b0;
      if (t == pr_bist_done_at) pr_bist_expect = 1'b1;
      if (bist_done !== pr_bist_expect)
        fail($sformatf("BIST timing: bist_done is %b in cycle %0d, predicted %b (last accepted edge in cycle %0d)", bist_done, t, pr_bist_expect, pr_bist_until - BIST_ACTIVE_CYCLES));

      // a bist_start edge, judged on the state after the cycle's pops, takes and offers
      if (bist_start === 1'b1 && !pr_bist_previous) begin
        if (pr_markers_due == 0 && !(t >= rs_from && t <= rs_until) && t >= pr_bist_until) begin
          if (!predicted_idle()) predictor_lost("a BIST edge that the rules accept with items left in the data path");
          pr_bist_until = t + BIST_ACTIVE_CYCLES;
          pr_bist_clear_at = t + 2;
          pr_bist_done_at = t + BIST_ACTIVE_CYCLES + 1;
          pr_valid = 0;
          pr_bists++;
        end else pr_bist_refusals++;
      end
      pr_bist_previous = bist_start === 1'b1;


      // sample presented now, offered in the next cycle
      pr_offer_valid = smp_valid === 1'b1;
      pr_offer_start = smp_start === 1'b1;
      pr_offer_tag = smp_tag;

      // a restart cycle clears the data path at its end
      if (restart_cycle) begin
        drop_symbol_events(t, "a RESTART");
        predictor_clear(1'b0, t);
      end
    endtask

    // symbols cut by a restart or reset: what is left on either side must match
    static task automatic drop_symbol_events(input int t, input string why);
      compare_symbol_events(t);
      if (pe_first.size() > 0) fail($sformatf("tone timing: %s predicted with tone_last in cycle %0d, not seen before %s", pe_label[0], pe_last[0], why));
      if (ae_first.size() > 0) fail($sformatf("tone timing: a symbol seen with tone_last in cycle %0d was not predicted before %s", ae_last[0], why));
      pe_first.delete();
      pe_last.delete();
      pe_label.delete();
      ae_first.delete();
      ae_last.delete();
    endtask

    // a command word transferred in t reaches the handler's buffer in t + 2
    static task automatic predictor_command(input logic [31:0] word, input int t);
      logic [7:0] opcode;
      hq_word.push_back(word);
      hq_ready.push_back(t + 2);
      hq_header.push_back(pr_command_left == 0);
      if (pr_command_left > 0) begin
        pr_command_left--;
        return;
      end
      opcode = word[31:24];
      pr_command_left = (opcode == OP_WRITE || opcode == 8'h00 || opcode > OP_RESTART) ? int'(word[23:16]) : 0;
      if (opcode == OP_READ_STORE) rb_pending_address.push_back(int'(word[15:0]));
      if (opcode == OP_RESTART) pr_restart_transfer = t;
    endtask

    // ports of cycle t for the predictor: status words, symbols seen, then one predicted cycle
    static task automatic timing_step();
      bit first_seen;
      logic [31:0] header;
      if (rst_n !== 1'b1 || edges_since_release < 2) begin
        if (pr_on) drop_symbol_events(port_cycle, "rst_n");
        pr_on = 1'b0;

        // bist_start is sampled in reset too, and its level in cycle -1 is the one before cycle 0
        pr_bist_reset_level = bist_start === 1'b1;
        rb_pending_address.delete();
        status_previous_valid = 1'b0;
        status_previous_ready = 1'b0;
        return;
      end

      // status words, the first cycle each is offered
      first_seen = sts_valid === 1'b1 && !(status_previous_valid && !status_previous_ready);
      st_first_seen = first_seen;
      st_word = sts_data;
      if (pr_on) readback_status(port_cycle, first_seen, sts_data, !status_in_packet);

      // symbols seen at the tone port
      if (tone_valid === 1'b1 && tone_ready === 1'b1) seen_tone_transfer_last = port_cycle;
      if (tone_valid === 1'b1 && tone_ready === 1'b1 && tone_last === 1'b1) seen_tone_last = port_cycle;
      if (tone_valid === 1'b1 && !ae_open) begin
        ae_open = 1'b1;
        ae_open_first = port_cycle;
      end
      if (tone_valid === 1'b1 && tone_ready === 1'b1 && tone_last === 1'b1 && ae_open) begin
        ae_first.push_back(ae_open_first);
        ae_last.push_back(port_cycle);
        ae_open = 1'b0;
      end

      predictor_step();
      compare_symbol_events(port_cycle);
      status_previous_valid = sts_valid === 1'b1;
      status_previous_ready = sts_ready === 1'b1;
    endtask

    // ---------------------------------------------------------------- vectors

    static task automatic require_file(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0) fail($sformatf("cannot read %s", path));
      else $fclose(handle);
    endtask

    static task automatic load_case(input int slot, input string name);
      string folder;
      int starts;
      int reports;
      int position;
      int base;
      logic [31:0] header;
      folder = {"tests/cases/", name, "/"};
      require_file({folder, "samples.hex"});
      require_file({folder, "tones.hex"});
      require_file({folder, "reports.hex"});
      require_file({folder, "store.hex"});
      require_file({folder, "config.hex"});
      require_file({folder, "registers.hex"});
      require_file({folder, "coefficients.hex"});
      if (failed) return;

      // clear the slot, then read it
      for (int i = 0; i < SAMPLE_DEPTH; i++) sample_mem[slot*SAMPLE_DEPTH + i] = 64'd0;
      for (int i = 0; i < TONE_DEPTH; i++) tone_mem[slot*TONE_DEPTH + i] = 48'd0;
      for (int i = 0; i < REPORT_DEPTH; i++) report_mem[slot*REPORT_DEPTH + i] = 48'd0;
      for (int i = 0; i < 256; i++) store_mem[slot*256 + i] = 32'd0;
      for (int i = 0; i < CONFIG_DEPTH; i++) config_mem[slot*CONFIG_DEPTH + i] = 48'd0;
      for (int i = 0; i < REGISTER_DEPTH; i++) register_mem[slot*REGISTER_DEPTH + i] = 48'd0;
      for (int i = 0; i < COEFFICIENT_DEPTH; i++) coefficient_mem[slot*COEFFICIENT_DEPTH + i] = 64'd0;
      for (int i = 0; i < PACKET_DEPTH; i++) packet_sent_kind[slot*PACKET_DEPTH + i] = -1;
      $readmemh({folder, "samples.hex"}, sample_mem, slot*SAMPLE_DEPTH);
      $readmemh({folder, "tones.hex"}, tone_mem, slot*TONE_DEPTH);
      $readmemh({folder, "reports.hex"}, report_mem, slot*REPORT_DEPTH);
      $readmemh({folder, "store.hex"}, store_mem, slot*256);
      $readmemh({folder, "config.hex"}, config_mem, slot*CONFIG_DEPTH);
      $readmemh({folder, "registers.hex"}, register_mem, slot*REGISTER_DEPTH);
      $readmemh({folder, "coefficients.hex"}, coefficient_mem, slot*COEFFICIENT_DEPTH);
      case_name[slot] = name;

      // find the end markers
      case_sample_count[slot] = -1;
      for (int i = 0; i < SAMPLE_DEPTH && case_sample_count[slot] < 0; i++) if (sample_mem[slot*SAMPLE_DEPTH + i][62]) case_sample_count[slot] = i;
      case_tone_count[slot] = -1;
      for (int i = 0; i < TONE_DEPTH && case_tone_count[slot] < 0; i++) if (tone_mem[slot*TONE_DEPTH + i][44]) case_tone_count[slot] = i;
      case_report_count[slot] = -1;
      for (int i = 0; i < REPORT_DEPTH && case_report_count[slot] < 0; i++) if (report_mem[slot*REPORT_DEPTH + i][44]) case_report_count[slot] = i;
      case_config_count[slot] = -1;
      for (int i = 0; i < CONFIG_DEPTH && case_config_count[slot] < 0; i++) if (config_mem[slot*CONFIG_DEPTH + i][44]) case_config_count[slot] = i;
      case_register_count[slot] = -1;
      for (int i = 0; i < REGISTER_DEPTH && case_register_count[slot] < 0; i++) if (register_mem[slot*REGISTER_DEPTH + i][44]) case_register_count[slot] = i;
      case_coefficient_count[slot] = -1;
      for (int i = 0; i < COEFFICIENT_DEPTH && case_coefficient_count[slot] < 0; i++) if (coefficient_mem[slot*COEFFICIENT_DEPTH + i][62]) case_coefficient_count[slot] = i;
      if (case_sample_count[slot] < 0 || case_tone_count[slot] < 0 || case_report_count[slot] < 0 || case_config_count[slot] < 0 ||
          case_register_count[slot] < 0 || case_coefficient_count[slot] < 0) begin
        fail($sformatf("case %s: an end-of-list word is missing (samples %0d, tones %0d, reports %0d, config %0d, registers %0d, coefficients %0d)", name,
                       case_sample_count[slot], case_tone_count[slot], case_report_count[slot], case_config_count[slot],
                       case_register_count[slot], case_coefficient_count[slot]));
        return;
      end
      if (case_report_count[slot] % 2 != 0) fail($sformatf("case %s: odd number of report words", name));

      // split the samples at each smp_start
      starts = 0;
      for (int i = 0; i < case_sample_count[slot]; i++) begin
        if (sample_mem[slot*SAMPLE_DEPTH + i][63]) begin
          if (starts >= PACKET_DEPTH) begin
            fail($sformatf("case %s: more than %0d packets", name, PACKET_DEPTH));
            return;
          end
          packet_sample_first[slot*PACKET_DEPTH + starts] = i;
          if (starts > 0) packet_sample_count[slot*PACKET_DEPTH + starts - 1] = i - packet_sample_first[slot*PACKET_DEPTH + starts - 1];
          starts++;
        end
      end
      if (starts > 0) packet_sample_count[slot*PACKET_DEPTH + starts - 1] = case_sample_count[slot] - packet_sample_first[slot*PACKET_DEPTH + starts - 1];

      // pair each packet with its report
      reports = 0;
      for (int i = 0; i + 1 < case_report_count[slot]; i += 2) begin
        header = report_mem[slot*REPORT_DEPTH + i][31:0];
        if (header[31:24] != KIND_REPORT || header[23:16] != 8'd1) begin
          fail($sformatf("case %s: report word %0d is %08h, not a packet report header", name, i, header));
          return;
        end
        if (header[15:8] == REPORT_BIST_BUSY) continue;
        if (reports < PACKET_DEPTH) begin
          packet_report_header[slot*PACKET_DEPTH + reports] = header;
          packet_report_data[slot*PACKET_DEPTH + reports] = report_mem[slot*REPORT_DEPTH + i + 1][31:0];
          packet_symbols[slot*PACKET_DEPTH + reports] = int'(report_mem[slot*REPORT_DEPTH + i + 1][15:0]);
        end
        reports++;
      end
      if (reports != starts) begin
        fail($sformatf("case %s: %0d packet starts but %0d packet reports, so the tones can't be split into packets", name, starts, reports));
        return;
      end
      case_packet_count[slot] = starts;

      // split the tones by each packet's symbol count
      position = 0;
      base = slot*TONE_DEPTH;
      case_estimates[slot] = 1'b0;
      for (int p = 0; p < starts; p++) begin
        packet_tone_first[slot*PACKET_DEPTH + p] = position;
        for (int s = 0; s < packet_symbols[slot*PACKET_DEPTH + p]; s++) begin
          while (position < case_tone_count[slot] && !tone_mem[base + position][40]) position++;
          position++;
        end
        if (position > case_tone_count[slot]) begin
          fail($sformatf("case %s: the reports name more symbols than tones.hex holds", name));
          return;
        end
        packet_tone_count[slot*PACKET_DEPTH + p] = position - packet_tone_first[slot*PACKET_DEPTH + p];
        if (packet_symbols[slot*PACKET_DEPTH + p] > 0) case_estimates[slot] = 1'b1;
      end
      if (position != case_tone_count[slot]) fail($sformatf("case %s: %0d tones left over after the last packet", name, case_tone_count[slot] - position));

      // note the settings that the case runs with
      case_control[slot] = CONTROL_RESET;
      case_lms[slot] = LMS_RESET;
      for (int i = 0; i < case_config_count[slot]; i++) begin
        if (config_mem[slot*CONFIG_DEPTH + i][39:32] == 8'(REG_CONTROL)) case_control[slot] = config_mem[slot*CONFIG_DEPTH + i][31:0];
        if (config_mem[slot*CONFIG_DEPTH + i][39:32] == 8'(REG_LMS)) case_lms[slot] = config_mem[slot*CONFIG_DEPTH + i][31:0];
      end
      note($sformatf("case %s: %0d samples, %0d packets, %0d tones, %0d configuration writes", name,
                     case_sample_count[slot], starts, case_tone_count[slot], case_config_count[slot]));
    endtask

    // read the kind of each packet sent from the case's formats.hex
    static task automatic load_formats(input int slot);
      string path;
      int count;
      path = {"tests/cases/", case_name[slot], "/formats.hex"};
      require_file(path);
      if (failed) return;
      for (int i = 0; i <= PACKET_DEPTH; i++) format_mem[i] = 48'd0;
      $readmemh(path, format_mem);
      count = -1;
      for (int i = 0; i <= PACKET_DEPTH && count < 0; i++) if (format_mem[i][44]) count = i;
      if (count != case_packet_count[slot]) begin
        fail($sformatf("case %s: formats.hex gives %0d packets, the case has %0d", case_name[slot], count, case_packet_count[slot]));
        return;
      end
      for (int p = 0; p < count; p++) begin
        packet_sent_kind[slot*PACKET_DEPTH + p] = int'(format_mem[p][40]);
        packet_sent_symbols[slot*PACKET_DEPTH + p] = int'(format_mem[p][15:0]);
      end
    endtask

    // ---------------------------------------------------------------- expectations and streams

    static function automatic int expect_packet_of(input int slot, input int packet, input string label);
      int k;
      int entry;
      k = expect_count;
      entry = slot*PACKET_DEPTH + packet;
      if (k >= EXPECT_DEPTH) begin
        fail("too many expected packets");
        return 0;
      end
      expect_label[k] = label;
      expect_slot[k] = slot;
      expect_packet[k] = packet;
      expect_tone_first[k] = packet_tone_first[entry];
      expect_tone_count[k] = packet_tone_count[entry];
      expect_tones_got[k] = 0;
      expect_symbols_got[k] = 0;
      expect_stall_cycles[k] = 0;
      expect_stall_passed[k] = 1'b0;
      expect_ht[k] = packet_report_data[entry][31];
      expect_report[k] = control_shadow[0];
      expect_may_refuse[k] = 1'b0;
      expect_refused[k] = 1'b0;
      expect_report_header[k] = packet_report_header[entry];
      expect_report_data[k] = packet_report_data[entry];
      expect_symbol_first_cycle[k] = 0;
      expect_symbol_tones[k] = 0;
      expect_previous_data_cycle[k] = -1;
      expect_sent_kind[k] = packet_sent_kind[entry];
      expect_sent_symbols[k] = packet_sent_symbols[entry];
      expect_report_seen[k] = -1;
      expect_join_cycle[k] = -1;
      expect_estimate_cycle[k] = -1;
      expect_request_cycle[k] = -1;
      expect_marker_pop[k] = -1;
      expect_start_take[k] = -1;
      expect_snapshot[k] = -1;
      expect_format_free[k] = 1'b0;
      expect_values[k] = 1'b1;
      expect_cut_symbols[k] = -1;
      expect_count++;
      return k;
    endfunction

    // push one packet's samples, the first one after first_gap cycles
    static function automatic int stream_packet(input int slot, input int packet, input int first_gap);
      int k;
      int first;
      logic [63:0] word;
      k = expect_packet_of(slot, packet, $sformatf("%s packet %0d", case_name[slot], packet));
      first = packet_sample_first[slot*PACKET_DEPTH + packet];
      for (int i = 0; i < packet_sample_count[slot*PACKET_DEPTH + packet]; i++) begin
        word = sample_mem[slot*SAMPLE_DEPTH + first + i];
        if (i == 0) word[47:32] = 16'(first_gap);
        if (i == 0) word[61:48] = 14'(k + 1);
        sample_queue.push_back(word);
      end
      sample_count_restart = 1'b1;
      return k;
    endfunction

    // symbols of a legacy packet whose windows lie within its first length samples
    static function automatic int symbols_within(input int slot, input int packet, input int length);
      int symbols;
      symbols = 0;
      if (length < ESTIMATE_SAMPLES) return 0;
      while (symbols < packet_symbols[slot*PACKET_DEPTH + packet] && SYMBOL_WINDOW_END + SYMBOL_SAMPLES * symbols <= length) symbols++;
      return symbols;
    endfunction

    // expect a legacy packet cut after length samples: its first symbols, then a report with the given code
    static function automatic int expect_cut(input int slot, input int packet, input int length, input logic [7:0] code, input string label);
      int k;
      int symbols;
      int position;
      int base;
      k = expect_packet_of(slot, packet, label);
      if (length >= ESTIMATE_SAMPLES && (expect_ht[k] || case_control[slot][2:1] == 2'd2)) fail($sformatf("%s: only a legacy packet can be cut after its estimates", label));
      expect_ht[k] = 1'b0;
      expect_sent_kind[k] = -1;
      symbols = symbols_within(slot, packet, length);
      base = slot*TONE_DEPTH + expect_tone_first[k];
      position = 0;
      for (int s = 0; s < symbols; s++) begin
        while (position < expect_tone_count[k] && !tone_mem[base + position][40]) position++;
        position++;
      end
      if (position != LEGACY_TONES * symbols) fail($sformatf("%s: %0d tones in %0d legacy symbols", label, position, symbols));
      expect_tone_count[k] = position;
      expect_cut_symbols[k] = symbols;
      expect_report_header[k] = {KIND_REPORT, 8'd1, (length < ESTIMATE_SAMPLES) ? REPORT_ABORTED : code, 8'd0};
      expect_report_data[k] = {16'd0, 16'(symbols)};
      return k;
    endfunction

    // push the first length samples of a packet, which the idle gap then ends
    static function automatic int stream_cut_packet(input int slot, input int packet, input int length, input int first_gap);
      int k;
      int first;
      logic [63:0] word;
      k = expect_cut(slot, packet, length, REPORT_COMPLETE, $sformatf("%s packet %0d cut after %0d samples", case_name[slot], packet, length));
      first = packet_sample_first[slot*PACKET_DEPTH + packet];
      for (int i = 0; i < length && i < packet_sample_count[slot*PACKET_DEPTH + packet]; i++) begin
        word = sample_mem[slot*SAMPLE_DEPTH + first + i];
        if (i == 0) word[47:32] = 16'(first_gap);
        if (i == 0) word[61:48] = 14'(k + 1);
        sample_queue.push_back(word);
      end
      sample_count_restart = 1'b1;
      return k;
    endfunction

    // push a whole packet with BURST_LENGTH samples in consecutive cycles from sample BURST_SAMPLE;
    // one of them finds the input buffer full, and the rest of the packet is ignored
    static function automatic int stream_burst_packet(input int slot, input int packet, input int first_gap);
      int k;
      int first;
      logic [63:0] word;
      if (symbols_within(slot, packet, BURST_SAMPLE + 1) != symbols_within(slot, packet, BURST_SAMPLE + BURST_LENGTH - 1))
        fail("the burst crosses the end of a symbol window");
      k = expect_cut(slot, packet, BURST_SAMPLE + 1, REPORT_OVERFLOW,
                     $sformatf("%s packet %0d with a burst at sample %0d", case_name[slot], packet, BURST_SAMPLE));
      first = packet_sample_first[slot*PACKET_DEPTH + packet];
      for (int i = 0; i < packet_sample_count[slot*PACKET_DEPTH + packet]; i++) begin
        word = sample_mem[slot*SAMPLE_DEPTH + first + i];
        if (i == 0) word[47:32] = 16'(first_gap);
        if (i == 0) word[61:48] = 14'(k + 1);
        if (i > BURST_SAMPLE && i < BURST_SAMPLE + BURST_LENGTH) word[47:32] = 16'd1;
        sample_queue.push_back(word);
      end
      sample_count_restart = 1'b1;
      return k;
    endfunction

    // push the whole case with its own timing
    static task automatic stream_case(input int slot);
      int first;
      logic [63:0] word;
      first = expect_count;
      for (int p = 0; p < case_packet_count[slot]; p++) void'(expect_packet_of(slot, p, $sformatf("%s packet %0d", case_name[slot], p)));
      for (int i = 0; i < case_sample_count[slot]; i++) begin
        word = sample_mem[slot*SAMPLE_DEPTH + i];
        word[61:48] = word[63] ? 14'(first + 1) : 14'd0;
        if (word[63]) first++;
        sample_queue.push_back(word);
      end
      sample_count_restart = 1'b1;
    endtask

    // one sample with smp_start and nothing after it
    static task automatic push_start_probe(input int first_gap);
      sample_queue.push_back({1'b1, 15'd0, 16'(first_gap), 16'h0100, 16'hFF00});
      sample_count_restart = 1'b1;
    endtask

    static function automatic int case_cycles(input int slot);
      int total;
      total = 0;
      for (int i = 0; i < case_sample_count[slot]; i++) total += int'(sample_mem[slot*SAMPLE_DEPTH + i][47:32]);
      return total;
    endfunction

    static function automatic int packet_cycles(input int slot, input int packet);
      return 6 * packet_sample_count[slot*PACKET_DEPTH + packet];
    endfunction

    // wait until every expected tone and report has arrived
    static task automatic wait_expected(input int limit, input string what);
      int deadline;
      bit waited;
      deadline = cycle + limit;
      waited = 1'b0;
      forever begin
        advance_tone_pointer();
        advance_report_pointer();
        if (tone_pointer >= expect_count && report_pointer >= expect_count && bist_busy_expected == 0) break;
        if (failed) return;
        if (cycle > deadline) begin
          if (tone_pointer < expect_count)
            fail($sformatf("%s: %s stopped after %0d of %0d tones (%0d symbols)", what, expect_label[tone_pointer],
                           expect_tones_got[tone_pointer], expect_tone_count[tone_pointer], expect_symbols_got[tone_pointer]));
          else if (report_pointer < expect_count) fail($sformatf("%s: no report for %s", what, expect_label[report_pointer]));
          else fail($sformatf("%s: %0d BIST_BUSY reports missing", what, bist_busy_expected));
          return;
        end
        wait_sample();
        waited = 1'b1;
      end
      if (waited) tick(1);
    endtask

    static task automatic wait_tones(input int k, input int count, input int limit, input string what);
      int deadline;
      bit waited;
      deadline = cycle + limit;
      waited = 1'b0;
      while (expect_tones_got[k] < count && !failed) begin
        if (cycle > deadline) fail($sformatf("%s: %s has %0d of %0d tones", what, expect_label[k], expect_tones_got[k], count));
        wait_sample();
        waited = 1'b1;
      end
      if (waited) tick(1);
    endtask

    static task automatic wait_samples_sent(input int count, input int limit);
      int deadline;
      bit waited;
      deadline = cycle + limit;
      waited = 1'b0;
      while (samples_sent < count && !failed) begin
        if (cycle > deadline) fail("samples not sent in time");
        wait_sample();
        waited = 1'b1;
      end
      if (waited) tick(1);
    endtask

    // drop everything in flight after a reset or a restart
    static task automatic abandon_expected(input string why);
      for (int k = tone_pointer; k < expect_count; k++) begin
        if (expect_tones_got[k] < expect_tone_count[k] || expect_report[k])
          note($sformatf("%s: %s after %0d of %0d tones", expect_label[k], why, expect_tones_got[k], expect_tone_count[k]));
        expect_tone_count[k] = expect_tones_got[k];
      end
      for (int k = report_pointer; k < expect_count; k++) expect_report[k] = 1'b0;
      tone_pointer = expect_count;
      report_pointer = expect_count;
      bist_busy_expected = 0;
      bist_reports_expected = 0;
      tone_symbol_open = 1'b0;
    endtask

    // ---------------------------------------------------------------- commands

    static task automatic send_command(input logic [7:0] opcode, input logic [7:0] count, input logic [15:0] address, input logic [31:0] data[$]);
      command_queue.push_back({opcode, count, address});
      command_header.push_back(1'b1);
      foreach (data[i]) begin
        command_queue.push_back(data[i]);
        command_header.push_back(1'b0);
      end
    endtask

    static task automatic receive_response(input string what, input int limit, output logic [31:0] header);
      int deadline;
      int length;
      bit waited;
      deadline = cycle + limit;
      header = 32'd0;
      response_data.delete();
      waited = 1'b0;
      while (response_lengths.size() == 0) begin
        if (failed) return;
        if (cycle > deadline) begin
          fail($sformatf("no response to %s within %0d cycles", what, limit));
          return;
        end
        wait_sample();
        waited = 1'b1;
      end
      if (waited) tick(1);
      length = response_lengths.pop_front();
      header = response_words.pop_front();
      for (int i = 1; i < length; i++) response_data.push_back(response_words.pop_front());
    endtask

    static task automatic check_header(input logic [31:0] header, input logic [31:0] expected, input string what);
      if (header !== expected) fail($sformatf("%s: response header %08h, expected %08h", what, header, expected));
    endtask

    static task automatic write_registers(input logic [15:0] address, input logic [31:0] values[$], input logic [7:0] code, input string what);
      logic [31:0] header;
      send_command(OP_WRITE, 8'(values.size()), address, values);
      receive_response(what, 20000, header);
      check_header(header, {8'h81, 8'd0, code, address[7:0]}, what);
    endtask

    static task automatic write_register(input logic [15:0] address, input logic [31:0] value, input logic [7:0] code, input string what);
      logic [31:0] values [$];
      values.push_back(value);
      write_registers(address, values, code, what);
      if (code == CODE_OK && address == REG_CONTROL) control_shadow = value;
      if (code == CODE_OK && address == REG_LMS) lms_shadow = value;
    endtask

    static task automatic read_registers(input logic [15:0] address, input int count, input logic [7:0] code, input string what);
      logic [31:0] header;
      logic [31:0] none [$];
      int words;
      send_command(OP_READ, 8'(count), address, none);
      receive_response(what, 20000, header);
      words = (code == CODE_BAD_COUNT) ? 0 : count;
      check_header(header, {8'h82, 8'(words), code, address[7:0]}, what);
      if (response_data.size() != words) fail($sformatf("%s: %0d data words, expected %0d", what, response_data.size(), words));
      read_words = response_data;
    endtask

    // write a register, let it stand, and read it back
    static task automatic check_readback(input logic [15:0] address, input logic [31:0] value);
      string what;
      if (address == REG_CONTROL) what = $sformatf("CONTROL written with %08h", value);
      else what = $sformatf("LMS written with %08h", value);
      write_register(address, value, CODE_OK, what);
      tick(20);
      read_registers(address, 1, CODE_OK, what);
      if (read_word(0) !== value) fail($sformatf("%s reads %08h", what, read_word(0)));
    endtask

    static function automatic logic [31:0] read_word(input int i);
      return (i < read_words.size()) ? read_words[i] : 32'hDEAD_BEEF;
    endfunction

    static task automatic read_store(input int address, input int count, input logic [7:0] code, input int limit, input string what);
      logic [31:0] header;
      logic [31:0] none [$];
      int words;
      send_command(OP_READ_STORE, 8'(count), 16'(address), none);
      receive_response(what, limit, header);
      words = (code == CODE_OK) ? count : 0;
      check_header(header, {8'h83, 8'(words), code, 8'(address)}, what);
      if (response_data.size() != words) fail($sformatf("%s: %0d data words, expected %0d", what, response_data.size(), words));
      read_words = response_data;
    endtask

    static task automatic compare_store(input int slot, input int address, input string what);
      foreach (read_words[i]) begin
        if (read_words[i] !== store_mem[slot*256 + address + i]) begin
          fail($sformatf("%s: channel store word %0d is %08h, expected %08h", what, address + i, read_words[i], store_mem[slot*256 + address + i]));
          break;
        end
      end
    endtask

    // read all 256 channel store words and compare them with the case's store.hex
    static task automatic check_store(input int slot, input string what);
      if (!case_estimates[slot]) begin
        read_store(0, 1, CODE_INVALID, 20000, {what, ": store with no estimates"});
        note($sformatf("%s: no packet of case %s wrote estimates, readback answered INVALID", what, case_name[slot]));
        return;
      end
      read_store(0, 128, CODE_OK, 60000, what);
      compare_store(slot, 0, what);
      read_store(128, 128, CODE_OK, 60000, what);
      compare_store(slot, 128, what);
      if (!failed) note($sformatf("%s: 256 channel store words match case %s", what, case_name[slot]));
    endtask

    static function automatic string register_name(input logic [15:0] address);
      case (address)
        16'h0004: return "CFO";
        16'h0005: return "SEED_RE";
        16'h0006: return "SEED_IM";
        16'h0007: return "EXPONENT";
        default: return $sformatf("%s %0d", address[0] ? "COEF_IM" : "COEF_RE", (address - REG_COEF) / 2);
      endcase
    endfunction

    // read CFO, SEED, EXPONENT and the coefficients, and compare them with the case's registers.hex
    static task automatic check_registers(input int slot, input string what);
      int coefficients;
      logic [15:0] address;
      logic [31:0] expected;
      // count the coefficient words before any read, because Verilator lost a count kept across the reads
      coefficients = 0;
      for (int i = 0; i < case_register_count[slot]; i++) if (register_mem[slot*REGISTER_DEPTH + i][39:32] >= 8'(REG_COEF)) coefficients++;
      if (coefficients != 2 * iq_taps) fail($sformatf("case %s: registers.hex gives %0d coefficient words, IQ_TAPS %0d has %0d", case_name[slot], coefficients, iq_taps, 2 * iq_taps));
      for (int i = 0; i < case_register_count[slot] && !failed; i++) begin
        address = 16'(register_mem[slot*REGISTER_DEPTH + i][39:32]);
        expected = register_mem[slot*REGISTER_DEPTH + i][31:0];
        read_registers(address, 1, CODE_OK, {what, ": ", register_name(address)});
        if (read_word(0) !== expected) fail($sformatf("%s: %s reads %08h, expected %08h", what, register_name(address), read_word(0), expected));
      end
      if (!failed) note($sformatf("%s: %0d registers match case %s", what, case_register_count[slot], case_name[slot]));
    endtask

    // an ABORTED packet leaves the estimates, the registers and the store as they are; the cut
    // packet comes from another case where its estimates differ, and keeps one sample short of them
    static task automatic check_aborted_keeps(input int slot, input int cut_slot, input string what);
      int k;
      k = stream_cut_packet(cut_slot, 0, ESTIMATE_SAMPLES - 1, 1);
      wait_expected(packet_cycles(cut_slot, 0) + 20000, what);
      check_registers(slot, what);
      check_store(slot, what);
    endtask

    static task automatic apply_config(input int slot);
      for (int i = 0; i < case_config_count[slot]; i++)
        write_register(16'(config_mem[slot*CONFIG_DEPTH + i][39:32]), config_mem[slot*CONFIG_DEPTH + i][31:0], CODE_OK,
                       $sformatf("configuration of case %s", case_name[slot]));
    endtask

    // check the registers that reset defines
    static task automatic check_reset_registers(input string what);
      read_registers(REG_ID, 9, CODE_OK, what);
      verify_reset_registers(1'b0);
    endtask

    // a packet started with the read may already show as open
    static task automatic verify_reset_registers(input bit packet_started);
      if (read_word(0) !== ID_VALUE) fail($sformatf("ID reads %08h", read_word(0)));
      if (read_word(1) !== CONTROL_RESET) fail($sformatf("CONTROL reads %08h after reset", read_word(1)));
      if (read_word(2) !== LMS_RESET) fail($sformatf("LMS reads %08h after reset, expected %08h", read_word(2), LMS_RESET));
      iq_taps = int'(read_word(3)[23:16]);
      if (iq_taps < 2 || iq_taps > 6) fail($sformatf("STATUS gives IQ_TAPS = %0d", iq_taps));
      if ({read_word(3)[31:24], read_word(3)[15:1], read_word(3)[0] & !packet_started} !== 24'd0) fail($sformatf("STATUS reads %08h after reset", read_word(3)));
      for (int i = 4; i < 9; i++) if (read_word(i) !== 32'd0) fail($sformatf("register %0d reads %08h after reset", i, read_word(i)));
      control_shadow = CONTROL_RESET;
      lms_shadow = LMS_RESET;
    endtask

    // ---------------------------------------------------------------- reset

    static task automatic assert_reset(input bit bist_high = 1'b0);
      rst_n = 1'b0;
      reset_acted = 1'b1;
      resets_applied++;
      sample_queue.delete();
      response_words.delete();
      response_lengths.delete();
      abandon_expected("cut by reset");
      reports_complete = 0;
      reports_other = 0;
      restart_window = 1'b0;
      bist_start = bist_high;
    endtask

    // hold rst_n low for the given number of rising edges, from scenario time
    static task automatic pulse_reset(input int low_cycles, input bit bist_high = 1'b0);
      assert_reset(bist_high);
      tick(low_cycles);
      rst_n = 1'b1;
    endtask

    static task automatic start_run();
      rst_n = 1'b1;
      #1;
      assert_reset();
      tick(8);
      rst_n = 1'b1;
      tick(4);
      check_reset_registers("registers after reset");
      note($sformatf("reset done, IQ_TAPS %0d", iq_taps));
    endtask

    static task automatic finish_run();
      logic [31:0] header;
      wait_expected(50000, "end of run");
      tick(200);
      if (response_lengths.size() != 0) fail($sformatf("%0d unclaimed responses", response_lengths.size()));
      if (tone_valid !== 1'b0) fail("tone_valid high at the end of the run");
      if (sts_valid !== 1'b0) fail("sts_valid high at the end of the run");
      if (bist_busy_expected != 0 || bist_reports_expected != 0) fail("reports still expected at the end of the run");
      if (failed) begin
        tick(10);
        return;
      end
      note($sformatf("%0d tones and %0d command words, %0d rst_n pulses", tones_received, command_words_sent, resets_applied));
      compare_symbol_events(port_cycle + 100000);
      $display("TIMING symbols_exact %0d symbols_bounded %0d readback_words %0d status_words %0d turns %0d report_turns %0d reports_lost %0d paced_markers %0d held_slots %0d abort_peak %0d aborts_lost %0d restarts %0d bists %0d refused_edges %0d requests %0d met_input_write %0d delayed_windows %0d",
               pr_symbols_exact, pr_symbols_bounded, pr_readback_words, pr_status_words, pr_turns, pr_report_turns, pr_reports_lost, pr_paced_markers, pr_held_slots,
               pr_abort_peak, pr_aborts_lost, pr_restarts, pr_bists, pr_bist_refusals, pr_requests, pr_requests_met, pr_delayed_windows);
      if (symbols_ended > 0 && pr_symbols_exact == 0) fail("tone timing: no symbol was checked");
      if (failed) begin
        tick(10);
        return;
      end
      $display("BENCH PASS");
      $finish;
    endtask

    // ---------------------------------------------------------------- runs

    // sustained HT-mixed workload: throughput figures
    static task automatic run_workload();
      real symbol_cycles;
      start_run();
      load_case(0, "workload");
      apply_config(0);
      stream_case(0);
      wait_expected(case_cycles(0) + 40000, "workload");
      if (interval_count == 0 || data_symbol_count == 0) begin
        fail("the workload delivered no two consecutive HT data symbols, so symbol_cycles can't be measured");
        return;
      end
      symbol_cycles = interval_sum / real'(interval_count);
      $display("FIGURE symbol_cycles %0.2f", symbol_cycles);
      $display("FIGURE symbol_tones %0d", data_symbol_min_tones);
      note($sformatf("%0d HT data symbols, %0d intervals", data_symbol_count, interval_count));
      if (symbol_cycles > SYMBOL_CYCLES_MAX) fail($sformatf("symbol_cycles %0.2f exceeds %0.0f", symbol_cycles, SYMBOL_CYCLES_MAX));
      if (data_symbol_min_tones < SYMBOL_TONES_MIN) fail($sformatf("symbol_tones %0d below %0d", data_symbol_min_tones, SYMBOL_TONES_MIN));
      check_store(0, "workload");
      check_registers(0, "workload");
    endtask

    // image of the injected imbalance left by the coefficients in read_words, as the mean of
    // |image|^2 / |direct|^2 over tones -edge_tone..edge_tone, in dB below the signal
    static function automatic real coefficient_rejection_db(input int edge_tone);
      real ratio_sum;
      real angle;
      real weight_re;
      real weight_im;
      real plus_re;
      real plus_im;
      real minus_re;
      real minus_im;
      real image_re;
      real image_im;
      real direct_re;
      real direct_im;
      int tones;
      ratio_sum = 0.0;
      tones = 0;
      for (int k = -edge_tone; k <= edge_tone; k++) begin
        if (k == 0) continue;
        plus_re = 0.0;
        plus_im = 0.0;
        minus_re = 0.0;
        minus_im = 0.0;
        for (int m = 0; m < iq_taps; m++) begin
          weight_re = real'($signed(read_word(2 * m))) / COEFFICIENT_ONE;
          weight_im = real'($signed(read_word(2 * m + 1))) / COEFFICIENT_ONE;
          angle = TWO_PI * real'(k * m) / 64.0;
          plus_re += weight_re * $cos(angle) - weight_im * $sin(angle);
          plus_im += weight_re * $sin(angle) + weight_im * $cos(angle);
          minus_re += weight_re * $cos(angle) + weight_im * $sin(angle);
          minus_im += weight_im * $cos(angle) - weight_re * $sin(angle);
        end
        image_re = IRR_NU_RE + IRR_MU_RE * plus_re + IRR_MU_IM * plus_im;
        image_im = IRR_NU_IM + IRR_MU_RE * plus_im - IRR_MU_IM * plus_re;
        direct_re = IRR_MU_RE + IRR_NU_RE * minus_re + IRR_NU_IM * minus_im;
        direct_im = IRR_MU_IM + IRR_NU_RE * minus_im - IRR_NU_IM * minus_re;
        ratio_sum += (image_re * image_re + image_im * image_im) / (direct_re * direct_re + direct_im * direct_im);
        tones++;
      end
      return -10.0 * $log10(ratio_sum / real'(tones));
    endfunction

    // compare the coefficients in read_words with the model's after the given packet
    static task automatic compare_coefficients(input int slot, input int packet, input string what);
      int words;
      int position;
      logic [63:0] entry;
      words = 0;
      for (int i = 0; i < case_coefficient_count[slot]; i++) begin
        entry = coefficient_mem[slot*COEFFICIENT_DEPTH + i];
        if (int'(entry[55:48]) != packet) continue;
        position = int'(entry[39:32]) - int'(REG_COEF);
        words++;
        if (position < 0 || position >= 2 * iq_taps) fail($sformatf("case %s: coefficient word for register %02h with IQ_TAPS %0d", case_name[slot], entry[39:32], iq_taps));
        else if (read_word(position) !== entry[31:0])
          fail($sformatf("%s: %s reads %08h, expected %08h", what, register_name(16'(entry[39:32])), read_word(position), entry[31:0]));
      end
      if (words != 2 * iq_taps) fail($sformatf("case %s: %0d coefficient words for packet %0d, IQ_TAPS %0d has %0d", case_name[slot], words, packet, iq_taps, 2 * iq_taps));
    endtask

    // image rejection on full-band packets after 4,640 data-path samples each, from the live
    // coefficients; then the one-sided packet, measured on its tones, and a cut packet
    static task automatic run_irr();
      real rejection;
      real one_sided;
      int k;
      start_run();
      load_case(0, "irr_full");
      load_case(1, "irr");
      apply_config(0);
      irr_lowest_db = 1.0e9;
      irr_packets_measured = 0;
      for (int p = 0; p < case_packet_count[0] && !failed; p++) begin
        k = stream_packet(0, p, 1);
        wait_expected(packet_cycles(0, p) + 20000, $sformatf("irr_full packet %0d", p));
        read_registers(REG_COEF, 2 * iq_taps, CODE_OK, $sformatf("coefficients after irr_full packet %0d", p));
        compare_coefficients(0, p, $sformatf("irr_full packet %0d", p));
        rejection = coefficient_rejection_db(expect_ht[k] ? 28 : 26);
        if (expect_ht[k]) note($sformatf("irr_full packet %0d, HT-mixed: image %0.2f dB below the signal", p, rejection));
        else note($sformatf("irr_full packet %0d, legacy: image %0.2f dB below the signal", p, rejection));
        if (rejection < irr_lowest_db) irr_lowest_db = rejection;
        irr_packets_measured++;
      end
      if (failed) return;
      if (irr_packets_measured < 8) begin
        fail($sformatf("case irr_full has %0d packets, the figure needs at least 8", irr_packets_measured));
        return;
      end
      $display("FIGURE image_rejection_db %0.2f", irr_lowest_db);
      if (irr_lowest_db < IMAGE_REJECTION_MIN_DB) note($sformatf("lowest of %0d packets %0.2f dB, below the %0.0f dB goal", irr_packets_measured, irr_lowest_db, IMAGE_REJECTION_MIN_DB));
      check_store(0, "irr_full");
      check_registers(0, "irr_full");

      // one-sided packet, image on tones -26..-1 of symbols 50 to 55
      irr_slot = 1;
      apply_config(1);
      k = stream_packet(1, 0, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "irr");
      if (irr_symbols == 0 || irr_signal_power <= 0.0) begin
        fail($sformatf("no tones in the image-rejection window (symbols %0d and later of packet 0)", IRR_FIRST_SYMBOL));
        return;
      end
      if (irr_image_power <= 0.0) begin
        irr_image_power = 1.0;
        note("no image power on tones -26..-1, taken as 1 LSB squared");
      end
      one_sided = 10.0 * $log10(irr_signal_power / irr_image_power);
      note($sformatf("irr, one-sided: %0d symbols, image %0.2f dB below the signal", irr_symbols, one_sided));
      check_store(1, "irr");
      check_registers(1, "irr");
      check_aborted_keeps(1, 0, "irr, then an ABORTED packet");
    endtask

    // whole cases replayed with their own timing
    static task automatic run_cases(input string first, input string second);
      start_run();
      load_case(0, first);
      apply_config(0);
      stream_case(0);
      wait_expected(case_cycles(0) + 40000, first);
      check_store(0, first);
      check_registers(0, first);
      if (second == "") return;
      pulse_reset(8);
      tick(4);
      check_reset_registers("registers after reset");
      load_case(1, second);
      apply_config(1);
      stream_case(1);
      wait_expected(case_cycles(1) + 40000, second);
      check_store(1, second);
      check_registers(1, second);
    endtask

    // packets that end at the delay line's size and at a full input buffer, each followed by a whole packet
    static task automatic run_packet_ends();
      int k;
      load_case(1, "legacy");
      apply_config(1);

      k = stream_cut_packet(1, 0, DELAY_FILL_SAMPLES, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "packet that fills the delay line");
      k = stream_packet(1, 0, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "whole packet after one that filled the delay line");

      k = stream_burst_packet(1, 0, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "packet with a lost sample");
      while (sample_queue.size() > 0 && !failed) tick(1);
      k = stream_packet(1, 0, 1);
      wait_expected(packet_cycles(1, 0) + 20000, "whole packet after an input overflow");

      check_store(1, "after the packet ends");
      check_registers(1, "after the packet ends");
    endtask

    // back-to-back pairs whose first packet is stalled longer each time, so that the second
    // packet's estimate moves through the phases of the sample slot if the stall reaches it
    static task automatic run_stall_pairs(input int first_samples, input int aborted, input int stall_tone, input int stall_first,
                                          input int stall_step, output int met);
      int first;
      int second;
      int phases [6];
      int moved;
      int met_before;
      int delayed;
      load_case(1, "legacy");
      apply_config(1);
      tone_mode = READY_STALL;
      phases = '{0, 0, 0, 0, 0, 0};
      moved = 0;
      met_before = pr_requests_met;
      for (int i = 0; i < PAIR_COUNT && !failed; i++) begin
        delayed = pr_delayed_windows;
        first = stream_cut_packet(1, 0, first_samples, 1);
        for (int a = 0; a < aborted; a++) void'(stream_cut_packet(1, 0, 1, 6));
        second = stream_cut_packet(1, 0, PAIR_SECOND_SAMPLES, 6);
        stall_expect = first;
        stall_at_tone = stall_tone;
        stall_length = stall_first + stall_step * i;
        stall_armed = 1'b1;
        wait_expected(packet_cycles(1, 0) + 20000, $sformatf("pair with a stall of %0d cycles", stall_length));
        if (stall_armed) fail($sformatf("pair %0d: the stall never started", i));
        if (expect_stall_cycles[first] != stall_length)
          fail($sformatf("pair %0d: stall counted %0d cycles, not %0d", i, expect_stall_cycles[first], stall_length));
        if (expect_estimate_cycle[second] >= 0) begin
          phases[(expect_estimate_cycle[second] - expect_join_cycle[second]) % 6]++;
          if (i > 0 && expect_estimate_cycle[second] - expect_join_cycle[second] != expect_estimate_cycle[second - aborted - 2] - expect_join_cycle[second - aborted - 2]) moved++;
        end
        note($sformatf("pair %0d: stall of %0d cycles, second packet joined in cycle %0d, its estimate started %0d cycles later, %0d windows with a delayed last write%s", i, stall_length,
                       expect_join_cycle[second], expect_estimate_cycle[second] - expect_join_cycle[second], pr_delayed_windows - delayed,
                       (expect_request_cycle[second] >= 0) ? $sformatf(", a transform request started in cycle %0d with an input write to another set", expect_request_cycle[second]) : ""));
        tick(100);
      end
      tone_mode = READY_HIGH;
      met = pr_requests_met - met_before;
      note($sformatf("%0d pairs with %0d aborted packets between: second estimate moved in %0d of them, in slot phases 0 to 5 after the join %0d %0d %0d %0d %0d %0d times",
                     PAIR_COUNT, aborted, moved, phases[0], phases[1], phases[2], phases[3], phases[4], phases[5]));
      note($sformatf("%0d transform requests of the equalizer started in a cycle with an input write to another set", met));
    endtask

    // A packet that ends with its last window, five 1-sample packets one slot apart, and a packet.
    // Six markers reach the equalizer back to back, the reorder unit has room for four, and the
    // six reports must all arrive on a free status stream.
    static task automatic marker_burst();
      int lost_before;
      int held_before;
      int paced_before;
      int pops_before;
      int first;
      int last_tone;
      int pop_after;
      string pops;
      lost_before = pr_reports_lost;
      paced_before = pr_paced_markers;
      pops_before = marker_pop.size();

      // send the burst and a last packet, noting the first packet's last tone
      load_case(1, "legacy");
      apply_config(1);
      first = stream_cut_packet(1, 0, MARKER_BURST_SAMPLES, 1);
      for (int a = 0; a < MARKER_BURST_ABORTED; a++) void'(stream_cut_packet(1, 0, 1, 6));
      void'(stream_cut_packet(1, 0, PAIR_SECOND_SAMPLES, 6));
      wait_tones(first, expect_tone_count[first], packet_cycles(1, 0) + 20000, "marker burst");
      last_tone = seen_tone_last;
      wait_expected(packet_cycles(1, 0) + 20000, "packets around five aborted ones");
      if (failed) return;

      // check the reports and the room that the fifth marker waited for
      check_no_loss(lost_before, "the marker burst");
      if (pr_marker_room_cycle < 0) fail("marker burst: no end marker waited for room, so the run no longer makes a fifth marker");
      else note($sformatf("the fifth end marker waited from cycle %0d", pr_marker_room_cycle));

      // check that every abort marker waited for the pop spacing
      pops = "";
      for (int i = pops_before; i < marker_pop.size(); i++) pops = $sformatf("%s %0d", pops, marker_pop[i]);
      note($sformatf("end markers popped in cycles%s, the first packet's last tone in %0d", pops, last_tone));
      if (pr_paced_markers - paced_before != MARKER_BURST_ABORTED)
        fail($sformatf("marker burst: %0d end markers waited for the pop spacing, not %0d", pr_paced_markers - paced_before, MARKER_BURST_ABORTED));

      // put bist_start one cycle before the last abort marker's pop, then in its cycle
      pop_after = marker_pop[pops_before + MARKER_BURST_ABORTED] - last_tone;
      marker_burst_edge(pop_after, 1'b0);
      marker_burst_edge(pop_after, 1'b1);
      check_no_loss(lost_before, "the bursts with a BIST edge");

      // run queue-overflow-01, where the marker hold must keep markers in the data path
      held_before = pr_held_slots;
      queue_overflow_burst(QUEUE_OVERFLOW_ABORTED);
      if (!failed && pr_held_slots == held_before)
        fail($sformatf("queue overflow case: the marker hold held no marker with %0d one-sample packets", QUEUE_OVERFLOW_ABORTED));
      check_no_loss(lost_before, "the one-sample packets of run queue-overflow-01");
    endtask

    // A legacy packet of 636 samples and one-sample packets one a slot behind it, tone_ready at 1.
    // The model fails on a 17th entry in the FFT engine's queue.
    static task automatic queue_overflow_burst(input int aborted);
      int held_before;
      string what;
      what = $sformatf("a packet of %0d samples and %0d one-sample packets", MARKER_BURST_SAMPLES, aborted);
      held_before = pr_held_slots;
      load_case(1, "legacy");
      apply_config(1);
      void'(stream_cut_packet(1, 0, MARKER_BURST_SAMPLES, 1));
      for (int a = 0; a < aborted; a++) void'(stream_cut_packet(1, 0, 1, 6));
      wait_expected(packet_cycles(1, 0) + 20000, what);
      if (!failed) note($sformatf("queue overflow: %s, engine queue peak %0d, markers held in %0d slots", what, pr_queue_peak, pr_held_slots - held_before));
    endtask

    // check that no report was lost on a free stream, in STATUS.lost_reports and in the rules
    static task automatic check_no_loss(input int lost_before, input string what);
      if (failed) return;
      read_registers(REG_STATUS, 1, CODE_OK, {"STATUS after ", what});
      if (read_word(0)[15:8] !== 8'd0) fail($sformatf("%s: STATUS reads %08h, lost_reports not 0", what, read_word(0)));
      if (pr_reports_lost != lost_before) fail($sformatf("%s: the rules lost %0d reports", what, pr_reports_lost - lost_before));
      if (!failed) note($sformatf("%s: no report lost, STATUS.lost_reports 0", what));
    endtask

    // The burst without the last packet. Its BIST edge is accepted only once every abort marker
    // has been popped, so the edge shows the pop spacing, which the reports on a free stream do not.
    static task automatic marker_burst_edge(input int pop_after, input bit accept);
      int first;
      int pops_before;
      int edge_cycle;
      int started;
      int bists_before;
      string what;
      string outcome;
      if (failed) return;
      if (accept) begin
        what = "bist_start in the cycle of the last abort marker's pop";
        outcome = "accepted";
      end else begin
        what = "bist_start one cycle before the last abort marker's pop";
        outcome = "refused";
      end

      // send the burst and wait for the first packet's last tone
      pops_before = marker_pop.size();
      first = stream_cut_packet(1, 0, MARKER_BURST_SAMPLES, 1);
      for (int a = 0; a < MARKER_BURST_ABORTED; a++) void'(stream_cut_packet(1, 0, 1, 6));
      wait_tones(first, expect_tone_count[first], packet_cycles(1, 0) + 20000, what);

      // raise bist_start in the planned cycle
      edge_cycle = seen_tone_last + pop_after - (accept ? 0 : 1);
      wait_cycle(edge_cycle);
      if (accept) bist_reports_expected++;
      bists_before = pr_bists;
      started = cycle;
      pulse_bist_start();
      wait_expected(20000, what);
      if (failed) return;

      // check that the rules popped and decided as planned
      if (marker_pop.size() != pops_before + MARKER_BURST_ABORTED + 1 || marker_pop[pops_before + MARKER_BURST_ABORTED] != seen_tone_last + pop_after)
        fail($sformatf("%s: the rules popped the last abort marker in cycle %0d, not %0d", what, marker_pop[marker_pop.size() - 1], seen_tone_last + pop_after));
      if (pr_bists - bists_before != (accept ? 1 : 0)) fail($sformatf("%s: the rules did not find the edge %s", what, outcome));
      if (accept) wait_bist_done(started, what);
      note($sformatf("%s: %s", what, outcome));
    endtask

    static task automatic run_marker_burst();
      start_run();
      marker_burst();
    endtask

    // ---------------------------------------------------------------- report polling

    static function automatic int markers_unpopped();
      int count;
      count = 0;
      for (int i = marker_live; i < marker_pop.size(); i++) if (marker_pop[i] < 0) count++;
      return count;
    endfunction

    // end and abort markers between the data path's decision and the push onto the engine's queue
    static function automatic int markers_in_flight();
      int count;
      count = (pr_marker_push_at != PR_NEVER) ? 1 : 0;
      foreach (pipe_kind[i]) if (pipe_kind[i] != 0) count++;
      return count;
    endfunction

    static function automatic int markers_queued();
      int count;
      count = 0;
      for (int e = q_head; e < q_tail; e++) if (q_kind[e % PR_QUEUE] == 1) count++;
      return count;
    endfunction

    // check a READ of STATUS against the count that the rules give its word
    static task automatic check_status_read(input logic [31:0] header, input string what);
      int count;
      int expected;
      poll_reads++;
      check_header(header, {8'h82, 8'd1, CODE_OK, 8'(REG_STATUS)}, what);
      if (response_data.size() != 1) begin
        fail($sformatf("%s: %0d data words, expected 1", what, response_data.size()));
        return;
      end
      if (response_data[0][31:24] !== 8'd0 || int'(response_data[0][23:16]) != iq_taps)
        fail($sformatf("%s: STATUS %08h, expected bits 31:24 clear and IQ_TAPS %0d", what, response_data[0], iq_taps));
      count = int'(response_data[0][15:8]);
      if (pr_status_counts.size() == 0) begin
        fail($sformatf("%s: STATUS %08h returned, but the model formed no STATUS word", what, response_data[0]));
        return;
      end
      expected = pr_status_counts.pop_front();
      if (count != expected) fail($sformatf("%s: STATUS %08h carries lost_reports %0d, the rules give %0d", what, response_data[0], count, expected));
      poll_count_sum += count;
      poll_last_count = count;
      if (count != 0) poll_nonzero++;
    endtask

    // One cycle of a controller that reads STATUS with sts_ready at 1. Each header is transferred
    // poll_gap cycles after the transfer of the previous response's sts_last, and a negative gap
    // keeps a header always waiting at cmd_ready.
    static task automatic poll_step(input string what);
      int t;
      logic [31:0] header;
      logic [31:0] none [$];
      t = cycle + 1 - zero_edge;

      // check that the last header went out in its planned cycle
      if (poll_planned >= 0 && t > poll_planned) begin
        if (command_cycle != poll_planned)
          fail($sformatf("%s: READ header planned for cycle %0d, the last header transferred in cycle %0d", what, poll_planned, command_cycle));
        poll_planned = -1;
      end

      // take a finished response and plan the next header
      if (response_lengths.size() > 0) begin
        receive_response(what, 0, header);
        poll_outstanding--;
        check_status_read(header, $sformatf("%s, READ %0d", what, poll_reads + 1));
        if (poll_gap > 0) poll_next = response_last_cycle + poll_gap;
      end
      if (!poll_on) return;

      // send the next header
      if (poll_gap < 0) begin
        if (t >= poll_next && command_queue.size() < 2) begin
          send_command(OP_READ, 8'd1, REG_STATUS, none);
          poll_outstanding++;
        end
      end else if ((poll_outstanding == 0 && t == poll_next) ||
                   (poll_gap == 0 && poll_outstanding == 1 && sts_valid === 1'b1 && sts_last === 1'b1 && status_in_packet && status_packet[0][31:24] == 8'h82)) begin
        // with a gap of 0 the header goes with the response's sts_last
        send_command(OP_READ, 8'd1, REG_STATUS, none);
        poll_outstanding++;
        poll_planned = t;
        poll_headers.push_back(t);
      end
    endtask

    // Poll until every expected tone and report has arrived, letting the held tone go in cycle
    // release_cycle, then take the last responses.
    static task automatic poll_run(input int release_cycle, input int limit, input string what);
      int deadline;
      deadline = cycle + limit;
      while (!failed) begin
        if (cycle + 1 - zero_edge == release_cycle) stall_active = 1'b0;
        poll_step(what);
        advance_tone_pointer();
        advance_report_pointer();
        if (tone_pointer >= expect_count && report_pointer >= expect_count) break;
        if (cycle > deadline) begin
          if (tone_pointer < expect_count) fail($sformatf("%s: %s stopped after %0d of %0d tones", what, expect_label[tone_pointer], expect_tones_got[tone_pointer], expect_tone_count[tone_pointer]));
          else fail($sformatf("%s: no report for %s", what, expect_label[report_pointer]));
          return;
        end
        tick(1);
      end
      poll_on = 1'b0;
      while ((poll_outstanding > 0 || response_lengths.size() > 0) && !failed) begin
        if (cycle > deadline) begin
          fail($sformatf("%s: %0d READs of STATUS unanswered", what, poll_outstanding));
          return;
        end
        tick(1);
        poll_step(what);
      end
    endtask

    // losses that the rules make in a pass are taken off the report check, packet by packet
    static task automatic pass_begin(input bit allow_losses);
      burst_first = expect_count;
      losses_allowed = allow_losses;
      poll_reads = 0;
      loss_expect_offset = expect_count - pr_packet_reports;
      lost_report_cycle.delete();
      lost_report_expect.delete();
      poll_headers.delete();
      poll_count_sum = 0;
      poll_nonzero = 0;
    endtask

    // read STATUS once the traffic has gone; the count stays until rst_n, so the last word carries
    // every loss since then
    static task automatic pass_end(input int lost, input string what);
      logic [31:0] header;
      logic [31:0] none [$];
      string losses;
      if (failed) return;
      send_command(OP_READ, 8'd1, REG_STATUS, none);
      receive_response({what, ": STATUS after the traffic"}, 2000, header);
      check_status_read(header, {what, ": STATUS after the traffic"});
      if (poll_last_count != pr_status_lost - pr_lost_base)
        fail($sformatf("%s: STATUS.lost_reports %0d after the traffic, %0d reports lost since rst_n", what, poll_last_count, pr_status_lost - pr_lost_base));
      losses = "";
      foreach (lost_report_cycle[i])
        losses = $sformatf("%s, report %0d of the burst arriving in cycle %0d", losses, lost_report_expect[i] - burst_first + 1, lost_report_cycle[i]);
      note($sformatf("%s: %0d READs of STATUS, %0d reports lost%s, %0d STATUS words with a count, the last %0d",
                     what, poll_reads, lost, losses, poll_nonzero, poll_last_count));
      losses_allowed = 1'b0;
    endtask

    // Hold the last tone of a legacy packet from its offer and let it go so that the first marker is
    // popped in a planned cycle p0 of slot phase 0. The one-sample packets are placed so that their
    // markers are decided in every slot up to p0 - 4 and on, so at p0 the reorder unit holds 4, the
    // queue 11 and 5 are on their way. The take in p0 + 1 leaves 10 entries, no marker is ever held,
    // and the pops stay 4 cycles apart for 42 pops. A controller reads STATUS from p0 - lead on.
    static task automatic backlog_pass(input int gap, input int lead, input bit normal, input string what, output int lost);
      int first;
      int t;
      int p0;
      int release_cycle;
      int deadline;
      int held_before;
      int pops_before;
      int in_flight;
      int lost_before;
      string headers;
      if (failed) return;
      lost_before = pr_reports_lost;
      held_before = pr_held_slots;
      pass_begin(gap < poll_limit_gap);
      note($sformatf("%s: run of %0d pops 4 cycles apart, READ of STATUS %0d cycles after each response", what, BACKLOG_RUN, gap));
      pops_before = marker_pop.size();
      first = stream_cut_packet(1, 0, BACKLOG_SAMPLES, 1);

      // hold the last tone from its offer
      tone_mode = READY_STALL;
      stall_expect = first;
      stall_at_tone = expect_tone_count[first] - 1;
      stall_length = STALL_LIMIT;
      stall_armed = 1'b1;
      deadline = cycle + packet_cycles(1, 0) + 20000;
      while (!(stall_active && tone_valid === 1'b1) && !failed) begin
        if (cycle > deadline) fail($sformatf("%s: the last tone was never offered", what));
        tick(1);
      end

      // plan p0, the release, the first header and the one-sample packets
      t = cycle - zero_edge;
      p0 = t + ((lead > BACKLOG_START_LEAD) ? lead : BACKLOG_START_LEAD) + 6;
      while (p0 % 6 != 0) p0++;
      release_cycle = p0 - 2;
      marker_push.delete();
      for (int a = 0; a < BACKLOG_ABORTED + BACKLOG_STRETCH; a++) void'(stream_cut_packet(1, 0, 1, (a == 0) ? p0 - BACKLOG_START_LEAD - t : 6));
      if (normal) void'(stream_cut_packet(1, 0, PAIR_SECOND_SAMPLES, 6));
      note($sformatf("%s: last tone held from cycle %0d; first one-sample packet in %0d, release in %0d, first pop p0 %0d, first header %0d",
                     what, t, p0 - BACKLOG_START_LEAD, release_cycle, p0, p0 - lead));
      poll_gap = gap;
      poll_next = p0 - lead;
      poll_outstanding = 0;
      poll_planned = -1;
      poll_on = 1'b1;

      // poll up to p0 and check the state that the first pop finds
      while (cycle + 1 - zero_edge < p0 && !failed) begin
        if (cycle + 1 - zero_edge == release_cycle) stall_active = 1'b0;
        poll_step(what);
        tick(1);
      end
      in_flight = markers_in_flight();
      if (!failed && (markers_unpopped() != 4 || markers_queued() != BACKLOG_QUEUED || q_tail - q_head != BACKLOG_QUEUED || in_flight != BACKLOG_FLIGHT))
        fail($sformatf("%s: in cycle %0d %0d markers in the reorder unit, %0d in the engine's queue with %0d windows and %0d on their way, the case needs 4, %0d and %0d",
                       what, p0, markers_unpopped(), markers_queued(), q_tail - q_head - markers_queued(), in_flight, BACKLOG_QUEUED, BACKLOG_FLIGHT));
      else if (!failed) note($sformatf("%s: in cycle p0 4 markers wait in the reorder unit, %0d in the engine's queue and %0d on their way", what, BACKLOG_QUEUED, BACKLOG_FLIGHT));
      poll_run(-1, packet_cycles(1, 0) + 20000, what);
      tone_mode = READY_HIGH;

      // check the pop, the pushes behind it and the run of pops
      if (!failed && expect_marker_pop[first] != p0)
        fail($sformatf("%s: the rules popped the first marker in cycle %0d, not in the planned cycle %0d", what, expect_marker_pop[first], p0));
      for (int m = 0; m <= BACKLOG_FLIGHT && !failed; m++) begin
        if (marker_push.size() <= BACKLOG_ABORTED - BACKLOG_FLIGHT + m || marker_push[BACKLOG_ABORTED - BACKLOG_FLIGHT + m] != p0 + 6 * m + 4)
          fail($sformatf("%s: marker %0d pushed in cycle %0d, not in p0 + %0d", what, BACKLOG_ABORTED - BACKLOG_FLIGHT + m + 2,
                         (marker_push.size() > BACKLOG_ABORTED - BACKLOG_FLIGHT + m) ? marker_push[BACKLOG_ABORTED - BACKLOG_FLIGHT + m] : -1, 6 * m + 4));
      end
      for (int i = 1; i <= BACKLOG_RUN && !failed; i++) begin
        if (marker_pop.size() <= pops_before + i) fail($sformatf("%s: only %0d markers popped", what, marker_pop.size() - pops_before));
        else if ((marker_pop[pops_before + i] - marker_pop[pops_before + i - 1] == 4) != (i < BACKLOG_RUN))
          fail($sformatf("%s: pop %0d in cycle %0d, pop %0d in cycle %0d, the run of pops 4 cycles apart is %0d long", what, i, marker_pop[pops_before + i - 1],
                         i + 1, marker_pop[pops_before + i], BACKLOG_RUN));
      end
      if (!failed && pr_held_slots != held_before) fail($sformatf("%s: the marker hold held markers in %0d slots", what, pr_held_slots - held_before));

      // one cycle short of the chapter's limit, at its alignment, the headers go where it says
      if (!failed && gap == POLL_GAP - 1 && lead == POLL_LEAD) begin
        headers = "";
        foreach (poll_headers[i]) begin
          if (i > 0 && i < 6) headers = {headers, ", "};
          if (i < 6) headers = $sformatf("%sp0 %s %0d", headers, (poll_headers[i] < p0) ? "-" : "+", (poll_headers[i] < p0) ? p0 - poll_headers[i] : poll_headers[i] - p0);
        end
        note($sformatf("%s: READ headers in %s", what, headers));
        foreach (POLL_LOST_HEADERS[i])
          if (i >= poll_headers.size() || poll_headers[i] != p0 + POLL_LOST_HEADERS[i])
            fail($sformatf("%s: READ header %0d in cycle %0d, the interface chapter gives p0 + %0d", what, i + 1, (i < poll_headers.size()) ? poll_headers[i] : -1, POLL_LOST_HEADERS[i]));
      end
      if (!failed) note($sformatf("%s: %0d pops 4 cycles apart from p0 to p0 + %0d, no marker held, last tone held for %0d counted stall cycles", what,
                                  BACKLOG_RUN, 4 * (BACKLOG_RUN - 1), expect_stall_cycles[first]));
      lost = pr_reports_lost - lost_before;
      pass_end(lost, what);
    endtask

    // Row M2 of the design review: a legacy packet of 1120 samples and twelve one-sample packets a
    // slot apart, started in a phase-0 cycle so that the first pop lies a fixed distance after it.
    static task automatic m2_pass(input int gap, input int lead, input string what, output int lost);
      int first;
      int start;
      int lost_before;
      if (failed) return;
      lost_before = pr_reports_lost;
      pass_begin(gap < poll_limit_gap);
      while ((cycle + 1 - zero_edge) % 6 != 0) tick(1);
      start = cycle + 1 - zero_edge;
      first = stream_cut_packet(1, 0, M2_SAMPLES, 1);
      for (int a = 0; a < M2_ABORTED; a++) void'(stream_cut_packet(1, 0, 1, 6));
      poll_gap = gap;
      poll_next = start + M2_FIRST_POP - lead;
      poll_outstanding = 0;
      poll_planned = -1;
      poll_on = 1'b1;
      poll_run(-1, packet_cycles(1, 0) + 20000, what);
      if (!failed) note($sformatf("%s: packet started in cycle %0d, first pop in cycle %0d (%0d later)", what, start, expect_marker_pop[first], expect_marker_pop[first] - start));
      if (!failed && expect_marker_pop[first] != start + M2_FIRST_POP)
        fail($sformatf("%s: the rules popped the first marker %0d cycles after the start, not %0d", what, expect_marker_pop[first] - start, M2_FIRST_POP));
      lost = pr_reports_lost - lost_before;
      pass_end(lost, what);
    endtask

    // STATUS read through the largest backlog of end markers and through row M2 of the design
    // review, at the limit of the interface chapter's rule and past it
    static task automatic report_polling();
      int lost;
      int lost_before;
      lost_before = pr_reports_lost;
      load_case(1, "legacy");
      apply_config(1);
      status_mode = READY_HIGH;
      command_gap_percent = 0;
      pr_status_counts.delete();

      // the interface chapter's figures, or those given as plusargs
      if (!$value$plusargs("poll_gap=%d", poll_limit_gap)) poll_limit_gap = POLL_GAP;
      if (!$value$plusargs("poll_lead=%d", poll_lead)) poll_lead = POLL_LEAD;
      if (!$value$plusargs("poll_lost=%d", poll_lost_report)) poll_lost_report = POLL_LOST_REPORT;
      note($sformatf("report polling: limit %0d cycles, first header %0d cycles before p0, report %0d of the burst lost one cycle short",
                     poll_limit_gap, poll_lead, poll_lost_report));

      // at the limit no report is lost, and every STATUS word reads 0
      backlog_pass(poll_limit_gap, poll_lead, 1'b1, "at the limit", lost);
      if (!failed && (lost != 0 || poll_nonzero != 0)) fail($sformatf("at the limit: %0d reports lost, %0d STATUS words with a count", lost, poll_nonzero));
      m2_pass(poll_limit_gap, poll_lead, "row M2 at the limit", lost);
      if (!failed && (lost != 0 || poll_nonzero != 0)) fail($sformatf("row M2 at the limit: %0d reports lost, %0d STATUS words with a count", lost, poll_nonzero));

      // one cycle short of the limit the report that the chapter names is lost
      backlog_pass(poll_limit_gap - 1, poll_lead, 1'b0, "one cycle short of the limit", lost);
      if (!failed && (lost != 1 || lost_report_expect.size() != 1)) fail($sformatf("one cycle short of the limit: the rules lost %0d reports, the interface chapter gives 1", lost));
      else if (!failed && lost_report_expect[0] - burst_first + 1 != poll_lost_report)
        fail($sformatf("one cycle short of the limit: the rules lost report %0d of the burst, the interface chapter gives report %0d", lost_report_expect[0] - burst_first + 1, poll_lost_report));

      // row M2 with a READ always waiting, and with each header sent with the last response's sts_last
      m2_pass(-1, poll_lead, "row M2 with a READ always waiting", lost);
      if (!failed && lost == 0) fail("row M2 with a READ always waiting: no report lost, so the case no longer shows the limit");
      m2_pass(0, poll_lead, "row M2 with a gap of 0", lost);
      if (!failed) note($sformatf("report polling: %0d reports lost in all, engine queue peak %0d", pr_reports_lost - lost_before, pr_queue_peak));
    endtask

    static task automatic run_report_polling();
      start_run();
      report_polling();
    endtask

    // Not a sign-off run: the case of run queue-overflow-01 with +aborted one-sample packets
    static task automatic run_queue_overflow();
      int aborted;
      start_run();
      if (!$value$plusargs("aborted=%d", aborted)) aborted = QUEUE_OVERFLOW_ABORTED;
      queue_overflow_burst(aborted);
      check_no_loss(0, $sformatf("%0d one-sample packets", aborted));
    endtask

    // The second sweep must start a transform request of the equalizer while an input write to
    // another set is pending, the case that mutant 33 of the sign-off draw delays.
    static task automatic run_backtoback();
      int met;
      run_cases("backtoback", "");
      run_packet_ends();
      run_stall_pairs(PAIR_FIRST_SAMPLES, 0, PAIR_STALL_TONE, PAIR_STALL_CYCLES, 1, met);
      run_stall_pairs(WAIT_FIRST_SAMPLES, WAIT_ABORTED, WAIT_STALL_TONE, WAIT_STALL_CYCLES, 1, met);
      if (met == 0) fail("back-to-back pairs: no transform request of the equalizer met an input write to another set");
    endtask

    // HT-mixed packets, auto-detected and forced
    static task automatic run_ht();
      bit last_ht;
      edge_tones = 0;
      run_cases("ht_auto", "ht_forced");
      if (failed) return;
      last_ht = packet_report_data[PACKET_DEPTH + case_packet_count[1] - 1][31];
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after ht_forced");
      if (read_word(0)[3] !== last_ht) fail($sformatf("STATUS.last packet HT is %b, expected %b", read_word(0)[3], last_ht));
      note($sformatf("%0d HT data symbols, %0d tones at +-27 and +-28", data_symbol_count, edge_tones));
      if (data_symbol_count == 0) fail("no HT data symbol in ht_auto and ht_forced");
      if (edge_tones != 4 * data_symbol_count) fail($sformatf("%0d tones at +-27, +-28 in %0d HT data symbols", edge_tones, data_symbol_count));
      check_aborted_keeps(1, 0, "ht_forced, then an ABORTED packet of ht_auto");
      run_format_auto();
    endtask

    // Auto format from reset on legacy packets of every modulation and on HT-mixed packets with
    // requirement 7's impairments. Every report and symbol width must follow the kind sent.
    static task automatic run_format_auto();
      int checked;
      int legacy;
      pulse_reset(8);
      tick(4);
      check_reset_registers("registers after reset");
      load_case(0, "format_auto");
      load_formats(0);
      apply_config(0);
      if (failed) return;
      checked = kinds_checked;
      legacy = 0;
      for (int p = 0; p < case_packet_count[0]; p++) if (packet_sent_kind[p] == 0) legacy++;
      stream_case(0);
      wait_expected(case_cycles(0) + 40000, "format_auto");
      if (failed) return;
      if (kinds_checked - checked != case_packet_count[0])
        fail($sformatf("format_auto: %0d of %0d reports checked against the kind sent", kinds_checked - checked, case_packet_count[0]));
      note($sformatf("format_auto: %0d legacy and %0d HT-mixed packets, every report and symbol width as sent", legacy,
                     case_packet_count[0] - legacy));
      check_store(0, "format_auto");
      check_registers(0, "format_auto");
    endtask

    // stall allowance
    static task automatic run_stalls();
      int packets;
      int first_stall;
      int k;
      start_run();
      load_case(0, "legacy");
      apply_config(0);
      packets = case_packet_count[0];
      if (packets == 0) begin
        fail("case legacy has no packet");
        return;
      end

      // stall twice up to the allowance, which loses nothing
      tone_mode = READY_STALL;
      k = stream_packet(0, 0, 1);
      first_stall = packet_tone_count[0] / 4 + 7;
      stall_expect = k;
      stall_at_tone = first_stall;
      stall_length = STALL_LIMIT / 2;
      stall_armed = 1'b1;
      wait_tones(k, first_stall + 1, packet_cycles(0, 0) + 20000, "first stall");
      while ((stall_active || stall_armed) && !failed) tick(1);
      if (stall_counted != STALL_LIMIT / 2) fail($sformatf("first stall counted %0d cycles", stall_counted));
      note($sformatf("first stall of %0d cycles at tone %0d", stall_counted, first_stall));
      stall_at_tone = (3 * packet_tone_count[0]) / 4 + 7;
      stall_length = STALL_LIMIT - STALL_LIMIT / 2;
      stall_armed = 1'b1;
      wait_expected(packet_cycles(0, 0) + 30000, "stalls up to the allowance");
      if (stall_armed) fail("second stall never started: the packet ended first");
      if (expect_stall_cycles[k] != STALL_LIMIT) fail($sformatf("stalls added up to %0d cycles, not %0d", expect_stall_cycles[k], STALL_LIMIT));
      if (expect_stall_passed[k]) fail("stall allowance passed in the first packet");
      note($sformatf("two stalls totalling %0d cycles, nothing lost", expect_stall_cycles[k]));

      // stall one cycle past the allowance, which drops the later symbols
      k = stream_cut_packet(0, 0, STALL_CUT_SAMPLES, 1);
      stall_expect = k;
      stall_at_tone = 52 + 10;
      stall_length = STALL_LIMIT + 1;
      stall_armed = 1'b1;
      wait_expected(packet_cycles(0, 0) + 30000, "stall past the allowance");
      if (!expect_stall_passed[k]) fail("stall past the allowance was not applied");
      note($sformatf("stall of %0d cycles: %0d symbols delivered, report STALL", expect_stall_cycles[k], expect_symbols_got[k]));

      // send a clean packet after it
      tone_mode = READY_HIGH;
      k = stream_cut_packet(0, 0, SHORT_SAMPLES, 1);
      wait_expected(packet_cycles(0, 0) + 20000, "packet after the stall");

      // toggle both readies at random
      tone_mode = READY_RANDOM;
      tone_ready_percent = 60;
      status_mode = READY_RANDOM;
      status_ready_percent = 50;
      stream_case(0);
      wait_expected(case_cycles(0) + 60000, "random tone_ready");
      tone_mode = READY_HIGH;
      status_mode = READY_HIGH;

      abort_limit();
    endtask

    // the losses that a STATUS word adds to those of the STATUS word before it
    static function automatic int lost_added(input int count, input int previous);
      return count - previous;
    endfunction

    // READ STATUS or PACKETS alone with the header in a given slot phase, and check the word
    // against the rules: lost_reports as the model counts it, and PACKETS as the counts before the
    // case plus the aborted packets lost since
    static task automatic read_counts(input logic [15:0] address, input int phase, input logic [31:0] packets_base,
                                      input int lost_base, input string what, output logic [31:0] word);
      int lost;
      while ((cycle + 1 - zero_edge) % 6 != phase && !failed) tick(1);
      read_registers(address, 1, CODE_OK, what);
      word = read_word(0);
      if (failed) return;
      if (address == REG_STATUS) begin
        if (pr_status_counts.size() == 0) fail($sformatf("%s: STATUS %08h returned, but the model formed no STATUS word", what, word));
        else if (int'(word[15:8]) != pr_status_counts[0])
          fail($sformatf("%s: STATUS %08h carries lost_reports %0d, the rules give %0d", what, word, word[15:8], pr_status_counts[0]));
        if (pr_status_counts.size() > 0) void'(pr_status_counts.pop_front());
        return;
      end
      if (pr_packets_counts.size() == 0) begin
        fail($sformatf("%s: PACKETS %08h returned, but the model formed no PACKETS word", what, word));
        return;
      end
      lost = pr_packets_counts.pop_front() - lost_base;
      if (word !== {packets_base[31:16] + 16'(lost), packets_base[15:0]})
        fail($sformatf("%s: PACKETS %08h, the rules give %0d complete and %0d others, %0d of them lost at the abort count's limit", what, word,
                       packets_base[15:0], int'(packets_base[31:16]) + lost, lost));
    endtask

    // STATUS and PACKETS with the header in every slot phase while aborted packets are lost
    static task automatic read_counts_sweep(input logic [31:0] packets_base, input int lost_base, input string what, inout int lost_sum, inout int previous);
      logic [31:0] word;
      for (int phase = 0; phase < 6 && !failed; phase++) begin
        read_counts(REG_STATUS, phase, packets_base, lost_base, $sformatf("%s, STATUS in phase %0d", what, phase), word);
        lost_sum += lost_added(int'(word[15:8]), previous);
        previous = int'(word[15:8]);
        read_counts(REG_PACKETS, phase, packets_base, lost_base, $sformatf("%s, PACKETS in phase %0d", what, phase), word);
      end
    endtask

    // One-sample packets one a slot behind a legacy packet whose first tone is held far past the
    // allowance. The abort count reaches its limit and the last LIMIT_LOST packets are lost, while
    // STATUS and PACKETS are read with CONTROL.reports at 1 and at 0. A packet then waits behind the
    // held markers, and one more is aborted at its sample 329. Then the tone is let go, bist_start
    // rises around the drain's last pop, and after the BIST a last packet shows the data path at
    // work again.
    static task automatic abort_limit();
      logic [31:0] word;
      logic [31:0] packets_base;
      int first;
      int waiting;
      int second;
      int last;
      int deadline;
      int lost_base;
      int reported_base;
      int complete_base;
      int other_base;
      int lost_sum;
      int previous;
      int lost;
      int reported;
      int straddles [2][2];
      string what;
      if (failed) return;
      what = "abort count at its limit";
      status_mode = READY_HIGH;
      command_gap_percent = 0;
      pr_status_counts.delete();
      pr_packets_counts.delete();
      pr_status_offsets.delete();
      pr_packets_offsets.delete();
      lost_base = pr_aborts_lost;
      reported_base = pr_aborts_lost_reported;
      complete_base = reports_complete;
      other_base = reports_other;

      // the counts before the case
      read_counts(REG_STATUS, 0, 32'd0, lost_base, {what, ": STATUS before"}, word);
      previous = int'(word[15:8]);
      lost_sum = 0;
      read_registers(REG_PACKETS, 1, CODE_OK, {what, ": PACKETS before"});
      packets_base = read_word(0);
      if (packets_base !== {16'(reports_other), 16'(reports_complete)})
        fail($sformatf("%s: PACKETS reads %08h before the case, %0d reports COMPLETE and %0d others were sent", what, packets_base, reports_complete, reports_other));
      void'(pr_packets_counts.pop_front());
      note($sformatf("%s: a packet of %0d samples and %0d one-sample packets with tone_ready at 0, STATUS %08h, PACKETS %08h",
                     what, MARKER_BURST_SAMPLES, LIMIT_ABORTED, word, packets_base));

      // hold the first tone from its offer
      tone_mode = READY_LOW;
      first = stream_cut_packet(0, 0, MARKER_BURST_SAMPLES, 1);
      for (int a = 0; a < LIMIT_ABORTED; a++) void'(stream_cut_packet(0, 0, 1, 6));
      waiting = stream_cut_packet(0, 0, LIMIT_WAIT_SAMPLES, 6);
      second = stream_cut_packet(0, 0, SHORT_SAMPLES, 6);
      expect_label[second] = $sformatf("%s, aborted at its sample 329", expect_label[second]);
      expect_tone_count[second] = 0;
      expect_cut_symbols[second] = 0;
      expect_report_header[second] = {KIND_REPORT, 8'd1, REPORT_ABORTED, 8'd0};
      expect_report_data[second] = 32'd0;
      deadline = cycle + 6 * (MARKER_BURST_SAMPLES + LIMIT_ABORTED) + 20000;
      while (pr_aborts_lost == lost_base && !failed) begin
        if (cycle > deadline) fail($sformatf("%s: no aborted packet lost", what));
        tick(1);
      end
      note($sformatf("%s: first aborted packet lost, %0d markers in the reorder unit, %0d entries in the engine's queue, abort count %0d",
                     what, markers_unpopped(), q_tail - q_head, dp_ahead));

      // read the counts in every slot phase with CONTROL.reports at 1 and at 0
      read_counts_sweep(packets_base, lost_base, {what, ", CONTROL.reports 1"}, lost_sum, previous);
      write_register(REG_CONTROL, {control_shadow[31:1], 1'b0}, CODE_OK, {what, ": CONTROL reports off"});
      read_counts_sweep(packets_base, lost_base, {what, ", CONTROL.reports 0"}, lost_sum, previous);
      write_register(REG_CONTROL, {control_shadow[31:1], 1'b1}, CODE_OK, {what, ": CONTROL reports on"});

      // every count was read in the cycle after a loss's count cycle, which leaves it out, and in the next
      straddles = '{'{0, 0}, '{0, 0}};
      foreach (pr_status_offsets[i]) if (pr_status_offsets[i] == 1 || pr_status_offsets[i] == 2) straddles[0][pr_status_offsets[i] - 1]++;
      foreach (pr_packets_offsets[i]) if (pr_packets_offsets[i] == 1 || pr_packets_offsets[i] == 2) straddles[1][pr_packets_offsets[i] - 1]++;
      if (!failed && (straddles[0][0] == 0 || straddles[0][1] == 0 || straddles[1][0] == 0 || straddles[1][1] == 0))
        fail($sformatf("%s: STATUS words written 1 and 2 cycles after a loss's count cycle %0d and %0d times, PACKETS words %0d and %0d times, each needs one",
                       what, straddles[0][0], straddles[0][1], straddles[1][0], straddles[1][1]));

      // let the tone go once the packet behind the one-sample packets waits and the next has been aborted
      while ((expect_join_cycle[waiting] < 0 || sample_queue.size() > 0) && !failed) begin
        if (cycle > deadline) fail($sformatf("%s: the packet after the one-sample packets never joined", what));
        tick(1);
      end
      tick(60);
      if (expect_join_cycle[second] >= 0) fail($sformatf("%s: %s joined while %s waited", what, expect_label[second], expect_label[waiting]));
      note($sformatf("%s: tone_ready let go after %0d counted stall cycles, %0d aborted packets lost, the abort count's peak %0d",
                     what, expect_stall_cycles[first], pr_aborts_lost - lost_base, pr_abort_peak));
      tone_mode = READY_HIGH;
      drain_bist_edges(waiting, what);
      wait_expected(6 * LIMIT_ABORTED + 20000, what);
      last = stream_cut_packet(0, 0, SHORT_SAMPLES, 1);
      wait_expected(packet_cycles(0, 0) + 20000, what);

      // every packet has its report or a lost count
      read_counts(REG_STATUS, 0, packets_base, lost_base, {what, ": STATUS after"}, word);
      lost_sum += lost_added(int'(word[15:8]), previous);
      read_registers(REG_PACKETS, 1, CODE_OK, {what, ": PACKETS after"});
      word = read_word(0);
      if (failed) return;
      lost = pr_aborts_lost - lost_base;
      reported = pr_aborts_lost_reported - reported_base;
      if (pr_abort_peak != ABORT_LIMIT) fail($sformatf("%s: the abort count's peak %0d, not %0d", what, pr_abort_peak, ABORT_LIMIT));
      if (reported == 0 || reported == lost) fail($sformatf("%s: %0d of %0d losses with CONTROL.reports at 1, the case needs both settings", what, reported, lost));
      if (lost_sum != reported) fail($sformatf("%s: STATUS.lost_reports counts %0d losses, %0d were lost with CONTROL.reports at 1", what, lost_sum, reported));
      if (int'(word[31:16]) - int'(packets_base[31:16]) != reports_other - other_base + lost || int'(word[15:0]) - int'(packets_base[15:0]) != reports_complete - complete_base)
        fail($sformatf("%s: PACKETS reads %08h, %0d reports COMPLETE and %0d others sent and %0d aborted packets lost since %08h", what, word,
                       reports_complete - complete_base, reports_other - other_base, lost, packets_base));
      if (!failed) note($sformatf("%s: %0d packets, %0d reports, %0d lost with CONTROL.reports at 1 and counted in lost_reports, %0d lost with it at 0, PACKETS %08h",
                                  what, LIMIT_ABORTED + 4, reports_complete - complete_base + reports_other - other_base, reported, lost - reported, word));
    endtask

    // The drain ends with the waiting packet's end marker and, 4 cycles later, the abort marker of
    // the packet aborted behind it. bist_start rises one cycle before that last pop and again one
    // cycle after it: the first edge is refused and the second accepted, since the packets lost at
    // the abort count's limit count as done. The packet after the BIST starts once bist_done is 1.
    static task automatic drain_bist_edges(input int waiting, input string what);
      int last_pop;
      int deadline;
      int started;
      int bists_before;
      int refusals_before;
      if (failed) return;

      // wait for the last pop but one
      deadline = cycle + 6 * LIMIT_ABORTED + 20000;
      while (expect_marker_pop[waiting] < 0 && !failed) begin
        if (cycle > deadline) fail($sformatf("%s: %s never popped its end marker", what, expect_label[waiting]));
        tick(1);
      end
      if (failed) return;
      last_pop = expect_marker_pop[waiting] + 4;
      if (markers_unpopped() != 1 || markers_queued() != 0 || markers_in_flight() != 0 || cycle + 1 - zero_edge >= last_pop - 1) begin
        fail($sformatf("%s: in cycle %0d %0d markers in the reorder unit, %0d in the engine's queue and %0d on their way, the edges need one marker left to pop in cycle %0d",
                       what, cycle + 1 - zero_edge, markers_unpopped(), markers_queued(), markers_in_flight(), last_pop));
        return;
      end

      // edges one cycle before the last pop and one cycle after it
      bists_before = pr_bists;
      refusals_before = pr_bist_refusals;
      wait_cycle(last_pop - 1);
      pulse_bist_start();
      tick(1);
      bist_reports_expected++;
      started = cycle;
      pulse_bist_start();

      // check the pop and the rules' decisions
      if (marker_pop[marker_pop.size() - 1] != last_pop || markers_unpopped() != 0)
        fail($sformatf("%s: the rules popped the drain's last marker in cycle %0d, not %0d", what, marker_pop[marker_pop.size() - 1], last_pop));
      if (pr_bist_refusals - refusals_before != 1 || pr_bists - bists_before != 1 || pr_bist_until - BIST_ACTIVE_CYCLES != last_pop + 1)
        fail($sformatf("%s: bist_start edges in cycles %0d and %0d, the rules refused %0d and accepted %0d%s, not the first and the second",
                       what, last_pop - 1, last_pop + 1, pr_bist_refusals - refusals_before, pr_bists - bists_before,
                       (pr_bists != bists_before) ? $sformatf(" (the last in cycle %0d)", pr_bist_until - BIST_ACTIVE_CYCLES) : ""));
      if (failed) return;
      note($sformatf("%s: drain's last pop in cycle %0d, bist_start refused one cycle before it and accepted one cycle after it, with %0d aborted packets lost in the run",
                     what, last_pop, pr_aborts_lost));

      // the BIST and its report
      wait_bist_done(started, {what, ": BIST after the drain"});
      deadline = cycle + 100;
      while (bist_reports_expected != 0 && !failed) begin
        if (cycle > deadline) fail($sformatf("%s: BIST report after the drain missing", what));
        tick(1);
      end
    endtask

    // configuration, errors, back-pressure and readback
    static task automatic run_commands();
      logic [31:0] values [$];
      logic [31:0] none [$];
      logic [31:0] header;
      int k;
      int last_legacy;
      int last_forced;
      int unknown_coefficient;
      int words_before;
      start_run();
      load_case(0, "legacy");
      load_case(1, "ht_forced");
      status_mode = READY_RANDOM;
      status_ready_percent = 40;
      command_gap_percent = 30;

      // provoke every error while idle
      read_store(0, 4, CODE_INVALID, 20000, "READ_STORE before any packet");
      values = '{32'h1111_1111, 32'h2222_2222};
      send_command(8'h00, 8'd2, 16'h0012, values);
      receive_response("opcode 00", 20000, header);
      check_header(header, {KIND_ERROR, 8'd0, CODE_BAD_OPCODE, 8'h12}, "opcode 00");
      send_command(8'h05, 8'd0, 16'h0003, none);
      receive_response("opcode 05", 20000, header);
      check_header(header, {KIND_ERROR, 8'd0, CODE_BAD_OPCODE, 8'h03}, "opcode 05");
      values = '{32'h0201_0001, 32'h0201_0001, 32'h0201_0001};
      send_command(8'hFF, 8'd3, 16'h1234, values);
      receive_response("opcode FF", 20000, header);
      check_header(header, {KIND_ERROR, 8'd0, CODE_BAD_OPCODE, 8'h34}, "opcode FF");
      read_registers(REG_ID, 1, CODE_OK, "ID after bad opcodes");
      if (read_word(0) !== ID_VALUE) fail("ID wrong after the discarded words of a bad opcode");
      note("bad opcodes answered, their data words discarded");

      write_register(REG_ID, 32'h0, CODE_BAD_ADDRESS, "WRITE ID");
      write_register(REG_STATUS, 32'hFFFF_FFFF, CODE_BAD_ADDRESS, "WRITE STATUS");
      write_register(16'h0009, 32'h1, CODE_BAD_ADDRESS, "WRITE 0x09");
      write_register(16'h0101, 32'h5, CODE_BAD_ADDRESS, "WRITE 0x101");
      read_registers(REG_ID, 2, CODE_OK, "ID and CONTROL after bad writes");
      if (read_word(0) !== ID_VALUE || read_word(1) !== CONTROL_RESET) fail($sformatf("ID %08h CONTROL %08h after refused writes", read_word(0), read_word(1)));
      values = '{32'h0000_0005, {LMS_RESET[31:2], 2'd2}, 32'hFFFF_FFFF};
      write_registers(REG_CONTROL, values, CODE_BAD_ADDRESS, "WRITE CONTROL, LMS, STATUS");
      read_registers(REG_CONTROL, 3, CODE_OK, "CONTROL, LMS, STATUS");
      if (read_word(0) !== 32'h5 || read_word(1) !== {LMS_RESET[31:2], 2'd2} || read_word(2)[15:0] !== 16'd0)
        fail($sformatf("multi-word WRITE left CONTROL %08h LMS %08h STATUS %08h", read_word(0), read_word(1), read_word(2)));
      values = '{CONTROL_RESET, LMS_RESET};
      write_registers(REG_CONTROL, values, CODE_OK, "restore CONTROL and LMS");

      // hold every field bit of CONTROL and LMS at 1 and at 0
      check_readback(REG_CONTROL, 32'h0000_0007);
      check_readback(REG_CONTROL, 32'h0000_0000);
      check_readback(REG_LMS, 32'h0FFF_0FF3);
      check_readback(REG_LMS, 32'h0000_0000);
      check_readback(REG_LMS, 32'h0A5A_05A1);
      check_readback(REG_LMS, 32'h05A5_0A52);
      write_register(REG_CONTROL, CONTROL_RESET, CODE_OK, "restore CONTROL");
      write_register(REG_LMS, LMS_RESET, CODE_OK, "restore LMS");
      note("every field bit of CONTROL and LMS held at 1 and at 0");
      write_registers(REG_CONTROL, none, CODE_BAD_COUNT, "WRITE count 0");
      read_registers(REG_ID, 0, CODE_BAD_COUNT, "READ count 0");
      read_registers(16'h0009, 1, CODE_BAD_ADDRESS, "READ 0x09");
      if (read_word(0) !== 32'd0) fail("unknown register reads nonzero");
      read_registers(16'h0007, 4, CODE_BAD_ADDRESS, "READ 0x07..0x0A");
      if (read_word(1) !== 32'd0 || read_word(2) !== 32'd0 || read_word(3) !== 32'd0) fail("READ across unknown registers gave data");
      unknown_coefficient = 16 + 2 * iq_taps;
      read_registers(16'(unknown_coefficient), 1, CODE_BAD_ADDRESS, "READ past the last coefficient");
      read_registers(REG_COEF, 2 * iq_taps, CODE_OK, "coefficients after reset");
      foreach (read_words[i]) if (read_words[i] !== 32'd0) fail($sformatf("coefficient word %0d reads %08h after reset", i, read_words[i]));
      note("every command error code but BIST_BUSY answered while idle");

      // write settings during a packet, which apply from the next one
      apply_config(0);
      last_legacy = case_packet_count[0] - 1;
      last_forced = case_packet_count[1] - 1;
      k = stream_packet(0, 0, 1);
      wait_tones(k, 1, packet_cycles(0, 0) + 20000, "first tone of the legacy packet");
      if (sample_queue.size() > 40) begin
        read_registers(REG_STATUS, 1, CODE_OK, "STATUS during a packet");
        if (read_word(0)[1:0] !== 2'b01) fail($sformatf("STATUS reads %08h during a packet", read_word(0)));
      end
      write_register(REG_CONTROL, case_control[1], CODE_OK, "CONTROL during a packet");
      write_register(REG_LMS, case_lms[1], CODE_OK, "LMS during a packet");
      read_registers(REG_CONTROL, 2, CODE_OK, "CONTROL and LMS read back");
      if (read_word(0) !== case_control[1] || read_word(1) !== case_lms[1]) fail("CONTROL or LMS do not read back the written value");
      note($sformatf("settings of case ht_forced written during %s", expect_label[k]));
      wait_expected(packet_cycles(0, 0) + 30000, "legacy packet with a settings change");
      k = stream_packet(1, last_forced, 1);
      wait_tones(k, 1, packet_cycles(1, last_forced) + 20000, "first tone of the ht_forced packet");
      write_register(REG_CONTROL, case_control[0], CODE_OK, "CONTROL during a packet");
      write_register(REG_LMS, case_lms[0], CODE_OK, "LMS during a packet");
      wait_expected(packet_cycles(1, last_forced) + 30000, "ht_forced packet with a settings change");
      k = stream_packet(0, last_legacy, 1);
      wait_expected(packet_cycles(0, last_legacy) + 30000, "legacy packet after the change back");

      // read back the store between packets
      check_store(0, "readback between packets");
      read_store(255, 1, CODE_OK, 20000, "READ_STORE of word 255");
      compare_store(0, 255, "READ_STORE of word 255");
      read_store(250, 10, CODE_BAD_COUNT, 20000, "READ_STORE past word 255");
      read_store(0, 0, CODE_BAD_COUNT, 20000, "READ_STORE count 0");
      read_registers(REG_STATUS, 6, CODE_OK, "STATUS to EXPONENT after packets");
      if (read_word(0)[3:0] !== {packet_report_data[last_legacy][31], 3'b100})
        fail($sformatf("STATUS reads %08h after the packets", read_word(0)));
      if (read_word(1)[31:23] !== {9{read_word(1)[23]}}) fail($sformatf("CFO %08h is not sign-extended", read_word(1)));
      if (read_word(2)[31:17] !== {15{read_word(2)[17]}}) fail($sformatf("SEED_RE %08h is not sign-extended", read_word(2)));
      if (read_word(3)[31:17] !== {15{read_word(3)[17]}}) fail($sformatf("SEED_IM %08h is not sign-extended", read_word(3)));
      if (read_word(4)[31:3] !== 29'd0) fail($sformatf("EXPONENT reads %08h", read_word(4)));
      if (read_word(5) !== {16'(reports_other), 16'(reports_complete)})
        fail($sformatf("PACKETS reads %08h, expected %0d complete and %0d others", read_word(5), reports_complete, reports_other));
      read_registers(REG_COEF, 2 * iq_taps, CODE_OK, "coefficients after packets");
      foreach (read_words[i]) if (read_words[i][31:17] !== {15{read_words[i][17]}}) fail($sformatf("coefficient word %0d reads %08h", i, read_words[i]));
      note("registers after the packets read as expected");
      check_registers(0, "registers after the packets");

      // block a READ_STORE behind the status stream, which holds the command port after two more words
      status_mode = READY_LOW;
      send_command(OP_READ_STORE, 8'd8, 16'd100, none);
      while (command_queue.size() > 0 && !failed) tick(1);
      words_before = command_words_taken;
      values = '{control_shadow};
      send_command(OP_WRITE, 8'd1, REG_CONTROL, values);
      send_command(OP_READ, 8'd2, REG_CONTROL, none);
      send_command(OP_READ, 8'd1, REG_ID, none);
      send_command(OP_READ, 8'd1, REG_ID, none);
      tick(300);
      if (command_words_taken - words_before > 2)
        fail($sformatf("%0d command words taken behind a blocked READ_STORE, the skid buffer holds 2", command_words_taken - words_before));
      if (cmd_ready !== 1'b0) fail("cmd_ready high behind a blocked READ_STORE");
      note($sformatf("status stream blocked: %0d command words taken behind the READ_STORE", command_words_taken - words_before));
      status_mode = READY_RANDOM;
      receive_response("blocked READ_STORE", 20000, header);
      check_header(header, {8'h83, 8'd8, CODE_OK, 8'd100}, "blocked READ_STORE");
      read_words = response_data;
      compare_store(0, 100, "blocked READ_STORE");
      receive_response("queued WRITE", 20000, header);
      check_header(header, {8'h81, 8'd0, CODE_OK, 8'h01}, "queued WRITE");
      receive_response("queued READ CONTROL", 20000, header);
      check_header(header, {8'h82, 8'd2, CODE_OK, 8'h01}, "queued READ CONTROL");
      if (response_data.size() != 2 || response_data[0] !== control_shadow || response_data[1] !== lms_shadow) fail("queued READ CONTROL data wrong");
      for (int i = 0; i < 2; i++) begin
        receive_response("queued READ ID", 20000, header);
        check_header(header, {8'h82, 8'd1, CODE_OK, 8'h00}, "queued READ ID");
        if (response_data.size() != 1 || response_data[0] !== ID_VALUE) fail("queued READ ID data wrong");
      end
      note("five queued commands answered in order");

      // a response and a report at a free grant, in either turn
      run_status_turns();

      // read the store while packets write it
      run_readback_during_packets();

      // turn reports off for one packet
      write_register(REG_CONTROL, {control_shadow[31:1], 1'b0}, CODE_OK, "CONTROL reports off");
      k = stream_cut_packet(0, 0, SHORT_SAMPLES, 1);
      wait_expected(packet_cycles(0, 0) + 30000, "packet with reports off");
      tick(300);
      write_register(REG_CONTROL, {control_shadow[31:1], 1'b1}, CODE_OK, "CONTROL reports on");
      note("no report while CONTROL.reports was 0");

      // move a format WRITE across the snapshot
      run_format_sweep();
    endtask

    // In the reports' turn, a report and a response wait together only when the report is first
    // queued in the cycle in which the response starts its step, so the last tone of a packet is
    // held and let go at TURN_OFFSET and one cycle either side of a pair of header-only commands.
    static task automatic run_status_turns();
      logic [31:0] none [$];
      logic [31:0] header;
      int gap_before;
      int turns_before;
      int report_turns_before;
      int report_turns;
      int response_turns;
      int k;
      int first;
      int deadline;
      gap_before = command_gap_percent;
      command_gap_percent = 0;
      status_mode = READY_HIGH;
      turns_before = pr_turns;
      report_turns_before = pr_report_turns;

      // hold the packet's last tone, send both headers, then let the tone go
      for (int offset = TURN_OFFSET - 1; offset <= TURN_OFFSET + 1 && !failed; offset++) begin
        k = stream_cut_packet(0, 0, PAIR_SECOND_SAMPLES, 1);
        hold_last_tone(k);
        send_command(OP_READ, 8'd0, REG_ID, none);
        send_command(OP_READ, 8'd0, REG_CONTROL, none);
        tick(1);
        first = command_cycle;
        if (first != port_cycle) fail($sformatf("status turns: first header not transferred in cycle %0d", port_cycle));
        tick(offset - 1);
        stall_active = 1'b0;
        receive_response("first READ of count 0", 2000, header);
        check_header(header, {8'h82, 8'd0, CODE_BAD_COUNT, 8'h00}, "first READ of count 0");
        receive_response("second READ of count 0", 2000, header);
        check_header(header, {8'h82, 8'd0, CODE_BAD_COUNT, 8'h01}, "second READ of count 0");
        wait_expected(20000, "packet whose report meets the responses");
        note($sformatf("status turns: headers in cycles %0d and %0d, last tone in %0d (offset %0d)", first, first + 1, seen_tone_last, seen_tone_last - first));
      end
      tone_mode = READY_HIGH;
      report_turns = pr_report_turns - report_turns_before;
      if (report_turns == 0) fail("status turns: no grant chose between a response and a report in the reports' turn");

      // A READ's data word fills the status register behind a blocked port, so the first aborted
      // packet's report holds the grant while the second report and a response wait.
      status_mode = READY_LOW;
      send_command(OP_READ, 8'd1, REG_ID, none);
      tick(40);
      void'(stream_cut_packet(0, 0, 1, 1));
      void'(stream_cut_packet(0, 0, 1, 6));
      deadline = cycle + 20000;
      while (rq_kind.size() < 2 && !failed) begin
        if (cycle > deadline) fail("status turns: reports of the aborted packets not queued");
        tick(1);
      end
      send_command(OP_READ, 8'd0, REG_ID, none);
      tick(40);
      status_mode = READY_HIGH;
      receive_response("READ behind a blocked port", 2000, header);
      check_header(header, {8'h82, 8'd1, CODE_OK, 8'h00}, "READ behind a blocked port");
      receive_response("READ of count 0 behind a report", 2000, header);
      check_header(header, {8'h82, 8'd0, CODE_BAD_COUNT, 8'h00}, "READ of count 0 behind a report");
      wait_expected(20000, "aborted packets behind a blocked port");
      response_turns = pr_turns - turns_before - (pr_report_turns - report_turns_before);
      if (response_turns == 0) fail("status turns: no grant chose between a response and a report in the responses' turn");
      note($sformatf("status turns: a response and a report met at a free grant %0d times in the reports' turn and %0d in the responses' turn", report_turns, response_turns));
      status_mode = READY_RANDOM;
      command_gap_percent = gap_before;
    endtask

    // Hold packet k's last tone from its first offer, for 100 cycles at most. The tone mode is set
    // here, because Verilator dropped it when it was set ahead of the loop that calls this task.
    static task automatic hold_last_tone(input int k);
      int deadline;
      tone_mode = READY_STALL;
      stall_expect = k;
      stall_at_tone = expect_tone_count[k] - 1;
      stall_length = 100;
      stall_armed = 1'b1;
      deadline = cycle + packet_cycles(expect_slot[k], expect_packet[k]) + 20000;
      while (!(stall_active && tone_valid === 1'b1) && !failed) begin
        if (cycle > deadline) fail($sformatf("status turns: %s never offered its last tone", expect_label[k]));
        tick(1);
      end
    endtask

    // CONTROL.format written from legacy to HT-mixed across each packet's snapshot in r0 + 3, one
    // cycle a packet. The data word follows its header, so an idle handler takes it in w = t + 4.
    static task automatic run_format_sweep();
      logic [31:0] legacy_control;
      logic [31:0] ht_control;
      logic [31:0] values [$];
      logic [31:0] header;
      int k;
      int last;
      int join_cycle;
      int header_cycle;
      int taken [2];
      int status_before;
      int gap_before;
      status_before = status_mode;
      gap_before = command_gap_percent;
      status_mode = READY_HIGH;
      command_gap_percent = 0;
      last = case_packet_count[0] - 1;
      legacy_control = {control_shadow[31:3], 2'd1, 1'b1};
      ht_control = {control_shadow[31:3], 2'd2, 1'b1};
      taken = '{0, 0};
      for (int offset = -FORMAT_SWEEP_SIDE; offset <= FORMAT_SWEEP_SIDE && !failed; offset++) begin
        write_register(REG_CONTROL, legacy_control, CODE_OK, "CONTROL legacy before the format sweep");
        k = stream_cut_packet(0, last, FORMAT_SWEEP_SAMPLES, 1);
        expect_format_free[k] = 1'b1;

        // one sample a slot, so the packet joins 329 slots after its start's take and is read from J + 3
        while (expect_start_take[k] < 0 && !failed) tick(1);
        join_cycle = expect_start_take[k] + 6 * (ESTIMATE_SAMPLES - 1);
        header_cycle = join_cycle + 3 + 3 + offset - 4;
        wait_cycle(header_cycle);
        values = '{ht_control};
        send_command(OP_WRITE, 8'd1, REG_CONTROL, values);
        receive_response("WRITE of CONTROL.format across the snapshot", 2000, header);
        check_header(header, {8'h81, 8'd0, CODE_OK, 8'h01}, "WRITE of CONTROL.format across the snapshot");
        control_shadow = ht_control;
        wait_expected(packet_cycles(0, last) + 30000, "packet of the format sweep");
        if (expect_join_cycle[k] != join_cycle) fail($sformatf("format sweep: packet joined in cycle %0d, not %0d", expect_join_cycle[k], join_cycle));
        taken[expect_ht[k]]++;
        note($sformatf("format sweep: header in cycle %0d, data word taken in w = r0 + 3 %s %0d, packet sent %s with %0d symbols", header_cycle,
                       (pr_control_take >= expect_snapshot[k]) ? "+" : "-", (pr_control_take >= expect_snapshot[k]) ? pr_control_take - expect_snapshot[k] : expect_snapshot[k] - pr_control_take,
                       expect_ht[k] ? "HT-mixed" : "legacy", expect_symbols_got[k]));
      end
      if (taken[0] == 0 || taken[1] == 0) fail($sformatf("format sweep: %0d packets legacy and %0d HT-mixed, the sweep missed the snapshot", taken[0], taken[1]));
      write_register(REG_CONTROL, case_control[0], CODE_OK, "CONTROL back to the legacy case");
      status_mode = status_before;
      command_gap_percent = gap_before;
    endtask

    // ---------------------------------------------------------------- readback during packets

    static task automatic load_stage(input int stage, input int slot);
      for (int a = 0; a < 256; a++) store_stage[stage][a] = store_mem[slot*256 + a];
    endtask

    // READ_STORE back to back between two packet samples, the raw words and then the rest in turn
    static task automatic readback_traffic(input int base, input int first_sample, input int last_sample, input string what);
      int sent;
      int received;
      int address;
      int count;
      logic [31:0] header;
      logic [31:0] none [$];
      readback_address.delete();
      readback_word.delete();
      wait_samples_sent(base + first_sample, 20000);
      pr_rb_serial.delete();
      pr_rb_taps.delete();
      pr_rb_issue.delete();
      pr_rb_phase.delete();
      pr_rb_estimate.delete();
      sent = 0;
      received = 0;
      while (!failed && (samples_sent < base + last_sample || received < sent)) begin
        while (sent - received < 2 && samples_sent < base + last_sample) begin
          send_command(OP_READ_STORE, (sent % 2 == 0) ? 8'd64 : 8'd192, (sent % 2 == 0) ? 16'd0 : 16'd64, none);
          sent++;
        end
        address = (received % 2 == 0) ? 0 : 64;
        count = (received % 2 == 0) ? 64 : 192;
        receive_response(what, 40000, header);
        check_header(header, {8'h83, 8'(count), CODE_OK, 8'(address)}, what);
        for (int i = 0; i < response_data.size(); i++) begin
          readback_address.push_back(address + i);
          readback_word.push_back(response_data[i]);
        end
        received++;
      end
      readback_responses = received;
    endtask

    // every word read during a packet equals the store as the rules predict it at the word's read:
    // stage 0 before the packet's first estimate, then one stage per estimate; a folded tap of COPY
    // in words 64 to 79 has no value in the vectors and is only counted
    static task automatic check_readback_stages(input int stages, input int base, input string what);
      int address;
      int stage;
      int estimate;
      int count [3];
      int taps;
      int fill [2];
      int recip [2];
      int other [2];
      logic [31:0] expected;
      string source;
      if (pr_rb_serial.size() < readback_word.size()) begin
        fail($sformatf("%s: %0d words read back, %0d reads predicted", what, readback_word.size(), pr_rb_serial.size()));
        return;
      end
      count = '{0, 0, 0};
      fill = '{0, 0};
      recip = '{0, 0};
      other = '{0, 0};
      taps = 0;
      foreach (readback_word[i]) begin
        address = readback_address[i];
        stage = (pr_rb_serial[i] <= base) ? 0 : pr_rb_serial[i] - base;
        if (stage >= stages) begin
          fail($sformatf("%s: store word %0d read in cycle %0d was written by estimate %0d of the packet, which has %0d", what, address, pr_rb_issue[i], stage, stages - 1));
          return;
        end
        if (pr_rb_taps[i]) taps++;
        else begin
          expected = store_stage[stage][address];
          count[stage]++;
          if (readback_word[i] !== expected) begin
            if (stage == 0) source = "as before the packet";
            else if (stage == stages - 1) source = "of the packet's last estimate";
            else source = "of the packet's legacy estimate";
            fail($sformatf("%s: store word %0d read %08h in cycle %0d, predicted %08h %s", what, address, readback_word[i], pr_rb_issue[i], expected, source));
            return;
          end
        end
        estimate = pr_rb_estimate[i] - base - 1;
        if (estimate >= 0 && estimate < 2) begin
          if (pr_rb_phase[i] == PR_FILL) fill[estimate]++;
          else if (pr_rb_phase[i] == PR_RECIP) recip[estimate]++;
          else if (pr_rb_phase[i] != PR_IDLE) other[estimate]++;
        end
      end
      if (stages == 2) begin
        note($sformatf("%s: %0d words in %0d READ_STORE, %0d old, %0d new, %0d folded taps; read during the estimate: %0d in FILL, %0d in RECIP, %0d in its other phases",
                       what, readback_word.size(), readback_responses, count[0], count[1], taps, fill[0], recip[0], other[0]));
        readback_fill[0] += fill[0];
        readback_recip[0] += recip[0];
      end else begin
        note($sformatf("%s: %0d words in %0d READ_STORE, %0d old, %0d legacy estimate, %0d HT estimate, %0d folded taps; read in FILL %0d and %0d, in RECIP %0d and %0d, in other phases %0d and %0d",
                       what, readback_word.size(), readback_responses, count[0], count[1], count[2], taps, fill[0], fill[1], recip[0], recip[1], other[0], other[1]));
        readback_fill[1] += fill[0];
        readback_recip[1] += recip[0];
        readback_fill[2] += fill[1];
        readback_recip[2] += recip[1];
      end
    endtask

    // the packet's legacy estimate, from a RESTART after it is stored and before the HT estimate starts
    static task automatic capture_legacy_estimate(input int slot, input int packet, input int samples, input int stage);
      int k;
      int base;
      string what;
      what = $sformatf("%s packet %0d cut by RESTART after %0d samples", case_name[slot], packet, samples);
      base = samples_sent;
      k = stream_packet(slot, packet, 1);
      wait_samples_sent(base + samples, 20000);
      restart_in_flight(what);
      read_registers(REG_STATUS, 1, CODE_OK, what);
      if (read_word(0)[2] !== 1'b1) fail($sformatf("%s: STATUS reads %08h, estimates not valid", what, read_word(0)));
      read_store(0, 128, CODE_OK, 60000, what);
      for (int a = 0; a < 128; a++) store_stage[stage][a] = read_word(a);
      read_store(128, 128, CODE_OK, 60000, what);
      for (int a = 0; a < 128; a++) store_stage[stage][128 + a] = read_word(a);
    endtask

    // READ_STORE during the estimates of legacy and HT-mixed packets, from three starting samples
    static task automatic run_readback_during_packets();
      logic [31:0] first [256];
      string estimates [3];
      int offsets [3];
      int k;
      int base;
      int changed;
      int serial;
      int last_legacy;
      int last_forced;
      int status_before;
      int gap_before;
      last_legacy = case_packet_count[0] - 1;
      last_forced = case_packet_count[1] - 1;
      status_before = status_mode;
      gap_before = command_gap_percent;
      status_mode = READY_HIGH;
      command_gap_percent = 0;
      readback_fill = '{0, 0, 0};
      readback_recip = '{0, 0, 0};

      // take the HT-mixed packet's legacy estimate twice, between its two estimates
      write_register(REG_CONTROL, case_control[1], CODE_OK, "CONTROL for the ht_forced packet");
      write_register(REG_LMS, case_lms[1], CODE_OK, "LMS for the ht_forced packet");
      capture_legacy_estimate(1, last_forced, READBACK_CAPTURE_SAMPLES, 1);
      for (int a = 0; a < 256; a++) first[a] = store_stage[1][a];
      capture_legacy_estimate(1, last_forced, READBACK_CAPTURE_SAMPLES + 40, 1);
      changed = 0;
      for (int a = 0; a < 256; a++) begin
        if (first[a] !== store_stage[1][a])
          fail($sformatf("legacy estimate of ht_forced: word %0d reads %08h after %0d samples and %08h after %0d", a, first[a], READBACK_CAPTURE_SAMPLES,
                         store_stage[1][a], READBACK_CAPTURE_SAMPLES + 40));
        if (store_stage[1][a] !== store_mem[a]) changed++;
        if ((a % 64 == 0 || (a % 64 >= 27 && a % 64 <= 37)) && store_stage[1][a] !== 32'd0) fail($sformatf("legacy estimate of ht_forced: unused word %0d reads %08h", a, store_stage[1][a]));
        if (failed) break;
      end
      if (changed < 128) fail($sformatf("legacy estimate of ht_forced differs from the legacy case in only %0d words", changed));
      note($sformatf("legacy estimate of ht_forced taken twice, equal, %0d words differ from the legacy case", changed));
      for (int a = 0; a < 256; a++) store_stage[2][a] = store_stage[1][a];

      // a cut legacy packet and an HT-mixed packet in turn, each read from the same starting sample
      offsets = '{460, 500, 540};
      foreach (offsets[i]) begin
        write_register(REG_CONTROL, case_control[0], CODE_OK, "CONTROL for the legacy packet");
        write_register(REG_LMS, case_lms[0], CODE_OK, "LMS for the legacy packet");
        for (int a = 0; a < 256; a++) store_stage[0][a] = store_stage[2][a];
        load_stage(1, 0);
        serial = pr_estimates;
        base = samples_sent;
        k = stream_cut_packet(0, last_legacy, READBACK_LEGACY_SAMPLES, 1);
        readback_traffic(base, offsets[i], READBACK_LEGACY_SAMPLES, $sformatf("READ_STORE from sample %0d of the legacy packet", offsets[i]));
        wait_expected(packet_cycles(0, last_legacy) + 30000, "legacy packet with readback");
        check_readback_stages(2, serial, $sformatf("legacy packet read from sample %0d", offsets[i]));

        write_register(REG_CONTROL, case_control[1], CODE_OK, "CONTROL for the ht_forced packet");
        write_register(REG_LMS, case_lms[1], CODE_OK, "LMS for the ht_forced packet");
        load_stage(0, 0);
        for (int a = 0; a < 256; a++) store_stage[1][a] = first[a];
        load_stage(2, 1);
        serial = pr_estimates;
        base = samples_sent;
        k = stream_packet(1, last_forced, 1);
        readback_traffic(base, offsets[i], READBACK_HT_SAMPLES, $sformatf("READ_STORE from sample %0d of the ht_forced packet", offsets[i]));
        wait_expected(packet_cycles(1, last_forced) + 30000, "ht_forced packet with readback");
        check_readback_stages(3, serial, $sformatf("ht_forced packet read from sample %0d", offsets[i]));
      end
      check_store(1, "after the ht_forced packets with readback");

      // every estimate read in FILL and in RECIP
      estimates = '{"legacy packets", "legacy estimate of ht_forced", "HT estimate of ht_forced"};
      for (int e = 0; e < 3; e++) begin
        note($sformatf("%s: %0d words read in FILL and %0d in RECIP", estimates[e], readback_fill[e], readback_recip[e]));
        if (readback_fill[e] == 0) fail($sformatf("%s: no word read in FILL", estimates[e]));
        if (readback_recip[e] == 0) fail($sformatf("%s: no word read in RECIP", estimates[e]));
      end

      write_register(REG_CONTROL, case_control[0], CODE_OK, "CONTROL back to the legacy case");
      write_register(REG_LMS, case_lms[0], CODE_OK, "LMS back to the legacy case");
      status_mode = status_before;
      command_gap_percent = gap_before;
    endtask

    // after a reset: the first command and the first packet at the third rising edge
    static task automatic restart_traffic(input string what, input bit probe_inputs);
      int k;
      int p;
      logic [31:0] header;
      logic [31:0] none [$];

      // present a start and bist_start while the block is still in reset
      if (probe_inputs) begin
        push_start_probe(1);
        bist_start = 1'b1;
      end
      tick(1);
      if (probe_inputs) push_start_probe(1);
      tick(1);
      bist_start = 1'b0;

      // issue both for the third rising edge after release
      p = random_packet();
      send_command(OP_READ, 8'd9, REG_ID, none);
      k = stream_cut_packet(0, p, SHORT_SAMPLES, 1);
      receive_response({what, ": first command"}, 2000, header);
      check_header(header, {8'h82, 8'd9, CODE_OK, 8'h00}, {what, ": first command"});
      read_words = response_data;
      verify_reset_registers(1'b1);
      apply_config(0);
      wait_expected(packet_cycles(0, p) + 30000, {what, ": first packet"});
      note($sformatf("%s: command and packet from the first cycle after reset worked", what));
    endtask

    // pick a packet of slot 0 from the seeded stream
    static function automatic int random_packet();
      random_scenario = next_random(random_scenario);
      return int'(random_scenario % case_packet_count[0]);
    endfunction

    static function automatic int random_below(input int limit);
      random_scenario = next_random(random_scenario);
      return (limit > 0) ? int'(random_scenario % limit) : 0;
    endfunction

    // background command traffic that keeps the command port busy
    static task automatic push_traffic(input int commands);
      logic [31:0] values [$];
      logic [31:0] none [$];
      for (int i = 0; i < commands; i++) begin
        values.delete();
        values.push_back(control_shadow);
        values.push_back(lms_shadow);
        send_command(OP_WRITE, 8'd2, REG_CONTROL, values);
        send_command(OP_READ, 8'd6, REG_ID, none);
      end
    endtask

    static task automatic drop_traffic();
      command_queue.delete();
      command_header.delete();
    endtask

    // return at scenario time right after the edge that carried the next transfer counted by the monitor
    static task automatic wait_transfer(input int which, input int limit, input string what);
      int count_before;
      int deadline;
      deadline = cycle + limit;
      forever begin
        count_before = (which == 0) ? command_words_taken : (which == 1) ? symbols_ended : status_words_taken;
        tick(1);
        if (((which == 0) ? command_words_taken : (which == 1) ? symbols_ended : status_words_taken) != count_before) return;
        if (failed) return;
        if (cycle > deadline) begin
          fail($sformatf("no %s within %0d cycles", what, limit));
          return;
        end
      end
    endtask

    // A legacy packet presented in cycle 5 after a release with bist_start at 1 in cycle -1 and on.
    // That level is no edge, so the packet must run complete and no BIST may start.
    static task automatic bist_level_packet(input string what);
      int k;
      tick(7);
      k = stream_cut_packet(0, 0, SHORT_SAMPLES, 1);
      wait_expected(packet_cycles(0, 0) + 30000, what);
      bist_start = 1'b0;
      if (!failed) note($sformatf("%s: no BIST, %s complete with %0d symbols", what, expect_label[k], expect_symbols_got[k]));
    endtask

    // rst_n with bist_start at 0, then a bist_start edge in cycle 0 or 1, which must start a BIST
    static task automatic bist_edge_after_reset(input int edge_cycle);
      int bists;
      int started;
      string what;
      what = $sformatf("bist_start edge in cycle %0d after rst_n", edge_cycle);
      pulse_reset(RESET_LOW_CYCLES);
      tick(2 + edge_cycle);
      bists = pr_bists;
      started = cycle;
      bist_reports_expected++;
      bist_start = 1'b1;
      tick(1);
      bist_start = 1'b0;
      if (pr_bists != bists + 1) fail($sformatf("%s: the timing model refused it", what));
      else if (pr_bist_until - BIST_ACTIVE_CYCLES != edge_cycle)
        fail($sformatf("%s: the timing model accepted an edge in cycle %0d", what, pr_bist_until - BIST_ACTIVE_CYCLES));
      wait_bist_done(started, what);
      tick(20);
    endtask

    // rst_n in mid-traffic
    static task automatic run_reset();
      int k;
      int p;
      int position;
      int deadline;
      int started;

      // bist_start high from power-up, through rst_n and after it
      load_case(0, "legacy");
      bist_start = 1'b1;
      rst_n = 1'b1;
      #1;
      assert_reset(1'b1);
      tick(6);
      rst_n = 1'b1;
      bist_level_packet("bist_start high from power-up");
      start_run();
      load_case(0, "legacy");
      apply_config(0);
      status_mode = READY_RANDOM;
      status_ready_percent = 70;
      tone_mode = READY_RANDOM;
      tone_ready_percent = 80;

      // require the data outputs to clear as well
      reset_clears_data = 1'b1;

      // reset at a seeded tone while a command is half sent
      p = random_packet();
      k = stream_packet(0, p, 1);
      position = 1 + random_below(packet_tone_count[p] - 60);
      wait_tones(k, position, packet_cycles(0, p) + 20000, "tones before the reset");
      push_traffic(400);
      deadline = cycle + 4000;
      while (!(cmd_valid === 1'b1 && command_header.size() > 0 && !command_header[0] && tone_valid === 1'b1) && !failed) begin
        if (cycle > deadline) begin
          fail("no cycle with both a command and a tone in transfer");
          return;
        end
        tick(1);
      end
      note($sformatf("rst_n low for %0d cycles after tone %0d of %s, in a command and a tone transfer", RESET_LOW_CYCLES, expect_tones_got[k], expect_label[k]));
      drop_traffic();
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset during transfers", 1'b1);

      // reset while the estimate is smoothed
      p = random_packet();
      k = stream_packet(0, p, 1);
      wait_samples_sent(samples_sent + SMOOTHING_SAMPLES, 10000);
      note($sformatf("rst_n low for %0d cycles after %0d samples of %s, while the estimate is smoothed", RESET_LOW_CYCLES, SMOOTHING_SAMPLES, expect_label[k]));
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset during smoothing", 1'b0);

      // reset in the first cycle after a command word was taken
      p = random_packet();
      k = stream_packet(0, p, 1);
      wait_tones(k, 60, packet_cycles(0, p) + 20000, "tones before the reset");
      push_traffic(50);
      tick(random_below(200));
      wait_transfer(0, 2000, "command word");
      note("rst_n low in the first cycle after a command word was taken");
      drop_traffic();
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset after a command word", 1'b0);

      // reset in the first cycle after the last tone of a symbol
      p = random_packet();
      k = stream_packet(0, p, 1);
      wait_tones(k, 60, packet_cycles(0, p) + 20000, "tones before the reset");
      wait_transfer(1, 4000, "tone_last");
      note("rst_n low in the first cycle after the last tone of a symbol");
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset after a tone_last", 1'b0);

      // reset in the first cycle after a status word was taken
      status_ready_percent = 30;
      push_traffic(20);
      repeat (3 + random_below(20)) wait_transfer(2, 2000, "status word");
      note("rst_n low in the first cycle after a status word was taken");
      drop_traffic();
      pulse_reset(RESET_LOW_CYCLES);
      restart_traffic("reset after a status word", 1'b0);

      // bist_start left at 1 after a BIST, then held through rst_n
      status_mode = READY_HIGH;
      tone_mode = READY_HIGH;
      tick(50);
      bist_start = 1'b1;
      started = cycle;
      bist_reports_expected++;
      wait_bist_done(started, "BIST with bist_start left at 1");
      tick(20);
      note($sformatf("rst_n low for %0d cycles with bist_start held at 1", RESET_LOW_CYCLES));
      pulse_reset(RESET_LOW_CYCLES, 1'b1);
      bist_level_packet("bist_start held at 1 through rst_n after a BIST");

      // edges right after rst_n
      bist_edge_after_reset(0);
      bist_edge_after_reset(1);
    endtask

    // soft restart in mid-traffic
    static task automatic run_restart();
      int k;
      int last;
      int limit;
      int restart_points [4];
      logic [31:0] header;
      logic [31:0] none [$];
      logic [31:0] control_before;
      int turns;
      start_run();
      load_case(0, "legacy");
      apply_config(0);
      last = case_packet_count[0] - 1;
      if (control_shadow[2:1] == 2'd0 && !packet_report_data[last][31]) write_register(REG_CONTROL, {control_shadow[31:3], 2'd1, control_shadow[0]}, CODE_OK, "CONTROL format legacy");
      control_before = control_shadow;
      limit = packet_cycles(0, last) + 30000;
      restart_points = '{DATA_PATH_SAMPLES, TRANSFORM_SAMPLES, SMOOTHING_SAMPLES, RECIPROCAL_SAMPLES};

      // run a complete packet first
      k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
      wait_expected(limit, "packet before the restart");

      // restart while idle
      send_command(OP_RESTART, 8'd0, 16'd0, none);
      receive_response("RESTART while idle", 2000, header);
      check_header(header, {8'h84, 8'd0, CODE_OK, 8'd0}, "RESTART while idle");

      // restart during the preamble
      k = stream_packet(0, last, 1);
      wait_samples_sent(samples_sent + 200, 10000);
      restart_in_flight("restart during the preamble");
      k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
      wait_expected(limit, "packet right after a restart in the preamble");

      // restart at later points of a packet, before its first tone
      foreach (restart_points[i]) begin
        k = stream_packet(0, last, 1);
        wait_samples_sent(samples_sent + restart_points[i], 10000);
        restart_in_flight($sformatf("restart after %0d samples", restart_points[i]));
        k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
        wait_expected(limit, $sformatf("packet right after a restart at sample %0d", restart_points[i]));
      end

      // restart while tones flow
      k = stream_packet(0, last, 1);
      wait_tones(k, 52 + 20, limit, "tones before the restart");
      while (tone_valid !== 1'b1 && !failed) tick(1);
      restart_in_flight("restart while tones flow");
      if (restart_low_max < 8) fail($sformatf("tone_valid low for only %0d cycles during the restart", restart_low_max));
      k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
      wait_expected(limit, "packet right after a restart");

      // restart right behind a WRITE, a READ and a READ_STORE while tones flow
      for (int kind = 0; kind < 3; kind++) begin
        k = stream_packet(0, last, 1);
        wait_tones(k, 52 + 20, limit, "tones before the restart");
        while (tone_valid !== 1'b1 && !failed) tick(1);
        restart_behind(kind);
        k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
        wait_expected(limit, "packet right after a restart behind a command");
      end

      // Reports of four aborted packets wait behind a blocked status stream, so the READ's response
      // and the ACK take turns with them, and the RESTART is taken only after the READ's last word.
      for (int a = 0; a < RESTART_REPORTS; a++) void'(stream_cut_packet(0, last, 1, (a == 0) ? 1 : 6));
      k = stream_packet(0, last, 6);
      status_mode = READY_LOW;
      wait_tones(k, 52 + 20, limit, "tones before the restart behind reports");
      while (tone_valid !== 1'b1 && !failed) tick(1);
      turns = pr_turns;
      restart_behind(3);
      if (pr_turns == turns) fail("restart behind reports: no grant of the status port chose between a response and a report");
      note($sformatf("restart behind reports: %0d grants chose between a response and a report", pr_turns - turns));
      k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
      wait_expected(limit, "packet right after a restart behind reports");

      // check that settings and estimates survive
      read_registers(REG_CONTROL, 3, CODE_OK, "registers after the restarts");
      if (read_word(0) !== control_before || read_word(1) !== lms_shadow) fail($sformatf("CONTROL %08h LMS %08h after the restarts", read_word(0), read_word(1)));
      if (read_word(2)[2] !== 1'b1) fail("estimates marked invalid by the restart");
      check_store(0, "store after the restarts");
    endtask

    // RESTART right behind another command, 0 WRITE, 1 READ, 2 READ_STORE, 3 READ behind a blocked
    // status stream, while tones flow
    static task automatic restart_behind(input int kind);
      string names [4];
      string what;
      logic [31:0] header;
      logic [31:0] values [$];
      logic [31:0] none [$];
      int transfer;
      int take;
      names = '{"a WRITE", "a READ", "a READ_STORE", "a READ and reports"};
      what = {"restart behind ", names[kind]};
      restart_low_run = 0;
      restart_low_max = 0;
      restart_window = 1'b1;
      values = '{control_shadow};
      case (kind)
        0: send_command(OP_WRITE, 8'd1, REG_CONTROL, values);
        1: send_command(OP_READ, 8'd6, REG_ID, none);
        2: send_command(OP_READ_STORE, 8'd16, 16'd0, none);
        default: send_command(OP_READ, 8'd2, REG_CONTROL, none);
      endcase
      send_command(OP_RESTART, 8'd0, 16'd0, none);
      if (kind == 3) begin
        tick(40);
        status_mode = READY_HIGH;
      end
      receive_response(what, 4000, header);
      case (kind)
        0: check_header(header, {8'h81, 8'd0, CODE_OK, 8'h01}, what);
        1: check_header(header, {8'h82, 8'd6, CODE_OK, 8'h00}, what);
        2: begin
          check_header(header, {8'h83, 8'd16, CODE_OK, 8'h00}, what);
          read_words = response_data;
          compare_store(0, 0, what);
        end
        default: check_header(header, {8'h82, 8'd2, CODE_OK, 8'h01}, what);
      endcase
      receive_response(what, 4000, header);
      check_header(header, {8'h84, 8'd0, CODE_OK, 8'd0}, what);
      restart_window = 1'b0;
      sample_queue.delete();
      tone_waiting = 1'b0;
      abandon_expected("cut by RESTART");

      // the handler was busy when the RESTART header came
      transfer = pr_restart_transfer;
      take = pr_restart_first - 2;
      if (take <= transfer + 2) fail($sformatf("%s: RESTART header of cycle %0d taken in %0d, the handler was idle", what, transfer, take));
      note($sformatf("%s: header in cycle %0d, taken in %0d, restart cycles %0d to %0d, ACK on the status port in cycle %0d, tone_valid low for %0d cycles",
                     what, transfer, take, take + 2, take + 9, pr_ack_seen, restart_low_max));
    endtask

    // RESTART with a packet in flight; the next packet may start once the ACK is in
    static task automatic restart_in_flight(input string what);
      logic [31:0] header;
      logic [31:0] none [$];
      restart_low_run = 0;
      restart_low_max = 0;
      restart_window = 1'b1;
      send_command(OP_RESTART, 8'd0, 16'd0, none);
      receive_response(what, 2000, header);
      check_header(header, {8'h84, 8'd0, CODE_OK, 8'd0}, what);
      restart_window = 1'b0;
      sample_queue.delete();
      tone_waiting = 1'b0;
      abandon_expected("cut by RESTART");
      note($sformatf("%s: ACK received, tone_valid low for %0d cycles", what, restart_low_max));
    endtask

    // BIST, and its refusals
    static task automatic run_bist();
      int k;
      int last;
      int pop_after;
      int edge_cycle;
      int started;
      int duration;
      int spacing;
      int limit;
      int lost;
      logic [31:0] header;
      logic [31:0] none [$];
      start_run();
      load_case(0, "legacy");
      apply_config(0);
      last = case_packet_count[0] - 1;
      limit = packet_cycles(0, last) + 30000;

      // refuse bist_start while a packet is open
      k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
      wait_samples_sent(samples_sent + 100, 10000);
      pulse_bist_start();
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after a refused bist_start");
      if (read_word(0)[1:0] !== 2'b01) fail($sformatf("STATUS reads %08h after bist_start during a packet", read_word(0)));
      wait_expected(limit, "packet with a refused bist_start");
      if (bist_done !== 1'b0) fail("bist_start accepted while a packet was open");
      note("bist_start refused while a packet was open");

      // run BIST while idle, with smp_start and READ_STORE during it
      tick(50);
      bist_start = 1'b1;
      started = cycle;
      bist_reports_expected++;
      tick(20);
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS during BIST");
      if (read_word(0)[1] !== 1'b1) fail($sformatf("STATUS reads %08h during BIST", read_word(0)));
      read_store(0, 1, CODE_BIST_BUSY, 20000, "READ_STORE during BIST");
      bist_busy_expected++;
      push_start_probe(1);
      tick(40);
      bist_busy_expected++;
      push_start_probe(1);
      wait_bist_done(started, "first BIST");
      duration = cycle - started;

      // start a packet in the first cycle after bist_done
      k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
      expect_may_refuse[k] = 1'b1;
      read_store(0, 1, CODE_INVALID, 20000, "READ_STORE after BIST");
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after BIST");
      if (read_word(0)[2:1] !== 2'b00) fail($sformatf("STATUS reads %08h after BIST", read_word(0)));
      bist_start = 1'b0;
      wait_expected(limit, "packet right after BIST");
      if (!expect_refused[k]) note("packet started in the first cycle after bist_done was accepted");
      k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
      wait_expected(limit, "packet after BIST");
      check_store(0, "store after BIST");

      // refuse bist_start while a readback is in progress
      status_mode = READY_LOW;
      send_command(OP_READ_STORE, 8'd255, 16'd0, none);
      tick(40);
      pulse_bist_start();
      watch_bist_done_high(200, "bist_start during a readback");
      status_mode = READY_RANDOM;
      status_ready_percent = 60;
      receive_response("READ_STORE during a refused bist_start", 40000, header);
      check_header(header, {8'h83, 8'd255, CODE_OK, 8'd0}, "READ_STORE during a refused bist_start");
      read_words = response_data;
      compare_store(0, 0, "READ_STORE during a refused bist_start");
      watch_bist_done_high(duration + 100, "after the refused bist_start");
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after the refused bist_start");
      if (read_word(0)[2:1] !== 2'b10) fail($sformatf("STATUS reads %08h: BIST ran during the readback", read_word(0)));
      note("bist_start refused during a readback, estimates kept");

      // refuse bist_start during a packet again, with bist_done high
      k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
      wait_samples_sent(samples_sent + 100, 10000);
      pulse_bist_start();
      watch_bist_done_high(200, "bist_start during a packet");
      wait_expected(limit, "packet with a refused bist_start");

      // race bist_start against smp_start within two cycles: exactly one of them may win
      for (int offset = -2; offset <= 2; offset++) begin
        tick(50);
        if (offset >= 0) begin
          bist_start = 1'b1;
          k = stream_cut_packet(0, last, SHORT_SAMPLES, offset + 1);
        end else begin
          k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
          tick(-offset);
          bist_start = 1'b1;
        end
        expect_may_refuse[k] = 1'b1;
        started = cycle;
        tick(1);
        bist_start = 1'b0;
        while (bist_done === 1'b1 && cycle < started + 12) tick(1);
        if (bist_done !== 1'b1) begin
          bist_reports_expected++;
          wait_bist_done(started, $sformatf("BIST with smp_start %0d cycles from bist_start", offset));
          wait_expected(limit, "packet against BIST");
          if (!expect_refused[k]) fail($sformatf("smp_start %0d cycles from bist_start: both BIST and the packet ran", offset));
          note($sformatf("smp_start %0d cycles from bist_start: BIST won, packet refused", offset));
          k = stream_cut_packet(0, last, SHORT_SAMPLES, 1);
        end else note($sformatf("smp_start %0d cycles from bist_start: packet won, bist_start ignored", offset));
        wait_expected(limit, "packet against BIST");
      end

      // Cut a packet by the allowance with three symbols left to drop. Each drop keeps the port
      // busy for one cycle, so the end marker's pop, and with it the BIST edge's outcome, moves
      // with the drop length. The first packet finds the pop, the next two put the edge in the
      // cycle before it and in its cycle.
      tone_mode = READY_STALL;
      for (int i = 0; i < 3 && !failed; i++) begin
        k = stream_cut_packet(0, last, DROP_SAMPLES, 1);
        stall_expect = k;
        stall_at_tone = LEGACY_TONES - 1;
        stall_length = STALL_LIMIT + 1;
        stall_armed = 1'b1;
        if (i == 0) begin
          wait_expected(limit, "packet cut with symbols to drop");
          pop_after = expect_marker_pop[k] - seen_tone_last;
          note($sformatf("%s: end marker popped %0d cycles after the tone_last of its symbol 0", expect_label[k], pop_after));
          continue;
        end
        while (expect_symbols_got[k] < 1 && !failed) tick(1);
        edge_cycle = seen_tone_last + pop_after - ((i == 1) ? 1 : 0);
        wait_cycle(edge_cycle);
        if (i == 2) bist_reports_expected++;
        started = cycle;
        pulse_bist_start();
        wait_expected(limit, "packet cut with symbols to drop");
        if (expect_marker_pop[k] != seen_tone_last + pop_after) fail($sformatf("%s: end marker popped in cycle %0d, not %0d", expect_label[k], expect_marker_pop[k], seen_tone_last + pop_after));
        if (i == 2) wait_bist_done(started, "BIST with its edge in the cycle of the end marker's pop");
        else watch_bist_done_high(20, "bist_start the cycle before the end marker's pop");
        note($sformatf("bist_start %s the end marker's pop after three drops: %s", (i == 1) ? "one cycle before" : "in the cycle of", (i == 1) ? "refused" : "accepted"));
      end
      tone_mode = READY_HIGH;
      tick(100);
      if (bist_reports_expected != 0) fail("BIST report of the run after the drops missing");

      // a start sample alone against bist_start edges up to its abort marker's pop, in every slot phase
      status_mode = READY_HIGH;
      for (int phase = 0; phase < 6 && !failed; phase++) abort_marker_sweep(phase, last);

      // lose reports behind a blocked status stream
      status_mode = READY_LOW;
      count_reports_only = 1'b1;
      bist_busy_seen = 0;
      bist_reports_seen = 0;
      pulse_bist_start();
      started = cycle;
      spacing = (duration - 60) / 8;
      if (spacing < 2) begin
        fail($sformatf("BIST of %0d cycles is too short for the lost-report check", duration));
        return;
      end
      tick(20);
      for (int i = 0; i < 8; i++) begin
        push_start_probe(1);
        tick(spacing);
      end
      wait_bist_done(started, "second BIST");
      status_mode = READY_HIGH;
      tick(200);
      count_reports_only = 1'b0;
      read_registers(REG_STATUS, 1, CODE_OK, "STATUS after lost reports");
      lost = int'(read_word(0)[15:8]);
      note($sformatf("9 reports raised behind a blocked stream: %0d BIST_BUSY and %0d BIST delivered, %0d lost", bist_busy_seen, bist_reports_seen, lost));
      if (bist_busy_seen + bist_reports_seen + lost != 9) fail("delivered and lost reports do not add up to the 9 raised");
      if (lost == 0) fail("no report lost although the status stream was blocked");
    endtask

    // One start sample alone in a cycle s of the given slot phase, then one bist_start edge, a trial
    // for each edge cycle from s + 1 to the cycle p of the abort marker's pop. The first trial takes
    // p from the timing model, and every trial checks that the marker is popped there and that its
    // report is first seen REPORT_HEADER_LAG cycles later, which needs sts_ready high. Every edge
    // before p must be refused and the edge in p accepted.
    static task automatic abort_marker_sweep(input int phase, input int last);
      int pop;
      int offset;
      int start;
      int k;
      int bists;
      int started;
      int pops_before;
      int popped;
      string what;
      string outcome;
      pop = -1;
      offset = 1;
      while ((pop < 0 || offset <= pop) && !failed) begin
        what = $sformatf("start sample in slot phase %0d, bist_start edge %0d cycles after it", phase, offset);
        start = cycle + 3 - zero_edge;
        while (start % 6 != phase) start++;
        wait_cycle(start);
        pops_before = marker_pop.size();
        k = stream_cut_packet(0, last, 1, 1);
        expect_label[k] = what;
        wait_cycle(start + offset);
        bists = pr_bists;
        started = cycle;
        if (offset == pop) bist_reports_expected++;
        pulse_bist_start();
        wait_expected(2000, what);
        if (failed) return;
        if (marker_pop.size() != pops_before + 1) begin
          fail($sformatf("%s: the timing model popped %0d markers, not one", what, marker_pop.size() - pops_before));
          return;
        end
        popped = marker_pop[pops_before];
        if (pop < 0) begin
          pop = popped - start;
          note($sformatf("start sample in slot phase %0d: abort marker popped %0d cycles after it", phase, pop));
          if (pop <= offset) begin
            fail($sformatf("%s: abort marker popped %0d cycles after the start, before the first edge", what, pop));
            return;
          end
        end else if (popped != start + pop) fail($sformatf("%s: abort marker popped in cycle %0d, not %0d", what, popped, start + pop));
        if (expect_report_seen[k] != start + pop + REPORT_HEADER_LAG)
          fail($sformatf("%s: report header first seen in cycle %0d, not %0d, %0d cycles after the pop", what, expect_report_seen[k], start + pop + REPORT_HEADER_LAG,
                         REPORT_HEADER_LAG));
        if (pr_bists - bists != ((offset == pop) ? 1 : 0)) begin
          outcome = "refused";
          if (pr_bists != bists) outcome = "accepted";
          fail($sformatf("%s: the timing model %s the edge, and the pop is in cycle %0d", what, outcome, start + pop));
        end
        if (offset == pop) begin
          wait_bist_done(started, $sformatf("BIST with its edge in the cycle of the abort marker's pop, slot phase %0d", phase));
          tick(20);
        end else if (bist_done !== 1'b1) fail($sformatf("%s: bist_done fell, so BIST was accepted before the pop", what));
        offset++;
      end
      note($sformatf("start sample in slot phase %0d: %0d edges before the pop refused, the edge in its cycle accepted", phase, pop - 1));
    endtask

    static task automatic pulse_bist_start();
      bist_start = 1'b1;
      tick(1);
      bist_start = 1'b0;
    endtask

    // The timing model checks bist_done in every cycle, so once it has fallen the wait passes over
    // most of the run in one tick
    static task automatic wait_bist_done(input int started, input string what);
      int deadline;
      bit fell;
      deadline = started + 400000;
      fell = 1'b0;
      while (!failed) begin
        if (bist_done === 1'b0 && !fell) begin
          fell = 1'b1;
          if (started + BIST_ACTIVE_CYCLES - 10 > cycle) tick(started + BIST_ACTIVE_CYCLES - 10 - cycle);
        end
        if (fell && bist_done === 1'b1) break;
        if (!fell && cycle > started + 8) begin
          fail($sformatf("%s: bist_done did not fall within 8 cycles of bist_start", what));
          return;
        end
        if (cycle > deadline) begin
          fail($sformatf("%s: bist_done not high within 400000 cycles", what));
          return;
        end
        tick(1);
      end
      if (bist_fail !== 5'd0) fail($sformatf("%s: bist_fail %b", what, bist_fail));
      note($sformatf("%s done after %0d cycles, bist_fail %b", what, cycle - started, bist_fail));
    endtask

    // bist_done stands from one rising edge to the next, so each sample sees the value of a cycle
    static task automatic watch_bist_done_high(input int cycles, input string what);
      for (int i = 0; i <= cycles; i++) begin
        if (i == cycles) tick(1);
        else wait_sample();
        if (bist_done !== 1'b1) begin
          fail($sformatf("%s: bist_done fell, so BIST was accepted", what));
          return;
        end
      end
    endtask

  endclass

  // clock
  initial begin
    int high_ps;
    int low_ps;
    period_ns = 8.333;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk = 1'b0;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // count edges, and edges since rst_n rose
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) edges_since_release <= 0;
    else if (edges_since_release < 1000) edges_since_release <= edges_since_release + 1;
  end

  // stop a few cycles after the first failure
  always @(posedge clk) begin
    if (failed && cycle > fail_cycle + 6) begin
      $display("BENCH FAIL: stopped after the first failure");
      $fatal(1, "BENCH FAIL");
    end
    if (cycle > watchdog_cycles && !failed) Bench::fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
  end

  // ---------------------------------------------------------------- drivers and monitor

  // The inputs change at the falling edge, and the monitor samples every pin right after them.
  // Outputs move only after a rising edge, so the monitor sees the values that the next rising
  // edge acts on, in one time step a cycle fewer than a monitor of its own would need.
  always @(negedge clk) begin
    logic [63:0] word;

    // samples
    if (sample_count_restart) begin
      sample_since_last = 0;
      sample_count_restart = 1'b0;
    end
    if (sample_since_last < 1_000_000) sample_since_last++;
    if (sample_queue.size() > 0 && sample_since_last >= int'(sample_queue[0][47:32])) begin
      word = sample_queue.pop_front();
      smp_valid = 1'b1;
      smp_start = word[63];
      smp_i = word[31:16];
      smp_q = word[15:0];
      smp_tag = word[63] ? int'(word[61:48]) : 0;
      sample_since_last = 0;
      samples_sent++;
    end else begin
      smp_valid = 1'b0;
      smp_start = 1'b0;
      smp_i = 16'd0;
      smp_q = 16'd0;
      smp_tag = 0;
    end

    // command words
    if (!rst_n) begin
      command_queue.delete();
      command_header.delete();
      command_taken = 1'b0;
      cmd_valid = 1'b0;
      cmd_data = 32'd0;
    end else begin
      if (command_taken) begin
        void'(command_queue.pop_front());
        void'(command_header.pop_front());
        command_words_sent++;
      end
      random_command = Bench::next_random(random_command);
      if (command_queue.size() > 0 && (cmd_valid || int'(random_command % 100) >= command_gap_percent)) begin
        cmd_valid = 1'b1;
        cmd_data = command_queue[0];
        command_taken = cmd_ready;
      end else begin
        cmd_valid = 1'b0;
        cmd_data = 32'd0;
        command_taken = 1'b0;
      end
    end

    // tone_ready
    random_tone = Bench::next_random(random_tone);
    case (tone_mode)
      READY_LOW: tone_ready = 1'b0;
      READY_RANDOM: begin
        tone_ready = int'(random_tone % 100) < tone_ready_percent;
        if (tone_pointer < expect_count && expect_stall_cycles[tone_pointer] > STALL_LIMIT - 100) tone_ready = 1'b1;
      end
      READY_STALL: begin
        tone_ready = 1'b1;
        if (stall_armed && tone_valid && tone_pointer == stall_expect && expect_tones_got[tone_pointer] >= stall_at_tone) begin
          stall_armed = 1'b0;
          stall_active = 1'b1;
          stall_counted = 0;
        end
        if (stall_active) begin
          tone_ready = 1'b0;
          if (tone_valid) stall_counted++;
          if (stall_counted >= stall_length) stall_active = 1'b0;
        end
      end
      default: tone_ready = 1'b1;
    endcase

    // sts_ready
    random_status = Bench::next_random(random_status);
    case (status_mode)
      READY_LOW: sts_ready = 1'b0;
      READY_RANDOM: sts_ready = int'(random_status % 100) < status_ready_percent;
      default: sts_ready = 1'b1;
    endcase

    Bench::monitor_step();
    -> sampled;
  end

  // ---------------------------------------------------------------- main

  initial begin
    // drive every input before the first edge
    rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_i = 16'd0;
    smp_q = 16'd0;
    tone_ready = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = 32'd0;
    sts_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;
    bist_start = 1'b0;

    // clear bench state
    cycle = 0;
    failed = 1'b0;
    fail_cycle = 0;
    fail_lines = 0;
    reset_acted = 1'b0;
    reset_clears_data = 1'b0;
    edges_since_release = 0;
    resets_applied = 0;
    expect_count = 0;
    tone_pointer = 0;
    report_pointer = 0;
    tone_symbol_open = 1'b0;
    tone_symbol_width = 26;
    tone_next_index = -26;
    tone_waiting = 1'b0;
    tone_held = '0;
    tones_received = 0;
    edge_tones = 0;
    interval_sum = 0.0;
    interval_count = 0;
    data_symbol_count = 0;
    data_symbol_min_tones = 1_000_000;
    irr_slot = -1;
    irr_signal_power = 0.0;
    irr_image_power = 0.0;
    irr_symbols = 0;
    irr_lowest_db = 0.0;
    irr_packets_measured = 0;
    status_waiting = 1'b0;
    status_held = '0;
    status_in_packet = 1'b0;
    status_words_left = 0;
    bist_busy_expected = 0;
    bist_reports_expected = 0;
    count_reports_only = 1'b0;
    bist_busy_seen = 0;
    bist_reports_seen = 0;
    reports_complete = 0;
    reports_other = 0;
    command_taken = 1'b0;
    command_gap_percent = 0;
    command_words_sent = 0;
    command_cycle = -1;
    sample_count_restart = 1'b0;
    sample_since_last = 1_000_000;
    samples_sent = 0;
    tone_mode = READY_HIGH;
    tone_ready_percent = 100;
    stall_expect = -1;
    stall_at_tone = 0;
    stall_length = 0;
    stall_armed = 1'b0;
    stall_active = 1'b0;
    stall_counted = 0;
    status_mode = READY_HIGH;
    status_ready_percent = 100;
    restart_window = 1'b0;
    restart_low_run = 0;
    restart_low_max = 0;
    control_shadow = CONTROL_RESET;
    lms_shadow = 32'd0;
    iq_taps = 4;
    pr_on = 1'b0;
    pr_lost = 1'b0;
    pr_symbols_exact = 0;
    pr_symbols_bounded = 0;
    pr_readback_words = 0;
    pr_restarts = 0;
    pr_bists = 0;
    pr_requests = 0;
    pr_requests_met = 0;
    pr_delayed_windows = 0;
    pr_marker_room_cycle = -1;
    pr_paced_markers = 0;
    pr_queue_peak = 0;
    pr_held_slots = 0;
    pr_abort_peak = 0;
    pr_aborts_lost = 0;
    pr_aborts_lost_reported = 0;
    pr_last_loss_count = -PR_NEVER;
    pr_status_lost = 0;
    pr_packet_reports = 0;
    pr_lost_base = 0;
    losses_allowed = 1'b0;
    loss_expect_offset = 0;
    burst_first = 0;
    poll_on = 1'b0;
    poll_gap = POLL_GAP;
    poll_limit_gap = POLL_GAP;
    poll_lead = POLL_LEAD;
    poll_lost_report = POLL_LOST_REPORT;
    poll_next = -1;
    poll_planned = -1;
    poll_outstanding = 0;
    poll_reads = 0;
    poll_nonzero = 0;
    poll_count_sum = 0;
    poll_last_count = 0;
    response_last_cycle = -1;
    pr_estimates = 0;
    pr_next_packet = 0;
    pr_take_count = 0;
    pr_status_words = 0;
    pr_turns = 0;
    pr_report_turns = 0;
    pr_reports_lost = 0;
    pr_bist_refusals = 0;
    pr_bist_reset_level = 1'b0;
    kinds_checked = 0;
    status_header_cycle = -1;
    pr_ack_seen = -1;
    pr_control_take = -1;
    seen_tone_last = -1;
    smp_tag = 0;
    zero_edge = 0;
    for (int s = 0; s < SLOTS; s++) begin
      case_name[s] = "";
      case_packet_count[s] = 0;
      case_config_count[s] = 0;
      case_coefficient_count[s] = 0;
    end

    // read the run's plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model_keeps_reports = $test$plusargs("model_keeps_reports");
    random_tone = 32'h9E37_79B9 ^ 32'(seed);
    random_status = 32'h85EB_CA6B ^ (32'(seed) << 8);
    random_command = 32'hC2B2_AE35 ^ (32'(seed) << 16);
    random_scenario = 32'h27D4_EB2F ^ 32'(seed * 7919);
    watchdog_cycles = 2_000_000;
    Bench::note($sformatf("seed %0d", seed));

    case (test_name)
      "workload": Bench::run_workload();
      "irr": Bench::run_irr();
      "multipath": Bench::run_cases("multipath", "lowlevel");
      "ht": Bench::run_ht();
      "stalls": Bench::run_stalls();
      "backtoback": Bench::run_backtoback();
      "marker_burst": Bench::run_marker_burst();
      "report_polling": Bench::run_report_polling();
      "queue_overflow": Bench::run_queue_overflow();
      "commands": Bench::run_commands();
      "reset": Bench::run_reset();
      "restart": Bench::run_restart();
      "bist": Bench::run_bist();
      default: Bench::fail($sformatf("unknown test %s", test_name));
    endcase
    Bench::finish_run();
  end

endmodule
