route-01: first routed layout and sign-off
==========================================

The committed RTL at IQ_TAPS = 2 was built by ``make signoff`` from synthesis to GDS: floorplan,
placement with scan, the clock tree with its timing repair, global route with repair and antenna
diodes, detailed route, fill cells, the final database with extraction, and the merged GDS. The
sign-off command then ran whole in both modes, followed by the project's own checks. Every check
passed but one: sign-off's ``rtl`` check, which the last section explains.

Run times on eight threads:

=========================================  ========
Step                                       Time (s)
=========================================  ========
Clock tree and its repair                  18
Global route with repair                   4
Detailed route                             4
Fill cells                                 0.3
Final database, DEF, netlist, extraction   3
GDS merge                                  8
Synthesis to GDS, one ``make gds``         80
Hand-off views (four threads)              14
Sign-off command, whole                    1,458
Project's own checks                       20
=========================================  ========

Layout
------

=========================================  =======================================
Figure                                     Value
=========================================  =======================================
Die, core                                  1762.08 x 1258.74 um, 1742.88 x 1243.62 um
Utilization, start of placement and final  53.00%, 53.49% (fill cells left out)
Placed cells                               52,339 (788,226 um2), and 80,028 fill cells
Clock buffers                              1,039, 18 to 22 cells from ``clk`` to a register
Hold buffers                               405 after the tree, 100 at global route
Global route overflow                      1,425 tracks in the first routes, 0 at the end
Tightest gcell at global route             89%, at (1210, 115) um
Detailed route                             0 violations after the third pass
Antenna repair                             4 diodes at global route, 1 jumper after detailed route
Signal wire                                2.203 m (Metal2 0.601, Metal3 0.755, Metal4 0.535, Metal5 0.311), 379,754 vias
=========================================  =======================================

Global routing needed two extra passes to clear its overflow. Detailed routing reached no
violation in its third pass (371, 6, then 0), and the repair passes that followed kept it there.

Sign-off
--------

The sign-off command passed 28 checks and failed one. Timing is on extracted parasitics with
propagated clocks, 5% OCV, 250 ps of setup and 50 ps of hold uncertainty:

=====  =================  ==============  =========  ==============
Mode   Corner             Setup WNS (ns)  TNS (ns)   Hold WNS (ns)
=====  =================  ==============  =========  ==============
func   slow 1.08 V 125 C  +0.872          0          +0.156
func   typ 1.20 V 25 C    +1.648          0          +0.129
func   fast 1.32 V -40 C  +1.999          0          +0.044
shift  slow               +17.781         0          +0.156
shift  typ                +18.593         0          +0.129
shift  fast               +19.051         0          +0.044
=====  =================  ==============  =========  ==============

The worst setup path runs through a filter multiplier at the slow corner::

    Startpoint: u_iq_filter.narrow[0][2]$_DFFE_PP_
    Endpoint:   u_iq_filter.product[0][32]$_DFF_P_
                             -0.2500    9.8589   clock uncertainty
                              0.1311    9.9900   clock reconvergence pessimism
                             -0.3271    9.6628   library setup time
                                        0.8724   slack (MET)

=========================================  =======================================
Item                                       Result
=========================================  =======================================
DRC (the kit's main and extra rules)       0 markers
LVS                                        12 of 12 items
Router's checker                           0 violations
Antenna check                              passed
IR drop, VDD and VSS                       0.088% (1.06 mV), 0.101% (1.21 mV)
Power in the workload run (typical)        48.5 mW: internal 37.6, switching 10.8, leakage 0.01
Clock power, macro power                   7.8 mW, 9.7 mW
Clock latency (mean, slow), skew           1.893 ns, 0.143 ns
Clock slew at register pins (typical)      89.6 ps at most (limit 150)
Port register skew (func, slow)            0.067 ns (limit 0.5)
Slew, capacitance and fanout               19 of 19 items
=========================================  =======================================

The IR figures feed each TopMetal1 stripe at both ends, where the chip's supply is assumed to
reach the block's top and bottom edges.

The project's own checks, on the routed netlist and layout, all passed:

=================================  ==============================================================
Check                              Result
=================================  ==============================================================
``check-scan``                     8 chains of 710 flops, each shifted through in exactly 710 clocks
``check-xstate``                   7 control outputs known after reset, RTL and routed netlist
``check-irr-netlist``              image rejection 47.70 dB on the routed netlist (40 required)
``check-clock-tree``               passed at slow and fast (below)
``check-topmetal``                 nothing on TopMetal2
``check-utilization``              53.00% at the start of placement, 53.49% final
=================================  ==============================================================

Clock tree by the project's check, on the final SPEF, which stands for both corners::

    check_clock_tree: slow: registers          5682 pins, late insertion 1.854 to 1.975 ns, skew 0.120 ns
    check_clock_tree: slow: SRAM clock pins      14 pins, late insertion 1.793 to 1.871 ns, skew 0.078 ns
    check_clock_tree: slow: u_delay_ram.u_macro  clock 1.793 ns,   32 read registers 1.870 to 1.903 ns, margin 0.077 ns
    check_clock_tree: fast: u_delay_ram.u_macro  clock 0.776 ns,   32 read registers 0.812 to 0.825 ns, margin 0.035 ns
    check_clock_tree: fast: u_fft_bank1.u_macro  clock 0.817 ns,   32 read registers 0.823 to 0.850 ns, margin 0.006 ns

The tree builder put every SRAM clock pin ahead of the registers that take its read data. The
delay-line macro leads its read registers by 77 ps at the slow corner and 35 ps at the fast one.

The failing check
-----------------

::

    FAIL  rtl          5 of 6 items passed, 691 s
            fail registers: 1172 of 5627 registers' next states differ from the RTL
            note: 46 registers of the RTL have no partner: u_cmd.held_train_shift[3], u_cmd.held_track_shift[2], ...
            note: 37 registers of the final netlist have no partner: u_delay.fifo[0][0], u_delay.fifo[0][10], ...

The same check proved all 81 outputs, every register's clock and reset, and all 1,080 macro
inputs equal to the RTL, and sign-off's ``equiv`` check proved the final netlist equal to the
synthesized one. The unpaired registers come from synthesis, which drops some of the command
handler's held configuration bits and names the delay line's FIFO entries by bit rather than by
field. Every register that reads them (most of ``u_equalizer``, ``u_delay``, ``u_mbist`` and
``u_cmd``) is then left unproved. The project's equivalence check, which does not pair registers
by name, proves the placed netlist equal to the RTL. Run rtl-pairing-01 settles the check.

Not checked
-----------

- Metal density after fill: sign-off ran without its density rules, and no metal fill is drawn.
- The SPEF that the project's clock-tree check and the hand-off views read is one nominal
  extraction; sign-off extracts its own corners.
- Glitch power: the workload's activity comes from a run without cell delays.
