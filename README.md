# Kultarr-FCM

Kultarr-FCM is an inline Fibre Channel frame monitor in IHP SG13G2. The
decoded 1.0625 GBd receive bus from an external SerDes (16 data bits and two
K flags per 53.125 MHz forwarded clock) enters on the west pads and leaves
unchanged, with a forwarded txclk, on the east pads. A copy of the stream
crosses into a 120 MHz core, which finds frames, checks their CRC-32, matches
the first 64 content words against 46 offset-mask-value terms, and counts
frames and words per rule in eight counter sets and per flow in a 512-entry
flow table. An errored frame whose D_ID and S_ID miss the valid entry at its
index leaves that entry unchanged. Seven SRAM macros hold the counters and
the flow table, and a mode-0 SPI port carries configuration and readout. The
chip is hardened flat as one level, `kultarr_fcm`, pad ring included.

This is revision 3 (release 1.3.1, ID 0x46434D03), a full-mask revision
that takes the revision 2 function into the RTL, mends three faults of the
first revision 3 RTL (frame CRC bit order, TERM_CONTROL writes during a
frame, and SPI commands while the core is held in reset), and fixes the
clock roots, the spare flops and the spare grid in the base layers. Release
1.3.1 is the layout of release 1.3 with bench tests of the flow table's
holding register and of MAX_LATENCY added. Every release, the commit that
rebuilds it and its figures are in `doc/releases.rst`.

![Kultarr-FCM placement by unit](doc/kultarr_fcm.png)

The picture is drawn by `make picture` from the final database of release
run l37, with the grid and wires left out: pads grey, SRAM macros blue,
registers coloured by unit, spare cells pink and clock buffers amber.

