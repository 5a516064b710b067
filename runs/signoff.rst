Sign-off
========

Run signoff-2
-------------

Run signoff-2 is the first whole sign-off run to reach its verdict: ``make
signoff SIGNOFF_ARGS="--record -j 6"`` (signoff 1.6d) on commit 8ac904b,
whose stages were all up to date in its build, so that ``make`` wrote the
hand-off views again and ran ``scripts/signoff_all.sh``, that is ``signoff
run signoff/simeulue_cse.toml --record -j 6`` with the project's own checks
beside it. The database is that of run final-1 (the router's first pass
only, 31,082 markers, with fill, extraction and GDS), the same one that run
signoff-1 judged in part. Both modes, ``func`` and ``shift``, were timed at
SS, TT and FF. The run took 9,754 s (2 h 43 min) to its last check.

Verdict: ``SIGNOFF FAIL``, not signed off. 15 checks pass (lock, size,
design, structure, bench, coverage, equiv, crossings, gatesim, placement,
mutants, parasitics, corners, grid, power); rtl, routing, drc, lvs, slack,
clocks, electrical and sdc are open (each has a pending row); macros, ir,
constrained, exceptions, goals and record fail only because their pending
rows, written while they had not reported, no longer match a failing item.
Those six checks pass on this database, and their rows are removed. The run
wrote ``runs/signoff.csv`` (15 figures: setup -0.0877 ns, hold -0.0629 ns,
110.1 mW, 12,574 um2 of standard cells, 1.13 m of wire, 68,488 timed
endpoints, 9 exceptions over 171 endpoints).

New against signoff-1, on the same database:

* ``clocks`` is open: at TT, 14 of 16,171 clock pins are over the 60 ps
  clock slew limit, worst ``config_data[5]_reg/CLK`` at 63.3 ps (both modes);
  the other 11 items pass.
* ``sdc`` is open: the functional SDC gives ``scan_in`` and ``scan_out``
  half-period delays that no ``[[timing.port]]`` entry names. Commit
  d607bfe adds the two entries with the SDC's budget; no sign-off run has
  read them yet.
* ``routing`` is open: 4 of 44 items pass; the others are rule classes of
  the router's own check on the first-pass route (corner spacing on M2 to
  M5, cut shorts on V2 to V6, cut spacing tables on V3 to V5, and 28 more),
  most at the PF register file.
* ``ir``, ``macros``, ``constrained``, ``exceptions`` and ``goals`` pass;
  ``levels`` and ``faults`` have nothing to judge.

The items that signoff-1 had already reported came out the same (the
sections below). Of the own checks, floorplan, SLVT share (0.0%), the bank
spine table (worst +114.4 ps), scan shift of all eight chains on the final
netlist and reset_x on the RTL pass; reset_x on the final netlist fails,
first on ``scan_out``, which the chains' last flops drive without a reset
(runs/own-checks.rst, pending row ``reset_x_netlist``).

Verdict lines as printed (cut at 120 characters)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 104 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  bench        16 of 16 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 242 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 412 s
    PASS  crossings    7 of 7 items passed, 493 s
    PASS  gatesim      24 of 24 items passed, 939 s
    OPEN  rtl          4 of 6 items passed, 1081 s
    PASS  placement    4 of 4 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 1176 s
    OPEN  electrical   10 of 13 items passed, 3668 s
    PASS  parasitics   3 of 3 items passed, 3672 s
    OPEN  slack        29 of 36 items passed, 3677 s
    PASS  corners      11 of 11 items passed, 3677 s
    PASS  grid         7 of 7 items passed, 4152 s
    OPEN  drc          3 of 22 items passed, 5238 s
    PASS  power        4 of 4 items passed, 5293 s
    FAIL  exceptions   3 of 4 items passed, 5995 s
    FAIL  constrained  19 of 20 items passed, 5996 s
    OPEN  clocks       11 of 13 items passed, 5997 s
    OPEN  sdc          19 of 21 items passed, 5998 s
    OPEN  lvs          6 of 7 items passed, 6799 s
    FAIL  ir           2 of 3 items passed, 7608 s
    FAIL  macros       11 of 12 items passed, 7839 s
    OPEN  routing      4 of 44 items passed, 9754 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL simeulue_cse (not signed off): 15 passed; failed: macros, ir, constrained, exceptions, goals, record; open:

Run signoff-1
-------------

