# rxfe

`rxfe` is the receive front end of a single-stream 20 MHz 802.11a/g/n baseband: IQ-imbalance and
carrier-offset correction, a 64-point FFT and a per-tone equalizer that sends up to 56 tones per
480-cycle symbol. It takes one 16-bit I/Q sample every six cycles of a 120 MHz clock and is
hardened flat on IHP SG13G2 with five SRAMs. The specification is in [doc/](doc/specification.rst),
starting with the interface chapter.

![Placed layout](doc/rxfe_placed.png)

**Status: not signed off.** The block is placed on its designed floorplan. Clock tree, routing,
GDS and the whole sign-off run are in progress and are not yet recorded here.

## Targets and results

Figures are from commit `HEAD` of this README's own commit unless a run is named. Timing is at
placement with ideal clocks (run place-02 in [runs/](runs/)), so it is not a sign-off figure.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 120 MHz, setup at slow corner with 5% OCV and 250 ps uncertainty | +0.974 ns WNS, 0 TNS (placed, ideal clocks) | runs/place-02 |
| Hold at slow and fast corners | -0.577 / -0.235 ns before hold repair (placed) | runs/place-02 |
| Samples in, 3.75 ns input delay | +3.711 ns slack (placed) | runs/place-02 |
| Tones out and `tone_ready`, 3.3 ns | +3.231 ns out, +3.535 ns in (placed) | runs/place-02 |
| Command and status, 5.4 ns | +1.257 ns worst (`sts_ready`, placed) | runs/place-02 |
| Outline 1.4:1, 53% starting utilization | die 1762.08 x 1258.74 um, 53.0% at the start of placement | runs/place-02 |
| Static IR drop within 3% per rail | 1.33% VDD, 1.44% VSS (estimate at placement, no clock tree) | runs/place-02 |
| 56 tones per 480-cycle symbol | symbol_cycles 409.89, symbol_tones 56 | bench, test=workload |
| Image 40 dB below the signal after 4,000 samples | 47.7 dB on RTL | bench, test=irr |
| Bit-exact against the reference model | every tone, report and store word of 10 bench runs | bench |
| Coverage 90% of lines and branches | 98.2% lines, 97.6% branches | signoff coverage |
| Mutants 85% (all) and 70% (control) | 26 of 30, 16 of 20 | signoff mutants |
| Size about 31,000 cells (estimate) | 50,696 placed cells at IQ_TAPS = 2 | runs/synth-trial-01 |

## What is open

Every open item stands in [signoff/pending](signoff/pending) with its figure and cause. In short:

- Clock tree, routing, GDS, the whole sign-off run and RTL freeze are not done yet.
- The IQ seed from the L-LTF is biased on an echo channel without carrier offset, and the LMS
  reaches only 35.7 to 39.5 dB with full-band data (the one-sided requirement case gives 47.7 dB).
- Per-tone EVM on a two-path channel misses its -25 dB limit at the outer tones.
- The locked planned size (62,000 cells) is twice the specification's estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the sources (lock, design, bench, coverage, mutants), synthesis, floorplan and placement with their checks, equivalence of the placed netlist, the early sign-off, the floorplan check and the project's own check self-tests. CI runs it through `.ci/run`. |
| `make place` | Synthesis, floorplan and placement into `build/` |
| `make signoff` | Every stage to GDS, the sign-off command whole, then the project's own checks |
| `python3 -m model.cases` | Regenerates the bench's vectors in `tests/cases/` |

The sign-off command `signoff` of the machine is a tool that the project needs, besides the
tools that [tools/README.rst](tools/README.rst) lists with their versions and the steps they run.
`build/` is a link to a folder outside the checkout, so CI and release runs start empty.
