hold-01: the ECO stage reads each corner as sign-off extracts it
=================================================================

The input is the routed database of run area-02 (release 1.1), copied into the build folder, with
its synthesis and every stage up to ``6_final.odb``. The copied files were given newer times than
the checkout so that make took them as current, and ``make eco final gds`` then ran the changed
ECO stage on them. ``signoff run signoff/rxfe.toml --only slack`` ran on the release layout and
on the new one, each into a folder of its own, and ``make hold-compare`` set the flow's timing
next to each. Every command ran on four cores with four threads.

Cause
-----

Sign-off gives the equalizer's write data into the channel store 4.7 ps of hold slack at the fast
corner. The hold repairs after the tree and at global route read the path on estimated parasitics
at +0.104 and +0.100 ns, at the margin of 0.1 ns, and left it there. The ECO stage, the only step
on extracted parasitics, read it at +0.069 ns (its worst at the fast corner was +0.063 ns, at the
reorder buffer), and it repaired hold only where the slack was negative. The libraries, the clock
uncertainty and the timer were not the cause. Sign-off times the SRAMs with the same fast views as
the flow (``fast_1p32V_m55C``, since the kit has none at -40 C), and both take 50 ps of hold
uncertainty from the constraints. A session of the router with the slow and fast corners loaded,
read with sign-off's own SPEF files, gave sign-off's hold slack on four endpoints to 0.1 ps
(0.0047, 0.0084, 0.0365 and 0.0429 ns), so reading several corners in one session moves no clock
latency here. The SRAM's hold time differs by 3.1 ps only, through its input slew.

The parasitics are the cause. The stage read the flow's one nominal extraction for both corners,
and that extraction keeps the cut resistance that the platform's RC script sets for estimates:
2 ohm for Via1 to Via4, where the technology LEF and sign-off give 20. The nets of the clock
trunk cross many cuts, so on that file the channel store was clocked 111 ps ahead of the write
data's register at the fast corner, where sign-off finds 60 ps::

    flow, one file:  0.4800 ^ u_equalizer.ram_wdata[19]$_DFF_P_/CLK    0.3694 ^ u_chan_ram.u_macro/A_CLK    slack 0.0689
    sign-off:        0.5235 ^ u_equalizer.ram_wdata[19]$_DFF_P_/CLK    0.4632 ^ u_chan_ram.u_macro/A_CLK    slack 0.0047

Each step of the reading was taken alone on the same layout, path ``u_chan_ram.u_macro/A_DIN[19]``
at the fast corner:

