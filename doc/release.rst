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

What is open
------------

Release 1.0 is not complete. These items are open.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - routed database
     - The best routed database is that of run final-4: route-11 with the
       two ECO rounds of run eco-8, no marker after either, setup and hold
       met on the flow's extraction. Its stages ran on the commits that the
       runs table names, not in one ``make signoff`` from an empty build.
   * - sign-off
     - Not signed off. Run signoff-7 on final-4 passes every check that it
       reached but slack (runs/signoff.rst), where one shift-mode hold
       endpoint misses by 4.2 ps at FF (``apb_pwdata[28]`` into
       ``apb.held_wdata[28]_reg``). The flow of commit eb2b95d
       repairs that path; its run from an empty build, release-1, stopped
       in ECO round 2 on GRT-0703 and made no final database. The ECO
       rounds of the following commit avoid that error and keep the
       untouched wires, but have not met setup on release-1's route (runs
       eco-9 to eco-11, signoff-8, runs/closure.rst).
   * - read-back
     - The views of run final-3 were written and read back (run views-1);
       those of the release database are not.
   * - generated tables
     - The layout tables of the integration notes come from the database
       that their first lines name, not from the release database, and are
       made again by ``make integration-tables``.
   * - power and IR drop
     - The figures in the integration notes are those of run signoff-2 and
       will be replaced by the release sign-off run's.
   * - SRAM views
     - The kit's SRAM Liberty is typical only, so every arc through a state
       bank or a template macro, and the macro power, are estimates.
