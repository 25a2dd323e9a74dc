run,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),route overflow (edges),DRC count,cell area (um2),placed cells,record
synth-trial-01,synthesis at IQ_TAPS 2 to 6,,,,,,659261 to 815931,,synth-trial-01.rst
place-00,placement (floorplan check failed),0.811,0.000,-0.243,not recorded,not run,857680,58031,place-00.rst
grid-rails-01,placement (rail vias at full stripe width),0.967,0.000,-0.238,1,not run,852935,57431,grid-rails-01.rst
place-01,placement (every CI check passes),0.959,0.000,-0.238,0,not run,853238,57412,place-01.rst
place-02,placement at IQ_TAPS 2 (every CI check passes),0.974,0.000,-0.235,0,not run,768444,50696,place-02.rst
cts-01,clock tree (buffers every 160 um),0.850,0.000,0.100,not routed,not run,786123,not recorded,cts-01.rst
route-01,sign-off (every check but rtl passes),0.872,0.000,0.044,0,0,788226,52339,route-01.rst
rtl-pairing-01,sign-off (SIGNOFF PASS and every own check),0.872,0.000,0.044,0,0,788226,52339,rtl-pairing-01.rst
signoff-clean-01,sign-off from a clean checkout (SIGNOFF PASS; tone check fails as listed),0.872,0.000,0.044,0,0,788226,52339,signoff-clean-01.rst
tone-evm-01,model (raw estimates on the outer tones; the two-path tone check still fails),,,,,,,,tone-evm-01.rst
tone-evm-02,model and RTL (16-tap channel fit; the two-path tone check passes),,,,,,,,tone-evm-02.rst
iq-lms-01,model (gear-shifted LMS step; the full-band image figure still misses),,,,,,,,iq-lms-01.rst
iq-lms-02,model and RTL (pair seed with the gear-shifted step; regressions found by the review),,,,,,,,iq-lms-02.rst
iq-lms-03,model and RTL (pair seed with the adaptive step; full-band image figure passes),,,,,,,,iq-lms-03.rst
bench-irr-01,bench (full-band figure of record from the coefficients),,,,,,,,bench-irr-01.rst
mutants-01,sign-off mutants (survivors named; two bench gaps closed),,,,,,,,mutants-01.rst
rtl-proof-01,sign-off rtl check (registers paired by name),0.958,0.000,0.046,0,not run,,,rtl-proof-01.rst
clock-tree-01,sign-off timing and power on the designed clock tree,1.024,0.000,0.037,0,not run,786873,52329,clock-tree-01.rst
eco-01,ECO stage (no change on the routed layout; repairs a weakened copy),,,,,,,,eco-01.rst
views-01,hand-off views read back (every view passes check-views),,,,,,,,views-01.rst
closure-01,sign-off after the post-freeze changes (SIGNOFF PASS and every own check),0.836,0.000,0.028,0,0,946689,64986,closure-01.rst
clock-tree-02,sign-off timing and power of the two trees at the closure size,0.551,0.000,0.050,0,not run,,64478,clock-tree-02.rst
mutants-02,"sign-off mutants on the closure RTL (26 of 30, 16 of 20; survivors named)",,,,,,,,mutants-02.rst
views-02,hand-off views of the closure layout read back (sts_ready hold differs by 38.4 ps),,,,,,,,views-02.rst
release-1.0,clean make signoff and release run at 9f042ee (SIGNOFF PASS; record equal),0.836,0.000,0.028,0,0,946689,64986,release-1.0.rst
area-01,layout with tie cells shared and synthesis for area (start utilization 58.17%),0.806,0.000,0.041,0,not run,,63262,area-01.rst
views-03,timing views with the inputs of a gate timed one by one and read back (58 of 58; sts_ready hold within 0.12 ps of flat),,,,,,,,views-03.rst
density-01,layer density of the release-1.0 GDS (no fill; under the kit minimum on Activ and Metal1 to Metal5),,,,,,,,density-01.rst
mutants-03,sign-off mutants with --seed 2 (not judged: the check's build misses the synchronizer's reset edge; default draw 26 of 30 and 16 of 20),,,,,,,,mutants-03.rst
area-est-01,synthesis of the estimator with shared window sums and one divider (bench bit-exact; 480 registers and 73817 um2 less in the estimator),,,,,,1097975,,area-est-01.rst
area-eq-01,synthesis (equalizer 189342 to 140172 um2 standalone; bench bit-exact),,,,,,1170231 to 1124640,,area-eq-01.rst
area-dp-01,synthesis and bench of the data path and control: 376 registers and 29317 um2 less (timing estimate met; placement not run),,,,,,,,area-dp-01.rst
area-02,sign-off after the area recovery (SIGNOFF PASS; start utilization 50.34%),1.010,0.000,0.005,0,0,757352,52375,area-02.rst
density-02,layer density of the area-02 GDS (no fill; under the kit minimum on Activ and Metal1 to Metal5),,,,,,,,density-02.rst
release-1.1,clean make signoff and release run at b6337a9 (SIGNOFF PASS; record equal; check-views 58 of 58),1.010,0.000,0.005,0,0,757352,52375,release-1.1.rst
listen-01,listening power of the release 1.1 layout on the routed netlist (16.909 mW at the typical corner; aim 8.455 mW set at half of it),,,,,,,,listen-01.rst
hold-01,ECO with the parasitics of each corner and hold to the 0.1 ns margin on the area-02 layout (sign-off slack and layout checks pass; hold +0.005 to +0.110 ns fast),1.009,0.000,0.110,not run,0,759978,52678,hold-01.rst
sram-01,SRAM clock-pin states of the workload on the RTL priced by the kit's typical Liberty (9.478 mW counted against sign-off's 9.375 mW on the current layout; release 1.1 RTL 9.861 mW counted),,,,,,,,sram-01.rst
power-01,power of release 1.1 by unit and class (workload 45.044 mW; listening 16.909 mW in run listen-01),,,,,,,,power-01.rst
power-02,sign-off with bank clock gates in every unit (workload 30.895 mW; listening 3.722 mW; mutants 25 of 30 FAIL; all else passes),0.873,0.000,0.128,0,0,761048,52136,power-02.rst
mutants-04,sign-off mutants on the gated RTL (25 of 30 below the bar of 26 and 16 of 20; survivors rerun and answered; unit tests catch 3 12 33 102 103),,,,,,,,mutants-04.rst
release-1.2,clean make signoff and release run at bbf46d8 (SIGNOFF OPEN in make signoff and FAIL in the release run on the mutant draw only; record equal; check-views 58 of 58),0.873,0.000,0.128,0,0,761048,52136,release-1.2.rst
mutants-05,sign-off mutants on the release 1.2 RTL on an idle machine (25 of 30 and 16 of 20 as in power-02; seed 2 draw still stops on the check's build),,,,,,,,mutants-05.rst
antenna-01,layer-by-layer reading of the kit's antenna rules on the release 1.2 GDS (0 items),,,,,,,,antenna-01.rst
unit-01,unit benches with the channel store readback checks through make unit (front 22 and back 66 passed; 54 faults caught; 4 min 32 s on eight cores),,,,,,,,unit-01.rst
signoff-clean-02,clean make signoff of main at 2347a1f (SIGNOFF OPEN on the mutant draw only; record 18 of 18 equal; DEF identical to release 1.2; every project check passes with make unit),0.873,0.000,0.128,0,0,761048,52136,signoff-clean-02.rst
mutants-06,sign-off mutants with patience 10 (proof limit --cpu=20 at every patience; 25 of 30 and 16 of 20 as before; patience stays 3),,,,,,,,mutants-06.rst
status-clear-01,patched bench on the patched RTL (12 runs pass; every new check fails on the unpatched handler),,,,,,,,status-clear-01.rst
clock-pads-01,lifted taps to GDS with sign-off timing electrical and power (pads 130 to 84; latest register clock at slow 1.531 to 1.356 ns; setup -66 ps and clock power +0.023 mW against the release tree; not kept),0.807,0.000,0.134,0,not run,759424,52070,clock-pads-01.rst
spares-01,routed base with 1351 spare gates 3 spare clock gates and 62 spare flops (sign-off timing electrical layout power equiv rtl structure and crossings pass with no entry; start utilization 51.02% with spares; workload 31.383 mW; listening 4.312 mW; decks and whole run not run),0.703,0.000,0.129,0,not run,780981,54303,spares-01.rst
change-01,metal-only ECO of the clear on read on the base with spares and sign-off of both (ECO: 24 spares used; 81 nets rerouted; frozen and goals pass; mutants 25 of 30 on both),0.703,0.000,0.129,0,0,780981,54303,change-01.rst
release-1.3,clean make signoff of ad1462d (base and ECO SIGNOFF OPEN on the mutant draw only; record 18 of 18 on both; DEFs identical to change-01; every project check passes); views 58 of 58; release runs SIGNOFF FAIL on mutants only,0.703,0.000,0.129,0,0,780981,54303,release-1.3.rst
tone-timing-01,tone-timing rules checked against RTL traces with 0 mismatches; the bench checks every tone and status word to the cycle in every run (10 of 10 pass; mutant 33 and three latency and readback faults caught; test=marker_burst fails on the RTL end-marker defect),,,,,,,,tone-timing-01.rst
mutants-07,whole mutant draw with the tone timing check: 26 of 30 and 16 of 20 on the base and on the ECO (mutant 33 caught by test=backtoback; an earlier draw under load 25 of 30 with the proof of 29 unfinished),,,,,,,,mutants-07.rst
release-1.4,clean make signoff of f7d8c37 (base and ECO SIGNOFF PASS; mutants 26 of 30 on both; record 18 of 18; DEFs identical to release 1.3; check-marker-burst fails as listed; make signoff FAIL); views 58 of 58; release runs SIGNOFF PASS on both,0.703,0.000,0.129,0,0,780981,54303,release-1.4.rst
marker-room-01,end-marker room and pacing in the RTL; both benches pass with test=marker_burst (fails on release 1.4); both layouts rebuilt with pins at release 1.3's positions; make signoff --record: base SIGNOFF FAIL on the mutant draw only (25 of 30; 29 unproved); ECO SIGNOFF PASS (26 of 30; frozen 9 of 9; 75 nets rerouted); every project check passes,0.964,0.000,0.110,0,0,783645,54336,marker-room-01.rst
release-1.5,clean make signoff SPARE_CORES=0 of 33733ae (base SIGNOFF OPEN on the mutant draw only as a tool item: 25 of 30 with the equivalent mutant 29 undecided; ECO SIGNOFF PASS; record 18 of 18 on both; DEFs identical to marker-room-01; every project check passes; make signoff FAIL); views 58 of 58; release runs: base FAIL on the tool item; ECO SIGNOFF PASS,0.964,0.000,0.110,0,0,783645,54336,release-1.5.rst
antenna-02,layer-by-layer reading of the kit's antenna rules on the release 1.5 GDS of the base and the ECO with make antenna-strict (0 items on both; 18 min 53 s and 17 min 54 s on one core each); its self-test fails the two unprotected gates in 12 s,,,,,,,,antenna-02.rst
power-03,power by class of the release 1.5 layouts at the typical corner (workload 31.651 and 31.652 mW; listening 4.474 and 4.475 mW) and the workload by corner with make corner-power (ECO slow 26.247 mW with 0.047 mW leakage; fast 39.251 mW as an estimate on -55 C SRAM views; typical equal to sign-off),,,,,,,,power-03.rst
report-polling-01,bench run test=report_polling: a backlog of 20 end markers (4 in the reorder unit and 16 in the FFT engine queue) read with one-register READs of STATUS: none lost at 68 cycles; at 67 the 59th report lost and counted; row M2 loses none at 68 and 3 with a READ always waiting (1 at gap 0); the model stops on a 17th engine queue entry; base and ECO bench checks 15 of 15 (17.4 and 21.1 s CPU),,,,,,,,report-polling-01.rst
queue-overflow-01,one-sample packets one a slot behind a legacy packet push a 17th entry onto the FFT engine queue of 16 (twelve behind 636 samples; the RTL assertion queue_space and the bench model fire in cycle 4972); make probe-queue-overflow reproduces it and fails while the defect stands; listed as engine-queue-overflow,,,,,,,,queue-overflow-01.rst
mutants-08,whole mutant draw with test=report_polling: base 25 of 30 (29 undecided at the CPU limit; tool item) and 16 of 20; ECO 26 of 30 and 16 of 20; survivors unchanged,,,,,,,,mutants-08.rst
release-1.6,clean make signoff SPARE_CORES=0 of 1726a45 (base SIGNOFF OPEN on the mutant draw only as a tool item: 25 of 30; ECO SIGNOFF PASS; record 18 of 18 on both; DEFs identical to release 1.5; every project check passes; make signoff FAIL); views 58 of 58; release runs: ECO SIGNOFF PASS (31 passed); base FAIL on the tool item,0.964,0.000,0.110,0,0,783645,54336,release-1.6.rst
mutants-09,whole mutant draw on the RTL with the marker hold (three draws of each configuration alone): base 24 of 30 (17 and 29 undecided at the CPU limit; tool item) and 16 of 20; ECO 25 of 30 (29 undecided; new tool item) and 16 of 20; make ci no longer draws,,,,,,,,mutants-09.rst
marker-hold-01,end and abort markers wait in the data path while the FFT engine queue holds 11 entries (marker_hold); abort counts saturate at 1023 with lost packets counted; sample-329 drop; proof by k-induction; polling gap 68 to 44; both layouts rebuilt (ECO 21 spares used; 71 nets rerouted),0.797,0.000,0.110,0,0,778846,53844,marker-hold-01.rst
release-1.7,clean make signoff SPARE_CORES=0 of 3b6db99 beside the lock (base SIGNOFF OPEN and ECO SIGNOFF OPEN on the mutant draws' tool items; record 18 of 18 on both; DEFs identical to marker-hold-01; every project check passes; make signoff FAIL); views 58 of 58; release runs FAIL on the tool items,0.797,0.000,0.110,0,0,778846,53844,release-1.7.rst
density-03,layer density of the release 1.7 GDS of the ECO and the base with make density (no fill; under the kit minimum on Activ and Metal1 to Metal5 and TopMetal2; equal but for Metal4's lowest window); the integration notes' table generated from the ECO's,,,,,,,,density-03.rst
clock-power-01,clock insertion by corner on sign-off's parasitics (registers 1.378 to 1.582 ns slow) and power by class of the release 1.7 layouts at the typical corner (clock tree and gates 4.311 mW in the workload and 1.962 mW listening; listening 4.311 mW on both),,,,,,,,clock-power-01.rst
fill-01,metal fill on the release 1.7 ECO layout (study; platform fill fails the kit density rules on Activ and Metal1 to Metal5; fill at the kit limits passes drc with density and LVS; grounded bound: setup slow 0.660 ns; hold fast 0.111 ns),0.660,0.000,0.111,,0,,,fill-01.rst
mutants-10,whole mutant draws of both configurations in make ci side by side (base 24 and ECO 25 of 30; open on their tool rows),,,,,,,,mutants-10.rst
release-1.8,make signoff from a clean clone of f283b16 (final DEFs byte-identical to release 1.7; base OPEN on the mutant tool item; ECO SIGNOFF PASS with mutant 29 proved); views 58 of 58; release runs FAIL on the mutant draws,0.797,0.000,0.110,,0,,53844,release-1.8.rst
format-01,model and vectors: format test threshold at twice the real sum (336 packets: legacy 0.007 to 1.32 and HT-mixed 3.09 and above; none wrong) and legacy vectors at the packet's modulation from the first data symbol (figure of record 52.6 dB in the model),,,,,,,,format-01.rst
density-04,layer density of the release 1.9 GDS of the ECO and the base with make density (no fill; under the kit minimum on Activ and Metal1 to Metal5 and TopMetal2 as before; global figures within 0.1 points of release 1.7's); the integration notes' table generated from the ECO's,,,,,,,,density-04.rst
port-faults-01,RTL: format rule at twice the real sum and busy flags covering every output strobe of the delay line and estimator and derotator and bist_start edge flops that ignore a level held through reset; bench tests failing on release 1.8; both layouts built again (ECO: 23 spares and 74 nets; DRC and LVS clean),0.535,0.000,0.119,,0,776587,53727,port-faults-01.rst
release-1.9,make signoff from a clean clone of 656ff16 (base and ECO OPEN on the mutant tool items; record 18 of 18); views 58 of 58; release runs: ECO SIGNOFF PASS (mutant 29 proved) and base FAIL on its tool item,0.535,0.000,0.119,,0,776587,53727,release-1.9.rst
antenna-03,layer-by-layer reading of the kit's antenna rules on the release 1.9 GDS of the base and the ECO with make antenna-strict (0 items on both; 18 min 59 s and 16 min 14 s on one core each); the release 1.9 LEF keeps release 1.7's outline and pin shapes and obstructions with other antenna values (307 partial metal areas against 304),,,,,,,,antenna-03.rst
clock-power-02,clock insertion by corner on sign-off's parasitics (registers 1.399 to 1.673 ns slow; skew 0.274 ns) and power by class and by corner of the release 1.9 layouts (workload 31.441 mW with clock tree and gates 4.292 mW; listening 4.273 mW with 1.940 mW; ECO slow / typical / fast 26.091 / 31.441 / 38.979 mW in the workload and 3.562 / 4.273 / 5.238 mW listening),,,,,,,,clock-power-02.rst
fill-02,metal fill at the kit limits on the release 1.9 ECO layout (study; every kit density limit met with Metal2 at 35.4%; drc with density and LVS pass; grounded bound: setup slow 0.332 ns; hold fast 0.130 ns; electrical 19 of 19),0.332,0.000,0.130,,0,,,fill-02.rst