Run signoff-1 is the first whole sign-off run, ``signoff run
signoff/simeulue_cse.toml --record -j 13`` (signoff 1.6d) as started by
``scripts/signoff_all.sh`` with ``SIGNOFF_ARGS="--record -j 13"``, on the
build of commit 6c96d09: the database of run final-1, that is the routed
database of run route-4 (the router's first pass only, 31,082 markers) with
fill, its extraction and its GDS. It times both modes, ``func`` and
``shift``, at SS, TT and FF. The hand-off views (``make views``) were written
from the same build beside it, and the project's own checks ran beside it
(``scripts/signoff_all.sh``). The stages of ``make signoff`` were run one by one on the existing build
(``make eco final gds route-image``, then the views beside the sign-off
script); ``make signoff`` from an empty build has not been run.

The run had not ended when this record was written: after 100 minutes it
was in the timing audit of the ``func`` SS corner, and the checks clocks,
sdc, constrained, exceptions, ir, routing, macros, goals, record, levels and
faults had not reported. So the run has no verdict here and wrote no
``runs/signoff.csv``; those checks stand in ``signoff/pending`` as not yet
judged. The own checks all ran: floorplan, SLVT share (0.0% of 80,280
cells), the per-bank spine table (worst +114.4 ps, runs/bank_paths.txt),
scan shift on the final netlist (all eight chains) and the four-state reset
simulation on the RTL pass; the four-state reset simulation on the final
netlist fails as on the synthesised one (runs/own-checks.rst).

What the run found
------------------

* The function and logic groups pass, except ``rtl``: lock, design, bench
  (16 items), coverage, mutants (two control survivors, listed in
  runs/mutants.rst), gatesim on the synthesised and the final netlist,
  size, equiv (the final netlist proved equal to ``1_synth.v`` with scan held
  off), structure (the two lockup latches and the two unread APB address
  bits listed) and crossings (the four clk/pclk crossings listed).
* ``rtl`` is open: 2,165 of 16,209 registers and 616 of 1,404 macro inputs
  are in doubt. The cause is register pairing after synthesis, not a
  difference in function (section below).
* Layout: placement, grid and power pass on the filled database (1,846,270
  fill cells and 16,252 taps beside the 80,280 standard cells); antenna has
  nothing to judge, since the kit has no antenna rules.
* ``lvs`` is open with 1,434 shorts, VDD to VSS among them, all from the
  router's first pass, which leaves 31,082 markers (run route-4).
* ``drc`` is open: 19 of its 22 rule items fail, on the routed layers, most at
  the PF register file, x 140 to 190 um and y 190 to 230 um, where the router
  leaves most of its markers (runs/routing.rst). Examples: M4.AUX.3 (M4 may
  not bend) 536, M4.S.2 512, M4.S.1 416, M5.S.2 144. The run also notes
  111,038 markers in 20 rules that stock blocks break too, which it does not
  judge; a probe of the deck on an unrouted filled copy showed them on the
  grid's stacked vias (V2.M3.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2, V7.M8.AUX.2)
  and in LIG spacing inside cells (LIG.S.4-5).
* ``slack`` is open. Setup misses by 87.7 ps at SS in ``func`` (67 of 34,107
  endpoints, -1.52 ns in all), worst from ``pf_regs.a_select_q[20]`` to
  ``apb_regs.command_rdata[19]``, the PF register read for an APB debug
  access, the same path as at global route (-45.6 ps there). Hold misses
  by 13.6 ps at FF in ``func`` (60 endpoints), worst from
  ``g_channel[3].bank_op_b_keep[9]`` into the scan input of a PF register
  flop, and by 62.9 ps at SS in ``shift`` on ``apb.reply_rdata[5]`` into
  ``apb_prdata[5]`` (29 to 93 endpoints by corner). The ECO round is off and
  has not run.
* ``electrical`` is open: 11 pins over the 320 ps slew limit at SS (worst
  ``pf_regs.b_index_q[4]_reg/D``, 383 ps), and five ``scan_out`` ports
  (0, 2, 3, 5, 6) driven by their chains' last flops with no port buffer.
* ``parasitics`` and ``corners`` pass.

Check rtl: register pairing after synthesis
-------------------------------------------

The check ``rtl`` compares the layout netlist with the RTL register by
register. On the netlist of run grt-2 (the same cells as the routed
database: detailed routing changes no cell) it failed with 2,165 of 16,209
registers' next states and 616 of 1,404 macro inputs in doubt (287 with a
counterexample, 649 undecided, 1,878 unpaired). ``equiv`` proved the same
netlist equal to ``1_synth.v``, and ``gatesim`` passed on both, so the doubt
lies between the RTL and the synthesised netlist.

An own proof outside the sign-off command (the RTL read with read_slang,
``1_synth.v`` with the kit's Liberty functions, every flop cut, each
register's D and clock proved against the RTL's with paired register
outputs as shared inputs) found no real difference. Every point in doubt
came out equal once the registers were paired as synthesis left them:

* Synthesis re-encodes four state machines to one-hot (``crossing.state``,
  ``apb.state``, ``apb_regs.waiting``, ``apb_regs.slot_kind``; 7 more flops).
  Paired by name, netlist ``state[0]`` (the bit of state 0) meets the RTL's
  binary bit 0, and every register that reads a state decode then differs.
  With the one-hot map as an assumption all 16 bits are proved, and the
  RTL's next state never leaves its legal values.
* The purging ``opt -purge`` ahead of the flop renaming names each net after
  the alphabetically first of its aliases, so some flops take a port's or a
  parent's name (``buffer_word[N]_reg`` for ``entry0_word``/``entry1_word``,
  ``request_seen`` for ``request_sync.second_stage``,
  ``apb.core_reset_sync.data_in`` for ``core_rst_n``), and three take a net
  that equals them only after optimisation.
