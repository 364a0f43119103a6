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

![Kultarr-FCM routed](doc/kultarr_fcm.png)

The picture shows the routed chip of run l14 (`make picture` on its final
database): the pad ring, the counter macros in the north band, the
flow-table macros in the south band and the logic between them.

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
check of the hand-off views. Every figure below names the run that made it.

## Targets and measured results

Slow corner 1.08 V 125 C, fast corner 1.32 V -40 C, 5% OCV. Timing figures
are on the sign-off command's extracted parasitics of run l14, and the lane
and clock figures come from the project's scripts on the same layout and
parasitics (`runs/lane_skew_l14.txt`, `runs/clock_report_l14.txt`). The
bench, coverage and mutant figures come from the same sign-off run on the
frozen RTL. `runs/runs.csv` holds every run.

| target | limit | measured | run | state |
|---|---|---|---|---|
| logic cells (planned about 30,000, ceiling 60,000) | 32 to 64 terms nearest 30,000 | 29,835 at trial synthesis with 46 terms; 30,994 logic cells (39,809 with buffers) in the synthesized netlist | trial synthesis; l14 | met |
| count latency, back-to-back minimum frames | at most 38 core cycles | 28 (46 terms), 37 (64 terms) | l14 sign-off goals; l14 `make bench-terms64` | met |
| pass-through latency, pin to pin, RTL | constant, at most 4 rxclk cycles | 2.5 cycles (47.06 ns) for each of 94,909 half-words, pads without delay | l14 sign-off bench | met |
| pass-through latency on the final netlist with SDF delays | constant, at most 4 rxclk cycles | 2.5 rxclk cycles on all 18 lanes for 3,000 half-words per corner (750 each at the early and the late end of the board window, in its middle and mixed); smallest transmit margins 6.634 ns before and 7.391 ns after txclk slow, 6.561 and 7.414 ns fast | l14 `make passthrough-sdf` | met |
| die area (goal) | at most 5,864,320 um2 | 5,864,320 um2 (1904 x 3080 um) | l14 sign-off goals | met |
| utilization (cells + macros over core) | 52% | 52.0% at the floorplan | l01 floorplan | met |
| core outline | 2:1 | 1173.12 x 2347.38 um | l14 | met |
| setup, every mode and corner | WNS >= 0 | +0.267 ns at func slow; every mode and corner met | l14 sign-off | met |
| hold, every mode and corner | WNS >= 0 | +0.073 ns at the fast corner | l14 sign-off | met |
| rxclk insertion, skew | 3.5 ns, 0.5 ns | 2.436 / 0.314 ns slow, 1.029 / 0.104 ns fast | l14 `make clock-report` | met |
| core insertion, skew | 3.5 ns, 0.6 ns | 2.793 / 0.508 ns slow, 1.218 / 0.208 ns fast | l14 `make clock-report` | met |
| receive capture spread, 18 lanes, both edges | 0.5 ns | 0.120 ns slow, 0.026 ns fast (l12 before the lane placement: 0.484 and 0.132 ns) | l14 `make lane-skew` | met |
| transmit window at the pins | 3.0 ns before, 1.5 ns after txclk | 8.937 / 8.231 ns slow, 9.254 / 8.643 ns fast | l14 `make lane-skew` | met |
| transmit spread at the pins | 0.8 ns | 0.312 ns slow, 0.367 ns fast (l12: 0.593 and 0.469 ns) | l14 `make lane-skew` | met |
| slew and capacitance | Liberty limits | no miss | l14 sign-off | met |
| signal routing on Metal1 to Metal5 | no signal wire or via above Metal5 | 0 of 42,543 signal nets have a wire or via above Metal5 (673,533 shapes read); 0 of 54 port pins above Metal5 lie off a bond pad | l14 `make top-layer` | met |
| detailed route | no markers | 0 after routing and after each ECO round | l14 | met |
| antennas | none | 0 nets over the ratio (sign-off); the stricter reading finds 2 gates over 200 | l14 sign-off; l13 `make antenna-strict` | met; see weaknesses |
| static IR drop per rail, pads as sources | 2% | 0.25% VDD, 0.21% VSS | l14 sign-off | met |
| LVS | clean | clean, 26 of 26 items | l14 sign-off | met |
| DRC with density rules | clean | clean: 0 violations, density rules included | l14 sign-off | met |
| power, workload traffic window | recorded | 63.3 mW | l14 sign-off | recorded |
| scan | 4 chains, one clock each | 418 / 2727 / 2727 / 158 flops, 256 bits through each with no mismatch | l14 `make scan-shift` | met |
| four-state reset simulation | no unknown output after reset | pass on the RTL, the synthesized and the final netlist | l14 `make xcheck` | met |
| gate-level simulation | every run from three random starts and all ones | 22 of 22 on the synthesized and the final netlist | l14 sign-off | met |
| line and branch coverage | 90% each | 99.4% of lines, 99.3% of branches | l14 sign-off | met |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 18 of 20 | l14 sign-off | met |
| hand-off views | pins agree, each mode's SDC reads with netlist and SPEF | pins agree; 6 sessions (2 modes x 3 corners) read cleanly; worst slacks equal the sign-off command's (+0.267 ns setup func slow, +0.073 ns hold fast) | l14 `make view-check` | met |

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

