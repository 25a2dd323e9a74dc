# rxfe

`rxfe` is the receive front end of a single-stream 20 MHz 802.11a/g/n baseband: IQ-imbalance and
carrier-offset correction, a 64-point FFT and a per-tone equalizer that sends up to 56 tones per
480-cycle symbol. It takes one 16-bit I/Q sample every six cycles of a 120 MHz clock and is
hardened flat on IHP SG13G2 with five SRAMs. The specification starts at
[doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst) gives
everything that can be seen at the ports, the cycle of every tone included (section Tone timing),
and [doc/integration.rst](doc/integration.rst) is written for the chip's integrator.

![Routed layout, standard cells coloured by unit](doc/rxfe_routed.png)

The routed layout of release 1.3, the ECO's, with every standard cell coloured by its unit, the
spare cells in light green and the 24 spares that the ECO uses in blue (run change-01). Samples
enter on the left and pass the delay line, the estimator, the filter and the derotator. The FFT
sits in the channel between its two banks, and the equalizer and the reorder unit send the tones
out on the right. The legend names the units by function: the estimator is `u_preamble`, the
filter `u_iq_filter`, and the others are `u_delay`, `u_derotator`, `u_fft`, `u_equalizer`,
`u_reorder` and `u_cmd`. A register carries its unit in its name. Every other cell takes the unit
that most of its neighbours on its nets already have, spreading outwards from the registers, while
the clock tree, the repair and port buffers and the spares keep colours of their own. The picture
is a generated file: `make picture-routed` draws it from the ECO's final DEF with
`scripts/unit_picture.py`, and `make picture` draws the placed base (`doc/rxfe_placed.png`).

**Status.** Release 1.5 (commit `33733ae`, run release-1.5) changes the RTL after freeze to remove
the end-marker defect of release 1.4, in which five packets ending close together let a fifth end
marker into the reorder unit's room of four and one packet report was lost. The equalizer now counts
the marker that it took in the cycle before, and the tone port pops end markers at most one every 4
cycles, the time of a report on a free status stream, so that the burst no longer overfills the
command handler's report queue. The bench's run `test=marker_burst`, which failed on release 1.4, is
a sign-off run of both benches and passes on the RTL and on every netlist (run marker-room-01). Both
layouts were rebuilt from the new RTL with the flow of release 1.3, every signal pin held at its
release 1.3 position, so the LEF differs from release 1.4's only in its antenna values. The ECO,
whose views are handed over, gives SIGNOFF PASS in a clean `make signoff` and at the release bars
(run release-1.5), and every project check passes on both layouts. The base passes every check but
the mutant draw: its proof of the equivalent mutant 29 stops at the check's CPU limit in every whole
sign-off run of this RTL, and in one of the two draws run by itself, as `make ci` runs it, while the
other proved it, so the base gives 25 of 30 against the bar of 26. `signoff/pending` lists it as a
tool item, `make check-forward-item` proves with the open formal tools what makes the mutant
equivalent, and the base's verdict is OPEN, or FAIL at the release bars. Release 1.5 is therefore
not signed off as a whole, and release 1.1 remains the last release signed off. The layout carries
the spare cells of release 1.3's plan and on them the metal-only ECO that clears
`STATUS.lost_reports` when a READ returns STATUS; its RTL, testbench and document edits are the
patch `eco/status_clear.patch`, which make applies to a copy of the sources. The hand-off views are
those of the ECO's layout. The outline is the one frozen at commit `95b3a6c`. Releases 1.4
(`f7d8c37`), 1.3 (`ad1462d`), 1.2 (`bbf46d8`), 1.1 (`b6337a9`) and 1.0 (`9f042ee`) stay buildable
and are described below.

## Targets and results

