# rxfe

`rxfe` is the receive front end of a single-stream 20 MHz 802.11a/g/n baseband: IQ-imbalance and
carrier-offset correction, a 64-point FFT and a per-tone equalizer that sends up to 56 tones per
480-cycle symbol. It takes one 16-bit I/Q sample every six cycles of a 120 MHz clock and is
hardened flat on IHP SG13G2 with five SRAMs. The specification starts at
[doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst) gives
everything that can be seen at the ports, the cycle of every tone included (section Tone timing),
and [doc/integration.rst](doc/integration.rst) is written for the chip's integrator. Every release
is described in [doc/release_notes.rst](doc/release_notes.rst).

![Routed layout of the ECO of releases 1.5 and 1.6, standard cells coloured by unit](doc/rxfe_routed.png)

The routed layout of the metal-only ECO of releases 1.5 and 1.6, drawn from its final DEF of run
marker-room-01 (runs release-1.5 and release-1.6 rebuilt the same DEF byte for byte). Every
standard cell is coloured by its unit, the spare cells are light green and the 23 spares that the
ECO uses are blue. Samples enter on the
left and pass the delay line, the estimator, the filter and the derotator. The FFT sits in the
channel between its two banks, and the equalizer and the reorder unit send the tones out on the
right. `make picture-routed` draws this picture, and `make picture` draws the placed base of the
same run (`doc/rxfe_placed.png`). The physical design chapter says how cells are given a unit.

## Which release to take

Take release 1.6 (commit `1726a45`, run release-1.6). It keeps the RTL and both layouts of
release 1.5, which removed the end-marker defect of release 1.4, and adds the controller's rule
for reading status during packet traffic: responses of one or two words only, and 68 cycles from
a response's last word to the next command header (integration notes, section Controller
obligations). Under the rule no packet report is lost. Its ECO, whose views are handed over,
gives SIGNOFF PASS in a clean `make signoff` and at the release bars, and every project check
passes on both layouts. Its base is OPEN on a tool item alone, the mutant draw's proof of an
equivalent mutant (25 of 30 against the bar of 26), and FAIL at the release bars, so
`make signoff` ends in FAIL and release 1.6 is not signed off as a whole. Release 1.1 (`b6337a9`)
remains the last release that `make signoff` passed, and it carries the end-marker defect. Every
release carries the open defect engine-queue-overflow below. The hand-off views are those of
release 1.6's ECO, which the integration notes describe.

## Targets and results

Release 1.6, commit `1726a45`. The figures are those of run marker-room-01, which the clean
rebuilds of runs release-1.5 and release-1.6 reproduced figure for figure with the same final
DEFs, unless a row names another run. Targets
come from the specification, or are the aims of the release named. The physical design and
verification chapters give the details, and [runs/](runs/) holds the records.

