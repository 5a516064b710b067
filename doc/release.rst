Simeulue-CSE release 1.0
========================

Release 1.0 hands the routed ``simeulue_cse`` block to chip integration as a
set of views, written from the final database of the flow
(``build/simeulue_cse/6_final.odb``), together with "Simeulue-CSE
integration notes". The notes give the outline, pins, clocks, resets, port
budgets and scan interface that the views describe, and tell how the views
are to be read.

Views
-----

``make views`` writes every view into ``build/simeulue_cse/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written from
   * - layout
     - ``simeulue_cse.gds``
     - the final stage's stream, with the kit's cell layouts merged in
   * - abstract
     - ``simeulue_cse.lef``
     - the final database, every layer that the block uses obstructed whole
   * - timing model, one for each corner
     - ``simeulue_cse_slow.lib``, ``simeulue_cse_typ.lib``,
       ``simeulue_cse_fast.lib``
     - the final database with its parasitics and the ``func`` constraints
       less the driving cells, one session for each corner
   * - netlist
     - ``simeulue_cse.v``
     - the final database, without fill, decap and tap cells
   * - power-aware netlist
     - ``simeulue_cse.pwr.v``
     - the final database, every cell with its supply pins
   * - parasitics
     - ``simeulue_cse.spef``
     - the final stage's extraction, which serves every corner
   * - constraints, one for each mode
     - ``simeulue_cse.func.sdc``, ``simeulue_cse.shift.sdc``
     - the mode's constraints read on the final database and written out
       again, with their reference pins in this layout

The corners are those of the kit's libraries. Setup is signed off at SS
(0.63 V, 100 C), and hold at SS and FF. The SRAMs have
only a typical view, so they have the same timing in all three models, and
they are empty cells in the stream, because the kit has no layout for them.
Their Liberty has no supply pins either, so a timer that links the
power-aware netlist finds no pin for the supply connections of the 20 SRAM
instances and warns once for each.

Each timing model is written in a session that loads only its own corner,
since with several corners loaded the fast model got the slow clock to
output. The ``func`` constraints lose their ``set_driving_cell`` lines
first, because ``write_timing_model`` would count the clock port's driving
cell into every arc. A reading of the constraints that raises any warning
stops the session, because a name that matches nothing would silently drop
its constraint from the view.

Building a release
------------------

The release is built from an empty ``build/`` with two targets, in this
order.

.. list-table::
   :header-rows: 1

   * - command
     - does
   * - ``make signoff``
     - runs every stage to the stream and the layout picture, then the
       sign-off run on both modes, with the views, their read-back and the
       project's own checks beside it
   * - ``make integration-tables``
     - reads the views back (``make views-check``), which writes
       ``build/simeulue_cse/views/read_back.rpt`` and the clock insertion
       table, then writes the generated tables of the integration notes from
       the final database and that table

``make signoff`` gives ``SIGNOFF PASS`` or ``SIGNOFF FAIL`` with each check's
verdict, and its report (``build/signoff/simeulue_cse/report.json``) holds
the release figures: timing, power (``power_mw``, ``macro_power_mw``) and IR
drop (``ir_drop_pct``, ``ir_drop_mv``). The read-back and the table
generator fail on a missing or empty input and on a line they cannot read,
so a release whose views are incomplete does not pass them.

Release 1.0
-----------

Release 1.0 is commit 1fa6c44, tagged ``v1.0``. Its sign-off run is
signoff-11, ``signoff run signoff/simeulue_cse.toml --release -j 13``
(signoff 1.6d) run by ``make signoff SIGNOFF_ARGS="--release -j 13"`` on
that commit (run release-5): SIGNOFF PASS with the release bars, 28
checks passed, record 17 of 17, and lock, frozen, antenna, rebuilt,
levels and faults with nothing to judge (runs/signoff.rst). The own
checks, the views and their read-back (run views-4) ran beside it and
pass.

The database is that of run release-4, ``make signoff SIGNOFF_ARGS="--record
-j 13"`` from an empty build in a fresh clone of commit fa616aa, which took
3 h 25 min uninterrupted. Its verdict was SIGNOFF FAIL on one item: the
pending row of an earlier slew miss, under which nothing failed any more.
Commit 1fa6c44 removes that row and changes nothing else, so release-5
found every stage of release-4's build up to date.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-11)
   * - setup
     - +9.6 ps at func SS, met at every corner in both modes
   * - hold
     - +3.4 ps at FF, +14.2 ps at SS, in func and shift
   * - slew, capacitance
     - no pin over; worst slew 270.2 ps at SS against 320 ps
   * - clock slew at TT
     - 44.0 ps against 60 ps
   * - static IR drop
     - 2.54% (17.75 mV) on VDD
   * - power
     - 110.3 mW at TT on the workload, 100.5 mW of it in the SRAM models
   * - routing, DRC, LVS
     - no marker; drc and lvs pass
   * - latency
     - 11 cycles, every bank, on the RTL and both netlists (runs/latency.rst)
   * - spine slack at SS
     - worst +71.3 ps, channel 0 return (runs/bank_paths.txt)
   * - cells
     - 78,408 standard cells and 20 SRAM macros, 132,417 um2 of die

