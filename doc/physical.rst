Physical design
===============

``rxfe`` is hardened flat on IHP SG13G2 with one clock, five SRAMs and full scan, and its
image-rejection filter is built with IQ_TAPS = 2. The floorplan follows the data flow: samples
enter on the left and pass the delay line, the estimator and the image-rejection filter, the FFT
butterfly sits in a channel between the two FFT banks, and the equalizer and the reorder buffer
feed the tones out on the right. This chapter gives the sizes, places and budgets, and how each
one was derived. Figures name the run in ``runs/`` that made them. The floorplan figures come
from run place-02, the placement at RTL freeze, and the routed figures from run closure-01, the
layout of the RTL as it stands, unless a section names another run.

.. image:: rxfe_routed.png
   :alt: Routed rxfe, run closure-01

``make picture-routed`` draws the routed layout of run closure-01 from its final DEF.

The flow runs from the Makefile. ``make synth``, ``make floorplan``, ``make place``, ``make cts``,
``make grt``, ``make route``, ``make final`` and ``make gds`` build each stage into ``build/``,
and a stage is rebuilt only when its inputs change. ``make views`` writes the hand-off views, and
``make signoff`` builds the layout and signs it off. ``make ci-flow`` runs the checks that every
landing must pass. ``tools/README.rst`` says which tool runs each step.

Core size
---------

The core is sized from the synthesized netlist so that cells and macros fill 53% of it as
placement starts. At that point every flop except the two of the reset synchronizer has become a
scan flop, and the flow has given each tied pin its own tie cell, so both are counted. The
flow's setup repair at the floorplan stage is held off: with no placement it rebuffers the
netlist by wire-load models (run place-00).

.. list-table:: Core area at IQ_TAPS = 2 (run place-02)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Area (um2)
   * - Synthesized cells, by their LEF sizes (46,775 cells)
     - 659,504
   * - Growth from 5,680 flops to scan flops
     - 82,446
   * - Growth from a tie cell for each of 4,895 tied pins
     - 35,453
   * - Five SRAMs
     - 371,230
   * - Total
     - 1,148,633
   * - Core at 53%
     - 2,167,233

The core is 1.4 times as wide as it is high. Its height is rounded to whole rows (3.78 um) and its
width to whole sites (0.48 um), which gives a core of 1742.88 x 1243.62 um (329 rows of 3,631
sites). The core keeps 7.56 um (two rows) from the die at the top and bottom and 9.60 um at the
sides, so that the die is also 1.4:1 wide: 1762.08 x 1258.74 um.

The outline was frozen with the RTL at this size. ``flow/floorplan.py`` still prints the core
that the rule would give for the current netlist, but it always builds the frozen one, so a later
netlist change moves the utilization and never the outline. The utilization at the start of
placement is 53.00%, and 52.58% after placement in run place-02, where repair merges tie cells.

The changes after the freeze (the 16-tap channel fit, the pair seed and the adaptive LMS step)
grew the synthesized netlist from 46,775 to 57,826 cells. In run closure-01 the utilization is
60.21% at the start of placement and 60.80% on the routed layout with the fill cells left out,
against the specification's 53%, which is listed as open. The layout still routes with no
overflow and meets every sign-off check.

Note that run place-02 placed 50,696 cells, 1.64 times the specification's estimate of about
31,000, and the routed layout of run closure-01 holds 64,986. The core is therefore larger than
the estimate of 1,577 x 1,126 um. The trial synthesis below gives the figures for each filter
size at freeze.

Trial synthesis
---------------

``make trial-synth`` synthesizes the design at each filter size that the specification accepts.
The table was made before the size was chosen. Its placed estimate is the synthesized count times
the growth measured at placement in run place-01 at IQ_TAPS = 4 (57,412 placed cells from 53,363,
a factor of 1.076).

