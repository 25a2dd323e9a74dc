# rxfe

`rxfe` is the receive front end of a single-stream 20 MHz 802.11a/g/n baseband: IQ-imbalance and
carrier-offset correction, a 64-point FFT and a per-tone equalizer that sends up to 56 tones per
480-cycle symbol. It takes one 16-bit I/Q sample every six cycles of a 120 MHz clock and is
hardened flat on IHP SG13G2 with five SRAMs. The specification starts at
[doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst) gives
everything that can be seen at the ports, and [doc/integration.rst](doc/integration.rst) is
written for the chip's integrator.

![Routed layout, standard cells coloured by unit](doc/rxfe_routed.png)

The routed layout of run power-02 (release 1.2), with every standard cell coloured by its unit.
Samples enter on the left and pass the delay line, the estimator, the filter and the derotator.
The FFT sits in the channel between its two banks, and the equalizer and the reorder unit send the
tones out on the right. The legend names the units by function: the estimator is `u_preamble`, the
filter `u_iq_filter`, and the others are `u_delay`, `u_derotator`, `u_fft`, `u_equalizer`,
`u_reorder` and `u_cmd`. A register carries its unit in its name. Every other cell takes the unit
that most of its neighbours on its nets already have, spreading outwards from the registers, while
the clock tree and the repair and port buffers keep colours of their own. The picture is a
generated file: `make picture-routed` draws it from the final DEF with `scripts/unit_picture.py`,
and `make picture` draws the placed layout (`doc/rxfe_placed.png`) in the same way.

