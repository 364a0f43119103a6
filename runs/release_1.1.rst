Release 1.1: run l16
====================

Run l16 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
f6d60c0, placed beside the specification's locked limits so that the
sign-off command's ``lock`` check compared them, with an empty build folder
and an empty HOME. The clone was not changed while the run went on. It
rebuilt every stage from synthesis to the filled and sealed GDS, ran the
sign-off command with every check on eight jobs and the stricter antenna
reading beside it, built the hand-off views, and ran every own check on the
same layout. ``--record`` wrote the sign-off command's figures to
``runs/signoff.csv``, so its ``record`` check compared nothing.

The run started at 09:36 and ended at 13:51 (4 h 15 min): 2 h 29 min of stages
to the GDS (detailed routing ended at 10:41, the two ECO rounds at 11:29
and 11:49), 66 min of the sign-off command (the DRC decks 66 min, beside
the other checks), and 40 min of views and own checks. A check of the ECO
change on the routed database of run l15 ran beside it, and the stages to
detailed routing shared the cores with it.

The fix for run l15
-------------------

Development run l15 ended in SIGNOFF FAIL on one item, the clock slew at
the typical corner: 154.36 ps on ``u_core.u_matcher.g_term[16].enable_q``
against 150 ps (``runs/release_1.1_l15.rst``). The two ECO rounds had
sized 120 flops up from drive 1 to drive 2 (160 flops of drive 2 after
them, 40 before), most because their outputs slewed over 1.0 ns at the
slow corner. A larger flop
has a larger clock pin, and two of them sat on one leaf net of the term
clocks, one moved 14 um by legalization.

Commit ed86afa left flops, latches and clock gates at their size in the ECO
rounds. Its first round, rerun on l15's routed database, left three flops
over their 0.30 pF output limit, and the log showed why: the step that finds
the drivers of slew and capacitance misses looked cells up by the timer's
name, which the database stores with escaped brackets, so no register among
them had ever been found. Commit f6d60c0 maps the names, and gives a flop
whose output slews over 1.0 ns or drives a miss a sg13g2_buf_8 beside it for
all its loads. Rerun on l15's routed database, the two rounds buffered 114
and 6 flops, and the sign-off command's clocks, electrical and slack groups
passed on that layout, with the worst clock pin at 137.75 ps. Run l16 then
repeated those rounds to the last digit: its stages up to detailed routing
are those of l15 (the same decap counts and the same extraction apart from
its date), and every line that its ECO rounds print equals the check's::

    eco: 863 cells slew over 1.0 ns or drive a slew or capacitance miss, 16 more on paths short of 0.05 ns, 623 sized up, 114 flops or cells with no larger size buffered, 0 left on dont_touch nets
    eco: 1958 decap cells (60.1 pF) removed beside 738 new or resized cells
    12_eco1: slow  setup WNS   0.529 TNS     0.000 (0 endpoints)  hold WNS   0.197 TNS     0.000 (0 endpoints)
    12_eco1: fast  setup WNS   1.891 TNS     0.000 (0 endpoints)  hold WNS   0.057 TNS     0.000 (0 endpoints)
    eco: 210 cells slew over 1.0 ns or drive a slew or capacitance miss, 0 more on paths short of 0.05 ns, 41 sized up, 6 flops or cells with no larger size buffered, 0 left on dont_touch nets
    eco: 110 decap cells (3.3 pF) removed beside 47 new or resized cells
    12_eco: slow  setup WNS   0.530 TNS     0.000 (0 endpoints)  hold WNS   0.197 TNS     0.000 (0 endpoints)
    12_eco: fast  setup WNS   1.891 TNS     0.000 (0 endpoints)  hold WNS   0.057 TNS     0.000 (0 endpoints)
    eco: clock pin slew 0.176 ns at the slow corner, u_core.u_matcher.g_term[16].enable_q$_DFFE_PN0P_/CLK

These flow figures are on the kit's 0.1.4 Liberty. The clock pin that read
0.197 ns at the slow corner in l15 reads 0.176 ns here, and 137.75 ps at
the typical corner in the sign-off command.

Verdict
-------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  placement    3 of 3 items passed, 152 s
    PASS  crossings    13 of 13 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 211 s
    PASS  electrical   19 of 19 items passed, 212 s
    PASS  slack        42 of 42 items passed, 216 s
    PASS  corners      12 of 12 items passed, 217 s
    PASS  antenna      1 of 1 items passed, 336 s
    PASS  clocks       19 of 19 items passed, 351 s
    PASS  constrained  19 of 19 items passed, 351 s
    PASS  exceptions   3 of 3 items passed, 352 s
    PASS  sdc          22 of 22 items passed, 352 s
    PASS  grid         11 of 11 items passed, 600 s
    PASS  routing      5 of 5 items passed, 1029 s
    PASS  macros       15 of 15 items passed, 1042 s
    PASS  power        5 of 5 items passed, 1060 s
    PASS  ir           2 of 2 items passed, 1520 s
    PASS  lvs          26 of 26 items passed, 2178 s
    PASS  gatesim      22 of 22 items passed, 2476 s
    PASS  rtl          6 of 6 items passed, 2701 s
    PASS  mutants      2 of 2 items passed, 2779 s
    PASS  drc          3 of 3 items passed, 3945 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kultarr_fcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

