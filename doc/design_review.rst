Kultarr-FCM design review
=========================

The architecture was reviewed against the requirements before design work
started, by working concrete cases through it: area and pad counts against
the floorplan, timing budgets across boundaries and corners, the clock tree and
power grid, and the design's own hazards. Rows 1 to 9 are the faults shown
in that round. Rows 10 to 12 were found afterwards. Every fix is part of the
Kultarr-FCM specification, and every row is covered by the run named in its
last column. Revisions 2 and 3 had reviews of their own (see Revision 2
and Revision 3).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Count latency missed 38 cycles at 64 terms. With parse, broadcast, compare and sticky hit ahead of the result queue, then 32 issues, read, add and write, the last write of a back-to-back minimum frame retired in cycle 40 or 41, after the next EOF in cycle 39. The latency was ``TERMS``/2 + 8 or 9, so any size above 58 terms failed.
     - high
     - The word index counts content only, so the rule vector is complete when the EOF is decoded. The sweep starts from the parse stage and bypasses an empty queue. Port B is written from the sum register, and SPI takes only idle issue cycles. The schedule is now 37 cycles at 64 terms and 29 at 48.
     - workload (TERMS 48) and scripts/bench_terms64.sh (TERMS 64), ``bench_count_latency_cycles`` at most 38
   * - 2
     - Forwarding missed distances 2 and 3. A read-and-clear issued two cycles after an update of the same counter read the old value, and its clear overwrote the update, so one frame was lost. In the other order the update added to the stale value and a frame was counted twice.
     - high
     - The operand mux compares the issuing address with the operations in the add stage, the write stage and one stage past the write, and takes the youngest match.
     - forwarding (one counter at distances 1, 2 and 3, both orders)
   * - 3
     - CS_N cleared an SPI write before the core took it. CS_N may rise 5 ns after the last sclk edge, so the request lived about 4 ns and the core's two-stage synchronizer at 8.33 ns missed it or took zeroed data. Every write was at risk.
     - high
     - Request registers and a request toggle are loaded when the command completes and cleared only by ``rst_n``. The core takes a request when the synchronized toggle differs from its own copy. CS_N clears only the bit counter and shifter.
     - spi (CS_N rising 5 ns after the last edge, writes at the minimum spacing)
   * - 4
     - Read-and-clear cleared the counter during the dummy byte. A transfer cut short in the dummy or data phase left the counter at zero and its value was lost.
     - medium
     - A plain read at the end of the address phase, and a commit after the last data bit that subtracts the returned value. Counts arriving in between are kept, and a transfer cut short changes nothing.
     - spi (cut short in the dummy and data phases, counts arriving between read and commit)
   * - 5
     - Short frames overran the result queue and the FIFO. Back-to-back 3-word frames or SOF bursts with every term matching asked for a sweep every 13.6 core cycles against 16 to 32 sweep cycles. The queue filled, the parser stalled, the 8-entry FIFO overflowed and later good frames were miscounted.
     - medium
     - Frames under 9 words, and truncated frames, go to runt counters in flops and never to the sweep. A SOF inside a frame ends it as truncated. A full queue drops the result and counts it in OVERFLOW, and the FIFO is never stalled.
     - runts (back-to-back runts and SOF bursts, then good frames counted exactly, then an overflow burst on a link faster than the specification's so that the queue fills), also at 64 terms by scripts/bench_terms64.sh
   * - 6
     - The counter and flow SRAMs were never cleared. After ``rst_n`` the first frame added to random contents, a gate simulation from all ones wrapped a count to zero, random tag valid bits showed flows that never existed, and a monitor reset during a sweep left half a frame counted.
     - high
     - A clear sweep writes zero to every counter and flow entry after ``rst_n`` and after every monitor reset (512 core cycles, 4.27 us). Until it ends the receive side drops words before the FIFO and the bridge refuses counter and flow accesses with NOT_READY.
     - resets, reset_lengths
   * - 7
     - The receive hold delay was about half of what is needed. Hold is set by the input pad's 0.13 ns rising arc, not its 0.85 ns falling arc. At 3.0 ns of rxclk insertion a 1.0 ns lane delay left -0.43 ns of hold slack. At least 1.45 ns is needed, and 2.0 ns at the 3.5 ns insertion cap.
     - high
     - The hold formula is in the specification. Every lane has the same fixed, dont_touch delay chain, sized at both corners, and an early rxclk branch to the capture registers is allowed within the skew target.
     - sign-off timing (hold on ``rxd`` and ``rxk`` at both corners), the per-lane skew report
   * - 8
     - Utilization as report_design_area gives it counts pads, corners, bond pads and IO filler. It read 93% on the synthesized netlist and about 120% with the ring built, so the floorplan check failed on its first run or the core grew to 4.8 mm2.
     - medium
     - Utilization is standard cells plus macros over the core area, measured by a query over CORE and BLOCK masters.
     - the floorplan check in CI, seen to fail once on a wrong core size
   * - 9
     - The macro stack left no rows in its channels. With a 40 um halo on every edge, five 80 um channels had no rows, so read registers went to the strips up to 383 um away. The 512x32 macros' 6.6 ns clock-to-output then left no slack, and the wire exceeded the 0.064 pF limit of the DOUT pins.
     - medium
     - Macros that share a pipeline face pin to pin across one 120 um channel, with halos on pin edges only. Every macro's read data is registered in its channel, and the middle band grows to about 730 um.
     - sign-off timing (macro read paths at the slow corner), the floorplan check in CI (orientation and keep-outs)
   * - 10
     - The input pad's edge difference alone exceeded the 0.5 ns receive spread. At the slow corner it rises in 0.13 ns and falls in 0.81 to 0.86 ns, so lanes with opposite edges differ by 0.68 to 0.73 ns however well the lanes match.
     - high
     - Every lane's fixed chain is two sg13g2_dlygate4sd3_1 cells followed by two pairs of NAND4 and NOR4 cells with their inputs tied, which fall and rise through four series devices, so a rising lane edge is delayed more than a falling one by about the pad's difference. A first version that ANDed the lane with a delayed copy was dropped, because static timing times each AND input alone and does not see the effect. In a one-lane timing run the chain left rise and fall within 0.23 ns at the slow corner and 0.07 ns at the fast one. The spread is measured over all 18 lanes and both edges.
     - the per-lane skew report (receive, both corners)
   * - 11
     - A refused counter read could still commit its subtraction. A read refused with NOT_READY during the clear sweep, whose commit fell after the sweep, subtracted a status or stale value and wrapped the counter.
     - high
     - A commit flag is set only when the read is accepted with OK, and is cleared on every reset and every new command. A commit is issued only while it is set.
     - resets
   * - 12
     - Flow readout could combine one flow's tag with another flow's counts, when a flow update replaced the entry between two SPI reads.
     - medium
     - A FLOW_TAG read copies the whole entry between two flow updates, and the other words of that entry are served from the copy.
     - flows

The same round found these parts sound: the 40.66-cycle minimum frame
interval, the pass-through latency of 2.5 rxclk cycles plus pad delays, the
transmit window with the inverted txclk, MISO timing against its 15 ns, the
SPI read turnaround, the FIFO depth and its Gray crossing, the pad rows
against the die edges, clock insertion against the floorplan distances, and
static drop on the TopMetal grid.

Figures
-------

We rechecked the arithmetic of every row from the specification's figures
and the kit's Liberty (slow corner 1.08 V 125 C unless stated).

* Case 1: ``TERMS``/2 + 8 or 9 gives 40 or 41 at 64 terms and exceeds 38
  above 58 terms. The new schedule gives ``RULE_PAIRS`` + 5, which is 37 at
  64 terms and 29 at 48.
* Case 5: a 3-word frame takes 6 rxclk cycles (112.9 ns), which is 13.55
  core cycles.
* Cases 7 and 10: sg13g2_IOPadIn rises in 0.13 ns and falls in 0.81 to
  0.86 ns at 24 fF and 0.48 to 0.6 ns input slew (the board driver into the
  pad's 0.22 pF). The hold slack of case 7 takes a capture-flop hold of
  about -0.2 ns (sg13g2_dfrbp_1). At the fast corner the pad's difference is
  about 0.3 ns. sg13g2_dlygate4sd3_1 differs by only 0.03 ns between its
  edges, so the offset of case 10 cannot come from that cell alone.
* Case 8: (550,000 + 836,500 + 76 pads of 14,400 um2) / 2.67 mm2 is 93%,
  and 52% with the pads counted needs 4.77 mm2. The 120% with the ring
  depends on the bond pad cells, which are not in the kit's IO LEF, and was
  checked only roughly.
* Case 9: the DOUT load limit of 0.064 pF and the 512x32 clock-to-output of
  6.4 to 6.9 ns are in the macro's Liberty. The 383 um distance was not
  rechecked.

Revision 2
----------

Rows E1 to E4 are the faults found in the plan of revision 2. The fixes
below are as built, and as the specification describes them under
Revision 2. The last column names the check that covers each row. Each
of those checks passed in the release run of revision 2 (run l19), whose
record is ``runs/release_1.2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Rerouting the changed nets with the flow's ECO method reroutes about 2,400 untouched nets (DRT-1010 on off-grid SRAM and pad pins), among them the receive and transmit lanes, the rxclk pad net and the SRAM read data. A hold or lane-spread miss there cannot be repaired without a cell.
     - high
     - A scratch session from the patched DEF holds every other net as special wiring, its RECT patches included, and routes only the changed nets on Metal1 to Metal5. Each changed net keeps its 1.1 wiring less the branch to any pin it lost, and only the new branches are routed. The tie nets of the spare groups used are routed again whole. Antennas are repaired by layer changes only (``repair_antennas -jumper_only``), never by diodes. The wiring is spliced into the patched DEF, and metal fill is drawn again by the flow's GDS recipe. The [frozen] goal holds nets_rerouted to the changed nets.
     - the [frozen] nets_rerouted figure of sign-off on ``kultarr_fcm_eco1``; receive hold and spread, transmit spread and SRAM read paths on the ECO layout (sign-off timing, and ``make lane-skew`` on the ECO database)
   * - E2
     - Gating only the three write-enable pins leaves the tag macro's A_MEN, and A_REN if formed from the gated net, as in 1.1. For an errored miss the patched RTL gives A_MEN = A_WEN = A_REN = 0 while that netlist gives A_MEN = 1, so the sign-off equivalence check fails on the macro inputs.
     - medium
     - ``write_kept`` (``spare_9_nand2`` and ``spare_9_inv``) drives input A of the existing NOR2 of the write node (``count_write = clear_active | write_q``) in place of ``write_q``. The existing inverter and buffers still drive all seven macro pins (tag A_MEN, A_WEN, A_REN, and B_MEN and B_WEN of both count macros). ``retire``, the addresses and the write data stay on ``write_q``.
     - sign-off equiv on ``kultarr_fcm_eco1``, against the patched RTL resynthesized
   * - E3
     - The plan's wire budget was understated. The 1.1 spare grid left no group in the flow count channel, so the nearest groups are 320 to 630 um from the write logic (up to about 1.3 mm out and back), and a drive-1 spare gate on the macro enable nets would slew about 2 ns.
     - medium
     - The gate goes ahead of the existing driver (case E2), so no spare gate drives a macro net. The ECO's final stage reports setup and hold slack and slew at the seven macro pins and at the D pins of the two ``map_value_q`` registers, and the worst slew on each changed net.
     - sign-off slack and electrical on ``kultarr_fcm_eco1``; the ECO final stage's own report of the seven macro pins and the two ``map_value_q`` registers
   * - E4
     - Every spare flop has RESET_B tied high, while the patched RTL resets the errored bit with the other request fields, so the equivalence check's reset comparison fails on that register.
     - low
     - The errored flop (``spare_29_flop``) has its RESET_B moved from the tie to the branch of the core reset tree nearest to it. The tag-miss flop (``spare_14_flop``) stays unreset, as the RTL has it and as the merge registers are.
     - sign-off equiv on ``kultarr_fcm_eco1``

Revision 3
----------

Rows F1 to F4 are the faults found in the plan of revision 3, a full-mask
revision on release 1.2. The review worked through the rxclk root fix, the
scan plan, the lock for 1.1, 1.2 and the head, the revision 2 function in
the RTL against the model's cases, the slack of the write gating and the
utilization headroom, and found them sound. The fixes below are those of
the revision 3 plan. The checks in the last column judge the revision 3
layout for the first time in its release run, which is still to come.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A spare flop goes to the nearest leaf of its own clock, and the spare script traces that clock through the sg13g2_slgcp cells, so it accepts a leaf behind a term's clock gate. Most leaves round the matcher are gated. A later ECO that uses such a flop for a register loaded every cycle gets a register that captures only when the term is written. Equivalence then fails, and its clock pin cannot be moved without breaking the frozen clock tree.
     - high
     - A spare flop goes only on an ungated leaf, with no clock gate or inverter between the leaf and the pad. Spare coverage counts only such flops.
     - the clock report (``scripts/clock_report.tcl``, ``make clock-report``), which lists each spare flop's leaf and fails on a gated one. It was seen to fail on its bad input (``make clock-report-bad``, where ``tests/cases/clock_report/gated_leaf.tcl`` moves one core spare flop behind a term's clock gate on the 9_cts database), and the release run repeats that case; release run
   * - F2
     - Choosing the leaf by distance and fanout alone can put a spare on the leaf of term 16, whose clock pins read 137.75 ps at the typical corner against 150 ps in run l16 (154.36 ps in run l15 after a smaller change), or make a spare the latest sink of the core tree.
     - medium
     - The leaf must have room under the fanout limit, keep its clock-pin slew at least 10 ps under the limit at the slow and typical corners with the spare on it, and arrive inside its tree's spread. The clock tree stage fails if a spare flop is the earliest or latest sink of its clock at the slow corner.
     - sign-off clock slew at the typical corner (``clocks``); the clock report's earliest and latest sink of each tree, with and without the spare flops; the clock tree stage's own failure; release run
   * - F3
     - The release 1.2 commit 28d0184 holds no ``kultarr_fcm_eco1`` row in ``runs/signoff.csv``. The release run wrote them, and they were committed in bce1cb4. ``make signoff`` at 28d0184 therefore fails ``record`` unless it is run with ``--record``.
     - medium
     - The release note (``doc/releases.rst``) names for each release the commit that builds and signs it off with its own rows, and the command to run there. Release 1.3 is named by the commit that holds its own run's rows.
     - the row counts of ``git show COMMIT:runs/signoff.csv`` for ``kultarr_fcm`` and ``kultarr_fcm_eco1`` at every commit that the release note names, in its table; for release 1.3, after its release run
   * - F4
     - "Every core register within 300 um of a spare group" is met with one group at 280 um and the next at 600 um. The revision 2 change took seven cells from four groups, because a group holds one cell of each kind, so its second flop and its gates would come from 600 um away.
     - low
     - Spare groups are placed on free rows wherever logic sits, the three macro channels of each band included. Every core-clock register lies within 300 um of two groups whose flops are on ungated core leaves, and every rxclk and sclk register within 300 um of a spare flop of its own clock.
     - the spare coverage of the floorplan check on the placed design (``scripts/check_floorplan.tcl``, ``make ci-place`` in CI), seen to fail on its bad input (``make check-floorplan-bad``, where ``tests/cases/check_floorplan/cleared_area.tcl`` removes the spare groups within 400 um of the core register nearest the core centre; in CI on 6cb95c0 that took 9 groups, and 665 of 5,824 core registers lost their second group), which CI repeats; release run
