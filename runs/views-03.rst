views-03: the sts_ready hold arc of the Liberty views
=====================================================

The six timing views were written again from the release 1.0 layout (``final.odb`` and the three
corner SPEF files of the release build, copied into the build folder), with the router's settings
of the views that ``make views`` now passes to each session. The six ``.lib`` targets took 1 min
10 s on one core with two threads. ``make check-views`` then read every view back in 4 min 54 s
and passed 58 of 58 items, against 52 of 58 in run views-02, and ``make check-views-selftest``
still saw each of its 6 checks fail on its spoiled view. The release's own views, read back the
same way with ``CHECK_VIEWS_ONLY=liberty``, failed the same 6 items by the figures of run
views-02. The GDS, LEF, netlists, SPEF files and mode SDC files are the release build's, not
written again.

Cause
-----

The clock side was never at fault. In the view session at the slow corner, the hold path from
``sts_ready`` to ``u_cmd.out_tag`` has a clock network delay of 1.3506 ns, the same as in sta's
flat timing of the routed netlist. The data side differs: the router's session reached the
register's D pin at 0.2507 ns, and sta at 0.2883 ns. The view's hold time at ``sts_ready``
(0.8730 ns at zero slews) is exactly the session's own hold requirement less the clock
uncertainty (0.9230 - 0.0500 ns), so the model writer copies its session faithfully.

The difference lies in the status register's enable mux. ``_069949_`` (an a22oi) takes the
select on B2 and its complement on A1, both from ``sts_ready``. The router counts inputs of a
gate that carry one signal as switching together, which shortens the early delay of B2 to Y from
0.0902 ns to 0.0571 ns and sharpens its slew, so the inverter after it also gains 4.5 ps. The
sign-off timer and sta time the inputs one by one. Because the error is a gate delay, it scales
from corner to corner as the clock tree does, which made it look like 2.6% of the insertion
delay. The log lines are in the tools' log excerpts.

::

    router, default:         0.0571    0.1946 ^ _069949_/Y (sg13g2_a22oi_1)   arrival 0.2507
    router, views' settings: 0.0902    0.2277 ^ _069949_/Y (sg13g2_a22oi_1)   arrival 0.2883
    sta:                     0.0902    0.2276 ^ _069949_/Y (sg13g2_a22oi_1)   arrival 0.2883

Fix
---

``flow/timing_view.tcl`` sources the settings file that the Makefile passes, and the router's
file turns joint inputs off for the view sessions. The flow's own steps keep the router's default.
In each of the six views only the ``sts_ready`` hold arcs changed, by 38.5 ps (slow), 24.2 ps
(typical) and 15.7 ps (fast) at zero slews.

.. list-table:: ``sts_ready`` hold, view against flat timing (func; shift is equal)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Before (release views)
     - After
     - Largest difference on any arc, after
   * - slow
     - 38.4 ps more hold in the view
     - 0.07 ps less
     - 1.6 ps (hold of ``scan_in[6]``)
   * - typical
     - 24.1 ps more
     - 0.12 ps less
     - 1.8 ps (earliest clock-to-output of ``bist_done``)
   * - fast
     - 15.6 ps more
     - 0.07 ps less
     - 1.0 ps (setup of ``scan_in[5]``)

::

    before: check_views: liberty: slow func against flat timing: FAIL (largest difference 38.4 ps, hold of sts_ready; 0 ports timed on one side only)
    after:  check_views: liberty: slow func against flat timing: pass (largest difference 1.6 ps, hold of scan_in[6]; 0 ports timed on one side only)
    after:  check_views: 58 passed, 0 failed

Small case
----------

``make check-view-case`` times three enable registers behind a chain of clock buffers, whose mux
select reaches each a22oi direct and inverted as ``sts_ready`` does
(``tests/cases/views/enable_mux.v``). It writes the case's view with the settings of the views,
then compares the hold slack of ``ready`` through the view with sta's flat timing. Without the
settings, the router's flat timing and the view both give -0.1790 ns, and sta gives -0.1406 ns.
``make check-view-case-selftest`` runs the case with an empty settings file and sees it fail::

    check_view_case: PASS (0.0 ps apart, tolerance 1.0 ps)
    check_view_case: FAIL (hold slack of ready -0.1790 ns through the view against -0.1406 ns flat, 38.4 ps apart, tolerance 1.0 ps)
    check-view-case-selftest: pass

Not run
-------

``make views`` was not run whole, and ``make ci`` was not run. The mode SDC files were not
written again, because their budgets come from clock arrivals alone. The flow's hold repair and
reports still count joint inputs, so they read hold on such muxes more pessimistically than
sign-off does. That was not measured, and the layout and sign-off are unchanged.
