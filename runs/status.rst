Status
======

What is closed and what is open, in more detail than the README, with the
run behind each statement (runs/runs.rst). The design is not signed off;
the figures are those of run release-3 on commit b640842.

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
* ``make signoff`` from an empty build in a fresh clone of commit b640842
  (run release-3) reaches the sign-off run in 2 h 16 min: 68 min to the
  detailed route, two ECO rounds that meet setup (+0.1 ps) and hold on
  the flow's extraction, round 3 with nothing to repair, and the final
  stage. Its sign-off run, signoff-9 (the sign-off step run again with
  ``--record``), passes every check but electrical
  and slack: setup and hold at every corner in both modes (worst +0.1 ps
  at func SS, hold +6.7 ps at FF), rtl, equiv, gatesim, drc, lvs, grid,
  ir (2.39%), power, clocks, sdc and the rest (runs/signoff.rst). The own
  checks all pass on it, and the latency run gives 11 cycles for every
  bank on the RTL and both netlists (runs/latency.rst).
* The hand-off views of release-3's database are written and read back
  (run views-2), and doc/integration_tables.rst is generated from that
  database.
* The project's own checks behave as expected on a good input, on a
  defect and on a missing file, all 21 cases (run selftest-3).

Open
----

* electrical on release-3's database: ``clkbuf_0_clk/A`` at 323.6 ps
  against the 320 ps slew limit at SS in both modes, on the clock port's
  126 um net from the west-edge pin to the tree's root buffer at the
  block's centre, which the flow leaves unbuffered (signoff/pending).
* slack's one failing item in signoff-9 is its stale pending row, now
  removed; every timing item passes.
* signoff-9's verdict is SIGNOFF FAIL (25 checks pass; slack and
  electrical fail, as above); routing and goals pass (runs/signoff.rst).
* Release 1.0 (doc/release.rst): ``--release`` and the ``v1.0`` tag wait
  for a sign-off run that ends in SIGNOFF PASS.
* ECO hold repair leaves endpoints that it counts as met in its own
  timing; the rounds of release-3 met hold on the routed wires anyway. A
  delay-cell pass for them (``mend_hold``) is in the flow, off, and has
  been run only in repair probes (runs probe-9 to probe-12).
* Review rows C1 (the PF register file's place) and C7 (run time) stay
  open, and C2 for the derate that a 600 ps insertion costs long paths;
  C8 (SLVT) is unused, since no path report has called for it
  (doc/design_review.rst).
