Integration notes
=================

``rxfe`` is a hard block with one clock, one asynchronous reset and five SRAMs, hardened flat on
IHP SG13G2. You take it from this repository as the views that ``make views`` writes into
``build/views/``: the GDS with the SRAMs merged, a LEF abstract, Liberty timing models at the slow,
typical and fast corners, the routed netlist with and without supply pins, the SPEF of each corner
and the SDC of each mode. These notes give what the chip must provide around the block. Figures
name the run that measured them, and the runs are recorded in ``runs/``.

The views are made from the layout of the metal-only ECO of release 1.9, whose only change at the
ports from the base is that a READ of STATUS clears ``STATUS.lost_reports``. The interface
chapter that applies to them is the patched one that ``make eco-src`` writes (``build/eco/src/doc/interface.rst``,
section Reading STATUS). The layout carries spare gates, scan flops and clock gates in clusters
for later changes in metal alone (physical chapter, section Spare cells), of which the ECO uses
23, the change's 20 gates and 3 relief buffers (run port-faults-01). Their timing, power and
abstract are in the views.

Release 1.9 changes the RTL of the equalizer, the delay line, the estimator, the derotator and the
BIST controller, so both layouts were built again with the flow of release 1.5 (run
port-faults-01). Three things change at the ports. In auto format a packet is taken as HT-mixed
only when the imaginary sum of the format test exceeds twice the real sum, so legacy packets of
every rate come out legacy. A ``bist_start`` edge is refused while an abort marker is still on its
way to the FFT engine, as the interface chapter's rule requires. A ``bist_start`` level held at 1
through ``rst_n`` is no edge, and an edge with the pin low in cycle -1 is accepted in cycle 0.
Every signal pin stands where release 1.8 put it. Take again every view: the LEF for its antenna
values, the Liberty models, the netlists, the GDS and the SPEF. The release notes give what each
earlier release changed at the ports.

Placement
---------

