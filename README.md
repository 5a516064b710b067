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

<img src="runs/route.png" alt="routed layout of run release-4" width="240">

The routed layout of run release-4: 16 state banks in two tiers of eight
along the north and south edges, their logic at the hub end of each
channel, and the hub band between the tiers with the template macros, the
PF register file and the issue logic.

## Targets and results

The figures come from run release-5, `make signoff SIGNOFF_ARGS="--release
-j 13"` on commit 1fa6c44 (tag `v1.0`), whose sign-off run is signoff-11.
It ran on the build of run release-4, `make signoff` from an empty build
in a fresh clone of commit fa616aa, whose stages it found up to date:
1fa6c44 only empties signoff/pending, which no stage reads
(runs/signoff.rst, runs/closure.rst). Timing rests on the SRAMs'
typical-only Liberty, so paths to and from the macros are estimates.

| target | required | measured | run | status |
|---|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 25 ps setup uncertainty | +9.6 ps at func SS (`evt_ready` into `side_effect.head_gate.icg`); met at every corner in both modes | signoff-11 | met |
| hold | 8 ps uncertainty, the SRAMs' 50 ps | +3.4 ps at FF, +14.2 ps at SS, in func and shift | signoff-11 | met |
| clock slew | 60 ps at TT | worst 44.0 ps; 13 of 13 items pass | signoff-11 | met |
| slew, capacitance, fanout | the kit's limits at SS | no pin over; worst slew 270.2 ps against 320 ps, worst load 15.9 fF against 23.0 fF | signoff-11 | met |
| routing, DRC, LVS | a route to the router's end, no marker, no short or open | no marker after the last pass of ECO round 3; routing 6 of 6, drc 3 of 3, lvs 7 of 7 | release-4, signoff-11 | met |
| rtl, equiv | the final netlist matches the RTL | rtl 7 of 7, equiv 6 of 6 | signoff-11 | met |
| latency | at most 12 cycles, every bank | 11 cycles for each of the 16 banks on the RTL and on both netlists (runs/latency.rst) | signoff-11 | met |
| throughput | 2.0 accesses a cycle | 2.000 (bench `workload`) | signoff-11 | met |
| per-bank spine slack at SS | all positive | worst +71.3 ps, channel 0 return (runs/bank_paths.txt) | release-5 | met |
| SLVT share | at most 25% of cells | 0.0% of 78,408 | release-5 | met |
| outline | die 257.31 x 514.62 um, at most 132,420 um2 | 257.31 x 514.62 um, 132,417 um2 (`scripts/check_floorplan.py`) | release-5 | met |
| pin edges, macro orientation, layers | plan | all held (`scripts/check_floorplan.py`) | release-5 | met |
| scan | 8 chains within one flop, no chain ending on a synchroniser | 2,024 or 2,025 flops a chain; every bit of all eight chains shifts through on the final netlist | release-5 | met |
| reset | no X after reset, RTL and final netlist | `reset_x` passes on both | release-5 | met |
| static IR drop | 3% per rail | 2.54%, 17.8 mV on VDD | signoff-11 | met |
| power | estimate | 110.3 mW at TT on the workload, 100.5 mW of it in the SRAM models | signoff-11 | reported |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | mutants and coverage pass | signoff-11, CI | met |
| size | about 50,000 cells (estimate) | 61,936 synthesised, 78,408 after the ECO rounds | release-4 | estimate corrected in doc/plan.rst |
| run time | `make signoff` from an empty build within about 5 h | 3 h 25 min: 2 h 22 min to the sign-off run, 1 h 3 min of sign-off at 13 jobs (runs table) | release-4 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (`--release`): 28 checks pass, 6 have nothing to judge (lock among them, since the run's clone stands outside the folder of the locked files; `signoff lock` passes in the checkout) | signoff-11 | met |

## Closed and open

Signed off: release 1.0, commit 1fa6c44, tagged `v1.0`, passes sign-off
with the release bars (run signoff-11) and every own check
(doc/release.rst). Its database was built by run release-4, one
uninterrupted `make signoff` from an empty build on commit fa616aa, which
differs from 1fa6c44 only in a pending row. The targets table above gives
that release's figures.

Not signed off: the RTL on main. Commit 6a415e2 repairs three faults of
release 1.0 (an access accepted while INIT is written, the issue hold
behind every VF Enable-coded write, and the FLR of a function whose Device
Control word is uncorrectable) and gives the scan enable a timed window of
1.0 to 4.0 ns after the `clk` edge in place of its hold false path
(doc/interface.rst, Changes after the freeze; doc/integration.rst, Scan).
The testbench has a test for each repair that fails on the release 1.0 RTL
and passes now, and `make ci` passes. The layout of this RTL is open: run
release-10, `make` to GDS from an empty build on these commits, reached the
ECO rounds (-16.2 ps of setup and +0.9 ps of hold after round 2 of five,
against -10.0 ps at that point in release-6) and was stopped there when this work
was committed, so no sign-off run and no views of the repaired RTL exist
yet. `scripts/scan_en_hold.tcl` passes on its detailed route, with the hold
from `scan_en` at +472.6 ps at SS, but has not run on a final database
(runs/closure.rst, signoff/pending). No ECO script or patch is kept for
release 1.0's database: the repairs are laid out by the full flow.

Also open: `make signoff` from an empty build on one commit has reached
SIGNOFF PASS only on v1.0's predecessor fa616aa; the flow does not repeat
exactly (run det-1), so such a run can end elsewhere in the ECO rounds
(run release-6). The thin hold margin (+3.4 ps at FF in release 1.0), and
review rows C1 and C2 (doc/design_review.rst). runs/status.rst gives the
detail.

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
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the clock trees, global route with repair, detailed route, the ECO rounds on the routed wires, fill and extraction, the GDS stream |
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