What is open
------------

signoff/pending is empty. These items stay open.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - empty build on the release commit
     - ``make signoff`` from an empty build on 1fa6c44 itself (run
       release-6) stopped in ECO round 3 with RSZ-0074 and made no
       database. The flow does not repeat exactly (detailed placement,
       run det-1), and release-6's route was 10.0 ps short after two ECO
       rounds. The database of release 1.0 is release-4's, built from an
       empty build on fa616aa, whose flow inputs 1fa6c44 leaves
       unchanged. The ECO stage is mended on later commits (see After
       release 1.0).
   * - hold margin
     - +3.4 ps at FF in both modes
       (``g_channel[3].g_bank[2].bank.input_set[17]_reg``): met, but thin
       for a top that times the block flat (doc/integration.rst).
   * - lock in the release run
     - N/A, because the run's clone stands outside the folder that holds
       the locked files; ``signoff lock`` passes in the checkout.
   * - SRAM views
     - The kit's SRAM Liberty is typical only, so every arc through a state
       bank or a template macro, and the macro power, are estimates.
   * - review rows
     - C1 (the PF register file's place) and C2 (the derate that the
       clock insertion costs long paths) stay open
       (doc/design_review.rst).

After release 1.0
-----------------

Run release-6, ``make signoff SIGNOFF_ARGS="--release -j 13"`` from an
empty build in a fresh clone of ``v1.0``, stopped in ECO round 3: setup
repair's rebuffering met a net whose incremental global route reached
one of its six loads (RSZ-0074). Commits 5171024, a3a99d6 and 40b6ff6
change the ECO stage and the fill: up to five rounds, a skip list that
leaves such a net to the other repair moves, SLVT for setup repair from
round 3 on (review row C8), and SLVT filler cells. On release-6's build
they took the route to +10.7 ps after round 3, and sign-off run
signoff-12 on commit 40b6ff6 gives SIGNOFF PASS with the release bars on
that database (runs release-8 and release-9, runs/closure.rst,
runs/signoff.rst). These commits are not released: a release
after 1.0 needs ``make signoff`` from an empty build on its own commit.

Release 1.0 has three faults at its ports that later RTL repairs, and a
scan enable whose hold is not timed. An access accepted while INIT is
written can wait through the whole sweep and then be served from the new
state, every write to a VF Enable-coded dword holds issue (19 cycles for
the request behind it), and an FLR of a function whose Device Control
word is uncorrectable resets nothing. Integrators of release 1.0 should
not write INIT under traffic, should give code 4 only to SR-IOV Control,
and should keep ``scan_en`` changing at least 1.0 ns after the ``clk``
edge at the pin. Commit 6a415e2 repairs the three faults in the RTL, with
a testbench test for each, and times the scan enable in that window.

Run release-10 laid that RTL out. It began as ``make`` from an empty build
in a fresh clone of 6a415e2 and went on, in the same build, on commits
0a73575 (a placement-region fix), 7eeb7c9 (an ECO stage that resumes at
its first unfinished round), 5ba36a8 (signoff/pending emptied) and 86db722
(the trim stage); each stage was run on inputs whose content equals that
of 86db722, since the content stamps rerun a stage whenever its inputs
change. Its first sign-off run, signoff-13, missed setup by 8.1 ps on
``sts_valid``: the ECO rounds time both corners in one session and so
take a port budget's reference register 21.7 ps earlier at SS than
sign-off does. The trim stage times as sign-off does and swapped four
cells to SLVT. The sign-off run on the trimmed database, signoff-14,
failed only the record check, since the RTL repairs moved the count of
endpoints under the SDC exceptions from 175, which release 1.0's
signoff-10 recorded, to 171; run record-14 renewed that figure. Signoff-15,
``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 33ba46f in the
same build, found every stage up to date and ends in SIGNOFF PASS with the
release bars: 29 checks pass, and every figure equals signoff-14's
(setup +7.6 ps at func SS, hold +2.8 ps at FF, IR drop 2.29%, 110.3 mW;
runs/signoff.rst, runs/closure.rst). The repaired RTL is therefore signed
off on release-10's database. It carries no release tag, since release-10
was not one uninterrupted ``make signoff`` from an empty build on one
commit, which a release after 1.0 needs (see above).