| Target | Base with spares | ECO |
|---|---|---|
| 120 MHz, setup at the slow corner, 5% OCV, 250 ps uncertainty | WNS +0.964 ns, TNS 0 | the same |
| Hold at every corner, 50 ps uncertainty | +0.329 / +0.190 / +0.110 ns (slow, typical, fast) | the same |
| Scan shift at 25 MHz | setup +17.879 ns, hold +0.110 ns | the same |
| Port budgets, coefficient loop in one cycle | met, no multicycle path | the same |
| Slew, capacitance, fanout (8, clocks included) | no violation | no violation |
| Static IR drop within 3% per rail | 0.080% | 0.080% |
| Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | passes | passes, TopMetal1 frozen |
| DRC and LVS, no waiver | 0 markers, LVS clean | 0 markers, LVS clean |
| Antenna rules layer by layer (release 1.6) | 0 items (run antenna-02) | 0 items |
| Outline 1.4:1, frozen with the RTL | 1762.08 x 1258.74 um | the same |
| 53% starting utilization | 51.10% with the spares | the same cells |
| 56 tones per 480-cycle symbol | 409.42 cycles, 56 tones | the same |
| Image 40 dB below the signal after 4,000 samples | 50.90 dB, routed netlist | 50.90 dB |
| Bit-exact against the reference model | 12 runs, RTL and both netlists | 12 runs of the patched bench |
| Tone timing to the cycle (release 1.4) | every tone, status word and `bist_done` | the same |
| Latency, last sample to last tone (release 1.4) | 1461 to 1466 cycles legacy and 1477 to 1482 HT-mixed unstalled, 3381 to 3402 with the stall allowance spent (run tone-timing-01) | the same |
| Per-tone EVM, -30 dB flat, -25 dB two-path | -44.6 / -45.2 dB flat, -27.4 / -29.8 dB two-path (legacy / HT-mixed) | RTL unchanged there |
| Full scan, 8 chains | shift passes | shift passes |
| Clock gating of estimator, FFT and equalizer state | 3 unit and 66 bank gates, enables known after reset | the same |
| Every packet report on a free status stream (release 1.5) | `test=marker_burst` passes | inside `test=lost_reports` |
| Every packet report with STATUS read at the rule's limit (release 1.6) | `test=report_polling`: none lost at 68 cycles through a backlog of 20, the 59th lost at 67 | inside `test=lost_reports` |
| Workload power at most 36.0 mW at the typical corner (aim of release 1.2) | 31.651 mW | 31.652 mW; 26.2 mW slow, 39.3 mW fast (estimate, run power-03) |
| Listening power at most 8.455 mW (aim of release 1.2) | 4.474 mW | 4.475 mW |
| Size about 31,000 cells (an estimate) | 54,336 placed, 45,641 synthesized | 45,876 synthesized |
| Equivalence | `rtl` pairs every register | `equiv` and `rtl` with the patched RTL |
| Mutant draw, bar 26 of 30 | 25 of 30 (open, tool item), 16 of 20 (run release-1.6) | 26 of 30, 16 of 20 |
| Spares (release 1.3's plan) | 1,674 gates, 81 scan flops, 3 clock gates | 23 in use |
| Metal-only ECO | | no cell added, removed, resized or moved, 75 nets rerouted (bound 100) |

## What is closed and what is open

Release 1.6 closes the loss of reports behind a controller that reads status during packet
traffic, at the interface: `test=report_polling` reads STATUS at the rule's limit through the
largest backlog of end markers and loses no report, and one cycle past it loses the report that
the interface chapter gives, on the RTL and every netlist of both configurations. Every target
above is met but the base's mutant draw, and the block is larger than the specification's
estimate of its size. The items below are open. [signoff/pending](signoff/pending) gives the
first four with their figures and causes, and the chapters give the rest.

- The FFT engine's queue of 16 overflows when twelve or more one-sample packets follow a packet
  whose symbols still wait at the equalizer (`engine-queue-overflow`). The state is then
  undefined until RESTART or `rst_n`. `make probe-queue-overflow` shows it and fails while it
  stands (run queue-overflow-01). A fix needs a change of the RTL.
- The base's mutant draw (`rxfe:mutants:all`), a tool item. The proof of the equivalent mutant 29
  stops at the check's CPU limit, and `make check-forward-item` stands in for it. The row must go
  whenever the base's draw reaches 26, so `make ci` draws only the ECO's configuration.
- The IQ seed on an echo with no carrier offset, 35.4 dB (`iq-seed-multipath`).
- Full-band data at a 618 kHz offset, 28.0 dB in the model (`lms-offset-edge`).
- No metal fill, and the effect of fill on timing is not measured (integration notes, section
  Density and fill).
- Power from one workload and one listening window; the workload is priced at every corner, the
  fast one on SRAM views for -55 C, and listening at the typical corner only (run power-03).
- The two benches' simulator time together: 37.3 s in `make signoff` and 40.4 s across the
  release runs of release 1.6, against 40 s (verification chapter, section Runs).
- Six needless waits in the frozen schedule (back-end budget chapter, section Needless waits).
- The weaknesses of the tests and of the ECO (verification chapter, section Known weaknesses).

## Building and testing

`build/` is a link to a folder outside the checkout, so that CI and release runs start empty.

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs through `.ci/run` |
| `make unit` | The unit testbenches, each with the faults that it must catch |
| `make gds` | The base to its routed layout and GDS in `build/flow/results/` |
| `make eco-gds` | The metal-only ECO on the base's final database, GDS in `build/eco/results/` |
| `make views`, `make check-views` | The hand-off views of the ECO in `build/views/`, read back as the chip team uses them |
| `make signoff` | Both configurations to GDS, the sign-off command whole on each and the project's checks, passing only on SIGNOFF PASS from both |

The verification chapter (section Test targets) and the physical design chapter (section Make
targets) list the other targets.

## Tools

The machine's sign-off command `signoff` is a tool that the project needs, besides the tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run.
