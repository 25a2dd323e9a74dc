# rxfe

`rxfe` is the receive front end of a single-stream 20 MHz 802.11a/g/n baseband: IQ-imbalance and
carrier-offset correction, a 64-point FFT and a per-tone equalizer that sends up to 56 tones per
480-cycle symbol. It takes one 16-bit I/Q sample every six cycles of a 120 MHz clock and is
hardened flat on IHP SG13G2 with five SRAMs. The specification starts at
[doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst) gives
everything that can be seen at the ports, and [doc/integration.rst](doc/integration.rst) is
written for the chip's integrator.

![Routed layout, standard cells coloured by unit](doc/rxfe_routed.png)

The routed layout of run area-02, with every standard cell coloured by its unit. Samples enter on
the left and pass the delay line, the estimator, the filter and the derotator. The FFT sits
in the channel between its two banks, and the equalizer and the reorder unit send the tones out on
the right. The legend names the units by function: the estimator is `u_preamble`, the filter
`u_iq_filter`, and the others are `u_delay`, `u_derotator`, `u_fft`, `u_equalizer`, `u_reorder`
and `u_cmd`. A register carries its unit in its name. Every other cell takes the unit that most
of its neighbours on its nets already have, spreading outwards from the registers, while the
clock tree and the repair and port buffers keep colours of their own. The picture is a generated
file: `make picture-routed` draws it from the final DEF with `scripts/unit_picture.py`, and
`make picture` draws the placed layout (`doc/rxfe_placed.png`) in the same way.

**Status.** `make signoff` gives SIGNOFF PASS and every project check that it runs passes, at
every target of the specification that sign-off and the project's checks measure, including the
53% starting utilization in the frozen outline (run area-02). Two items stand open in
[signoff/pending](signoff/pending), both on the image-rejection seed outside requirement 7's
case, listed under What is open. RTL freeze was declared at commit `95b3a6c` with the outline
below. The RTL changed after it for the channel fit, the IQ seed and LMS step, the registers that
nothing read, and the area recovery, each commit naming its reason, and the outline stayed as
frozen. Release 1.1 (commit `b6337a9`) is the current release, and release 1.0 (commit
`9f042ee`) stays buildable; both are described below.

## Targets and results

Figures are from the whole sign-off run area-02 (`make signoff` on the RTL, constraints and flow
of commit `591669f`), which the clean rebuild of release 1.1 (commit `b6337a9`) reproduced figure
for figure, unless another run is named. [runs/](runs/) holds the records.

| Target (specification) | Measured |
|---|---|
| 120 MHz, setup at the slow corner with 5% OCV and 250 ps uncertainty | WNS +1.010 ns, TNS 0 (func, slow) |
| Hold at every corner, 50 ps uncertainty | +0.167 ns slow, +0.086 ns typical, +0.005 ns fast |
| Scan shift at 25 MHz | setup +17.980 ns, hold +0.005 ns at worst |
| Port budgets: samples 3.75 ns, tones 3.3 ns, command and status 5.4 ns, test ports half the period | every port group met, port skew 0.087 ns (limit 0.5 ns) |
| Coefficient loop in one cycle, no multicycle path | met at the slow corner; the SDC's 3 exceptions are the case analysis on `scan_en` and two on the asynchronous `rst_n` |
| Slew, capacitance and fanout (8, clocks included) | no violation; clock slew 75.3 ps at registers (typical, limit 150 ps) |
| Static IR drop within 3% per rail | 0.086% VDD, 0.092% VSS (1.03 and 1.10 mV) |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes; TopMetal2 holds no shape |
| DRC and LVS, no waiver | 0 markers (main and extra rules); LVS clean |
| Outline 1.4:1, unchanged since RTL freeze | die 1762.08 x 1258.74 um (2,218,000 um2), core 1742.88 x 1243.62 um, as frozen |
| 53% starting utilization | 50.34% at the start of placement, 52.07% routed with fill left out (60.21% in release 1.0; runs area-01 and area-02) |
| 56 tones per 480-cycle symbol | symbol_cycles 409.42, symbol_tones 56 (bench, test=workload) |
| Image 40 dB below the signal after 4,000 samples (1.5 dB, 6 degrees, 100 kHz) | 50.9 dB on RTL (bench, lowest of 8 full-band packets from the coefficients), 50.90 dB on the routed netlist (`make check-irr-netlist`) |
| Bit-exact against the reference model | every tone, report, register, coefficient and store word of 10 bench runs, on RTL and on both netlists from four start states |
| Per-tone EVM, -30 dB flat and -25 dB two-path (specification's numerics) | worst -44.6 / -45.2 dB flat, -27.4 / -29.8 dB two-path, legacy / HT-mixed (`make check-tones-all`) |
| Full scan, 8 chains | 8 chains of 632 or 633 flops, shift simulation passes on the routed netlist |
| Clock gating on estimator, FFT and equalizer state | three gates, each driving its domain from a designed trunk (run clock-tree-01) |
| Size about 31,000 cells (an estimate) | 52,375 placed standard cells, 47,051 synthesized (below) |
| Equivalence and proof | the rtl check pairs every register by name with no `[[retimed]]` entry; 310 of 16,293 compare points (multiplier products) rest on 20,000 random cycles |
| Mutants and coverage | 27 of 30 and 16 of 20 caught; 98.5% lines, 97.7% branches |

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS |
|---|---|---|---|---|
| func | slow (1.08 V, 125 C) | +1.010 ns | 0 | +0.167 ns |
| func | typical | +1.714 ns | 0 | +0.086 ns |
| func | fast (1.32 V, -40 C) | +2.028 ns | 0 | +0.005 ns |
| shift | slow | +17.980 ns | 0 | +0.167 ns |
| shift | typical | +18.687 ns | 0 | +0.086 ns |
| shift | fast | +19.091 ns | 0 | +0.005 ns |

The fast corner's hold margin is small: the equalizer's write data into the channel store has
5 ps beyond the 50 ps hold uncertainty, where the SRAM asks 0.327 ns of hold.

The flow's ECO stage read that path at +0.069 ns on one nominal extraction and repaired only
negative slack. It now extracts each corner as sign-off does and repairs hold to the flow's
0.1 ns margin, which on the same routed layout added 303 hold cells and gave +0.110 ns at the
fast corner in sign-off's slack check (run hold-01). A whole sign-off of that layout has not been
run, so the figures above stay those of run area-02.

Power in the workload run at the typical corner is 45.0 mW, of which the clock takes 6.6 mW and
the SRAMs 9.8 mW. The SRAMs' timing comes from the kit's Liberty at all three corners, so no
figure above rests on a typical-only view.

The block is larger than the specification's estimate of about 31,000 cells. Of the 52,375 placed
standard cells (`make cell-classes`, run area-02), 5,062 are registers (10%), 7,548 inverters and
6,204 AOI22 cells (26% together, most of them from the mapping of wide multiplexers), 3,770
buffers (clock tree, hold and repair), 1,068 tie cells for the reset pins of data flops, since
every flop of the kit has a reset, and 28,716 other logic cells. The locked `cells` setting is a
ceiling of 62,000, and sign-off's size check (44,891 cells without buffers and ties, at most
93,000) passes.

