Kultarr-FCM specification
=========================

Kultarr-FCM is an inline Fibre Channel frame monitor in IHP SG13G2. An
external SerDes delivers the decoded 1.0625 GBd link as 16 data bits and two
K flags on each rising edge of its forwarded 53.125 MHz clock. The chip
passes this stream unchanged from its west pads to its east pads through a
fixed register pipeline. A copy crosses into a 120 MHz core, where frames are
delimited and checked, matched against ``TERMS`` offset-mask-value terms and
counted per rule and per flow. A mode-0 SPI port carries configuration and
readout.

What is seen at the ports and in the registers is given in the Kultarr-FCM
interface note, which this specification does not repeat. Where the two
differ, the interface note stands. ``TERMS`` was planned at 48 and set to 46
at trial synthesis, which brings the logic nearest 30,000 cells (see Trial
synthesis). Any value from 32 to 64 must meet every figure below. Figures
that depend on it are given at 46 and at 64.

We harden one level, ``kultarr_fcm``, flat, with the pad ring included. It
holds the pads and one ``fcm_core`` instance (``u_core``) with all the logic.

This specification describes revision 3 (release 1.3), a full-mask build
that has the function of revision 2 in its RTL: an errored frame never
replaces a flow entry, and ID reads 0x46434D03. It also mends three faults
of the earlier revisions (see Revision 3). Release 1.1 and revision 2
(release 1.2, a metal-only ECO on the 1.1 masks) are built from their own
release commits. The figures of runs l15 and l16 are those of
release 1.1, and those of the revision 3 layout come from its release run.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - clock
     - function
   * - ``fcm_rx_capture``
     - rxclk
     - one capture register a lane in the west strip, behind the lane's fixed delay chain (``fcm_delay_chain``)
   * - ``fcm_passthrough``
     - rxclk
     - middle stage and one launch register a lane in the east strip, and the txclk forwarding inverter (``fcm_clock_invert``)
   * - ``fcm_rx_align``
     - rxclk
     - pairs half-words into 32-bit words on K28.5, writes the FIFO every second cycle once ``core_ready`` is seen
   * - ``fcm_async_fifo``
     - rxclk, core
     - 8 entries of ``{realign, k[3:0], word[31:0]}``, Gray pointers through ``fcm_sync``, flop storage, never stalled
   * - ``fcm_parser``
     - core
     - ordered sets, SOF class, CRC-32, content word index 0 to 63, D_ID and S_ID, frame length, runts and truncation
   * - ``fcm_matcher``
     - core
     - ``TERMS`` terms in flops, a copy of each term's offset, enable and AND-with-next bits taken at every SOF, one compare per term per word, sticky hits, AND with the next term, rule vector at EOF
   * - ``fcm_counter_engine``
     - core
     - two-entry result queue, sweep over rule pairs, two banks of read-modify-write with forwarding, SPI read and commit, clear sweep, runt and overflow counters in flops
   * - ``fcm_flow_table``
     - core
     - 9-bit hash of D_ID and S_ID, tag lookup, frame and word count update, replacement on a miss, entry snapshot for readout
   * - ``fcm_spi_slave``
     - sclk
     - mode-0 shifter, opcode, address and data, request registers and toggle, MISO on the falling edge, no request until the core is seen running
   * - ``fcm_spi_bridge``
     - core
     - register map, request capture, static response registers, CONTROL, STATUS, LAST_WRITE, read-and-clear commit rule
   * - wrappers
     -
     - ``fcm_sram_*``, ``fcm_clock_gate`` (sg13g2_slgcp_1), ``fcm_sync``, ``fcm_reset_sync``, ``fcm_clock_invert``, ``fcm_delay_chain``, ``fcm_pad_*``

Words reach the core in the order received. The FIFO read side presents each
entry once as a one-cycle ``rd_valid`` pulse with registered data, so the
parser must accept a word in every cycle and nothing downstream can stall it.

Pipelines
---------

Pass-through
~~~~~~~~~~~~

The pass-through has no FIFO, so its latency is constant by construction.

==========================================  ==========================================
rxclk edge                                  event
==========================================  ==========================================
k                                           capture register takes the half-word
k + 1                                       middle stage
k + 2                                       launch register drives ``txd``, ``txk``
falling edge after k + 2                    ``txclk`` rises at the pins, downstream samples
==========================================  ==========================================

Pin to pin this is 2.5 rxclk cycles (47.06 ns) plus the pad delays, against
a limit of 4 cycles (75.29 ns). ``txclk`` is rxclk inverted through a kit
inverter behind ``fcm_clock_invert`` and leaves through an output pad of the
same type as the data.

Core pipeline
~~~~~~~~~~~~~

A word read from the FIFO in cycle c moves through these stages. Each
stage ends in a register at the end of its cycle.

======  ==========================================================
cycle   stage
======  ==========================================================
c       FIFO read, data registered
c + 1   parse and CRC (ordered set decode, word index)
c + 2   word broadcast register, buffered out to every term
c + 3   term compare, each term's result registered
c + 4   sticky hit register (hits OR compare results)
======  ==========================================================

The word index counts content only, so the EOF is never compared. Words
reach the core no closer than 3 core cycles apart (writes are two rxclk
cycles, 4.5 core cycles, apart, and the pointer synchronizer moves a read by
at most one cycle). When the EOF is read in cycle 0, the last content word
was read by cycle -3, its compare is registered at the end of cycle 0 and its
hit at the end of cycle 1, which is when the counter engine takes the rule
vector. This leaves no cycle in hand: words 2 cycles apart would lose the
last word's hit, so the minimum spacing is a design rule of the receive side.