.. list-table:: Trial synthesis (run synth-trial-01)
   :header-rows: 1
   :widths: 15 20 15 20 20

   * - IQ_TAPS
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - Placed cells (estimate)
   * - 2
     - 46,775
     - 5,682
     - 659,261
     - 50,319
   * - 3
     - 51,144
     - 5,940
     - 710,997
     - 55,019
   * - 4
     - 53,368
     - 6,119
     - 738,392
     - 57,412
   * - 5
     - 57,024
     - 6,355
     - 781,896
     - 61,345
   * - 6
     - 59,785
     - 6,499
     - 815,931
     - 64,315

Each tap moves the count by about 3,300 cells. IQ_TAPS = 2 was chosen, because it is the smallest
setting and comes nearest 31,000 placed cells, although no setting reaches it. The image rejection
still holds at two taps: 47.7 dB in sign-off's bench and 47.70 dB on the routed netlist of run
route-01, against 40 dB required. At placement the design grew a little more than the table
assumes: run place-02 placed 50,696 cells from 46,775, a factor of 1.084 against the estimate of
50,319.

Macros
------

Every SRAM has its pins on its bottom edge. Each is turned so that its pins face the logic that
uses them, and each sits in a corner or along an edge of the core so that the rest of the core
stays in one piece. The floorplan script finds each macro by its master and the wrapper instance
that holds it.

.. list-table:: Macro placement (lower-left corner in die coordinates, runs place-02 and route-01)
   :header-rows: 1
   :widths: 18 20 14 12 36

   * - Macro
     - Master
     - Place (um)
     - Orientation
     - Reason
   * - Delay line
     - 1P 512x32
     - 9.60, 1059.84
     - R0
     - Top-left corner, pins down towards the delay-line logic and the estimator
   * - FFT bank 0
     - 2P 256x32
     - 399.36, 7.56
     - MX
     - Bottom edge, pins up into the FFT channel
   * - FFT bank 1
     - 2P 256x32
     - 399.36, 424.53
     - R0
     - Above bank 0 at the same x, pins down into the FFT channel
   * - Channel store
     - 1P 256x32
     - 1335.84, 1132.40
     - R0
     - Top-right corner, pins down towards the equalizer
   * - Reorder buffer
     - 1P 256x32
     - 1335.84, 7.56
     - MX
     - Bottom-right corner, pins up towards the equalizer and the tone port

The two banks face each other, so bit i of each bank lies at the same x and the butterfly sits
between them. Bank 0 starts 389.76 um from the core's left edge. The specification's limit of
390 um binds here, because the rule behind it, 40 um between bank 0 and the reorder buffer, allows
up to 1742.88 - 416.64 - 40 - 702.83 = 583.41 um in this core. The bank's centre lies 130 um left
of the core's centre, and 234 um remain to the reorder buffer.

Halos and the FFT channel
-------------------------

Every macro keeps a 40 um halo: the rows within 40 um of a macro are removed, so that no cell can
be placed there. At least 40 um lie between any two macros. The smallest gap is the 234 um between
bank 0 and the reorder buffer, and the next is the FFT channel itself.

The FFT channel is 280 um high between the two banks. Inside the halos it leaves 200 um of rows
over the banks' length of 702.83 um, 140,566 um2 in all. In run place-02 the cells in the channel
take 56,900 um2, a local utilization of 40.5%. At this density the channel needs no placement
blockage beyond the halos.

Global routing of run route-01 ended with no overflow, its tightest gcell at 89% of what detailed
routing can fill, in the gap between bank 0 and the reorder buffer. With the larger netlist of run
closure-01 it still ends with no overflow, and the tightest gcell, at 97%, lies at (187, 374) um
beside the delay line. ``make picture`` draws the placed layout (``doc/rxfe_placed.png``) and
its congestion map (``runs/rxfe_congestion.png``) from the placement of run closure-01. The map
shows the global route estimate after placement: the densest gcells lie in the left third, below
the delay line, where the estimator and the filter are placed.

Pins
----

Each interface has its own stretch of an edge, away from the macros and their halos. The
placer chooses the order of the pins within each stretch.

