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

This is revision 3 (release 1.3, ID 0x46434D03), a full-mask revision that
takes the revision 2 function into the RTL and fixes the clock roots, the
spare flops and the spare grid in the base layers. Releases 1.0 to 1.2, the
commits that rebuild them and their figures are in `doc/releases.rst`.

![Kultarr-FCM placement by unit](doc/kultarr_fcm.png)

The picture is drawn by `make picture` from the final database of
development run l20, with the grid and wires left out: pads grey, SRAM
macros blue, registers coloured by unit, spare cells pink and clock buffers
amber. Run l20 is not the release layout (see below).

**Status: not signed off.** The revision 3 RTL, flow and own checks are in
place, and development run l20 took them to a routed layout. Its sign-off
passed 27 checks and failed three: `clocks` (the clock pin of one spare
flop slewed 171.36 ps at the typical corner, against 150), `electrical` (one
SRAM address pin slewed 0.3872 ns at the fast corner, against 0.38) and
`record` (a development run without `--record` against the 1.1 rows). The
clock report found a spare flop to be the latest rxclk sink. The clock tree
stage and the ECO rounds were changed for the first two, and the new clock
tree stage was run again from l20's placed database (runs l25 to l30, in
`runs/revision_3_development.rst`); no routed layout of it exists yet. The release run of 1.3 has not
been made, so there is no power baseline and no record rows yet. The last
signed-off release is 1.2 (commit 28d0184, run l19).

## Targets and measured results

Slow corner 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C, 5% OCV.
Timing is on the sign-off command's extraction, and the lane and clock
figures come from the project's scripts on the same layout and parasitics.

The figures are from development run l20 (stages of commit 1e2b1ba),
whose clock tree stage has since changed; a dash marks a check that l20 did
not run.

