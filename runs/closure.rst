Closure at the fixed outline
============================

These runs start from an empty build on the RTL of commit b42ece4 (the
debug read registered in ``cse_apb_regs``, the constant station registers
removed) with the outline fixed at 257.31 x 514.62 um. Each was judged at
placement, the clock tree or global route, as ``make grt`` at 8 threads on a
working copy whose flow files are named in its section. Bins are the 10 um
squares of ``scripts/cell_density.py``, as a share of their free area.

PF register file in a region of its own, runs grt-7 to grt-11
-------------------------------------------------------------

Run route-6 stalled in the channel-1 crossing of the hub, where the global
placer had centred the whole PF register file between the template pairs.
We tried to give the file's registers and clock gates (``pf_regs.g_pf[*]``)
an inclusive region beside the template macros. Four attempts failed, each
for a different reason:

* grt-7, one region a PF, each a 40 x 42 um box north or south of its
  template macro. The global placer counts about 1,503 um2 of fixed area in
  every region (the channel mouths' soft blockages, it seems, wherever they
  lie), so each box had 218 um2 left for 190 um2 of cells::

      [INFO GPL-1004] Minimum Feasible Density        0.8800 (cell_area / free_area)
      Divergence occured in 1 regions.
      [WARNING GPL-0999] Revert to iter:  664 overflow: 0.245

  Detailed placement then packed the channel logic at the hub's edges to
  82% to 91% (bins at x 90 to 150 um, y 150 and 350 um), against 20% to
  32% before. The run was stopped in the clock tree.

* grt-9, one region of the four boxes. The placer spreads a region over
  its bounding box and fills the gaps with dummy cells. The region's
  overflow stayed at 0.6 for 600 iterations, and the top level diverged
  once the channel regions had settled (``Revert to iter: 641 overflow:
  0.189``). The bank registers sat at 80% to 85% at the channel mouths
  after detailed placement, and setup was -154.6 ps there. Two more faults
  came out of this run. Scan insertion replaces each flop by a new
  instance, which joined no group, so 1,671 of the 2,640 PF cells left the
  region after scan (``flow/lib/scan.tcl`` now keeps the group). And the
  global route stopped at once::

      [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (225, 417) usage=3424 limit=3400

* grt-10, one region for each template pair, a single box over both macros
  from the hub's lower edge to its upper edge, without the SR-IOV
  registers (Control, NumVFs, First VF Offset), which the decoder reads.
  The regions settled (``Region 'pf1' placement finished at iteration
  441``), and the top level diverged ten iterations later (``Revert to
  iter: 411 overflow: 0.194``). Detailed placement stopped with
  ``DPL-0017 cannot place instance _63573_``: the boxes ended inside a row,
  which neither the region nor the free cells could then use.

* grt-11, as grt-10 with the boxes on row edges. Detailed placement ended,
  but the top level diverged again (``Revert to iter: 359 overflow:
  0.192``), and setup after detailed placement was -311.7 ps (TNS
  -30.0 ns), on the APB read of the template words into
  ``apb_regs.command_rdata``. Its clock tree stopped on a script error.

In every attempt the top level of the global placement diverged soon after
the last region had settled, and the revert to an early snapshot left the
whole placement half spread. A global placement of the same database
without the PF regions converged (``Global placement finished at iteration
427``, setup -58.0 ps). The registers' next-value gates, which stay at the
top level, are pulled into the boxes, where the top level may not place
them.

Run grt-13 put those gates into the regions as well: the flop's D input
driver and the gate before it, where each drives only the next (2,176
gates). The global placement then converged without a revert (``Global
placement finished at iteration 916``), but setup after it was -324.6 ps
(TNS -4.43 ns) against -58.0 ps without the regions, on paths from the
side-effect unit through the PF tables that now had to reach the boxes.
The run was stopped after scan insertion. The PF register file stays where
the placer puts it, and its crowding is taken on at its causes, the clock
tree and the scan links (C2 and C3 of the layout review,
doc/design_review.rst).

Global route layer adjustments
------------------------------

The adjustments that were raised for the detailed router (0.3 on M4, 0.25
on M5 to M7) stop the global router with GRT-0229 before its first pass.
Trials on the clock tree database of run grt-9, each a global route alone:

.. list-table::
   :header-rows: 1

   * - M2 / M3 / M4 / M5 / M6 / M7
     - result
   * - 0.5 / 0.4 / 0.3 / 0.25 / 0.25 / 0.25
     - GRT-0229, usage 3,424 at (225, 417), limit 3,400
   * - 0.5 / 0.4 / 0.25 / 0.2 / 0.2 / 0.2
     - GRT-0229, usage 3,424 at (225, 417)
   * - 0.5 / 0.4 / 0.2 / 0.15 / 0.15 / 0.15
     - GRT-0229, usage 3,418 at (225, 418)
   * - 0.5 / 0.4 / 0.25 / 0.1 / 0.2 / 0.1
     - routes (extra passes on the crowded grt-9 placement; the trial was
       stopped after pass 15)
   * - 0.5 / 0.4 / 0.1 / 0.1 / 0.1 / 0.1
     - routes (stopped after pass 7)

The router raises this error when an edge's usage passes a fixed multiple
of its capacity, and the same error stopped the incremental route of run
grt-4 with a usage of 65,535 (runs/routing.rst). Here only the vertical
layers M5 and M7 bring it on. The flow now holds back
0.25 of M4 and 0.2 of M6, where the spine and the hub's other east-west
buses run, and stays at 0.1 on M5 and M7.

Clock tree and scan order, runs grt-9, grt-12 and cts-14
--------------------------------------------------------

The latest branch of run grt-9 came 270 ps after the others. Its clock
path showed the cause: the three delay cells that balance a PF clock gate
stood beside the branch's driver, 20 to 60 um from the gate, so that the
last HB1xp67 drove the wire to the gate::

     1    8.2  153.3   87.9 1507.9 ^ clock_balance_135118545/Y (HB1xp67_ASAP7_75t_L)
     1   12.1  226.7  121.9 1629.9 ^ clock_balance_180518999/Y (HB1xp67_ASAP7_75t_L)
     1    8.5   60.2   56.2 1686.0 ^ pf_regs.g_pf[0].g_register[16].register_gate.icg/GCLK (ICGx2_ASAP7_75t_L)

``insert_buffer`` does not keep the location that it is given when it
splits a net at a load pin, and the legaliser then kept the cells out of
the PF region. Each delay cell is now moved onto its branch's handle as it
goes in (commit 457601b). The HB cells' own scaling from SS to FF (1.73 to
1.78 for HB1 to HB4, against 1.60 to 1.65 for BUFx12) accounts for about
7 ps of a 150 ps chain, so the 112 ps of hold skew in runs/clock-tree.rst
came from such chains and not from the cells' scaling.

