grid-rails-01: width of the rail vias
=====================================

The Metal1 rails join the TopMetal1 stripes through via stacks on Metal2 to Metal5. With the stacks
as wide as the 10 um stripes, every rail crossing blocked the vertical tracks of Metal2 and Metal4
under each stripe, and the congestion map showed a column of blockage under every stripe. This run
is the placement of run place-01 with full-width rail vias, for comparison.

===============================  =============  ==================
Figure                           grid-rails-01  place-01 (4 cuts)
===============================  =============  ==================
Metal2 capacity (tracks)         132,826        176,610
Metal4 capacity (tracks)         323,840        435,951
Metal2 usage                     41.7%          32.5%
Edges over capacity              1              0
IR drop, VDD                     1.34%          1.89%
IR drop, VSS                     1.18%          1.42%
Setup WNS, slow (ns)             0.967          0.959
===============================  =============  ==================

Four cuts give back a quarter of the vertical tracks on Metal2 and Metal4, for about half a point
of IR drop, which stays well within the 3% limit. The grid keeps the four-cut vias.

Not checked: the IR figures are estimates at placement (typical corner, inputs toggling 0.2
times a clock, no clock tree).