Figures are from run marker-room-01 (`make gds`, `make eco-gds`, the sign-off command whole on both
layouts and the project's checks, on the RTL of release 1.5), which the clean rebuild of release 1.5
(commit `33733ae`, run release-1.5) reproduced figure for figure and byte for byte, unless another
run is named.
[runs/](runs/) holds the records.

| Target (specification, or the aim of release 1.2) | Base with spares | ECO |
|---|---|---|
| 120 MHz, setup at the slow corner with 5% OCV and 250 ps uncertainty | WNS +0.964 ns, TNS 0 | WNS +0.964 ns, TNS 0 |
| Hold at every corner, 50 ps uncertainty | +0.329 / +0.190 / +0.110 ns (slow, typical, fast) | the same |
| Scan shift at 25 MHz | setup +17.879 ns, hold +0.110 ns at worst | the same |
| Port budgets: samples 3.75 ns, tones 3.3 ns, command and status 5.4 ns, test ports half the period | met, port skew 0.104 ns (limit 0.5 ns) | met, port skew 0.104 ns |
| Coefficient loop in one cycle, no multicycle path | met; the SDC's 3 exceptions are the case analysis on `scan_en` and two on the asynchronous `rst_n` | the same |
| Slew, capacitance and fanout (8, clocks included) | no violation; clock slew 91.7 ps at registers (limit 150 ps) | no violation |
| Static IR drop within 3% per rail | 0.080% (0.96 mV) | 0.080% |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes | routing check passes; TopMetal1 unchanged (`[frozen]`) |
| DRC and LVS, no waiver | 0 markers; LVS clean | 0 markers; LVS clean |
| Outline 1.4:1, unchanged since RTL freeze | die 1762.08 x 1258.74 um, core 1742.88 x 1243.62 um | the same (`[frozen]` outline) |
| 53% starting utilization | 51.10% at the start of placement with the spares, 53.28% routed (fill left out) | the same cells |
| 56 tones per 480-cycle symbol | symbol_cycles 409.42, symbol_tones 56 | the same |
| Image 40 dB below the signal after 4,000 samples (1.5 dB, 6 degrees, 100 kHz) | 50.9 dB on RTL, 50.90 dB on the routed netlist | 50.90 dB on the routed netlist |
| Bit-exact against the reference model | every tone, report, register, coefficient and store word of 11 bench runs, on RTL and both netlists | 12 runs of the patched bench, on the patched RTL and both netlists |
| Tone timing to the cycle (release 1.4) | every symbol's first tone and `tone_last`, every status word and `bist_done` at the cycle that the interface chapter gives, in all 11 runs (none within a bound; runs tone-timing-01 and marker-room-01) | the same in the 12 runs of the patched bench |
| Latency, last sample to last tone (release 1.4) | 1461 to 1466 cycles legacy, 1477 to 1482 HT-mixed, unstalled; 3381 to 3402 with the stall allowance spent (run tone-timing-01) | the same |
| Per-tone EVM, -30 dB flat and -25 dB two-path | worst -44.6 / -45.2 dB flat, -27.4 / -29.8 dB two-path | RTL unchanged there |
| Full scan, 8 chains | 8 chains of 638 to 644 flops, the 62 spare flops included; shift simulation passes | the same chains; shift passes through the 4 relief buffers |
| Clock gating on estimator, FFT and equalizer state | the three unit gates and 66 bank gates, every enable known after reset | the same, the queue gate's enable joined by the read |
| Every packet report delivered on a free status stream (release 1.5) | `test=marker_burst`: six markers in consecutive cycles, the fifth held for room, the reports 4 cycles apart, none lost, on RTL and both netlists | the same, inside `test=lost_reports` |
| Workload power at most 36.0 mW (typical, aim of release 1.2) | 31.651 mW; 31.949 mW with counted SRAM states | 31.652 mW; 31.950 mW |
| Listening power at most 8.455 mW (aim of release 1.2) | 4.474 mW | 4.475 mW |
| Size about 31,000 cells (an estimate) | 54,336 placed standard cells, 45,641 synthesized | 54,336 placed; patched RTL 45,876 synthesized |
| Equivalence and proof | rtl check pairs every register by name; 311 multiplier compare points rest on random cycles | equiv with the resynthesized patched RTL, rtl with the patched RTL |
| Mutants and coverage | 25 of 30 (bar 26: open as a tool item, the equivalent mutant 29 undecided in every whole sign-off run, proved in one of two draws run alone; run release-1.5) and 16 of 20; 98.5% lines, 96.5% branches | 26 of 30 and 16 of 20 (met) |
| Spares (release 1.3's plan) | 1,674 gates, 81 scan flops, 3 clock gates in 54 clusters, 25,882 um2 with their ties | 23 gates in use, 1,651 gates and every flop and clock gate left |
| Metal-only ECO | | 0 cells added, removed, resized or moved; 75 nets rerouted (bound 100); ports, pins, outline, clock tree, base layers and TopVia1 to TopMetal2 unchanged |

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS |
|---|---|---|---|---|
| func | slow (1.08 V, 125 C) | +0.964 ns | 0 | +0.329 ns |
| func | typical | +1.699 ns | 0 | +0.190 ns |
| func | fast (1.32 V, -40 C) | +2.041 ns | 0 | +0.110 ns |
| shift | slow | +17.879 ns | 0 | +0.329 ns |
| shift | typical | +18.664 ns | 0 | +0.190 ns |
| shift | fast | +19.096 ns | 0 | +0.110 ns |

The table holds for both layouts: the ECO moved no figure by more than 1 ps. The worst setup path
at the slow corner is the estimator's division (`u_preamble.remainder[2]` to
`u_preamble.quotient_re[0]`), and the worst hold path at every corner the reset synchronizer's
second stage (run marker-room-01). Release 1.3's layouts had +0.703 ns at an equalizer
multiplication; the 261 ps gained with the rebuilt layouts were not analysed beyond the path
reports. Earlier releases' notes named the reset release into the estimator as the worst path,
which was wrong (run clock-pads-01).

Spare cells and the ECO
-----------------------

The spares follow the cells that synthesis uses in control logic (a22oi, nand2, inv, o21ai and so
on, and wide gates near the command handler), in clusters every 250 um over the core and every 125
um over the command handler and the FFT and equalizer control, so that every placed cell lies within
250 um of one. The pitch comes from the longest wire that a fix of four gates can add and still meet
the period at the slow corner. The physical design chapter derives both, and says how a spare flop,
which sits in a scan chain and on the clock tree, keeps full scan when an ECO uses it. Their cost
against release 1.2 is 19,933 um2 of cell area, 0.4 uW of leakage, 0.49 mW in the workload and 0.59
mW while listening, almost all of it the 62 spare flops' clock (run spares-01). The clusters follow
the control regions' registers, so on release 1.5's placement, where the FFT control region spreads
further, the same rules place 54 clusters with 1,674 gates and 81 flops, which add 0.27 mW to the
workload and 0.16 mW to listening against release 1.3 (run marker-room-01).

`make eco-gds` makes the ECO: the patch applied to a copy, the change's cone synthesized onto the
spare types, mapped onto the nearest spares and routed in metal alone on the base's final
database (run change-01). `signoff/rxfe_eco.toml` signs it off with the locked limits, a `[frozen]`
table whose start is the base's final DEF, and its own goals. The `layers` key of `[frozen]`
names the layers that must stay as they are, so it lists TopVia1 to TopMetal2, while Metal1 to
Metal5 and their vias are free to change. The change and its test were planned and reviewed
against the specification first (rows S1 to S7 of [doc/design_review.rst](doc/design_review.rst)),
and the patched bench adds the runs `test=lost_reports` and `test=lost_edges`, each of whose
checks fails on the unpatched command handler (run status-clear-01). No existing check of the
bench was altered by the change, and in release 1.5 `test=lost_reports` also carries the marker
burst, since that bench is at the tool's twelve runs. After the ECO the interface chapter is the
patched one,
`build/eco/src/doc/interface.rst` (section Reading STATUS).

A second tree was tried for the bank gates' balancing pads, lifting the latest taps up the trunk:
it cut the pads from 130 to 84 and the slow insertion by 0.13 ns, but lost 66 ps of setup and
added 0.023 mW of clock power at sign-off, so release 1.2's tree stays (run clock-pads-01).

Power
-----

Release 1.1 took 45.0 mW in the workload and 16.9 mW while listening, and 21.5 and 12.1 mW of
that were registers, almost all of it the clock at the pins of registers whose contents did not
change (run power-01). Every unit now gates the clocks of its register banks by their load
enables, through the clock-gate wrapper with its test enable on `scan_en`, after a review of the
plan (rows P1 to P8 of [doc/design_review.rst](doc/design_review.rst)). Between packets the
enables are shut, so listening keeps only the control state, the trunk and the gates. The
classes of release 1.3 come from `scripts/power_breakdown.py` on the ECO's sign-off power table
and listening run (run change-01). The spare flops, clocked in every cycle, are most of what grew.
The table was not made again for release 1.5, whose totals are 31.652 and 4.475 mW on the ECO.

| Class (mW, typical corner) | Workload, release 1.1 | Workload, release 1.2 | Workload, 1.3 ECO | Listening, release 1.1 | Listening, release 1.2 | Listening, 1.3 ECO |
|---|---|---|---|---|---|---|
| Registers | 21.486 | 11.027 | 11.330 | 12.076 | 1.598 | 1.918 |
| SRAMs | 9.800 | 9.375 | 9.375 | 0.684 | 0.305 | 0.305 |
| Combinational logic | 7.189 | 6.377 | 6.322 | 0.081 | 0.093 | 0.093 |
| Clock tree and gates | 6.559 | 4.105 | 4.348 | 4.058 | 1.715 | 1.987 |
| Leakage | 0.010 | 0.010 | 0.010 | 0.010 | 0.010 | 0.010 |
| Total | 45.044 | 30.895 | 31.385 | 16.909 | 3.722 | 4.314 |

The workload figure is sign-off's power check (func mode, typical corner, the bench's workload
run on the routed netlist, extracted parasitics), whose goal of 36.0 mW stands in both sign-off
configurations. `make listen-power` simulates the routed netlist after one packet, with a noise
sample every six cycles and no packet open, and computes the power of 12,000 quiet cycles with
the same engine, corner and parasitics (run listen-01). Sign-off's power analysis prices each
SRAM's clock pin by the product of its pins' separate probabilities, which puts the single-port
macros 12% below the states that they see, so `make sram-power` counts those states in the
workload and holds the workload to its aim with each SRAM at the larger figure (run sram-01).