**Status: signed off.** Release run l37 (`make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit 21d3609 with an empty
build folder and HOME, one pass from synthesis to the last own check) ended
in `SIGNOFF PASS kultarr_fcm: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`, and every own check passed
(`runs/signoff_l37.txt`). The commits after 21d3609 change documents, run
records and `runs/signoff.csv` only. Its figures equal those of run l35,
release 1.3, but for the bench's half-word count
(`runs/release_1.3.1.rst`).

## Targets and measured results

Slow corner 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C, 5% OCV.
Timing is on the sign-off command's extraction, and the lane and clock
figures come from the project's scripts on the same layout and parasitics.
Every figure is from release run l37 unless the row names another.

| target | limit | l37 | source |
|---|---|---|---|
| logic cells | 32 to 64 terms nearest 30,000; ceiling 60,000 | 32,244 (41,535 synthesized) | sign-off `size` |
| count latency, back-to-back minimum frames | at most 38 core cycles | 28 (46 terms); 37 at 64 terms | sign-off bench; `make bench-terms64` |
| pass-through latency | constant, at most 4 rxclk cycles | 2.5 cycles (47.06 ns) in every run | sign-off bench |
| die area (goal) | at most 5,864,320 um2 | 5,864,320 um2 (1904 x 3080 um) | sign-off goals |
| utilization (cells + macros over core) | 52% | 53.1% at the floorplan; 54.83% with spares, 54.43% without, placed (CI on 21d3609) | floorplan stage; floorplan check |
| setup and hold, every mode and corner | WNS >= 0 | +0.620 / +0.088 ns | sign-off `slack` |
| rxclk insertion and skew, slow | 3.5 ns; 0.5 ns | 2.609 ns; 0.340 ns | `make clock-report` |
| core insertion and skew, slow | 3.5 ns; 0.6 ns | 2.840 ns; 0.375 ns | `make clock-report` |
| clock slew | 150 ps at the typical corner | 111.51 ps | sign-off `clocks` |
| spare flops on the trees | ungated leaf; no spare the earliest or latest sink at slow | 79 of 79 ungated; none at an end | `make clock-report` |
| spare coverage | core: two core groups within 300 um; rxclk, sclk: a flop of the clock within 300 um | worst 268.3, 236.6 and 192.2 um (CI on 21d3609) | floorplan check |
| receive capture spread, 18 lanes, both edges | 0.5 ns | 0.117 ns slow, 0.024 ns fast | `make lane-skew` |
| transmit window; spread at the pins | 3.0 ns before, 1.5 ns after txclk; 0.8 ns | 8.905 / 8.250 ns; 0.300 ns (slow) | `make lane-skew` |
| slew and capacitance | Liberty limits | met | sign-off `electrical` |
| antennas | none; no gate over 200 in the stricter reading | none; largest 186.2 | sign-off `antenna`; `make antenna-strict` |
| static IR drop per rail, pads as sources | 2% | 0.303% | sign-off `ir` |
| DRC with density rules; LVS | clean | clean | sign-off `drc`, `lvs` |
| power, workload traffic window | recorded | 69.64 mW at the typical corner (`runs/power_report_l35.txt`, the same in l37) | sign-off `power`; `make power-report` |
| scan | 4 chains, one clock each; every functional flop on a chain; core chains balanced | 6,402 of 6,402 on a chain; 2,912 and 2,912 core, 418 rxclk, 160 sclk | floorplan check; `make scan-shift` |
| gate-level simulation | every run from three random starts and all ones | 24 of 24 | sign-off `gatesim` |
| line and branch coverage | 90% each | 99.451% / 99.329% | sign-off `coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20; the 4 named mutants (CI on 21d3609) | sign-off `mutants`; `make equivalence`; `make bench-mutants` |
| timing on the kit's 0.1.4 Liberty | WNS >= 0 | +0.472 / +0.066 ns | `make view-check-kit` |
| timing with metal fill | WNS >= 0 | +0.272 / +0.097 ns | `make fill-timing` |
| hand-off views; four-state reset; signal layers above Metal5 | as in release 1.1 | pass; pass; 0 of 45,050 nets | `make views`, `make view-check`; `make xcheck`; `make top-layer` |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the four named mutants that the bench must catch (`make
bench-mutants`) and their bad case, the flow through spare cell placement
(which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the floorplan, scan
and spare coverage check on the placed design, early sign-off of the
constraints on that database, and the floorplan check on two bad inputs,
which must fail. Its last line counts the steps that passed and failed. On
a clean clone of 21d3609 with an empty HOME it passed 5 of 5 steps in
21 min 5 s; the commits after it change documents, run records and
`runs/signoff.csv` only.

A release is built and signed off by

    make signoff SIGNOFF_ARGS=--record

in a clean clone beside the specification's locked limits, with an empty
build folder. It rebuilds every stage to the filled GDS, runs the sign-off
command, builds the hand-off views and runs every own check on the same
layout, and the power report once the command has ended. Without `--record`
the command's `record` check compares the run with `runs/signoff.csv`.

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, macros, scan, grid, placement, stitching and spare cells to `build/flow/8_place.odb` |
| `make final` | clock trees (with the spare leaves and their slew check), routing, two ECO rounds (which also move spare flops inside their trees' spreads on the extraction), fill and GDS to `build/flow/final.gds` |
| `make views`, `make view-check` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/views/`, and their check |
| `make check-own` | four-state simulation, scan shift, lane skew, clock report, layers above Metal5 |
| `make passthrough-sdf`, `make bench`, `make bench-terms64` | the pass-through bench with SDF delays; the bench with `runt_carry`; the workload, runt and errored runs at 64 terms |
| `make antenna-strict`, `make view-check-kit`, `make fill-timing` | the stricter antenna reading; timing on the kit's 0.1.4 cell Liberty; timing with the metal fill |
| `make term-write-proof`, `make equivalence` | the term write proof and the equivalence proofs of three surviving mutants |
| `make bench-mutants` | four named mutants of the flow table's holding register and of the count latency, each built into a bench of its own, which the flows or workload run must fail |
| `make power-report` | the command's power figures, power by unit, and core clock gating with each gate's enable duty in the workload window |
| `make root-net` | the rxclk root's height against its pad pin and the routed length of its output net |
| every `*-bad` target | each own check on its bad input, which must fail |
| `make model-test`, `make cases` | the reference model's self-test and the bench's cases in `tests/cases/` |
| `make picture`, `make pad-table`, `make figures` | the layout picture, the pad tables of the integration notes, die and utilization per stage |

`build/` is meant to be a link to a folder under `/var/cache`. Every result
is rebuilt from the committed files.

## Tools

- the `signoff` command (1.6d), which is the project's sign-off: only
  SIGNOFF PASS is signed off
- OpenROAD-flow-scripts under `$FLOW_HOME` with OpenROAD and OpenSTA, and
  Yosys with read_slang built in
- the IHP SG13G2 kit under `$PDK_ROOT` (standard cells, I/O cells, SRAM
  macros, KLayout decks and scripts)
- KLayout, Verilator, Icarus Verilog 13, Python 3, GNU make and bash
- SymbiYosys with Yices and ABC, for the term write proof and the mutant
  equivalence proofs

`.ci/run` installs make, Python 3 and Icarus Verilog from the distribution
where they are missing and stops with a list of any other missing tool.

## What is closed and what is open

The RTL is frozen at commit c052a54, which mends the three faults of the
first revision 3 RTL (0a359d2) and puts the frame copies on the ungated
clock. From here an RTL change needs a reason from a report, a review or a
failing test. The revision 2 ECO scripts and patches (`eco/`) and its
configuration `kultarr_fcm_eco1` are not needed by this layout; they run at
commit bce1cb4, which `doc/releases.rst` names for release 1.2.

Closed in revision 3:

- the revision 2 flow-table rule in the RTL, model, bench and cases
- the frame CRC in FC-FS bit order, each frame matched with the
  TERM_CONTROL fields in force at its SOF, and SPI commands refused while
  the core is held in reset; the bench tests for the three (in the frames,
  spi and resets runs) failed on the RTL before the mend and pass on it
- the seven gaps of the interface and integration notes
- the outline held at 1904 x 3080 um, and the matcher kept below the
  counter macros by the placement density
- the rxclk root placed from its pad instance's own core-side pin
- spare groups placed by register coverage, with the floorplan check
  measuring the coverage and failing on a bad input in CI
- spare flops held out of the tree build and tap balance, hung on ungated
  leaves, trimmed at the end of the tree stage and moved inside their trees'
  spreads on the extraction in each ECO round; the clock report fails on a
  gated leaf (seen to fail on its bad input) and on a spare at an end of
  its tree at the slow corner
- every functional flop on a scan chain
- the power report (`make power-report`), seen to fail on a cut input
- bench tests for a flow entry's words read before its tag after a chip
  reset, for the holding register cleared by a monitor reset, for
  MAX_LATENCY after frames that match no rule (flows run), and for the
  exact MAX_LATENCY of the workload; the mutants of the holding register's
  two resets and of both count latencies are caught, by `make
  bench-mutants` in CI

Open:

- The clock tree stage judges the spare flops on placement estimates, and
  the ECO rounds correct them on the extraction. Two rounds are all there
  is: a spare that a round moves is judged again only by the next round and
  the clock report.
- The command draws its mutants at random. The three matcher survivors of
  run l34 are caught by the bench test of caf2e81 when applied by hand,
  but the draws of l35 and l37 did not include them. The four named
  mutants of `make bench-mutants` were not in l37's draw either.
- The clock gates' enable duty in the workload's traffic window is 0% for
  all 46 term gates in l37, since no term is written in that window, so the
  workload exercises no gated clock.
- The flow's repair stages time only the slow and fast corners. The typical
  corner's clock slew is judged by the sign-off command.
- The decap placement ranks tiles by OpenROAD's static drop with its default
  bump array, not with the pads as sources. The sign-off IR check judges the
  drop.
- `make fill-timing` reads the fill as a grounded net, an upper bound on the
  added capacitance but not a strict bound for hold. Lane skew with fill was
  not measured.
- `runt_carry` presets the runt counters from a bench top of its own, so the
  sign-off mutant check may count that runt counter bit as a survivor. The
  equivalence proofs start from all zeros.
- The pass-through run with SDF delays uses Icarus Verilog, without timing
  checks, conditional delays or delays inside the SRAM models.
- The RTL writes address 0 of every macro on each core edge while rst_n is
  low, which costs power during reset and does no functional harm.
- The I/O pads' own current is left out of the IR drop analysis, and IOVDD
  and IOVSS are not analysed.
- The Liberty views are timing models written by the timer and were not
  compared with flat timing of the chip at the ports.

## Layout of the repository
## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `fcm_pkg.sv` first |
| `tb/`, `model/`, `tests/` | testbench, reference model, generated cases and test inputs |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings, the Tcl stages and the views |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, releases, review, integration, timing budgets |
| `runs/` | the table of runs and a record of each run that decided something |
