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
     - The best routed database is that of run release-3, ``make
       signoff`` from an empty build on commit b640842: no marker after
       ECO round 2, setup and hold met on the flow's extraction.
   * - sign-off
     - Not signed off. Run signoff-9 on release-3's database (SIGNOFF FAIL)
       passes every check but electrical, where one pin,
       ``clkbuf_0_clk/A``, is 3.6 ps over the 320 ps slew limit at SS,
       and slack, whose only failure was its stale pending row (now
       removed); setup (+0.1 ps) and hold (+6.7 ps) are met in both modes
       at every corner (runs/signoff.rst). ``--release`` and the tag wait
       for SIGNOFF PASS.
   * - read-back
     - The views of release-3's database were written and read back (run
       views-2, runs/closure.rst).
   * - generated tables
     - doc/integration_tables.rst comes from release-3's final database
       and its read-back; the latency table (runs/latency.rst) and the
       spine table (runs/bank_paths.txt) from the same run.
   * - power and IR drop
     - The IR drop (2.39%, 16.7 mV) and power (110.2 mW at TT on the
       workload) in the integration notes are signoff-9's.
   * - SRAM views
     - The kit's SRAM Liberty is typical only, so every arc through a state
       bank or a template macro, and the macro power, are estimates.
