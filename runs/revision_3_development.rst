Revision 3 development runs
===========================

Revision 3 takes the revision 2 flow-table rule into the RTL (commit
944d209, ID 0x46434D03) and fixes the rxclk root, the spare flops and the
spare grid in the base layers. These runs took the new clock tree stage to
a routed, signed-off layout once, and found two sign-off misses and one
spare rule broken on the extraction. The release run of 1.3 has not been
made.

Runs
----

=====  =========  ==========================================================
run    commit     what it was and where it stopped
=====  =========  ==========================================================
l20    1e2b1ba    ``make signoff`` in the development checkout, every stage
                  from synthesis. Sign-off ended with two failed items (see
                  below). Its own checks did not run, because the views
                  target rebuilt the stages from the clock tree on after
                  ``flow/cts.tcl`` had changed underneath it, and we
                  stopped it. The clock report and lane skew were run by
                  hand on its final database and the command's extraction.
l21    a26822e    release attempt from a clean clone, stopped by hand in
                  synthesis when the spare margins were widened (be30f8b).
l22    be30f8b    release attempt, stopped in the clock tree stage: no
                  line from the nearest trunk brought ``spare_56_flop``
                  inside the core spread.
l23    83cfdcd    release attempt, stopped in the clock tree stage: no
                  line for ``spare_14_flop`` fitted under the sclk median.
l24    07faab7    release attempt, stopped by hand in the clock tree
                  stage once l20's sign-off had shown the two misses.
l25    6422028    stages from the clock tree on, from l20's placed database
                  (the stages up to placement are unchanged since 1e2b1ba).
                  Stopped in the clock tree stage: the straight-box macro
                  test left ``spare_2_flop`` no rxclk trunk.
l26    6c8265d    as l25. Stopped in the clock tree stage: no line brought
                  ``spare_18_flop`` into the first half of the core spread,
                  because the core leaves round the flow logic stand late.
l27    386c896    as l25, with leaves up to 80 ps before the latest sink and
                  a fallback line. Stopped: no line for ``spare_18_flop``.
l28    f6c5948    as l25. Stopped: still no line for ``spare_18_flop``.
l29    e5202f9    as l25, with every line printed and a last fallback to a
                  leaf. Stopped: no trunk and no leaf at all for
                  ``spare_18_flop``, which stands in a macro channel within
                  20 um of a macro edge, where every path touched the halo
                  box of the clear-path test.
l30    fbaa8e8    as l25, with the macro outlines alone as obstacles. The
                  clock tree stage completed; we stopped the run there, at
                  the end of the session, before global routing.
=====  =========  ==========================================================

Run l30
-------

The clock tree stage of fbaa8e8 put 46 spares on leaves and gave 39 a line
of their own. On the placement estimates every spare lies inside its
tree's spread and the spare leaves slew at most 0.080 ns at the typical
corner and 0.110 ns at the slow one::

    cts: 85 spare flops on leaves, 39 of them on leaves of their own
    cts: rxclk sinks 2.305 to 2.761 ns, spare flops 2.360 to 2.577 ns at the slow corner
    cts: core_clk sinks 2.700 to 3.199 ns, spare flops 2.752 to 3.104 ns at the slow corner
    cts: sclk sinks 1.764 to 2.952 ns, spare flops 1.850 to 2.207 ns at the slow corner
    cts: slow  setup WNS   0.057 TNS     0.000 (0 endpoints)  hold WNS   0.098 TNS     0.000 (0 endpoints)
    cts: fast  setup WNS   1.984 TNS     0.000 (0 endpoints)  hold WNS   0.016 TNS     0.000 (0 endpoints)

The core spread on the estimates grew from 0.462 ns (l20) to 0.499 ns. The
latest core sink moved from 3.113 to 3.199 ns, and the lines now load some
trunk and delay nets of the core tree (for example ``bank1_delay1_8``),
which the tap balance had already settled. That is a likely cause, not yet
traced. Twenty lines were built and torn down for some spares, so the stage
took about 45 minutes against 17 in l20.

Run l20
-------

Placement put 85 spare groups (rxclk 14, core 67, sclk 4), against 64 in
release 1.1. The floorplan check on the placed database found every core
register within 300 um of two core spare flops (worst 269.0 um), every
rxclk register within 229.1 um of an rxclk spare flop and every sclk
register within 264.2 um of an sclk one. Utilization is 53.80% with the
spares and 53.37% without. The rxclk root now sits at y 1544.1 um beside
its pad pin at 1540.0 um (2447.6 um in l16).