.. list-table:: Pin stretches (die coordinates, runs place-02 and route-01)
   :header-rows: 1
   :widths: 25 15 20 40

   * - Interface
     - Edge
     - Stretch (um)
     - Ports
   * - Samples
     - left
     - y 567.2 to 1019.8
     - ``smp_valid``, ``smp_start``, ``smp_i``, ``smp_q``
   * - Tones
     - right
     - y 166.3 to 526.3
     - ``tone_valid``, ``tone_ready``, ``tone_i``, ``tone_q``, ``tone_index``, ``tone_last``
   * - Command
     - top
     - x 466.2 to 851.0
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
   * - Clock and reset
     - top, centre
     - x 861.0 to 901.0
     - ``clk``, ``rst_n``
   * - Status
     - top
     - x 911.0 to 1295.8
     - ``sts_valid``, ``sts_ready``, ``sts_data``, ``sts_last``
   * - Scan and BIST
     - bottom
     - x 19.6 to 359.4
     - ``scan_en``, ``scan_in``, ``scan_out``, ``bist_start``, ``bist_done``, ``bist_fail``

Signal pins are on Metal2 (top and bottom) and Metal3 (left and right). Signals route on Metal2
to Metal5.

Power grid
----------

Metal5 and TopMetal1 carry the grid, and nothing is drawn on TopMetal2.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Wires
     - Purpose
   * - Metal1
     - 0.44 um rails
     - Follow-pin rails of the cell rows
   * - Metal4
     - SRAM pins
     - ``VDD!``, ``VDDARRAY!`` (on VDD) and ``VSS!`` of each macro, upright
   * - Metal5
     - 2 um, pairs every 30.24 um
     - Horizontal stripes across the whole core, crossing every SRAM's supply pins
   * - TopMetal1
     - 10 um, pairs every 60 um
     - Vertical stripes, which are the block's VDD and VSS pins

The Metal5 stripes lie between the rails (their pitch is eight rows), so that they never meet the
vias that join the rails to TopMetal1. The rail vias are four cuts wide: at the full width of the
TopMetal1 stripes, the via stacks took a quarter of the Metal2 and Metal4 tracks (run
grid-rails-01). VDD and VSS stripes on TopMetal1 are 20 um apart, which keeps the kit's 5 um rule
for lines wider than 5 um that run side by side. The TopMetal1 stripes cover a third of the area,
over the layer's minimum density of 25%.

The static IR drop estimate of run place-02 is 1.33% on VDD and 1.44% on VSS, against the limit
of 3%. It feeds each net over its TopMetal1 pins, takes the power at the typical corner with
inputs toggling 0.2 times a clock, and has no clock tree yet, so it is an estimate. The worst VDD
drop lies just above FFT bank 1, near (840, 654) um, and the worst VSS drop at an FFT product
register beside the bank's right end, near (1151, 431) um. Sign-off's figures on the routed layout
are under Sign-off.

Clocking and scan
-----------------

``clk`` is the only clock: 8.333 ns in ``func`` and 40 ns in ``shift``. Three instantiated clock
gates feed the estimator, FFT and equalizer state, and their enables are timed in the placed
design. The SRAM wrappers, their port registers and the readback path stay on the ungated clock.

After the floorplan, every flop but the two of ``u_reset_sync`` becomes its scan twin, with its
scan enable on ``scan_en``. After the first global placement the flops are ordered along
horizontal strips 50 um high, left to right and back, from the bottom of the core, and the path is
cut into eight chains of equal length from ``scan_in[i]`` to ``scan_out[i]``. A chain never ends on
a synchronizer's first stage. Placement then gives ``scan_en`` a buffer tree of at most eight
loads a net. The flow's constraints leave ``scan_en`` free, so that shift paths also get hold
repair. In run place-02 the eight chains held 710 flops each, 5,680 in all. After the changes
since the freeze, ``check-scan`` finds eight chains of 818 flops, 6,544 in all, on the routed
netlist of run closure-01.

