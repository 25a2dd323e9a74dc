eco-01: ECO stage on the routed layout
======================================

``flow/eco.tcl`` now runs between the routed database and the final one. It reads
``6_final.odb`` with the flow's extraction of it (``6_final.spef``) at the slow and the fast
corner, and the constraints behind the built tree. Where setup or hold slack is negative at
either corner, or a slew, capacitance or fanout limit is broken, it repairs that kind of fault to
the flow's margin (setup 0, hold 0.1 ns, slew and capacitance 0%). The fillers are taken out,
the unchanged cells are locked while the new and resized ones are legalized, the wires of every
touched net are removed, and the nets are routed again by an incremental global route and a
detailed route, with antenna repair. The fillers go back, and the layout is extracted and timed
again. Its output is the fill stage of the flow variant ``eco``, from which ``do-6_report`` and
``do-gds`` make ``final.def``, ``final.v``, ``final.spef`` and ``final.gds``.

The first version of the script repaired to the margins on every layout. On the normal layout,
where fast-corner hold slack is 0.063 ns on the flow's extraction (sign-off read 0.044 ns on the
same layout in run route-01), it added 635 hold buffers and resized 126 cells for endpoints that already met hold.
The stage was therefore changed to act only on what fails, and to pass a layout that meets every
bar on unchanged.

Inputs
------

The normal input is the routed layout of the committed RTL at IQ_TAPS = 2. The others are scratch
copies of it, made by swapping masters in ``6_final.odb``, removing the wires of the swapped cells'
nets, routing them again and extracting:

=============  ======================================================================================
Input          Change against the normal layout
=============  ======================================================================================
weak           46 cells weakened: the delay cell ``hold13118`` in front of ``u_fft_bank1.u_macro/B_DIN[5]``
               to ``sg13g2_buf_1``; the drivers of the FFT banks' BIST address pins
               (``rebuffer9620``, ``rebuffer9621``, ``load_slew10723``) to drive 1; ``_41638_`` to
               ``sg13g2_nor3_1``; every buffer and inverter above drive 1 on the 40 worst setup paths
               at slow (39 cells) to drive 1
hold           ``hold13118`` alone, to ``sg13g2_buf_1``
=============  ======================================================================================

Runs
----

==  ======================================  ===========================  =====  =======  =====  ====  ==========  ========
#   Input, setting                          Repairs                      Added  Resized  Moved  Nets  Router      Time (s)
                                                                                                      violations
==  ======================================  ===========================  =====  =======  =====  ====  ==========  ========
1   normal, first version (margin trigger)  hold                         635    126      0      1375  0           15
2   normal                                  none                         0      0        0      0     not run     4
3   weak                                    limits, setup, hold          572    134      0      1290  0           16
4   hold                                    hold                         638    125      0      1378  0           13
5   hold, HOLD_SLACK_MARGIN = 0 (scratch)   hold                         2      2        0      7     0           12
6   output of run 3                         none                         0      0        0      0     not run     5
7   weak, through ``make gds``              limits, setup, hold          572    134      0      1290  0           11
==  ======================================  ===========================  =====  =======  =====  ====  ==========  ========

"Nets" counts the nets whose wires were removed and routed again. Run 2 is what ``make gds``
does on the normal layout::

    eco: before  slow  setup WNS +0.909 TNS 0.000, hold WNS +0.145 TNS 0.000
    eco: before  fast  setup WNS +2.008 TNS 0.000, hold WNS +0.063 TNS 0.000
    eco: before  limits slew 0, capacitance 0, fanout 0 violations
    eco: repairs none: setup, hold and the limits are met at every corner
    eco: cells added 0, removed 0, resized 0, moved 0
    eco: nets rerouted 0
    eco: no change: the routed layout and its extraction are passed on as they were read

``final.def``, ``final.v`` and ``final.spef`` were then byte for byte those of the flow without the
stage. ``make gds`` took 26 s from the routed database, 4 s of it in the ECO.

Slack before and after, in ns, on the flow's extraction:

