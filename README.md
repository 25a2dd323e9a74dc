# rxfe

`rxfe` is the receive front end of a single-stream 20 MHz 802.11a/g/n baseband: IQ-imbalance and
carrier-offset correction, a 64-point FFT and a per-tone equalizer that sends up to 56 tones per
480-cycle symbol. It takes one 16-bit I/Q sample every six cycles of a 120 MHz clock and is
hardened flat on IHP SG13G2 with five SRAMs. The specification starts at
[doc/specification.rst](doc/specification.rst), and [doc/interface.rst](doc/interface.rst) gives
everything that can be seen at the ports.

![Routed layout](doc/rxfe_routed.png)

**Status.** The sign-off command gives SIGNOFF PASS on the routed layout (run rtl-pairing-01,
and again from a clean checkout in run signoff-clean-01 with equal figures), and every project
check that `make signoff` runs passes but the per-tone EVM limit on a two-path channel. Four items beyond the specification's targets stay open (see below), so the block is
not signed off as a whole. RTL freeze is declared at commit `95b3a6c`, the last one that changed
`rtl/`, with IQ_TAPS = 2 and the outline below.

## Targets and results

Figures are from the whole sign-off run rtl-pairing-01 (layout built from commit `dd9c201`, whose
RTL is that of the freeze) unless another run is named. [runs/](runs/) holds the records.

| Target (specification) | Measured |
|---|---|
| 120 MHz, setup at the slow corner with 5% OCV and 250 ps uncertainty | WNS +0.872 ns, TNS 0 (func, slow) |
| Setup at typical and fast | +1.648 ns, +1.999 ns (func) |
| Hold at every corner, 50 ps uncertainty | +0.156 ns slow, +0.129 ns typical, +0.044 ns fast |
| Scan shift at 25 MHz | setup +17.781 ns, hold +0.044 ns at worst |
| Port budgets: samples 3.75 ns, tones 3.3 ns, command and status 5.4 ns, test ports half the period | every port group met, port skew 0.067 ns |
| Coefficient loop in one cycle, no multicycle path | met at the slow corner with no exception on it (the SDC's 3 exceptions are the case analysis on `scan_en` and two on the asynchronous `rst_n`) |
| Slew, capacitance and fanout (8, clocks included) | no violation; clock slew 89.6 ps at registers (typical) |
| Static IR drop within 3% per rail | 0.10% (VDD 1.06 mV, VSS 1.21 mV) |
| Layers Metal1 to Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes; TopMetal2 holds no shape |
| DRC and LVS, no waiver | 0 markers (main and extra rules); LVS clean |
| Outline 1.4:1, 53% starting utilization | die 1762.08 x 1258.74 um (2,218,000 um2), core 1742.88 x 1243.62 um (2,167,480 um2), 53.00% at the start of placement, 53.49% final |
| 56 tones per 480-cycle symbol | symbol_cycles 409.89, symbol_tones 56 (bench, test=workload) |
| Image 40 dB below the signal after 4,000 samples | 47.7 dB on RTL (bench), 47.70 dB on the routed netlist (`make check-irr-netlist`) |
| Bit-exact against the reference model | every tone, report, register and store word of 10 bench runs, on RTL and on both netlists from four start states |
| Full scan, 8 chains | 8 chains of 710 flops, shift simulation passes on the routed netlist |
| Clock gating on estimator, FFT and equalizer state | three gates in the tree; skew 0.143 ns |
| Size about 31,000 cells (an estimate) | 52,339 placed cells at IQ_TAPS = 2 (run synth-trial-01 gives 46,775 to 59,785 cells for 2 to 6 taps) |

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS |
|---|---|---|---|---|
| func | slow (1.08 V, 125 C) | +0.872 ns | 0 | +0.156 ns |
| func | typical | +1.648 ns | 0 | +0.129 ns |
| func | fast (1.32 V, -40 C) | +1.999 ns | 0 | +0.044 ns |
| shift | slow | +17.781 ns | 0 | +0.156 ns |
| shift | typical | +18.593 ns | 0 | +0.129 ns |
| shift | fast | +19.051 ns | 0 | +0.044 ns |

Power in the workload run at the typical corner is 48.5 mW (clock 7.8 mW, macros 9.7 mW).
The SRAMs' timing comes from the kit's Liberty at all three corners, so no figure above rests on
a typical-only view. Part of the sign-off `rtl` check rests on 20,000 random cycles (333 of
18,366 compare points) for four units whose registers synthesis merges or renames; the
project's equivalence check proves the placed netlist equal to the RTL (run rtl-pairing-01).

## What is open

Every open item stands in [signoff/pending](signoff/pending) with its figure and cause.

- The IQ seed from the L-LTF is biased on an echo channel with no carrier offset, where it is
  worse than no correction (16.8 dB against 20.0 dB) and reaches 27.0 dB after 4,000 samples.
- With data on every tone the LMS reaches 35.7 dB at worst and 39.5 dB mean after 4,000 samples,
  against 47.7 dB in the one-sided case that requirement 7's test uses.
- Per-tone EVM on a two-path channel misses its -25 dB limit at the outer tones (worst -17.4 dB
  in HT-mixed packets).
- The locked planned size (62,000 cells) is twice the specification's estimate of 31,000.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command. Sign-off of the sources (lock, design, bench, coverage, mutants), synthesis, floorplan and placement with their checks, equivalence of the placed netlist with the RTL, the early sign-off, the floorplan check and the self-tests of the project's own checks. CI runs it through `.ci/run`. |
| `make gds` | Every stage to the routed layout and its GDS in `build/flow/results/` |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode |
| `make signoff` | Every stage to GDS, the sign-off command whole, then the project's own checks |
| `python3 -m model.cases` | Regenerates the bench's vectors in `tests/cases/` |

The machine's sign-off command `signoff` is a tool that the project needs, besides the tools that
[tools/README.rst](tools/README.rst) lists with their versions and the steps they run. `build/`
is a link to a folder outside the checkout, so that CI and release runs start empty.
