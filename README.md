# Simeulue-CSE

Simeulue-CSE is the SR-IOV configuration space engine of one x16 host
controller in a SmartNIC's PCIe endpoint. It serves type-0 configuration reads
and writes for 4 physical functions and up to 4,092 virtual functions, keeps
their registers in a template store and 16 SEC-DED state banks, and sends FLR,
Bus Master Enable, MSI-X and VF Enable events to the rest of the controller.
It is one flat ASAP7 block, `simeulue_cse`, with a 1.0 GHz core clock and a
100 MHz APB port for firmware.

![routed layout](runs/route.png)

The picture shows the routed block of the current flow (run route-7 with
fill and stream, `make gds` on the flow of commit 4964a97): 16 state banks
in two tiers of eight along the north and south edges, facing in pairs
across four channels, with their logic at the hub end of each channel, and
the hub band between the tiers with the template macros, the PF register
file and the issue logic. The placed block is in runs/place.png (runs
grt-12 and grt-14, which share their placement). Sign-off has not yet
judged this database as a whole (Status below).

## Targets and results

Two sets of figures stand here, each naming its run (runs/runs.rst). The
sign-off figures come from run signoff-2, the whole sign-off run on the
database of run final-1 (build of commit 8ac904b: RTL of commit 988731e,
the router's first pass only, an earlier flow). The layout figures of the
current flow come from run grt-14 (`make grt` on the flow of commit
4964a97, RTL of commit b42ece4, global route with repair; runs/closure.rst)
and run route-7 (`make route` from the grt-14 database). Timing rests on
the SRAMs' typical-only Liberty, so it is an estimate on the paths to and
from the macros.

| target | required | measured | status |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | setup -87.7 ps (67 endpoints, TNS -1.52 ns) on the first-pass route, extracted (run signoff-2); current flow -10.3 ps at global route (run grt-14) and -59.4 ps (57 endpoints, TNS -1.04 ns) in sign-off's timer on the complete route (run signoff-3, stopped before its verdict) | open |
| hold | FF, 8 ps uncertainty, the SRAMs' 50 ps | -13.6 ps at FF in func and -62.9 ps at SS in shift (run signoff-2); current flow +1.0 ps at global route with 3,598 hold cells (run grt-14), and in sign-off's timer on the complete route -21.4 ps at FF (68 endpoints, the worst into PF registers) and -7.8 ps (func) and -7.4 ps (shift) at SS (run signoff-3, stopped before its verdict) | open |
| clock tree | registers at ports within 5% of the period or 30 ps of the mean arrival; clock slew 60 ps | port skew 34.6 ps at SS against the 50 ps limit (run signoff-2); clock slew 63.3 ps at TT on 14 of 16,171 clock pins (run signoff-2) | open |
| routing | no overflow, M1 to M7 for signals, a route to the router's end without markers | no global-route overflow with 0.25 of M4 and 0.2 of M6 held back (run grt-14); the router ends with no marker in 36 min, 21,555 markers after pass 0 and 0 after pass 6 (run route-7, runs/closure.rst); DRC and LVS of sign-off not yet run on it | open |
| latency | at most 12 cycles, every bank | 11 cycles for each of the 16 banks on the RTL of commit b42ece4 (run function-1) and on the synthesised and final netlists of run final-2 from four start states each (run gatesim-1), runs/latency.rst | met on the routed database of the current flow, not yet on a released one |
| throughput | 2.0 accesses a cycle | 2.000 (bench `workload`, run signoff-2 goals) | met |
| per-bank spine slack at SS | all positive | worst +64.0 ps (channel 0 return) on the database of run final-2 with the flow's extraction (`make check-bank-paths`, runs/bank_paths.txt); +114.4 ps on the final-1 database with sign-off's extraction (run signoff-2) | met |
| SLVT share | at most 25% of cells | 0.0% of 80,280 standard cells (run signoff-2) | met |
| outline | die 257.30 to 257.32 x 514.61 to 514.63 um, at most 132,420 um2 (fixed at RTL freeze) | die 257.31 x 514.62 um, 132,417 um2 (`scripts/check_floorplan.py` on run grt-14) | met |
| starting utilisation | 53% | 53.04% at the floorplan (run grt-14) | met |
| pin edges, macro orientation, layers | plan | all held (`scripts/check_floorplan.py`, CI) | met |
| scan | 8 chains within one flop, SDFH flops, no chain ending on a synchroniser | 2,024 or 2,025 flops in each chain, ordered by leaf clock net after the tree; every bit of all eight chains shifts through on the final netlist of run final-2 (`scripts/scan_shift.sh`) | met |
| static IR drop | 3% per rail | 2.09% (VSS) and 2.08% (VDD), 14.6 mV (run signoff-2) | met |
| power | estimate | 110.1 mW at TT on the workload, 100.5 mW of it in the SRAM models (run signoff-2) | reported |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | met |
| coverage | 90% of RTL lines and branches | 100% of 1,168 lines and 99.8% of 498 branches on the RTL of commit 1546970 (`signoff run --only lock,design,bench,mutants,coverage`, all pass); coverage and mutants pass again on the RTL of commit b42ece4 (run function-1) | met, in CI |
| size | about 50,000 cells placed (estimate) | 61,936 at the floorplan, 66,096 placed with scan, 74,817 after the clock tree and global-route repair (run grt-14) | estimate corrected in doc/plan.rst |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (run signoff-2, runs/signoff.rst): 15 checks pass; rtl, routing, drc, lvs, slack, clocks, electrical and sdc open; macros, ir, constrained, exceptions, goals and record failed only on stale pending rows, which are removed | open |

## Status

The design is not signed off. What is closed and what is open:

* Closed: the specification (doc/interface.rst), the plan and its design
  review, the Python reference model, the two Murphi models, the full RTL
  at `MERGE_UNITS` = 16 with its three changes after the freeze, the
  twelve-run testbench with its mutants and line and branch coverage in
  CI, the constraints by mode, scan insertion with its shift simulation,
  the outline fixed at 257.31 x 514.62 um and held by the locked limits
  and `scripts/check_floorplan.py`, and a whole sign-off run in both modes
  to its verdict (run signoff-2, on a first-pass route of an earlier
  flow). The hand-off view scripts and their read-back are written; the
  read-back has so far run only on a scratch database.
* The layout review's findings C1 to C8 stand in doc/design_review.rst,
  each with its runs (runs/closure.rst). C3, C5 and C6 are fixed and C2
  in part: the clock tree's delay cells sit on their branches (one branch
  still comes 100 ps late where the legaliser pulls its chain apart), the
  scan chains are
  ordered by leaf clock net after the tree (hold repair at the tree adds
  703 cells, where it added about 6,400), the APB read of the PF registers
  is registered and the constant station registers are gone. C4 is in:
  0.25 on M4 and 0.2 on M6, with M5 and M7 left at 0.1 because the global
  router stops with GRT-0229 above that; with the clock tree's
  non-default rules off, the global route of run grt-14 ends without
  overflow, and the router's markers after its first passes lie in the
  squares of highest cell density (run route-7). C1 is open: four
  placement regions for the PF register file made the global placer
  diverge, and a fifth cost 270 ps of setup (runs grt-7 to grt-13), so the
  file stays where the placer puts it. C7 is open and C8 unused.