==  ==========================  ==========================  ==========================  ==========================  ===========
#   Slow setup                  Slow hold                   Fast setup                  Fast hold                   Limit
                                                                                                                    violations
==  ==========================  ==========================  ==========================  ==========================  ===========
1   +0.909 to +0.909            +0.145 to +0.315            +2.008 to +1.966            +0.063 to +0.117            0 to 0
2   +0.909, unchanged           +0.145, unchanged           +2.008, unchanged           +0.063, unchanged           0
3   -0.280 (TNS -5.400)         -0.326 to +0.316            +2.008 to +2.007            -0.141 to +0.117            12 slew
    to +0.097                                                                                                       to 0
4   +0.909 to +0.909            -0.326 to +0.315            +2.008 to +1.966            -0.141 to +0.117            0 to 0
5   +0.909 to +0.909            -0.326 to +0.149            +2.008 to +2.008            -0.141 to +0.069            0 to 0
6   +0.097, unchanged           +0.316, unchanged           +2.007, unchanged           +0.117, unchanged           0
7   as run 3                    as run 3                    as run 3                    as run 3                    as run 3
==  ==========================  ==========================  ==========================  ==========================  ===========

In run 3, ``repair_design`` resized the weakened drivers and added four buffers, which left
eight setup endpoints at -0.023 ns for setup repair, mended by one resize. The hold repair then
found 63 endpoints under the margin, the delay cell before ``B_DIN[5]`` among them at -0.326 ns,
and brought every one to 0.1 ns. The router left no violation after two passes, and its own
antenna cure added 13 metal jumpers. ``detailed_route -check_only`` on the output found no
violation, and ``check_antennas`` none.

Sign-off of an ECO's output
---------------------------

Run 7 put the weak copy in place of the routed database in the build folder, so that ``make gds``
made the final layout from the ECO's output. The sign-off command then ran on it with
``--only equiv,placement,routing,antenna,drc,lvs,slack,electrical,clocks``::

    PASS  placement    3 of 3 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  lvs          12 of 12 items passed, 518 s
    PASS  routing      6 of 6 items passed, 856 s
    PASS  electrical   19 of 19 items passed, 898 s
    FAIL  slack        41 of 42 items passed, 898 s
            fail recovery/func/slow_1p08V_125C: -0.043529 ns (at least 0), u_reset_sync.stages[1]$_DFF_PN0_/Q to u_fft.butterfly[3]$_DFFE_PN0P_/RESET_B; 12 of 1387 endpoints miss, by 0.3565 ns in all
    PASS  clocks       10 of 10 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 3725 s
    figures: ... setup_slack_ns=-0.043529 hold_slack_ns=0.11585

That run took 62 minutes on two threads, most of it in the DRC deck's extra rules.

The ECO's wiring and cells are clean, and its netlist is proved equal to the synthesized one. The
miss is on the reset tree that the weak copy slowed: the setup repair brought the recovery check
at ``u_fft.butterfly[3]`` from -0.023 to +0.085 ns on the flow's nominal extraction, and sign-off's
maximum RC at the slow corner takes it to -0.044 ns. A setup margin of 0 on the nominal extraction
is therefore not enough for a repair of long nets; the flow has no setup margin of its own to give.

Cost of the hold margin
-----------------------

With one hold miss (runs 4 and 5), the flow's margin of 0.1 ns costs 638 buffers and 1,378
rerouted nets where a margin of 0 costs two buffers and seven nets. The margin covers the gap
between the flow's nominal extraction and sign-off's minimum RC at the fast corner, which is
19 ps on the normal layout (0.063 ns here against 0.044 ns in run route-01). The stage keeps
the flow's margin.

Not checked
-----------

- The stage times both corners on the flow's one nominal extraction; sign-off uses maximum RC at
  slow and minimum RC at fast. A layout that meets the bars on the nominal extraction and misses
  them at sign-off is passed on unchanged, and a repair to a margin of 0 can still miss at
  sign-off, as run 7 did by 0.044 ns.
- The check that stops on a router report it cannot read was not seen to fail: no route left a
  violation.
- Run 1 used a first version of the script; its figures stand for the margin trigger, not for
  the committed stage.