Timing budgets
--------------

Every budget is derived the same way: the period, less the delay outside the block, the setup
uncertainty (0.25 ns) and 0.3 ns for each flop's clock-to-output or setup, divided by 1.05 for
the late derate. A port path has one flop, a register path two. Outside delays count from the
mean clock arrival at the registers. Where a port register's clock arrives away from that mean,
the command and status budget loses up to 0.5 ns more.

.. list-table:: Budgets at the slow corner in func, and placed slack (run place-02)
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Path
     - Outside (ns)
     - Flops (ns)
     - Budget inside (ns)
     - Worst placed slack (ns)
   * - Register to register
     - 0
     - 0.6
     - 7.13
     - 0.974 (delay-line read)
   * - Samples in
     - 3.75
     - 0.3
     - 3.84
     - 3.711
   * - Tones out
     - 3.3
     - 0.3
     - 4.27
     - 3.231
   * - ``tone_ready`` in
     - 3.3
     - 0.3
     - 4.27
     - 3.535
   * - Command in, ``cmd_ready`` out
     - 5.4
     - 0.3
     - 2.27, 1.77 with skew
     - 2.151 in, 1.957 out
   * - Status out, ``sts_ready`` in
     - 5.4
     - 0.3
     - 2.27, 1.77 with skew
     - 1.767 out, 1.257 in
   * - Scan and BIST
     - 4.17
     - 0.3
     - 3.44
     - 1.537 (scan inputs)
   * - Scan shift (40 ns)
     - 20
     - 0.3
     - 18.52
     - not timed at placement

Placed slack is measured with ideal clocks. The reset ``rst_n`` is asynchronous and is bounded
instead: its wire to the two synchronizer flops must be shorter than half the period.

Delay-line read
---------------

The slow Liberty of the 512x32 macro gives 6.27 to 6.69 ns from clock to read data over its table
of clock slews and loads. The read register is a scan flop, whose setup is 0.35 ns. At the worst
entry, 8.333 - 1.05 x 6.69 - 0.25 - 0.35 leaves 0.71 ns for the wire to the read register and the
clock skew. The 256x32 macros give 5.02 to 5.57 ns, which leaves 1.88 ns. The 32 read registers
of ``u_delay_ram`` are placed at the halo edge under the macro's pins, and the clock tree must
bring the macro's clock no later than theirs.

In run place-02 the delay-line read is the block's worst setup path, with 0.974 ns of slack at
``u_delay_ram.rdata[31]``. Of the 40 worst register endpoints, 32 are these read registers, and
the rest are multiplier and accumulator registers of the derotator, the filter, the equalizer, the
estimator and the FFT, all with 1.0 ns or more.

On the routed layout of run route-01 the delay-line read has 1.031 ns of slack at
``u_delay_ram.rdata[31]`` at the slow corner, because the macro is clocked 77 ps ahead of its read
registers. This figure comes from a timing session on the flow's nominal SPEF, and sign-off's own
worst setup path lies elsewhere, in the filter's multipliers (+0.872 ns).

Clock tree
----------

The clock is built in two parts. ``flow/clock_tree.tcl`` builds a trunk from the floorplan's
groups before the tree builder runs, and the tree builder then builds only the leaves under the
trunk's taps. The script finds the groups by the instance at the head of each register's name,
the three clock gates by their master and the five SRAMs by their macro views, so it needs no
list of registers. ``make cts`` runs both, with the settings in ``flow/cts.mk``.

