Status
======

What is closed and what is open, in more detail than the README, with the
run behind each statement (runs/runs.rst). The figures of the RTL after
release 1.0 are those of run release-10 and its sign-off run signoff-15 on
commit 33ba46f. The release 1.0 figures are those of run release-5 on
commit 1fa6c44, on the database that run release-4 built from an empty
build on commit fa616aa (doc/release.rst).

Closed
------

* Sign-off of the RTL after release 1.0: ``make signoff
  SIGNOFF_ARGS="--release -j 13"`` on commit 33ba46f in release-10's
  build (run signoff-15) found every stage up to date (release-10 began
  from an empty build on 6a415e2 and went on in the same build on
  0a73575, 7eeb7c9, 5ba36a8 and 86db722, every stage on inputs equal in
  content to 33ba46f's) and ends in SIGNOFF PASS with the release bars:
  29 checks pass, record 17 of 17 against runs/signoff.csv as renewed by
  run record-14 (171 excepted endpoints, where release 1.0 had 175), lock
  judged and passed. Setup +7.6 ps at func SS, hold +2.8 ps at FF and
  +14.7 ps at SS in both modes, IR drop 2.29%, 110.3 mW, no DRC or router
  marker, LVS clean; every figure equals signoff-14's on the same
  database. The eight own checks pass beside it, ``scan_en_hold`` among
  them (+473.5 ps of hold from ``scan_en`` at SS, +682.1 ps at FF); the
  views are written and read back, and doc/integration_tables.rst,
  runs/latency.rst (11 cycles, every bank) and runs/bank_paths.txt
  (worst +79.1 ps) come from this database.
* The trim stage (commit 86db722): signoff-13 on release-10's first
  final database missed setup by 8.1 ps on ``sts_valid`` because the
  flow's two-corner sessions take the port budgets' reference register
  21.7 ps earlier at SS than sign-off; the stage times one corner and one
  mode a session as sign-off does, swapped four cells to SLVT, and fails
  when it cannot reach its margin (seen with ``trim(max_swaps)`` at 0).
* The RTL repairs after release 1.0, each with a testbench test that fails
  on release 1.0's RTL and passes on commit 6a415e2 (runs ``init``,
  ``latency`` and ``ecc``), the reference model's rule for an FLR over an
  uncorrectable word, and ``make ci`` on them.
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

* ``make signoff`` from an empty build on one commit with the repaired RTL
  has not been run uninterrupted, so the signed-off layout of that RTL
  has no release tag; the flow does not repeat exactly (run det-1).
* The ECO rounds time both corners in one session, so their port budgets
  stand up to about 20 ps from sign-off's at SS; the trim stage mends the
  result on the routed database, not that cause.
* The INIT count of commit 6a415e2 sits on the ``sts_valid`` input path:
  -17.1 ps at the global route, and the worst path of signoff-13
  (-8.1 ps) and of signoff-14 and signoff-15 (+7.6 ps, after three SLVT
  swaps on it). A
  version that counts a cycle late passes the bench but has not been
  laid out.
* The hand-off SDC of the ``shift`` mode holds ``scan_en`` by case
  analysis like the sign-off mode; its window is stated in the
  integration notes and timed by ``scripts/scan_en_hold.tcl`` only.
* ``make signoff`` from an empty build on 1fa6c44 (``v1.0``) itself, run
  release-6, did not reach sign-off: ECO round 3 stopped in setup repair
  (RSZ-0074, rebuffering on a net whose incremental global route reached
  one of six loads), 2 h 11 min in. The flow does not repeat exactly:
  detailed placement mirrors one to three cells differently from run to
  run (``optimize_mirroring``, run det-1), and release-6's global route
  started 35 ps worse than release-4's, so its ECO rounds stood at
  -10.0 ps after round 2. Release 1.0's database (release-4's) is not
  affected, but the release commit's flow does not rebuild a signed-off
  database from an empty build every time.
* The ECO stage is mended on later commits: up to five rounds (5171024),
  a skip list for nets that stop rebuffering and SLVT for setup repair
  from round 3 (a3a99d6), and SLVT fill (40b6ff6). On release-6's own
  build, runs release-8 and release-9 took that route to +10.7 ps after
  round 3 with two SLVT cells, and their sign-off run signoff-12 gives
  SIGNOFF PASS with the release bars (29 pass, lock judged and passed;
  setup +10.7 ps at func SS, hold +3.6 ps at FF), with every own check
  passing. ``make signoff`` from an empty build
  on one commit with these changes has not been run, and that is the
  next step. The skip list itself has run only in probe-14.
* Detailed placement is not repeatable (run det-1); dropping or
  replacing ``optimize_mirroring`` has not been tried.
* The hold margin is thin: +2.8 ps at FF in both modes in signoff-15
  (``g_channel[1].g_bank[2].bank.merged_data[11]_reg``; +3.4 ps in
  release 1.0), inside the 4 to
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
  used from commit a3a99d6 on, in ECO round 3 and later, where release-6's
  path report called for it; release 1.0 has no SLVT cell
  (doc/design_review.rst).
