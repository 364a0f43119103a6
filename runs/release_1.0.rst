Release 1.0: run l14
====================

Run l14 is ``make signoff`` in a clean clone of commit a348f6b, placed beside
the specification's locked limits so that the sign-off command's ``lock``
check compared them. The clone was not changed while the run went on, and
its build folder began empty. It rebuilt every stage from synthesis to the
filled and sealed GDS, ran the sign-off command with every check on eight
jobs, built the hand-off views, and ran every own check on the same layout.

The run started at 19:16 and ended at 22:56 (3 h 41 min): 1 h 54 min of
stages to the GDS, 72 min of the sign-off command on eight jobs (the DRC
decks alone 72 min, beside the other checks), and 34 min of views and own
checks.

Before it, run l13 rebuilt every stage from commit f61f618 in a folder of its
own and ran the sign-off command's bench, size, placement, routing, power,
slack, exceptions, constrained and goals checks with ``--record``; commit
a348f6b holds the figures it wrote to ``runs/signoff.csv`` and nothing else.
Both runs pin the thread count of every stage, and l14 repeated l13 to the
last digit: the same slack before each ECO round (setup -0.249 ns and then
+0.258 ns at the slow corner, hold +0.078 ns and +0.073 ns at the fast
corner), and the same figures in the record check.

Verdict
-------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  crossings    13 of 13 items passed, 158 s
    PASS  placement    3 of 3 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  antenna      1 of 1 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  grid         11 of 11 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 375 s
    PASS  electrical   19 of 19 items passed, 378 s
    PASS  slack        42 of 42 items passed, 381 s
    PASS  corners      12 of 12 items passed, 382 s
    PASS  clocks       19 of 19 items passed, 661 s
    PASS  constrained  19 of 19 items passed, 662 s
    PASS  exceptions   3 of 3 items passed, 662 s
    PASS  sdc          22 of 22 items passed, 662 s
    PASS  routing      5 of 5 items passed, 973 s
    PASS  macros       15 of 15 items passed, 1131 s
    PASS  power        5 of 5 items passed, 1172 s
    PASS  ir           2 of 2 items passed, 1354 s
    PASS  gatesim      22 of 22 items passed, 1578 s
    PASS  rtl          6 of 6 items passed, 2140 s
    PASS  mutants      2 of 2 items passed, 2304 s
    PASS  lvs          26 of 26 items passed, 2478 s
    PASS  drc          3 of 3 items passed, 4336 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kultarr_fcm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

::

    PASS  views
    PASS  xcheck
    PASS  scan-shift
    PASS  lane-skew
    PASS  clock-report
    PASS  bench-terms64
    PASS  top-layer
    PASS  passthrough-sdf
    PASS  view-check

Figures
-------

===========================================  =============================  ================================
figure                                       l14                            record
===========================================  =============================  ================================
setup WNS, every mode and corner             +0.267 ns (func slow)          ``runs/signoff.csv``
hold WNS, every mode and corner              +0.073 ns (fast)               ``runs/signoff.csv``
die area, goal at most 5,864,320 um2         5,864,320 um2                  ``runs/signoff.csv``
receive capture spread, slow / fast          0.120 / 0.026 ns               ``runs/lane_skew_l14.txt``
transmit spread at the pins, slow / fast     0.312 / 0.367 ns               ``runs/lane_skew_l14.txt``
transmit valid before / after txclk, slow    8.937 / 8.231 ns               ``runs/lane_skew_l14.txt``
transmit valid before / after txclk, fast    9.254 / 8.643 ns               ``runs/lane_skew_l14.txt``
rxclk insertion / skew, slow                 2.436 / 0.314 ns               ``runs/clock_report_l14.txt``
core insertion / skew, slow                  2.793 / 0.508 ns               ``runs/clock_report_l14.txt``
pass-through with SDF, slow and fast         2.5 rxclk cycles, 3,000 words  ``runs/passthrough_sdf_l14.txt``
smallest SDF transmit margin before / after  6.561 / 7.391 ns               ``runs/passthrough_sdf_l14.txt``
signal nets with wiring above Metal5         0 of 42,543                    ``runs/signoff_l14.txt``
view check, 2 modes x 3 corners              pass                           ``runs/view_check_l14.txt``
===========================================  =============================  ================================
