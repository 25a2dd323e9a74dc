Runs
====

``runs.csv`` lists every run that decided something, failed ones too, and each has a record
here. Timing is at placement with ideal clocks, at the slow corner for setup and the fast corner
for hold. Route overflow is the global route estimate after placement. DRC is not run before
routing.

``rxfe_congestion.png`` is the global route estimate's congestion map of run place-01, drawn by
``make picture``.