Counter engine
~~~~~~~~~~~~~~

A counter lives at ``{set[2:0], rule[5:1]}`` in the macros of bank
``rule[0]``, so bank 0 holds even rules and bank 1 odd rules. Each bank has a
frame-count and a word-count macro on one common address and pipeline. Each
bank retires one rule a cycle, so a sweep needs at most ``TERMS``/2 issue
cycles, reached when every rule matches. Each macro is read on port A and
written on port B.

======  ==========================================================
cycle   stage
======  ==========================================================
t       issue, port A address, read at the end of the cycle
t + 1   read data registered at the macro pins
t + 2   operand select and add into the sum register
t + 3   port B written from the sum register, retires at the end
======  ==========================================================

The writes of the three operations issued at t - 1, t - 2 and t - 3 are not
yet in the macro when the operation of cycle t reads it. The write of the
operation issued at t - 3 lands on the same edge as that read, and the 2P
macros have no collision logic. The operand therefore comes from forwarding.

=========  ==============================================  ======================
distance   where the older result is at the add in t + 2   operand source
=========  ==============================================  ======================
1          write stage                                     sum register
2          one stage past the write                        first write-data copy
3          two stages past the write                       second write-data copy
4 or more  in the macro                                    registered read data
=========  ==============================================  ======================

The youngest match wins. The address compares are made in t + 1 and
registered, so the loop from the sum register through the operand mux and
the 32-bit adder back to the sum register is the only path that must close
in one core cycle.

An SPI read-and-clear is two operations in the same stream. The read is a
plain read, issued when the last address bit has been taken. The commit
subtracts the returned value V after the last data bit has been sent, so
counts that arrive in between are kept. The bridge sets a commit flag only
when it answers the read with OK. The flag is cleared by ``rst_n``, by a
monitor reset and by every new command, and a commit is issued only while it
is set. A refused read (NOT_READY during the clear sweep, for example) can
therefore never subtract. SPI operations take only issue cycles that no sweep
needs.

The clear sweep uses the same write ports. It writes zero to all 256 words of
every counter macro and all 512 entries of the flow macros.

Flow table
~~~~~~~~~~

After the EOF the flow pipeline hashes ``{D_ID, S_ID}`` to a 9-bit index,
reads the tag, compares and then writes the tag and both counts. It runs
beside the counter sweep and must retire within the same count latency
bound. The write stage leaves the entry as it was when the frame is errored
and misses it, and the update still retires in the same cycle (see
Revision 3). Readout goes through a snapshot register. A
FLOW_TAG read copies the whole entry between two flow updates, and the
other three words of that entry are served from the copy.

Count latency
~~~~~~~~~~~~~

The count latency of a frame is the number of core cycles from the cycle
that reads its EOF from the FIFO to the cycle at whose end its last counter
or flow write retires, both included. With the EOF read in cycle 0:

=====================================  ==========  ==========
step                                   46 terms    64 terms
=====================================  ==========  ==========
EOF read                               0           0
EOF decoded                            1           1
first issue                            2           2
last rule pair issued                  24          33
its read data registered               25          34
its sum registered                     26          35
its write retires at the end of        27          36
count latency                          28          37
=====================================  ==========  ==========

The sweep issues only the rule pairs that hold a matching rule. With an
empty result queue the latency is 5 plus the number of rule pairs (rules 2p
and 2p + 1) that hold a matching rule, and 6 for a frame that matches no rule
(its flow update). The limit is 38 (see Throughput), so 64 terms keeps one
cycle in hand.

Throughput
----------

The worst case is back-to-back minimum frames with every rule matching.

* A minimum frame is 9 words, 18 rxclk cycles or 338.8 ns, which is 40.66
  core cycles.
* One core cycle of crossing jitter puts EOFs at least 39 core cycles apart
  at the FIFO read side.
* A frame's last write must retire before the next EOF is read, so the count
  latency must not exceed 38 cycles.
* Words arrive every 4.52 core cycles on average and never closer than 3.
* The schedule above gives 37 cycles at 64 terms, so a sweep ends before the
  next one starts and the result queue is never occupied at this frame rate.

Frames under 9 words, and truncated frames of any length, go to the runt
counters in flops and never to the sweep. This keeps at least 40.66 core
cycles of link time behind every sweep. A result that finds the queue full is
dropped and counted in OVERFLOW.

The sustained workload sends at least 200 back-to-back minimum frames with
no fill words and every rule matching, with SPI read-and-clear traffic at the
same time. It prints ``FIGURE count_latency_cycles N``, the largest count
latency over every frame, which is held to ``bench_count_latency_cycles`` of
at most 38.

Memories
--------

Every macro is clocked by ``core``. BIST ports are tied off and the DLY pins
tied to 1. Clock-to-output is the slow-corner range over the slew and load
axes of the macro's Liberty tables.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - content
     - size (um)
     - clock to output, slow (ns)
   * - ``u_count_frames0``, ``u_count_frames1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - frame counts, banks 0 and 1
     - 702.83 x 136.97
     - 5.1 to 5.6
   * - ``u_count_words0``, ``u_count_words1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - word counts, banks 0 and 1
     - 702.83 x 136.97
     - 5.1 to 5.6
   * - ``u_flow_tags``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - valid, class, D_ID, S_ID
     - 784.48 x 191.34
     - 6.3 to 6.7
   * - ``u_flow_frames``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - flow frame counts
     - 685.49 x 219.77
     - 6.4 to 6.9
   * - ``u_flow_words``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - flow word counts
     - 685.49 x 219.77
     - 6.4 to 6.9