Open: nothing in `signoff/pending`. The specification's targets are all met
in run l14.

Weaknesses and checks not run:

- Setup margin at the slow corner is +0.267 ns (l12: +0.531 ns), on
  `u_core.u_spi_bridge.address_q[1]` to a matcher term register. The core
  clock skew at the slow corner is 0.508 ns against 0.6 ns.
- Timing is signed off with the flow's revision 0.1.3 of the standard-cell
  Liberty, which the sign-off command reads. The kit's revision 0.1.4 leaves
  less margin: on the views of run l14 it gives a worst setup slack of
  +0.044 ns at the slow corner and a worst hold slack of +0.041 ns at the
  fast corner (`make view-check` with `CELL_LIBRARIES` set to the kit's
  standard-cell Liberty folder).
- The stricter antenna reading of the final GDS (`make antenna-strict`, run
  on the GDS of run l13, whose stages l14 repeated with the same figures;
  the two GDS files differ in bytes and were not compared shape by shape)
  finds a gate inside the flow-tag SRAM at a cumulative ratio of 234 and a
  scan flop input at 200, against the kit's 200
  (`runs/antenna_strict_l13.txt`). The first is also above the 220 that the
  sign-off command's closing notes let stand. The sign-off command's
  antenna check passes, since the SRAM abstract carries no antenna values.
  A diode on that SRAM input was not added in this release.
- Four mutants survive: two of the 30 over all modules (an inverted bit of
  the SPI opcode register that toggles back before every edge that decodes
  it, and a delay-chain NAND4 input that changes only delay) and two of the
  20 in control logic (`op_read_valid` held at 1 in the logic of the SPI
  bridge's `clear_value_q`, and bit 29 of one runt counter held at 0). No
  better test was written for them in this release.
- The pass-through run with SDF delays uses Icarus Verilog. It runs
  without the SDF's timing checks and conditional (COND) delays, and with
  no delays inside the SRAM models; each interconnect delay is added to the
  cell delay at its load pin, or at its driver on a net with one load, and
  on nets with several loads the ones that Icarus cannot place are dropped
  (the run's log counts each kind). Static timing covers what the
  simulation leaves out.
- Sign-off extraction does not see the metal fill, so timing with fill was
  not measured.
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
- KLayout, Verilator, Icarus Verilog 13, Python 3, GNU make and bash.

`.ci/run` installs make, Python 3 and Icarus Verilog from the distribution
where they are missing and stops with a list of any other missing tool.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement and scan stitching (which stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan and scan target check on the
placed design, early sign-off of the constraints on that database, and the
floorplan check on a bad input, which must fail. Its last line counts the
steps that passed and failed. On a clean clone of commit f61f618 with an
empty HOME it passed 4 of 4 steps.

Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis to `build/flow/8_place.odb` |
| `make final` | clock trees, routing, two ECO rounds, fill and GDS to `build/flow/final.gds` |
| `make signoff` | every stage, the sign-off command, the hand-off views and every own check |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/views/` |
| `make view-check` | pins of LEF, Liberty and netlist agree; each mode's SDC reads cleanly with netlist and SPEF in a fresh timing session per corner |
| `make check-own` | four-state simulation, scan shift, lane skew, clock report, layers above Metal5 |
| `make passthrough-sdf` | the pass-through bench on the final netlist with SDF delays, slow and fast |
| `make bench-terms64` | the workload and runt runs at 64 terms |
| `make pad-table` | the pad tables of `doc/integration.rst`, read from the database |
| `make antenna-strict` | the stricter antenna reading of the final GDS (a measurement, about 50 minutes) |
| `make check-own-bad`, `make view-check-bad`, `make passthrough-sdf-bad` | each own check on its bad input, which must fail |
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
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration, timing budgets |
| `runs/` | the table of runs and a record of each run that decided something |