The area came back under the 53% in two steps. The flow now shares each tie cell among at most
eight tied pins and synthesizes for area (60.21% to 58.17%, run area-01). The estimator, the
equalizer and the data path then lost 1,484 registers and the arithmetic that their schedules
used one at a time, each after a review of its plan (runs area-est-01, area-eq-01, area-dp-01 and
area-02; rows E, Q and D of [doc/design_review.rst](doc/design_review.rst)). The same work found
a fault in the RTL of release 1.0: a channel estimate of exactly zero on a used tone gave a
reciprocal of 2 instead of the model's 131,071, a case that the bench's vectors do not reach. It
is fixed, and the equalizer's unit bench now covers it (row Q2).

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

- **IQ seed on an echo with no carrier offset.** Without an offset no training field separates
  the image, and the estimator falls back to the seed from the powers, which a half-amplitude
  echo 7 samples late biases. The adaptive step reaches 35.4 dB after 4,000 samples (27.0 dB
  before, run iq-lms-03). Requirement 7's case has a 100 kHz offset and passes.
- **Full-band data at a 618 kHz offset**, 7 kHz from the end of the estimator's range, gives
  28.0 dB in the model (run iq-lms-03).
- **Density.** The block carries no fill, and without it Activ, Metal1 to Metal5 and TopMetal2 are
  under the kit's global minimum, and Metal2 to Metal5 under its window minimum (runs density-01
  and density-02). The chip's fill must go inside the block's outline, as the integration notes
  say under Density and fill. The effect of fill on the block's timing was not measured.
- **Weaknesses of the tests.** No test reads the channel store back while the equalizer fills or
  inverts the estimate, or after a restart in the middle of the reciprocals (row Q4). The bench
  compares tones by order and value, so a change of latency alone, such as the derotator's extra
  cycle (row D2), shows only in `symbol_cycles`. The mutant draw with `--seed 2` cannot be judged,
  because the check's own build misses the reset synchronizer's edge through the mutant's gate in
  Verilator, while the same netlist passes in the project's simulator (run mutants-03).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Sign-off of the sources (lock, design, bench, coverage, mutants), synthesis, floorplan and placement with their checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan check, the view timing case and the self-tests of the project's own checks. CI runs it through `.ci/run`. |
| `make gds` | Every stage to the routed layout, the ECO stage and the GDS in `build/flow/results/` |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at three corners in both modes, netlists with and without supply pins, SPEF of each corner and the SDC of each mode |
| `make check-views` | Reads every view back as the chip team uses it (run views-01) |
| `make check-view-case` | Writes the timing view of a small case of enable registers with the settings of the views, and compares the hold time of their mux select with flat timing (run views-03) |
| `make density` | Layer density of `build/flow/results/final.gds` against the kit's density rules, table in `build/density/` (run density-01) |
| `make picture`, `make picture-routed` | The layout pictures in `doc/`, standard cells coloured by unit |
| `make signoff` | Every stage to GDS, the sign-off command whole, then the project's own checks |
| `make hold-compare` | Hold slack of the final layout at each corner, as the ECO stage reads it, beside a sign-off run's slack on the ten worst endpoints (run hold-01) |
| `make sram-power` | Counts the edges that each SRAM clock pin sees in each state of `MEN`, `WEN` and `REN` in the workload on the RTL, prices them with the kit's typical Liberty and compares the SRAMs' power with a sign-off run's (`SRAM_POWER_SIGNOFF`, run sram-01) |
| `python3 -m model.cases` | Regenerates the bench's vectors in `tests/cases/` |
| `python3 -m model.image` | Requirement 7's figures in the model: full band, one-sided, noise, offsets and echo |

The machine's sign-off command `signoff` is a tool that the project needs, besides the tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run. `build/`
is a link to a folder outside the checkout, so that CI and release runs start empty.
