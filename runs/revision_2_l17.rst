Revision 2: development run l17
===============================

Run l17 is the metal-only ECO of revision 2 on the final database of run
l16 (release 1.1), made in the development build with the ECO scripts of
commit 3a61604: ``make eco-sources eco-synth eco-layout eco-gds
eco-picture``, then the sign-off command on
``signoff/kultarr_fcm_eco1.toml`` with eight to ten jobs and the own checks
of revision 2 on its layout. It is not the release run. The 1.1 database was
a copy of run l16's ``final.odb``, ``final.def``, ``final.v`` and
``final.gds``, not a rebuild, and the build folder was not empty. The
release run, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone,
rebuilds both and is still to be made.

The mapping
-----------

The patched RTL adds two registers to the flow table, ``errored_q`` (loaded
with the request, reset by ``rst_n``) and ``tag_miss_q`` (the merge stage's
miss, loaded every cycle), and gates ``write_q`` into the tag and count
writes. In the 1.1 netlist the write node is a NOR2 (``_35864_``) of the
buffered ``write_q`` and ``!clear_active``, followed by the inverter that
drives ``count_write``; ``tag_enable`` and ``A_REN`` are formed from its
output, and two buffers carry it to the count macros. ``eco/connect.tcl``
checks each of these connections before it moves a pin.

.. list-table::
   :header-rows: 1

   * - function
     - spare cell
     - inputs
   * - ``errored_q``
     - ``spare_29_flop``
     - D from ``spare_58_mux2``, RESET_B from the core reset branch ``net10748``
   * - load enable
     - ``spare_58_mux2``
     - S ``net9137`` (``!request_valid``), A0 ``net9287`` (errored bit), A1 ``errored_q``
   * - ``tag_miss_q``
     - ``spare_14_flop``
     - D ``net9289`` (the buffered NAND4 that the merge stage reads as ``!flow_hit``)
   * - ``!(errored_q & tag_miss_q)``
     - ``spare_14_nand2``
     -
   * - ``write_kept``
     - ``spare_9_nand2``, ``spare_9_inv``
     - ``net13415`` (buffered ``write_q``); output to ``_35864_``/A
   * - ID bit 1
     - ``spare_34_nor2``, ``spare_34_inv``
     - ``_06435_`` (address 0) or ``_07146_`` (address 4), into ``_52374_``/B1
   * - ID bit 0
     - ``spare_54_low``
     - tie-low in place of ``_06435_`` on ``_52388_``/B1

Each spare was the nearest of its kind whose pins no other net's Metal2
covers; a first mapping with the nearest cells alone (spare groups 1, 7, 9
and 14) left the router short of access to three output pins.

Routing only the changed nets
-----------------------------

Twenty-two nets change: eight new nets, seven 1.1 nets that gain or lose a
pin, and the tie nets of the seven spare groups used. The flow's ECO method
would reroute about 2,400 others (design review row E1). ``eco/route.py``
reads the patched DEF into a scratch session, turns every other net's
routing into special wiring, and routes only the changed nets. Four
attempts led to the stage as it stands.

#. Changed nets destroyed and routed whole, every other net held. The router
   stopped at 8 markers, all at pins: the old access to a pin of a rerouted
   net was no longer free of its neighbours, and three spare pins lay under
   other nets' Metal2. The held wiring also lacked the router's RECT
   patches, which the path iterator of OpenDB leaves out; they are now read
   from the wire's codes (71,970 patches in the patched DEF).
#. Nets that only gain a pin kept with their wiring. The detailed router
   routes any net that has guides from scratch, so the kept wiring was
   replaced, and net9289's new route wandered 500 um west.
#. Each changed net keeps its 1.1 wiring less the branch to a lost pin
   (pruned back to the first junction, a wire cut back to its last
   connection), the kept wiring is offered as a pin of the net, and the old
   pins leave the net for the session. 10 markers remained, all where a
   spare group's tie net ran over the pins used. The tie nets are now
   routed again whole inside their group, the spares were chosen by pin
   clearance, and the inputs of ``spare_9_nand2`` swapped; 0 markers.
#. Offered all of its kept wiring, net9289's branch went round the flow
   macros. The tap is now the kept shapes within 60 um of the one nearest
   to each new pin. Held as the net's own special wiring, the rest of the
   kept wiring made the global router skip the seven tapped nets
   (14 nets routed of 21), and the sign-off command's parasitics check
   failed on them: ``7 of 43061 loaded nets have no or partial parasitics
   (unrouted or open?): _06435_, _07146_, net10748, net13415, net9137 and 2
   more``. The rest is now held under a net of its own, the stage fails
   when a net with a new pin gets no new wiring, and all 21 nets route with
   0 markers at the seventh iteration.

