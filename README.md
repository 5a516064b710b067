# Simeulue-CSE

Simeulue-CSE is the SR-IOV configuration space engine of one x16 host
controller in a SmartNIC's PCIe endpoint. It serves type-0 configuration reads
and writes for 4 physical functions and up to 4,092 virtual functions, keeps
their registers in a template store and 16 SEC-DED state banks, and sends FLR,
Bus Master Enable, MSI-X and VF Enable events to the rest of the controller.
It is one flat ASAP7 block, `simeulue_cse`, with a 1.0 GHz core clock and a
100 MHz APB port for firmware.

![routed layout](runs/route.png)

The picture shows the complete route of run final-3 (commit b63db83,
after the two ECO rounds of run eco-5): 16 state banks in two tiers of eight along the north and south
edges, facing in pairs across four channels, with their logic at the hub
end of each channel, and the hub band between the tiers with the template
macros, the PF register file and the issue logic.

## Targets and results

Each figure names its run (runs/runs.rst) and the commit of its flow.
Setup, hold and clock slew come from run signoff-6 (slack, clocks and
electrical only) on final-3, the route of an empty build through the ECO
stage inside `make` (flow of commit b63db83, RTL of commit b42ece4); the
other sign-off figures come from run signoff-4, sign-off without its
function group on the complete route of run final-2 (flow of commit
4964a97, ECO round off). Timing rests on the SRAMs' typical-only
Liberty, so it is an estimate on the paths to and from the macros.

| target | required | measured | status |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 5% OCV, 25 ps setup uncertainty | -47.5 ps at func SS, 6 endpoints, after the ECO stage inside `make` (run signoff-6 on final-3, commit b63db83); -59.4 ps without the ECO round (signoff-4) | open |
| hold | FF, 8 ps uncertainty, the SRAMs' 50 ps | -10.8 ps at FF, 4 endpoints (signoff-6 on final-3) | open |
| clock slew | 60 ps at TT | met on final-3: the clocks check passes, with the leaf nets split by location (commits 39f14c9 and 2932018, run signoff-6) | met on final-3 |
| routing, DRC, LVS | a route to the router's end, no marker, no short or open | pass on final-2 (signoff-4); route-8 also ends with no marker (47 min) | met on final-2 |
| latency | at most 12 cycles, every bank | 11 cycles for each of the 16 banks on the RTL (run function-1) and on both netlists of final-2 (run gatesim-1), runs/latency.rst | met |
| throughput | 2.0 accesses a cycle | 2.000 (bench `workload`, run signoff-2 goals) | met |
| per-bank spine slack at SS | all positive | worst +64.0 ps (channel 0 return) on final-2, runs/bank_paths.txt | met |
| SLVT share | at most 25% of cells | 0.0% (final-2 and eco-1) | met |
| outline | die 257.31 x 514.62 um, at most 132,420 um2 | 257.31 x 514.62 um, 132,417 um2 (`scripts/check_floorplan.py`) | met |
| pin edges, macro orientation, layers | plan | all held (`scripts/check_floorplan.py`, CI) | met |
| scan | 8 chains within one flop, no chain ending on a synchroniser | 2,024 or 2,025 flops a chain; every bit of all eight chains shifts through on final-2's netlist | met |
| static IR drop | 3% per rail | 2.35%, 16.4 mV (signoff-4) | met |
| power | estimate | 109.9 mW at TT on the workload, 100.5 mW of it in the SRAM models (signoff-4) | reported |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 18 of 20; 100% of lines, 99.8% of branches (in CI) | met |
| size | about 50,000 cells (estimate) | 61,936 synthesised, 78,569 after the clock tree and global-route repair (run grt-15) | estimate corrected in doc/plan.rst |
| sign-off | SIGNOFF PASS | not signed off: slack open on final-3 (signoff-6, slack, clocks and electrical only: clocks and electrical pass); the last whole run is signoff-4 on final-2 | open |

## Status

Not signed off. Closed: the specification, RTL, bench, models, constraints,
scan, outline, every layout and logic check of sign-off on the complete
route of final-2 (routing, DRC, LVS, rtl, equiv, IR, power, run signoff-4),
and clock slew and the electrical limits on final-3, the first database
through the ECO stage inside `make` (run signoff-6, commit b63db83). Open:
setup (-47.5 ps) and hold (-10.8 ps) after the ECO rounds, whose full
reroute does not converge (runs eco-5, probe-1 and eco-7 in
runs/closure.rst), a `make signoff` from an empty build, and release 1.0.
Details are in runs/status.rst; each open item has its row in
signoff/pending.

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
| `make cts`, `grt`, `route`, `eco`, `final`, `gds` | the clock trees, global route with repair, detailed route, the ECO rounds on the routed wires, fill and extraction, the GDS stream |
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