* 25 constant RTL flops were removed and 235 merged into an equal flop; each
  merge was checked as equal D given equal Q.

The change that keeps the RTL's names and encodings is in the synthesis
script: ``-nofsm`` on both ``synth`` calls, a plain ``opt`` ahead of the
renaming and ``opt_clean -purge`` after it. Tried on the whole design it
names all 16,162 flops after RTL registers (68,417.6 um2 against 68,419.5,
62,196 cells against 61,914), and ``cse_cdc_handshake`` alone then passes a
plain name-paired proof (87 of 87 flops). It changes 6,640 flop names, so
the crossing entries of the sign-off configuration, ``scripts/bank_paths.tcl``
and ``scripts/defect_database.py`` need their names updated, and the layout
must be rebuilt from synthesis; none of that has been run. Not decided by the
own proof: six RTL flops ``completion.g_line[0..5].stage[55]`` without a
partner, which no proved point needed, and power-up state.

Excerpt of the run's output
---------------------------

The verdict and failing items as printed (lines cut at 160 characters; the
``[open: ...]`` tails quote the pending rows as they stood before the run)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  bench        16 of 16 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 236 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  gatesim      24 of 24 items passed, 737 s
    PASS  mutants      2 of 2 items passed, 795 s
    PASS  crossings    7 of 7 items passed, 1345 s
    OPEN  rtl          4 of 6 items passed, 1474 s
            fail registers: 2165 of 16209 registers' next states differ from the RTL: apb_regs.bus_write_data[0], apb_regs.bus_write_data[1], apb_regs.bus_write_dat ...
            fail macros: 616 of 1404 macro inputs differ from the RTL: template_store.g_macro[3].macro.ram/addr_in[0], template_store.g_macro[3].macro.ram/addr_in[1 ...
    OPEN  lvs          6 of 7 items passed, 1634 s
            fail shorts: 1434 shorts: VDD to VSS to _00036_ to _00046_, _05284_ to apb_prdata[30] to clknet_0_g_channel[1].g_bank[3].bank.entry1_clk to clknet_0_g_c ...
    OPEN  drc          3 of 22 items passed, 2806 s
            fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (163.79, 208.54) in simeulue_cse, (35.95, 190.25) in simeulue_cse, (227. ...
            fail rule/M3.S.6: 13 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (159.40, 214.59) in simeulue_cse, (146.83, 205.91) in simeulue_cse, (17 ...
            fail rule/M4.AUX.3: 536 of 'M4 may not bend' at (163.52, 210.34) in simeulue_cse, (163.62, 210.34) in simeulue_cse, (163.33, 211.15) in simeulue_cse and ...
            fail rule/M4.S.1: 416 of 'Min. vertical spacing between M4 : 24nm' at (163.57, 208.15) in simeulue_cse, (163.57, 208.16) in simeulue_cse, (163.57, 210.8 ...
            fail rule/M4.S.2: 512 of 'Min. horizontal spacing between M4 : 40nm' at (165.91, 215.77) in simeulue_cse, (165.88, 215.77) in simeulue_cse, (164.34, 214 ...
            fail rule/M5.AUX.3: 10 of 'M5 may not bend' at (163.51, 203.03) in simeulue_cse, (163.51, 203.12) in simeulue_cse, (152.64, 198.90) in simeulue_cse and  ...
            fail rule/M5.S.2: 144 of 'Min. vertical spacing between M5 : 40nm' at (163.93, 215.37) in simeulue_cse, (163.93, 215.34) in simeulue_cse, (158.99, 213.6 ...
            fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (163.48, 218.82) in simeulue_cse, (163.56, 218.82) in simeulue_cse, (223.41, 143.31) in simeulue_cse and 3 ...
            fail rule/M6.S.1: 6 of 'Min. vertical spacing between M6 : 32nm' at (162.75, 207.71) in simeulue_cse, (162.75, 207.73) in simeulue_cse, (91.78, 261.73)  ...
            fail rule/M6.S.2: 62 of 'Min. horizontal spacing between M6 : 40nm' at (159.55, 212.24) in simeulue_cse, (159.59, 212.24) in simeulue_cse, (162.99, 212. ...
            fail rule/M7.AUX.3: 4 of 'M7 may not bend' at (46.68, 343.03) in simeulue_cse, (46.68, 343.21) in simeulue_cse, (46.68, 347.00) in simeulue_cse and 1 mo ...
            fail rule/M7.S.2: 28 of 'Min. vertical spacing between M7 : 40nm' at (163.86, 209.26) in simeulue_cse, (163.86, 209.27) in simeulue_cse, (164.11, 210.54 ...
    PASS  placement    4 of 4 items passed, 2969 s
    PASS  power        4 of 4 items passed, 4098 s
    PASS  grid         7 of 7 items passed, 4535 s
    OPEN  electrical   10 of 13 items passed, 4900 s
            fail slew/func/SS: 11 pins over; worst pf_regs.b_index_q[4]_reg/D 0.3833 ns (at most 0.32), _91788_/D 0.3805 ns (at most 0.32) [open: no routed database ...
            fail slew/shift/SS: 11 pins over; worst pf_regs.b_index_q[4]_reg/D 0.3833 ns (at most 0.32), _91788_/D 0.3805 ns (at most 0.32) [open: no routed databas ...
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], scan_out[3], scan_out[5], scan_out[6] [open: no routed da ...
    PASS  parasitics   3 of 3 items passed, 4903 s
    OPEN  slack        29 of 36 items passed, 4907 s
            fail setup/func/SS: -0.087733 ns (at least 0), pf_regs.a_select_q[20]_reg/QN to apb_regs.command_rdata[19]_reg/D; 67 of 34107 endpoints miss, by 1.521 n ...
            fail hold/func/SS: -0.007958 ns (at least 0), g_channel[3].bank_op_a_set[11]_reg/QN to pf_regs.g_pf[0].g_register[0].register_value[28]_reg/SI; 4 of 341 ...
            fail hold/func/TT: -0.007677 ns (at least 0), g_channel[3].bank_op_a_set[11]_reg/QN to pf_regs.g_pf[0].g_register[0].register_value[28]_reg/SI; 12 of 34 ...
            fail hold/func/FF: -0.01357 ns (at least 0), g_channel[3].bank_op_b_keep[9]_reg/QN to pf_regs.g_pf[1].g_register[13].register_value[25]_reg/SI; 60 of 34 ...
            fail hold/shift/SS: -0.062856 ns (at least 0), apb.reply_rdata[5]_reg/QN to apb_prdata[5]_reg/D; 29 of 34107 endpoints miss, by 1.053 ns in all [open: n ...
            fail hold/shift/TT: -0.053885 ns (at least 0), apb.reply_rdata[5]_reg/QN to apb_prdata[5]_reg/D; 45 of 34107 endpoints miss, by 1.04 ns in all [open: no ...
            fail hold/shift/FF: -0.048593 ns (at least 0), apb.reply_rdata[5]_reg/QN to apb_prdata[5]_reg/D; 93 of 34107 endpoints miss, by 1.176 ns in all [open: n ...
    PASS  corners      11 of 11 items passed, 4907 s

Check rtl on the current flow's database
----------------------------------------

With synthesis keeping the RTL's encodings and names (commit 7756f37),
``signoff run --only rtl,equiv,structure,crossings -j 4`` was run on the
database of run grt-5 through a scratch copy of the configuration whose
``[files]`` name that build's ``1_synth.v`` and ``5_1_grt.odb`` (detailed
routing changes no cell). structure, crossings and equiv passed; rtl was
left with 32 of 16,410 registers and 59 of 1,404 macro inputs in doubt, all
behind eight RTL registers without a partner:
``g_channel[c].bank_op_a_ret`` and ``g_channel[c].bank_op_b_rmw``. The issue
unit drives those two station inputs with a constant 1
(``rtl/cse_issue.sv``), so the station's registers of them hold 1 from the
first clock on, and synthesis replaced them by the constant. With the two
names under ``[[retimed]]`` in the configuration (the commit of this record),
a second ``--only rtl`` run on the same database passed every item (7 of 8;
the eighth failed only on the then stale pending row)::

    FAIL  rtl          7 of 8 items passed, 486 s
            fail pending/*: nothing fails under the pending row simeulue_cse:rtl: remove the row
            note: behind [[retimed]], and never changed in the random cycles: g_channel[0].g_bank[1].bank.input_ret, ... and 23 more
            note: not a full proof: 829 of 50713 compare points rest on 20000 random cycles (g_channel[3].g_bank[3].bank.memory.ram/wd_in[33], ... and 826 more)

The pending row ``simeulue_cse:rtl`` is removed with this record: the check
passes on the current flow's netlist, though no whole sign-off run has yet
been made on a database of that flow.

Run signoff-6
-------------

Run signoff-6 judged three checks, ``--only slack,clocks,electrical``, on
final-3, the first database through the ECO stage inside ``make`` (commit
b63db83), so it is no sign-off run. ``clocks`` and ``electrical`` pass;
``slack`` is open with setup -47.5 ps at func SS and hold -10.8 ps at FF.
The record is in runs/closure.rst.

Run signoff-7
-------------

Run signoff-7 is a whole sign-off run, ``signoff run
signoff/simeulue_cse.toml --out build/signoff_final4 -j 14`` (signoff
1.6d), on the database of run final-4, with the project's own checks
beside it (``scripts/signoff_all.sh --own``). The database's stages ran
on the commits that the runs table names, so it is not the release run.
It was stopped by hand after 105 min, with routing (its tiled check was
running), ir, goals and record not yet reported, so it has no verdict:
``SIGNOFF PASS`` is not reached, and the last check to report was power
at 5,484 s. At fourteen jobs the checks that reported took about half
their time at six jobs in run signoff-2 (lvs 3,478 s against 6,799 s).

Slack is open on one shift-mode hold endpoint, ``apb_pwdata[28]`` into
``apb.held_wdata[28]_reg`` (-4.2 ps at FF, -1.0 ps at TT); setup is met at
every corner in both modes (worst +4.4 ps at func SS) and hold in func
(worst +7.3 ps at FF). The record, with the cause of the miss, is in
runs/closure.rst. All six own checks pass: floorplan, SLVT share (0.0%),
bank spine table (worst +77.0 ps), scan shift, reset_x on the RTL and on
the final netlist.

Verdict lines as printed (cut at 124 characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 188 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  gatesim      24 of 24 items passed, 537 s
    PASS  mutants      2 of 2 items passed, 563 s
    PASS  rtl          7 of 7 items passed, 844 s
    PASS  placement    4 of 4 items passed, 1263 s
    PASS  drc          3 of 3 items passed, 2028 s
    PASS  grid         7 of 7 items passed, 2365 s
    PASS  parasitics   3 of 3 items passed, 3214 s
    PASS  electrical   13 of 13 items passed, 3214 s
    OPEN  slack        34 of 36 items passed, 3218 s
    PASS  corners      11 of 11 items passed, 3218 s
    PASS  lvs          7 of 7 items passed, 3478 s
    PASS  crossings    7 of 7 items passed, 4264 s
    PASS  macros       11 of 11 items passed, 4266 s
    PASS  exceptions   3 of 3 items passed, 4981 s
    PASS  clocks       13 of 13 items passed, 4981 s
    PASS  constrained  19 of 19 items passed, 4982 s
    PASS  sdc          21 of 21 items passed, 4982 s
    PASS  power        4 of 4 items passed, 5484 s

Run signoff-9 on release-3's database
-------------------------------------

Run release-3 is ``make signoff SIGNOFF_ARGS="-j 11"`` from an empty build
in a fresh clone of commit b640842. Its sign-off step started 2 h 16 min
after the empty build and was stopped after 13 min (size, structure,
design, bench, coverage, equiv, placement, crossings, gatesim and mutants
had passed), because it ran without ``--record``, so that its record check
would have compared its figures with those of run signoff-2. The own
checks and the views beside it ran to their end: floorplan, slvt,
bank_paths, views, scan_shift, reset_x and reset_x_netlist pass (run
views-2 in runs/closure.rst). Run signoff-9 is ``signoff run
signoff/simeulue_cse.toml --record -j 13`` (signoff 1.6d) on the same
build, started at 21:49. What it reported, with each check's time from its
start::

    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  bench        16 of 16 items passed, 105 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 478 s
    PASS  rtl          7 of 7 items passed, 532 s
    PASS  grid         7 of 7 items passed, 834 s
    PASS  placement    4 of 4 items passed, 860 s
    PASS  crossings    7 of 7 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  lvs          7 of 7 items passed, 1827 s
    PASS  power        4 of 4 items passed, 1978 s
    FAIL  electrical   11 of 13 items passed, 2482 s
            fail slew/func/SS: 1 pins over; worst clkbuf_0_clk/A 0.3236 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst clkbuf_0_clk/A 0.3236 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2485 s
    FAIL  slack        36 of 37 items passed, 2487 s
            fail pending/*: nothing fails under the pending row simeulue_cse:slack: remove the row
    PASS  corners      11 of 11 items passed, 2487 s
    PASS  exceptions   3 of 3 items passed, 3370 s
    PASS  constrained  19 of 19 items passed, 3370 s
    PASS  clocks       13 of 13 items passed, 3370 s
    PASS  sdc          21 of 21 items passed, 3370 s
    PASS  ir           2 of 2 items passed, 3611 s
    PASS  macros       11 of 11 items passed, 3611 s
    PASS  routing      6 of 6 items passed, 4267 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL simeulue_cse (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every timing item of slack passes; the one failure is the pending row of
the shift-mode hold miss of final-4, which nothing holds any more, and the
row is removed. The worst slack in the run's reports
(``build/signoff/simeulue_cse/timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +0.1
     - +13.7
   * - func
     - TT
     - +127.1
     - +13.0
   * - func
     - FF
     - +167.5
     - +6.7
   * - shift
     - SS
     - +1,558.6
     - +13.7
   * - shift
     - TT
     - +1,664.1
     - +13.0
   * - shift
     - FF
     - +1,723.0
     - +6.7

The worst setup endpoint is ``pf_regs.existence_pending[0]_reg`` at func
SS, as on the flow's extraction. The static IR drop is 2.39% (16.7 mV) on
VDD. electrical fails on the input of the clock tree's root buffer
``clkbuf_0_clk`` (BUFx12), which stands at the block's centre (x 126.3
um) while the ``clk`` pin is on the west edge (x 0, y 257.2 um, M4): the
port's net is 126 um long and is driven by the constraints' driving cell
(BUFx2), and no stage of the flow buffers it. A buffer beside the port,
placed after the tree is built, would drive that wire; it has not been
run. signoff/pending holds the row. The run took 4,282 s (1 h 11 min)
and wrote runs/signoff.csv (setup +0.084 ps, hold +6.653 ps, 110.2 mW at
TT on the workload, 12,943 um2 of standard cells, 1.43 m of wire). With
the stopped first try left out, ``make signoff`` from the empty build to
this verdict took 3 h 28 min.

Run signoff-10 on release-4's database
--------------------------------------

Run signoff-10 is the sign-off step of run release-4, ``make signoff
SIGNOFF_ARGS="--record -j 13"`` from an empty build in a fresh clone of
commit fa616aa (signoff 1.6d), started 2 h 22 min after the empty build.
The own checks and the views beside it pass: floorplan, slvt,
bank_paths, views, scan_shift, reset_x and reset_x_netlist (run views-3
read every view back). What it reported, with each check's time from its
start::

    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 205 s
    PASS  crossings    7 of 7 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 317 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  placement    4 of 4 items passed, 508 s
    PASS  rtl          7 of 7 items passed, 524 s
    PASS  lvs          7 of 7 items passed, 749 s
    PASS  drc          3 of 3 items passed, 1091 s
    PASS  power        4 of 4 items passed, 1324 s
    PASS  grid         7 of 7 items passed, 1570 s
    PASS  ir           2 of 2 items passed, 2390 s
    PASS  parasitics   3 of 3 items passed, 2621 s
    FAIL  electrical   13 of 14 items passed, 2621 s
            fail pending/*: nothing fails under the pending row simeulue_cse:electrical: remove the row
    PASS  corners      11 of 11 items passed, 2623 s
    PASS  slack        36 of 36 items passed, 2623 s
    PASS  macros       11 of 11 items passed, 2995 s
    PASS  exceptions   3 of 3 items passed, 3332 s
    PASS  constrained  19 of 19 items passed, 3332 s
    PASS  clocks       13 of 13 items passed, 3332 s
    PASS  sdc          21 of 21 items passed, 3333 s
    PASS  routing      6 of 6 items passed, 3753 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL simeulue_cse (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is N/A because the fresh clone stands outside the folder that
holds the locked files; ``signoff lock`` passes in the checkout that the
clone came from. The one failing item is the pending row of signoff-9's
slew miss: the root buffer's input is no longer over the limit, and the
worst slew at SS is 270.2 ps, at a clock gate's enable
(``g_channel[3].g_bank[2].bank.merged_gate.icg/ENA``). Commit 1fa6c44
removes the row, and nothing else. The worst slack in the run's reports
(``build/signoff/simeulue_cse/timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +9.6
     - +14.2
   * - func
     - TT
     - +135.0
     - +10.1
   * - func
     - FF
     - +174.1
     - +3.4
   * - shift
     - SS
     - +1,576.6
     - +14.2
   * - shift
     - TT
     - +1,681.4
     - +10.1
   * - shift
     - FF
     - +1,739.6
     - +3.4

The worst setup endpoint is the clock gate ``side_effect.head_gate.icg``
from the input ``evt_ready`` at func SS; the worst hold endpoint is
``g_channel[3].g_bank[2].bank.input_set[17]_reg`` at FF. The static IR
drop is 2.54% (17.75 mV) on VDD, power 110.3 mW at TT on the workload
(100.5 mW of it in the SRAM models), the worst TT clock slew 44.0 ps. The
run took 3,753 s (1 h 3 min) and wrote runs/signoff.csv (setup
+0.009588 ns, hold +0.003442 ns, 110.261 mW, 12,927.4 um2 of standard
cells, 1.42 m of wire). ``make signoff`` from the empty build to this
verdict took 3 h 25 min (``time``: 205 min 6 s).

Run signoff-11, the release run
-------------------------------

Run release-5 is ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit
1fa6c44, in the clone and build of run release-4 after a fast-forward
from fa616aa. 1fa6c44 only empties signoff/pending, which no stage reads,
so make found every stage up to date (each stage's stamp is the content
of its inputs) and went straight to ``scripts/signoff_all.sh``: the sign-off
run, signoff-11, with the own checks and the views beside it, all seven
of which pass (run views-4 wrote and read back every view again). The
record check compares the run's figures with runs/signoff.csv as
signoff-10 wrote it. What signoff-11 reported::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 88 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 116 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 447 s
    PASS  rtl          7 of 7 items passed, 511 s
    PASS  grid         7 of 7 items passed, 583 s
    PASS  lvs          7 of 7 items passed, 1069 s
    PASS  drc          3 of 3 items passed, 1207 s
    PASS  placement    4 of 4 items passed, 1772 s
    PASS  power        4 of 4 items passed, 1991 s
    PASS  macros       11 of 11 items passed, 1991 s
    PASS  parasitics   3 of 3 items passed, 2664 s
    PASS  electrical   13 of 13 items passed, 2664 s
    PASS  slack        36 of 36 items passed, 2666 s
    PASS  corners      11 of 11 items passed, 2666 s
    PASS  ir           2 of 2 items passed, 2935 s
    PASS  constrained  19 of 19 items passed, 3555 s
    PASS  exceptions   3 of 3 items passed, 3555 s
    PASS  clocks       13 of 13 items passed, 3555 s
    PASS  sdc          21 of 21 items passed, 3555 s
    PASS  routing      6 of 6 items passed, 3850 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS simeulue_cse: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``--release`` applies the release bars: an open item fails, and the
pending list is empty. ``lock`` is N/A for the reason given under
signoff-10. Every figure of report.json equals signoff-10's but the RTL
simulation time (18.9 s against 19.4 s), so the slack table, the slew,
IR drop and power figures of signoff-10 stand for this run too: setup
+9.6 ps at func SS, hold +3.4 ps at FF and +14.2 ps at SS in both modes,
2.54% (17.75 mV) of IR drop, 110.3 mW. The run took 3,850 s to its last
check; ``make signoff`` took 64 min 29 s.

Signoff-12: release-9, commit 40b6ff6
-------------------------------------

``signoff run signoff/simeulue_cse.toml --release -j 13`` (signoff 1.6d),
run by ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 40b6ff6
in a clone beside the working checkout, on the database whose stages up
to the detailed route were made from an empty build on 1fa6c44 (run
release-6) and whose ECO rounds and final stage are those of a3a99d6 and
40b6ff6 (runs release-8 and release-9). Verdict::

    SIGNOFF PASS simeulue_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

lock is judged here and passes (2 of 2), since the clone stands beside
the checkout. record passes 17 of 17 against the runs/signoff.csv of
signoff-10. Figures from its report: setup +10.7 ps at func SS (+133.6 at
TT, +173.4 at FF), hold +3.6 ps at FF, +10.4 at TT and +15.9 at SS, the
same in shift mode; TT clock slew 44.1 ps; IR drop 2.54% (17.76 mV);
power 110.3 mW, 100.5 mW of it in the SRAM models; 78,596 cells, 12,947
um2 of cell area, 1,417,392 um of wire, no router marker, no DRC error.
The own checks pass beside it: floorplan, slvt (0.0% of 78,596, two SLVT
cells), bank_paths (worst spine slack +91.7 ps, channel 0 return), views,
scan_shift (8 chains of 2,024 to 2,025 flops), reset_x and
reset_x_netlist. The hand-off views, the integration tables and the
latency table were not regenerated from this database; they stay those
of release 1.0.

Signoff-13: release-10, commit 5ba36a8
--------------------------------------

``signoff run signoff/simeulue_cse.toml --release -j 13`` (signoff 1.6d),
run by ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 5ba36a8
in release-10's clone beside the working checkout, on the first final
database of the RTL after release 1.0 (ECO rounds 1 and 2 of 0a73575,
round 3 to 5 and the final stage of 5ba36a8, runs/closure.rst). It was
stopped by hand after 6,274 s, in its routing check, once slack had
failed, so it has no verdict line. What it had reported::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  bench        16 of 16 items passed, 140 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  mutants      2 of 2 items passed, 398 s
    PASS  gatesim      24 of 24 items passed, 534 s
    PASS  rtl          7 of 7 items passed, 724 s
    PASS  crossings    7 of 7 items passed, 1704 s
    PASS  placement    4 of 4 items passed, 2510 s
    PASS  parasitics   3 of 3 items passed, 2860 s
    PASS  electrical   13 of 13 items passed, 2861 s
    FAIL  slack        35 of 36 items passed, 2868 s
    PASS  corners      11 of 11 items passed, 2873 s
    PASS  lvs          7 of 7 items passed, 3771 s
    PASS  drc          3 of 3 items passed, 4302 s
    PASS  grid         7 of 7 items passed, 4336 s
    PASS  power        4 of 4 items passed, 4619 s
    PASS  exceptions   3 of 3 items passed, 5712 s
    PASS  constrained  19 of 19 items passed, 5714 s
    PASS  clocks       13 of 13 items passed, 5714 s
    PASS  sdc          21 of 21 items passed, 5714 s
    PASS  ir           2 of 2 items passed, 6138 s
    PASS  macros       11 of 11 items passed, 6274 s

The failing item::

    fail setup/func/SS: -0.008058 ns (at least 0), sts_valid to side_effect.init_drain[3]_reg/D; 3 of 34181 endpoints miss, by 0.01608 ns in all

The flow's timing of the same database read +13.6 ps on that path; the
difference is the input budget's reference register, 576.3 ps at SS in
the flow's two-corner session and 598.0 ps in sign-off's SS session
(runs/closure.rst). The eight own checks beside it passed.

Signoff-14: release-10 after the trim stage, commit 86db722
-----------------------------------------------------------

``signoff run signoff/simeulue_cse.toml --release -j 13`` (signoff 1.6d),
run by ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 86db722
in release-10's clone, which reran the final stage, the stream and the
picture on the trim stage's database and then the sign-off run, with the
own checks and the views beside it. It took 7,164 s to its last check.
What it reported::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 89 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  bench        16 of 16 items passed, 174 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  gatesim      24 of 24 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 711 s
    PASS  rtl          7 of 7 items passed, 994 s
    PASS  crossings    7 of 7 items passed, 1096 s
    PASS  placement    4 of 4 items passed, 1486 s
    PASS  lvs          7 of 7 items passed, 2660 s
    PASS  grid         7 of 7 items passed, 2918 s
    PASS  drc          3 of 3 items passed, 3116 s
    PASS  power        4 of 4 items passed, 3191 s
    PASS  electrical   13 of 13 items passed, 4549 s
    PASS  parasitics   3 of 3 items passed, 4551 s
    PASS  slack        36 of 36 items passed, 4553 s
    PASS  corners      11 of 11 items passed, 4553 s
    PASS  exceptions   3 of 3 items passed, 6051 s
    PASS  constrained  19 of 19 items passed, 6051 s
    PASS  clocks       13 of 13 items passed, 6052 s
    PASS  sdc          21 of 21 items passed, 6052 s
    PASS  macros       11 of 11 items passed, 6166 s
    PASS  ir           2 of 2 items passed, 6559 s
    PASS  routing      6 of 6 items passed, 7164 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 171, recorded as 175 (within 0.02)
    SIGNOFF FAIL simeulue_cse (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passes. ``record`` compares the run's figures
with runs/signoff.csv, which signoff-10 wrote for release 1.0; the count
of endpoints under the SDC exceptions is now 171 against 175 there, more
than the 2% that the check allows, since the RTL repairs changed the
logic behind those exceptions. The other 16 recorded figures lie within
2%. ``lock`` is judged and passes. Figures from its report: setup +7.6 ps
at func SS (``sts_valid`` into ``side_effect.init_drain[3]_reg``),
+123.5 ps at TT, +172.6 ps at FF; hold +2.8 ps at FF
(``g_channel[1].g_bank[2].bank.input_set[6]_reg`` into
``merged_data[11]_reg``), +9.7 ps at TT, +14.7 ps at SS, the same in
shift mode; clock slew 30.0 ps; IR drop 2.29% (16.05 mV); power 110.3 mW
at TT, 100.5 mW of it in the SRAM models; 78,625 cells, 12,932 um2 of
cell area, 1,389,897 um of wire, no router marker, no DRC error; bench
2.000 accesses a cycle and 11 cycles of latency. The eight own checks
pass beside it: floorplan, slvt (ten SLVT cells, 0.0% of 78,625),
bank_paths (worst spine slack +79.1 ps, channel 0 distribution),
scan_en_hold (+473.5 ps at SS), views, scan_shift (8 chains of 2,025 to
2,026 flops), reset_x and reset_x_netlist.

Signoff-15: release-10 with the renewed record, commit 33ba46f
--------------------------------------------------------------

``signoff run signoff/simeulue_cse.toml --release -j 13`` (signoff 1.6d),
run by ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 33ba46f
in release-10's clone and build. Between 86db722 and 33ba46f only records
changed: runs/signoff.csv (renewed by run record-14) and signoff/pending
(empty). The content stamps found every stage up to date, so no stage
ran again; the sign-off run read the trimmed final database that
signoff-14 read, with the own checks and the views beside it. It took
7,190 s to its last check. What it reported::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 138 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  structure    7 of 7 items passed, 156 s
    PASS  bench        16 of 16 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 274 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  crossings    7 of 7 items passed, 717 s
    PASS  mutants      2 of 2 items passed, 806 s
    PASS  gatesim      24 of 24 items passed, 809 s
    PASS  placement    4 of 4 items passed, 975 s
    PASS  rtl          7 of 7 items passed, 1300 s
    PASS  lvs          7 of 7 items passed, 1382 s
    PASS  grid         7 of 7 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 2465 s
    PASS  macros       11 of 11 items passed, 3652 s
    PASS  power        4 of 4 items passed, 3880 s
    PASS  electrical   13 of 13 items passed, 4131 s
    PASS  parasitics   3 of 3 items passed, 4134 s
    PASS  corners      11 of 11 items passed, 4136 s
    PASS  slack        36 of 36 items passed, 4138 s
    PASS  ir           2 of 2 items passed, 5655 s
    PASS  constrained  19 of 19 items passed, 6454 s
    PASS  exceptions   3 of 3 items passed, 6454 s
    PASS  clocks       13 of 13 items passed, 6454 s
    PASS  sdc          21 of 21 items passed, 6455 s
    PASS  routing      6 of 6 items passed, 7190 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS simeulue_cse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes, ``record`` with 17 of 17 figures within 2% of
runs/signoff.csv, and ``lock`` is judged and passes. Every figure in its
report.json equals signoff-14's but the RTL simulation time (28.7 s
against 27.2 s): setup +7.6 ps at func SS (``sts_valid`` into
``side_effect.init_drain[3]_reg``), +123.5 ps at TT, +172.6 ps at FF;
hold +2.8 ps at FF (``g_channel[1].g_bank[2].bank.merged_data[11]_reg``),
+9.7 ps at TT, +14.7 ps at SS, the same in shift mode; IR drop 2.29%
(16.05 mV); power 110.3 mW at TT, 100.5 mW of it in the SRAM models;
78,625 cells, 12,932 um2 of cell area, 1,389,897 um of wire, no router
marker, no DRC error; 68,628 timed endpoints, 9 exceptions over 171
endpoints; bench 2.000 accesses a cycle and 11 cycles of latency. The
eight own checks pass beside it with the figures of signoff-14: floorplan,
slvt (ten SLVT cells, 0.0% of 78,625), bank_paths (worst spine slack
+79.1 ps, channel 0 distribution), scan_en_hold (+473.5 ps at SS,
+682.1 ps at FF), views, scan_shift (8 chains of 2,025 to 2,026 flops),
reset_x and reset_x_netlist.