The tree stage held the spares out of the build and the tap balance, then
put 66 of them on leaves and gave 19 a line of buffers of their own, since
the receive capture and launch leaves take none. On the placement
estimates every spare lay inside its tree's spread and the worst spare
leaf slewed 0.055 ns at the typical corner. Timing after global routing
was -0.045 ns at the slow corner, and +0.462 ns after the two ECO rounds.

The sign-off command passed every other group and failed two::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_flow_table.u_flow_frames.u_macro/B_ADDR[1] 0.3872 ns (at most 0.38)
    FAIL  clocks       17 of 19 items passed
            fail slew/func/typ_1p20V_25C: 171.36 ps (at most 150), spare_46_flop/CLK; 1 of 6117 pins over

``spare_46_flop`` sat below ``u_count_frames0`` and its leaf in the channel
above it, 270 um apart in a straight line, and the router took 1,013 um of
wire round the macro. The address pin's net ran 1,413 um from a buf_16 in
the middle band round ``u_flow_tags`` to the pin edge of
``u_flow_frames``. The ECO rounds sized drivers and buffered drivers, which
does not shorten such a wire.

The clock report on the command's extraction, slow corner::

    rxclk  all           432     2.608     2.176   0.432  u_core.u_fifo.storage_q[29]$_DFFE_PN0P_/CLK / spare_0_flop/CLK
    rxclk  no spares     418     2.579     2.176   0.403  u_core.u_fifo.storage_q[29]$_DFFE_PN0P_/CLK / u_core.u_rx_capture.capture_q[7]$_DFF_PN0_/CLK
    core   no spares    5469     2.853     2.293   0.560  u_core.u_flow_table.u_flow_frames.u_macro/A_CLK / u_core.u_matcher.read_data[1]$_DFF_PN0_/CLK
    FAIL  rxclk: spare flop spare_0_flop/CLK is the latest sink at 2.6075 ns, the latest other sink at 2.5787 ns

``spare_0_flop`` is on a line of its own that read 0.12 ns before the latest
rxclk register on the placement estimates. The estimates overstate the
tree's long wires, which the line has fewer of, so on the extraction the
tree came 0.19 ns earlier and the line only 0.03 ns. The route stage's
extraction had also shown ``spare_37_flop``, on a late core leaf, 0.8 ps
after every core register.

Lane skew passed at both corners (receive capture spread 0.130 ns slow and
0.028 ns fast, transmit valid 9.039 ns before and 8.102 ns after txclk,
spread at the pins 0.305 ns).

Skew
----

The rxclk skew without spares is 0.403 ns (0.453 in l16, 0.314 in l14).
The root is back beside its pad, and the ends are the FIFO storage
registers (earliest) and the capture register of lane 7 (latest), which the
receive latency step holds back to 2.5 ns on the estimates. The remaining
gap to l14 lies between the west and east taps, which the tap balance
equalizes on the placement estimates.

The core skew is 0.560 ns (0.536 in l16, 0.508 in l14). Its earliest sink
is the clock pin of ``u_flow_frames``, which the tree stage keeps 0.42 ns
ahead of the latest register on purpose, because the SRAM read paths are
the longer ones. The latest is ``u_matcher.read_data[1]``. Without the
macro lead the register spread is the smaller part of the figure. Neither
clock reached the l14 figures in l20, and the margin to the limits (0.5 and
0.6 ns) is 0.097 and 0.040 ns.

Fixes
-----

* A spare goes on a leaf only with its registers 50 ps after the earliest
  sink and 80 ps before the latest, and a line of its own gets small
  buffers until its spare lies 40 ps after the earliest sink. The line must
  end in the first half of the spread, from one of the twenty nearest trunk
  nets, or else the earliest line that stays 80 ps before the latest sink
  is kept (be30f8b to 386c896, after the stops of l22, l23 and l26).
* A leaf or a line needs an L-shaped path to the spare clear of every macro
  and its 20 um halo, and a line's buffers follow that path (6422028,
  6c8265d).
* The ECO rounds put a sg13g2_buf_8 at every macro input that misses its
  slew limit, beside sizing its driver (6422028).

Not run or not done
-------------------

* Routing and sign-off of the l30 clock tree, and so the check on the
  extraction that no spare on a line of its own sets an end of its tree,
  and that the ECO's macro-pin buffers clear the fast-corner slew miss.
* The release run of 1.3, and with it the power baseline, the record rows,
  the revision 3 picture and the own checks of a release layout.
* Loading a trunk net with a spare line after the tap balance shifts the
  registers below it. Building the lines before the balance, or only from
  the pad side of the taps, was not tried.
* l20's own checks through ``make signoff``. The clock report and lane skew
  ran by hand as above. The stricter antenna reading ran on l20's GDS.