The scan chains were stitched by location before the tree. After the tree
each run of flops between lockup latches keeps its two ends and is
reordered by leaf clock net, the leaf nets in the order in which the chain
first reaches them (``restitch_by_leaf`` in ``flow/lib/cts.tcl``). The chain
lengths do not change. The flush of all eight chains in Icarus
(``scripts/scan_shift.sh``) passes on the netlist of run grt-12's clock tree
database, 2,024 or 2,025 flops a chain.

.. list-table::
   :header-rows: 1

   * - at the clock tree
     - before
     - grt-9 (scan order)
     - grt-12 (both)
   * - links between leaf nets
     - 
     - 11,243 to 2,965
     - 10,283 to 3,178
   * - hold endpoints found, ``func`` pass
     - 6,634 (cts-5)
     - 4,440
     - 3,179
   * - hold cells inserted, ``func`` pass
     - 6,397 at the tree and global route (grt-5)
     - 3,264
     - 657
   * - hold endpoints / cells, ``shift`` pass
     - 33 / 34 (grt-4)
     - 33 / 66
     - 33 / 46
   * - branch arrivals after balancing, SS (ps)
     - 568.1 to 589.5 (cts-3)
     - 590.6 to 612.2
     - 584.1 to 605.5
   * - branch arrivals after repair, SS (ps)
     - 570.6 to 676.9 (cts-3)
     - 
     - 584.4 to 702.1
   * - worst setup / hold after repair (ps)
     - 
     - -21.2 / -29.3
     - 0.0 / +1.0
   * - cells
     - 
     - 74,739
     - 73,991

In grt-12 a branch of channel 3's north mouth still comes late after
repair (``g_channel[3].g_bank[3].bank.ret_valid_reg``, 702.6 ps at SS
against 502.6 ps for the earliest register), because its four delay cells
were legalised apart in the crowded mouth (3.6 fF on an HB4xp67, 114.6 ps
for the 70 ps it was chosen for). Run cts-14 legalised the design after
each round of balancing, so that the rounds measured the legalised wires,
and let repair move only the cells it had added or resized. The spread after
repair narrowed to 654.8 to 723.6 ps, but every round of legalisation
moved the latest branch later again (564.3, 620.8, 668.0 and 725.6 ps),
so that the insertion grew by 70 ps. That change was not kept.

Global route without overflow, runs grt-12 and grt-14
-----------------------------------------------------

Run grt-12 (commit 457601b's flow) reached the clock tree with setup met
and hold at +1.0 ps. Its global route with 0.25 on M4 and 0.2 on M6
overflowed, ran its 20 extra passes, and then started taking the
non-default rule (double spacing) off one clock net at a time, each
followed by 20 more passes::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_pf_regs.g_pf\[0\].g_register\[14\].register_clk

The tree builder gives that rule to the root of every gated subtree, and
the PF register file alone has 80 clock gates. The run was stopped after
88 minutes in the global route. Run grt-14 is the same flow with the tree
built by ``-apply_ndr none`` (commit 4964a97), from run grt-12's placed
database. Its clock tree came out the same as grt-12's (73,991 cells, hold
+1.0 ps), and the global route ended after its extra passes with no
overflow::

    Total         13613729       2489905           18.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1600788 um
    global route: 492 s

.. list-table::
   :header-rows: 1

   * - at global route
     - grt-5 / grt-6 (before)
     - grt-14
   * - adjustments M4 / M5 / M6 / M7
     - 0.1 / 0.1 / 0.1 / 0.1
     - 0.25 / 0.1 / 0.2 / 0.1
   * - overflow
     - 0
     - 0
   * - setup before / after repair (ps)
     - -90.6 / -3.2
     - -170.4 / -10.3
   * - setup TNS after repair (ns)
     - -0.004
     - -0.031
   * - hold after repair (ps)
     - -3.2
     - +1.0
   * - hold cells
     - 6,399
     - 3,598
   * - cells
     - 77,190
     - 74,817
   * - busiest 10 um squares
     - PF clock gates at x 90 um, y 240 um (81.6%), channel 2 south (73% to 81%)
     - channel 3 north mouth (82.5% to 90.8%), channel 2 south mouth (70.5% to 82.3%), the template pair 1 gap (73.9%, 87 clock cells)
   * - global-route repair
     - 457 s
     - 1,347 s