.. list-table:: Groups of the trunk
   :header-rows: 1
   :widths: 18 42 16 24

   * - Group
     - Instances
     - Branch
     - Taps in run clock-tree-01
   * - Delay line
     - ``u_delay``, ``u_delay_ram``
     - west
     - 6
   * - Filter and derotator
     - ``u_iq_filter``, ``u_derotator``
     - west
     - 5
   * - FFT and its banks
     - ``u_fft``, ``u_fft_bank0``, ``u_fft_bank1``
     - south
     - 2
   * - Equalizer
     - ``u_equalizer``
     - east
     - 1
   * - Store and reorder
     - ``u_chan_ram``, ``u_reorder``, ``u_reorder_ram``
     - east
     - 4
   * - Command handler
     - ``u_cmd``
     - north
     - 3
   * - Estimator, gated
     - registers behind ``u_gate_estimator``
     - root
     - 5
   * - FFT, gated
     - registers behind ``u_gate_fft``
     - root
     - 6
   * - Equalizer, gated
     - registers behind ``u_gate_equalizer``
     - root
     - 7

Registers outside these groups (``u_mbist`` and ``u_reset_sync``) join the group whose
registers lie nearest. The trunk is built from the taps upwards:

.. list-table:: Levels of the trunk
   :header-rows: 1
   :widths: 22 58 20

   * - Level
     - Place
     - Cell
   * - Root
     - At the ``clk`` pin, top centre
     - sg13g2_buf_16
   * - Branches and gates
     - Halfway between the pin and the middle of the groups or taps that each one drives
     - sg13g2_buf_16, sg13g2_slgcp_1
   * - Groups and domains
     - A group's driver in the middle of its taps and SRAM drivers; a domain's driver beside
       its clock gate
     - sg13g2_buf_16
   * - Taps
     - In the middle of a cluster of registers
     - sg13g2_buf_8, stepped down to buf_4 or buf_2 to balance
   * - SRAM drivers
     - At the SRAM's clock pins, driven by its group's driver
     - sg13g2_buf_4

A clock gate drives 0.3 pF at most and slews at about 6 ns a pF, so each gate sits beside the
buffer that drives its domain's taps. Every trunk cell drives eight loads at most, and the trunk
nets are routed at twice the width and spacing of a normal wire.

A tap takes up to 256 registers within 450 um. Its 256 registers need 32 leaves and four cells
above them, two levels within the fanout limit of 8. At the core's mean of about 2,600 registers
a mm2, 256 registers fill a square of about 310 um, and the span of 450 um allows a cluster half
again as long. A cluster that is too large or too long is cut in two across its longer side,
where the two parts spread least, and never closer than 24 registers to either end, so that a
clump of far registers becomes a tap of its own instead of stretching one.

.. list-table:: Leaf settings
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Reason
   * - Sinks a leaf
     - 8
     - The kit's fanout limit of 8 holds on clock nets too
   * - Skew bound
     - 0.2 ns
     - Without a bound the tree builder trades skew for slack. Port registers must stay within
       0.5 ns of the mean arrival, and the command budget counts on them (Timing budgets)
   * - Slew aim at the slow corner
     - 0.15 ns
     - Sign-off allows 150 ps at register clock pins at the typical corner, which is faster
   * - Cells
     - sg13g2_inv_2, inv_4, buf_2, buf_4
     - Stronger leaves raised the clock's pin capacitance by a third (run clock-tree-01)
   * - Buffer spacing
     - none
     - A tap spans 450 um at most, and the trunk covers the distance to it

The SDC sets no clock-path transition limit, so no slew check of your own is needed beyond
sign-off's.

The tree builder balances each tap's own tree, but not the taps against each other. After the
tree, ``flow/cts_repair.tcl`` calls ``balance_taps``, which routes the design globally and reads
each tap's mean latency at the slow corner. A tap more than 100 ps earlier than the latest steps
down from buf_8 to buf_4 and then buf_2, which also saves power, and a tap 50 to 100 ps early,
or one already at buf_2, gets an sg13g2_buf_2 ahead of it. It repeats this, one step a round,
until no tap is 50 ps early. The latencies are read on global routes, because the placement
estimate prices the trunk's long wires at up to twice their routed delay. The clock cells are
then held with ``set_dont_touch``, so that the repairs that follow leave the tree as it was
balanced.