The wrappers are ``fcm_sram_2p_256x32``, ``fcm_sram_1p_512x64`` and
``fcm_sram_2p_512x32``, and the macro inside each is ``u_macro``. The seven
macros cover 836,500 um2. Read data is registered at the macro pins before
any logic. With 6.9 ns of clock-to-output in an 8.33 ns period there is no
room for a longer wire, and a DOUT pin drives at most 0.064 pF.

The macros power up with arbitrary contents and are cleared by the clear
sweep (see Resets).

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (ns)
     - origin
     - insertion
     - skew
     - setup uncertainty (ns)
   * - ``rxclk``
     - ``rxclk``
     - 18.8235
     - west pad, centre of the receive bus
     - at most 3.5 ns
     - at most 0.5 ns
     - 0.565
   * - ``txclk``
     - ``txclk``
     - rxclk, inverted
     - generated clock on the output port, east pad at the centre of the transmit bus
     - from the rxclk tree
     -
     - 0.565
   * - ``core``
     - ``core_clk``
     - 8.3333
     - north pad, board oscillator
     - at most 3.5 ns
     - at most 0.6 ns
     - 0.25
   * - ``sclk``
     - ``sclk``
     - 50
     - south pad, SPI host, runs only while ``cs_n`` is low
     -
     -
     - 1.5

Insertion is counted from the pad. The three input clocks are mutually
asynchronous. Setup uncertainty is 3% of the period and hold uncertainty is
50 ps. Cells and nets are derated by 5% early and late. The mode ``func`` is
the main mode. In ``shift`` all three clock pads carry 50 ns and
``test_mode`` and ``scan_en`` are 1, while in ``func`` both are 0.

Port budgets are referred to the clock at the pins.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - reference
     - input delay min, max (ns)
     - output delay min, max (ns)
   * - ``rxd``, ``rxk``
     - func
     - rxclk rising
     - 1.5, 15.8235
     -
   * - ``txd``, ``txk``
     - func
     - txclk rising
     -
     - -1.5, 3.0
   * - ``mosi``, ``cs_n``
     - func
     - sclk rising
     - 5, 20
     -
   * - ``miso``
     - func
     - sclk rising after the launching falling edge
     -
     - 0, 10
   * - every scan and data port
     - shift
     - test clock of its chain
     - 5, 20
     - 0, 10

Every input is driven by sg13g2_IOPadOut16mA (the board driver) and every
output drives 8 pF. The output pads allow only 2.1 pF on their pad pin, so
those pins are listed as macro pins with that reason. ``rst_n`` is
asynchronous and bounded by set_max_delay. ``test_mode`` and ``scan_en`` are
static.

The MISO budget follows from the 15 ns validity after the falling edge,
which is 10 ns before the next rising edge at 50 ns. The path (sclk pad and
tree, flop, tristate pad into 8 pF) is about 7 ns at the slow corner.

Term writes
~~~~~~~~~~~

The paths from the bridge's address and data registers (``address_q``,
``term_data``) into the term registers have a setup multicycle of two core
periods, with hold kept at the launch edge. The bridge loads both registers
on the edge that leaves IDLE, raises ``term_write`` on the next edge in
DECODE, and the term's gated clock captures on the edge after that. Since
no request is taken outside IDLE, both registers are stable for two periods
before every capture. ``make term-write-proof`` proves this by k-induction
on the bridge alone, with every input free: in each cycle with
``term_write`` high, ``term_index``, ``term_word`` and ``term_data`` equal
their values of the cycle before.

Without the exception the select bits ``address_q[1:0]``, which reach every
one of the 3,312 term registers, set the worst setup path of release 1.0
through a chain of thirteen fanout buffers.

Transmit window
~~~~~~~~~~~~~~~

Data launched at rxclk edge k + 2 reaches the pins about half a period
(9.41 ns) ahead of the txclk edge that samples it, because txclk is inverted. The
window needs 3.0 ns before and 1.5 ns after, so several ns remain on each
side at both corners after the uncertainty and the derates. The spread across
the 18 lanes at the pins must stay within 0.8 ns. The output pad into 8 pF
rises in 3.90 ns and falls in 3.73 ns at the slow corner (1.66 and 1.34 ns
fast), so its own edge difference takes 0.17 to 0.32 ns of that.

Receive hold
~~~~~~~~~~~~

Receive hold is the hard case. With rxclk insertion L at the capture
register, a pad arc p, a lane delay d and the flop's hold time t_h::

    1.5 + 0.95 (p + d) >= 1.05 L + 0.05 + t_h

For the bare pad, hold is set by its rising arc, p = 0.13 ns at the slow
corner (the falling arc is 0.81 to 0.86 ns). sg13g2_dfrbp_1 has t_h of about
-0.2 ns at the slow corner. This gives d of at least 1.45 ns at L = 3.0 ns and
2.0 ns at the 3.5 ns cap. Setup at the slow corner keeps about 2 ns with
d = 2.0 ns on the falling arc. A short, early rxclk branch to the capture
registers reduces L and d and is allowed within the 0.5 ns skew target.

