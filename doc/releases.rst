Kultarr-FCM releases
====================

Kultarr-FCM is hardened flat as one level, ``kultarr_fcm``, pad ring
included. Releases 1.0 and 1.1 are silicon revision 1 (ID 0x46434D01).
Release 1.2 is revision 2 (ID 0x46434D02), a metal-only ECO on the 1.1
database with its own level, ``kultarr_fcm_eco1``. Release 1.3 is revision
3 (ID 0x46434D03), a full-mask revision that takes the revision 2 function
into the RTL. Release 1.3.1 is the layout of 1.3, rebuilt in one pass and
signed off with the bench tests that 1.3 lacked; the chip and its ID are
those of 1.3. The head builds only the current revision. Revisions 1 and 2
are built from their releases' commits.

Every release was signed off by one run of ``make signoff`` in a clean
clone of its commit, placed beside the specification's locked limits, with
an empty build folder. Times below are UTC, read from the run records and
the commit times.

Releases
--------

=======  ========  ===========  ===========  =========================================  ======================================
release  revision  commit       run          date                                       command
=======  ========  ===========  ===========  =========================================  ======================================
1.0      1         a348f6b      l14          2026-12-24, 19:16 to 22:56 (3 h 41 min)    ``make signoff``
1.1      1         f6d60c0      l16          2026-12-25, 09:36 to 13:51 (4 h 15 min)    ``make signoff SIGNOFF_ARGS=--record``
1.2      2         28d0184      l19          2026-12-25 21:37 to 2026-12-26 00:35       ``make signoff SIGNOFF_ARGS=--record``
                                             (2 h 58 min)
1.3      3         caf2e81      l35          2026-12-26 15:19 to 17:56 (2 h 37 min,     ``make signoff SIGNOFF_ARGS=--record``
                                             ECO rounds restarted at 16:10, 16:46)
1.3.1    3         21d3609      l37          2026-12-27, 05:41 to 07:47 (2 h 6 min)     ``make signoff SIGNOFF_ARGS=--record``
=======  ========  ===========  ===========  =========================================  ======================================

Each run's verdict lines are in ``runs/signoff_l14.txt``,
``runs/signoff_l16.txt``, ``runs/signoff_l19.txt``,
``runs/signoff_l35.txt`` and ``runs/signoff_l37.txt``, and its record in
``runs/release_1.0.rst``, ``runs/release_1.1.rst``,
``runs/release_1.2.rst``, ``runs/revision_3_mends.rst`` and
``runs/release_1.3.1.rst``. ``runs/runs.csv`` has a row for each.

Main figures
------------

Timing, power, IR drop, coverage and mutants are the sign-off command's.
Skews come from ``make clock-report`` on the sign-off extraction. Slow
corner 1.08 V 125 C, fast corner 1.32 V -40 C.

=====================================  ===============  ===============  ==================  ============
figure                                 1.0, l14         1.1, l16         1.2, l19            1.3, l35
                                                                                             and 1.3.1, l37
=====================================  ===============  ===============  ==================  ============
sign-off verdict                       PASS, 30 passed  PASS, 29 passed  PASS, 30 passed     PASS, 29 passed
setup WNS, every mode and corner       +0.267 ns        +0.892 ns        +0.892 ns           +0.620 ns
hold WNS, every mode and corner        +0.073 ns        +0.078 ns        +0.087 ns           +0.088 ns
power, workload traffic window         63.3 mW          64.77 mW         64.93 mW            69.64 mW
static IR drop, VDD / VSS              0.25% / 0.21%    0.27% / 0.20%    0.270% / 0.205%     0.303%, worse rail
line / branch coverage                 99.4% / 99.3%    99.4% / 99.3%    99.438% / 99.317%   99.451% / 99.329%
mutants caught, all / control          28/30, 18/20     28/30, 18/20     28/30, 18/20        28/30, 19/20
synthesized cells                      39,809           39,809           39,852              41,535
cell area, no fill, decap or tap       763,276 um2      784,784 um2      784,784 um2         825,786 um2
rxclk / core skew, slow                0.314 / 0.508    0.453 / 0.536    0.453 / 0.536 ns    0.340 / 0.375
                                       ns               ns                                   ns
=====================================  ===============  ===============  ==================  ============

Run l37 gave every figure of the last column to the digit that l35 gave.
The l19 column is revision 2 (``kultarr_fcm_eco1``). Run l19 also rebuilt
1.1, and its ``kultarr_fcm`` figures equal l16's to the last digit. The
39,852 cells of revision 2 are the patched RTL resynthesized as the
reference of its equivalence check. The layout has no more cells than
1.1's.

Commits that hold their own records
-----------------------------------

The sign-off command's ``record`` check compares a run's main figures with
``runs/signoff.csv`` (within 2%, a slack within 2% of the period). A
release run made with ``--record`` writes the file and compares nothing,
and its rows are committed after the run. The commit that a release was
built from therefore need not hold that release's rows. To rebuild a
release and have ``record`` judge it, use the commit that holds them:

