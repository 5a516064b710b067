# Simeulue-CSE

Simeulue-CSE is the SR-IOV configuration space engine of one x16 host
controller in a SmartNIC's PCIe endpoint. It serves type-0 configuration reads
and writes for 4 physical functions and up to 4,092 virtual functions, keeps
their registers in a template store and 16 SEC-DED state banks, and sends FLR,
Bus Master Enable, MSI-X and VF Enable events to the rest of the controller.
It is one flat ASAP7 block, `simeulue_cse`, with a 1.0 GHz core clock and a
100 MHz APB port for firmware. The integration notes are doc/integration.rst;
the RTL is frozen at commit 988731e, with each change since in
doc/interface.rst (section RTL freeze).

<img src="runs/route.png" alt="routed layout of run release-10" width="240">

The routed layout of run release-10: 16 state banks in two tiers of eight
along the north and south edges, their logic at the hub end of each
channel, and the hub band between the tiers with the template macros, the
PF register file and the issue logic.

## Targets and results

The figures come from run release-10 on the RTL of commit 6a415e2 (the
repairs after release 1.0) and its sign-off run signoff-15, `make signoff
SIGNOFF_ARGS="--release -j 13"` on commit 33ba46f, which found every stage
up to date and ends in SIGNOFF PASS. Release-10 began as `make` from an
empty build in a fresh clone of 6a415e2 and went on in the same build on
0a73575, 7eeb7c9, 5ba36a8 and 86db722; the content stamps rerun a stage
whenever its inputs change, so every stage ran on inputs whose content
equals 33ba46f's (runs/closure.rst, runs/signoff.rst). Commits after
33ba46f change documents and records only. Timing rests on the SRAMs'
typical-only Liberty, so paths to and from the macros are estimates.
Release 1.0's figures (signoff-11, tag `v1.0`) are in doc/release.rst.