The capture arrival spread across the 18 lanes must stay within 0.5 ns at
each corner, over both edges. The pad alone defeats this, because lanes with
opposite edges differ by 0.68 to 0.73 ns at the slow corner however well the
lanes match. Every lane therefore gets the same fixed delay chain
(``fcm_delay_chain``, dont_touch) that contains a stage whose rising delay
exceeds its falling delay by about the pad's difference, sized at both
corners. Note that sg13g2_dlygate4sd3_1 alone cannot provide it, since its
edges differ by only 0.03 ns. One stage that can is an AND of the lane with
its own copy delayed through one sg13g2_dlygate4sd3_1, in which rising edges
wait for the copy and falling edges do not. The pad's difference is about
0.3 ns at the fast corner, and by a hand estimate from the Liberty tables
this stage (about 0.6 ns slow, 0.25 ns fast) leaves 0.1 ns or less of it at
each corner. The rest of the chain is sg13g2_dlygate4sd3_1 cells. With the
stage in place, p in the hold formula becomes the faster arc through pad and
stage, about 0.8 ns at the slow corner, so less symmetric delay is needed.
Hold repair must never add buffers to single lanes.

Crossings
---------

Every crossing bound is set_max_delay -ignore_clock_latency of at most the
shorter period of its two clocks (8.3333 ns for every pair here), with
set_false_path -hold.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - FIFO write pointer
     - rxclk, core
     - Gray code through ``fcm_sync``
   * - FIFO storage
     - rxclk, core
     - held until the synchronized pointer covers the entry
   * - ``req_toggle``
     - sclk, core
     - ``fcm_sync``, taken when it differs from the bridge's copy
   * - ``req_kind``, ``req_addr``, ``req_data``
     - sclk, core
     - static registers, loaded with the toggle flip, cleared only by ``rst_n``
   * - ``rsp_status``, ``rsp_data``
     - core, sclk
     - static registers, loaded into the MISO shifter after the dummy byte
   * - ``core_ready``
     - core, rxclk
     - ``fcm_sync`` into the enable of ``fcm_rx_align``
   * - ``aligned``
     - rxclk, core
     - ``fcm_sync`` into STATUS
   * - ``core_running_q``
     - core, sclk
     - ``fcm_sync`` (``u_running_sync``) into the SPI slave's request issue

The FIFO has no read pointer going back to the write side, because the core
reads each entry within 4 core cycles (33.3 ns) of its write, while writes
are at least two rxclk cycles (37.6 ns) apart, so the 8 entries never fill.

A read is taken by the core about 3 core cycles after the toggle flips. It
can then wait for a whole sweep (32 issue cycles at 64 terms) and take about
4 cycles more to register its response. This is about 40 core cycles
(333 ns) against the 400 ns of the dummy byte. Two commands are at least 16
sclk cycles apart, far longer than the take, and a write survives ``cs_n``
rising 5 ns after the last edge because the request registers ignore
``cs_n``.

Resets
------