=======  ================================  ==========================  ==========================================
release  rebuild and sign off at           command                     rows in ``runs/signoff.csv`` there
=======  ================================  ==========================  ==========================================
1.0      a348f6b                           ``make signoff``            ``kultarr_fcm``, written by run l13 on the
                                                                       same layout, which l14 matched (21 of 21
                                                                       record items)
1.1      61442a6                           ``make signoff``            ``kultarr_fcm`` of run l16 (added in
                                                                       ad48495)
1.2      bce1cb4                           ``make signoff``            ``kultarr_fcm`` and ``kultarr_fcm_eco1``
                                                                       of run l19
1.3      6150638                           ``make signoff``            ``kultarr_fcm`` of run l35
1.3.1    c604cb1                           ``make signoff``            ``kultarr_fcm`` of run l37
=======  ================================  ==========================  ==========================================

Commits 61442a6 and bce1cb4 differ from f6d60c0 and 28d0184 in documents
and run records only (``git diff --stat``), so they build the same layouts.

At the release commits themselves:

* f6d60c0 holds the ``kultarr_fcm`` rows of development run l15, not
  l16's. Run l16 was made there with ``--record``.
* 28d0184 holds no ``kultarr_fcm_eco1`` row. ``make signoff`` there fails
  ``record`` on revision 2 for want of a row, as development run l17 did.
  Run it as ``make signoff SIGNOFF_ARGS=--record``, which is how run l19
  was made.

We counted the rows at every commit named here with
``git show COMMIT:runs/signoff.csv | grep -c '^kultarr_fcm,'`` and the same
for ``'^kultarr_fcm_eco1,'``:

=======  =================  ======================
commit   ``kultarr_fcm``    ``kultarr_fcm_eco1``
=======  =================  ======================
a348f6b  19                 0
f6d60c0  20                 0
ad48495  20                 0
61442a6  20                 0
28d0184  20                 0
bce1cb4  20                 20
caf2e81  20                 20
6150638  20                 20
21d3609  20                 20
c604cb1  20                 20
=======  =================  ======================

Release 1.0 has 19 rows, without the ``multicycles`` figure that later
runs record.

Old releases beside today's lock
--------------------------------

The lock now holds only ``signoff/kultarr_fcm.limits.toml``. That file has
the same bytes at every commit named here and in the working tree, so the
``kultarr_fcm`` configuration of every release passes the lock check. The
limits of ``kultarr_fcm_eco1`` left the lock with revision 3. A
configuration without a locked limits file passes the lock check with a
note, and its limits are then its own. At bce1cb4 the file
``signoff/kultarr_fcm_eco1.limits.toml`` equals the chip's limits line for
line.

We ran the lock check alone (``signoff run CONFIG --only lock``) in exports
of a348f6b, 61442a6 and bce1cb4, each beside a copy of today's lock, on
2026-12-26::

    a348f6b  kultarr_fcm       PASS  lock  2 of 2 items passed
    61442a6  kultarr_fcm       PASS  lock  2 of 2 items passed
    bce1cb4  kultarr_fcm       PASS  lock  2 of 2 items passed
    bce1cb4  kultarr_fcm_eco1  PASS  lock  1 of 1 items passed
             note: this configuration includes no locked *.limits.toml, so its limits are its own

While the lock held the revision 2 limits as well, a rebuild of 1.0 or 1.1
from its own commit reported that file as missing. This no longer happens.
No release was rebuilt with today's tools. Only the lock check ran.

Release 1.0
-----------

Release 1.0 is the first full build: the RTL frozen at 43ea42b with 46
terms, both modes' constraints, and the flow to a filled and sealed GDS.
Run l14 passed 30 sign-off checks, and every own check of the time passed
(four-state simulation, scan shift, lane skew, clock report, the 64-term
bench, signal layers above Metal5, pass-through with SDF delays, and the
hand-off views). It repeated development run l13 to the last digit.

What 1.0 left open:

* a setup margin of +0.267 ns, on paths from the SPI bridge into the term
  registers;
* the stricter reading of the kit's antenna deck, which failed at 234.3
  inside the flow-tag SRAM (``runs/antenna_strict_l14.txt``);
* four surviving mutants;
* timing on the kit's 0.1.4 Liberty, +0.044 ns setup and +0.041 ns hold.

Release 1.1
-----------

Release 1.1 keeps the RTL, outline, pinout and limits of 1.0 and closes
what 1.0 left open:

* a diode at every SRAM input before global routing, antenna repair with
  margin, and ``make antenna-strict`` in ``make signoff`` (largest ratio
  190.7 in l16);
* decap cells before detailed routing, 1,126.9 pF left after the ECO
  rounds;
* 64 groups of spare cells (448 logic cells, flops 6 on rxclk, 56 on the
  core clock, 2 on sclk);
* two-cycle paths from the bridge's term port, with ``make
  term-write-proof``;
* the flow timed on the kit's 0.1.4 Liberty, with ``make view-check-kit``
  (+0.530 / +0.057 ns) and ``make fill-timing`` (+0.853 / +0.087 ns with
  the fill as a grounded net);