**Status.** Release 1.2 (commit `bbf46d8`, run release-1.2) meets both power aims of this
release: 30.895 mW in the sustained workload (aim at most 36.0 mW, release 1.1 45.044 mW) and
3.722 mW while listening (aim at most 8.455 mW, half of release 1.1's 16.909 mW). Every check of
the sign-off command passes except the mutant check, which catches 25 of the 30 mutants drawn
over all modules against a bar of 26, so `make signoff` gives SIGNOFF OPEN with that item listed
in [signoff/pending](signoff/pending), and the release run, which admits no open item, gives
SIGNOFF FAIL. Release 1.2 is therefore not signed off. Every project check of `make signoff`
passes. The survivors and why no run shows them are under What is open, and the two items on
the image-rejection seed stay open as before. RTL freeze was declared at commit `95b3a6c` with the
outline below, and the outline stayed as frozen. Releases 1.1 (commit `b6337a9`) and 1.0 (commit
`9f042ee`) stay buildable; all three are described below. Since release 1.2, main has changed
only tests, records and documents (the back-end bench's readback checks, `make unit` in CI and in
`make signoff`, runs mutants-05 and antenna-01), so the figures below still hold for its RTL,
constraints and flow. A clean `make signoff` of commit `2347a1f` rebuilt the release's layout
byte for byte, with the same verdict and every project check passing (run signoff-clean-02).

## Targets and results

Figures are from the whole sign-off run power-02 (`make signoff` on the RTL, constraints and flow
of commit `d4333a3`), which the clean rebuild of release 1.2 (commit `bbf46d8`) reproduced figure
for figure, unless another run is named. [runs/](runs/) holds the records.

| Target (specification, or this release's aim) | Measured |
|---|---|
| 120 MHz, setup at the slow corner with 5% OCV and 250 ps uncertainty | WNS +0.873 ns, TNS 0 (func, slow) |
| Hold at every corner, 50 ps uncertainty | +0.383 ns slow, +0.239 ns typical, +0.128 ns fast |
| Scan shift at 25 MHz | setup +17.196 ns, hold +0.128 ns at worst |
| Port budgets: samples 3.75 ns, tones 3.3 ns, command and status 5.4 ns, test ports half the period | every port group met, port skew 0.098 ns (limit 0.5 ns) |
| Coefficient loop in one cycle, no multicycle path | met at the slow corner; the SDC's 3 exceptions are the case analysis on `scan_en` and two on the asynchronous `rst_n` |
| Slew, capacitance and fanout (8, clocks included) | no violation; clock slew 93.0 ps at registers (typical, limit 150 ps) |
| Static IR drop within 3% per rail | 0.080% (0.96 mV) at the worst rail |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes; TopMetal2 holds no shape |
| DRC and LVS, no waiver | 0 markers (main and extra rules); LVS clean |
| Outline 1.4:1, unchanged since RTL freeze | die 1762.08 x 1258.74 um (2,218,000 um2), core 1742.88 x 1243.62 um, as frozen |
| 53% starting utilization | 50.07% at the start of placement, 52.24% routed with fill left out |
| 56 tones per 480-cycle symbol | symbol_cycles 409.42, symbol_tones 56 (bench, test=workload) |
| Image 40 dB below the signal after 4,000 samples (1.5 dB, 6 degrees, 100 kHz) | 50.9 dB on RTL (bench, lowest of 8 full-band packets from the coefficients), 50.90 dB on the routed netlist (`make check-irr-netlist`) |
| Bit-exact against the reference model | every tone, report, register, coefficient and store word of 10 bench runs, on RTL and on both netlists from four start states |
| Per-tone EVM, -30 dB flat and -25 dB two-path (specification's numerics) | worst -44.6 / -45.2 dB flat, -27.4 / -29.8 dB two-path, legacy / HT-mixed (`make check-tones-all`) |
| Full scan, 8 chains | 8 chains of 633 or 634 flops (5,070 in all), shift simulation passes on the routed netlist |
| Clock gating on estimator, FFT and equalizer state | the three unit gates, and 66 bank gates by load enable inside the units, each a tap of the designed tree; every gate enable known after reset (`make check-xstate`) |
| Workload power at most 36.0 mW (typical corner, this release's aim) | 30.895 mW in sign-off's power check, whose goal passes; 31.193 mW with each SRAM at the larger of its counted clock states and sign-off's figure (`make sram-power`) |
| Listening power at most 8.455 mW (half of release 1.1's, this release's aim) | 3.722 mW (`make listen-power`) |
| Size about 31,000 cells (an estimate) | 52,136 placed standard cells, 45,980 synthesized (below) |
| Equivalence and proof | the rtl check pairs every register by name with no `[[retimed]]` entry; 311 of 16,323 compare points (multiplier products) rest on 20,000 random cycles |
| Mutants and coverage | 25 of 30 and at least 14 of 20 caught (bar 26 of 30: not met); 98.5% lines, 96.5% branches |

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS |
|---|---|---|---|---|
| func | slow (1.08 V, 125 C) | +0.873 ns | 0 | +0.383 ns |
| func | typical | +1.750 ns | 0 | +0.239 ns |
| func | fast (1.32 V, -40 C) | +2.068 ns | 0 | +0.128 ns |
| shift | slow | +17.196 ns | 0 | +0.383 ns |
| shift | typical | +18.238 ns | 0 | +0.239 ns |
| shift | fast | +18.826 ns | 0 | +0.128 ns |

The setup margin at the slow corner fell by 137 ps against release 1.1. Its worst path is the
release of the reset into the estimator's registers, and the registers are clocked about 0.15 ns
later, because each bank gate adds a cell to its taps and the balancing slows the other taps to
match. The hold margin at the fast corner grew from 5 to 128 ps. The flow's ECO stage read the
equalizer's write data into the channel store at +0.069 ns on one nominal extraction, where
sign-off found +0.005 ns, and it repaired only negative slack. It now extracts each corner as
sign-off does and repairs hold to the flow's 0.1 ns margin (runs hold-01 and power-02).

Power
-----

Release 1.1 took 45.0 mW in the workload and 16.9 mW while listening, and 21.5 and 12.1 mW of
that were registers, almost all of it the clock at the pins of registers whose contents did not
change (run power-01). Every unit now gates the clocks of its register banks by their load
enables, through the clock-gate wrapper with its test enable on `scan_en`, after a review of the
plan (rows P1 to P8 of [doc/design_review.rst](doc/design_review.rst)). Between packets the
enables are shut, so listening keeps only the control state, the trunk and the gates.

| Class (mW, typical corner) | Workload, release 1.1 | Workload, now | Listening, release 1.1 | Listening, now |
|---|---|---|---|---|
| Registers | 21.486 | 11.027 | 12.076 | 1.598 |
| SRAMs | 9.800 | 9.375 | 0.684 | 0.305 |
| Combinational logic | 7.189 | 6.377 | 0.081 | 0.093 |
| Clock tree and gates | 6.559 | 4.105 | 4.058 | 1.715 |
| Leakage | 0.010 | 0.010 | 0.010 | 0.010 |
| Total | 45.044 | 30.895 | 16.909 | 3.722 |

The workload figure is sign-off's power check (func mode, typical corner, the bench's workload
run on the routed netlist, extracted parasitics), whose goal of 36.0 mW stands in
`signoff/rxfe.toml`. `make listen-power` simulates the routed netlist after one packet, with a
noise sample every six cycles and no packet open, and computes the power of 12,000 quiet cycles
with the same engine, corner and parasitics (run listen-01). Sign-off's power analysis prices
each SRAM's clock pin by the product of its pins' separate probabilities, which puts the
single-port macros 12% below the states that they see, so `make sram-power` counts those states
in the workload and holds the workload to its aim with each SRAM at the larger figure (run
sram-01). For the same reason the SRAMs' functional `REN` and `WEN` keep their release 1.1 form.
The FFT banks' reads and writes, 44% and 46% of the workload's cycles, are most of what remains.

The block is larger than the specification's estimate of about 31,000 cells. Of the 52,136 placed
standard cells (`make cell-classes`, run power-02), 5,072 are registers (10%), 6,693 inverters and
5,813 AOI22 cells (24% together, most of them from the mapping of wide multiplexers), 4,833
buffers and delay cells (clock tree, hold and repair), 69 clock gates, 1,062 tie cells for the
reset pins of data flops, since every flop of the kit has a reset, and 28,591 other logic cells.
The locked `cells` setting is a ceiling of 62,000, and sign-off's size check passes.

The area came back under the 53% in release 1.1 in two steps. The flow shares each tie cell among
at most eight tied pins and synthesizes for area (run area-01), and the estimator, the equalizer
and the data path lost 1,484 registers after reviews of their plans (runs area-est-01, area-eq-01,
area-dp-01 and area-02; rows E, Q and D of the design review).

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

- **Mutant check, draw over all modules: 25 of 30 against a bar of 26.** The clock gates changed
  the RTL's text, and the draw moved with it (run mutants-04). Each of the five survivors was run
  again in the check's own build, and none changes a line of any of the ten runs or any output
  port in any cycle. Mutants 3, 12 and 22 survived release 1.1 too, because no input reaches
  them. Mutant 18 is equivalent in every cycle (the slope's bit 7 is already 1 where it is
  forced), and its proof did not finish in the check's time limit. Mutant 33 delays an equalizer
  transform by one cycle, which no run reaches and which only a check of the tones' cycles would
  see. The unit benches now catch 3, 12 and 33, but the check counts only benches of the top, and
  the bench and its runs are locked. The draw in control logic passes, 16 of 20. Every whole
  draw of this RTL gives 25 of 30 (run mutants-05): when the proof of mutant 29 finishes, 33 takes
  its place and survives. No test of the specification at the top can catch 33 either, because
  where it acts the unmutated design is already 170 cycles behind its unstalled latency, and the
  specification bounds the latency only by its budget.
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
  check, and the bench, not on a proof against release 1.1. The reset term in the enables of
  gated banks with an asynchronous reset cannot be seen at the ports from the bench's zero
  start (row P7), and the equalizer's multiplier trail and the derotator's restart term change
  no output when left out. The channel store is read back in every phase of the equalizer and
  after restarts inside the reciprocals only in the back-end unit bench (row Q4). The top-level
  bench reads it between packets, so no test sends READ_STORE through the command handler while
  the equalizer writes the store. The bench compares tones by order and value, so a change of
  latency alone, such as the derotator's extra cycle (row D2) or mutant 33, shows only in
  `symbol_cycles`. The mutant draw with `--seed 2` cannot be judged, because the check's own
  build misses the reset synchronizer's edge through the mutant's gate in Verilator (run
  mutants-03).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Sign-off of the sources (lock, design, bench, coverage, mutants), the unit testbenches, synthesis, floorplan and placement with their checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan check, the view timing case and the self-tests of the project's own checks. CI runs it through `.ci/run`. |
| `make unit` | The unit testbenches of the front end, the back end and the control units, each with the injected faults that it must catch (`unit-front`, `unit-back`, `unit-ctl`) |
| `make gds` | Every stage to the routed layout, the ECO stage and the GDS in `build/flow/results/` |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at three corners in both modes, netlists with and without supply pins, SPEF of each corner and the SDC of each mode |
| `make check-views` | Reads every view back as the chip team uses it (run views-01) |
| `make check-view-case` | Writes the timing view of a small case of enable registers with the settings of the views, and compares the hold time of their mux select with flat timing (run views-03) |
| `make density` | Layer density of `build/flow/results/final.gds` against the kit's density rules, table in `build/density/` (run density-01) |
| `make picture`, `make picture-routed` | The layout pictures in `doc/`, standard cells coloured by unit |
| `make signoff` | Every stage to GDS, the sign-off command whole, then the project's own checks |
| `make listen-power` | Listening power of the routed layout: the routed netlist after one packet, then 12,000 cycles of noise samples with no packet open, through the power engine with sign-off's typical parasitics, against half of release 1.1's figure (run listen-01) |
| `make hold-compare` | Hold slack of the final layout at each corner, as the ECO stage reads it, beside a sign-off run's slack on the ten worst endpoints (run hold-01) |
| `make sram-power` | Counts the SRAMs' clock-pin states in the workload on the RTL, prices them by the kit's typical Liberty and holds the workload to its aim with each SRAM at the larger of the counted and sign-off's figure (`SRAM_POWER_SIGNOFF` names the sign-off run; run sram-01) |
| `python3 -m model.cases` | Regenerates the bench's vectors in `tests/cases/` |
| `python3 -m model.image` | Requirement 7's figures in the model: full band, one-sided, noise, offsets and echo |

The machine's sign-off command `signoff` is a tool that the project needs, besides the tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run. `build/`
is a link to a folder outside the checkout, so that CI and release runs start empty.
