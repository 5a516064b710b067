Status
======

What is closed and what is open, in more detail than the README, with the
run behind each statement (runs/runs.rst). The figures are those of run
release-5 on commit 1fa6c44, on the database that run release-4 built
from an empty build on commit fa616aa.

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
* The clock port's net: a root-sized buffer beside the ``clk`` pin after
  the tree (commit fa616aa) takes the root buffer's input from 323.6 ps
  of slew at SS to 93.3 ps on the flow's extraction; sign-off finds no
  pin over a slew, capacitance or fanout limit (signoff-10, signoff-11).
* ``make signoff SIGNOFF_ARGS="--record -j 13"`` from an empty build in a
  fresh clone of commit fa616aa (run release-4) ran uninterrupted in
  3 h 25 min: 2 h 22 min to the sign-off run (three ECO rounds, the last
  meeting setup at +9.6 ps) and 1 h 3 min of sign-off (signoff-10). Its
  verdict was SIGNOFF FAIL with 26 checks passing: electrical failed
  only on its pending row, which no pin held any more. Commit 1fa6c44
  removes the row and changes nothing else.
* ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 1fa6c44 in
  release-4's build (run release-5) found every stage up to date, and its
  sign-off run signoff-11 ends in SIGNOFF PASS with the release bars: 28
  checks pass, record 17 of 17 against signoff-10's runs/signoff.csv,
  and lock, frozen, antenna, rebuilt, levels and faults have nothing to
  judge (runs/signoff.rst). Setup +9.6 ps at func SS, hold +3.4 ps at FF
  and +14.2 ps at SS in both modes, IR drop 2.54%, 110.3 mW. Commit
  1fa6c44 is tagged ``v1.0``.
* The own checks pass on that database (floorplan, slvt, bank_paths with
  the worst spine slack +71.3 ps, views, scan_shift, reset_x,
  reset_x_netlist), the hand-off views are written and read back (run
  views-4), doc/integration_tables.rst is generated from that database,
  and the latency run gives 11 cycles for every bank on the RTL and both
  netlists (runs/latency.rst).
* The project's own checks behave as expected on a good input, on a
  defect and on a missing file, all 21 cases (run selftest-3).

Open
----

* ``make signoff`` from an empty build has not been run on 1fa6c44
  itself: the signed-off database is release-4's, built on fa616aa, whose
  flow inputs 1fa6c44 leaves unchanged.
* The hold margin is thin: +3.4 ps at FF in both modes
  (``g_channel[3].g_bank[2].bank.input_set[17]_reg``), inside the 4 to
  6 ps that flat timing at a top took from a block's hold elsewhere
  ('signoff help closing'); doc/integration.rst says so.
* ``lock`` reads N/A in runs from a clone outside the folder that holds
  the locked files; ``signoff lock`` passes in the working checkout.
* ECO hold repair leaves endpoints that it counts as met in its own
  timing; the rounds of release-3 and release-4 met hold on the routed
  wires anyway. A delay-cell pass for them (``mend_hold``) is in the
  flow, off, and has been run only in repair probes (runs probe-9 to
  probe-12).
* Review rows C1 (the PF register file's place) and C2 (the derate that
  a 550 to 600 ps insertion costs long paths) stay open; C8 (SLVT) is
  unused, since no path report has called for it (doc/design_review.rst).
