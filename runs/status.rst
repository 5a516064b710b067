Status
======

What is closed and what is open, in more detail than the README, with the
run behind each statement (runs/runs.rst). The design is not signed off.

Closed
------

* The specification (doc/interface.rst), the plan and its design review,
  the Python reference model, the two Murphi models, and the full RTL at
  ``MERGE_UNITS`` = 16 with its three changes after the freeze.
* The twelve-run testbench with line and branch coverage and mutants in CI
  (the two surviving mutants of the control draw are written down in
  runs/mutants.rst, neither changes anything at the ports).
* Constraints by mode, scan insertion with its shift simulation on the
  final netlist, the outline fixed at 257.31 x 514.62 um and held by the
  locked limits and ``scripts/check_floorplan.py``.
* On final-4, the route of run eco-8 (flow of commit 40b1504), the whole
  sign-off run signoff-7 passes every check it reached but slack (it was
  stopped before routing, ir, goals and record reported, runs/signoff.rst): setup at every corner in both modes
  (worst +4.4 ps at func SS), hold in func (worst +7.3 ps at FF), the
  electrical limits, rtl and equiv on the final netlist, gatesim, drc, lvs
  and the rest. The own checks all pass on it, reset_x on the final
  netlist included, and the latency run gives 11 cycles for every bank on
  the RTL and both netlists.
* The clock tree's branches hold their balance through legalisation
  (settling rounds, run cts-17), and the ECO rounds now converge: repair
  estimates the nets it makes, and round 2 of eco-8 ended with setup and
  hold met on the flow's own extraction.
* The hand-off views are written and read back from a routed database
  (run views-1 on final-3).
* The project's own checks behave as expected on a good input, on a
  defect and on a missing file, all 21 cases (run selftest-3).

Open
----

* Slack in shift mode: one hold endpoint, ``apb_pwdata[28]`` into
  ``apb.held_wdata[28]_reg``, misses by 4.2 ps at FF and 1.0 ps at TT on
  final-4 (signoff-7). Commit eb2b95d gives the shift pass of the flow's
  hold repair the shift mode's budget on the APB ports (run probe-2), and
  run release-1 on that commit met shift-mode hold on the flow's
  extraction after ECO round 1 (+6.4 ps). Sign-off met it on final-5,
  eco-9's database of release-1's route (run signoff-8), where every hold
  item passed in both modes and setup missed by 62.2 ps.
* ``make signoff`` from an empty ``build/`` on one commit has not run to
  its end. Run release-1 (commit eb2b95d) stopped in ECO round 2 on
  GRT-0703 after 3 h 52 min, with setup at -66.4 ps after round 1. The
  ECO rounds now take no buffer out (run eco-10 repaired release-1's
  round-1 database with no GRT-0703), take off only the touched nets'
  wires (48 min a round against 71, run eco-9) and read the routed
  parasitics back after each repair step (runs probe-3 and eco-11). Round
  1 of eco-11 ended at -17.1 ps of setup with hold met (+1.6 ps, shift
  +8.0 ps); its hold repair did not converge on the restored parasitics
  (-20.8, -31.4, -20.8 ps over three passes), and no round has yet met
  setup and hold on its own extraction from release-1's route
  (runs/closure.rst).
* Release 1.0 (doc/release.rst) is not made: its views, read-back,
  integration tables and latency table wait for the database of that run,
  and doc/integration_tables.rst still comes from the clock tree database
  of run grt-12.
* Review rows C1 (the PF register file's place) and C7 (run time) stay
  open, and C2 for the derate that a 600 ps insertion costs long paths;
  C8 (SLVT) is unused, since no path report has called for it
  (doc/design_review.rst).
