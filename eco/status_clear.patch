STATUS.lost_reports clears when a READ returns STATUS: the command handler, its tests and the
interface and verification chapters. The patched bench runs test=marker_burst, with the case of
run queue-overflow-01, and test=report_polling inside test=lost_reports, to stay within twelve
runs. Apply to a copy of the sources with patch -p1.

--- a/design.json
+++ b/design.json
@@ -48,12 +48,12 @@
       "+test=ht",
       "+test=stalls",
       "+test=backtoback",
-      "+test=marker_burst",
       "+test=commands",
       "+test=reset +seed=3",
       "+test=restart",
       "+test=bist",
-      "+test=report_polling"
+      "+test=lost_reports",
+      "+test=lost_edges"
     ]
   },
   "spec": "doc/specification.rst",
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -345,17 +345,19 @@
 When a response and a report are both waiting, they take turns. Section Tone timing gives the exact
 order.
 Reports wait in a queue of four. A report that finds the queue full is lost and counted in
-``STATUS.lost_reports``. End markers leave the tone port at most one every 4 cycles, the time
-that a report takes on a free stream, so with ``sts_ready`` at 1 and no command responses no
-report is lost. Responses take turns with reports, so commands sent during packet traffic can
-cost reports unless you keep the rule of the next section.
+``STATUS.lost_reports``, which clears when STATUS is read (see Reading STATUS below). End markers
+leave the tone port at most one every 4 cycles, the time that a report takes on a free stream, so
+with ``sts_ready`` at 1 and no command responses no report is lost. Responses take turns with
+reports, so commands sent during packet traffic can cost reports unless you keep the rule of the
+next section.
 Reports that arrive while ``CONTROL.reports`` is 0 are dropped and not
 counted as lost, and reports already queued are still sent. ``PACKETS`` counts every packet,
 whatever ``CONTROL.reports`` is, and BIST_BUSY counts among the others, as do aborted packets
 lost in the delay line (section Samples into the delay line), which count in ``lost_reports``
 too while ``CONTROL.reports`` is 1. With ``CONTROL.reports`` at 1 throughout, every packet that
-``PACKETS`` counts therefore has either its report or a count in ``lost_reports``, which also
-counts lost BIST reports, as long as ``lost_reports`` stays below 255. A RESTART ends the packets
+``PACKETS`` counts therefore has either its report or a count in the ``lost_reports`` field of
+one of the STATUS words that you receive, which also count lost BIST reports, as long as the count
+stays below 255 between two reads of STATUS. A RESTART ends the packets
 still in the block without a report or a count, so take ``PACKETS`` again after the RESTART's
 ACK as the base from which to count.
 
@@ -528,11 +530,12 @@
        step in mode 0), [11:8] track_shift, [27:16] train_len (block length of mode 0, in samples)
    * - 0x03
      - STATUS
-     - RO
+     - RO, [15:8] clear on read
      - 0
      - [0] packet open (a packet is open on the input side or on the write side, section Samples
        into the delay line), [1] BIST running, [2] estimates valid, [3] last packet HT-mixed,
-       [15:8] lost_reports (saturating), [23:16] IQ_TAPS
+       [15:8] lost_reports (saturating at 0xFF, cleared by every READ that returns STATUS),
+       [23:16] IQ_TAPS
    * - 0x04
      - CFO
      - RO
@@ -619,6 +622,33 @@
 cycle in which a WRITE changes a register and the cycle of the snapshot. ``CONTROL.reports`` acts
 at once. CFO, SEED and EXPONENT hold the values of the most recent packet.
 
+Reading STATUS
+~~~~~~~~~~~~~~
+
+``STATUS.lost_reports`` counts the reports lost since reset or since the last READ that returned
+the STATUS word. Every READ whose range covers 0x03 returns the count in its STATUS word and
+restarts it from zero, whatever else the READ covers and whatever its response code. A READ that
+covers unknown addresses as well answers BAD_ADDRESS but still returns STATUS with its count and
+clears it. READ addresses do not wrap, so a READ returns STATUS once at most, and a READ from
+0xFFFF that reaches 0x10003 does not return or clear it. Nothing else clears the count except
+``rst_n``: a WRITE to 0x03 answers BAD_ADDRESS and changes nothing, and READ_STORE, RESTART, BIST
+and ``CONTROL.reports`` leave it. The other STATUS fields are live state, which a read does not
+change.
+
+Firmware that counts lost reports must add ``lost_reports`` from every STATUS word that it
+receives, including words read only for the other fields.
+
+The handler forms a READ's STATUS word at the rising edge of ``clk`` that follows the edge at
+which the word ahead of it in the response (the header, or the register before it) was loaded
+onto ``sts_data``. The word carries the count as it stood before that edge, and the count
+restarts at that edge. A report lost at that edge or later counts toward the next read,
+including reports lost while the STATUS word waits behind a stalled ``sts_ready``. Reports are
+queued or lost at rising edges, up to two at one edge (a BIST report and a BIST_BUSY report at
+the end of a BIST). A BIST_BUSY report is queued, or lost, at the second rising edge after the
+edge that samples its ``smp_start``. Each lost report is therefore counted in exactly one STATUS
+word or is still in the count, unless the count saturated, since 0xFF stands for 255 or more
+losses.
+
 The channel store
 -----------------
 
@@ -667,6 +697,10 @@
        free cycles and stall the butterflies. The two ports never touch one row in one cycle.
    * - Channel store
      - The equalizer wins over readback.
+   * - ``STATUS.lost_reports``, a READ's STATUS word against a lost report
+     - The word carries the count as it stood before the edge at which it is formed. A report
+       lost at that edge starts the new count. ``rst_n`` clears the count whatever else
+       happens.
    * - Configuration writes while data flows
      - The snapshot rule above.
    * - BIST against the data path
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -313,7 +313,7 @@
        pending. The run prints the start of each second estimate and that count.
      - R4
      -
