Revision 3 mends: layout runs
=============================

Commit 0a359d2 mends three faults of the revision 3 RTL: the frame CRC is
taken in FC-FS bit order, each frame is matched with the TERM_CONTROL
fields in force at its SOF, and the SPI port refuses commands while the
core is held in reset. The bench tests for the three are in the frames,
spi and resets runs (2ad24d5). These runs laid the mended RTL out and
signed it off.

Runs
----

=====  =========  ==========================================================
run    commit     what it was and where it stopped
=====  =========  ==========================================================
l31    a52ac42    the flow of the last development runs on the unmended
                  RTL, started as a pathfinder. Stopped by hand in the clock
                  tree stage once l32 had started.
l32    0a359d2    the mended RTL, with the 368 frame-copy flops behind one
                  clock gate, to the filled GDS. The first ECO round
                  stopped with ODB-0370 and ran again with 7436f1e. The
                  sign-off command ran at 7436f1e (see below).
l33    b578f8a    as l32 with one frame-copy clock gate per term, not
                  committed. Stopped after the clock tree stage.
l34    c052a54    frame copies on the ungated clock, from synthesis, with
                  the frozen outline and the placement density of 6cb95c0
                  and the spare trim of 7434c73 (the first clock tree run
                  stopped at the spare check, see below).
l35    7434c73    the release run, ``make signoff SIGNOFF_ARGS=--record``
                  in a clean clone with an empty build folder and HOME.
                  Stopped twice in the ECO rounds and restarted there, at
                  6116152 and then at 0587b14, in the same clone and build
                  folder (see below).
=====  =========  ==========================================================

Run l32
-------

The first ECO round stopped in repair_timing::

    [ERROR ODB-0370] Attempt to disconnect term SCD of dont_touch instance u_core.u_matcher.g_term\[25\].value_q\[21\]$_DFFE_PN0N_

The rounds hold every clock sink dont_touch, and a cloned gate takes some
of its loads along. The rounds now clone no gates (7436f1e), and the same
round then took the slow-corner setup from -2.426 ns (13 endpoints) to
+0.473 ns.

The sign-off command failed four groups::

    FAIL  crossings    13 of 14 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_fifo.wr_pointer_q[2] (rxclk) to u_core.u_fifo.u_wr_gray_sync.stage_q[2] (core).
    FAIL  clocks       17 of 19 items passed
            fail slew/func/typ_1p20V_25C: 272.98 ps (at most 150), u_core.u_matcher.g_term[18].and_next_q$_DFFE_PN0P_/CLK; 10 of 6489 pins over
    FAIL  goals        1 of 2 items passed
            fail die_area_um2: 5.9265e+06 (at most 5.8643e+06)
    FAIL  record       16 of 22 items passed

Every other group passed, DRC, LVS, IR drop, gate-level simulation,
coverage and mutants among them, with setup at +0.756 ns and hold at
+0.089 ns. The project's clock report on the command's extraction read a
core skew of 0.621 ns against 0.6, from the flow-tag macro (2.498 ns) to
``g_term[29].frame_and_next_q`` (3.119 ns).

* Crossings. Bit 2 of the FIFO's Gray write pointer equals bit 2 of the
  binary pointer, and this netlist keeps one flop for both under the binary
  name. The synchroniser entry names it beside ``wr_gray_q`` (c052a54).
* Die area. The floorplan stage sized the core from each netlist at 52%
  utilization, so the 370 new flops grew the die to 1913 x 3098 um. The
  outline is now held at the frozen 1904 x 3080 um, 53.1% with scan flops
  (6cb95c0).
* Clock slew. The leaf net of term 18 had 1,555 um of wire over 543 um of
  pins. The placer had put matcher registers above the lowest counter
  macro, and global routing took 44 nets round it. From the same pdn
  database, global placement at target densities of 0.60, 0.65 and 0.70 left
  37, 0 and 0 matcher registers above the macro. The flow uses 0.65
  (6cb95c0).
* Core skew. The frame copies behind one gate were the latest core sinks.
  With a gate per term (l33) the copies were the earliest and the term
  registers the latest, 0.718 ns on the placement estimates. The copies are
  now enable flops on the ungated clock (c052a54).

Run l34
-------

The first clock tree run of l34 put every spare inside its tree's spread,
and then repair and legalization moved two rxclk lines::

    cts: rxclk sinks 2.432 to 2.703 ns, spare flops 2.491 to 2.772 ns at the slow corner
    Error: cts.tcl, 955 cts: a spare flop is an end of the rxclk tree