Each SRAM's driver hangs on its group's driver, two levels above the registers, so every SRAM is
clocked ahead of the registers that take its read data: by about 0.4 ns at the slow corner and
0.18 ns at the fast one in run clock-tree-01. This gives the read paths (Delay-line read) and
hold at the SRAMs' inputs more room, and takes it from the write paths, which keep 2.7 ns of
setup slack or more. ``make signoff`` runs ``check-clock-tree``, which fails if the
delay-line macro is clocked later than its earliest read register at either corner, and prints
the margin of every SRAM.

The flow's own repair after the tree is turned off. ``flow/cts_repair.tcl`` sets
``clock_tree_built``, reads ``constraints/rxfe.sdc`` again, so that the port delays count from
the registers' mean clock arrival, balances the taps, repairs setup and hold, and legalizes the
placement. Hold is repaired with 0.1 ns to spare, because the SRAMs ask for 0.33 ns of hold at
inputs that their port registers drive directly. ``scan_en`` reaches the 5,680 scan enables
through a buffer tree of at most eight loads a net, which placement builds under the
constraints' fanout limit.

.. list-table:: Clock tree of run clock-tree-01, against the tree builder's own tree of run
   route-01 (slow corner unless noted)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - clock-tree-01
     - route-01
   * - Clock buffers and inverters
     - 1,107 (83 trunk, tap and pad cells)
     - 1,039
   * - Cells from ``clk`` to a register
     - 5 to 8
     - 18 to 22
   * - Insertion delay at the registers, routed
     - 1.168 to 1.322 ns (fast corner 0.497 to 0.577 ns)
     - 1.854 to 1.975 ns (fast corner 0.804 to 0.871 ns)
   * - Insertion delay at the SRAM clock pins, routed
     - 0.783 to 0.803 ns
     - 1.793 to 1.871 ns
   * - Skew, sign-off
     - 0.191 ns
     - 0.143 ns
   * - Largest clock slew at a register, typical corner
     - 79.0 ps
     - 89.6 ps
   * - Delay-line macro ahead of its read registers
     - 377 ps (fast corner 158 ps)
     - 77 ps (fast corner 35 ps)
   * - Clock power, workload at the typical corner
     - 7.75 mW
     - 7.84 mW
   * - Hold buffers
     - 346 after the tree, 37 at global route
     - 405 after the tree, 100 at global route
   * - Setup and hold WNS, sign-off
     - +1.024 ns, +0.037 ns
     - +0.872 ns, +0.044 ns

The designed tree is the flow's tree because it is under half as deep, takes a third off the
insertion delay, gains 0.152 ns of setup slack with 122 fewer hold buffers, and draws a little
less clock power. It has 48 ps more skew at sign-off than the tree builder's own tree, almost all
of it between taps, which the balancing leaves within about 120 ps of each other, and 7 ps less
hold slack at the fast corner. Run clock-tree-01 gives the breakdown by part and the variants
that were tried.

At the size of the closure layout the equalizer's domain needs nine taps and gets one more level
of buffers. There the designed tree gives +0.836 ns of setup slack against +0.551 ns for the tree
builder's own tree, 1.293 to 1.604 ns of insertion against 1.763 to 1.952 ns, and 99 fewer hold
buffers, for 84 ps more skew (0.283 ns at sign-off), 22 ps less hold slack at the fast corner and
0.07 mW more clock power (run clock-tree-02). It stays the flow's tree.

Routing
-------

``make grt`` routes globally, repairs the design on its wires and adds antenna diodes, and
``make route`` routes in detail, repairs antennas again and fills the empty sites. Signals use
Metal2 to Metal5, and nothing but the grid lies on TopMetal1. The settings are in
``flow/route.mk``, ``flow/tracks.tcl`` and ``flow/fastroute.tcl``.

The tracks lie on the cells' grid, 0.48 um across and 0.42 um up, because the platform's own
tracks miss it. Global routing leaves 65% of Metal2 and 50% of Metal3 free for pin access, and 15%
of Metal4 and Metal5. Judge congestion at global route, which takes seconds, and
start detailed routing only from a route with no overflow.