| target | limit | l20 | source |
|---|---|---|---|
| logic cells | 32 to 64 terms nearest 30,000; ceiling 60,000 | 31,015 (39,846 synthesized) | sign-off `size` |
| count latency, back-to-back minimum frames | at most 38 core cycles | 28 (46 terms); 37 at 64 terms | sign-off bench; `make bench-terms64`, run by hand on the revision 3 RTL |
| pass-through latency | constant, at most 4 rxclk cycles | 2.5 cycles (47.06 ns) in every run | sign-off bench |
| die area (goal) | at most 5,864,320 um2 | 5,864,320 um2 | sign-off goals |
| utilization (cells + macros over core) | 52% | 53.80% with spares, 53.37% without, at placement | floorplan check |
| setup and hold, every mode and corner | WNS >= 0 | +0.568 / +0.094 ns | sign-off `slack` |
| rxclk insertion and skew, slow | 3.5 ns; 0.5 ns | 2.608 ns; 0.432 ns (0.403 without spares) | clock report by hand |
| core insertion and skew, slow | 3.5 ns; 0.6 ns | 2.853 ns; 0.560 ns | clock report by hand |
| clock slew | 150 ps at the typical corner | **171.36 ps** on `spare_46_flop` | sign-off `clocks` |
| spare flops on the trees | ungated leaf; no spare the earliest or latest sink at slow | 85 of 85 ungated; **`spare_0_flop` the latest rxclk sink** | clock report by hand |
| spare coverage | core: two core groups within 300 um; rxclk, sclk: a flop of the clock within 300 um | worst 269.0, 229.1 and 264.2 um | floorplan check |
| receive capture spread, 18 lanes, both edges | 0.5 ns | 0.130 ns slow, 0.028 ns fast | lane skew by hand |
| transmit window; spread at the pins | 3.0 ns before, 1.5 ns after txclk; 0.8 ns | 9.039 / 8.102 ns; 0.305 ns (slow) | lane skew by hand |
| slew and capacitance | Liberty limits | **0.3872 ns** at `u_flow_frames` B_ADDR[1], fast (0.38) | sign-off `electrical` |
| antennas | none; no gate over 200 in the stricter reading | none; largest 190.0 | sign-off `antenna`; `make antenna-strict` |
| static IR drop per rail, pads as sources | 2% | 0.292% | sign-off `ir` |
| DRC with density rules; LVS | clean | clean | sign-off `drc`, `lvs` |
| power, workload traffic window | recorded | 65.73 mW (preview, `runs/power_report_l20.txt`) | sign-off `power`; `make power-report` |
| scan | 4 chains, one clock each; every functional flop on a chain; core chains balanced | 6,032 of 6,032 on a chain; 2,728 and 2,728 core, 418 rxclk, 158 sclk | floorplan check; `make scan-shift` not run |
| gate-level simulation | every run from three random starts and all ones | 24 of 24 | sign-off `gatesim` |
| line and branch coverage | 90% each | 99.438% / 99.317% | sign-off `coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | sign-off `mutants`; `make equivalence` |
| timing on the kit's 0.1.4 Liberty; with metal fill; hand-off views; four-state reset; signal layers | as in release 1.1 | - | not run in l20 |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through spare cell placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan, scan and spare coverage check on
the placed design, early sign-off of the constraints on that database, and
the floorplan check on two bad inputs, which must fail. Its last line counts
the steps that passed and failed. On a clean clone of 83cfdcd with an empty environment and HOME it
passed 4 of 4 steps in 19 min 37 s. The commits after it change the clock
tree stage, the ECO rounds and documents, which CI does not reach.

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
| `make final` | clock trees (with the spare leaves and their slew check), routing, two ECO rounds, fill and GDS to `build/flow/final.gds` |
| `make views`, `make view-check` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC per mode in `build/views/`, and their check |
| `make check-own` | four-state simulation, scan shift, lane skew, clock report, layers above Metal5 |
| `make passthrough-sdf`, `make bench`, `make bench-terms64` | the pass-through bench with SDF delays; the bench with `runt_carry`; the workload, runt and errored runs at 64 terms |
| `make antenna-strict`, `make view-check-kit`, `make fill-timing` | the stricter antenna reading; timing on the kit's 0.1.4 cell Liberty; timing with the metal fill |
| `make term-write-proof`, `make equivalence` | the term write proof and the equivalence proofs of three surviving mutants |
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

The RTL is frozen at commit 944d209, which takes the revision 3 function in.
From here an RTL change needs a reason from a report, a review or a failing
test.

Closed in revision 3 and checked so far:

- the revision 2 flow-table rule in the RTL, model, bench and cases, with
  the errored run in the bench and at 64 terms; bench, coverage and mutants
  as above, the three mutant equivalence proofs and the term write proof
  rerun on this RTL
- `eco/` and the `kultarr_fcm_eco1` configuration removed; revisions 1 and 2
  are rebuilt from the commits that `doc/releases.rst` names
- the rxclk root placed from its pad instance's own core-side pin (y 1544.1
  um against the pad pin's 1540.0 um in l20, 2447.6 um in l16)
- spare groups placed by register coverage, 85 groups, with the floorplan
  check measuring the coverage and failing on a bad input in CI
- spare flops held out of the tree build and tap balance and hung on
  ungated leaves, with the clock report failing on a gated one (seen to
  fail on its bad input)
- every functional flop on a scan chain, the two new ones included
- the power report (`make power-report`), seen to fail on a cut input

Open:

- The release run of 1.3, its power baseline and its record rows.
- The clock tree stage and ECO fixes after l20 have not been routed or
  signed off. Run l30 is the last run of the clock tree stage
  (`runs/revision_3_development.rst`). Whether a spare flop on a line of
  its own stays inside its tree's spread on the extraction is still open.
- Neither tree reached the l14 skews in l20: rxclk 0.403 ns without spares
  (0.314 in l14) and core 0.560 ns (0.508). The core figure is set by the
  SRAM clock pins, which the tree stage keeps 0.42 ns ahead of the latest
  register on purpose.
- The clock gates' enable duty in the workload's traffic window is 0% for
  all 46 term gates in l20, since no term is written in that window, so the
  workload exercises no gated clock.
- The flow's repair stages time only the slow and fast corners. The typical
  corner's clock slew is judged by the sign-off command, and the spare
  leaves by `flow/spare_leaves.tcl` on placement estimates.
- The decap placement ranks tiles by OpenROAD's static drop with its default
  bump array, not with the pads as sources. The sign-off IR check judges the
  drop.
- `make fill-timing` reads the fill as a grounded net, an upper bound on the
  added capacitance but not a strict bound for hold. Lane skew with fill was
  not measured.
- `runt_carry` presets the runt counters from a bench top of its own, so the
  sign-off mutant check still counts that runt counter bit as a survivor.
  The equivalence proofs start from all zeros.
- The pass-through run with SDF delays uses Icarus Verilog, without timing
  checks, conditional delays or delays inside the SRAM models.
- The RTL writes address 0 of every macro on each core edge while rst_n is
  low, which costs power during reset and does no functional harm.
- The I/O pads' own current is left out of the IR drop analysis, and IOVDD
  and IOVSS are not analysed.
- The Liberty views are timing models written by the timer and were not
  compared with flat timing of the chip at the ports.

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