* the runt counter survivor caught by ``runt_carry`` in ``make bench``, and
  the other three proved equivalent by ``make equivalence``;
* ECO rounds that leave clock sinks at the size and place the tree was
  built for, which fixed the 154.36 ps typical clock slew of development
  run l15.

``make ci`` passed 4 of 4 steps on clean clones of f6d60c0 and 61442a6
with an empty HOME.

What 1.1 left open: the flow does not time the typical corner, lane skew
with the metal fill was not measured, and the rxclk and core skews at the
slow corner rose to 0.453 and 0.536 ns (0.047 and 0.064 ns inside their
limits). The skew rise was later traced to the spare flops
(``runs/revision_2_l17.rst``).

Release 1.2
-----------

Revision 2 changes the flow table so that an errored frame whose D_ID and
S_ID miss the valid entry at its index leaves that entry unchanged, and
reads ID 0x46434D02. The RTL, model and testbench changes were patches in
``eco/`` applied to a copy. The ECO script reconnected eight spare cells of
the 1.1 database and routed only the 22 changed nets, with every other net
held. Its [frozen] table found no change in base layers, pins, pin order,
outline or clock tree, and no cell was added, removed, resized or moved.
``make signoff`` built 1.1 and then the ECO, and signed off both levels
side by side.

Run l18, the first attempt at commit 9b03cc0, stopped at ``make
eco-synth`` on a file list read as one name. Commit 28d0184 fixed it. ``make
ci`` passed 4 of 4 on a clean clone of 28d0184 in 14 min 14 s, after the
release run. The layout picture of revision 2 with its changed nets is
``doc/kultarr_fcm_eco1.png`` at bce1cb4.

What 1.2 left open: the two spare flops that hold ``errored_q`` and
``tag_miss_q`` are outside the scan chains, the skews stay as in 1.1, and
the ECO stage's pruning of wiring has no check of its own beside the
router and sign-off checks.

Release 1.3
-----------

Revision 3 is a new build of every layer. It takes the revision 2 function
into ``rtl/``, ``model/``, ``tb/`` and ``tests/cases``, reads ID
0x46434D03, and removes ``eco/`` and the ``kultarr_fcm_eco1``
configuration. Its RTL also mends three faults of the first revision 3 RTL:
the frame CRC is taken in FC-FS bit order, each frame is matched with the
TERM_CONTROL fields in force at its SOF, and the SPI port refuses commands
while the core is held in reset. In the base layers it places each clock
root from its pad's own core-side pin, keeps the spare flops out of the
tree build and hangs each on an ungated leaf of its own clock, places spare
groups wherever logic sits (the macro channels included), and puts every
functional flop in a scan chain. The outline stays at 1904 x 3080 um.

============================================  ==================================
release commit                                caf2e81
release run, date                             l35, 2026-12-26 15:19 to 17:56
command                                       ``make signoff SIGNOFF_ARGS=--record``
                                              in a clean clone of 7434c73,
                                              brought to 0587b14 and caf2e81
                                              as below
commit holding the run's own rows             6150638
rebuild and sign off there                    ``make signoff``
row count (``kultarr_fcm``) at that commit    20
============================================  ==================================

Run l35 was started in a clean clone of 7434c73 with an empty build folder
and HOME. Its stages up to detailed routing are those of 7434c73. The ECO
rounds were stopped twice and run again in the same clone, at 6116152 and
then at 0587b14, when the spare flops were found at the ends of their
trees on the extraction (``runs/revision_3_mends.rst``). Before the sign-off
command started, the clone was brought to caf2e81, which adds a bench test
and changes no flow file, so the command and the own checks ran the bench
of caf2e81. The earlier revision 3 runs and the changes that followed them
are in ``runs/revision_3_development.rst`` and
``runs/revision_3_mends.rst``.

Release 1.3.1
-------------

Release 1.3.1 adds bench tests and changes no RTL or flow file. The flows
run reads a flow entry's other words before its tag after a chip reset,
reads the entry held by the holding register again after a monitor reset,
and reads MAX_LATENCY after frames that match no rule; the workload run
reads MAX_LATENCY exactly. Four named mutants of the holding register and
of the count latency, which the earlier bench let pass, are caught, and
``make bench-mutants`` runs them in ``make ci``.

============================================  ==================================
release commit                                21d3609
release run, date                             l37, 2026-12-27 05:41 to 07:47
command                                       ``make signoff SIGNOFF_ARGS=--record``
                                              in a clean clone of 21d3609
commit holding the run's own rows             c604cb1
rebuild and sign off there                    ``make signoff``
row count (``kultarr_fcm``) at that commit    20
============================================  ==================================

Run l37 built every stage in one pass from one commit, with an empty build
folder and HOME, and ran the sign-off command and every own check on that
layout. Its recorded figures equal l35's but for the bench's half-word
count, and ``make picture`` on its database gives the committed picture
byte for byte (``runs/release_1.3.1.rst``). Run l36 at 77a6fb6 was
stopped in its first ECO round when the workload test was added.