The fill cells are the kit's plain fillers only. Its decap cells break Metal1 rule M1.b. The
picture at the head of this chapter is the routed layout of run closure-01.

.. list-table:: Routing of runs route-01 (freeze) and closure-01
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route-01
     - closure-01
   * - Global route overflow
     - 0 (1,425 tracks in the first routes)
     - 0 (2,805 tracks in the first routes)
   * - Tightest gcell
     - 89% of what detailed routing can fill
     - 97%, at (187, 374) um beside the delay line
   * - Detailed route violations
     - 0
     - 0
   * - Antenna faults after repair
     - 0 (4 diodes, 1 jumper)
     - 0 (2 diodes)
   * - Signal wire
     - 2.203 m: Metal2 0.601, Metal3 0.755, Metal4 0.535, Metal5 0.311
     - 2.743 m: Metal2 0.726, Metal3 0.909, Metal4 0.709, Metal5 0.399
   * - Vias
     - 379,754
     - 471,373

ECO on the routed layout
------------------------

``make final`` runs an ECO stage on the routed database before it writes the final layout, so
``make gds`` and ``make signoff`` run it too. You can run it alone with ``make eco``. The stage
times the routed layout on the flow's extraction at the slow and the fast corner. Where setup or
hold slack is negative at either corner, or a slew, capacitance or fanout limit is broken, it
repairs that kind of fault to the flow's margin, legalizes the new and resized cells with every
other cell locked, and routes the touched nets again. A layout that meets every bar is passed on
unchanged.

The stage writes what it did to ``build/flow/reports/ihp-sg13g2/rxfe/eco/eco.txt``: the repairs
it ran, the cells it added, removed, resized and moved, the nets it routed again, and the worst
and total negative slack at each corner before and after. On the layout of the committed RTL it
changes nothing, and the final files equal those of the routed database (run eco-01). Note that a
single hold miss costs about 600 hold buffers at the flow's hold margin of 0.1 ns, because the
repair brings every endpoint under the margin up to it. The stage runs in about 15 s with
rerouting (run eco-01).

GDS and hand-off views
----------------------

``make gds`` writes the final database, DEF, netlist and SPEF into ``build/flow/results/`` as
``final.*``, merges the SRAMs' layouts into ``final.gds`` and runs ``check-topmetal`` on it.
Pins are drawn on the metal and on the pin datatype, with their labels.

``make views`` writes the views that chip integration takes into ``build/views/``:

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``rxfe.gds``
     - Layout with the SRAMs merged
   * - ``rxfe.lef``
     - Abstract, with every used layer blocked over the die and the pins on Metal2, Metal3 and
       TopMetal1
   * - ``rxfe_slow.lib``, ``rxfe_typ.lib``, ``rxfe_fast.lib``
     - Timing model of each corner in ``func``
   * - ``rxfe_slow_shift.lib``, ``rxfe_typ_shift.lib``, ``rxfe_fast_shift.lib``
     - Timing model of each corner in scan shift
   * - ``rxfe.v``
     - Routed netlist, without fill cells or supply pins, for simulation and timing
   * - ``rxfe_pg.v``
     - Routed netlist with the supply pins, for LVS at the chip
   * - ``rxfe.spef``
     - Parasitics of the flow's nominal extraction
   * - ``rxfe_slow.spef``, ``rxfe_typ.spef``, ``rxfe_fast.spef``
     - Parasitics of sign-off's extraction at each corner, which the timing models are built on
   * - ``rxfe_func.sdc``, ``rxfe_shift.sdc``
     - Constraints of each mode as read on the routed layout, with the budgets resolved to
       numbers and the port delays against their reference register

``make check-views`` reads every view back as the chip team would use it, and ``make
check-views-selftest`` sees each of its checks fail on a spoiled copy (run views-01).