-   * - ``test=marker_burst``
+   * - ``test=marker_burst`` (in ``test=lost_reports``)
      - A legacy packet cut after 636 samples, five 1-sample packets one slot apart and a packet
        cut after 476 samples, with ``tone_ready`` and ``sts_ready`` high. Then twice the first
        six packets alone, with ``bist_start`` raised one cycle before the last abort marker's
@@ -408,7 +408,7 @@
        to those raised.
      - R6
      -
-   * - ``test=report_polling``
+   * - ``test=report_polling`` (in ``test=lost_reports``)
      - A legacy packet cut after 778 samples, its last tone held from its offer, and 83
        one-sample packets one slot apart, placed so that their markers are decided in every
        slot and none is held. The last tone goes so that the first marker is popped in a planned
@@ -431,6 +431,28 @@
        word on. With a READ always waiting, row M2 must lose at least one report.
      - Reports
      -
+   * - ``test=lost_reports``
+     - Reports lost behind a stalled ``sts_ready`` (BIST_BUSY, BIST and ABORTED reports), then
+       READs of STATUS alone, of 0x00 count 9, 0x01 count 10 (BAD_ADDRESS), 0xFFFF count 5 and
+       0x03 count 0, WRITE 0x01 count 3, READ_STORE 0 count 8, RESTART, a BIST,
+       ``CONTROL.reports`` = 0, 300 losses and ``rst_n`` between losses and reads. Then losses
+       read and cleared once more, the packets of ``test=marker_burst`` on a free stream, and the
+       cases of ``test=report_polling``.
+     - A STATUS word returns the losses since the last STATUS word and the next read returns 0.
+       No other command, event or address clears the count, 0xFF holds at saturation, and
+       ``rst_n`` clears it. The marker burst passes every check of ``test=marker_burst`` and
+       its STATUS words return 0. The polling cases pass every check of
+       ``test=report_polling``, and the STATUS words of each case add up to its losses.
+     - S2, S3
+     -
+   * - ``test=lost_edges``
+     - A loss placed at every edge from 5 before to 5 after the edge that forms the STATUS word,
+       with the header or a register word ahead of it, a BIST report and a BIST_BUSY report
+       lost at one edge, a STATUS word held behind a stalled port, and ``rst_n`` while it is held.
+     - At every offset the two reads add up to the losses, and the switch to the next read falls
+       exactly at the forming edge. Losses while the word is held count toward the next read.
+     - S1, S3
+     -
 
 Sign-off runs every run that ``design.json`` lists, twelve on the RTL and twelve in the patched
 bench of the ECO, where ``test=lost_reports`` carries ``test=marker_burst`` and
@@ -687,6 +709,17 @@
 of one lost report. Abort packets 1,000 cycles apart fail the room and spacing checks, and an edge
 placed one cycle late fails the check on the rules' pop cycle and refusal.
 
+With the two runs of the lost-report count, the patched bench has twelve runs, the limit of
+sign-off, so ``test=lost_reports`` carries the burst, with the case of run queue-overflow-01,
+after its own checks instead of a run of its own. That run already loses reports behind a blocked
+stream and reads STATUS after them, and after the burst its STATUS word must return 0, so a queue
+overfilled by markers is told apart from one that a blocked stream fills. To run the burst alone,
+use ``+test=lost_reports +check=marker_burst``. The run carries ``test=report_polling`` after the
+burst in the same way (``+check=report_polling``). There every READ of STATUS clears the count, so
+each case checks that its STATUS words add up to the reports that the rules lose. ``test=stalls``
+keeps a run of its own, and its abort-limit case adds up the ``lost_reports`` of every STATUS word
+that it reads in the same way.
+
 ``test=marker_burst`` ends with the case of run queue-overflow-01, a legacy packet cut after 636
 samples and twelve one-sample packets one slot apart with ``tone_ready`` high. Before the marker
 hold it pushed a 17th entry onto the engine's queue. Now the rules hold markers in the data path
--- a/rtl/rxfe_cmd.sv
+++ b/rtl/rxfe_cmd.sv
@@ -149,6 +149,7 @@
   logic [1:0]  lost_now;
   logic [2:0]  lost_count;
   logic [8:0]  lost_sum;
+  logic        status_read;
   report_t     bist_entry;
   report_t     packet_entry;
   report_t     busy_entry;
