# Kultarr-FCM

Kultarr-FCM is an inline Fibre Channel frame monitor in IHP SG13G2. The
decoded 1.0625 GBd receive bus from an external SerDes (16 data bits and two
K flags per 53.125 MHz forwarded clock) enters on the west pads and leaves
unchanged, with a forwarded txclk, on the east pads. A copy of the stream
crosses into a 120 MHz core, which finds frames, checks their CRC-32, matches
the first 64 content words against 46 offset-mask-value terms, and counts
frames and words per rule in eight counter sets and per flow in a 512-entry
flow table. Seven SRAM macros hold the counters and the flow table. A mode-0
SPI port carries configuration and readout. The chip is hardened flat as one
level, `kultarr_fcm`, pad ring included.

![Kultarr-FCM placement by unit](doc/kultarr_fcm.png)

The picture shows the final database of run l16, release 1.1 (`make
picture`), with the grid and the wires left out: the pad ring (grey), the SRAM macros (blue),
the counter macros in the north band and the flow-table macros in the south
band. Registers are coloured by unit: matcher orange, counter engine red,
flow table cyan, parser, aligner and FIFO green, SPI purple, receive and
transmit lanes black along the west and east core edges, and spare cells
pink. Gates that flat synthesis left without a unit name are light grey,
and clock buffers amber.

## Release 1.2: revision 2

**Status: signed off.** `make signoff SIGNOFF_ARGS=--record` from a clean clone
of release 1.2 (run l19) ended in `SIGNOFF PASS kultarr_fcm: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record` for 1.1 and `SIGNOFF
PASS kultarr_fcm_eco1: 30 passed; not applicable: rebuilt, levels, faults,
record` for revision 2, and every own check passed on both layouts.

Release 1.2 is commit 28d0184. Revision 2 is a metal-only functional ECO on
the release 1.1 database. An errored frame whose D_ID and S_ID miss the
valid entry at its index leaves the entry unchanged, because a CRC error
can lie in the header and its address pair may belong to no flow; in 1.1 it
evicted a live flow. ID reads 0x46434D02, its low byte being the silicon
revision. `doc/interface.rst` and the specification's section Revision 2
describe both revisions.

- `rtl/`, `tb/` and `model/` stay as released, so that make still rebuilds
  the 1.1 database. `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch`
  are applied by `make eco-sources` to a copy under `build/eco/`, where the
  patched model writes the bench's cases and `eco/design.py` the design
  description of `signoff/kultarr_fcm_eco1.toml`. The sign-off command
  draws its mutants from the patched RTL and compares the ECO layout with
  the patched RTL resynthesized (`make eco-synth`).
- The ECO (`make eco-layout`, `eco-gds`) reads the 1.1 final database.
  `eco/connect.tcl` wires eight spare cells and moves the errored flop's
  reset from its tie to the core reset tree. The gate sits on the `write_q`
  input of the existing `clear_active | write_q` node, so its inverter and
  buffers still drive all seven macro pins. `eco/route.py` routes only the
  22 changed nets, on Metal1 to Metal5, in a session that holds every other
  net as special wiring; each changed net keeps its 1.1 wiring less the
  branch to any pin it lost. Antennas are repaired by layer changes only.
  `eco/splice.py` puts the new wiring into the DEF, and the flow's GDS
  recipe draws the metal fill again.
- The two spare flops used are outside the scan chains, so scan does not
  cover them or the gates that only they feed. The chains are those of 1.1.
- `make signoff` builds 1.1, then the ECO, and runs the two levels side by
  side: each level's sign-off command and, once that command has written
  its parasitics, the level's hand-off views and own checks on them.

Run l19 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit
28d0184 placed beside the specification's locked limits, with an empty
build folder and an empty HOME; the clone was not changed while it ran.
It started at 21:37 and ended at 00:35 (2 h 58 min): 1 h 31 min of 1.1
stages to the GDS, 16 min for the ECO and its GDS, and 71 min of the two
levels side by side, whose own checks ended beside the sign-off commands'
DRC decks. `--record` wrote both configurations' figures to
`runs/signoff.csv`. `runs/release_1.2.rst` is the record of the run, with a
before-and-after table against release 1.1 (run l16) and the first attempt,
run l18, which stopped at the ECO's synthesis; `runs/signoff_l19.txt`
holds its summary lines, `runs/eco_final_l19.txt` the ECO's report of the
macro pins and changed nets, and `runs/lane_skew_l19.txt` the lane figures
of revision 2. The 1.1 layout that l19 rebuilt has the same DEF and netlist
as l16's, and the revision 2 layout the same DEF and netlist as
development run l17's (`runs/revision_2_l17.rst`, which also holds the
skew analysis of 1.1).