The outline and the pin stretches below are those of release 1.9's LEF (run release-1.9). The
outline is frozen with the RTL, and every signal pin stands where release 1.3 placed it, inside
its group's stretch (physical chapter, section Pins). The LEF's outline, 172 pin shapes and
obstructions are those of release 1.7's, and only its antenna values differ (307 partial metal
areas against 304), because the rebuilt layout reaches the pins through other wires (run
antenna-03).

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die (the LEF's SIZE)
     - 1762.08 x 1258.74 um, 2,218,000.6 um2
   * - Core, inside the die
     - 1742.88 x 1243.62 um, offset (9.60, 7.56) um
   * - Orientation
     - R0 as delivered. The pin sides below assume R0, and the TopMetal1 stripes run upright.
   * - Halo kept by the chip
     - 20 um of no standard cells on every side, so that the chip's wires can reach the pins
       and its TopMetal2 straps can cross the block's edges

The pins are grouped by interface, each group on a stretch of one edge, so that the block faces
its partners: the packet detector on the left, the demapper on the right, the baseband controller
above, and the test controller below.

.. list-table:: Pin groups (die coordinates, R0)
   :header-rows: 1
   :widths: 22 10 10 22 36

   * - Interface
     - Edge
     - Layer
     - Stretch (um)
     - Ports
   * - Samples
     - left
     - Metal3
     - y 567.2 to 1019.8
     - ``smp_valid``, ``smp_start``, ``smp_i[15:0]``, ``smp_q[15:0]``
   * - Tones
     - right
     - Metal3
     - y 166.3 to 526.3
     - ``tone_valid``, ``tone_ready``, ``tone_i[15:0]``, ``tone_q[15:0]``, ``tone_index[5:0]``,
       ``tone_last``
   * - Command
     - top
     - Metal2
     - x 466.2 to 851.0
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[31:0]``
   * - Clock and reset
     - top
     - Metal2
     - x 861.0 to 901.0
     - ``clk``, ``rst_n``
   * - Status
     - top
     - Metal2
     - x 911.0 to 1295.8
     - ``sts_valid``, ``sts_ready``, ``sts_data[31:0]``, ``sts_last``
   * - Scan and BIST
     - bottom
     - Metal2
     - x 19.6 to 359.4
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``bist_start``, ``bist_done``,
       ``bist_fail[4:0]``

The block routes its signals on Metal2 to Metal5, and the LEF blocks Metal1 to Metal5 over the
whole die. TopMetal1 carries only the block's supply stripes, and TopMetal2 is free for the chip.

The LEF gives the antenna values of every signal pin: the gate area behind each input
(ANTENNAGATEAREA, with the partial ratios already reached inside the block) and the diffusion
behind each output (ANTENNADIFFAREA), with the partial metal area inside the block. Run the chip's
antenna repair with them, so that diodes go on the chip's side of the nets that cross the block's
edge, and check the merged GDS with the kit's antenna deck, because the values were not compared
with the block's layout (run views-01). Inside the block, no net breaks the antenna rules even when
each metal layer is judged with only the diodes that the metal up to it joins. This reading
(``make antenna-strict``) finds no item on either layout of release 1.9 (run antenna-03), as on
those of release 1.7 (run marker-hold-01), release 1.5 (run antenna-02) and release 1.2 (run
antenna-01).

Supply
------

The block's supply pins are its upright TopMetal1 stripes. Each is 10 um wide and runs over the
full core height. VDD and VSS alternate, 30 um apart, so that each net repeats every 60 um. The
table gives the pin shapes of release 1.9's LEF (run release-1.9).

.. list-table:: TopMetal1 supply stripes (centre lines, die coordinates)
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - x of the centre lines
     - Count
   * - VDD
     - 24.6 + 60 k um, k = 0 to 28 (24.6 to 1704.6)
     - 29
   * - VSS
     - 54.6 + 60 k um, k = 0 to 28 (54.6 to 1734.6)
     - 29

Inside the block, horizontal Metal5 stripes cross the whole core and the SRAMs' upright Metal4
supply pins, and Metal1 rails feed the cell rows. The LEF blocks TopMetal1 over the whole die,
the stripes included, so connect the chip's grid from TopMetal2 only: horizontal straps that cross
the stripes, with TopVia2 arrays onto the pin shapes at every crossing of the same net.
Over the block, TopMetal2 straps wider than 5 um must stay 5 um from any neighbour that runs
beside them for more than 50 um (the kit's rule TM2.bR), and this holds for straps of different
nets too.

The block's IR figure assumes that the chip feeds each stripe at both ends, where TopMetal2 straps
along the block's top and bottom edges cross it (58 points a net, listed as power sources in
``signoff/rxfe.toml``). With that feed the static drop inside the block is 0.083% (0.99 mV, on
VDD) at the worst rail at the workload's power (run release-1.9). The specification's 3% per rail
is shared between the levels, because their drops add, so the chip's grid may drop up to 2.9% of
the supply to the ends of the block's stripes. Straps that cross the block's middle as well
lower the block's share further.

Density and fill
----------------

The block carries no fill and no fill keep-out (the kit's nofill layers are empty), and the flow
does not check density. ``make density`` measures the merged GDS against the kit's density
rules: each layer over the block's outline (the die, because the layout has no prBoundary), and
over windows of 800 x 800 um stepped by 400 um, with a last row and column that end on the
outline, as the kit's density deck lays them (12 windows). The kit has window rules for Activ
and Metal1 to Metal5 only, so the window range of the other layers is given for information.
The table is generated by ``make density`` from the merged GDS of release 1.9's ECO, the
layout of the views (run density-04), in percent of the area. The base's GDS gives the same
table.

.. include:: density_table.rst

Without fill the block is under the kit's global minimum on Activ, Metal1 to Metal5 and TopMetal2,
and every window is under the 25% minimum on Metal2 to Metal5, as is the lowest window on Metal1
(24.1% at the lower left). GatPoly and TopMetal1 meet their limits, and no layer comes near a
maximum. The shortfall lies in the standard-cell area, which is 83% of the outline. There Metal2
to Metal5 hold 6.3 to 8.8% and Metal1 22.5%, mostly the cell rails. The SRAMs hold 38.4 to 46.5%
on Metal1 to Metal4 but only 12.7% on Metal5. On Metal2 to Metal5 the highest window is the one at
(400, 0), which holds both FFT banks, on Activ the one at (800, 400) and on Metal1 the one at
(400, 400). Every layer's global density is within 0.1 points of release 1.7's layout (run
density-03).

The chip's fill must therefore go inside the block's outline, not only around it, because a window
of the chip can lie wholly over the block. To reach the global minimum over the block alone, the
fill must add about 67,000 um2 of Activ, 218,000 um2 of Metal1, 455,000 to 500,000 um2 on each of
Metal2 to Metal4, 612,000 um2 of Metal5 and 555,000 um2 of TopMetal2, where the chip's own
TopMetal2 straps count (run density-04). The block accepts fill everywhere inside its outline and
on every layer, over the cells and over the SRAMs, as long as the fill keeps the kit's spacing to
the block's shapes. It defines no keep-out. Note that the LEF blocks Metal1 to Metal5 and TopMetal1
over the whole die, so a fill step that works from the abstract leaves the block empty. Run the
fill on the merged GDS, with the block's full layout in place.

Fill inside the outline must reach the kit's limits on its own, because a window of the chip can
lie wholly over the block. The flow platform's fill rules do not reach them. They keep 1.0 um from
every wire and 1.2 um between shapes, and on release 1.7's layout they left Metal1 to Metal5
between 22.3 and 32.9% over the block, and Metal2, Metal3 and Metal4 under 25% in 11, 5 and 3 of
the kit's 800 um windows (run fill-01). They have no Activ fill either, and the kit's own metal
filler at its default distances did no better (21.1 to 29.6%). Fill at the kit's limits passes
every density rule on release 1.9's ECO, and with it the rest of the kit's deck and sign-off's LVS
(run fill-02): Metal1 to Metal5 at 0.42 um from other metal and 0.6 um between shapes, with shapes
of 5 x 5 um down to 2 x 2 um, and the kit's filler on Activ and GatPoly. Metal2 is then the
closest to its limit, at 35.4% over the block and 33.5% in its lowest window, and Activ reaches
36.1%. ``make fill FILL_STYLE=dense`` draws that fill on the ECO's layout. Its GDS also carries the
platform's fill on TopMetal1 and TopMetal2, which you replace with your own straps and fill.

The extractor leaves floating fill out, so the block's SPEF and Liberty views carry none of it.
Taken as grounded metal, which overstates what floating fill adds, the fill at the kit's limits
costs 203 ps of setup at the slow corner in functional mode (0.535 to 0.332 ns), 25 ps at the
typical and 17 ps at the fast corner. Hold at the fast corner rises to 0.130 ns, because the clock
tree slows with the data, and no path loses more than 36 ps of hold there. The mean clock arrival
at the port registers rises by 84 ps at the slow corner (1.409 to 1.493 ns), 52 ps at the typical
and 34 ps at the fast corner, and the skew by 85 ps. Keep these amounts as margin against the
views: balance the chip's tree to the insertion delay below plus up to 84 ps, and expect up to
203 ps less setup slack inside the block at the slow corner. Scan shift keeps 17.229 ns of setup.

.. list-table:: Effect of fill at the kit's limits on release 1.9's ECO, taken as grounded (run fill-02)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, functional mode
     - Without fill
     - With fill
     - Change
   * - Setup slack, slow corner (ns)
     - 0.535
     - 0.332
     - -0.203
   * - Hold slack, fast corner (ns)
     - 0.119
     - 0.130
     - +0.011
   * - Mean clock arrival, slow corner (ns)
     - 1.409
     - 1.493
     - +0.084
   * - Mean clock arrival, fast corner (ns)
     - 0.618
     - 0.651
     - +0.034
   * - Clock skew (ns)
     - 0.262
     - 0.346
     - +0.085

Release 1.9 ships without fill. No target of the block fails with fill at the kit's limits, and
floating fill changes none of the views, so the views stay valid with the margin above. The block
should carry its own fill on Activ, GatPoly and Metal1 to Metal5 in a later release, because a
chip flow that fills with the platform's rules leaves the block under the kit's density limits,
and fill that close to the block's wires is best timed by the block. That fill needs its own
recipe without TopMetal1 and TopMetal2, which the LEF leaves to you, and a sign-off with the kit's
density rules on both configurations. Until then, fill the block's outline yourself at the kit's
limits, on every layer, as described above, and keep the margin given in the table.

Clock
-----

``clk`` is the block's only clock: 120 MHz in functional mode and 25 MHz in scan shift. The block
has no other asynchronous input than ``rst_n``. Its tree reaches every register, the 69 clock
gates (run release-1.9) and the five SRAM clock pins from the ``clk`` pin, so balance the chip's
tree to the insertion delay below. The same tree serves both modes, because in shift the clock gates only
open through their test enables, so the insertion delay does not depend on the mode.

.. list-table:: Clock insertion delay from the clk pin, release 1.9's ECO (run clock-power-02)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Registers
     - SRAM clock pins
     - Skew at the registers
   * - slow (1.08 V, 125 C)
     - 1.399 to 1.673 ns
     - 1.010 to 1.064 ns
     - 0.274 ns
   * - typical (1.20 V, 25 C)
     - 0.891 to 1.043 ns
     - 0.646 to 0.708 ns
     - 0.152 ns
   * - fast (1.32 V, -40 C)
     - 0.591 to 0.709 ns
     - 0.440 to 0.506 ns
     - 0.118 ns

Each corner is timed on the parasitics that sign-off extracted for it. The base differs by at most
1 ps. The SRAMs are clocked ahead of the registers on purpose, so that their read data has the
longest time to reach its registers. The port budgets count from the mean arrival of the clock at
the port registers, which sign-off computes at each corner: 1.409 ns slow, 0.908 ns typical and
0.618 ns fast. The largest clock slew at a register clock pin is 80.7 ps, against sign-off's limit
of 150 ps, and the port registers' clocks lie within 0.152 ns of their mean at the slow corner
(sign-off's figures, run release-1.9).

Most of the block's registers sit behind clock gates whose enables are shut while no packet is
open, so the block's clock load, and with it the current that the chip's clock tree and supply
see, changes with the traffic. On release 1.9's ECO layout the block's own clock tree and gates
take 4.29 mW in the workload and 1.94 mW while listening (run release-1.9, and section Power
below).

Port timing
-----------

Every input is captured by a flop at the boundary and every output comes from a flop, with only
the boundary buffer between flop and pin. The two ready inputs feed only output-register enables.
The budgets below are the delays outside the block, and they count from the mean clock arrival at
the block's registers, not from the ``clk`` pin. A chip flop that launches into the block or
captures from it must therefore be clocked within the block's insertion delay above, and its own
clock-to-output, wire and any buffering must fit the outside budget.

.. list-table:: Outside budgets in func, at the slow corner with 5% derate
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Outside the block
     - What the chip must meet
   * - ``smp_*`` in
     - 3.75 ns
     - Data at the pin no later than 3.75 ns after the clock edge at the block's registers
   * - ``tone_*`` out, ``tone_ready`` in
     - 3.3 ns
     - The demapper captures tones with 3.3 ns of its own, and drives ``tone_ready`` within
       3.3 ns
   * - ``cmd_*``, ``sts_*``
     - 5.4 ns in and out
     - The controller's path across the modem, with no pipeline stage on the chip's side
   * - ``scan_*``, ``bist_*``
     - half the period
     - 4.17 ns in func, 20 ns in scan shift

The SDC of each mode (``rxfe_func.sdc``, ``rxfe_shift.sdc``) has every budget resolved to a
number and names the block's own reference pins, so it serves timing of the block alone. For
flat timing at the chip, put the block's instance path in front of those pin names. The Liberty
models hold the same budgets as arcs from ``clk``. Compared with the flat timing of the routed
block, every arc agrees within 2.4 ps at the slow corner, 1.3 ps at the typical and 1.0 ps at
the fast one, in both modes (run release-1.9). The models build the 5%
derate into their input checks but not into their clock-to-output arcs, so derate the block's
instance as you derate any other cell. Hold inside the block is met with at least 119 ps beyond
the 50 ps uncertainty at the fast corner (run release-1.9), and the minimum input delay of every
port is 0.

The models are timed as sign-off times the block, with the inputs of a gate switching one at a
time. ``sts_ready`` reaches the enable mux of each status register twice, as the select and as
its complement. A timer that counts those two inputs as switching together finds the mux faster
and the hold time at ``sts_ready`` longer. The models of release 1.0 were written that way, and
they ask 38.4 ps (slow), 24.1 ps (typical) and 15.6 ps (fast) more hold time on ``sts_ready``
than sign-off's flat timing of the block (runs views-02 and views-03). No other arc is affected.
The error lies on the safe side, but the chip's hold repair would then delay the controller's
``sts_ready`` path by up to that much more than needed. Take the models that ``make views``
writes, which differ from release 1.0's only in the ``sts_ready`` hold arcs.

Receive latency
---------------

The interface chapter's section Tone timing gives the cycle of every tone from the ports, and the
budget chapter derives these figures from it. Count from the cycle in which the last sample of a
packet is presented at ``smp_*`` to the transfer of the packet's last ``tone_last``, for a packet
that ends with its last symbol (four samples after its last FFT window) and with ``tone_ready`` at
1:

.. list-table:: Last sample to last tone, at 8.333 ns
   :header-rows: 1
   :widths: 28 36 36

   * - Format
     - Unstalled
     - Stall allowance spent on the last symbol
   * - Legacy
     - 1461 to 1466 cycles, 12.17 to 12.22 us
     - 3381 to 3386 cycles, 28.17 to 28.22 us
   * - HT-mixed
     - 1477 to 1482 cycles, 12.31 to 12.35 us
     - 3397 to 3402 cycles, 28.31 to 28.35 us

The spread of 5 cycles comes from where the sender's samples fall in the block's six-cycle slot.
Every stall cycle on the tones of the last symbol adds one cycle, and a stall on an earlier symbol
adds less or nothing, so the second column is the bound for any pattern of stalls within the
allowance. Each sample that the packet carries after its last complete window takes 6 cycles off
the figure. Short packets whose last window completes while their estimate forms wait for the
estimate: the last tone of a 4-symbol legacy packet comes 693 cycles after the last window sample
reaches the FFT engine, against 435 for a longer one, and that of a 7-symbol HT-mixed packet 1417
against 451 (run tone-timing-01). For such packets, and wherever you need the cycle rather than
the bound, apply the rules of the interface chapter.

Controller obligations
----------------------

Every packet gets its report while the status stream moves freely, because end markers leave the
tone port at most one every 4 cycles, the time of a report on a free stream. Command responses
take turns with reports, so the controller's software must keep this rule while packets can end
(interface chapter, section Reading status during packet traffic):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Obligation
     - Figure
   * - ``sts_ready``
     - held at 1
   * - Commands
     - only those with a response of one or two words: READ of one register, WRITE, RESTART
   * - Gap from a response's last word (``sts_last``) to the next command header
     - at least 44 cycles (367 ns)
   * - Multi-register READ and READ_STORE
     - only once the sample source has stopped and every packet that it started has been
       reported (``PACKETS``), or after a RESTART's ACK with the source stopped

Under the rule no report is lost through the longest run of reports that the block can send,
42 reports 4 cycles apart from a backlog of 20 end markers with one-sample packets a slot behind
it, for example from a packet detector that fires on noise. A one-register READ then returns its
header 7 to 11 cycles after its own header, and a RESTART its ACK 15 to 18 cycles after, at most
4 cycles later than on an idle stream. At a gap of 43 cycles a report can be lost.
``python3 -m model.status_rule`` derives these figures from the interface chapter's rules. A lost
report is counted in
``STATUS.lost_reports``, so read it after any traffic that broke the rule. In the ECO whose views
you take, every READ that returns STATUS also clears the count, so add up the counts of all the
STATUS words that you receive. With the status stream throttled no gap is enough. The block's
ports cannot show that a report is still due, because the demapper can hold a tone for any time,
so the end of the rule must come from what the chip knows about the sample source. A RESTART ends
it at once, but the packets still in the block then get no report and are not counted.

A run of short packets behind a packet whose symbols still wait at the equalizer cannot
overflow the FFT engine's queue. The data path holds their markers while 11 or more queue
entries wait (interface chapter, section The data path), and the aborted packets wait in its
counts. An aborted packet that finds its count full gets no report. It is counted in
``PACKETS[31:16]`` and, while ``CONTROL.reports`` is 1, in ``STATUS.lost_reports``.

After ``rst_n`` the block takes the next command word as a header, so a controller that is not
reset with the block drops the unsent words of a command under way and sends the command again
from its header (interface chapter, section Resets).

Reset, scan and BIST
--------------------

``rst_n`` is asserted asynchronously and released through a two-flop synchronizer. Hold it low
for at least 4 cycles of ``clk`` with the clock running. The block leaves reset at the second
rising edge after ``rst_n`` rises, and its ports accept transfers from the third. Until then
``cmd_ready``, ``tone_valid``, ``sts_valid``, ``bist_done`` and ``bist_fail`` are 0, and samples
are ignored.

Scan uses 8 chains of 637 to 647 flops, 5,135 in all with the 61 spare flops, from
``scan_in[i]`` to ``scan_out[i]`` (``make check-scan`` on both layouts of release 1.9, run
release-1.9). Without the spares each chain holds 634 or 635 flops. The two synchronizer flops
are not on a chain. To shift, hold ``scan_en`` at 1 and run ``clk`` at 25 MHz for 647 cycles.
Every clock gate is open in shift through its test enable. To capture, set ``scan_en`` to 0 for
one cycle of ``clk``. Hold ``rst_n`` high during both.

The memory BIST runs in functional mode at the core clock. Raise ``bist_start`` while the data
path is idle. The block then runs a march over all five SRAMs, ignores ``smp_start`` and reports
it as BIST_BUSY (interface chapter, section Restart, reset and BIST), and sets ``bist_done``.
``bist_fail`` has one bit a macro, held with ``bist_done`` until the next accepted start or reset.

.. list-table:: bist_fail
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Macro
   * - 0
     - Delay line, 512 x 32
   * - 1
     - FFT bank 0, 256 x 32 two-port
   * - 2
     - FFT bank 1, 256 x 32 two-port
   * - 3
     - Channel store, 256 x 32
   * - 4
     - Reorder buffer, 256 x 32

Power
-----

The block's power depends on its traffic, because its register banks are clocked only when
they load. On release 1.9's ECO layout the sustained workload takes 31.4 mW and listening 4.27 mW
at the typical corner (run release-1.9), divided by class as below (run clock-power-02).

.. list-table::
   :header-rows: 1
   :widths: 35 13 13 13 13 13

   * - State
     - Total
     - Registers
     - Clock tree and gates
     - SRAMs
     - Other logic
   * - Sustained workload (three HT-mixed packets with idle gaps)
     - 31.4 mW
     - 11.4 mW
     - 4.3 mW
     - 9.4 mW
     - 6.4 mW
   * - Listening (a sample every six cycles, no packet open)
     - 4.27 mW
     - 1.94 mW
     - 1.94 mW
     - 0.31 mW
     - 0.08 mW

The base layout differs from the ECO's by at most 0.001 mW in every class. The workload figure
comes from the sign-off power check with the activity of the bench's workload run, so it is an
estimate for that traffic, and the listening figure from ``make listen-power`` with the same
engine and parasitics. The classes leave out the leakage, 0.010 mW in both states. A spare flop
is clocked in every cycle, so the 61 spare flops take 0.32 mW in the workload and 0.31 mW while
listening.

For the chip's supply, ``make corner-power`` prices the same workload at each corner, with that
corner's Liberty for the cells and the SRAMs and its extracted parasitics, and ``make
corner-listen-power`` the listening window (run clock-power-02, release 1.9's ECO layout):

.. list-table:: Power by corner
   :header-rows: 1
   :widths: 40 20 20 20

   * - Corner
     - Workload
     - Leakage
     - Listening
   * - Slow (1.08 V, 125 C)
     - 26.1 mW
     - 0.047 mW
     - 3.6 mW
   * - Typical (1.20 V, 25 C)
     - 31.4 mW
     - 0.010 mW
     - 4.3 mW
   * - Fast (1.32 V, -40 C), estimate
     - 39.0 mW
     - 0.024 mW
     - 5.2 mW

The dynamic power follows the square of the supply, so the fast corner draws the most, and you
should budget the chip's supply for it. The kit has SRAM views at 1.32 V only for -55 C, which the
fast figure uses, so that figure is an estimate. Leakage is highest at the slow corner, 4.5 times
the typical, but stays under 0.2% of the total at every corner. The base gives the same figures
within 0.001 mW.

The power engine prices the SRAMs' clock pins by the product of the pins' separate
probabilities, which puts the single-port macros about 12% below the states that they see.
Counted state by state, the workload is 31.7 mW at the typical corner on release 1.9 (``make
sram-power``, run release-1.9). Glitch power is not included at any corner.

Between packets the current drawn drops to about a seventh. It rises again over the first
2,000 cycles or so of a packet, as its samples reach the estimator, the filter, the FFT and the
equalizer in turn and their bank gates open. Size the chip's decoupling near the block for that
change.

Simulation at the chip
----------------------

A simulation of the block's routed netlist needs the kit's cell and SRAM models. They are, by
their place under the kit's root ``ihp-sg13g2/libs.ref``:

.. list-table:: Simulation models
   :header-rows: 1
   :widths: 60 40

   * - File
     - Models
   * - ``sg13g2_stdcell/verilog/sg13g2_stdcell.v``, ``sg13g2_stdcell/verilog/sg13g2_udp.v``
     - Standard cells and their primitives
   * - ``sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v``
     - Delay line
   * - ``sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v``
     - FFT banks
   * - ``sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v``
     - Channel store and reorder buffer
   * - ``sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v``
     - Array of the single-port SRAMs
   * - ``sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``
     - Array of the two-port SRAMs

Compile the cell models with ``FUNCTIONAL`` defined and their timing checks off, as the project's
own netlist checks do.
