# rxfe

`rxfe` is the receive front end of a single-stream 20 MHz 802.11a/g/n baseband: IQ-imbalance and
carrier-offset correction, a 64-point FFT and a per-tone equalizer that sends up to 56 tones per
480-cycle symbol. It takes one 16-bit I/Q sample every six cycles of a 120 MHz clock and is
hardened flat on IHP SG13G2 with five SRAMs. The specification starts at
[doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst) gives
everything that can be seen at the ports, the cycle of every tone included (section Tone timing),
and [doc/integration.rst](doc/integration.rst) is written for the chip's integrator. Every release
is described in [doc/release_notes.rst](doc/release_notes.rst).

![Routed layout of the ECO of release 1.9, standard cells coloured by unit](doc/rxfe_routed.png)

The routed layout of the metal-only ECO of release 1.9, drawn from its final DEF of run
port-faults-01 (run release-1.9 rebuilt the same DEF byte for byte). Every standard cell is
coloured by its unit, the spare cells are light green and the 23 spares that the ECO uses are
blue. Samples enter on the left and pass the delay line, the estimator, the filter and the
derotator. The FFT sits in the channel between its two banks, and the equalizer and the reorder
unit send the tones out on the right. `make picture-routed` draws this picture, and `make
picture` draws the placed base of the same run (`doc/rxfe_placed.png`). The physical design
chapter says how cells are given a unit.

## Which release to take

Take release 1.9 (commit `656ff16`, run release-1.9), and its views, which are made from the ECO.
Against release 1.8 it changes three things at the ports. In auto format a packet is HT-mixed
only when the format test's imaginary sum exceeds twice the real sum, so legacy packets of every
rate come out legacy. A `bist_start` edge is refused until every abort marker due has been popped
at the tone port. A `bist_start` level held at 1 through `rst_n` is no edge. Both layouts were
built again from the mended RTL, so take every view again (integration notes). The ECO passes
the release bars. The base's verdict is OPEN in `make signoff` and FAIL in its release run, on a
tool item alone: the proof of an equivalent mutant stops at the sign-off command's CPU limit. In
`make signoff` the ECO's draw stopped there too, so `make signoff` ends in FAIL. Release 1.1
(`b6337a9`) remains the last release that `make signoff` passed.

## Targets and results

Release 1.9, commit `656ff16`. The figures are those of run release-1.9, the clean rebuild, unless
a row names another run. Targets come from the specification, or are the aims of the release
named. The physical design and verification chapters give the details, and [runs/](runs/) holds
the records.