Each timing model is written in a session of its own with only that corner loaded, because with
several corners loaded a model takes the slow corner's clock-to-output. The models are written
from a copy of the constraints without the port driving cells, which a model would otherwise count
into every arc, and with the clock's source latency at zero. The sessions time the inputs of a
gate one by one, as sign-off does. The router's default counts inputs that carry one signal as
switching together, which gave ``sts_ready``'s hold arcs 38.4 ps too much at the slow corner (run
views-03). ``make check-view-case`` writes the view of a small case of enable registers with the
same settings and compares the hold time of their mux select with flat timing, and ``make
check-view-case-selftest`` sees it fail without them.

Sign-off
--------

``make signoff`` builds every stage from synthesis to GDS, runs the sign-off command whole in both
modes, and then the project's own checks on the routed netlist and layout: ``check-scan``,
``check-xstate``, ``check-irr-netlist``, ``check-clock-tree``, ``check-topmetal`` and
``check-utilization`` at the start of placement and on the final layout. It fails if any of them
fails. ``make signoff-only`` runs a few sign-off checks into a folder of their own, which is
quicker between layouts.

The static IR drop is fed where the chip's supply is assumed to reach the block. The TopMetal1
stripes are the block's supply pins, and the chip's TopMetal2 straps are taken to cross them
along the block's top and bottom edges, so each stripe is fed at both ends (58 points a net, in
``signoff/rxfe.toml``).

.. list-table:: Targets and sign-off results of run closure-01
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Result
   * - Setup, slow corner, ``func`` (8.333 ns)
     - slack 0 or more
     - +0.836 ns, TNS 0
   * - Setup, slow corner, ``shift`` (40 ns)
     - slack 0 or more
     - +17.545 ns, TNS 0
   * - Hold, fast corner, both modes
     - slack 0 or more
     - +0.028 ns
   * - Hold, slow and typical corners
     - slack 0 or more
     - +0.113 ns, +0.127 ns
   * - Slew, capacitance, fanout (8, clocks too)
     - Liberty and SDC limits
     - no violation
   * - Static IR drop, VDD and VSS
     - 3%
     - 0.097%, 0.095%
   * - DRC and LVS
     - no marker, no waiver
     - 0 markers, LVS clean
   * - Layers
     - Metal1 to Metal5 and TopMetal1
     - nothing on TopMetal2
   * - Power in the workload run, typical corner
     - none
     - 50.6 mW

Sign-off's ``rtl`` check pairs every register of the synthesized netlist with the RTL by name,
with no ``[[retimed]]`` entry in ``signoff/rxfe.toml`` (runs rtl-proof-01 and closure-01). It
proves 6,205 of 6,528 registers' next states. The other 323 compare points are multiplier
products of the filter, the FFT, the equalizer, the estimator and the derotator, which the check
cannot decide, and they rest on 64 random runs of 20,000 cycles with no difference. The project's
equivalence check proves the placed netlist equal to the RTL. ``make signoff`` gave SIGNOFF PASS,
and every one of the project's own checks passed (run closure-01).

Checks
------

``make ci-flow`` builds the placed design and then runs these checks; any failure stops it.

.. list-table:: Checks of the placed design
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it holds
   * - ``flow-checks``
     - Every constraint query matches, no endpoint is unconstrained, every input but ``clk`` and
       ``rst_n`` has a delay, the five macros are fixed, inside the core, on the grid, apart and
       in R0 or MX, the placement is legal, every supply pin is connected and each supply net's
       grid is whole
   * - ``check-flow-selftest``
     - The flow checks fail on constraints that name a port that is not there
   * - ``equivalence``
     - The placed netlist equals the RTL with ``scan_en`` held at 0 and ``scan_out`` left out
   * - ``signoff-early``
     - Sign-off's early run on the placed DEF: constraints, exceptions and port budgets
   * - ``check-floorplan``
     - Outline and utilization, macro places and orientations, the FFT channel, halos, pin
       edges, grid layers, signal routing layers and the scan chains, traced through the DEF
   * - ``check-floorplan-selftest``
     - The floorplan check fails on the faulty layout in ``tests/cases/floorplan/``