@@ -536,11 +537,16 @@
   assign queue_free = 3'd4 - queue_base;
   assign lost_now   = ({1'b0, arrival_count} > queue_free) ? 2'(({1'b0, arrival_count}) - queue_free) : 2'd0;
   assign lost_count = {1'b0, lost_now} + {1'b0, aborts_lost & {2{control_reports}}};
-  assign lost_sum   = {1'b0, lost_reports} + {6'd0, lost_count};
 
-  // Gate the queue, its fill and the lost count, which change only with an arrival, a pop or an
-  // abort lost in the delay line
-  assign queue_enable = ~rst_n | take_bist | take_packet | take_busy | queue_pop | (aborts_lost != 2'd0);
+  // Restart the lost count when a READ forms the STATUS word, which carries the count as it
+  // stood. A report lost in that cycle is the first of the new count.
+  assign status_read = (state == READ_DATA) & response_write & (work_address == 17'd3);
+  assign lost_sum    = {1'b0, lost_reports & {8{~status_read}}} + {6'd0, lost_count};
+
+  // Gate the queue, its fill and the lost count, which change only with an arrival, a pop, an
+  // abort lost in the delay line or a read of STATUS
+  assign queue_enable = ~rst_n | take_bist | take_packet | take_busy | queue_pop | (aborts_lost != 2'd0)
+                      | status_read;
 
   rxfe_clock_gate u_gate_queue (
     .clk         (clk),
--- a/tb/rxfe_tb.sv
+++ b/tb/rxfe_tb.sv
@@ -193,6 +193,12 @@
   localparam logic [7:0] REPORT_ABORTED = 8'd3;
   localparam logic [7:0] REPORT_BIST_BUSY = 8'd4;
 
+  // reports that a blocked status stream still takes: four in the queue and one on the port
+  localparam int REPORT_ROOM = 5;
+
+  // reports raised ahead of a held READ, enough to fill the queue of four and lose some
+  localparam int FILL_REPORTS = 7;
+
   // case storage
   localparam int SLOTS = 2;
   localparam int SAMPLE_DEPTH = 65536;
@@ -766,6 +772,17 @@
   bit status_previous_valid;
   bit status_previous_ready;
 
+  // lost-report checks
+  string lost_check;
+  int lost_checks_run;
+  bit status_log_on;
+  int status_load_cycle [$];
+  logic [31:0] status_load_word [$];
+  int start_sample_cycle [$];
+  int forming_lag [2];
+  int reports_ahead;
+  int bist_report_offset;
+
   // bench procedures, kept in a class so that the simulator compiles each one once
   class Bench;
 
@@ -881,6 +898,13 @@
       end
       if (tone_transfer) tone_taken();
 
+      // log the edge that loads each status word, and the edge that samples each smp_start
+      if (status_log_on && sts_valid === 1'b1 && !status_waiting) begin
+        status_load_cycle.push_back(cycle);
+        status_load_word.push_back(sts_data);
+      end
+      if (status_log_on && smp_valid === 1'b1 && smp_start === 1'b1) start_sample_cycle.push_back(cycle + 1);
+
       // hold status data until its transfer
       if (status_waiting) begin
         if (sts_valid !== 1'b1) fail("sts_valid fell before the word was taken");
@@ -2163,9 +2187,12 @@
           sr_written = t;
           sr_kind = (hd_written == 0) ? SW_RESPONSE : SW_RESPONSE_DATA;
           sr_opcode = hd_opcode;
+
+          // a READ that returns STATUS restarts the count
           if (hd_written > 0 && hd_opcode == OP_READ && hd_address + hd_written - 1 == int'(REG_STATUS)) begin
             pr_status_counts.push_back(status_lost_count());
             pr_status_offsets.push_back(t - pr_last_loss_count);
+            pr_lost_base = pr_status_lost;
           end
           if (hd_written > 0 && hd_opcode == OP_READ && hd_address + hd_written - 1 == int'(REG_PACKETS)) begin
             pr_packets_counts.push_back(pr_aborts_lost);
@@ -3638,8 +3665,8 @@
       poll_nonzero = 0;
     endtask
 
-    // read STATUS once the traffic has gone; the count stays until rst_n, so the last word carries
-    // every loss since then
+    // read STATUS once the traffic has gone; every STATUS word returns the count and clears it, so
+    // the words of the pass add up to its losses
     static task automatic pass_end(input int lost, input string what);
       logic [31:0] header;
       logic [31:0] none [$];
@@ -3648,8 +3675,8 @@
       send_command(OP_READ, 8'd1, REG_STATUS, none);
       receive_response({what, ": STATUS after the traffic"}, 2000, header);
       check_status_read(header, {what, ": STATUS after the traffic"});
-      if (poll_last_count != pr_status_lost - pr_lost_base)
-        fail($sformatf("%s: STATUS.lost_reports %0d after the traffic, %0d reports lost since rst_n", what, poll_last_count, pr_status_lost - pr_lost_base));
+      if (poll_count_sum != lost)
+        fail($sformatf("%s: the STATUS words carry %0d lost reports in all, %0d were lost", what, poll_count_sum, lost));
       losses = "";
       foreach (lost_report_cycle[i])
         losses = $sformatf("%s, report %0d of the burst arriving in cycle %0d", losses, lost_report_expect[i] - burst_first + 1, lost_report_cycle[i]);
@@ -3952,9 +3979,10 @@
       abort_limit();
     endtask
 
-    // the losses that a STATUS word adds to those of the STATUS word before it
+    // the losses that a STATUS word adds to those of the STATUS word before it, all of its count,
+    // since every STATUS word restarts it
     static function automatic int lost_added(input int count, input int previous);
-      return count - previous;
+      return count;
     endfunction
 
     // READ STATUS or PACKETS alone with the header in a given slot phase, and check the word
@@ -5320,6 +5348,695 @@
       end
     endtask
 
+    // ---------------------------------------------------------------- lost reports
+
+    static function automatic int reports_delivered();
+      return reports_complete + reports_other + bist_reports_seen;
+    endfunction
+
+    static function automatic bit lost_selected(input string name);
+      if (failed || (lost_check != "" && lost_check != name)) return 1'b0;
+      lost_checks_run++;
+      note($sformatf("check %s", name));
+      return 1'b1;
+    endfunction
+
+    static task automatic wait_status_quiet(input int cycles, input string what);
+      int quiet;
+      int deadline;
+      quiet = 0;
+      deadline = cycle + 20000;
+      while (quiet < cycles && !failed) begin
+        if (sts_valid === 1'b1) quiet = 0;
+        else quiet++;
+        if (cycle > deadline) begin
+          fail($sformatf("%s: status stream still busy after 20000 cycles", what));
+          return;
+        end
+        tick(1);
+      end
+    endtask
+
+    static task automatic wait_probes_sent(input int limit, input string what);
+      int deadline;
+      deadline = cycle + limit;
+      while (sample_queue.size() > 0 && !failed) begin
+        if (cycle > deadline) begin
+          fail($sformatf("%s: smp_start probes not sent within %0d cycles", what, limit));
+          return;
+        end
+        tick(1);
+      end
+    endtask
+
+    static task automatic clear_logs();
+      status_load_cycle.delete();
+      status_load_word.delete();
+      start_sample_cycle.delete();
+    endtask
+
+    static function automatic int find_load(input logic [31:0] word);
+      foreach (status_load_word[i]) if (status_load_word[i] === word) return i;
+      return -1;
+    endfunction
+
+    static task automatic wait_load(input logic [31:0] word, input int limit, input string what);
+      int deadline;
+      deadline = cycle + limit;
+      while (find_load(word) < 0 && !failed) begin
+        if (cycle > deadline) begin
+          fail($sformatf("%s: status word %08h not loaded within %0d cycles", what, word, limit));
+          return;
+        end
+        tick(1);
+      end
+    endtask
+
+    // start a BIST and return the edge that sampled bist_start
+    static task automatic start_bist(output int accepted);
+      pulse_bist_start();
+      accepted = cycle;
+      tick(4);
+      if (bist_done !== 1'b0) fail("bist_start not accepted, bist_done still high");
+    endtask
+
+    // The timing model checks bist_done in every cycle, so the wait passes over most of the run in one tick
+    static task automatic end_bist(input int accepted, input string what);
+      int deadline;
+      deadline = accepted + 400000;
+      if (bist_done !== 1'b1 && accepted + BIST_ACTIVE_CYCLES - 10 > cycle) tick(accepted + BIST_ACTIVE_CYCLES - 10 - cycle);
+      while (bist_done !== 1'b1 && !failed) begin
+        if (cycle > deadline) begin
+          fail($sformatf("%s: bist_done not high within 400000 cycles", what));
+          return;
+        end
+        tick(1);
+      end
+      if (bist_fail !== 5'd0) fail($sformatf("%s: bist_fail %b", what, bist_fail));
+      wait_status_quiet(40, what);
+    endtask
+
+    // Block the status stream and raise reports until the given number find the queue full.
+    // The loss is counted as the reports raised less those that arrive, not taken from the queue size.
+    static task automatic lose_reports(input int wanted, input bit in_bist, input string what, output int lost);
+      int raised;
+      int spacing;
+      int delivered_before;
+      int busy_before;
+      lost = 0;
+      if (failed) return;
+      raised = REPORT_ROOM + wanted;
+      spacing = in_bist ? 6 : 64;
+      delivered_before = reports_delivered();
+      busy_before = bist_busy_seen;
+      status_mode = READY_LOW;
+      for (int i = 0; i < raised; i++) push_start_probe(spacing);
+      wait_probes_sent(spacing * raised + 1000, what);
+      tick(in_bist ? 10 : 300);
+      status_mode = READY_HIGH;
+      wait_status_quiet(60, what);
+      lost = raised - (reports_delivered() - delivered_before);
+      if (in_bist && bist_busy_seen - busy_before != reports_delivered() - delivered_before)
+        fail($sformatf("%s: a report other than BIST_BUSY arrived, so the BIST was not running", what));
+      if (lost < 1) fail($sformatf("%s: %0d reports raised behind a blocked stream and none lost", what, raised));
+      note($sformatf("%s: %0d reports raised behind a blocked stream, %0d lost", what, raised, lost));
+    endtask
+
+    static task automatic check_status_fields(input logic [31:0] status, input string what);
+      if (status[31:24] !== 8'd0 || int'(status[23:16]) != iq_taps)
+        fail($sformatf("%s: STATUS %08h, expected bits 31:24 clear and IQ_TAPS %0d", what, status, iq_taps));
+    endtask
+
+    static task automatic read_lost(input string what, output int count);
+      count = -1;
+      if (failed) return;
+      read_registers(REG_STATUS, 1, CODE_OK, what);
+      count = int'(read_word(0)[15:8]);
+      check_status_fields(read_word(0), what);
+    endtask
+
+    static task automatic expect_lost(input int expected, input string what);
+      int count;
+      if (failed) return;
+      read_lost(what, count);
+      if (count != expected) fail($sformatf("%s: STATUS.lost_reports %0d, expected %0d", what, count, expected));
+      else note($sformatf("%s: STATUS.lost_reports %0d", what, count));
+    endtask
+
+    // losses, a read and a second read, which leave the count at zero
+    static task automatic lost_pair(input string what);
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(2, 1'b1, {what, ": losses"}, lost);
+      expect_lost(lost, {what, ": read after losses"});
+      expect_lost(0, {what, ": second read"});
+      end_bist(accepted, what);
+    endtask
+
+    // Lose reports and read them once, so that a count that never clears shows in every later check.
+    // This read is not judged, so that each check reports its own failure.
+    static task automatic lost_prime();
+      int accepted;
+      int lost;
+      int count;
+      start_bist(accepted);
+      lose_reports(2, 1'b1, "losses after reset", lost);
+      read_lost("first read after reset", count);
+      note($sformatf("first read after reset: STATUS.lost_reports %0d after %0d losses", count, lost));
+      end_bist(accepted, "BIST after reset");
+    endtask
+
+    static task automatic lost_read_twice();
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before a read", lost);
+      expect_lost(lost, "read after losses");
+      expect_lost(0, "second read");
+      end_bist(accepted, "BIST of the read check");
+    endtask
+
+    static task automatic lost_burst();
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before a burst READ", lost);
+      read_registers(REG_ID, 9, CODE_OK, "READ 0x00 count 9");
+      if (failed) return;
+      if (read_word(0) !== ID_VALUE) fail($sformatf("READ 0x00 count 9: ID reads %08h", read_word(0)));
+      check_status_fields(read_word(3), "READ 0x00 count 9");
+      if (int'(read_word(3)[15:8]) != lost)
+        fail($sformatf("READ 0x00 count 9: STATUS.lost_reports %0d, expected %0d", read_word(3)[15:8], lost));
+      else note($sformatf("READ 0x00 count 9: STATUS.lost_reports %0d", read_word(3)[15:8]));
+      expect_lost(0, "read after READ 0x00 count 9");
+      end_bist(accepted, "BIST of the burst check");
+    endtask
+
+    static task automatic lost_bad_address();
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before a BAD_ADDRESS READ", lost);
+      read_registers(REG_CONTROL, 10, CODE_BAD_ADDRESS, "READ 0x01 count 10");
+      if (failed) return;
+      check_status_fields(read_word(2), "READ 0x01 count 10");
+      if (int'(read_word(2)[15:8]) != lost)
+        fail($sformatf("READ 0x01 count 10: STATUS.lost_reports %0d, expected %0d", read_word(2)[15:8], lost));
+      else note($sformatf("READ 0x01 count 10: BAD_ADDRESS, STATUS.lost_reports %0d", read_word(2)[15:8]));
+      if (read_word(8) !== 32'd0 || read_word(9) !== 32'd0)
+        fail($sformatf("READ 0x01 count 10: unknown registers read %08h %08h", read_word(8), read_word(9)));
+      expect_lost(0, "read after READ 0x01 count 10");
+      end_bist(accepted, "BIST of the BAD_ADDRESS check");
+    endtask
+
+    // READ addresses do not wrap, so 0x10003 is not STATUS
+    static task automatic lost_far();
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before READ 0xFFFF count 5", lost);
+      read_registers(16'hFFFF, 5, CODE_BAD_ADDRESS, "READ 0xFFFF count 5");
+      foreach (read_words[i])
+        if (read_words[i] !== 32'd0) fail($sformatf("READ 0xFFFF count 5: address %05h reads %08h, expected 0", 17'h0FFFF + 17'(i), read_words[i]));
+      expect_lost(lost, "read after READ 0xFFFF count 5");
+      end_bist(accepted, "BIST of the 0xFFFF check");
+    endtask
+
+    // READ_STORE needs valid estimates, so this check loses packet reports instead of BIST_BUSY
+    static task automatic lost_store();
+      int k;
+      int lost;
+      if (case_name[0] != "legacy") load_case(0, "legacy");
+      apply_config(0);
+      count_reports_only = 1'b0;
+      k = stream_packet(0, 0, 1);
+      wait_expected(packet_cycles(0, 0) + 30000, "packet before READ_STORE");
+      count_reports_only = 1'b1;
+      lose_reports(2, 1'b0, "losses of ABORTED reports", lost);
+      read_store(0, 8, CODE_OK, 20000, "READ_STORE 0 count 8");
+      compare_store(0, 0, "READ_STORE 0 count 8");
+      expect_lost(lost, "read after READ_STORE 0 count 8");
+    endtask
+
+    static task automatic lost_write();
+      int accepted;
+      int lost;
+      logic [31:0] values [$];
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before a WRITE over 0x03", lost);
+      values = '{control_shadow, lms_shadow, 32'hFFFF_FFFF};
+      write_registers(REG_CONTROL, values, CODE_BAD_ADDRESS, "WRITE 0x01 count 3");
+      expect_lost(lost, "read after WRITE 0x01 count 3");
+      end_bist(accepted, "BIST of the WRITE check");
+    endtask
+
+    static task automatic lost_bad_count();
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before READ 0x03 count 0", lost);
+      read_registers(REG_STATUS, 0, CODE_BAD_COUNT, "READ 0x03 count 0");
+      expect_lost(lost, "read after READ 0x03 count 0");
+      end_bist(accepted, "BIST of the BAD_COUNT check");
+    endtask
+
+    static task automatic lost_restart();
+      int accepted;
+      int lost;
+      logic [31:0] header;
+      logic [31:0] none [$];
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before RESTART", lost);
+      end_bist(accepted, "BIST of the RESTART check");
+      send_command(OP_RESTART, 8'd0, 16'd0, none);
+      receive_response("RESTART", 2000, header);
+      check_header(header, {8'h84, 8'd0, CODE_OK, 8'd0}, "RESTART");
+      expect_lost(lost, "read after RESTART");
+    endtask
+
+    static task automatic lost_bist();
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before a BIST", lost);
+      end_bist(accepted, "BIST of the losses");
+      start_bist(accepted);
+      end_bist(accepted, "BIST between losses and a read");
+      expect_lost(lost, "read after a BIST");
+    endtask
+
+    // reports raised while CONTROL.reports is 0 are dropped, not lost
+    static task automatic lost_reports_off();
+      int accepted;
+      int lost;
+      int delivered_before;
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before CONTROL.reports 0", lost);
+      write_register(REG_CONTROL, {control_shadow[31:1], 1'b0}, CODE_OK, "CONTROL reports off");
+      delivered_before = reports_delivered();
+      status_mode = READY_LOW;
+      for (int i = 0; i < REPORT_ROOM + 3; i++) push_start_probe(6);
+      wait_probes_sent(1000, "probes with CONTROL.reports 0");
+      tick(10);
+      status_mode = READY_HIGH;
+      wait_status_quiet(60, "probes with CONTROL.reports 0");
+      if (reports_delivered() != delivered_before)
+        fail($sformatf("%0d reports arrived while CONTROL.reports was 0, expected none", reports_delivered() - delivered_before));
+      write_register(REG_CONTROL, {control_shadow[31:1], 1'b1}, CODE_OK, "CONTROL reports on");
+      expect_lost(lost, "read after CONTROL.reports 0");
+      end_bist(accepted, "BIST of the CONTROL.reports check");
+    endtask
+
+    // 300 losses would read 44 if the count wrapped
+    static task automatic lost_saturation();
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(300, 1'b1, "300 losses", lost);
+      if (lost < 256) fail($sformatf("only %0d reports lost, the saturation check needs 256 or more", lost));
+      expect_lost(255, "read after 300 losses");
+      expect_lost(0, "second read after saturation");
+      end_bist(accepted, "BIST of the saturation check");
+    endtask
+
+    static task automatic lost_reset();
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before rst_n", lost);
+      end_bist(accepted, "BIST of the rst_n check");
+      note("rst_n between losses and a read");
+      pulse_reset(RESET_LOW_CYCLES);
+      tick(4);
+      expect_lost(0, "read after rst_n");
+      check_reset_registers("registers after rst_n");
+      lost_pair("after rst_n");
+    endtask
+
+    // Leave a READ's words ahead of STATUS on a blocked port, with the report queue full behind it.
+    // With header_ahead the READ is 0x03 count 1 and waits behind reports, else it is 0x02 count 2
+    // and its header waits while the reports are raised.
+    static task automatic block_read(input bit header_ahead, input int stages, input string what, output logic [31:0] read_header);
+      logic [31:0] none [$];
+      status_mode = READY_LOW;
+      if (header_ahead) begin
+        read_header = {8'h82, 8'd1, CODE_OK, 8'(REG_STATUS)};
+        for (int i = 0; i < FILL_REPORTS; i++) push_start_probe(8);
+        wait_probes_sent(1000, what);
+        tick(10);
+        send_command(OP_READ, 8'd1, REG_STATUS, none);
+        tick(40);
+        for (int i = 0; i < stages && !failed; i++) take_report(what);
+      end else begin
+        read_header = {8'h82, 8'd2, CODE_OK, 8'(REG_LMS)};
+        send_command(OP_READ, 8'd2, REG_LMS, none);
+        wait_load(read_header, 200, what);
+        for (int i = 0; i < FILL_REPORTS; i++) push_start_probe(8);
+        wait_probes_sent(1000, what);
+        tick(10);
+      end
+    endtask
+
+    // Open sts_ready from release_edge until the given number of words are taken, and send one
+    // smp_start probe at probe_cycle (none if negative), then hold the stream until last_cycle.
+    static task automatic release_words(input int words, input int release_edge, input int probe_cycle, input int last_cycle, input string what);
+      int taken_before;
+      taken_before = status_words_taken;
+      if (release_edge <= cycle + 1 || (probe_cycle >= 0 && probe_cycle <= cycle)) fail($sformatf("%s: probe or release planned in the past", what));
+      while (cycle < last_cycle && !failed) begin
+        if (cycle == probe_cycle) push_start_probe(1);
+        if (cycle == release_edge - 1) status_mode = READY_HIGH;
+        if (cycle >= release_edge && status_words_taken - taken_before >= words) status_mode = READY_LOW;
+        tick(1);
+      end
+    endtask
+
+    // Let the report on the port go, and refill the queue slot that the next report leaves behind
+    static task automatic take_report(input string what);
+      int release_edge;
+      release_edge = cycle + 4;
+      release_words(2, release_edge, -1, release_edge + 12, what);
+      push_start_probe(1);
+      wait_probes_sent(100, what);
+      tick(10);
+    endtask
+
+    // edge that loaded the word just ahead of the READ's STATUS word
+    static function automatic int ahead_load(input bit header_ahead, input logic [31:0] read_header);
+      int index;
+      index = find_load(read_header);
+      if (index < 0) return -1;
+      if (header_ahead) return status_load_cycle[index];
+      if (index + 1 >= status_load_cycle.size()) return -1;
+      return status_load_cycle[index + 1];
+    endfunction
+
+    // Take the READ's response, then compare the split of the losses between its STATUS word and
+    // the next read with the forming edge seen on the port. Every logged smp_start raised a
+    // BIST_BUSY report, and extra_edge is the edge of the BIST report when it is lost too.
+    static task automatic judge_split(input bit judge, input bit header_ahead, input logic [31:0] read_header, input int delivered_before,
+                                      input int extra_edge, input int probe_index, input string what, output int offset);
+      logic [31:0] header;
+      int ahead;
+      int forming;
+      int raised;
+      int raised_before;
+      int delivered;
+      int lost;
+      int first;
+      int second;
+      int expected;
+      offset = 1000;
+      if (failed) return;
+      status_mode = READY_HIGH;
+      receive_response(what, 2000, header);
+      if (failed) return;
+      check_header(header, read_header, what);
+      if (response_data.size() != (header_ahead ? 1 : 2)) begin
+        fail($sformatf("%s: %0d data words", what, response_data.size()));
+        return;
+      end
+      if (!header_ahead && response_data[0] !== lms_shadow) fail($sformatf("%s: LMS reads %08h, expected %08h", what, response_data[0], lms_shadow));
+      first = int'(response_data[header_ahead ? 0 : 1][15:8]);
+      check_status_fields(response_data[header_ahead ? 0 : 1], what);
+      wait_status_quiet(40, what);
+      raised = start_sample_cycle.size() + ((extra_edge >= 0) ? 1 : 0);
+      delivered = reports_delivered() - delivered_before;
+      lost = raised - delivered;
+
+      // find the forming edge and count the reports raised before it
+      ahead = ahead_load(header_ahead, read_header);
+      if (ahead < 0) begin
+        fail($sformatf("%s: the word ahead of STATUS was not seen on the port", what));
+        return;
+      end
+      forming = ahead + 1;
+      raised_before = 0;
+      foreach (start_sample_cycle[i]) if (start_sample_cycle[i] + 2 < forming) raised_before++;
+      if (extra_edge >= 0 && extra_edge < forming) raised_before++;
+      if (probe_index >= 0 && probe_index < start_sample_cycle.size()) offset = start_sample_cycle[probe_index] + 2 - forming;
+
+      // the queue never drains during the response, so the reports delivered are the first raised
+      expected = (raised_before > delivered) ? raised_before - delivered : 0;
+      read_lost({what, ": next read"}, second);
+      if (!judge) return;
+      note($sformatf("%s: loss %0d edges from the forming edge %0d, %0d raised, %0d lost, STATUS words carry %0d and %0d",
+                     what, offset, forming, raised, lost, first, second));
+      if (lost < 1) fail($sformatf("%s: no report lost, so the queue was not full", what));
+      else if (first + second != lost)
+        fail($sformatf("%s: STATUS words carry %0d + %0d lost reports, expected %0d in all", what, first, second, lost));
+      else if (first != expected)
+        fail($sformatf("%s: loss %0d edges from the forming edge, STATUS word carries %0d, expected %0d", what, offset, first, expected));
+    endtask
+
+    // One READ whose STATUS word forms with a full queue, and a BIST_BUSY report lost near that edge.
+    // Extra reports are then lost while the word is held behind the blocked stream. A measuring
+    // episode sends no probe and only times the release for the episodes that follow.
+    static task automatic forming_episode(input bit header_ahead, input bit measure, input int planned, input int extra,
+                                          input string what, output int offset);
+      logic [31:0] read_header;
+      int accepted;
+      int delivered_before;
+      int release_edge;
+      int forming;
+      int probe_cycle;
+      int probe_index;
+      int last_cycle;
+      int stages;
+      start_bist(accepted);
+      tick(10);
+      delivered_before = reports_delivered();
+      clear_logs();
+      status_log_on = 1'b1;
+      block_read(header_ahead, measure ? 0 : reports_ahead - 1, what, read_header);
+
+      // count the reports that go ahead of the READ, and measure where its word ahead of STATUS loads
+      if (measure) begin
+        stages = 0;
+        probe_index = -1;
+        while (!failed) begin
+          release_edge = cycle + 4;
+          release_words(header_ahead ? 2 : 1, release_edge, -1, release_edge + 12, what);
+          stages++;
+          if (find_load(read_header) >= 0 || !header_ahead || stages >= 8) break;
+          push_start_probe(1);
+          wait_probes_sent(100, what);
+          tick(10);
+        end
+        if (header_ahead) reports_ahead = stages;
+        forming_lag[header_ahead] = ahead_load(header_ahead, read_header) - release_edge;
+        note($sformatf("%s: %0d reports go ahead of the READ, its word ahead of STATUS loads %0d edges after sts_ready opens",
+                       what, header_ahead ? stages : 0, forming_lag[header_ahead]));
+
+      // place the probe's loss at the planned offset from the forming edge
+      end else begin
+        release_edge = cycle + 12;
+        forming = release_edge + forming_lag[header_ahead] + 1;
+        probe_cycle = forming + planned - 3;
+        last_cycle = ((forming + planned > release_edge) ? forming + planned : release_edge) + 12;
+        probe_index = start_sample_cycle.size();
+        release_words(header_ahead ? 2 : 1, release_edge, probe_cycle, last_cycle, what);
+      end
+
+      // lose more while the STATUS word waits
+      if (extra > 0) begin
+        for (int i = 0; i < extra; i++) push_start_probe(8);
+        wait_probes_sent(1000, what);
+        tick(100);
+      end
+
+      judge_split(!measure, header_ahead, read_header, delivered_before, -1, probe_index, what, offset);
+      status_log_on = 1'b0;
+      end_bist(accepted, what);
+    endtask
+
+    // sweep the loss over every edge around the forming edge
+    static task automatic forming_sweep(input bit header_ahead);
+      int offset;
+      string label;
+      label = header_ahead ? "READ 0x03 count 1" : "READ 0x02 count 2";
+      forming_episode(header_ahead, 1'b1, 0, 0, $sformatf("%s, release measured", label), offset);
+      for (int planned = -5; planned <= 5 && !failed; planned++) begin
+        forming_episode(header_ahead, 1'b0, planned, 0, $sformatf("%s, loss at %0d", label, planned), offset);
+        if (offset != planned && !failed) fail($sformatf("%s: loss planned %0d edges from the forming edge landed at %0d", label, planned, offset));
+      end
+    endtask
+
+    // find the edge that queues the BIST report, from an idle stream: a BIST_BUSY report reaches
+    // the port as many edges after it is queued as the BIST report does
+    static task automatic find_bist_report_edge();
+      int accepted;
+      int busy;
+      int bist;
+      int latency;
+      start_bist(accepted);
+      clear_logs();
+      status_log_on = 1'b1;
+      tick(20);
+      push_start_probe(1);
+      wait_status_quiet(20, "probe for the report latency");
+      busy = -1;
+      foreach (status_load_word[i]) if (busy < 0 && status_load_word[i][31:24] == KIND_REPORT && status_load_word[i][15:8] == REPORT_BIST_BUSY) busy = i;
+      end_bist(accepted, "BIST for the report edge");
+      bist = -1;
+      foreach (status_load_word[i]) if (bist < 0 && status_load_word[i][31:24] == KIND_BIST) bist = i;
+      status_log_on = 1'b0;
+      if (busy < 0 || bist < 0 || start_sample_cycle.size() != 1) begin
+        fail("BIST report edge: the BIST_BUSY or the BIST report was not seen");
+        return;
+      end
+      latency = status_load_cycle[busy] - (start_sample_cycle[0] + 2);
+      bist_report_offset = status_load_cycle[bist] - latency - accepted;
+      note($sformatf("reports reach the port %0d edges after they are queued, the BIST report is queued %0d edges after bist_start",
+                     latency, bist_report_offset));
+    endtask
+
+    // the BIST report and a BIST_BUSY report lost at one edge, near the forming edge
+    static task automatic pair_episode(input int planned, input string what, output int offset);
+      logic [31:0] read_header;
+      int accepted;
+      int pair_edge;
+      int delivered_before;
+      int bist_before;
+      int busy_before;
+      int packets_before;
+      int release_edge;
+      int last_cycle;
+      int probe_index;
+      start_bist(accepted);
+      pair_edge = accepted + bist_report_offset;
+      while (cycle < pair_edge - 300 && !failed) tick(1);
+      delivered_before = reports_delivered();
+      bist_before = bist_reports_seen;
+      busy_before = bist_busy_seen;
+      packets_before = reports_complete + reports_other;
+      clear_logs();
+      status_log_on = 1'b1;
+      block_read(1'b0, 0, what, read_header);
+
+      // the forming edge lies planned edges before the pair
+      release_edge = pair_edge - planned - 1 - forming_lag[0];
+      last_cycle = ((pair_edge > release_edge) ? pair_edge : release_edge) + 12;
+      probe_index = start_sample_cycle.size();
+      release_words(1, release_edge, pair_edge - 3, last_cycle, what);
+      while (bist_done !== 1'b1 && !failed && cycle < pair_edge + 200) tick(1);
+      judge_split(1'b1, 1'b0, read_header, delivered_before, pair_edge, probe_index, what, offset);
+      status_log_on = 1'b0;
+      if (bist_reports_seen != bist_before) fail($sformatf("%s: the BIST report arrived, so it did not find the queue full", what));
+      if (reports_complete + reports_other - packets_before != bist_busy_seen - busy_before)
+        fail($sformatf("%s: the probe at the end of the BIST opened a packet instead of giving BIST_BUSY", what));
+      end_bist(accepted, what);
+    endtask
+
+    static task automatic pair_sweep();
+      int offset;
+      forming_episode(1'b0, 1'b1, 0, 0, "READ 0x02 count 2, release measured", offset);
+      find_bist_report_edge();
+      for (int planned = -3; planned <= 3 && !failed; planned++) begin
+        pair_episode(planned, $sformatf("BIST and BIST_BUSY reports lost at %0d", planned), offset);
+        if (offset != planned && !failed) fail($sformatf("pair planned %0d edges from the forming edge landed at %0d", planned, offset));
+      end
+    endtask
+
+    static task automatic lost_held();
+      int offset;
+      forming_episode(1'b0, 1'b1, 0, 0, "READ 0x02 count 2, release measured", offset);
+      forming_episode(1'b0, 1'b0, 3, 6, "STATUS word held while 6 more reports are lost", offset);
+    endtask
+
+    // Carry test=marker_burst, since the sign-off runs are at their limit of twelve. After losses
+    // behind a blocked stream and the read that clears their count, the burst on a free stream
+    // must lose none.
+    static task automatic lost_marker_burst();
+      int accepted;
+      int lost;
+      start_bist(accepted);
+      lose_reports(3, 1'b1, "losses before the marker burst", lost);
+      expect_lost(lost, "read before the marker burst");
+      end_bist(accepted, "BIST before the marker burst");
+      count_reports_only = 1'b0;
+      marker_burst();
+      count_reports_only = 1'b1;
+    endtask
+
+    // Carry test=report_polling as well. Here every READ of STATUS clears the count, so each case
+    // checks that its STATUS words add up to its losses.
+    static task automatic lost_report_polling();
+      count_reports_only = 1'b0;
+      report_polling();
+      count_reports_only = 1'b1;
+    endtask
+
+    // rst_n while a formed STATUS word waits behind the blocked stream
+    static task automatic lost_reset_held();
+      logic [31:0] read_header;
+      int accepted;
+      int release_edge;
+      start_bist(accepted);
+      tick(10);
+      clear_logs();
+      status_log_on = 1'b1;
+      block_read(1'b0, 0, "STATUS word held before rst_n", read_header);
+      release_edge = cycle + 4;
+      release_words(1, release_edge, release_edge + 8, release_edge + 20, "STATUS word held before rst_n");
+      for (int i = 0; i < 3; i++) push_start_probe(8);
+      wait_probes_sent(1000, "losses while the STATUS word is held");
+      tick(20);
+      status_log_on = 1'b0;
+      if (sts_valid !== 1'b1 || sts_data !== lms_shadow) fail($sformatf("LMS word not held on the port before rst_n: sts_valid %b sts_data %08h", sts_valid, sts_data));
+      note("rst_n while a STATUS word is held");
+      pulse_reset(RESET_LOW_CYCLES);
+      status_mode = READY_HIGH;
+      tick(4);
+      expect_lost(0, "read after rst_n with a STATUS word held");
+      check_reset_registers("registers after rst_n");
+      lost_pair("after rst_n with a STATUS word held");
+    endtask
+
+    static task automatic lost_start();
+      start_run();
+      if (!$value$plusargs("check=%s", lost_check)) lost_check = "";
+      count_reports_only = 1'b1;
+      lost_prime();
+    endtask
+
+    static task automatic lost_finish();
+      count_reports_only = 1'b0;
+      if (lost_checks_run == 0 && !failed) fail($sformatf("test %s has no check named %s", test_name, lost_check));
+    endtask
+
+    // STATUS.lost_reports against reads and other commands
+    static task automatic run_lost_reports();
+      lost_start();
+      if (lost_selected("read")) lost_read_twice();
+      if (lost_selected("burst")) lost_burst();
+      if (lost_selected("bad_address")) lost_bad_address();
+      if (lost_selected("far")) lost_far();
+      if (lost_selected("write")) lost_write();
+      if (lost_selected("bad_count")) lost_bad_count();
+      if (lost_selected("restart")) lost_restart();
+      if (lost_selected("bist")) lost_bist();
+      if (lost_selected("reports_off")) lost_reports_off();
+      if (lost_selected("saturation")) lost_saturation();
+      if (lost_selected("store")) lost_store();
+      if (lost_selected("reset")) lost_reset();
+      if (lost_selected("marker_burst")) lost_marker_burst();
+      if (lost_selected("report_polling")) lost_report_polling();
+      lost_finish();
+    endtask
+
+    // STATUS.lost_reports against losses at the edge that forms the STATUS word
+    static task automatic run_lost_edges();
+      lost_start();
+      if (lost_selected("edge_register")) forming_sweep(1'b0);
+      if (lost_selected("edge_header")) forming_sweep(1'b1);
+      if (lost_selected("pair")) pair_sweep();
+      if (lost_selected("held")) lost_held();
+      if (lost_selected("reset_held")) lost_reset_held();
+      lost_finish();
+    endtask
+
   endclass
 
   // clock
@@ -5526,6 +6243,12 @@
     restart_low_max = 0;
     control_shadow = CONTROL_RESET;
     lms_shadow = 32'd0;
+    lost_check = "";
+    lost_checks_run = 0;
+    status_log_on = 1'b0;
+    forming_lag = '{0, 0};
+    reports_ahead = 1;
+    bist_report_offset = -1;
     iq_taps = 4;
     pr_on = 1'b0;
     pr_lost = 1'b0;
@@ -5612,6 +6335,8 @@
       "reset": Bench::run_reset();
       "restart": Bench::run_restart();
       "bist": Bench::run_bist();
+      "lost_reports": Bench::run_lost_reports();
+      "lost_edges": Bench::run_lost_edges();
       default: Bench::fail($sformatf("unknown test %s", test_name));
     endcase
     Bench::finish_run();
