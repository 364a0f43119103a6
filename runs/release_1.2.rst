Release 1.2: run l19
====================

Run l19 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
28d0184, placed beside the specification's locked limits so that the
sign-off command's ``lock`` check compared both locked files, with an empty
build folder and an empty HOME. The clone was not changed while the run
went on. It rebuilt every stage of release 1.1 from synthesis to the filled
and sealed GDS, applied the patches of revision 2 to a copy, synthesized
the patched RTL, made the metal-only ECO on the rebuilt 1.1 database and
drew its GDS, and then ran the two levels side by side: for each, the
sign-off command on seven jobs (``signoff/kultarr_fcm.toml``,
``signoff/kultarr_fcm_eco1.toml``) and, once that command had written its
parasitics, the level's hand-off views and own checks on that SPEF. The
stricter antenna reading of both GDS files ran beside them. ``--record``
wrote both configurations' figures to ``runs/signoff.csv``, so neither
``record`` check compared anything.

The run started at 21:37 and ended at 00:35 (2 h 58 min): 1 h 31 min of 1.1
stages to its GDS (detailed routing ended at 22:14, the two ECO rounds at
22:43 and 22:57, the GDS at 23:09), 16 min for revision 2 (patched copy and
its synthesis by 23:10, the ECO database at 23:13, its GDS with the fill
drawn again at 23:25), and 71 min of the two levels side by side. The
sign-off commands took 68 min (1.1, DRC 4,079 s) and 71 min (revision 2,
DRC 4,241 s). The own checks of revision 2 ended at 00:12 and those of 1.1
at 00:19, and both stricter antenna readings at 00:15, all beside the DRC
decks.

Run l18, the first attempt
--------------------------

Run l18 was the same command in a clean clone of commit 9b03cc0, started at
20:02. It rebuilt the 1.1 stages and stopped after 1 h 29 min at ``make
eco-synth``: ``No rule to make target '.../build/eco/rtl/fcm_async_fifo.sv
.../build/eco/rtl/fcm_clock_gate.sv ...'``. The recipe passed the patched
RTL's file list from ``ls``, one name a line, inside a quoted
``VERILOG_FILES``, and the flow took the whole list for one file name. The
recipe had been changed after the ECO synthesis of run l17 was built, and
had not run since. Commit 28d0184 joins the list with spaces, and starts
each level's own checks as soon as its sign-off command has written the
parasitics, instead of running both levels' checks one after the other
after both commands had ended (about 70 minutes in the old order).

Each stage of l18 was compared, as it ended, with the same file of run l16
(release 1.1). ``7_stitched.odb`` to ``11_route.odb`` were the same bytes.
From the first ECO round on the databases differ in their bytes but not in
content: the DEF and the netlist written from l18's ``12_eco1.odb`` equal
those written from l16's, and ``final.def`` and ``final.v`` equal l16's.

Before l19 reached the ECO, ``make eco-sources eco-synth eco-gds`` ran in
l18's clone, brought to commit 28d0184 and at the lowest priority, on l18's
1.1 database. Its ``final.def`` and ``final.v`` of revision 2 equal those of
development run l17, and so does every line of its ECO report. The recipe
of ``make signoff`` was tried once with a stand-in for the sign-off command
that prints a parasitics verdict after 10 s and its own verdict after 40 s,
and short check lists: each level's checks started before its command had
ended, a failing own check and a failing configuration each failed the
recipe, and the summary listed both levels. The stand-in is not part of
the project.

Release 1.1 rebuilt in l19
--------------------------

Every stage of l19 was compared with run l16's as it ended, as in l18:
``7_stitched.odb`` to ``11_route.odb`` are the same bytes, and
``final.def`` and ``final.v`` are l16's. The sign-off command's figures of
``kultarr_fcm`` that ``--record`` wrote equal the ones recorded by run l16
to the last digit (``runs/signoff.csv`` gained only the 20 rows of
``kultarr_fcm_eco1``), and every own check of 1.1 passed with l16's
figures: setup +0.892 ns and hold +0.078 ns in ``view-check``, +0.530 and
+0.057 ns on the kit's 0.1.4 Liberty, +0.853 and +0.087 ns with the metal
fill, rxclk and core skews of 0.453 and 0.536 ns at the slow corner, and a
largest strict antenna ratio of 190.7.

The ECO
-------

The ECO stages read the rebuilt 1.1 database. ``final.def`` and
``final.v`` of revision 2 equal those of development run l17 byte for
byte, and so does every line of the ECO's report
(``runs/eco_final_l19.txt``): 0 nets over the antenna ratio in OpenROAD's
checker, the seven macro pins after the write node at setup +2.642 to
+3.701 ns and slew 0.145 to 0.366 ns, ``map_value_q[0]`` and ``[1]`` at
+2.138 and +2.329 ns, and a worst changed-net slew of 1.260 ns on
``_06435_`` against the Liberty limit of 2.507 ns. The recipe of ``make
eco-picture``, run on l19's database into a folder of its own, drew the
same file as ``doc/kultarr_fcm_eco1.png``.

