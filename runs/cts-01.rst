cts-01: spacing of the clock trunk buffers
==========================================

The first clock tree of the IQ_TAPS = 2 placement was built with buffers at most 160 um apart,
eight sinks a leaf, a skew bound of 0.2 ns and a slew aim of 0.15 ns at the slow corner. It was
deep: 20 to 26 cells from ``clk`` to a register, for 2.0 to 2.2 ns of insertion delay.

::

    [INFO CTS-0018]     Created 1105 clock buffers.
    [INFO CTS-0102]  Path depth 20 - 26
    [INFO CTS-0901]  Latency 2042.6 - 2186.7 ps, skew 144.2 ps, largest slew at a register 149.9 ps, wire 119531 um

The clock enters at the top centre, and the farthest registers lie about 1,900 um away along the
wires, so the buffer spacing sets much of the depth. The next run spaced the buffers at up to
200 um, the longest of the range that the kit's notes give.

=============================  ============  ============
Figure                         160 um        200 um
=============================  ============  ============
Clock buffers                  1,105         1,054
Cells from clk to a register   20 to 26      19 to 24
Insertion delay (ns)           2.04 to 2.19  1.97 to 2.11
Skew (ps)                      144           138
Hold buffers after the tree    451           422
Setup WNS, slow (ns)           +0.85         +0.85
=============================  ============  ============

Figures are the tree builder's own, on placement wires, before routing. The gain is small,
because the slew aim of 0.15 ns keeps each buffer's load short as well. The aim stays, since
sign-off allows 150 ps of clock slew at the typical corner. The flow keeps 200 um.