The block is larger than the specification's estimate of about 31,000 cells: 54,336 placed standard
cells with the 2,382 spares and their ties, and 45,641 synthesized (run marker-room-01). The locked
`cells` setting is a ceiling of 62,000, and sign-off's size check passes. The area came back under
the 53% in release 1.1, when the flow began to share tie cells and to synthesize for area (run
area-01) and the estimator, the equalizer and the data path lost 1,484 registers after reviews of
their plans (runs area-est-01, area-eq-01, area-dp-01 and area-02).

## Release 1.5

| Item | Value |
|---|---|
| Version, commit | 1.5, `33733ae` (later commits change only documents and run records) |
| Verdicts | SIGNOFF PASS for the ECO (31 passed) from a clean clone (`make signoff SPARE_CORES=0`, record 18 of 18, final DEFs byte-identical to run marker-room-01's) and in its release run; SIGNOFF OPEN for the base (29 passed, the mutant draw open as a tool item) and FAIL in its release run on that item; every project check passes on both, and `make signoff` ends in FAIL because the base is not SIGNOFF PASS (run release-1.5) |
| RTL change after freeze, and its reason | the reorder unit's `marker_free` counts the end marker that the equalizer took in the cycle before, and the tone port pops end markers at most one every 4 cycles (`marker_wait`); release 1.4 let a fifth marker into the room of four when five packets ended close together, and one packet report was lost (run tone-timing-01), which a MAC that counts a report for every packet cannot take; `test=marker_burst` failed on release 1.4's RTL and passes on this one, on the RTL and every netlist of both configurations (run marker-room-01) |
| Release notes | up to release 1.4 the equalizer took end markers in consecutive cycles with three held, so a fifth could enter the reorder unit, one report was lost and the next tones came a cycle early; now a take waits for room counting the marker taken in the cycle before, and the markers of a burst leave 4 cycles apart, which moves the tones, reports and BIST acceptance behind a run of packet ends by up to 3 cycles a marker; the interface chapter's rules give every cycle |
| Other changes from 1.4 | signal pins held at their release 1.3 positions by the flow; `test=marker_burst` a sign-off run of both benches (`make check-marker-burst` removed); the back-end unit bench's marker run and six faults; design review rows M1 to M9 |
| Views | LEF equal to release 1.4's in outline, pins and obstructions, antenna values new; take every view again |
| Mutants | base 25 of 30 (the equivalent mutant 29 undecided in every whole sign-off run, with `make check-forward-item` standing in) and 16 of 20; ECO 26 of 30 and 16 of 20, in `make signoff` and in its release run |
| Power, timing, utilization | workload 31.652 mW, listening 4.475 mW, setup +0.964 ns (slow), hold +0.110 ns (fast), start utilization 51.10% (ECO; run marker-room-01) |
| Project checks | all pass on both layouts, `check-forward-item` and its self-test included; `make check-views` passes 58 of 58 items, Liberty within 1.8 ps of flat timing |
| Known limitations | reports lost behind a controller that polls STATUS through a burst of eight or more markers (counted); the mutant draw reaches its bar only where the proof of the equivalent mutant 29 finishes; IQ seed on an echo with no carrier offset 35.4 dB; full-band data at 618 kHz offset 28.0 dB; no metal fill |

## Release 1.4

| Item | Value |
|---|---|
| Version, commit | 1.4, `f7d8c37` (later commits change only documents, run records and the way `make ci` runs the mutant draw, none of which enters the layout or `make signoff`) |
| Verdicts | SIGNOFF PASS for the base (30 passed) and for the ECO (31 passed) from a clean clone (`make signoff`, record 18 of 18 equal on each, final DEFs byte-identical to release 1.3's), and SIGNOFF PASS in both release runs (`signoff run ... --release`); `make signoff` ends in FAIL because the project's `check-marker-burst` fails on both, as `signoff/pending` lists (run release-1.4) |
| Changes from 1.3 | the tone timing rules in the interface chapter, their derivation in the budget chapter and the receive latency in the integration notes; the bench's timing model checking every tone, status word and `bist_done` to the cycle in every run; READ_STORE during the equalizer's writes at the top; the end-marker run and its check; no change of RTL, constraints, flow or layout |
| Mutants | 26 of 30 over all modules and 16 of 20 in control logic on both, in `make signoff` and in both release runs; mutant 33 caught by `test=backtoback` |
| Latency, last sample to last tone | 1461 to 1466 cycles (legacy), 1477 to 1482 (HT-mixed) unstalled; 3381 to 3386 and 3397 to 3402 with the stall allowance spent |
| Power, timing, utilization | as release 1.3: workload 31.385 mW, listening 4.314 mW, setup +0.703 ns (slow), hold +0.129 ns (fast), start utilization 51.02% |
| Project checks | all of release 1.3's pass on both layouts; `check-marker-burst` fails on both; `make check-views` passes 58 of 58 items |
| Known limitations | the end-marker defect (a fifth marker into the reorder unit's room loses one packet report); the mutant draw reaches its bar only where the proof of the equivalent mutant 29 finishes; IQ seed on an echo with no carrier offset 35.4 dB; full-band data at 618 kHz offset 28.0 dB; no metal fill; setup margin at the slow corner 170 ps below release 1.2's |

## Release 1.3

| Item | Value |
|---|---|
| Version, commit | 1.3, `ad1462d` (later commits change only documents and run records) |
| Verdicts | SIGNOFF OPEN for the base (29 passed) and for the ECO (30 passed) from a clean clone (`make signoff`, record 18 of 18 equal on each, final DEFs byte-identical to run change-01), and SIGNOFF FAIL in both release runs (`signoff run ... --release`), each failing only the mutant draw over all modules, 25 of 30 (run release-1.3) |
| Spares | 1,351 gates, 62 scan flops and 3 clock gates; 24 gates used by the ECO, 1,327 gates and every flop and clock gate left |
| ECO | `STATUS.lost_reports` clears when a READ returns STATUS; 0 cells added, removed, resized or moved, 81 nets rerouted, `[frozen]` 9 of 9 |
| Power | workload 31.385 mW (aim 36.0), listening 4.314 mW (aim 8.455), on the ECO |
| Timing | setup +0.703 ns (slow), hold +0.129 ns (fast), shift setup +17.011 ns, on both |
| Start utilization | 51.02% with the spares, 53.16% routed (fill left out) |
| Project checks | on both layouts: scan shift, four-state reset with every clock gate's enable, requirement 7 on the routed netlist, clock tree, TopMetal2, listening power, the workload with counted SRAM states; on the base also the unit benches, per-tone EVM, the spare cells and the start utilization against 53.00%; `make check-views` on the ECO's views passes 58 of 58 items (run release-1.3) |
| Known limitations | mutant check 25 of 30 on both (bar 26); IQ seed on an echo with no carrier offset 35.4 dB; full-band data at 618 kHz offset 28.0 dB; no metal fill; setup margin at the slow corner 170 ps below release 1.2's |

## Release 1.2

| Item | Value |
|---|---|
| Version, commit | 1.2, `bbf46d8` (its RTL, constraints, flow and scripts are those of run power-02 at `d4333a3`; later commits change only documents and run records) |
| Verdict | SIGNOFF OPEN from a clean clone (`make signoff`: 29 passed, the mutant check's draw over all modules open, record 18 of 18 equal) and SIGNOFF FAIL in the release run (`signoff run signoff/rxfe.toml --release`: 29 passed, the same mutant figure failed, since a release admits no open item), run release-1.2 |
| Power | workload 30.895 mW (aim 36.0 mW, release 1.1 45.044 mW); listening 3.722 mW (aim 8.455 mW, release 1.1 16.909 mW) |
| Project checks | scan shift, four-state reset with every clock gate's enable, requirement 7 on the routed netlist, clock tree, TopMetal2, per-tone EVM, listening power, the workload with counted SRAM states and the start utilization against 53.00% all pass; `make check-views` passes 58 of 58 items |
| Start utilization | 50.07% in the frozen outline, 52.24% routed (fill left out) |
| Timing | setup +0.873 ns (slow), hold +0.128 ns (fast), shift setup +17.196 ns |
| Requirement 7 on the routed netlist | 50.90 dB, lowest of 8 full-band packets after 4,000 samples |
| Changes from 1.1 | 66 bank clock gates by load enable in every unit and gated taps in the designed tree; SRAM read registers loaded only after a read, BIST pins driven only with a request; the ECO stage extracts each corner and repairs hold to 0.1 ns; the FFT's write-data stages as separate registers; checks of listening power, SRAM clock states, gate enables after reset and flow against sign-off hold |
| Known limitations | mutant check 25 of 30 (bar 26); IQ seed on an echo with no carrier offset 35.4 dB; full-band data at 618 kHz offset 28.0 dB; no metal fill; setup margin at the slow corner 137 ps below release 1.1's |

## Release 1.1

| Item | Value |
|---|---|
| Version, commit | 1.1, `b6337a9` (later commits change only documents, run records and the folder of the trial synthesis table's script, none of which enters the layout) |
| Verdict | SIGNOFF PASS from a clean clone (`make signoff`, 30 checks, record equal) and in the release run (`signoff run signoff/rxfe.toml --release`), run release-1.1 |
| Project checks | scan shift, four-state reset, requirement 7 on the routed netlist, clock tree, TopMetal2, per-tone EVM and the start utilization against 53.00% all pass; `make check-views` passes 58 of 58 items |
| Start utilization | 50.34% in the frozen outline, 52.07% routed (fill left out) |
| Timing | setup +1.010 ns (slow), hold +0.005 ns (fast), shift setup +17.980 ns |
| Requirement 7 on the routed netlist | 50.90 dB, lowest of 8 full-band packets after 4,000 samples |
| Changes from 1.0 | tie cells shared and synthesis for area; the estimator, equalizer and data path with 1,484 fewer registers; the zero-estimate reciprocal fixed; the timing views' `sts_ready` hold arc mended; utilization and floorplan checks compare with the target; density measured |
| Known limitations | IQ seed on an echo with no carrier offset 35.4 dB; full-band data at 618 kHz offset 28.0 dB; no metal fill (density under the kit's minimum without the chip's fill); hold margin at the fast corner 5 ps beyond the 50 ps uncertainty |

The block is released with these open items, and the two items of `signoff/pending` stand beside
the verdict.

## Release 1.0

| Item | Value |
|---|---|
| Version, commit | 1.0, `9f042ee` (later commits change only CI plumbing and documents) |
| Verdict | SIGNOFF PASS from a clean clone (`make signoff`, 30 checks, record equal) and in the release run (`signoff run signoff/rxfe.toml --release`), run release-1.0 |
| Project checks | scan shift, four-state reset, requirement 7 on the routed netlist, clock tree, TopMetal2 and per-tone EVM pass; the utilization check printed a pass at 60.21% because it then compared with no target, which was a fault of the check (it now compares with 53.00%); `make check-views` passes 52 of 58 items |
| Requirement 7 on the routed netlist | 50.90 dB, lowest of 8 full-band packets after 4,000 samples |
| Known limitations | start utilization 60.21% against 53%; IQ seed on an echo with no carrier offset 35.4 dB; full-band data at 618 kHz offset 28.0 dB; Liberty views ask 38.4 ps too much hold on `sts_ready`; metal density not checked |

The block is released with these open items and is not signed off at every target of the
specification. The `sts_ready` hold arc of the Liberty views was mended after the release: the
views that `make views` writes now pass all 58 items of `make check-views` (run views-03).

## What is open

Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

- **Reports lost behind a polling controller (`report-burst-polling`).** End markers leave the
  tone port at most one every 4 cycles, the time of a report on a free status stream, but command
  responses take turns with reports. With a one-register READ of STATUS always waiting, a burst
  of thirteen markers (a legacy packet of 1,120 samples and twelve one-sample packets a slot
  apart) loses its eighth report, counted in `STATUS.lost_reports`, and with header-only
  responses its eleventh. Two remedies were built and withdrawn after review: holding markers
  for report room let abort markers pile up past the FFT engine's queue, and holding responses
  while two reports were queued let a run of short packets on a throttled stream hold off
  RESTART (design review rows M2, M3 and M8). No run sends commands during such a burst.
- **Mutant draw on the base, a tool item (`rxfe:mutants:all`).** The draw reaches its bar only where
  its proof of mutant 29, an equivalent one, finishes within the check's CPU limit, so that 33 is
  drawn in its place and caught. On release 1.5's RTL that proof finishes in the ECO's configuration
  (26 of 30) and in one of two base draws run by itself (`make ci`), and stops on the base in the
  other and in every whole sign-off run, beside the ECO's run and alone on eight cores alike (25 of
  30; runs marker-room-01 and release-1.5). `make check-forward-item` stands in: with the open
  formal tools it proves by k-induction that the equalizer's `item` holds 128 through FORWARD, so
  the bit that the mutant sticks at 0 is 0 wherever it acts, and its self-test fails the proof on a
  FIT count of 136. `make ci` runs the draw alone on pinned cores (run mutants-07). The survivors 3,
  12 and 22 have no input that reaches them, and 18 is equivalent with a proof that stops at its
  limit. A draw that does prove 29 leaves the pending row with nothing under it, which the sign-off
  command fails, so the row must go whenever the base's draw reaches 26.
- **IQ seed on an echo with no carrier offset.** Without an offset no training field separates
  the image, and the estimator falls back to the seed from the powers, which a half-amplitude
  echo 7 samples late biases. The adaptive step reaches 35.4 dB after 4,000 samples (27.0 dB
  before, run iq-lms-03). Requirement 7's case has a 100 kHz offset and passes.
- **Full-band data at a 618 kHz offset**, 7 kHz from the end of the estimator's range, gives
  28.0 dB in the model (run iq-lms-03).
- **Density.** The block carries no fill, and without it Activ, Metal1 to Metal5 and TopMetal2 are
  under the kit's global minimum, and Metal2 to Metal5 under its window minimum (runs density-01
  and density-02, on release 1.1's layout). The chip's fill must go inside the block's outline, as
  the integration notes say under Density and fill. The effect of fill on the block's timing was
  not measured.
- **Power figures.** Both rest on one workload and one listening window at the typical corner,
  and the engine leaves glitch power out. Sign-off prices the single-port SRAMs about 12% below
  the states that they see (run sram-01), which `make sram-power` covers.
- **Weaknesses of the tests.** Where a bank that used to load unused data now holds its value,
  bit-exactness rests on the analysis of its readers, the RTL assertions that the unit benches
  check, and the bench, not on a proof against release 1.1. The reset term in the enables of gated
  banks with an asynchronous reset cannot be seen at the ports from the bench's zero start (row P7),
  and the equalizer's multiplier trail and the derotator's restart term change no output when left
  out. The bench's timing model takes the format decision of an auto-mode packet from the vectors,
  does not cover a full delay line, and stops on a few cases that the rules leave out (a READ_STORE
  decoded while the first estimate writes its reciprocals); some of those stops and the drop case's
  marker-pop check were never seen failing. Two causes of `hold` (12 queue entries, 7 open packets)
  were never reached. The worst latency with the allowance spent rests on sweeps of the rules, and
  was run on the RTL only with the stall on the last symbol. The store words 64 to 79 that hold the
  channel fit's working values during an estimate are counted by the readback check, not compared.
  No run sends commands during a burst of end markers, and the 4-cycle spacing of marker pops shows
  at the ports only through the BIST edges of `test=marker_burst`, since six reports never fill the
  queue. The back-end unit bench meets a refused take with a pop in the same cycle once a run,
  through a timed release. The mutant draw with `--seed 2` cannot be judged, because the check's own
  build misses the reset synchronizer's edge through the mutant's gate in Verilator (run
  mutants-03).
- **Needless waits.** The frozen schedule holds six waits that the data does not need, 6 cycles on
  every window transform and on the latency among them. The budget chapter lists them with their
  cost; they are not changed in this release.
- **Weaknesses of the ECO and its tests.** The cone's state codes (READ_DATA and the response
  owner) are written into `eco/status_clear_cone.sv` by hand, and only the equivalence of the
  ECO's netlist with the patched RTL shows that they match. In the new runs, a loss dropped at the
  forming edge is caught only by the three sweeps, and a clear on any data word only by the burst,
  BAD_ADDRESS and far reads; the read right after `rst_n` passes on the unpatched handler too, and
  those checks fail there through the reads that follow (run status-clear-01). Four shift paths
  of the ECO pass a relief buffer, which `make check-scan` covers with one pattern through each
  chain. The spares' reach is derived in the physical chapter and was measured for this one
  change only (setup +2.07 ns at its ends). The 62 spare flops are clocked in every cycle, which
  costs about 0.57 mW in both power figures.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Sign-off of the sources (lock, design, bench, coverage, mutants), the patched bench of the ECO on the patched RTL, the unit testbenches, synthesis, floorplan and placement with their checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan check, the view timing case and the self-tests of the project's own checks. CI runs it through `.ci/run`. |
| `make unit` | The unit testbenches of the front end, the back end and the control units, each with the injected faults that it must catch (`unit-front`, `unit-back`, `unit-ctl`) |
| `make gds` | Every stage of the base to the routed layout with its spare cells, the timing ECO stage and the GDS in `build/flow/results/` |
| `make eco-src`, `make eco-synth` | The patch `eco/status_clear.patch` applied to a copy of the sources in `build/eco/src` (with `build/eco/design.json`), and the patched RTL synthesized as the ECO's equivalence reference |
| `make eco-gds` | The metal-only ECO on the base's final database, from the change's cone on the spare cells to its GDS in `build/eco/results/` (run change-01) |
| `make check-spares`, `make control-cells` | The spare cells of the routed base against the placement's report (kept, inputs tied, outputs open, flops in a chain), and the count of control gates from which the spares' mix is derived |
| `make views` | Hand-off views of the ECO's layout in `build/views/`: GDS, LEF, Liberty at three corners in both modes, netlists with and without supply pins, SPEF of each corner and the SDC of each mode |
| `make check-views` | Reads every view back as the chip team uses it (run views-01) |
| `make check-view-case` | Writes the timing view of a small case of enable registers with the settings of the views, and compares the hold time of their mux select with flat timing (run views-03) |
| `make density` | Layer density of `build/flow/results/final.gds` against the kit's density rules, table in `build/density/` (run density-01) |
| `make picture`, `make picture-routed` | The layout pictures in `doc/`, standard cells coloured by unit |
| `make signoff` | The base and its ECO to GDS, the sign-off command whole on each (`signoff/rxfe.toml` and `signoff/rxfe_eco.toml`, side by side where the cores allow, one after the other with `SPARE_CORES=0`), then the project's own checks on each; it passes only on SIGNOFF PASS from both |
| `make listen-power` | Listening power of the routed layout: the routed netlist after one packet, then 12,000 cycles of noise samples with no packet open, through the power engine with sign-off's typical parasitics, against half of release 1.1's figure (run listen-01) |
| `make hold-compare` | Hold slack of the final layout at each corner, as the ECO stage reads it, beside a sign-off run's slack on the ten worst endpoints (run hold-01) |
| `make sram-power` | Counts the SRAMs' clock-pin states in the workload on the RTL, prices them by the kit's typical Liberty and holds the workload to its aim with each SRAM at the larger of the counted and sign-off's figure (`SRAM_POWER_SIGNOFF` names the sign-off run; run sram-01) |
| `python3 -m model.cases` | Regenerates the bench's vectors in `tests/cases/` |
| `python3 -m model.image` | Requirement 7's figures in the model: full band, one-sided, noise, offsets and echo |

The machine's sign-off command `signoff` is a tool that the project needs, besides the tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run. `build/`
is a link to a folder outside the checkout, so that CI and release runs start empty.
