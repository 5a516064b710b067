# Simeulue-CSE

Simeulue-CSE is the SR-IOV configuration space engine of one x16 host
controller in a SmartNIC's PCIe endpoint. It serves type-0 configuration reads
and writes for 4 physical functions and up to 4,092 virtual functions, keeps
their registers in a template store and 16 SEC-DED state banks, and sends FLR,
Bus Master Enable, MSI-X and VF Enable events to the rest of the controller.
It is one flat ASAP7 block, `simeulue_cse`, with a 1.0 GHz core clock and a
100 MHz APB port for firmware.

![routed layout](runs/route.png)

The picture shows the routed block after the router's first pass (run
final-1, commit 6c96d09): 16 state banks in two tiers of eight along the
north and south edges, facing in pairs across four channels, with their
logic at the hub end of each channel, and the hub band between the tiers
with the template macros, the PF register file and the issue logic. The
placed block is in runs/place.png (run place-6).

## Targets and results

The layout figures come from the runs named in each row, listed in
runs/runs.rst. Runs place-7, cts-3 and grt-2 are `make` of the stages on
commits c355a3b, ccd7913 and 7ee3784; runs route-4 and final-1 are `make
route` on commit df2fa78 and `make eco final gds` on commit 6c96d09, with the
same RTL and synthesis. Run signoff-1 is the first whole sign-off run, on
the final-1 database (runs/signoff.rst). The RTL is that of commit 988731e
throughout. Timing rests on the SRAMs' typical-only Liberty, so it is an
estimate on the paths to and from the macros.

| target | required | measured | status |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 25 ps setup uncertainty | setup -87.7 ps (67 endpoints, TNS -1.52 ns) on the first-pass route, extracted (run signoff-1); -45.6 ps at global route (run grt-2) | open |
| hold | FF, 8 ps uncertainty, the SRAMs' 50 ps | -13.6 ps at FF in func (60 endpoints) and -62.9 ps at SS in shift on the first-pass route (run signoff-1); 9,197 hold buffers | open |
| clock tree | registers at ports within 5% of the period or 30 ps of the mean arrival | gated and ungated branches 568 to 590 ps at SS before repair (run cts-3); run signoff-1 had not reported the clocks check when this record was written | open |
| routing | no overflow, M1 to M7 for signals | no global-route overflow (runs grt-2, grt-3); the detailed router's first pass leaves 31,082 markers, most at the PF register file, and the router is stopped after it (run route-4, runs/routing.rst) | open |
| latency | at most 12 cycles, every bank | 11 cycles on RTL (bench `latency`); the bench passes on the synthesised and the final netlist (run signoff-1, gatesim) | met |
| throughput | 2.0 accesses a cycle | 2.000 (bench `workload`) | met on RTL |
| per-bank spine slack at SS | all positive | worst +114.4 ps (channel 3 return) on the final-1 database with its extracted parasitics (runs/bank_paths.txt) | met |
| SLVT share | at most 25% of cells | 0.0% of 80,280 standard cells (run final-1) | met |
| outline | twice as high as wide | die 257.3 x 514.6 um | met |
| starting utilisation | 53% | 53.4% at the floorplan | met |
| pin edges, macro orientation, layers | plan | all held (`scripts/check_floorplan.py`, CI) | met |
| scan | 8 chains within one flop, SDFH flops, no chain ending on a synchroniser | 2,021 or 2,022 flops in each chain, 2 lockup latches (run place-7); every bit of all eight chains shifts through on the final netlist of run final-1 (`scripts/scan_shift.sh`) | met |
| static IR drop | 3% per rail | not reported yet: run signoff-1 had not reported the ir check when this record was written | open |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | met |
| coverage | 90% of RTL lines and branches | 100% and 99.8% (commit 406406e, runs/coverage.rst) | met, in CI |
| size | about 50,000 cells placed (estimate) | 61,914 at synthesis, 65,037 placed with scan, 80,280 after the clock tree and hold repair | estimate corrected in doc/plan.rst |
| sign-off | SIGNOFF PASS | run signoff-1 (runs/signoff.rst) on the first-pass route: 15 checks pass (lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement, grid, power, parasitics, corners), rtl, lvs, drc, electrical and slack are open, the rest had not reported when this record was written | open |

## Status

The design is not signed off. The first whole sign-off run (run signoff-1,
runs/signoff.rst) was made on the database that the detailed router leaves
after its first pass, and its verdict is not yet known: the run was still in its timing audit, with clocks, sdc, constrained, exceptions, ir, routing, macros, goals and record not reported, when this record was written. What is closed and what
is open:

* Closed: the specification (doc/interface.rst), the plan and its design
  review, the Python reference model, the two Murphi models, the full RTL at
  `MERGE_UNITS` = 16 (frozen), the twelve-run testbench with its mutants and
  line and branch coverage in CI, the constraints by mode, scan insertion
  with its shift simulation (passing on the final netlist), the clock trees
  with balanced gated branches, global routing without overflow, fill, the
  GDS stream, the hand-off views, and the project's own checks, each seen
  to fail on a design defect (runs/own-checks.rst). In run signoff-1 the
  function and logic checks pass but `rtl`, and placement, grid, power,
  parasitics and corners pass on the layout.
* Open: detailed routing. The router's first pass takes 90 minutes at 14
  threads and leaves 31,082 markers, 7,300 of them in eight 10 um squares
  of the PF register file, where its flops, their clock buffers and hold
  buffers stand at about four cells a square micron; its second pass went
  no faster (runs route-3 and route-4, runs/routing.rst). The router is
  stopped after the first pass (`route(end_iteration)` 0), so `routing`,
  `drc` and `lvs` fail on its markers and shorts. The next flow change is to
  spread the PF register file before the clock tree and to route to the end.
* Open: `rtl`. Synthesis re-encodes four state machines to one-hot and names
  some flops after aliases, so the check pairs registers wrongly; an own
  proof with the right pairing found no difference. The synthesis change
  that keeps the RTL's names and encodings is written down in
  runs/signoff.rst and needs the layout rebuilt from synthesis.
* Open: timing on the first-pass route (run signoff-1): setup -87.7 ps at
  SS (67 endpoints, the PF register read into the APB debug reply), hold
  -13.6 ps at FF (60 endpoints, bank operation registers into PF register
  scan inputs), and in the shift mode -62.9 ps of hold on the APB reply
  into `apb_prdata`. Eleven pins are over the slew limit, in the PF register
  file, and five `scan_out` ports are driven by their chains' last flops
  with no port buffer.
* The ECO round on the routed database (`flow/lib/eco.tcl`) is off
  (`eco(enabled)` is 0) and has never run: it waits for a clean route.
* On the synthesised netlist the four-state reset simulation stalls: two
  registers without reset, `side_effect.slot[2]` and `drain[0]`, are loaded
  with 0 in idle through logic that computes q AND NOT q over separate
  cells, which four-state simulation keeps X (runs/own-checks.rst). The
  design change is a synchronous reset on both; it has not been made.
* The branches of the clock tree spread from 571 to 677 ps after repair,
  against 568 to 590 ps after balancing; the branch that moved was not
  traced (runs/clock-tree.rst).
* Surviving mutants, each written down in runs/mutants.rst: in the control
  draw the PF select of an APB template read and a write-buffer pop when the
  buffer is empty, both of which change nothing at the ports.
* `make signoff` has not been run through from an empty `build/`; its
  stages were run one by one on the existing build for run signoff-1.

## RTL freeze

The RTL is frozen at commit 988731e (doc/interface.rst, section RTL freeze).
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