A spare on its own line within 20 ps of an end now loses the last of its
small buffers, or gets one more, before the final check (7434c73). The
second run trimmed two::

    cts: spare spare_8_flop at 2.772 ns, one small buffer taken out
    cts: spare spare_11_flop at 2.691 ns, one small buffer taken out
    cts: rxclk sinks 2.451 to 2.719 ns, spare flops 2.493 to 2.687 ns at the slow corner
    cts: core_clk sinks 2.800 to 3.199 ns, spare flops 2.926 to 3.111 ns at the slow corner
    cts: sclk sinks 1.749 to 2.945 ns, spare flops 1.838 to 2.206 ns at the slow corner

After global routing 27 nets had guides of more than 2.5 times their span,
against 44 in l32, and none of them was a matcher clock net. Setup was
+0.112 ns after global routing, -0.775 ns (5 endpoints) after detailed
routing and +0.500 ns after the first ECO round.

The sign-off command ran on l34's final database at 7434c73, without
``--record``::

    SIGNOFF FAIL kultarr_fcm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Setup was +0.728 ns and hold +0.086 ns, and the worst clock pin slewed
111.26 ps at the typical corner. The project's clock report on the same
extraction read a core skew of 0.371 ns and an rxclk skew of 0.339 ns
without the spares (0.508 and 0.314 ns in l14), but failed two spare rules::

    FAIL  rxclk: spare flop spare_4_flop/CLK is the latest sink at 2.6910 ns, the latest other sink at 2.6068 ns
    FAIL  core: spare flop spare_66_flop/CLK is the latest sink at 2.8372 ns, the latest other sink at 2.8372 ns

The tree stage judges the spares on placement estimates, where the lines of
``spare_4_flop`` and ``spare_8_flop`` lay 0.11 ns before the latest rxclk
register; on the extraction they came 0.07 to 0.08 ns after it. The ECO
rounds now judge the spares on the previous stage's extraction and move
those within 20 ps of an end (6116152, 0587b14). The first version moved
late spares on shared leaves up one tree level; in l35 that left
``spare_66_flop`` at 0.195 ns of clock slew at the slow corner and
``spare_28_flop`` level with the latest core sink, so a late spare now moves
first to a nearby leaf 50 ps inside the spread.

The mutant check of l34 counted 27 of 30 and 17 of 20, against 28 and 18
before: three new survivors lie in the frame copies (``frame_start`` held
or inverted as the load condition of one term's copy).

Run l35
-------

The release run rebuilt every stage from a clean clone. Its first ECO
round on the extraction moved ten spares (four rxclk lines lost one or two
small buffers, two core spares moved to leaves of middle_west, four bank1
spares went one level up), and the second round took one more small buffer
from ``spare_0_flop``. The sign-off command passed::

    SIGNOFF PASS kultarr_fcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed in the run but the power report and its bad case,
which stopped on ``u_running_sync`` and the ECO's ``eco_pin_*`` buffers
having no unit, and on a cut that fell on a line end. With the scripts of
03a8556 both passed on the same sign-off folder. The clock report on the
sign-off extraction, slow corner::

    rxclk  all           433     2.609     2.268   0.340  u_core.u_passthrough.middle_q[13]$_DFF_PN0_/CLK / u_core.u_rx_capture.capture_q[7]$_DFF_PN0_/CLK
    core   all          5897     2.840     2.466   0.375  u_core.u_flow_table.u_flow_frames.u_macro/A_CLK / u_core.u_counter_engine.frames_read_q[63]$_DFF_P_/CLK
    PASS  79 spare flops, 79 on ungated leaves

=================================  ==========  ==========  ==========
figure                             l32         l34         l35
=================================  ==========  ==========  ==========
die                                1913 x      1904 x      1904 x
                                   3098 um     3080 um     3080 um
setup WNS, slow                    +0.756 ns   +0.728 ns   +0.620 ns
hold WNS, fast                     +0.089 ns   +0.086 ns   +0.088 ns
clock slew, typical                272.98 ps   111.26 ps   111.51 ps
core skew, slow                    0.621 ns    0.371 ns    0.375 ns
rxclk skew, slow, all sinks        0.381 ns    0.423 ns    0.340 ns
spare flops at an end              0           2           0
power, workload window             66.26 mW    69.65 mW    69.64 mW
mutants, all / control             28/30,      27/30,      28/30,
                                   18/20       17/20       19/20
=================================  ==========  ==========  ==========

The rxclk root's output net is 281.94 um long in l35 (``make root-net``),
against 1198.6 um in l16 by the same measure and 526 um in l14.

Not run or not done
-------------------

* The stages of l35 were not rebuilt from one commit in one pass: the ECO
  rounds ran twice more in the same build folder after fixes, and the
  power report ran by hand after its fix. A rebuild at caf2e81 or later
  builds the same layout, since no flow file changed after 0587b14.
* The three matcher survivors of l34 are caught by the test of caf2e81 when
  applied by hand, but the command draws its mutants at random and l35's
  draw did not include them.
* Timing with the metal fill read +0.272 ns of slow setup against +0.620 ns
  without, with the fill taken as a grounded net.
