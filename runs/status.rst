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
  (run function-1 on the RTL of commit b42ece4; the two surviving mutants of
  the control draw are written down in runs/mutants.rst, neither changes
  anything at the ports).
* Constraints by mode, scan insertion with its shift simulation on the
  final netlist, the outline fixed at 257.31 x 514.62 um and held by the
  locked limits and ``scripts/check_floorplan.py``.
* On the complete route of run final-2 (clock tree without leaf clusters,
  ECO round off), sign-off passes routing, drc, lvs, rtl and equiv on the
  final netlist, structure, crossings, placement, macros, grid, power, ir,
  sdc, constrained, exceptions, parasitics and corners (run signoff-4), and
  gatesim on both netlists (run gatesim-1). The four-state reset simulation
  passes on that final netlist.
* Clock slew at TT and the SS slew, capacitance and fanout limits: the
  clocks and electrical checks of sign-off pass on final-3, the first
  database through the ECO stage inside ``make``, with the leaf nets split
  by location (run signoff-6, commit b63db83).
* The project's own checks behave as expected on a good input, on a
  defect and on a missing file, all 21 cases (run selftest-3).

Open
----

* Setup and hold. The ECO stage now runs inside ``make`` to its end on a
  route from an empty build (run eco-5, commit b63db83): the placement
  regions are dropped first, and both rounds legalised at the first try
  and routed to no marker. But with every wire taken off in each round the
  rounds do not converge: -68.8 ps of setup and -18.5 ps of hold on
  route-10 became -41.1 and -17.6 ps after round 1 and -47.5 and -10.8 ps
  after round 2, on the flow's extraction. Pin swaps account for the
  setup that repair counted and the route did not keep (run probe-1);
  without them repair reaches -17.0 ps on that database, on a path whose
  remaining miss is clock skew behind the PF command clock gate
  (runs/closure.rst).
* ``make signoff`` has not been run through from an empty ``build/``.
  The stages of run empty-2 took, on this machine: synthesis 2.4 min,
  floorplan 4.1, global placement 5.1, scan 0.8, detailed placement 3.1,
  clock tree 18.8, global route and repair 21.3, detailed route 52.5 (1 h
  49 min in all), each ECO round 56 to 58 min with every wire taken off,
  the final stage 6 and the stream and picture 6; a sign-off run without
  the function group took 2 h 16 min at six jobs (signoff-4).
* Release 1.0 (doc/release.rst) is not made; its views, read-back and
  integration tables wait for the database that sign-off passes, and
  doc/integration_tables.rst still comes from the clock tree database of
  run grt-12.
* Review rows C1 (the PF register file's place), C2 (balancing chains that
  the legaliser pulls apart) and C7 (run time) stay open; C8 (SLVT) is
  unused (doc/design_review.rst).