Both sign-off commands passed every check that had something to judge:
revision 2's [frozen] table (base layers, pins, pin order, outline, clock
tree: 0 changes each) and its goals (0 cells added, removed, resized or
moved, 22 nets rerouted of at most 22), equivalence with the patched RTL
resynthesized, DRC with the density rules and LVS among them. `record` has
nothing to compare in a run that writes the record. The own checks of
revision 2 (`eco-views`, and `eco1-` `xcheck`, `scan-shift`, `lane-skew`,
`clock-report`, `top-layer`, `passthrough-sdf`, `view-check`,
`view-check-kit`, `fill-timing`, `eco-bench` and `antenna-strict`) and of
1.1 all passed (`runs/signoff_l19.txt`).

Targets of revision 2, from run l19 beside release 1.1's figures from run
l16. Timing is on the sign-off command's extraction; lane, clock and fill
figures come from the project's scripts on the ECO layout with that
extraction.

| target | limit | l16 (1.1) | l19 (revision 2) | state |
|---|---|---|---|---|
| cells added, removed, resized, moved | 0 each | | 0, 0, 0, 0 | met |
| nets rerouted | at most the 22 changed nets | | 22 | met |
| base layers, pins, pin order, outline, clock tree | unchanged | | 0 changes each | met |
| equivalence with the patched RTL resynthesized | proved | | 6 of 6 items | met |
| setup, every mode and corner | WNS >= 0 | +0.892 ns | +0.892 ns, same path | met |
| hold, every mode and corner | WNS >= 0 | +0.078 ns | +0.087 ns | met |
| setup and hold on the kit's 0.1.4 Liberty | WNS >= 0 | +0.530 / +0.057 ns | +0.530 / +0.059 ns | met |
| setup and hold with metal fill | WNS >= 0 | +0.853 / +0.087 ns | +0.853 / +0.087 ns (4.05% more wire capacitance) | met |
| seven macro pins after the write node | slack >= 0, Liberty slew | | setup +2.642 to +3.701 ns, slew 0.145 to 0.366 ns | met |
| `map_value_q[1:0]` | slack >= 0 | | setup +2.138 / +2.329 ns | met |
| changed nets' slew | 2.507 ns (Liberty) | | worst 1.260 ns (`_06435_`) | met |
| rxclk, core insertion and skew, slow | 3.5 ns; 0.5, 0.6 ns | 2.381 / 0.453, 2.972 / 0.536 ns | the same | met |
| receive spread; transmit spread, window | 0.5; 0.8 ns; 3.0 and 1.5 ns | 0.142 / 0.031; 0.312 / 0.366 ns | the same | met |
| clock slew at typical | 150 ps | 137.75 ps | 137.75 ps | met |
| pass-through latency with SDF delays | constant, at most 4 rxclk cycles | 2.5 cycles | 2.5 cycles; smallest margins 6.892 / 7.135 ns slow, as in l16 | met |
| count latency (bench) | at most 38 core cycles | 28 | 28, the workload with errored frames | met |
| coverage; mutants | 90%; 26 of 30, 14 of 20 | 99.4% / 99.3%; 28, 18 | 99.438% / 99.317%; 28, 18 | met |
| scan shift; four-state reset | 4 chains; no unknown output | pass | pass (the two ECO flops are outside the chains) | met |
| gate-level simulation | every run from three random starts and all ones | 22 of 22 | 24 of 24, `errored` included | met |
| antennas | none; no gate over 200 in the stricter reading | 0; 190.7 | 0; 190.7 | met |
| static IR drop per rail | 2% | 0.270% / 0.205% | 0.270% / 0.205% | met |
| DRC with density rules; LVS | clean | clean; 26 of 26 | clean (3 of 3); 26 of 26 | met |
| power, workload traffic window | recorded | 64.77 mW | 64.93 mW | recorded |