The PF register file's squares in the channel-1 crossing are no longer
among the busiest: none of the twelve busiest lies there, and the
twelfth holds 57.5%. The worst setup path is the APB read of a template
word, ``template_store.apb_read_pf[1]_reg`` to
``apb_regs.command_rdata[8]_reg`` (-10.3 ps), the path that C5 registered
for the PF registers. Hold repair on the global-route parasitics found 358
endpoints, the worst a PF register's scan input at -38.2 ps, and took most
of the 1,347 s of repair; the hold skew at FF reads 155.8 ps between
``pf_regs.b_set_q`` and the PF registers (``5_1_grt.clock.rpt``).

Stage wall times of the two runs, with the floorplan and global placement
at 4 threads and the rest at 8 (grt-14's clock tree and global route at
6): synthesis 3 min, floorplan 7 min, global placement 6 min, scan
insertion 1 min, detailed placement 3 min, clock tree 14 min, global route
with repair 34 min.

Detailed route of the grt-14 database, run route-7
--------------------------------------------------

Run route-7 is ``make route`` (12 threads) from the grt-14 database, on a
working copy whose flow equals commit 4964a97. The router ran to its end
with no marker left, in 36 min (``detailed route: 2171 s``), where run
route-6 on the earlier flow had spent 4 h 22 min and stopped in pass 5 with
15 markers left.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers, route-7
     - 21,555
     - 2,197
     - 1,231
     - 16
     - 1
     - 1
     - 0
   * - minutes, route-7
     - 12.5
     - 12.2
     - 4.7
     - 1.4
     - 0.1
     - 0.1
     - 0.3
   * - markers, route-6
     - 27,322
     - 3,602
     - 2,050
     - 91
     - 15
     - 
     - 
   * - minutes, route-6
     - 43
     - 59
     - 38
     - 25
     - 97
     - 
     - 

The router writes its markers from pass 1 on (``-drc_report_iter_step
1``). After pass 1 the busiest 10 um squares (``scripts/route_markers.py``)
are those that ``scripts/cell_density.py`` put first on the grt-14
database: the mouth of channel 3 north (x 220 um, y 350 um, 85 markers,
90.8% cell area; y 340 um, 42 markers), the mouth of channel 2 south (x 150
to 160 um, y 160 um, 49 and 34 markers, 71.7% to 82.3%) and the gap of
template pair 1 (x 120 um, y 240 um, 33 markers, 73.9% with 87 clock
cells). The global route itself reported no overflow anywhere, so its
own map shows none of these places, and the cell density is what
predicted them. The 16 markers after pass 3 lay at x 150 to 160 um, y 160
and 270 um, and one each in three other squares.

Slack on the router's own extraction (the stage report, not sign-off):
setup -59.4 ps (TNS -1.04 ns) and hold -21.4 ps, with 74,817 cells. The
worst setup paths all cross the hub into registers that gather several
sources::

    -59.4  template_store.apb_read_pf[1]_reg -> apb_regs.command_rdata[8]_reg
    -48.8  pf_regs.a_select_q[17]_reg -> completion.g_line[0].stage[30]_reg
    -44.2  issue.apb_take_q_reg -> apb_regs.command_rdata[1]_reg
    -42.4  pf_regs.g_pf[0].g_register[0].register_value[0]_reg -> side_effect.event_room_one_reg

The first and third are APB reads into ``command_rdata``, the same kind of
path that C5 registered for the PF registers, and the second is the PF
register file's read return to the completion line. These are what the ECO
round (``flow/lib/eco.tcl``, still off) and the next RTL change are for.

Final stage and first checks on the routed database, runs final-2 and signoff-3
--------------------------------------------------------------------------------

Run final-2 is ``make gds route-image`` on the route-7 database (ECO round
off): fill, extraction, netlist and stream in 7 min. On it:

* The scan chains flush in Icarus on the final netlist
  (``scripts/scan_shift.sh`` on ``6_final.v``): all eight chains, 2,024 or
  2,025 flops each, every bit correct.