================================================================  ==========
Reading                                                           Hold slack
================================================================  ==========
After the tree, placement estimate (the repair's reading)         +0.104 ns
Global route estimate (the repair's reading)                      +0.100 ns
Flow's extraction, one file for both corners (the ECO stage)      +0.069 ns
Router's extraction with the LEF's cut resistance                 +0.028 ns
The same with the capacitance scaled by 0.88, as sign-off's fast  +0.010 ns
Sign-off's extraction of the fast corner, timed by the router     +0.005 ns
Sign-off                                                          +0.005 ns
================================================================  ==========

The last 5 ps come from the extraction engines. With the same rules and cut resistances, the
router's extraction gives the median net 8% more capacitance than sign-off's, and the nets of the
double-width clock trunk a third more capacitance and up to 30% less resistance
(``clk_group_store8527``: 1,549 against 1,905 ohm and 187 against 158 fF). Other settings of the
router's extraction did not bring the two together; the tools' notes list them.

Fix
---

``flow/eco.tcl`` no longer reads ``6_final.spef``. ``flow/corner_parasitics.tcl`` gives the cut
layers the resistance of the technology LEF, extracts the layout once with the kit's rules and
writes a copy for each corner with the capacitance scaled by ``CORNER_CAP_SCALES`` (slow 1.12,
typical 1.00, fast 0.88, the scales of sign-off's extraction), and each copy is read for its
own corner. The stage now times the typical corner as well (``ECO_CORNERS`` in ``flow/eco.mk``),
and it repairs hold where the slack is under the hold margin of 0.1 ns, not only where it is
negative. Run eco-01 kept the margin off the trigger, so that a layout that meets hold would not
get hundreds of buffers, and took the gap between the nominal extraction and sign-off to be
19 ps. On this layout the gap was 64 ps on the worst path. With the parasitics of each corner the
two agree within the residue above, so the trigger now serves the margin that the flow sets.

The stage found 125 endpoints under the margin at the fast corner and one at the typical corner,
all of them SRAM inputs::

    eco: before  slow  setup WNS +0.896 TNS 0.000, hold WNS +0.181 TNS 0.000
    eco: before  typ   setup WNS +1.716 TNS 0.000, hold WNS +0.088 TNS 0.000
    eco: before  fast  setup WNS +2.028 TNS 0.000, hold WNS +0.010 TNS 0.000
    eco: repairs hold
    eco: cells added 303, removed 0, resized 146, moved 0
    eco: nets rerouted 852
    eco: router violations 0, antenna repair rounds 0
    eco: after   slow  setup WNS +0.896 TNS 0.000, hold WNS +0.331 TNS 0.000
    eco: after   typ   setup WNS +1.715 TNS 0.000, hold WNS +0.192 TNS 0.000
    eco: after   fast  setup WNS +2.027 TNS 0.000, hold WNS +0.110 TNS 0.000

It added 300 ``sg13g2_buf_1`` and 3 delay cells and resized 146 hold cells, in 12 s. ``make
final gds`` took 16 s more, and ``check-topmetal`` passed. The start of placement is unchanged
at 50.34%, and the routed utilization with the fill cells left out rose from 52.07% to 52.19%
(52,375 to 52,678 standard cells, 757,352 to 759,978 um2).

Sign-off
--------

.. list-table:: Sign-off's worst slack before and after (``--only slack``)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode, corner
     - Setup before, after (ns)
     - Hold before, after (ns)
     - Hold endpoints under 0.1 ns, before
   * - func, slow
     - +1.010, +1.009
     - +0.167, +0.330
     - 0
   * - func, typical
     - +1.714, +1.713
     - +0.085, +0.191
     - 3
   * - func, fast
     - +2.028, +2.027
     - +0.005, +0.110
     - 137
   * - shift, slow
     - +17.980, +17.980
     - +0.167, +0.330
     -
   * - shift, typical
     - +18.687, +18.687
     - +0.085, +0.191
     -
   * - shift, fast
     - +19.091, +19.091
     - +0.005, +0.110
     -

After the repair no endpoint lies under 0.1 ns at any corner, and the worst hold endpoint at
every corner is the reset synchronizer's second stage, which the repair did not touch. The SRAM
inputs come out at 0.127 ns or more at the fast corner, because the repair overshoots the margin.
One endpoint lost slack: ``u_reorder_ram.u_macro/A_WEN`` went from 0.160 to 0.135 ns at the fast
corner. The repair put a hold buffer in front of ``A_REN``, which shares its driver, and routed
that net again, so the inverter's load fell from 19.7 to 14.0 fF. The faster edge arrives sooner
and raises the SRAM's hold time, which depends on the input slew.

The tables give the ten worst endpoints of sign-off at each corner in ``func``, before and after,
with the flow's reading beside them (``make hold-compare``). "One file" is the stage as it was,
which did not time the typical corner. "By corner" is the changed stage on the same layout.

Slow corner, before:

===================================  ========  =========  ========  ==========  ==============
Endpoint                             One file  By corner  Sign-off  Flow after  Sign-off after
===================================  ========  =========  ========  ==========  ==============
``u_fft_bank0.u_macro/B_DIN[11]``    +0.156    +0.181     +0.167    +0.489      +0.475
``u_fft_bank0.u_macro/B_DIN[16]``    +0.185    +0.212     +0.195    +0.489      +0.473
``u_fft_bank0.u_macro/B_DIN[15]``    +0.181    +0.209     +0.196    +0.503      +0.489
``u_fft_bank1.u_macro/B_DIN[14]``    +0.199    +0.227     +0.213    +0.508      +0.493
``u_fft_bank0.u_macro/B_DIN[9]``     +0.197    +0.226     +0.213    +0.522      +0.507
``u_fft_bank0.u_macro/B_DIN[3]``     +0.187    +0.228     +0.215    +0.612      +0.593
``u_fft_bank0.u_macro/B_DIN[27]``    +0.188    +0.229     +0.216    +0.516      +0.503
``u_reorder_ram.u_macro/A_DIN[25]``  +0.190    +0.226     +0.217    +0.759      +0.748
``u_fft_bank1.u_macro/B_DIN[13]``    +0.203    +0.239     +0.223    +0.529      +0.511
``u_fft_bank0.u_macro/B_DIN[4]``     +0.201    +0.242     +0.223    +0.623      +0.610
===================================  ========  =========  ========  ==========  ==============

Slow corner, after:

=================================  ==========  ==============  ===============
Endpoint                           Flow after  Sign-off after  Sign-off before
=================================  ==========  ==============  ===============
``u_reset_sync.stages[1]/D``       +0.331      +0.330          +0.330
``u_fft_bank1.u_macro/B_DIN[6]``   +0.377      +0.360          +0.329
``u_fft_bank0.u_macro/B_DIN[17]``  +0.373      +0.363          +0.316
``u_fft_bank0.u_macro/B_DIN[24]``  +0.377      +0.367          +0.373
``u_fft_bank1.u_macro/B_DIN[4]``   +0.401      +0.379          +0.366
``u_fft_bank0.u_macro/B_DIN[25]``  +0.390      +0.382          +0.381
``u_fft_bank0.u_macro/B_DIN[14]``  +0.402      +0.383          +0.288
``u_delay.pin_i[4]/D``             +0.379      +0.391          +0.391
``u_delay.pin_i[1]/D``             +0.378      +0.392          +0.392
``u_delay.pin_i[2]/D``             +0.380      +0.393          +0.393
=================================  ==========  ==============  ===============

Typical corner, before:

===================================  ========  =========  ========  ==========  ==============
Endpoint                             One file  By corner  Sign-off  Flow after  Sign-off after
===================================  ========  =========  ========  ==========  ==============
``u_chan_ram.u_macro/A_DIN[19]``     not run   +0.088     +0.085    +0.401      +0.398
``u_chan_ram.u_macro/A_DIN[31]``     not run   +0.101     +0.094    +0.461      +0.453
``u_chan_ram.u_macro/A_DIN[27]``     not run   +0.105     +0.098    +0.466      +0.455
``u_chan_ram.u_macro/A_DIN[24]``     not run   +0.108     +0.105    +0.436      +0.428
``u_reorder_ram.u_macro/A_DIN[25]``  not run   +0.116     +0.111    +0.447      +0.440
``u_chan_ram.u_macro/A_DIN[30]``     not run   +0.118     +0.111    +0.365      +0.359
``u_chan_ram.u_macro/A_DIN[28]``     not run   +0.118     +0.112    +0.358      +0.351
``u_chan_ram.u_macro/A_DIN[26]``     not run   +0.117     +0.114    +0.487      +0.485
``u_reorder_ram.u_macro/A_DIN[0]``   not run   +0.126     +0.120    +0.297      +0.289
``u_reorder_ram.u_macro/A_DIN[8]``   not run   +0.133     +0.126    +0.310      +0.302
===================================  ========  =========  ========  ==========  ==============

Typical corner, after:

=================================  ==========  ==============  ===============
Endpoint                           Flow after  Sign-off after  Sign-off before
=================================  ==========  ==============  ===============
``u_reset_sync.stages[1]/D``       +0.192      +0.191          +0.191
``u_delay_ram.u_macro/A_DIN[10]``  +0.243      +0.238          +0.146
``u_delay.pin_i[4]/D``             +0.235      +0.241          +0.241
``u_delay.pin_i[1]/D``             +0.234      +0.241          +0.241
``u_fft_bank1.u_macro/B_ADDR[2]``  +0.248      +0.241          +0.188
``u_delay.pin_i[2]/D``             +0.235      +0.242          +0.242
``u_delay_ram.u_macro/A_DIN[19]``  +0.250      +0.244          +0.200
``u_delay.pin_i[5]/D``             +0.238      +0.245          +0.245
``u_fft.stage_place[2][0]/D``      +0.254      +0.245          +0.245
``u_delay.pin_i[3]/D``             +0.239      +0.246          +0.246
=================================  ==========  ==============  ===============

Fast corner, before:

=====================================  ========  =========  ========  ==========  ==============
Endpoint                               One file  By corner  Sign-off  Flow after  Sign-off after
=====================================  ========  =========  ========  ==========  ==============
``u_chan_ram.u_macro/A_DIN[19]``       +0.069    +0.010     +0.005    +0.218      +0.212
``u_chan_ram.u_macro/A_DIN[31]``       +0.075    +0.016     +0.008    +0.259      +0.251
``u_chan_ram.u_macro/A_DIN[27]``       +0.079    +0.018     +0.010    +0.254      +0.243
``u_chan_ram.u_macro/A_DIN[24]``       +0.082    +0.022     +0.017    +0.238      +0.229
``u_chan_ram.u_macro/A_DIN[30]``       +0.089    +0.027     +0.019    +0.184      +0.176
``u_chan_ram.u_macro/A_DIN[28]``       +0.089    +0.028     +0.021    +0.179      +0.171
``u_chan_ram.u_macro/A_DIN[26]``       +0.089    +0.028     +0.022    +0.266      +0.261
``u_chan_ram.u_macro/A_DIN[18]``       +0.098    +0.039     +0.033    +0.242      +0.235
``u_chan_ram.u_macro/A_DIN[22]``       +0.098    +0.039     +0.033    +0.249      +0.243
``u_chan_ram.u_macro/A_BIST_ADDR[0]``  +0.129    +0.055     +0.036    +0.266      +0.246
=====================================  ========  =========  ========  ==========  ==============

Fast corner, after:

===================================  ==========  ==============  ===============
Endpoint                             Flow after  Sign-off after  Sign-off before
===================================  ==========  ==============  ===============
``u_reset_sync.stages[1]/D``         +0.110      +0.110          +0.110
``u_delay_ram.u_macro/A_DIN[19]``    +0.130      +0.127          +0.099
``u_fft_bank1.u_macro/B_DIN[4]``     +0.136      +0.130          +0.118
``u_reorder_ram.u_macro/A_DIN[23]``  +0.134      +0.132          +0.110
``u_fft_bank1.u_macro/B_DIN[6]``     +0.138      +0.133          +0.110
``u_delay_ram.u_macro/A_DIN[10]``    +0.137      +0.133          +0.067
``u_fft.stage_place[1][2]/SCD``      +0.142      +0.135          +0.135
``u_fft.stage_place[2][0]/D``        +0.142      +0.135          +0.135
``u_reorder_ram.u_macro/A_WEN``      +0.141      +0.135          +0.160
``u_reorder_ram.u_macro/A_DIN[19]``  +0.140      +0.136          +0.101
===================================  ==========  ==============  ===============

Register names are shortened by their cell suffix (``$_DFF_P_`` and the like). On the ten worst
endpoints the flow's reading by corner is within 8.6 ps of sign-off's at the fast corner before
the repair (18.5 ps on ``A_BIST_ADDR[0]``, sixteenth in the flow's own list) and within 6.9 ps
after it. At the slow corner it is within 21.3 ps. The flow reads the SRAM inputs higher than
sign-off throughout, and the sample inputs of ``u_delay`` lower. The one-file reading was 64 to
92 ps high at the fast corner on the same endpoints.

Setup at the slow corner goes the other way. On the ten worst setup endpoints after the repair
the flow now reads 0.08 to 0.12 ns less than sign-off (worst +0.896 ns against +1.009 ns), where
the one-file reading lay between 0.035 ns under and 0.083 ns over. The stage repairs setup only
below 0 ns, so this costs nothing on this layout.

The layout checks of sign-off passed on the new layout
(``--only equiv,placement,routing,antenna,lvs,electrical,clocks,drc``, 38 minutes)::

    PASS  placement    3 of 3 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 413 s
    PASS  electrical   19 of 19 items passed, 555 s
    PASS  routing      6 of 6 items passed, 573 s
    PASS  lvs          12 of 12 items passed, 996 s
    PASS  clocks       10 of 10 items passed, 1220 s
    PASS  drc          3 of 3 items passed, 2278 s

``make eco final gds`` was run a second time with the committed scripts, whose comments had
changed since, and gave the same ``eco.txt`` figures and a ``final.def`` equal byte for byte.

``make hold-compare-selftest`` saw the comparison pass on its small case and fail on each bad
input::

    hold-compare-selftest: missing: hold_compare: FAIL (missing sign-off folder build/hold_compare/selftest/missing)
    hold-compare-selftest: no_corner: hold_compare: FAIL (missing build/hold_compare/selftest/no_corner/timing/func/typ_1p20V_25C/sta.tsv)
    hold-compare-selftest: cut_short: hold_compare: FAIL (build/hold_compare/selftest/cut_short/timing/func/fast_1p32V_m40C/sta.tsv is cut short: it has no end line)
    hold-compare-selftest: no_endpoint: hold_compare: FAIL (sign-off has no early slack for u_chan_ram.u_macro/A_DIN[31] at corner fast)
    hold-compare-selftest: pass

Not checked
-----------

- The whole sign-off (``make signoff``) with its record, power, IR drop and the checks of the
  sources, and the project's checks outside sign-off (scan, four-state reset, requirement 7 on
  the routed netlist, clock tree, views), were not run on the new layout. The README and the
  release figures stay those of run area-02.
- The hold repairs after the tree and at global route still read estimates with the platform's
  cut resistance. They read +0.104 and +0.100 ns on the channel store's worst input. Changing
  them would move the whole layout, and was not tried.
- The residue of the router's extraction (up to 21 ps of hold at the slow corner, and setup there
  read about 0.1 ns low) is not corrected. Extracting in the ECO stage with sign-off's engine was
  not tried.
- The stage times ``func`` with ``scan_en`` free, as before, so it also holds the shift paths to
  the margin. Sign-off's shift mode gave the same worst hold as ``func`` before and after.
- ``make ci`` was not run. The weak and hold copies of run eco-01 were not run again with the
  changed stage.