Verdicts
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  crossings    13 of 13 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  placement    3 of 3 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  slack        42 of 42 items passed, 178 s
    PASS  corners      12 of 12 items passed, 178 s
    PASS  antenna      1 of 1 items passed, 192 s
    PASS  clocks       19 of 19 items passed, 329 s
    PASS  constrained  19 of 19 items passed, 331 s
    PASS  exceptions   3 of 3 items passed, 332 s
    PASS  sdc          22 of 22 items passed, 334 s
    PASS  grid         11 of 11 items passed, 755 s
    PASS  routing      5 of 5 items passed, 1101 s
    PASS  power        5 of 5 items passed, 1367 s
    PASS  lvs          26 of 26 items passed, 2521 s
    PASS  macros       15 of 15 items passed, 2620 s
    PASS  ir           2 of 2 items passed, 2737 s
    PASS  gatesim      22 of 22 items passed, 2850 s
    PASS  rtl          6 of 6 items passed, 3118 s
    PASS  mutants      2 of 2 items passed, 3190 s
    PASS  drc          3 of 3 items passed, 4079 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kultarr_fcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  bench        17 of 17 items passed, 90 s
    PASS  crossings    13 of 13 items passed, 144 s
    PASS  placement    3 of 3 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 179 s
    PASS  slack        42 of 42 items passed, 183 s
    PASS  corners      12 of 12 items passed, 187 s
    PASS  antenna      1 of 1 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  clocks       19 of 19 items passed, 288 s
    PASS  constrained  19 of 19 items passed, 289 s
    PASS  sdc          22 of 22 items passed, 293 s
    PASS  exceptions   3 of 3 items passed, 306 s
    PASS  grid         11 of 11 items passed, 351 s
    PASS  frozen       5 of 5 items passed, 426 s
    PASS  routing      5 of 5 items passed, 947 s
    PASS  power        5 of 5 items passed, 1352 s
    PASS  macros       15 of 15 items passed, 1865 s
    PASS  lvs          26 of 26 items passed, 2311 s
    PASS  ir           2 of 2 items passed, 2872 s
    PASS  gatesim      24 of 24 items passed, 3033 s
    PASS  rtl          6 of 6 items passed, 3191 s
    PASS  mutants      2 of 2 items passed, 3303 s
    PASS  drc          3 of 3 items passed, 4241 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kultarr_fcm_eco1: 30 passed; not applicable: rebuilt, levels, faults, record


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
    PASS  eco-views
    PASS  eco1-xcheck
    PASS  eco1-scan-shift
    PASS  eco1-lane-skew
    PASS  eco1-clock-report
    PASS  eco1-top-layer
    PASS  eco1-passthrough-sdf
    PASS  eco1-view-check
    PASS  eco1-view-check-kit
    PASS  eco1-fill-timing
    PASS  eco1-eco-bench
    PASS  antenna-strict
    PASS  eco1-antenna-strict

Revision 2's own checks, on its layout and on the sign-off command's
extraction of it:

=========================  ======  ==========================================
check                      result  figures
=========================  ======  ==========================================
eco1-xcheck                PASS    the patched RTL, its synthesized netlist
                                   and the final netlist, ID 0x46434D02
eco1-scan-shift            PASS    chains of 418, 2727, 2727 and 158 flops,
                                   256 bits each, 0 mismatches
eco1-lane-skew             PASS    receive spread 0.142 / 0.031 ns, transmit
                                   spread 0.312 / 0.366 ns, slow / fast
                                   (``runs/lane_skew_l19.txt``)
eco1-clock-report          PASS    rxclk 2.381 / 0.453 ns, core 2.972 / 0.536
                                   ns insertion / skew, slow
eco1-top-layer             PASS    0 of 43,129 signal nets above Metal5
eco1-passthrough-sdf       PASS    2.5 cycles on every lane, both corners
eco1-view-check            PASS    setup +0.892 ns func slow, hold +0.087 ns
                                   fast
eco1-view-check-kit        PASS    setup +0.530 ns, hold +0.059 ns
eco1-fill-timing           PASS    setup +0.853 ns slow, hold +0.087 ns fast
                                   with fill (+0.892 / +0.087 ns without)
eco1-eco-bench             PASS    13 runs, ``errored`` and ``runt_carry``
                                   among them
eco1-antenna-strict        PASS    largest cumulative ratio 190.7, limit 200
=========================  ======  ==========================================


Before and after
----------------