* The per-bank spine table (``make check-bank-paths`` with the final
  stage's SPEF, runs/bank_paths.txt) is positive in every row, worst
  +64.0 ps on channel 0's return.

Run signoff-3 is ``signoff run signoff/simeulue_cse.toml --only timing -j
12`` on that database. Each corner and mode takes 8 to 16 min in its timer,
and the run had not reached its verdict when the work was handed in, so it
was stopped. What its reports and verdict lines had given by then:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - slew over 320 ps
   * - ``func`` SS
     - -59.4 (57 endpoints, -1.04 ns)
     - -7.8 (3 endpoints)
     - 10 pins, worst 354.6 ps
   * - ``func`` TT
     - +565.7
     - -8.8 (3 endpoints)
     - none
   * - ``shift`` SS
     - +1,503.6
     - -7.4 (3 endpoints)
     - 
   * - ``shift`` TT
     - +1,624.2
     - -8.8 (3 endpoints)
     - 
   * - ``func`` FF
     - +166.9
     - -21.4 (68 endpoints, -0.38 ns)
     - 
   * - ``shift`` FF
     - +1,692.6
     - -21.4 (69 endpoints, -0.38 ns)
     - 

The setup paths are those of the route stage's report above, so the
flow's extraction and sign-off's agree on this database. The three hold
misses are the same in both modes: ``scan_in[3]`` into
``g_channel[2].g_bank[0].bank.access_keep[28]_reg`` (the port's budget),
and two internal paths of 1.3 and 1.2 ps. Signoff-2 had -62.9 ps of hold
at SS in ``shift``. At FF the five worst of the 68 hold misses (-21.4 to
-11.9 ps) all end on PF registers
(``pf_regs.g_pf[*].g_register[*].register_value``), whose gated branches
come late, as C2 leaves open. Signoff-2 had -13.6 ps at FF on 60
endpoints. The run's verdict lines, as far as they came::

    OPEN  electrical   11 of 13 items passed, 2362 s
    PASS  parasitics   3 of 3 items passed, 2365 s
    OPEN  slack        29 of 36 items passed, 2368 s
    PASS  corners      11 of 11 items passed, 2368 s

``electrical`` fails only on slew (10 pins at SS in each mode); the
``scan_out`` ports that signoff-2 reported now pass.

Run gatesim-1 is ``signoff run --only gatesim -j 2`` on the same database:
``PASS gatesim 24 of 24 items passed, 1742 s``. Its latency runs on the
synthesised and the final netlist are in runs/latency.rst.

Whole sign-off of the complete route, run signoff-4
---------------------------------------------------

Run signoff-4 is ``signoff run signoff/simeulue_cse.toml -j 6 --only
size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
(signoff 1.6d) on the database of run final-2, on a working copy whose
files equal commit 301ba78. The function group (bench, coverage, mutants,
gatesim) was left out: it passes on this RTL in runs function-1 and
gatesim-1. Verdict lines as printed, with the failing items::

    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  rtl          7 of 7 items passed, 823 s
    FAIL  lvs          7 of 8 items passed, 870 s
            fail pending/*: nothing fails under the pending row simeulue_cse:lvs: remove the row
    PASS  grid         7 of 7 items passed, 3523 s
    PASS  placement    4 of 4 items passed, 3556 s
    PASS  crossings    7 of 7 items passed, 3649 s
    FAIL  drc          3 of 4 items passed, 3787 s
            fail pending/*: nothing fails under the pending row simeulue_cse:drc: remove the row
    PASS  power        4 of 4 items passed, 3945 s
    OPEN  electrical   11 of 13 items passed, 5464 s
            fail slew/func/SS: 10 pins over; worst _65230_/B 0.3546 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst _65230_/B 0.3546 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 5467 s
    OPEN  slack        29 of 36 items passed, 5472 s
            fail setup/func/SS: -0.05935 ns, template_store.apb_read_pf[1]_reg/QN to apb_regs.command_rdata[8]_reg/D; 57 of 34161 endpoints miss
            fail hold/func/SS: -0.007799 ns, scan_in[3] to g_channel[2].g_bank[0].bank.access_keep[28]_reg/SI; 3 of 34155 endpoints miss
            fail hold/func/TT: -0.008797 ns, completion.line_valid[4]_reg/QN to pf_regs.g_pf[2].g_register[13].register_value[29]_reg/SI; 3 miss
            fail hold/func/FF: -0.021439 ns, the same path; 68 of 34155 endpoints miss
            (shift: the same paths, 3, 3 and 69 endpoints)
    PASS  corners      11 of 11 items passed, 5472 s
    PASS  macros       11 of 11 items passed, 5473 s
    PASS  exceptions   3 of 3 items passed, 6705 s
    PASS  constrained  19 of 19 items passed, 6706 s
    OPEN  clocks       11 of 13 items passed, 6706 s
            fail slew/func/TT: 255.27 ps (at most 60), pf_regs.g_pf[1].g_register[9].register_value[1]_reg/CLK; 2213 of 16200 pins over
            fail slew/shift/TT: the same
    FAIL  sdc          21 of 22 items passed, 6707 s
            fail pending/*: nothing fails under the pending row simeulue_cse:sdc: remove the row
    PASS  ir           2 of 2 items passed, 7242 s

What this run settles on the complete route of run final-2:

* DRC and LVS pass: no marker in the rules that sign-off judges (its deck
  ran on 271 of the die's 1,352 windows, and 108,485 markers lie in 19
  rules that stock blocks break too, which it does not judge), and every
  pin and port on its net, with no short or open (the SRAMs taken as their
  LEF pins, since the kit has no LVS deck and they have no layout). The
  1,434 shorts and 19 failing rule classes of signoff-2 came from the
  router's first pass alone. Their pending rows are removed.
* ``rtl`` passes on the final netlist (signoff-2 had it open), as do
  ``equiv``, ``structure`` (6 listed lockup latches) and ``crossings``.
* ``sdc`` passes with the two scan port budgets of commit d607bfe: its row
  is removed. ``constrained``, ``exceptions``, ``ir`` and ``power`` pass.
* ``reset_x`` on the final netlist of run final-2 passes
  (``scripts/reset_x.sh`` on ``6_final.v``: no control output unknown in
  3,198 cycles, 3 completions), so the ``reset_x_netlist`` row is removed.
* ``clocks`` fails on clock slew at TT: 2,213 of the 16,200 register clock
  pins are over 60 ps, worst 255.3 ps. 2,120 of them are PF registers
  (``pf_regs``), the rest template store and issue registers. The PF
  registers behind one clock gate lie across the whole PF register file, one
  in each bit slice, so the builder's leaf nets for them spanned up to
  100 um: ``clknet_2_0_0_pf_regs.g_pf[1].g_register[9].register_clk``
  carries 45.8 fF for eight registers, with its BUFx12 at the tree's tap
  65 um from the farthest of them. Signoff-2 had 14 pins over, on a
  database whose PF register file was crowded into one place.
* ``slack`` and ``electrical`` are as in signoff-3 (the ECO round was off).

The routing check came last::

    FAIL  routing      6 of 7 items passed, 8164 s
            fail pending/*: nothing fails under the pending row simeulue_cse:routing: remove the row
    SIGNOFF FAIL simeulue_cse (not signed off): 14 passed; failed: routing, drc, lvs, sdc; open: slack, clocks, electrical

So the technology LEF's rules hold and every net is routed with no open or
short: the routing row goes too. The four failed checks fail only on their
stale pending rows; what stays open on this database is slack,
electrical and clocks. The run took 8,164 s (2 h 16 min) at six jobs
without the function group.

ECO rounds on the complete route, run eco-1
-------------------------------------------

Run eco-1 is ``flow/lib/eco.tcl`` of commit 39f14c9, by hand, on the route
of run final-2 and its extraction (``5_2_route.spef``, whose worst setup and
hold equal sign-off's on that database): round 1 at 8 threads, round 2 at
6 threads beside other runs. Each round repairs slew and capacitance, then
setup with 10 ps of margin, then hold in both modes, legalises the new and
resized cells with the others locked, destroys the wires of every net on
them and routes again, then extracts. Figures from the rounds' own lines:

.. list-table::
   :header-rows: 1

   * - round
     - before (setup, hold)
     - repair
     - after repair, new nets unwired
     - nets rerouted
     - router
     - after the route, extracted
     - wall time
   * - 1
     - -59.4, -21.4 ps
     - 185 buffers and 28 resized for 165 slew and 6 capacitance pins; 89 resized and 8 pin swaps for 80 setup endpoints; 170 hold cells
     - +10.2, +5.1 ps
     - 1,036
     - 5,155 markers after pass 0, 170, ..., 0
     - -67.7, -13.8 ps
     - 45 min
   * - 2
     - -67.7, -13.8 ps
     - 4 buffers for 8 slew pins; 10 resized and 4 pin swaps for 11 setup endpoints; 12 hold cells for 18 endpoints
     - +10.2, +5.0 ps
     - 57
     - 317 markers after pass 0, 15, 5, 0
     - +0.6, +4.5 ps
     - 55 min

After round 1 the worst path was
``template_store.read_status_pf[1]_reg`` to ``issue.status_slot_busy_reg``,
through ``hold23431`` (HB4xp67), a hold cell that the round had put on a
net of 9.2 fF: 193 ps where repair, with no parasitics on the new net, had
counted far less. Hold cells now may not take a path's setup slack below the
setup margin, and the second round works on the first one's extraction.
The router's passes 0 and 1 each walk the whole die (17 min each at 6
threads in round 2), whatever the number of nets rerouted, so a round
costs about half an hour even when small. Cells: 74,817 before, 75,188
after.

Leaf clusters in the clock tree, run cts-15
-------------------------------------------

Run cts-15 is ``flow/lib/cts.tcl`` of commit 39f14c9 at 8 threads on the
placement of run grt-14. After the tree is built, each leaf net whose
registers and driver span more than 30 um (half the perimeter of their
box) gets a BUFx12 for each group of registers within 16 um and 12
registers, at the group's centre; the groups come from halving along the
longer side. The branch handles look through these group buffers, so
balancing sees the same 603 branches. Clock slew of the 16,584 clock pins
(registers, latches and clock gates), at SS on placement estimates, from
the same measuring script on both clock-tree databases:

.. list-table::
   :header-rows: 1

   * - database
     - leaf nets split
     - clock pins over 60 ps
     - worst (ps)
     - balancing target (ps)
     - delay cells
     - hold cells at the tree
     - cells
     - wall time
   * - grt-14 (before)
     - 
     - 2,270
     - 209.7
     - 601.1
     - 2,084
     - 703
     - 73,991
     - 14 min
   * - cts-15
     - 458 nets, 2,293 group buffers
     - 100 (90 clock gate inputs, 10 registers)
     - 102.8
     - 611.1
     - 2,088
     - 864
     - 77,703
     - 30 min

The 90 clock gate inputs over 60 ps each hang on the last cell of a
balancing chain that the legaliser moved away from the gate; sign-off's
clock slew counts register clock pins only (16,200 in signoff-4). The 10
registers are on the two leaf nets that also carry template macros' clock
pins (``clknet_leaf_21_clk`` and ``clknet_leaf_110_clk``). Scan links
between leaf nets after reordering rose from 3,178 to 4,482, as the group
nets are smaller than the leaf nets they split.

Clock tree with leaf clusters to the detailed route, runs grt-15 and route-8
----------------------------------------------------------------------------

Runs grt-15 and route-8 are ``make`` of the global and detailed route on
the clock tree database of run cts-15, in a build whose stages up to
detailed placement are those of run grt-14, on a working copy whose flow
equals commit 39f14c9. Stage lines::

    5_1_grt_pre_repair: setup wns -117.1 ps, tns -6277.3 ps (slow); hold worst -34.5 ps (fast); 77703 cells
    global-route repair: 1478 s
    check pass: overflow: 0 global-route overflow
    5_1_grt: setup wns -14.6 ps, tns -36.4 ps (slow); hold worst 0.9 ps (fast); 78569 cells
    detailed route: 2838 s
    check pass: drc: 0 violations after detailed route
    5_2_route: setup wns -51.4 ps, tns -718.9 ps (slow); hold worst -19.1 ps (fast); 78569 cells

Against grt-14 and route-7: 3,752 more cells (2,293 group buffers, 1,478
more hold cells, the scan links now crossing more leaf nets), global route
no slower, the router 11 min slower but again to its end with no marker
(21,712, 2,180, 1,135, 24, 4, 4 and 0 after passes 0 to 6), and setup on
the router's extraction 8 ps better. The densest 10 um squares are those
of grt-14 (``scripts/cell_density.py``: channel-3 north mouth 90.1%,
channel-2 south mouth 82.6%, template pair 1 gap 73.8%).

Sign-off timing of route-8 without the ECO round, run signoff-5
---------------------------------------------------------------

Run signoff-5 is ``signoff run signoff/simeulue_cse.toml -j 3 --only
timing`` on a database made from route-8 by the final stage of commit
39f14c9 alone (fill, extraction, netlist and stream in a scratch build, the
ECO round left out), so that sign-off could judge the clock tree with leaf
clusters while the ECO rounds ran. Its figures::

    OPEN  electrical   11 of 13 items passed, 2640 s
            fail slew/func/SS: 11 pins over; worst place14669/A 0.3521 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2649 s
    PASS  corners      11 of 11 items passed, 2651 s
    OPEN  slack        29 of 36 items passed, 2652 s
            fail setup/func/SS: -0.051398 ns, pf_regs.a_select_q[28]_reg/QN to completion.g_line[0].stage[24]_reg/D; 41 of 34161 endpoints miss, by 0.7189 ns in all
            fail hold/func/SS: -0.017769 ns, g_channel[2].g_bank[1].bank.raw_inject_reg/QN to g_channel[2].g_bank[1].bank.merged_inject_reg/D; 6 miss
            fail hold/func/TT: -0.007637 ns, the same path; 10 miss
            fail hold/func/FF: -0.019073 ns, g_channel[3].station.bank_op_a_keep[28]_reg/QN to pf_regs.g_pf[0].g_register[0].register_value[28]_reg/SI; 110 miss
            (shift: the same paths and counts)

    OPEN  clocks       11 of 13 items passed, 3946 s
            fail slew/func/TT: 66.042 ps (at most 60), decoder.window_base[57]_reg/CLK; 2 of 16200 pins over
            fail slew/shift/TT: the same
    PASS  constrained  19 of 19 items passed, 3946 s
    PASS  exceptions   3 of 3 items passed, 3944 s
    PASS  sdc          21 of 21 items passed, 3947 s
    SIGNOFF PARTIAL simeulue_cse (not signed off): 5 passed; open: slack, clocks, electrical

The setup and hold figures equal the router's own extraction of route-8
(-51.4 and -19.1 ps), which is what the ECO rounds start from. Clock slew
at TT: 2 of the 16,200 register clock pins are over the limit, where
final-2 had 2,213. A short OpenSTA script that lists every ``CLK`` pin over
55 ps on the same database with sign-off's TT extraction
(``parasitics/TT.spef`` of this run) found 28 pins, of which two are registers,
``decoder.window_base[57]_reg/CLK`` and ``[58]`` at 66.0 and 65.9 ps, on
``clknet_leaf_21_clk``, the leaf net that also clocks template macros 0
and 1; the other 26 are clock gate inputs (worst 79.3 ps at
``g_channel[2].g_bank[1].bank.merged_gate.icg/CLK``), each behind the last
cell of a balancing chain, and sign-off's clock slew counts only the
16,200 register clock pins. On final-2 the same script counted 2,403 pins
over 55 ps, 2,281 of them PF registers.

Leaf nets beside SRAM clock pins, run cts-16
--------------------------------------------

Run cts-16 is ``flow/lib/cts.tcl`` of commit 2932018 at 4 threads on the
placement of run grt-14: a leaf net that also carries SRAM clock pins has
its registers grouped whatever their spread, the SRAM pins keeping the leaf
driver. 476 leaf nets split, 2,318 group buffers, 2,074 delay cells, 77,638
cells, hold -13.8 ps at the tree (4 threads; the flow runs this stage at
8). On placement estimates at SS, no register clock pin is over 60 ps; the
92 clock pins over are all clock gate inputs (worst 112.0 ps). No route has
been made from this tree yet.

ECO rounds inside make on route-8, run eco-2
--------------------------------------------

Run eco-2 is the ECO stage of ``make`` on the route-8 database. Round 1
repaired as on final-2 (setup -51.4 to +10.4 ps and hold -19.1 to +2.5 ps
before routing, 1,095 nets rerouted), and its detailed route stopped 14
min in with ``[ERROR DRT-1231] Pin
g_channel\[3\].g_bank\[2\].bank.raw_word\[37\]_reg/SE does not have access
point``, on a net that the round had not touched. A first attempt at a
restart read the pin from the stage's log file, which did not yet hold the
message, and stopped the same way. With the router's messages kept by
``tee`` (commit 2847bfd) the round stripped the wires of that pin's net
(``net16174``, a scan enable branch) and routed again: pass 0 ended with
7,636 markers and pass 1 with 3,354, and then the router stopped on a
second pin (``g_channel\[2\].g_bank\[0\].bank.input_set\[23\]_reg/SE``, net
``net15999``), whose net was stripped in turn for a third start. Each start
repeats pin access (6 min) and passes 0 and 1 over the whole die (10 to 17
min each). The third start ran without a further DRT-1231 but ended after
pass 1, and the round closed as follows::

    eco round 1: detailed route 5058 s, 2 restarts
    check fail: drc: 3315 violations after the ECO route of round 1
    eco round 1: after the route, setup -35.1 ps, hold -20.0 ps

So a restart in the same session does not give a clean route: the router
stopped after its second pass with 3,315 markers, and the timing on the
new wires is worse than round 1 on final-2 gave (-67.7 and -13.8 ps there,
+0.6 and +4.5 after round 2). Round 2 had begun when this record was
written. The restart is not a fix: the cells that the round places next to
existing flops take their pins' access, and that is what the ECO round has
to avoid (legalising the new cells with room kept around existing pins, or
a new session for the router) before the rounds can run inside ``make``.

ECO route from the guides and legalisation retries, runs empty-1, grt-16, route-9, eco-3 and eco-4
---------------------------------------------------------------------------------------------------

Run empty-1 is ``make build/simeulue_cse/5_2_route.spef`` in a fresh clone
of commit 673e3f9 with an empty build folder (8 threads, the router at
12). Stage times from the logs: synthesis 2 min, synthesis report 0.5,
floorplan 5, global placement 6.5, scan 1, detailed placement 3, clock tree
22.5 (run cts-17, the first with commit 2932018: 237 hold cells, hold
-13.7 ps at FF). The global-route repair then stopped 32 min in, in
legalisation::

    [ERROR DPL-0017] cannot place instance g_channel\[0\].g_bank\[2\].bank.access_addr\[10\]_reg.

with every unchanged cell locked. Commit 5b0376b adds retries to
``legalise_changed`` (now in ``flow/lib/legalise.tcl``): the locked cells
within a radius of each cell that the legaliser names are set free and it
tries again. Run grt-16 is the same clone at 5b0376b, ``make -o
build/simeulue_cse/4_cts.odb`` (the clock tree kept, since the stages before
the global route do not use the moved procedures): global route 6 min,
repair 23 min; the first retry freed 1,191 cells within 10 um and placed
all 840 changed cells (largest move 62.2 um); no overflow; setup -13.1 ps,
hold -32.9 ps (hold repair gave up with RSZ-0064 after 1 buffer, as in
grt-15), 78,309 cells.

Run route-9 (same clone, 40 min at 12 threads) ended with 0 markers after
pass 6 (21,698, 2,597, 1,511, 40, 4, 4 and 0 after passes 0 to 6); on the
router's extraction setup -63.1 ps and hold -45.3 ps.

Commit 5b0376b also changes the ECO round: after repair every signal and
clock wire is taken off and the detailed route starts from the guides
(``eco(reroute) all``), so that the router computes access for every pin
as in the route stage, instead of stopping with DRT-1231 on pins of
untouched nets (run eco-2). Run eco-3 tried this on route-8 at 6 threads:
repair took setup from -51.4 to +10.4 ps and hold from -19.1 to +8.0 ps
before routing, and legalisation stopped with DPL-0036 on one hold cell,
``hold27310`` at (104.7, 1.8) um, near the south edge, with only 6 locked
cells within 30 um. Commit 1de19e9 lets the last retry move cells up to
200 um, which placed it; 1,437 nets were touched and the wires of all
79,894 nets taken off. Run eco-3 was then stopped in the router's pass 0,
to leave the machine to route-9 and eco-4; it has no routed result.

Run eco-4 is the ECO stage of ``make`` on route-9 at commit 1de19e9. Round
1 repaired setup from -63.1 to +10.3 ps and hold from -45.3 to +8.0 ps
(280 hold cells in the last pass), and legalisation stopped with DPL-0017
on ``g_channel\[3\].g_bank\[3\].bank.raw_set\[6\]_reg`` at (229.2, 355.1)
um. The first retry set 934 locked cells within 10 um free and called the
legaliser again, which then ran on one thread for 3 h 40 min without
printing a line and was stopped. So the retries are not a fix either: with
many free cells in a crowded region the legaliser does not end. The
resized flops that find no room (access_addr, raw_set) are bank registers
in the channel regions; the next step is to keep repair from upsizing
cells where the region has no room (or to legalise each such cell alone
with a placement search of its own), and to bound each legaliser call in
time so that a stall fails the stage instead of holding it.

From an empty build through the ECO rounds, runs empty-2, grt-17, route-10, eco-5 to eco-7, final-3, probe-1 and signoff-6
---------------------------------------------------------------------------------------------------------------------------

Run empty-2 is ``make route`` from an empty build folder on a new checkout
of commit 6345616 (8 threads, the router at 12). The files that the global
route and the later stages read were committed as d0f2053 before the global
route began, and as b63db83 (``flow/lib/eco.tcl``) before the ECO stage
began, so each stage ran on the files of the commit named in its row of the
runs table. Stage times from the databases' times: synthesis 2.4 min,
synthesis report 0.4, floorplan 4.1, global placement 5.1, scan 0.8,
detailed placement 3.1, clock tree 18.8 (hold -13.7 ps at FF), global route
with repair 21.3 (run grt-17), detailed route with extraction 52.5 (run
route-10, the router 49 min): 1 h 49 min from an empty folder to the
routed database.

Run grt-17: global route 350 s, no overflow; before repair setup -105.4 ps
and hold -58.4 ps, after it -31.7 ps and -3.1 ps, 77,937 cells. Its
legalisation stopped once, as in run empty-1, with DPL-0017 on
``g_channel\[0\].g_bank\[2\].bank.access_addr\[10\]_reg``. That flop is not
one that repair had changed: it kept its master, so it was locked, and the
revert of commit d0f2053 had nothing to undo. Reading the legaliser's
source explains the name: when one cell of a region finds no site in its
window, the legaliser takes up every cell of that region and places them all
again from the region's edges, and it then names the cell it cannot place
in that pass, whichever that is. The retry (1,191 cells set free within
10 um) then placed every cell. The record of run eco-4 above calls the
flops that DPL-0017 named resized; whether they were was not recorded, and
the name says nothing about which cell found no site.

Run route-10 ended with no marker after pass 6 (22,174, 2,535, 1,591, 26,
3, 3 and 0 after passes 0 to 6); on the router's extraction setup -68.8 ps
(TNS -0.93 ns), hold -18.5 ps.

Run eco-5 is the ECO stage of ``make signoff SIGNOFF_ARGS="-j 12"`` at
commit b63db83 on route-10: each round drops the placement regions first
(0 regions in round 2), so that legalisation has no region pass. Both
rounds legalised at the first try.

.. list-table::
   :header-rows: 1

   * - round
     - before (setup, hold)
     - repair
     - after repair, new nets unwired
     - nets rerouted
     - router
     - after the route, extracted
     - wall time
   * - 1
     - -68.8, -18.5 ps
     - 214 buffers in 172 nets and 31 resized for 201 slew and 13 capacitance pins; 46 resized (14 up, 32 to a faster VT), 8 pin swaps and 1 clone for 53 setup endpoints; 226 hold cells for 405 endpoints; largest legalisation move 12.3 um
     - +10.4, +8.0 ps
     - all 79,262 (1,378 touched)
     - 22,587, 2,688, 1,523, 32, 7, 7 and 0 markers after passes 0 to 6 (2,967 s)
     - -41.1, -17.6 ps
     - 56 min
   * - 2
     - -41.1, -17.6 ps
     - 20 buffers for 21 slew pins; 28 resized (9 up, 19 VT) and 11 pin swaps for 60 setup endpoints; 33 hold cells for 35 endpoints
     - +10.1, +8.1 ps
     - all 79,853 (194 touched)
     - 22,777, 2,858, 1,713, 95, 4, 2, 2 and 0 (3,066 s)
     - -47.5, -10.8 ps
     - 58 min

So two rounds that each take every wire off do not converge: the route
gives back 40 to 60 ps of the setup that repair counted, and the worst
path after both rounds is the same, from ``pf_regs.b_pf_q[1]_reg`` to
``pf_regs.existence_pending[0]_reg``, with the same cells and within 6 ps
the same delays (``5_3_eco_1.timing.rpt``, ``5_3_eco_2.timing.rpt``).
Round 2 wrote its database and extraction and then stopped on a Tcl error:
``flow/lib/eco.tcl`` had been edited while the round ran, and OpenROAD
reads a script as it goes, so the round read the edited file after its
extraction. The stage's last step, the copy of round 2's database to
``5_3_eco.odb``, was made by hand, and ``make`` then wrote the fill,
extraction, GDS and picture from it (run final-3, 6 min for the final
stage, 6 min for the stream and picture).

Run probe-1 follows the worst path through the repair of a round on round
2's database and extraction, in a session of its own: -47.5 ps after
``remove_fillers``, the incremental global route and ``repair_design``;
then ``repair_timing`` reached -7.9 ps with 4 pin swaps and nothing else,
and +10.5 ps with 8 resized cells after them. The route keeps none of the
pin swaps' gain. Without pin swaps and gate cloning the same repair reaches
-17.0 ps, with 71 cells resized (10 up, 61 to LVT) and 2 buffers. What is
left on that path is clock skew: the launching flop sits behind the PF
command clock gate and its balancing cells (clock at 658.7 ps), the
capturing flop on a leaf behind four delay cells (553.6 ps), and the data
goes through 14 cells of the PF register file's existence logic. Letting
the resizer use SLVT in the same session after that repair changed two
cells' VT and nothing on the path; whether SLVT helps when it is allowed
from the first repair was not tried.

Run signoff-6 is ``signoff run signoff/simeulue_cse.toml --only
slack,clocks,electrical -j 4`` (signoff 1.6d) on final-3, in its own output
folder, beside run eco-7: the first sign-off judgement of a database
through the ECO stage and of a route with the leaf nets beside SRAM clock
pins split (commit 2932018). ``clocks`` and ``electrical`` pass every item
(each failed only on its pending row, which is now removed), so the clock
slew at TT and the SS slew, capacitance and fanout limits are met on
final-3. ``slack`` stays open: setup -47.5 ps at func SS on 6 of 34,159
endpoints (TNS -0.198 ns), all in the PF register file's existence logic,
the same path as the flow's extraction gives; hold -10.8 ps at FF, -10.5 ps
at TT and -9.6 ps at SS on 1 to 4 endpoints, each a scan link in bank 0
of channel 1 (``raw_keep[15]_reg/QN`` to ``entry0_word[15]_reg/SI``), in
both modes. The run took 55 min (clocks, the longest check, 3,314 s).

Run eco-6 was round 3 on round 2's database with
``eco(reroute) near`` (below) and the repair of commit b63db83, outside
``make``; it was stopped by hand in the router's pass 0 once run probe-1
had shown that its pin swaps would not survive the route, and has no
result.

Run eco-7 is round 3 on round 2's database and extraction, outside
``make``, at 10 threads, with the files of the commit of this record except
for ``eco(reroute) near`` with ``eco(reroute_radius)`` 5: repair without
pin swaps or cloning (71 cells resized, 10 up and 61 to LVT, 2 buffers for
setup, 16 hold cells) took setup from -47.5 to -17.0 ps and hold from -10.8
to +8.0 ps before routing; legalisation moved no cell more than 3.9 um;
205 nets were touched, 14,469 cells lay within about 5 um of a changed
cell, and the wires of 17,170 nets were taken off, the rest kept. Pin
access ran to its end without DRT-1231, and the router left 11,870 markers
after pass 0 and 725 after pass 1 (16 and 18 min), then stopped in pass 2
with::

    [ERROR DRT-1231] Pin completion.settled_func\[5\]_reg/SI does not have access point

the same stop on the scan input of a flop as in run eco-2. So keeping the
wires outside 5 um does not avoid it, and ``eco(reroute)`` stays ``all``.
What the commit of this record changes in the rounds is the repair without
pin swaps and gate cloning; no routed round has been made with it yet.

Next steps, from these runs: route a round with that repair and every wire
taken off, to see whether the route keeps what repair counts; remove the
clock skew behind the PF command clock gate that sets the last setup miss
(review row C2), or shorten the existence logic of the PF register file; and
give the hold repair room on the scan links of bank 0 of channel 1, where
sign-off's last hold misses are.