``rst_n`` asserts asynchronously in all three domains and is released
through ``fcm_reset_sync`` in each, two edges of that domain's clock after
``rst_n`` rises. The release in the sclk domain therefore happens during the
first two sclk edges of the first transfer. The SPI bit counter and shifter
are cleared only by ``cs_n``, and the request registers are first loaded at
the end of a command, so that first transfer must be decoded normally.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` low
     - 100 ns
     - every register in all three domains. The transmit pins are driven low. The clear sweep runs after the core domain is released.
   * - monitor reset (CONTROL bit 0)
     - 4 core cycles, timed by the chip
     - parser, term hits, counter engine, flow pipeline and snapshot, runt and overflow counters, MAX_LATENCY, then the clear sweep
   * - ``cs_n`` high
     - 50 ns
     - SPI bit counter and shift register only

Every register is cleared asynchronously by ``rst_n``, so no clock needs to
run during it. The 100 ns covers the input pad, the reset tree and the
flops' minimum reset pulse with wide margin, and is two sclk periods. The
monitor reset is held for 4 core cycles, which covers the counter pipeline
from issue to write. Verification applies each reset at its minimum length,
alone and together.

A reset of one domain alone does the following.

* A monitor reset leaves configuration, the SPI bridge, the FIFO and the
  pass-through running. An open frame ends as truncated. Until the
  clear sweep ends the receive side drops words before the FIFO and counter
  and flow accesses return NOT_READY. Register accesses are served.
* With ``cs_n`` high only the transfer in progress is lost. A request
  already handed to the core is unaffected.
* A domain whose clock is stopped when ``rst_n`` rises stays in reset until
  its clock gives two edges. The other domains run normally. With rxclk
  stopped the core becomes READY, ALIGNED stays 0 and no words arrive. Note
  that ``core_clk`` may be stopped while ``rst_n`` rises.

No port accepts a transfer that would be lost. The core sets
``core_running_q`` on its first edge out of reset, and the SPI slave issues
no request until that flag has crossed through ``u_running_sync``, so no
command waits behind a stopped ``core_clk``. A read that is refused this way
answers NOT_READY with data 0 from the bridge's reset state. While the core
is in reset or its clear sweep, the FIFO write side drops words and the
bridge refuses counter and flow accesses with NOT_READY.

The clear sweep writes zero to every counter and flow entry in 512 core
cycles (4.27 us), which the flow macros set. READY must be set at most 520
core cycles (4.33 us) after ``rst_n`` rises, or after the bridge takes a
write of CONTROL.MONITOR_RESET. An access in the first cycle after the sweep
ends must be served normally.

Test
----

Every domain has full scan. There are four chains with one clock each, so no
lockup latches are needed.

=====  =======  ====================================
chain  clock    ``scan_in``, ``scan_out`` pads
=====  =======  ====================================
0      rxclk    south
1      core     north
2      core     north
3      sclk     south
=====  =======  ====================================

``test_mode`` bypasses the reset synchronizers and lets ``scan_out`` through.
In ``func`` it holds ``scan_out`` low, so the scan outputs are quiet and need
no functional budget. In the RTL ``scan_out[i]`` is ``test_mode & scan_in[i]``
and the flow stitches chain i between ``scan_in[i]`` and that gate, by
location. The core domain has clock gates (sg13g2_slgcp_1 behind
``fcm_clock_gate``) with their test enable from ``scan_en``. No chain ends on
the first stage of a synchronizer.

Chain 3 also holds the falling-edge MISO flops. They must come before every
rising-edge flop of that chain, because a falling-edge flop fed by a
rising-edge one takes the new bit in the same cycle and a bit is lost.

Every functional flop is on a chain, the flow-table registers ``errored_q``
and ``tag_miss_q`` included, and the two core chains are balanced. Only the
spare flops are left out.

Trial synthesis
---------------

The term count sets the size. We synthesized the full chip with the flow's
synthesis settings (ABC_AREA = 1, synthesis buffers removed) at three term
counts and took the one nearest 30,000 logic cells. Logic cells exclude the
removed buffers, pads and macros.

=====  ===========  =======  ======================
terms  logic cells  flops    standard-cell area um2
=====  ===========  =======  ======================
44     28,869       5,603    476,044
46     29,835       5,755    489,356
48     30,538       5,907    501,972
=====  ===========  =======  ======================

Each term costs about 420 cells. 46 terms is nearest 30,000 and is the
release value. The run record is in runs/.

Floorplan
---------

The plan's first figures came from 550,000 um2 of standard cells at 48
terms. The figures below are those of the synthesized netlist at 46 terms
after the timing changes to the RTL (31,031 logic cells, 507,595 um2, and
595,121 um2 with every flop counted at its scan flop's area). The outline
is frozen at these figures, so the floorplan stage keeps the core at
1173.6 x 2347.38 um (2445 sites by 621 rows) and reports the utilization of
each netlist, 53.1% for revision 3.

* Utilization is (standard cells + macros) / core area on the synthesized
  netlist with scan, measured by a query over CORE and BLOCK masters. The
  target is 52%. report_design_area is not used because it also counts pads,
  corners, bond pads and IO filler.
* Core area is (595,121 + 836,469) / 0.52 = 2.753 mm2. With the core twice as
  tall as wide and snapped to the row and site grid this is
  1173.6 x 2347.38 um (the plan's first figure was 1155 x 2310 um).
* The die adds about 365 um a side (140 um for the bond pads and seal ring,
  180 um of pad, 45 um for the core ring), rounded up to whole microns so
  that the pad rows fill exactly: 1904 x 3080 um, or 5,864,320 um2.
* Pads are 80 um wide. The west and east rows have 2400 um between the
  corners and hold 25 pads each (2000 um). The north and south rows have
  1245 um and hold 12 pads (960 um) and 14 pads (1120 um).

Pad order
~~~~~~~~~

The west and east rows mirror each other, so lane i leaves the core at the
height at which it enters. Positions run from south to north.

========  ==========================  ==========================
position  west                        east
========  ==========================  ==========================
1         VSS                         VSS
2         IOVSS                       IOVSS
3         IOVDD                       IOVDD
4         ``rxk[0]``                  ``txk[0]``
5 to 12   ``rxd[0]`` to ``rxd[7]``    ``txd[0]`` to ``txd[7]``
13        ``rxclk``                   ``txclk``
14 to 21  ``rxd[8]`` to ``rxd[15]``   ``txd[8]`` to ``txd[15]``
22        ``rxk[1]``                  ``txk[1]``
23        IOVDD                       IOVDD
24        IOVSS                       IOVSS
25        VDD                         VDD
========  ==========================  ==========================

The north and south rows run from west to east.

========  ================  ================
position  north             south
========  ================  ================
1         VSS               VSS
2         VDD               ``scan_in[0]``
3         ``scan_in[1]``    ``scan_out[0]``
4         ``scan_out[1]``   ``test_mode``
5         IOVSS             ``scan_en``
6         ``core_clk``      IOVSS
7         IOVDD             ``sclk``
8         ``rst_n``         IOVDD
9         ``scan_in[2]``    ``cs_n``
10        ``scan_out[2]``   ``mosi``
11        VDD               ``miso``
12        VSS               ``scan_in[3]``
13                          ``scan_out[3]``
14                          VDD
========  ================  ================

Inputs use sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA and ``miso``
sg13g2_IOPadTriOut16mA. The supply pads are sg13g2_IOPadVdd, sg13g2_IOPadVss,
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, instantiated with no connections
besides their own.

Macro bands
~~~~~~~~~~~

The macros are centred east to west. This leaves strips of 185 to 235 um at
both edges for the capture and launch registers beside their pads. Macros
that share a pipeline face each other pin to pin across one channel of about
120 um of rows. Halos are placed on pin edges only, and back-to-back pinless
edges are about 20 um apart. Every macro's read data is registered in its
channel at its pins. Each band is listed from the bottom up.

========  =====================  ===========  ============
band      item                   orientation  height (um)
========  =====================  ===========  ============
north     ``u_count_frames0``    MX           136.97
north     bank 0 channel                      120
north     ``u_count_words0``     R0           136.97
north     gap                                 20
north     ``u_count_frames1``    MX           136.97
north     bank 1 channel                      120
north     ``u_count_words1``     R0           136.97
south     ``u_flow_words``       MX           219.77
south     flow count channel                  120
south     ``u_flow_frames``      R0           219.77
south     gap                                 20
south     ``u_flow_tags``        MX           191.34
========  =====================  ===========  ============

The macros' signal pins are on their bottom edge in R0, so MX puts them on
top. The north band is 808 um tall and sits against the core's north edge.
The south band is 771 um tall from the core's south edge, with the tag
macro's pins facing the middle band. This leaves a middle band of about
730 um across the full width. It holds the FIFO and aligner (west), the
parser and matcher (centre), the counter sweep logic against the north band,
the flow logic against the south band, and the SPI bridge. The SPI shifter
sits near the south pads.

The rxclk trunk runs from its pad across the middle band to the east strip,
with spines up and down both strips. The core clock trunk runs south from
the north pad down a strip, with branches into the channels and the middle
band.

Spare cells
~~~~~~~~~~~

Spare cells are placed after scan stitching, so that no chain takes their
flops, and they stay where they are through every later stage. They come in
groups of nine cells side by side in one row, one of each kind:

==================  ==============================================
cell                connection
==================  ==============================================
sg13g2_nand2_1      inputs tied low, output open
sg13g2_nor2_1       inputs tied low, output open
sg13g2_inv_2        input tied low, output open
sg13g2_buf_2        input tied low, output open
sg13g2_mux2_1       inputs tied low, output open
sg13g2_a21o_1       inputs tied low, output open
sg13g2_sdfrbpq_1    clock from a leaf of its group's clock tree,
                    ``RESET_B`` tied high, ``D``, ``SCD`` and
                    ``SCE`` tied low
sg13g2_tiehi        one per group
sg13g2_tielo        one per group
==================  ==============================================

A group serves one clock, and groups are placed on free rows wherever that
clock's registers sit, the three macro channels included. A group holds one
cell of each kind, and a change that needs two flops or two gates of a kind
draws on two groups. The core clock, which carries most of the logic,
therefore gets two groups in reach of every register.
The floorplan check measures on the placed design, as the Manhattan distance
between cell centres, that

* every core-clock register lies within 300 um of the spare flops of two
  core-clock groups
* every rxclk register lies within 300 um of a spare flop on rxclk, and
  every sclk register within 300 um of a spare flop on sclk

and fails otherwise. A spare flop counts only while it is on an ungated leaf
of its clock (buffers alone between it and the pad), because a flop behind a
term's clock gate captures only when that term is written, and no metal
change can give it another clock without breaking the clock tree.

The spare flops take no part in the clock tree build or its tap balance.
After the tree is built, each is connected to a nearby ungated leaf buffer
of its own clock. That leaf must stay within the fanout limit, keep its
clock-pin slew at least 10 ps under the limit at the slow and the typical
corner with the spare flop on it, and arrive inside the tree's spread. The
leaves of the receive capture registers and of the transmit launch and
middle registers take no spare, so that the lanes stay alike. A spare flop
with no fitting leaf within 300 um gets a leaf of its own, a line of
buffers from the nearest trunk net of its clock, where one more load moves
every register below alike. The clock tree stage fails if a spare flop is
the earliest or the latest sink of its clock at the slow corner on the
placement estimates. Each ECO round judges the spares again on the
extraction: one within 20 ps of the latest sink loses small buffers of its
own line, or moves to a nearby leaf 50 ps inside the spread, or else to its
leaf buffer's input net, and one within 20 ps of the earliest sink gets a
small buffer in front of it. The project's clock report fails if a spare
flop is an end of its tree on the sign-off extraction.

Every spare cell is placed FIRM, so detailed placement never moves it. The
gates and tie cells are dont_touch from placement on. Spare cells are named
``spare_*``, and the floorplan check fails if a chain takes one. The
floorplan check reports the spare cells' count and area, and the
utilization with and without them.

Antenna protection
~~~~~~~~~~~~~~~~~~

Every SRAM input is protected by construction. Before global routing, the
global route stage places an sg13g2_antennanp beside each macro input pin
whose net has no tie cell or diode within 50 um of the pin, and legalizes it
just outside the pin-edge keep-out with every other cell held in place. The
pins are looked at again after timing repair, because buffering can split a
net and leave its diode on the driver's side. The seven SRAMs have 2,140
input pins. In runs l15 and l16, 1,766 of them had a tie cell or a diode in reach
and 374 diodes were placed.

A diode was chosen over a layer change near the pin because it protects the
net whatever route the router picks. OpenROAD's antenna checker reads the
gate area that the SRAM abstracts give each input, but not the pin's own
metal inside the macro (ANTENNAPARTIALMETALAREA), which is worth a
cumulative ratio of up to 82 on Metal2. In release 1.0 the flow-tag SRAM's
``A_ADDR[5]`` passed the checker and read 234 in the stricter reading of the
kit's deck, 69 of it inside the macro. Tied inputs keep their own tie cell,
whose output diffusion protects the net as a diode would. The gates that an
SRAM drives need no diode, because the abstracts give each output its
diffusion area.

The kit gives the metals a cumulative ratio of 200 and nothing else, and
OpenROAD's ``-ratio_margin`` acts on the partial ratios only. The flow
therefore lowers the cumulative limit itself while it repairs: to 180 at
global route, for the growth from global to detailed routes, and to 190 in
each ECO round, for a standard cell's own Metal1 on the input pin, which the
checker leaves out. That Metal1 is worth a ratio of up to 4. In release 1.0
the ``CLK`` pin of the scan flop ``u_core.u_matcher.g_term[36].mask_q[26]``
read 198.5 in the checker and 200.1 in the deck. The stricter reading
(``make antenna-strict``) holds every gate to the ratio without diode,
credits a diode only on the layers at which it is joined, and fails on any
gate over 200.

Power
-----

* A core ring on TopMetal1 and TopMetal2 is fed by the VDD and VSS pads of
  all four rows.
* Straps run vertically on TopMetal1 and horizontally on TopMetal2, with
  followpin rails on Metal1.
* Metal5 straps over each macro reach its Metal4 supply pins (VDD!,
  VDDARRAY!, VSS!).
* Signals use Metal1 to Metal5 only.
* Static drop is at most 2% of the supply on each rail (24 mV at 1.2 V) at
  the workload's power, with the pads as the only sources. The design is one
  level, so the whole budget is spent here.
* The IO supplies are joined by abutment in the pad ring.

Decoupling
~~~~~~~~~~

Decap cells (sg13g2_decap_8 and sg13g2_decap_4) are placed in the routing
stage before detailed routing, because placed with the fill after routing
they broke M1.b beside some cells. The free sites of each row are cut into
pieces of at most 40 sites, and every piece keeps at least eight sites free
for the buffers of the two ECO rounds. A piece in the tenth of the 20 um
tiles with the largest static drop, within 20 um of an SRAM or within 40 um
of a clock root keeps 30% of its sites free, and any other piece keeps half.
The plain fill takes the rest after the ECO rounds. The drop that ranks the
tiles is OpenROAD's static analysis of VDD at the slow corner with its
default bump array, so it ranks tiles by their local current. The sign-off
IR check, fed at the pads, judges the drop.

The capacitance of a decap cell is that of its transistors, from an AC
analysis (1 MHz, 1.2 V, typical models) of the cell's SPICE netlist in the
PDK, since the Liberty files give none: 35.5 fF for sg13g2_decap_8 and
17.9 fF for sg13g2_decap_4. In runs l15 and l16 (release 1.1), whose
stages up to detailed routing are the same, the routing stage placed the
following.

==============================  =========  =========  ===========
where                           decap_8    decap_4    capacitance
==============================  =========  =========  ===========
largest drop (worst tenth)      1,977      612        81.1 pF
within 20 um of an SRAM         2,421      740        99.2 pF
within 40 um of a clock root    482        152        19.8 pF
elsewhere                       22,480     10,733     990.2 pF
total                           27,360     12,237     1,190.3 pF
==============================  =========  =========  ===========

Cells that the ECO rounds add or size up can need more room than the gaps
between decap cells (a scan flop takes 36 sites), so each round removes the
decap cells closer to a new or resized cell than its own width. In run l16
the two rounds removed 1,958 and 110 decap cells (60.1 and 3.3 pF), which
leaves 1,126.9 pF. The
decap cells are left out of final.v, as the fill cells are, and stay in
the DEF, the database and the GDS.

Fill
~~~~

The chip is filled to the kit's density rules, and a seal ring is added to
the GDS. Metal fill on Metal1 to Metal5 keeps 1.0 um from every drawn shape
of its layer, against the rule's minimum of 0.42 um. Sign-off extraction
reads the routed database, which holds no fill, so the keep-out holds the
error small: at 1.0 um the
first routing track beside a wire (pitch 0.42 or 0.48 um) stays empty, and a
floating piece couples to the wire at well under half of what a neighbouring
route at minimum space does. A 400 um tile that would stay under 26% metal
(the 800 um window rule is 25%) is filled with 0.7 um and then 0.42 um
instead, as timing-aware fill does where the density rule leaves no choice.
The fill log counts such tiles. TopMetal1 and TopMetal2 carry no signals
and take the kit's own fill.

``make fill-timing`` measures the effect. It reads the fill of the final
GDS into a copy of the routed database as wires of a grounded net, which is
the pessimistic reading, extracts both copies with the sign-off rules and
fails on a negative slack with fill. On the release 1.0 layout the fill
took 0.064 ns from the worst slow-corner setup slack and 0.003 ns from the
worst fast-corner hold slack. On release 1.1 (run l16) it took 0.038 ns
from the setup slack (+0.853 ns with fill) and added 0.009 ns to the hold
slack (+0.087 ns), for 4.05% more wire capacitance.

Flow
----

OpenROAD-flow-scripts runs synthesis only, starting from ABC_AREA = 1 and
REMOVE_ABC_BUFFERS = 1, with ``TERMS`` set by the trial count. Our own Tcl
stages follow, and each saves a database:

#. floorplan and pads
#. macro placement
#. power grid
#. scan insertion and stitching
#. global placement
#. spare cells
#. placement and repair
#. clock tree
#. timing repair, with the SDC read again after the tree
#. SRAM input diodes and global route
#. antenna repair
#. decap cells and detailed route
#. ECO
#. fill
#. GDS and views

Every repair step uses both corners (slow with maximum RC, fast with minimum
RC). The flow times the cells with the kit's current Liberty (revision
0.1.4), while the sign-off command reads the flow platform's copy (0.1.3).
The two share their delay tables, but 0.1.4 gives each input pin a range of
capacitance that holds the older single figure (on 408 of 412 pin edges), so
the late load is larger at the slow corner and the early load smaller at the
fast one. Closing on 0.1.4 leaves margin on 0.1.3. The SDC is one file per mode, arranged by clock and interface.

The two ECO rounds repair on the extraction of the stage before them. They
size slow logic cells up by one step, but leave flops, latches and clock
gates at the size and place for which the clock trees were built: a flop
whose output slews over 1.0 ns at the slow corner, or that drives a slew or
capacitance miss, gets a sg13g2_buf_8 beside it for all its loads, and the
resizer's timing and hold repair treat the flops as dont_touch. In run l15
the rounds had sized 120 flops up, to a larger clock pin, and two of them
on one leaf net of the matcher's gated term clocks took that net's clock
slew at the typical corner to 154.36 ps, over the sign-off limit of 150 ps.
The flow times only the slow and fast corners, so the typical corner's
clock slew is judged by the sign-off command alone; each round lists the
five worst clock pin slews at the slow corner in its log.

Revision 3
----------

Revision 3 (release 1.3) is a full-mask build on release 1.2. It takes the
function of revision 2 into the RTL, the reference model, the testbench and
the committed cases, so the flow table's errored-frame rule and its two
registers become ordinary synthesized logic, and every layer is made anew.
The RTL also mends three faults of the earlier revisions, which the
interface note lists. Nothing else changes in function, pinout, outline,
memories, clocks, modes or limits. In the base layers it fixes what release
1.1 and the revision 2 ECO showed. Every clock root that is placed from a pad
takes its height from that pad instance's own core-side pin, and the spare
flops and groups follow the rules of the section Spare cells. The RTL freeze
for revision 3 is commit c052a54, which mends those faults and keeps the
matcher's copies of the control fields on the ungated core clock.

Release 1.1 and revision 2 are built from the commits that the release notes
name for them (61442a6 and bce1cb4, which hold their own sign-off records). Revision 2 was a metal-only ECO on the 1.1 masks that
wired the same function from spare cells, and its specification is the one
of the release 1.2 commit.

Errored frames in the flow table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.1 every complete, non-runt frame updates its flow entry, and a frame
whose D_ID and S_ID miss the entry replaces it. A CRC error can lie in the
header, so the address pair of an errored frame may never have existed, and
in 1.1 such a frame evicts a live flow. From revision 2 on an errored frame whose
D_ID and S_ID do not match the valid entry at its index leaves the entry
unchanged (tag, class, frame count and word count), and an invalid entry
stays invalid. An errored frame that matches is counted as before and sets
the class. A good frame is handled as in 1.1. Errored is the bit that
selects the counter set (CRC error, or an aborted or invalid EOF). The
interface note gives the outcome of every case.

The update request carries the frame's errored bit
(``request_errored``, bit 0 of the counter set), and the merge stage's tag
compare is held into the write stage.

.. list-table::
   :header-rows: 1

   * - register
     - loaded with
     - when
     - reset
   * - ``errored_q``
     - ``request_errored``
     - with the other request fields, on ``request_valid``
     - ``rst_n``, not the monitor reset
   * - ``tag_miss_q``
     - ``!flow_hit`` of the merge stage
     - every cycle
     - none, like the merge registers

The write stage then forms its macro controls as follows::

    write_kept  = write_q && !(errored_q && tag_miss_q)
    tag_write   = clear_active || write_kept
    count_write = clear_active || write_kept
    tag_enable  = tag_write || issue_q || snapshot_issue

``flow_hit`` is 0 for an invalid entry, so an errored frame never writes one.
On an errored miss the tag macro is not enabled in the write cycle (A_MEN,
A_WEN and A_REN are 0) and neither count macro is written. The addresses,
the write data and ``retire`` still follow ``write_q``, so every frame
retires its flow update in the same cycle as in 1.1, and the count latency
and MAX_LATENCY keep their definitions and figures. ``errored_q`` is used
only together with ``write_q``, which the monitor reset clears. The clear
sweep, the snapshot reads of the SPI bridge and the monitor reset behave as
in 1.1.

Revision ID
~~~~~~~~~~~

ID (address 0x0000) reads 0x46434D03. The low byte is the silicon revision,
and software tells the revisions apart by it. The interface note gives the ID
of each revision.

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

``errored_q`` and ``tag_miss_q`` are scan flops like every other functional
register, and the flow stitches them into the core chains by location (see
Test). In release 1.1 the spare flops took part in the clock tree build and the
groups lay on a fixed grid that left none in the flow count channel. In
revision 3 the spare flops are connected to ungated leaves of their own
clock after the tree is built, and the groups are placed where the registers
are (see Spare cells).

Budgets
~~~~~~~

The write gating adds one AND term ahead of the write node of the flow
table's write stage, and that node drives the seven macro pins that follow
the flow write (A_MEN, A_WEN and A_REN of the tag macro, and B_MEN and B_WEN
of both count macros). The two new registers belong to the flow logic,
which sits against the south band. The receive and transmit lanes, the pad ring, the macros and the
grid are placed by the same scripts as in release 1.1, so every closure item
(receive spread and hold, transmit window, antennas, decap, timing with metal
fill) is judged again on the revision 3 layout by its release run.

Verification
~~~~~~~~~~~~

The reference model takes the silicon revision as a parameter, 3 by
default, with the ID of each revision, and its self-test runs the
errored-frame cases on all three. The committed cases are those of
revision 3. The testbench's run ``errored`` (``+test=errored``) covers

* errored misses on valid and invalid entries, errored hits and a good miss
  after an errored miss, and the ID read
* 800 back-to-back minimum frames alternating good and errored on one index,
  with snapshot reads stepped a core cycle at a time around the errored
  update
* an errored frame, then a good one of the same flow, stepped across the end
  of the clear sweep after a monitor reset
* monitor resets and ``rst_n`` pulses stepped a core cycle at a time through
  the update of an errored miss

The workload includes errored frames that miss valid entries, so the power
figures of the release run take the gated writes into account.