::

    OWN CHECKS
    PASS  views
    PASS  xcheck
    PASS  scan-shift
    PASS  lane-skew
    PASS  clock-report
    PASS  bench-terms64
    PASS  top-layer
    PASS  passthrough-sdf
    PASS  view-check
    PASS  view-check-kit
    PASS  fill-timing
    PASS  term-write-proof
    PASS  bench
    PASS  equivalence
    PASS  antenna-strict

===================  ======  ==============================================
check                result  figures
===================  ======  ==============================================
antenna-strict       PASS    largest cumulative ratio 190.7, limit 200
                             (``runs/antenna_strict_l16.txt``)
views                PASS
xcheck               PASS    RTL, synthesized and final netlist
scan-shift           PASS    chains of 418, 2727, 2727 and 158 flops
lane-skew            PASS    ``runs/lane_skew_l16.txt``
clock-report         PASS    ``runs/clock_report_l16.txt``
bench-terms64        PASS
top-layer            PASS    0 of 43,121 signal nets above Metal5
passthrough-sdf      PASS    2.5 cycles on every lane, margins 6.892 and
                             7.135 ns slow, 6.667 and 7.310 ns fast
                             (``runs/passthrough_sdf_l16.txt``)
view-check           PASS    setup +0.892 ns func slow, hold +0.078 ns fast
                             (``runs/view_check_l16.txt``)
view-check-kit       PASS    setup +0.530 ns func slow, hold +0.057 ns fast
fill-timing          PASS    setup +0.853 ns slow, hold +0.087 ns fast with
                             fill (+0.891 and +0.078 ns without)
                             (``runs/fill_timing_l16.txt``)
term-write-proof     PASS    proof by k-induction
bench                PASS    the sign-off runs and ``runt_carry``
equivalence          PASS    three survivors proved equivalent
===================  ======  ==============================================

Before and after
----------------

==========================================  ==============  ==============
figure                                      l14             l16
==========================================  ==============  ==============
sign-off verdict                            PASS (30)       PASS (29)
setup, func slow, 0.1.3 (sign-off)          +0.267 ns       +0.892 ns
hold, fast, 0.1.3 (sign-off)                +0.073 ns       +0.078 ns
setup slow, 0.1.4                           +0.044 ns       +0.530 ns
hold fast, 0.1.4                            +0.041 ns       +0.057 ns
setup slow / hold fast with fill            +0.203 /        +0.853 /
                                            +0.071 ns       +0.087 ns
largest strict antenna ratio                234.3           190.7
worst clock pin slew, typical corner        under 150 ps    137.75 ps
rxclk skew, slow                            0.314 ns        0.453 ns
core skew, slow                             0.508 ns        0.536 ns
receive capture spread, slow                0.120 ns        0.142 ns
transmit window before / after, slow        8.937 /         9.197 /
                                            8.231 ns        7.984 ns
pass-through margins with SDF, slow         6.634 /         6.892 /
                                            7.391 ns        7.135 ns
cell area (sign-off)                        763,276 um2     784,784 um2
decap capacitance                           none            1,126.9 pF
spare logic cells                           none            448
power                                       63.3 mW         64.8 mW
static IR drop, worst rail                  0.25%           0.27%
mutants caught (sign-off)                   28/30, 18/20    28/30, 18/20
==========================================  ==============  ==============

The l14 fill figures were read with the SDC of commit 2f78d22 on the l14
layout (``runs/fill_timing_l14.txt``), the l14 0.1.4 figures from its
views. The worst slow-corner setup path of l14 ran from ``address_q[1]``
of the SPI bridge into the term registers and is now a two-cycle path. The
worst setup path of l16 at the slow corner runs from
``u_core.u_counter_engine.sweep_even_q[5]`` to ``sweep_odd_q[1]``, on both
Liberty revisions (+0.892 ns on 0.1.3 in the sign-off command, +0.530 ns on
0.1.4 in an OpenROAD session with the flow's 0.1.4 files and the sign-off
extraction), and with fill (+0.853 ns).

Not run or not met
------------------

* Lane skew with fill was not measured; ``make fill-timing`` reads the
  worst setup and hold slack only.
* The flow times only the slow and fast corners. The typical corner's clock
  slew is judged by the sign-off command alone, and the worst clock pin is
  12 ps inside its limit.
* The ECO change was checked on l15's routed database and then in this run;
  no other layout was tried with it.