* Detailed routing of the current flow runs to its end: run route-7 left
  no marker after pass 6, in 36 min at 12 threads, where run route-6 (an
  earlier flow) stalled for hours in the PF register file's clock-gate
  squares. Sign-off's routing, DRC and LVS have not yet judged it.
* Open, timing: on the complete route (run final-2) sign-off's timer gave
  setup -59.4 ps at SS (57 endpoints, the worst into
  `apb_regs.command_rdata` and the completion line, across the hub) and
  hold -21.4 ps at FF (68 endpoints, the worst into PF registers, whose
  gated branches come late) and -7.8 ps at SS, before the run was stopped without its verdict (run signoff-3). The
  netlist simulations pass on both netlists of that database (run
  gatesim-1). The ECO round (`flow/lib/eco.tcl`, `eco(enabled)` 0) has
  never run; it and a register stage on the APB template read are the next
  steps. `clocks`, `electrical`, `sdc`, `reset_x_netlist`, `routing`,
  `drc`, `lvs` and `rtl` on the final netlist wait for a whole sign-off run
  of this database; signoff/pending keeps the rows and figures of run
  signoff-2.
* Surviving mutants, each written down in runs/mutants.rst: in the control
  draw the PF select of an APB template read and a write-buffer pop when the
  buffer is empty, both of which change nothing at the ports.
* `make signoff` has not been run from an empty `build/`. The current flow
  has been run from an empty build to GDS in stages (runs grt-9 to grt-14,
  route-7 and final-2, each stage's wall time in runs/runs.rst): about 35
  min to the clock tree, 30 min of global route and repair, 36 min of
  detailed route and 7 min to the stream.
* Release 1.0 (doc/release.rst) is not made: its views, read-back and
  integration tables wait for the database that closure signs off, and
  doc/integration_tables.rst still comes from the clock tree database of
  run grt-12.

## RTL freeze

The RTL is frozen at commit 988731e (doc/interface.rst, section RTL freeze).
Three changes have been made since, each with its reason recorded there: the
side-effect counters' reset (commit 1546970), a register stage on the APB
read of the PF registers and the removal of three constant station
registers (commit b42ece4).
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
| `make views-check` | reads every hand-off view back in OpenROAD and compares the timing models with the block (`build/simeulue_cse/views/read_back.rpt`) |
| `make integration-tables` | regenerates `doc/integration_tables.rst` from the final database and the read-back |
| `make latency-table` | the worst completion latency of each bank from a sign-off run's latency logs (`runs/latency.rst`) |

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
