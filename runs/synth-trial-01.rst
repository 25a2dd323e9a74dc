synth-trial-01: filter size
===========================

``make trial-synth`` synthesized the design at IQ_TAPS = 2 to 6 with the committed RTL. The
placed estimate multiplies each count by the growth that run place-01 measured at IQ_TAPS = 4:
57,412 placed cells from 53,363 synthesized, a factor of 1.076.

=======  =================  =========  ===============  =======================
IQ_TAPS  Synthesized cells  Registers  Cell area (um2)  Placed cells (estimate)
=======  =================  =========  ===============  =======================
2        46,775             5,682      659,261          50,319
3        51,144             5,940      710,997          55,019
4        53,368             6,119      738,392          57,412
5        57,024             6,355      781,896          61,345
6        59,785             6,499      815,931          64,315
=======  =================  =========  ===============  =======================

Each tap adds about 3,300 cells, not the 1,800 of the specification's estimate, and even two taps
give 1.6 times the planned 31,000 placed cells. IQ_TAPS = 2 comes nearest. The cell counts
exclude the five macros.

Where the cells go at IQ_TAPS = 4: 6,117 scan flops, 5,124 of them without a reset, so that
each needs a tie cell on its reset pin before placement (1,183 stay after placement merges
them); 9,168 inverters and 7,343 AOI22 gates; 3,276 buffers.

Not checked here: throughput at each filter size, which the testbench's workload run measures.
The value of IQ_TAPS is left at 4 until it is chosen.