==============================================  ===============  ===============
figure                                          l16 (1.1)        l19 (revision 2)
==============================================  ===============  ===============
sign-off verdict                                PASS (29)        PASS (30)
cells added, removed, resized, moved (goals)                     0, 0, 0, 0
nets rerouted (goal: at most 22)                                 22
frozen: base layers, pins, pin order,                            0 changes each
outline, clock tree
equivalence with the patched RTL                                 6 of 6 items
resynthesized
synthesized cells                               39,809           39,852
setup, func slow (sign-off)                     +0.892 ns        +0.892 ns
hold, fast (sign-off)                           +0.078 ns        +0.087 ns
setup slow / hold fast, kit's 0.1.4 Liberty     +0.530 /         +0.530 /
                                                +0.057 ns        +0.059 ns
setup slow / hold fast with fill                +0.853 /         +0.853 /
                                                +0.087 ns        +0.087 ns
seven macro pins after the write node, setup                     +2.642 to
                                                                 +3.701 ns
seven macro pins, slew, slow                                     0.145 to
                                                                 0.366 ns
``map_value_q[1:0]`` setup, slow                                 +2.138 /
                                                                 +2.329 ns
worst changed-net slew, slow                                     1.260 ns
clock slew, typical, worst clock pin            137.75 ps        137.75 ps
rxclk / core skew, slow                         0.453 / 0.536    0.453 / 0.536
                                                ns               ns
rxclk port skew, typical (sign-off)             0.2038 ns        0.2037 ns
receive capture spread, slow / fast             0.142 / 0.031    0.142 / 0.031
                                                ns               ns
transmit spread, slow / fast                    0.312 / 0.366    0.312 / 0.366
                                                ns               ns
transmit window before / after txclk, slow      9.197 / 7.984    9.197 / 7.984
                                                ns               ns
wire length (sign-off)                          3,733,320 um     3,736,750 um
cell area (sign-off)                            784,784 um2      784,784 um2
largest strict antenna ratio                    190.7            190.7
static IR drop, VDD / VSS                       0.270% / 0.205%  0.270% / 0.205%
power, workload traffic window                  64.77 mW         64.93 mW
count latency (goal, at most 38)                28 cycles        28 cycles
gate-level simulation                           22 of 22         24 of 24
coverage, lines / branches                      99.435% /        99.438% /
                                                99.317%          99.317%
mutants caught, all / control                   28/30, 18/20     28/30, 18/20
LVS                                             26 of 26         26 of 26
DRC with density rules                          clean            clean
==============================================  ===============  ===============

The 1.1 column is run l19's measurement of the rebuilt 1.1 layout. Where
run l16 reported the same figure (its row of ``runs/signoff.csv``, its own
checks' reports and ``runs/release_1.1.rst``), the two are equal. The two
synthesized-cell counts are those of the netlists that the equivalence
checks compare with: the patched RTL synthesizes to 43 more cells, and the
layout has none more. The wire length of revision 2 is 3,430 um (0.09%)
longer; the ECO's report gives no length per net, so the share of each new
branch was not measured. The macro pin, ``map_value_q`` and changed-net
rows come from the ECO's report (flow extraction, kit's 0.1.4 Liberty),
the rest from the sign-off command and the own checks.

Checks made by hand beside the runs
-----------------------------------

The mutant equivalence proofs of ``make equivalence`` read the RTL under
``rtl/``, so in ``make signoff`` they prove the three survivors on the 1.1
RTL. Beside run l18, in a scratch clone of commit 9b03cc0 with
``eco/rtl.patch`` applied to its ``rtl/``, ``make equivalence`` proved all
three equivalent on the patched RTL as well (``opcode_toggle`` by PDR in 6
min 39 s, ``nand_input`` and ``clear_value`` in under a second), and ``make
equivalence-bad`` found the difference in each of its three mutants. The
patch changes ``fcm_pkg.sv``, which two of the three proof scopes read, and
none of the three modules that hold the survivors. This is not part of
``make signoff``.

Not run or not met
------------------

* The two spare flops of revision 2 are outside the scan chains, so scan
  covers neither them nor the gates that only they feed.
* The rxclk and core skews at the slow corner stay 0.047 and 0.064 ns
  inside their limits, as in 1.1; the cause and the base-layer changes that
  would remove it are in ``runs/revision_2_l17.rst`` and were not tried.
* The ECO stage's pruning of a lost pin's branch and its cut-back of wires
  are judged by the router's markers and the sign-off parasitics, antenna,
  DRC and LVS checks, with no check of the stage's own.
* The recipe of ``make signoff`` that runs the levels side by side was tried
  with a stand-in for the sign-off command before this run, and ran for
  real only in this run.
* ``make ci`` was not run on commit 28d0184 before the release run. It ran
  after it, on a clean clone of 28d0184 with an empty HOME, and passed 4 of
  4 steps in 14 min 14 s.