| Target | Base with spares | ECO |
|---|---|---|
| 120 MHz, setup at the slow corner, 5% OCV, 250 ps uncertainty | WNS +0.535 ns, TNS 0 | the same |
| Hold at every corner, 50 ps uncertainty | +0.368 / +0.228 / +0.119 ns (slow, typical, fast) | the same |
| Scan shift at 25 MHz | setup +17.516 ns, hold +0.119 ns | the same |
| Port budgets, coefficient loop in one cycle | met, no multicycle path | the same |
| Slew, capacitance, fanout (8, clocks included) | no violation | no violation |
| Static IR drop within 3% per rail | 0.083% | 0.083% |
| Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | passes | passes, TopMetal1 frozen |
| DRC and LVS, no waiver | 0 markers, LVS clean | 0 markers, LVS clean |
| Antenna rules layer by layer (release 1.6) | 0 items (run antenna-03) | 0 items |
| Outline 1.4:1, frozen with the RTL | 1762.08 x 1258.74 um | the same |
| 53% starting utilization | 50.82% with the spares | the same cells |
| 56 tones per 480-cycle symbol | 409.42 cycles, 56 tones | the same |
| Image 40 dB below the signal after 4,000 samples | 52.04 dB, routed netlist | 52.04 dB |
| Bit-exact against the reference model | 12 runs, RTL and both netlists | 12 runs of the patched bench |
| Tone timing to the cycle (release 1.4) | every tone, status word and `bist_done` | the same |
| Legacy and HT-mixed packets told apart in auto format (release 1.9) | `test=ht`: 16 packets of every modulation, with requirement 7's imbalance, each reported as sent; 336 packets in the model (run format-01) | the same |
| BIST refused until every marker due is popped, no edge from a level held through `rst_n` (release 1.9) | `test=bist`: 549 edges refused and 6 accepted at the abort marker's pop; `test=reset` | the same |
| Every push within the FFT engine's queue (release 1.7) | proved by k-induction (`make check-queue-room`), its assumptions on the equalizer too (`make check-spaced-writes`, release 1.8) | the same RTL there |
| Every packet report on a free status stream (release 1.5) | `test=marker_burst` passes, with run queue-overflow-01's case | inside `test=lost_reports` |
| Every packet report with STATUS read at the rule's limit (release 1.6, 44 cycles in 1.7) | `test=report_polling`: none lost at 44 cycles through the longest run of 42 reports, the 42nd lost at 43 | inside `test=lost_reports` |
| Every packet accounted for (release 1.7) | `test=stalls`: 120 aborted packets lost at the count limit, each counted in `PACKETS` and `lost_reports` | the same |
| Workload power at most 36.0 mW at the typical corner (aim of release 1.2) | 31.441 mW | 31.441 mW; 26.1 mW slow, 39.0 mW fast (estimate, run clock-power-02) |
| Listening power at most 8.455 mW (aim of release 1.2) | 4.273 mW | 4.273 mW; 3.6 mW slow, 5.2 mW fast (estimate) |
| Size about 31,000 cells (an estimate) | 53,727 placed, 45,597 synthesized | 45,623 synthesized |
| Equivalence | `rtl` pairs every register | `equiv` and `rtl` with the patched RTL |
| Mutant draw, bar 26 of 30 | 25 of 30 (open, tool item: mutant 29 unproved), 15 of 20; mutant 29 proved equivalent by `make check-forward-item` | 26 of 30 in the release run, 25 of 30 (open, tool item) in `make signoff`; 15 of 20 |
| Spares (release 1.3's plan) | 1,343 gates, 61 scan flops, 3 clock gates in 45 clusters | 23 in use |
| Metal-only ECO | | no cell added, removed, resized or moved, 74 nets rewired (bound 100) |

## What is closed and what is open

Release 1.9 closed the three faults at the ports above, each with a test of the bench that fails
on release 1.8. Every target above is met but the base's mutant draw, and the block is larger
than the specification's estimate of its size. The items below are open.
[signoff/pending](signoff/pending) gives the first four with their figures and causes, and the
chapters give the rest.

- The base's mutant draw (`rxfe:mutants:all`), a tool item. The proof of the equivalent mutant 29
  stops at the check's CPU limit in most draws of the base, and finished in two of the five draws
  of `make ci` after the release. `make check-forward-item` stands in for it, and `make check-fill-set` for mutant 17, whose
  proof finished in release 1.9's draws.
- The ECO's mutant draw (`rxfe_eco:mutants:all`), a tool item, for mutant 29 alone, which some
  draws prove and others do not. Both rows stay so that a draw that stops at the limit does not
  fail CI by chance.
- The IQ seed on an echo with no carrier offset, 35.3 dB (`iq-seed-multipath`).
- Full-band data at a 618 kHz offset, 27.9 dB in the model (`lms-offset-edge`).
- The block ships without metal fill. Fill at the kit's limits passes the kit's density rules,
  DRC and LVS on the block, and taken as grounded metal it leaves 0.332 ns of setup at the slow
  corner (run fill-02). The platform's fill rules leave the block under the density limits (run
  fill-01). The block's own fill, without TopMetal1 and TopMetal2, is for a later release
  (integration notes, section Density and fill).
- A noiseless legacy 64-QAM symbol crosses the format test's threshold by its data alone with a
  chance of 5.6e-9, and the packet is then taken as HT-mixed (numerics chapter, section
  Equalizing and format detection).
- Power from one workload and one listening window, priced at every corner with the fast one on
  SRAM views for -55 C.
- A RESTART ends the packets in the block without a count, so `PACKETS` is counted afresh from
  the RESTART's ACK (design review, row N5).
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
| `make check-queue-room` | The proof that no push finds the FFT engine's queue full |
| `make check-spaced-writes`, `make check-fill-set`, `make check-delay-busy` | The proofs of the equalizer's rules that the queue proof assumes, and of the equivalence of mutants 17 and 101 |
| `make fill FILL_STYLE=dense` | Metal fill at the kit's limits on a copy of the ECO's layout, with `fill-drc`, `fill-lvs` and `fill-timing` (run fill-02) |

The verification chapter (section Test targets) and the physical design chapter (section Make
targets) list the other targets.

## Tools

The machine's sign-off command `signoff` is a tool that the project needs, besides the tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run.