| target | required | measured | run | status |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 25 ps setup uncertainty | +7.6 ps at func SS (`sts_valid` into `side_effect.init_drain[3]_reg`), +123.5 ps at TT, +172.6 ps at FF; met at every corner in both modes | signoff-15 | met |
| hold | 8 ps uncertainty, the SRAMs' 50 ps | +2.8 ps at FF (`g_channel[1].g_bank[2].bank.merged_data[11]_reg`), +9.7 ps at TT, +14.7 ps at SS, in func and shift | signoff-15 | met |
| clock slew | 60 ps at TT | worst 30.0 ps; 13 of 13 items pass | signoff-15 | met |
| slew, capacitance, fanout | the kit's limits at SS | no pin over; worst slew 255.9 ps against 320 ps, worst load 15.6 fF against 23.0 fF | signoff-15 | met |
| routing, DRC, LVS | a route to the router's end, no marker, no short or open | no marker after the route of ECO round 3; routing 6 of 6, drc 3 of 3, lvs 7 of 7 | release-10, signoff-15 | met |
| rtl, equiv | the final netlist matches the RTL | rtl 7 of 7, equiv 6 of 6 | signoff-15 | met |
| latency | at most 12 cycles, every bank | 11 cycles for each of the 16 banks on the RTL and on the final netlist at four seeds (runs/latency.rst) | signoff-15 | met |
| throughput | 2.0 accesses a cycle | 2.000 (bench `workload`) | signoff-15 | met |
| per-bank spine slack at SS | all positive | worst +79.1 ps, channel 0 distribution (runs/bank_paths.txt) | release-10 | met |
| SLVT share | at most 25% of cells | 0.0% of 78,625 (10 cells: six from ECO round 3, four from the trim stage) | release-10 | met |
| outline | die 257.31 x 514.62 um, at most 132,420 um2 | 257.31 x 514.62 um, 132,417 um2 (`scripts/check_floorplan.py`) | release-10 | met |
| pin edges, macro orientation, layers | plan | all held (`scripts/check_floorplan.py`) | release-10 | met |
| scan | 8 chains within one flop, no chain ending on a synchroniser | 2,025 or 2,026 flops a chain; every bit of all eight chains shifts through on the final netlist | release-10 | met |
| scan enable window | `scan_en` may change 1.0 to 4.0 ns after the `clk` edge | hold from `scan_en` +473.5 ps at SS, +682.1 ps at FF (`scripts/scan_en_hold.tcl`, own check; sign-off's modes hold `scan_en` constant) | release-10 | met |
| reset | no X after reset, RTL and final netlist | `reset_x` passes on both | release-10 | met |
| static IR drop | 3% per rail | 2.29%, 16.0 mV on VDD | signoff-15 | met |
| power | estimate | 110.3 mW at TT on the workload, 100.5 mW of it in the SRAM models | signoff-15 | reported |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | mutants and coverage pass (two survivors, runs/mutants.rst) | signoff-15, CI | met |
| size | about 50,000 cells (estimate) | 62,039 synthesised, 78,625 after the ECO rounds | release-10 | estimate corrected in doc/plan.rst |
| run time | `make signoff` from an empty build within about 5 h | not measured for release-10, which was stopped and resumed; release-4 took 3 h 25 min (runs table) | release-4 | met on release 1.0 only |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars: 29 checks pass, record 17 of 17 against runs/signoff.csv, frozen, antenna, rebuilt, levels and faults not applicable | signoff-15 | met |

## Closed and open

Signed off: the layout of the RTL after release 1.0. Commit 6a415e2
repairs three faults of release 1.0 (an access accepted while INIT is
written, the issue hold behind every VF Enable-coded write, and the FLR of
a function whose Device Control word is uncorrectable) and gives the scan
enable a timed window of 1.0 to 4.0 ns after the `clk` edge in place of
its hold false path (doc/interface.rst, Changes after the freeze;
doc/integration.rst, Scan). The testbench has a test for each repair that
fails on the release 1.0 RTL and passes now, and `make ci` passes. A new
run, release-10, laid it out (no ECO on release 1.0's database, so no
patch of one is needed). Its sign-off run signoff-15 on commit 33ba46f
gives SIGNOFF PASS with the release bars, and the eight own checks pass
beside it (runs/signoff.rst). The trim stage (`flow/lib/trim.tcl`) times
the ECO result one corner at a time as sign-off does and swapped four
cells to SLVT to reach the setup figure above (runs/closure.rst). The
hand-off views were written and read back from this database, and
doc/integration_tables.rst, runs/latency.rst and runs/bank_paths.txt are
generated from it.

Released: release 1.0, commit 1fa6c44, tag `v1.0` (signoff-11,
doc/release.rst). The signed-off layout of the repaired RTL carries no
release tag: a release after 1.0 needs one uninterrupted `make signoff`
from an empty build on its own commit, and release-10 began on 6a415e2
and went on in the same build on four later commits.

Also open: `make signoff` from an empty build on the head, to release
this RTL; the flow does not repeat exactly (detailed placement, run
det-1). The ECO rounds time both corners in one session, so their port
budgets stand up to about 20 ps from sign-off's; the trim stage mends the
result, not that cause. The hold margin is thin (+2.8 ps at FF, inside a
bank). The hand-off SDC of the `shift` mode holds `scan_en` by case
analysis like sign-off's, so the window is timed by
`scripts/scan_en_hold.tcl` alone. Review rows C1 and C2
(doc/design_review.rst). runs/status.rst gives the detail.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement,
`signoff run --early` on the placed database, and the floorplan check, and
ends with a line of passed and failed checks.

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, pins, power grid, global placement, scan insertion and detailed placement into `build/simeulue_cse/` |
| `make cts`, `grt`, `route`, `eco`, `trim`, `final`, `gds` | the clock trees, global route with repair, detailed route, the ECO rounds on the routed wires, the sign-off timing trim (SLVT swaps, timed one corner and one mode a session as sign-off times), fill and extraction, the GDS stream |
| `make views` | the hand-off views in `build/simeulue_cse/views/` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make signoff` | every stage to GDS, then the whole sign-off run, with the hand-off views, their read-back and the project's own checks beside it (`scripts/signoff_all.sh`) |
| `make bench` | the function group of the sign-off command |
| `make model` | the Murphi models (outside CI, about 90 s) |
| `make cases` | regenerates the reference model's case files in `tests/cases/` |
| `make check-bank-paths`, `check-scan-en-hold`, `check-slvt`, `check-reset-x` | the project's own checks: per-bank spine slack, hold and setup from `scan_en` in its window, SLVT share, four-state reset simulation |
| `make check-selftest` | each of the project's own checks on a good input, on a design defect and on a missing file (runs/own-checks.rst) |
| `make views-check` | reads every hand-off view back in OpenROAD and compares the timing models with the block (`build/simeulue_cse/views/read_back.rpt`) |
| `make integration-tables` | regenerates `doc/integration_tables.rst` from the final database and the read-back |
| `make latency-table` | the worst completion latency of each bank from a sign-off run's latency logs (`runs/latency.rst`) |

Each stage writes its database into `build/simeulue_cse/` and is run again
only when the content of its inputs changes. `build/` may be a link to a
folder elsewhere; every result is rebuilt from the committed files.

## Tools

| tool | use |
|---|---|
| `signoff` (the machine's sign-off command) | sign-off of the block; only its SIGNOFF PASS counts as signed off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, placement, scan stitching, clock trees, routing, extraction, timing, views |
| KLayout | the GDS stream (the platform's `def2stream.py`) |
| Verilator 5 | the testbench |
| Icarus Verilog 13 | the four-state reset simulation and the scan shift simulation |
| rumur | the Murphi models (`apt-get install rumur`) |
| Python 3.11 | reference model and checks |

The ASAP7 kit and its platform files are used where they lie under
`$FLOW_HOME`; none is copied into the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, the reset and scan shift simulations and project-written SRAM and cell models |
| `model/` | Python reference model, case generator, Murphi models |
| `constraints/` | SDC by mode (`func`, `shift`) and the layout SDC (`flow.sdc`) |
| `flow/` | the Tcl flow library (`flow/lib`), the view targets and the block's setup and floorplan (`flow/simeulue_cse`) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | CI driver and the project's own checks |
| `doc/` | plan, interface specification, integration notes, design review, model notes |
| `runs/` | the table of runs, run records, report excerpts and layout pictures |
| `tests/cases/` | test inputs written by the project |