Antennas were repaired by layer changes only (``repair_antennas
-jumper_only``: 3 nets in the first attempt); the spliced layout has 0
nets over the ratio in OpenROAD's checker.

Results
-------

From ``eco/final.tcl`` (the flow's own extraction, kit Liberty 0.1.4) at
the slow corner for setup and slew, and the fast corner for hold:

.. list-table::
   :header-rows: 1

   * - pin
     - setup ns
     - hold ns
     - slew ns
   * - tag A_MEN
     - 2.642
     - 0.188
     - 0.366
   * - tag A_WEN
     - 3.701
     - 0.254
     - 0.300
   * - tag A_REN
     - 3.083
     - 0.192
     - 0.279
   * - frames B_MEN, B_WEN
     - 3.015, 3.021
     - 0.545, 0.547
     - 0.145
   * - words B_MEN, B_WEN
     - 3.005, 3.011
     - 0.552, 0.553
     - 0.147
   * - ``map_value_q[0]``/D
     - 2.138
     - 0.275
     - 0.235
   * - ``map_value_q[1]``/D
     - 2.329
     - 0.250
     - 0.210

The worst slew on a changed net is 1.260 ns on ``_06435_`` (NOR2 of the
register map, now with a 460 um branch to ``spare_34``), then 1.108 ns on
``_07146_`` and 0.962 ns on ``net9289``, against the Liberty limit of
2.507 ns.

The sign-off command on ``kultarr_fcm_eco1``, against run l16 on
``kultarr_fcm``:

.. list-table::
   :header-rows: 1

   * - figure
     - l16 (1.1)
     - l17 (revision 2)
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 22 (the changed nets)
   * - base layers, pins, pin order, outline, clock tree
     - 
     - 0 changes each
   * - setup, func slow
     - +0.892 ns
     - +0.892 ns (same path, ``sweep_even_q[5]`` to ``sweep_odd_q[1]``)
   * - hold, worst
     - +0.078 ns
     - +0.087 ns
   * - clock slew at typical
     - 137.75 ps
     - 137.75 ps
   * - rxclk port skew, slow
     - 0.3728 ns
     - 0.3727 ns
   * - wire capacitance, slow
     - 746.96 pF
     - 747.63 pF
   * - equivalence with the patched RTL resynthesised
     - 
     - 6 of 6 items
   * - mutants (CI, patched RTL)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - coverage (CI, patched RTL)
     - lines 99.435% (704 of 708), branches 99.317%
     - lines 99.438% (708 of 712), branches 99.317%

The sign-off command ran every check in 59 min (DRC 3,522 s on ten jobs) and
ended in ``SIGNOFF FAIL kultarr_fcm_eco1 (not signed off): 30 passed; failed:
record; not applicable: rebuilt, levels, faults``. The one failure is
``record``: ``runs/signoff.csv has no row for kultarr_fcm_eco1: run once with
--record, and commit it``. The release run passes ``--record`` and writes
that row. The other checks on revision 2, against l16:

.. list-table::
   :header-rows: 1

   * - check
     - l16 (1.1)
     - l17 (revision 2)
   * - DRC with density rules
     - clean
     - clean, 863 rules (3 of 3 items)
   * - LVS
     - 26 of 26
     - 26 of 26: 159,290 instances, 43,765 nets, 58 ports, 0 opens, 0 shorts
   * - antennas (sign-off; stricter reading)
     - 0; 190.7
     - 0; 190.7
   * - static IR drop, VDD and VSS
     - 0.27%, 0.20%
     - 0.270%, 0.205%
   * - gate-level simulation
     - 22 of 22
     - 24 of 24, ``errored`` on both netlists
   * - power, workload traffic window
     - 64.8 mW
     - 64.9 mW
   * - cell area
     - 784,784 um2
     - 784,784 um2
   * - count latency (goal)
     - 28 cycles
     - 28 cycles

The worst hold path of l16 at the fast corner, ``class_q[1]`` to the tag
macro's ``A_DIN[49]``, no longer sets the figure; none of its nets changed,
and we put the 9 ps down to coupling to new wiring near it, without having
traced it.

Own checks of revision 2 on its layout: ``xcheck`` passes on the patched
RTL, the resynthesised netlist and the final netlist (it failed once, before
it took the revision's ID, with ``XCHECK ERROR at 7725.3 ns: ID reads status
80 data 46434d02``), ``scan-shift`` passes through all four chains (418,
2727, 2727 and 158 registers, 256 bits each, 0 mismatches), ``top-layer``
reads 0 of 43,129 nets above Metal5, ``lane-skew`` gives a receive capture
spread of 0.031 ns and a transmit spread of 0.366 ns, ``clock-report``
gives rxclk and core skews of 0.158 and 0.238 ns at the fast corner and
the same sinks as l16, and ``eco-bench`` passes all 13 runs, ``errored``
and ``runt_carry`` among them.

Clock skew of release 1.1
-------------------------

In run l16 the project's clock report read an rxclk skew of 0.453 ns at the
slow corner (0.314 ns in l14, limit 0.5) and a core skew of 0.536 ns (0.508
ns in l14, limit 0.6). The sign-off command measures differently (the mean
of early and late latency at each register, no SRAM pins) and read 0.431
and 0.399 ns. ``scripts/clock_sinks.tcl``, one corner a session on l16's
final database with the sign-off SPEF, reproduces both measures with and
without the spare flops.

.. list-table::
   :header-rows: 1

   * - clock, slow corner
     - earliest sink
     - latest sink
     - skew, all sinks
     - without spares
   * - rxclk
     - ``u_passthrough.middle_q[13]`` 1.928 ns
     - ``u_rx_capture.capture_q[7]`` 2.381 ns
     - 0.453 ns
     - 0.453 ns
   * - core
     - ``u_flow_words`` A_CLK 2.436 ns
     - ``spare_21_flop`` 2.972 ns
     - 0.536 ns
     - 0.536 ns (``u_matcher.compare_q[0]``, same leaf)
   * - sclk
     - ``u_spi_slave.shift_q[28]`` 1.144 ns
     - ``u_spi_slave.miso`` 2.168 ns
     - 1.024 ns
     - 1.024 ns

No spare flop sets an end of the rxclk tree, yet the spares cause its rise.
``flow/cts.tcl`` places the rxclk root buffer and trunk at the height of the
first pin on the pad's core-side net, expecting the pad there. The spares
join that net last, and OpenDB lists the newest pin first, so in l16 the
root went to y = 2447.6 um, beside ``spare_63_flop``, against the pad's pin
at 1540.0 um (1789.8 um in l14). The root net grew from 526 to 1196 um and
the drop to the east and launch taps from 909 to 1360 um. The tap balance
times the taps on placement estimates, which put the west and launch taps
within 0.08 ns of each other in both runs; on the SPEF they are 0.292 ns
apart in l14 and 0.425 ns in l16. The ECO rounds add 0.023 ns, and no clock
sink hangs on an ECO buffer.

On the core tree the spares act through the middle_west tap, where 19 of
128 sinks are spares. The tree builder made 32 leaves of 3 to 4 sinks there,
one buffer level deeper than l14's 16 leaves, and that subtree arrives 0.087
ns later. The latest leaf carries three spares and one register, and the
next spare-free leaf arrives 0.006 ns earlier, so the effect covers the whole
tap. The earliest core sink is an SRAM clock pin that ``flow/cts.tcl``
keeps about 0.42 ns early on purpose; it moved up with the tree, so the net
rise is 0.028 ns.

A later base-layer release would take the rxclk root height from the pad's
own ``p2c`` pin, and would keep the spare flops out of the tree build,
hanging each on the nearest leaf of its clock with room under the fanout
limit of 8 after the tap balance. Neither change belongs in revision 2,
which keeps the 1.1 base layers. The fixes were not tried, so their gain is
not measured, and the typical corner was not timed in this analysis.

Not checked
-----------

- Run l17 is a development run on a copy of l16's database. The release run
  from a clean clone has not been made.
- While the make fragment was written, a target named ``eco`` merged with
  the flow's own ``eco`` target and started a rebuild of the 1.1 stages in
  the folder of run l16; it was stopped in global placement. Stages 1 to 6
  of that folder are from the rebuild, and its ``final.odb``, ``final.def``,
  ``final.v`` and ``final.gds``, which l17 copied, are l16's. The targets
  are now ``eco-layout`` and ``eco-gds``.
- The pruning of a lost pin's branch and the cut-back of wires were judged
  by the router's markers, the parasitics check and the sign-off decks, not
  by a check of their own.