![Revision 2 with its changed nets](doc/kultarr_fcm_eco1.png)

The picture is the layout of revision 2 (`make eco-picture`), drawn as the
1.1 picture is, with the 22 changed nets over it: the wiring that they kept
from 1.1 in grey, their new branches in green. Its recipe, run on run l19's
database, gave the same file as on development run l17's.

What release 1.2 leaves open: the two spare flops of revision 2 lie outside the
scan chains; the rxclk and core skews at the slow corner stay 0.047 and
0.064 ns inside their limits as in 1.1, whose cause is analysed and whose
fix belongs to a base-layer release; and the rest of "Weaknesses and
checks not run" below.

## Release 1.1

**Status: signed off.** `make signoff SIGNOFF_ARGS=--record` from a clean
clone of release 1.1 ended in `SIGNOFF PASS kultarr_fcm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and every own check passed,
the stricter antenna reading and the timing with metal fill included.

Release 1.1 is commit f6d60c0. It keeps the RTL (frozen at 43ea42b),
outline, pinout and locked limits of release 1.0 and closes what release
1.0 left out. Run l16 is `make signoff SIGNOFF_ARGS=--record` in a clean
clone of that commit placed beside the specification's locked limits, with
an empty build folder and an empty HOME; the clone was not changed while it
ran. It started at 09:36 and ended at 13:51 (4 h 15 min), 66 min of it
in the sign-off command on eight jobs. `--record` wrote the sign-off
command's figures to `runs/signoff.csv`. `runs/release_1.1.rst` is the
record of the run, with a before-and-after table against release 1.0,
`runs/signoff_l16.txt` holds its summary lines, and the own checks' reports
are `runs/*_l16.txt`.

The changes since release 1.0:

- Every SRAM input gets a diode beside its pin before global routing, unless
  a tie cell or a diode on its net lies within 50 um (374 diodes for 2,140
  pins), and the antenna repair works to 180 at global route and 190 in the
  ECO rounds, because OpenROAD's checker leaves out a pin's own metal and
  `-ratio_margin` does not reach the cumulative ratio. The stricter reading
  of the kit's antenna deck (`make antenna-strict`) fails on any gate over
  200 and runs beside the sign-off command in `make signoff`. On the release
  1.0 GDS it fails at 234.3 (`runs/antenna_strict_l14.txt`).
- Decap cells fill the free sites before detailed routing, more densely
  where the static drop is largest, beside the SRAMs and beside the clock
  roots, and keep room for the ECO buffers: 1,190.3 pF placed, 1,126.9 pF
  left after the ECO rounds.
- 64 groups of spare cells (NAND2, NOR2, inverter, buffer, MUX2, A21O, a
  scan flop, tie high and tie low) lie on a 320 um grid over the core, on a
  200 um grid over the matcher and on a 240 um grid over the counter engine.
  Their 448 logic cells are 1.4% of the synthesized logic, and their flops
  (6 on rxclk, 56 on the core clock, 2 on sclk) are on the clock trees and
  out of the scan chains. Utilization after stitching is 53.6% with them
  and 53.3% without.
- `make fill-timing` extracts the layout with the final metal fill as a
  grounded net and fails on a negative slack.
- The paths from the SPI bridge's term port into the term registers, which
  set the worst setup path of release 1.0, are two-cycle paths, and `make
  term-write-proof` proves by k-induction that the bridge holds the port
  for them. The flow now times the cells with the kit's 0.1.4 Liberty, whose
  pin capacitance ranges hold the flow's 0.1.3 figures, and `make
  view-check-kit` fails on a negative slack of the views with 0.1.4.
- Of the four mutants that survived release 1.0, the runt counter bit is
  caught by the new run `runt_carry` of `make bench`, and the other three
  are proved equivalent to the design by `make equivalence`
  (`runs/surviving_mutants.rst`).
- The ECO rounds leave flops, latches and clock gates at the size and place
  for which the clock trees were built, and give a slow flop a buffer on its
  output instead. Development run l15 (`runs/release_1.1_l15.rst`) had sized
  120 flops up, and two of them on one leaf clock net read 154.36 ps of
  clock slew at the typical corner, against 150 ps.
- The layout picture shows the units without the grid, and run l12's summary
  quotes its lock line by the verdict only.

No target of the specification is unmet and `signoff/pending` holds no
row. What release 1.1 leaves open is under "Weaknesses and checks not run"
below: among them, the flow does not time the typical corner, lane skew
with fill was not measured, and the rxclk and core skews are 0.047 and
0.064 ns inside their limits.

| figure | release 1.0, run l14 | release 1.1, run l16 |
|---|---|---|
| sign-off verdict | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed; `record` wrote the figures and compared none |
| setup, func slow, sign-off (cell Liberty 0.1.3) | +0.267 ns | +0.892 ns |
| hold, fast, sign-off (0.1.3) | +0.073 ns | +0.078 ns |
| setup slow / hold fast with the kit's 0.1.4 | +0.044 / +0.041 ns | +0.530 / +0.057 ns (`view-check-kit`) |
| setup slow / hold fast with the metal fill | +0.203 / +0.071 ns (l14 SDC) | +0.853 / +0.087 ns (`fill-timing`) |
| stricter antenna reading, largest cumulative ratio | 234.3, fails (`runs/antenna_strict_l14.txt`) | 190.7, passes (`antenna-strict`) |
| clock slew, typical corner, worst clock pin | within 150 ps | 137.75 ps (150 ps) |
| rxclk / core skew, slow | 0.314 / 0.508 ns | 0.453 / 0.536 ns (`clock-report`) |
| receive capture spread, slow / fast | 0.120 / 0.026 ns | 0.142 / 0.031 ns (`lane-skew`) |
| transmit spread, slow / fast | 0.312 / 0.367 ns | 0.312 / 0.366 ns |
| transmit window before / after txclk, slow | 8.937 / 8.231 ns | 9.197 / 7.984 ns |
| pass-through with SDF, smallest margins slow | 6.634 / 7.391 ns | 6.892 / 7.135 ns, 2.5 cycles on every lane (`passthrough-sdf`) |
| decap | none | 27,360 decap_8 and 12,237 decap_4 placed (1,190.3 pF); 1,126.9 pF left after the ECO rounds |
| spare cells | none | 448 logic cells and 128 tie cells in 64 groups; flops 6 rxclk, 56 core, 2 sclk |
| utilization after stitching | 53.3% | 53.6% with the spare cells |
| cell area (sign-off, no fill, decap or tap) | 763,276 um2 | 784,784 um2 |
| static IR drop, worst rail | 0.25% | 0.27% |
| power, workload traffic window | 63.3 mW | 64.8 mW |
| DRC with density, LVS | clean, clean | clean (3 of 3), clean (26 of 26) |
| mutants caught (sign-off) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20; of the four survivors, one caught by `runt_carry` in `make bench` and three proved equivalent by `make equivalence` |

## Release 1.0

**Status: signed off.** `make signoff` from a clean clone of release 1.0
ended in `SIGNOFF PASS kultarr_fcm: 30 passed; not applicable: frozen,
rebuilt, levels, faults`, and every own check passed.

Release 1.0 is commit a348f6b. Run l14 is `make signoff` in a clean clone of
that commit placed beside the specification's locked limits, so that the
sign-off command's `lock` check compared them; the clone was not changed
while it ran. The build took 3 h 41 min, 72 min of it in the sign-off
command on eight jobs. `runs/release_1.0.rst` is the record of the run,
`runs/signoff_l14.txt` holds its summary lines, `runs/lane_skew_l14.txt`
and `runs/passthrough_sdf_l14.txt` the two measured results (per-lane skew
and pass-through latency with SDF delays), and `runs/view_check_l14.txt` the
check of the hand-off views.

## Targets and measured results

This table is release 1.1's, from run l16 at commit f6d60c0; run l19
measured the same figures on the rebuilt 1.1 layout. Revision 2's targets
are in the release 1.2 section, from run l19 at commit 28d0184. Release 1.0's
figures (run l14, commit a348f6b, which still builds them) are in its
record, `runs/release_1.0.rst`, and beside l16's in the release 1.1 table
above.

Slow corner 1.08 V 125 C, typical 1.20 V 25 C, fast corner 1.32 V -40 C,
5% OCV. Timing figures are on the sign-off command's extracted parasitics
of run l16, and the lane and clock figures come from the project's scripts
on the same layout and parasitics (`runs/lane_skew_l16.txt`,
`runs/clock_report_l16.txt`). The bench, coverage and mutant figures come
from the same sign-off run on the frozen RTL. `runs/runs.csv` holds every
run.

| target | limit | measured | run | state |
|---|---|---|---|---|
| logic cells (planned about 30,000, ceiling 60,000) | 32 to 64 terms nearest 30,000 | 29,835 at trial synthesis with 46 terms; 39,809 cells with buffers in the synthesized netlist | trial synthesis; l16 sign-off | met |
| count latency, back-to-back minimum frames | at most 38 core cycles | 28 (46 terms), 37 (64 terms) | l16 sign-off goals; l16 `make bench-terms64` | met |
| pass-through latency, pin to pin, RTL | constant, at most 4 rxclk cycles | 2.5 cycles (47.06 ns) for each of 94,909 half-words, pads without delay | l16 sign-off bench | met |
| pass-through latency on the final netlist with SDF delays | constant, at most 4 rxclk cycles | 2.5 rxclk cycles on all 18 lanes for 3,000 half-words per corner (750 each at the early and the late end of the board window, in its middle and mixed); smallest transmit margins 6.892 ns before and 7.135 ns after txclk slow, 6.667 and 7.310 ns fast | l16 `make passthrough-sdf` | met |
| die area (goal) | at most 5,864,320 um2 | 5,864,320 um2 (1904 x 3080 um) | l16 sign-off goals | met |
| utilization (cells + macros over core) | 52% | 52.0% at the floorplan; 53.3% after scan stitching, 53.6% with the spare cells | l01 floorplan; l16 (`make figures`) | met |
| core outline | 2:1 | 1173.12 x 2347.38 um | l16 | met |
| setup, every mode and corner | WNS >= 0 | +0.892 ns at func slow; every mode and corner met | l16 sign-off | met |
| hold, every mode and corner | WNS >= 0 | +0.078 ns at the fast corner | l16 sign-off | met |
| setup and hold with the kit's 0.1.4 cell Liberty | WNS >= 0; 0.15 ns setup aimed at | +0.530 ns setup at func slow, +0.057 ns hold at func fast; the worst setup path on both revisions runs from `sweep_even_q[5]` to `sweep_odd_q[1]` in the counter engine (+0.892 ns on 0.1.3) | l16 `make view-check-kit` | met |
| setup and hold with the final metal fill | WNS >= 0 | +0.853 ns setup slow and +0.087 ns hold fast with the fill as a grounded net (+0.891 and +0.078 ns without); 4.05% more wire capacitance | l16 `make fill-timing` | met |
| rxclk insertion, skew | 3.5 ns, 0.5 ns | 2.381 / 0.453 ns slow, 1.017 / 0.158 ns fast | l16 `make clock-report` | met |
| core insertion, skew | 3.5 ns, 0.6 ns | 2.972 / 0.536 ns slow, 1.304 / 0.238 ns fast | l16 `make clock-report` | met |
| clock slew | 150 ps at the typical corner | 137.75 ps, worst of 6,094 clock pins | l16 sign-off | met |
| receive capture spread, 18 lanes, both edges | 0.5 ns | 0.142 ns slow, 0.031 ns fast | l16 `make lane-skew` | met |
| transmit window at the pins | 3.0 ns before, 1.5 ns after txclk | 9.197 / 7.984 ns slow, 9.360 / 8.542 ns fast | l16 `make lane-skew` | met |
| transmit spread at the pins | 0.8 ns | 0.312 ns slow, 0.366 ns fast | l16 `make lane-skew` | met |
| slew and capacitance | Liberty limits | no miss | l16 sign-off | met |
| signal routing on Metal1 to Metal5 | no signal wire or via above Metal5 | 0 of 43,121 signal nets have a wire or via above Metal5 (676,879 shapes read); 0 of 54 port pins above Metal5 lie off a bond pad | l16 `make top-layer` | met |
| detailed route | no markers | 0 after routing and after each ECO round | l16 | met |
| antennas | none, and no gate over 200 in the stricter reading | 0 nets over the ratio (sign-off); largest cumulative ratio 190.7 in the stricter reading | l16 sign-off; l16 `make antenna-strict` | met |
| static IR drop per rail, pads as sources | 2% | 0.27% VDD, 0.20% VSS | l16 sign-off | met |
| decoupling | recorded | 1,126.9 pF of decap cells after the ECO rounds (1,190.3 pF placed) | l16 | recorded |
| spare cells | about 1% of the logic cells | 448 logic cells (1.4%) and 128 tie cells in 64 groups | l16 | met |
| LVS | clean | clean, 26 of 26 items | l16 sign-off | met |
| DRC with density rules | clean | clean: 0 violations, density rules included | l16 sign-off | met |
| power, workload traffic window | recorded | 64.8 mW | l16 sign-off | recorded |
| scan | 4 chains, one clock each | 418 / 2727 / 2727 / 158 flops, 256 bits through each with no mismatch | l16 `make scan-shift` | met |
| four-state reset simulation | no unknown output after reset | pass on the RTL, the synthesized and the final netlist | l16 `make xcheck` | met |
| gate-level simulation | every run from three random starts and all ones | 22 of 22 on the synthesized and the final netlist | l16 sign-off | met |
| line and branch coverage | 90% each | 99.4% of lines, 99.3% of branches | l16 sign-off | met |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 18 of 20; the runt counter survivor is caught by `runt_carry`, the other three are proved equivalent | l16 sign-off; l16 `make bench`, `make equivalence` | met |
| hand-off views | pins agree, each mode's SDC reads with netlist and SPEF | pins agree; 6 sessions (2 modes x 3 corners) read cleanly; worst slacks equal the sign-off command's (+0.892 ns setup func slow, +0.078 ns hold fast) | l16 `make view-check` | met |

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  design review table (`doc/design_review.rst`), integration notes
  (`doc/integration.rst`, with pad tables read from the database) and timing
  budgets (`doc/timing_budgets.rst`).
- The full RTL at 46 terms, the reference model (`model/`), the generated
  cases (`tests/cases/`) and the self-checking testbench (`tb/`).
- Constraints for both modes and the whole flow to a filled, sealed GDS,
  rebuilt by `make signoff` from a clean checkout: SIGNOFF PASS in run l14,
  with the locked limits compared and the die-area goal met.
- Every own check on the same layout: four-state simulation, scan shift
  through all four chains, per-lane skew, clock insertion and skew, the
  64-term bench, signal layers above Metal5, the pass-through bench with SDF
  delays, and the hand-off views against each other. Each of them but the
  64-term bench has a bad input on which it must fail (`make
  check-own-bad`, `view-check-bad`, `passthrough-sdf-bad`); those were run
  when each check was written, not in run l14.
- The receive lanes and transmit launch registers are placed by
  construction (`flow/global_place.tcl`, `runs/lane_placement.rst`).
- Metal fill keeps 1.0 um from signal wires, 0.7 and then 0.42 um only in
  tiles that would miss the density rules (`runs/metal_fill.rst`).
- The core's reset exit is fixed in the interface and checked at the pins.
- Release 1.1 (commit f6d60c0): the SRAM input diodes and the antenna
  repair margins, decap before detailed routing, the spare cells, the term
  write multicycle with its proof, the flow's closure on the kit's 0.1.4
  Liberty, the runt counter carry test, the mutant equivalence proofs, ECO
  rounds that leave the clock sinks as the trees were built, and the own
  checks `antenna-strict`, `view-check-kit`, `fill-timing`,
  `term-write-proof`, `bench` and `equivalence` in `make signoff`, each
  seen to fail on its bad input when it was written. Run l16 signed it off
  from a clean clone with every own check passing.
- Release 1.2 (commit 28d0184), revision 2: the RTL, model and testbench
  patches in `eco/`, the ECO scripts on the 1.1 database,
  `signoff/kultarr_fcm_eco1.toml` with its [frozen] table and goals, `make
  signoff` over both levels side by side, the function checks of both
  configurations in CI, and the documents. Run l19 signed off both levels
  from a clean clone with every own check passing on both layouts
  (`runs/release_1.2.rst`).
- The cause of release 1.1's clock skew rise is analysed in
  `runs/revision_2_l17.rst` (section Clock skew of release 1.1).

Open:

- `signoff/pending` holds no row, and no target of the specification is
  unmet in run l16 (release 1.1) or in run l19 (release 1.2, both levels).
- Beside today's lock, which holds `signoff/kultarr_fcm_eco1.limits.toml`,
  a rebuild of release 1.0 or 1.1 from its own commit reports that locked
  file as missing, because those releases were signed off beside the lock
  of their time.

Weaknesses and checks not run:

- The flow times only the slow and fast corners. The clock slew at the
  typical corner is judged by the sign-off command alone: in run l16 the
  worst clock pin, on the leaf net of term 16's gated clock, reads 137.75
  ps against 150 ps. Each ECO round lists the five worst clock pin slews at
  the slow corner in its log. In development run l15, before the ECO
  rounds stopped sizing flops, the same pin read 154.36 ps.
- The rxclk skew at the slow corner rose from 0.314 ns (l14) to 0.453 ns
  (l16) against 0.5 ns, and the core skew is 0.536 ns against 0.6 ns (`make
  clock-report` in run l16; the sign-off command's own measure reads 0.431
  and 0.399 ns). The spare flops cause both: the rxclk root was placed
  beside the first pin of the pad net, a spare flop 908 um north of the pad,
  and 19 spares on the middle_west tap made its subtree a level deeper. The
  fixes belong to a base-layer release and were not tried
  (`runs/revision_2_l17.rst`).
- In revision 2 the two spare flops that hold `errored_q` and `tag_miss_q`
  are outside the scan chains, so scan covers neither them nor the gates
  that only they feed.
- The mutants that survive on the patched RTL are the four of 1.1, in
  modules that the patch does not touch. `runt_carry` runs in `make
  eco-bench` and catches the runt bit on the patched copy too. `make
  signoff` runs the equivalence proofs of `make equivalence` on the 1.1 RTL
  only; they were run once by hand on a copy with `eco/rtl.patch` applied,
  where all three proofs held and the proofs of `make equivalence-bad`
  found the difference in each of its mutants (`runs/release_1.2.rst`).
- The ECO stage prunes a lost pin's branch and cuts wires back by its own
  geometry. The router's markers, the sign-off parasitics, antenna, DRC and
  LVS checks judge the result; no check of the stage's own stands beside
  them.
- The decap placement ranks tiles by OpenROAD's static drop with its
  default bump array, not with the pads as sources. The sign-off IR check,
  fed at the pads, judges the drop.
- The spare flops are dont_touch only from the routing stage on, because
  the clock tree stage moves their clock pins.
- `make fill-timing` reads the fill as a grounded net, an upper bound on the
  added capacitance that is not a strict bound for hold, since clock paths
  slow down too. Floating fill is not modelled, and lane skew with fill was
  not measured.
- `runt_carry` presets the runt counters from a bench top of its own and
  runs in `make bench` only: the sign-off bench may not reach inside the
  design, so the sign-off mutant check still counts bit 29 of the class 3
  runt counter as a survivor. The equivalence proofs of `make equivalence`
  start from all zeros, as the sign-off command's own proofs do.
- The pass-through run with SDF delays uses Icarus Verilog. It runs
  without the SDF's timing checks and conditional (COND) delays, and with
  no delays inside the SRAM models; each interconnect delay is added to the
  cell delay at its load pin, or at its driver on a net with one load, and
  on nets with several loads the ones that Icarus cannot place are dropped
  (the run's log counts each kind). Static timing covers what the
  simulation leaves out.
- The RTL writes address 0 of every counter and flow macro on each core
  edge while rst_n is low (clear_active_q resets to 1), which costs power
  during reset and does no functional harm.
- The I/O pads' own current is left out of the IR drop analysis, and IOVDD
  and IOVSS are not analysed.
- The Liberty views are timing models written by the timer and were not
  compared with flat timing of the chip at the ports.

## RTL freeze

The RTL is frozen at commit 43ea42b (`rtl/` has not changed since). From
here an RTL change needs a reason from a report, a review or a failing test.

## Tools

The project needs these installed tools:

- the `signoff` command (1.6d), which is the project's sign-off: only
  SIGNOFF PASS is signed off;
- OpenROAD-flow-scripts under `$FLOW_HOME` with OpenROAD and OpenSTA (`sta`),
  and Yosys with read_slang built in;
- the IHP SG13G2 kit under `$PDK_ROOT` (standard cells, I/O cells, SRAM
  macros, KLayout decks and scripts);
- KLayout, Verilator, Icarus Verilog 13, Python 3, GNU make, patch and bash;
- SymbiYosys (`sby`) with Yices and ABC, for the term write proof and the
  mutant equivalence proofs.

`.ci/run` installs make, Python 3, Icarus Verilog and patch from the distribution
where they are missing and stops with a list of any other missing tool.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both configurations side by side (1.1, and revision 2 on the
patched copy that `make eco-sources` writes), the flow through global placement and scan stitching (which stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan and scan target check on the
placed design, early sign-off of the constraints on that database, and the
floorplan check on a bad input, which must fail. Its last line counts the
steps that passed and failed. On clean clones of commits f6d60c0 and
61442a6 with an empty HOME it passed 4 of 4 steps. With revision 2 added,
it passed 4 of 4 on clean clones of 3a61604 (18 min 46 s) and 2800f9d
(14 min 55 s) with an empty HOME, and on a clean clone of 28d0184, the
release 1.2 commit, in 14 min 14 s. The commits after 28d0184 change only
documents and run records.

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis to `build/flow/8_place.odb` |
| `make final` | clock trees, routing, two ECO rounds, fill and GDS to `build/flow/final.gds` |
| `make signoff` | every stage of 1.1 and the ECO of revision 2, the sign-off command on both configurations, the hand-off views and every own check of both layouts |
| `make eco-sources` | the patched copy of the RTL, model and testbench of revision 2 under `build/eco/`, its cases and its design description |
| `make eco-synth` | the patched RTL synthesized, the reference of revision 2's equivalence check |
| `make eco-layout`, `make eco-gds` | the metal-only ECO on `build/flow/final.odb` to `build/eco/flow/final.odb` and its GDS |
| `make eco-views`, `make eco-bench`, `make eco-picture` | revision 2's hand-off views, its bench on the patched copy, and its picture |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/views/` |
| `make view-check` | pins of LEF, Liberty and netlist agree; each mode's SDC reads cleanly with netlist and SPEF in a fresh timing session per corner |
| `make check-own` | four-state simulation, scan shift, lane skew, clock report, layers above Metal5 |
| `make passthrough-sdf` | the pass-through bench on the final netlist with SDF delays, slow and fast |
| `make bench-terms64` | the workload and runt runs at 64 terms |
| `make pad-table` | the pad tables of `doc/integration.rst`, read from the database |
| `make antenna-strict` | the stricter antenna reading of the final GDS, which fails on any gate over 200 (about 45 minutes on one core) |
| `make view-check-kit` | the views timed with the kit's 0.1.4 cell Liberty; fails on a negative slack |
| `make fill-timing` | timing with the final metal fill extracted as a grounded net; fails on a negative slack |
| `make term-write-proof` | k-induction proof that the SPI bridge holds its term write port for the two-cycle paths |
| `make bench` | the sign-off bench runs and `runt_carry`, which presets the runt counters near a carry |
| `make equivalence` | proofs that three mutants which survive the sign-off mutant check are equivalent to the design |
| `make check-own-bad`, `make view-check-bad`, `make passthrough-sdf-bad`, `make antenna-strict-bad`, `make view-check-kit-bad`, `make fill-timing-bad`, `make term-write-proof-bad`, `make equivalence-bad` | each own check on its bad input, which must fail |
| `make picture` | the layout picture |

`build/` is meant to be a link to a folder under `/var/cache`. Every result
is rebuilt from the committed files.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `fcm_pkg.sv` first |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated cases and test inputs |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings, the Tcl stages and the views |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configurations, locked limits, open items |
| `eco/` | revision 2: the patches, the ECO stages and their make fragment |
| `doc/` | specification, interface, review, integration, timing budgets |
| `runs/` | the table of runs and a record of each run that decided something |
