# Simeulue-CSE

Simeulue-CSE is the SR-IOV configuration space engine of one x16 host
controller in a SmartNIC's PCIe endpoint. It serves type-0 configuration reads
and writes for 4 physical functions and up to 4,092 virtual functions, keeps
their registers in a template store and 16 SEC-DED state banks, and sends FLR,
Bus Master Enable, MSI-X and VF Enable events to the rest of the controller.
It is one flat ASAP7 block, `simeulue_cse`, with a 1.0 GHz core clock and a
100 MHz APB port for firmware.

![routed layout](runs/route.png)

The picture shows the block after the router's first pass (run final-1,
commit 6c96d09): 16 state banks in two tiers of eight along the north and
south edges, facing in pairs across four channels, with their logic at the
hub end of each channel, and the hub band between the tiers with the
template macros, the PF register file and the issue logic. The placed block
is in runs/place.png (run place-6). The flow of the current commit has not
yet produced a routed database (Status below).

## Targets and results

Two sets of figures stand here, each naming its run (runs/runs.rst). The
sign-off figures come from run signoff-2, the whole sign-off run on the
database of run final-1 (build of commit 8ac904b: RTL of commit 988731e,
the router's first pass only). The layout figures of the current flow come
from runs synth-2 to grt-5 (`make grt` on commits 1546970 to ed497ad:
side-effect counters reset, synthesis with the RTL's names, PF register
file spread, delay cells for hold, gated scan outputs, legalisation with
the unchanged cells locked), which run grt-6 (`make grt` from an empty
build on commit fe40aba) gave again exactly, and from run route-6 (`make
route` on commit a3f9f8c). Timing rests on the
SRAMs' typical-only Liberty, so it is an estimate on the paths to and from
the macros.

| target | required | measured | status |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | setup -87.7 ps (67 endpoints, TNS -1.52 ns) on the first-pass route, extracted (run signoff-2); current flow -3.2 ps (TNS -3.6 ps) at global route (run grt-5) | open |
| hold | FF, 8 ps uncertainty, the SRAMs' 50 ps | -13.6 ps at FF in func (60 endpoints) and -62.9 ps at SS in shift (run signoff-2); current flow -3.2 ps at global route (run grt-5), with 6,399 hold cells, all but two HB4xp67 delay cells | open |
| clock tree | registers at ports within 5% of the period or 30 ps of the mean arrival; clock slew 60 ps | port skew 34.6 ps at SS against the 50 ps limit (run signoff-2); clock slew 63.3 ps at TT on 14 of 16,171 clock pins (run signoff-2) | open |
| routing | no overflow, M1 to M7 for signals | no global-route overflow (runs grt-5 and grt-6); on the current flow the router's passes 0 to 4 left 27,322, 3,602, 2,050, 91 and 15 markers (run route-6), the last 15 all in the PF register file's clock-gate squares at the hub; its pass 5 had not ended when the run was stopped, so no route has run to its end (runs/routing.rst) | open |
| latency | at most 12 cycles, every bank | 11 cycles (bench `latency`, run signoff-2 goals); the bench passes on the synthesised and the final netlist (run signoff-2, gatesim) | met |
| throughput | 2.0 accesses a cycle | 2.000 (bench `workload`, run signoff-2 goals) | met |
| per-bank spine slack at SS | all positive | worst +114.4 ps (channel 3 return) on the final-1 database with its extracted parasitics (run signoff-2, runs/bank_paths.txt) | met |
| SLVT share | at most 25% of cells | 0.0% of 80,280 standard cells (run signoff-2) | met |
| outline | twice as high as wide | die 257.3 x 514.6 um | met |
| starting utilisation | 53% | 53.0% at the floorplan (run synth-2) | met |
| pin edges, macro orientation, layers | plan | all held (`scripts/check_floorplan.py`, CI) | met |
| scan | 8 chains within one flop, SDFH flops, no chain ending on a synchroniser | 2,020 or 2,021 flops in each chain, 2 lockup latches, each scan_out gated by scan_en and buffered (run place-9); every bit of all eight chains shifts through on the final netlist of run final-1 (run signoff-2) | met |
| static IR drop | 3% per rail | 2.09% (VSS) and 2.08% (VDD), 14.6 mV (run signoff-2) | met |
| power | estimate | 110.1 mW at TT on the workload, 100.5 mW of it in the SRAM models (run signoff-2) | reported |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | met |
| coverage | 90% of RTL lines and branches | 100% of 1,168 lines and 99.8% of 498 branches on the RTL of commit 1546970 (`signoff run --only lock,design,bench,mutants,coverage`, all pass) | met, in CI |
| size | about 50,000 cells placed (estimate) | 61,894 at synthesis, 66,178 placed with scan, 77,190 after the clock tree and repair (run grt-5) | estimate corrected in doc/plan.rst |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (run signoff-2, runs/signoff.rst): 15 checks pass; rtl, routing, drc, lvs, slack, clocks, electrical and sdc open; macros, ir, constrained, exceptions, goals and record failed only on stale pending rows, which are removed | open |

## Status

The design is not signed off. What is closed and what is open:

* Closed: the specification (doc/interface.rst), the plan and its design
  review, the Python reference model, the two Murphi models, the full RTL
  at `MERGE_UNITS` = 16 (frozen, with one later change named below), the
  twelve-run testbench with its mutants and line and branch coverage in
  CI, the constraints by mode, scan insertion with its shift simulation
  (passing on the final netlist), global routing without overflow, fill,
  the GDS stream, the hand-off views, the project's own checks, and a
  whole sign-off run in both modes to its verdict (run signoff-2, made by
  `make signoff` on an up-to-date build). In run signoff-2 the function
  and logic checks pass but `rtl`, and placement, grid, IR drop, power,
  macros, parasitics, corners, exceptions and constrained pass on the
  layout.
* RTL change after the freeze: the side-effect unit's sweep counters take
  the synchronous reset (commit 1546970), for the failing four-state reset
  simulation of the synthesised netlist, which now passes (run synth-2).
  Bench, coverage and mutants pass on the changed RTL.
* Open, detailed routing: on the final-1 placement the router's first pass
  left 31,082 markers, most in the PF register file. The current flow
  spreads the register file (placement density 0.45), uses delay cells for
  hold and drops the clock tree's dummy loads (runs place-8 to grt-5). On
  its global route, rebuilt from an empty build (run grt-6), the router at
  12 threads took the markers from 27,322 after its first pass (43 min) to
  3,602, 2,050 and 91 after passes 1 to 3 (2 h 45 min in all, run
  route-6). 74 of the 91 lay in three 10 um squares of channel 1 where it
  crosses the hub (x 90 um, y 210 to 270 um), the densest of the block
  (81.6% cell area: 53 PF register clock gates with their BUFx12 gate
  roots, balance and hold delay cells, flops and read multiplexers). Pass 4
  ran for 1 h 37 min, mostly on one thread on that region, and left 15
  markers, all there; the run was stopped in pass 5, so there is still no
  routed database of the current flow. Two probes, padding every cell in
  legalisation and moving each clock gate to its registers, left that
  square as dense as before (runs/routing.rst); moving the PF register file out of the
  channel is a floorplan change not yet tried. `routing`, `drc` and `lvs`
  stay open on the judgement of run signoff-2.
* `rtl`: open in run signoff-2, where 2,165 registers of the final-1
  netlist paired wrongly (one-hot re-encoding and alias names). Synthesis
  now keeps the RTL's encodings and names (commit 7756f37), and with the
  two constant station registers that synthesis removes listed under
  `[[retimed]]`, `signoff run --only rtl` passes on the database of run
  grt-5 (runs/signoff.rst); its pending row is removed.
* Open, timing: setup -87.7 ps and hold -13.6 ps (func) and -62.9 ps
  (shift) on the first-pass route (run signoff-2). The current flow repairs
  hold in the shift mode too (test_mode and scan_en held at 1), and stands
  at -83.2 ps setup and -17.5 ps hold at global route in run grt-4: its
  incremental global route stopped after repair with GRT-0229 (a wrapped
  edge usage) when legalisation moved every cell inside it, and the whole
  route that replaced it undid the repair's gains. Legalisation now locks
  the cells that repair left unchanged (commit ed497ad); in a probe on the
  cts-4 database that gave -14.6 ps setup and -4.9 ps hold at global route,
  and `make grt` on that commit (run grt-5) -3.2 ps setup (TNS -3.6 ps)
  and -3.2 ps hold, with no overflow (runs/routing.rst); run grt-6 gave
  the same from an empty build. No route of the current flow has run to
  its end.
* Open, `clocks`: 14 clock pins over the 60 ps slew limit at TT (run
  signoff-2); `electrical`: 11 data pins over the 320 ps slew limit at SS
  and five `scan_out` ports without a port buffer (every `scan_out` now gets
  one at scan insertion, not yet judged); `sdc`: the scan ports' functional
  budgets, now named in the configuration (commit d607bfe), not yet judged.
* Open, `reset_x_netlist`: on the final netlist of run final-1 `scan_out`
  is unknown after reset, since each chain ended on an unreset scan flop.
  Scan insertion now holds each `scan_out` low while `scan_en` is low
  (commit 1d356e5); the check passes on a scan netlist made that way, and
  no final netlist has been built with it yet (runs/own-checks.rst).
* The ECO round on the routed database (`flow/lib/eco.tcl`) is off
  (`eco(enabled)` is 0) and has never run; it waits for a route run to the
  router's last pass, which run route-6 did not reach.
* Surviving mutants, each written down in runs/mutants.rst: in the control
  draw the PF select of an APB template read and a write-buffer pop when the
  buffer is empty, both of which change nothing at the ports.
* `make signoff` has not been run from an empty `build/`: run signoff-2
  came from `make signoff` on a build whose stages were up to date, and
  the current flow has been run from an empty build through global route
  (run grt-6) and into detailed routing (run route-6) only.
* The project's own checks were run against their bad inputs again on a
  build from empty (run selftest-2, 18 of 18 cases as expected,
  runs/own-checks.rst).

## RTL freeze

The RTL is frozen at commit 988731e (doc/interface.rst, section RTL freeze);
one change has been made since, with its reason recorded there (commit
1546970).
The die is 257.31 um wide and 514.62 um high. `req_`, `sts_`, `clk` and
`rst_n` are on the west edge, `cpl_` and `evt_` on the east edge, `apb_`,
`pclk` and `presetn` on the north edge, and `scan_en`, `test_mode`,
`scan_in[7:0]` and `scan_out[7:0]` on the south edge. A later RTL change needs a
reason from a report, a review or a failing test.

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
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the clock trees, global route with repair, detailed route, the ECO round on the routed wires, fill and extraction, the GDS stream |
| `make views` | the hand-off views in `build/simeulue_cse/views/` (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make signoff` | every stage to GDS and the views, then the whole sign-off run and the project's own checks (`scripts/signoff_all.sh`) |
| `make bench` | the function group of the sign-off command |
| `make model` | the Murphi models (outside CI, about 90 s) |
| `make cases` | regenerates the reference model's case files in `tests/cases/` |
| `make check-bank-paths`, `check-slvt`, `check-reset-x` | the project's own checks: per-bank spine slack, SLVT share, four-state reset simulation |
| `make check-selftest` | each of the project's own checks on a good input, on a design defect and on a missing file (runs/own-checks.rst) |

Each stage writes its database into `build/simeulue_cse/` and is run again
only when the content of its inputs changes. `build/` may be a link to a
folder elsewhere; every result is rebuilt from the committed files. `make signoff` has not yet been run
through from an empty `build/`.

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
