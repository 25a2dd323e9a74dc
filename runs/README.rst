Runs
====

``runs.csv`` lists every run that decided something, failed ones too, and each has a record
here. Up to placement, timing is with ideal clocks, at the slow corner for setup and the fast
corner for hold, and route overflow is the global route estimate after placement. After the clock
tree the figures are the flow's own, with propagated clocks on placement wires. A routed run gives
sign-off's figures: extracted parasitics, setup at the slow corner and hold at the fast one, in
``func``. DRC is not run before routing. Runs of the model, the bench or a single sign-off check
leave the layout columns empty.

``signoff.csv`` holds the figures of the last whole sign-off run, written by its ``--record``
option.

``rxfe_congestion.png`` is the global route estimate's congestion map of the placement of run
closure-01, drawn by ``make congestion-map``.
