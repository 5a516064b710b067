Self-test of the project's own checks
=====================================

Each of the project's own checks must be seen to fail once on a bad input,
and a check that cannot run must fail too. ``make check-selftest`` runs every
check on a good input, which must pass, on a real design defect, which must
fail, and on a missing input file, which must also fail. A failure counts only
when the check's log names the defect, so a crash or a missing tool cannot
stand in for it. The bad databases and the bad RTL are written under
``build/simeulue_cse/selftest`` at run time by ``scripts/defect_database.py``
and by ``tests/cases/reset_x_spare_count.patch``.

Run selftest-1
--------------

Run selftest-1 is ``make check-selftest THREADS=4`` on commit 076d5dc. Its
inputs came from a build of commit 04e7cb6 in a working copy with a draft of
the scan stage that commit c355a3b later added: ``3_place_gp.odb`` for the
floorplan check, ``3_place.odb`` for the SLVT share and the bank paths, and
``3_scan.v`` with its ``scan_chains.txt`` for the scan shift. The whole run
took 25 min 45 s, nearly all of it in the two scan simulations, which run side
by side. All 17 cases behaved as expected:

::

    selftest: 17 of 17 cases as expected, table in build/simeulue_cse/selftest/results.txt
    17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - case
     - input
     - expected
     - outcome
     - time (s)
   * - check_floorplan.py
     - good
     - ``3_place_gp.odb``
     - pass
     - pass
     - 4
   * - check_floorplan.py
     - defect
     - ``cpl_valid`` moved from the east edge to the west edge
     - fail
     - fail
     - 2
   * - check_floorplan.py
     - defect
     - shapes of the 18 scan and test pins removed
     - fail
     - fail
     - 5
   * - check_floorplan.py
     - missing
     - no database
     - fail
     - fail
     - 0
   * - check_slvt.py
     - good
     - ``3_place.odb``
     - pass
     - pass
     - 2
   * - check_slvt.py
     - defect
     - every third standard cell swapped to its SLVT twin
     - fail
     - fail
     - 2
   * - check_slvt.py
     - defect
     - ``tests/cases/slvt_unmapped.v``, a netlist with an unmapped Yosys flop
     - fail
     - fail
     - 0
   * - check_slvt.py
     - missing
     - no database
     - fail
     - fail
     - 1
   * - bank_paths.tcl
     - good
     - ``3_place.odb``
     - pass
     - pass
     - 65
   * - bank_paths.tcl
     - defect
     - 64 BUFx2 cells in front of bank 5's access enable flop
     - fail
     - fail
     - 62
   * - bank_paths.tcl
     - missing
     - no database
     - fail
     - fail
     - 0
   * - reset_x.sh
     - good
     - the RTL of ``design.json``
     - pass
     - pass
     - 9
   * - reset_x.sh
     - defect
     - the RTL with the reset of the completion queue's ``spare_count`` removed
     - fail
     - fail
     - 8
   * - reset_x.sh
     - missing
     - ``cse_completion.sv`` missing from the listed RTL
     - fail
     - fail
     - 1
   * - scan_shift.sh
     - good
     - ``3_scan.v``
     - pass
     - pass
     - 1373
   * - scan_shift.sh
     - defect
     - scan input of the middle flop of chain 3 left open (``--break``)
     - fail
     - fail
     - 1343
   * - scan_shift.sh
     - missing
     - no netlist
     - fail
     - fail
     - 0

The defects are seen in the logs as follows.

::

    FAIL: east pins: cpl_ evt_ on the right edge of the hub band, 95 pins; misplaced cpl_valid (M4)
    FAIL: south pins: scan_ test_mode on the bottom edge of a channel, 18 pins; misplaced scan_en (unplaced) ...
    check_slvt: FAIL, SLVT is 33.3% of 63145 standard cells, above the 25% limit
    check_slvt: FAIL, 1 instances of cells that are neither ASAP7 cells nor macros: \$_DFF_P_ x1
    bank_paths: FAIL, 1 of 40 spine groups miss: bank 5 distribution -1084.8 ps
    reset_x: FAIL, after reset: cpl_valid is unknown in cycle 2 after reset, 3194 findings in 3198 cycles
    scan_shift: chain 3, 2021 flops, 2023 of 2023 bits wrong, the first at cycle 2021

On the good database bank 5's worst distribution path has 443.7 ps of slack,
and the worst spine slack is 91.8 ps on the channel 3 return. Only the slowed
bank misses in the bad database, so the buffer chain adds more than 1.5 ns. With
``spare_count`` left unknown, the queue's empty flag is unknown too, and it
reaches ``cpl_valid`` through the port valid flop.

Fixes to the checks
-------------------

Reading the checks before the run turned up two that could pass silently.

* ``check_slvt.py`` read a netlist line by line and skipped any instance not
  written as ``CELL name (`` on one line. An unmapped Yosys cell such as
  ``\$_DFF_P_`` was therefore not counted at all, and
  ``tests/cases/slvt_unmapped.v`` passed. The check now reads whole statements
  and fails on one it cannot read.
* ``check_floorplan.py`` passed a pin side when no port of that side had a pin
  shape. A database whose 18 scan and test ports had lost their shapes passed
  with "all targets met". The check now counts the ports of each side and
  names any port without a shape.

Two more changes make a failure name its cause. ``check_floorplan.py`` failed
on a missing database only by aborting inside odb, and now says so.
``reset_x.sh`` ignored a failure to read its RTL list and left a missing RTL
file to Icarus. It now stops on both, and takes the list from
``RESET_X_DESIGN`` (``design.json`` by default), so that the self-test can
hand it a copy of the RTL with one file replaced.

Run selftest-2
--------------

Run selftest-2 is ``make check-selftest`` (``FLOW_THREADS=2``) on commit
a3f9f8c, on a build made from empty by ``make grt`` on commit fe40aba, whose
stages through global route equal those of the commit tested: its
``3_place_gp.odb``, ``3_place.odb``, ``3_scan.v`` and ``scan_chains.txt``,
with the register names of the current synthesis (commit 7756f37). All 18
cases behaved as expected, the case with seven chains among them. The first
try on the same inputs held 17 of 18: GNU patch 2.8 would not write the
patched completion RTL into the build folder, which was a symbolic link to a
cache folder ("Too many levels of symbolic links"), so the defect input of
``reset_x_spare_count`` could not be made, and the case was counted as not
held. The script now takes the patched file from patch's standard output.
The table, as the script wrote it::

    case                             input                                        expected outcome    held   seconds
    floorplan_good                   3_place_gp.odb                               pass     pass       yes         2
    floorplan_pin_moved              cpl_valid moved to the west edge             fail     fail (1)   yes         2
    floorplan_unplaced_pins          scan and test pins without shapes            fail     fail (1)   yes         2
    floorplan_seven_chains           setup with seven scan chains                 fail     fail (1)   yes         3
    floorplan_missing                no database                                  fail     fail (1)   yes         1
    slvt_good                        3_place.odb                                  pass     pass       yes         1
    slvt_third_swapped               a third of the cells swapped to SLVT         fail     fail (1)   yes         2
    slvt_unmapped_cell               tests/cases/slvt_unmapped.v                  fail     fail (1)   yes         0
    slvt_missing                     no database                                  fail     fail (1)   yes         1
    bank_paths_good                  3_place.odb                                  pass     pass       yes        43
    bank_paths_slow_bank             64 buffers in front of a bank 5 input        fail     fail (1)   yes        48
    bank_paths_missing               no database                                  fail     fail (1)   yes         0
    reset_x_good                     RTL of design.json                           pass     pass       yes         7
    reset_x_spare_count              spare_count reset removed                    fail     fail (1)   yes         7
    reset_x_missing                  no completion RTL file                       fail     fail (1)   yes         1
    scan_shift_good                  3_scan.v                                     pass     pass       yes      1307
    scan_shift_broken                chain 3 opened (--break)                     fail     fail (1)   yes      1222
    scan_shift_missing               no netlist                                   fail     fail (1)   yes         0

    selftest: 18 of 18 cases as expected

Run selftest-3
--------------

Run selftest-3 is ``scripts/check_selftest.sh`` (``FLOW_THREADS=2``) on
commit 923996a, as ``make check-selftest`` runs it, with the inputs named
explicitly: ``3_place_gp.odb``, ``3_place.odb``, ``3_scan.v`` and
``scan_chains.txt`` of the build that made runs grt-14 and final-2 (RTL of
commit b42ece4, flow of commit 4964a97 up to detailed placement, which
commit 923996a leaves unchanged there). All 21 cases behaved as expected,
among them the core one row narrower (added with the outline check) and
the two latency table cases; it took 33 min, most of it the two scan
shift simulations side by side. A first try on the same inputs held 19 of
21, because ``scan_chains.txt`` was not beside the scan netlist, so both
scan shift cases failed for the missing chain list, and the good one was
counted as not held. The table, as the script wrote it::

    case                             input                                        expected outcome    held   seconds
    floorplan_good                   3_place_gp.odb                               pass     pass       yes         5
    floorplan_pin_moved              cpl_valid moved to the west edge             fail     fail (1)   yes         5
    floorplan_unplaced_pins          scan and test pins without shapes            fail     fail (1)   yes         4
    floorplan_seven_chains           setup with seven scan chains                 fail     fail (1)   yes         4
    floorplan_narrow_core            setup with a core one row narrower           fail     fail (1)   yes         4
    floorplan_missing                no database                                  fail     fail (1)   yes         0
    slvt_good                        3_place.odb                                  pass     pass       yes         2
    slvt_third_swapped               a third of the cells swapped to SLVT         fail     fail (1)   yes         2
    slvt_unmapped_cell               tests/cases/slvt_unmapped.v                  fail     fail (1)   yes         0
    slvt_missing                     no database                                  fail     fail (1)   yes         1
    bank_paths_good                  3_place.odb                                  pass     pass       yes        77
    bank_paths_slow_bank             64 buffers in front of a bank 5 input        fail     fail (1)   yes        73
    bank_paths_missing               no database                                  fail     fail (1)   yes         0
    reset_x_good                     RTL of design.json                           pass     pass       yes        17
    reset_x_spare_count              spare_count reset removed                    fail     fail (1)   yes        13
    reset_x_missing                  no completion RTL file                       fail     fail (1)   yes         0
    scan_shift_good                  3_scan.v                                     pass     pass       yes      1772
    scan_shift_broken                chain 3 opened (--break)                     fail     fail (1)   yes      1775
    scan_shift_missing               no netlist                                   fail     fail (1)   yes         0
    latency_bank_missing             latency log without bank 7                   fail     fail (1)   yes         0
    latency_over_bound               latency log with bank 5 at 13 cycles         fail     fail (1)   yes         0

    selftest: 21 of 21 cases as expected

What failed or went unchecked
-----------------------------

``check_floorplan.py`` fails on the detailed placement ``3_place.odb`` of
this build. Its utilisation is 54.12%, against the target of 53% within one
point, because of the repair buffers and scan flops added after global
placement. The check is meant for the globally placed database, as in CI, so
the self-test takes ``3_place_gp.odb`` as its good input.

``reset_x.sh`` fails on ``1_synth.v`` of this build, run as ``make
check-reset-x-netlist`` runs it, after 11 min 20 s. No control output is unknown after reset or through the template
clear, but the initialisation sweep never ends, and STATUS reads
``0000000X`` for 400 reads::

    reset_x: FAIL, initialisation after clear: STATUS bit 2 not 1 after 400 reads (STATUS 0000000X) in cycle 28709 after reset, 2796 findings in 29416 cycles

Traced on a dump of the netlist's nets, STATUS bits 1 (init_busy) and 2
(ready) are the unknown ones. They go back through the side-effect engine's
phase and PF number to two registers that are X from time 0 and never
become known: ``side_effect.slot[2]`` (netlist ``pf_regs.slot_index[2]_reg``)
and ``side_effect.drain[0]``. Neither has a reset in
``rtl/cse_side_effect.sv``; both are loaded with 0 in every idle cycle, and
the engine comes out of reset idle. The netlist computes that 0 as a
function of the register's own output that is 0 for either value, but over
separate cells (for ``slot[2]``: AOI21 with A1 = q, A2 = 1 and B = NOT q from
an OA211; for ``drain[0]``: OA21 of q and NOT q), and four-state simulation
evaluates q AND NOT q with q = X to X, so each register feeds its own X back
for ever. Each cell's model is right on its own inputs. A diagnostic copy
of the bench that drove both registers' outputs to 0, or to 1, for 2 ns in
reset and then released them passed in 3,198 cycles, as the RTL does; with
only ``slot[2]`` driven it failed as before, so ``drain[0]`` blocks on its
own. The diagnostic copy is not part of the check, which still fails on this
netlist. The design change that removes it is a synchronous reset on both
registers; it has not been made (pending row ``reset_x_netlist``).

The bank path check was run with placement parasitics and ideal clocks, so
its SPEF input was not exercised. The self-test is not part of ``make ci``,
because CI builds neither the detailed placement nor the scan netlist.

Scan settings in the floorplan check
------------------------------------

After run selftest-1 the floorplan check also holds the scan targets: eight
chains in ``scan(chains)``, and the sixteen chain ends ``scan_in[7:0]`` and
``scan_out[7:0]`` on the block. The self-test gained a case for it, a copy of
the setup with seven chains. That case was run on its own, not within a whole
self-test run, on the globally placed database of run place-7::

    FAIL: scan chains setting: scan(chains) 7, target 8
    check_floorplan: 1 failed

The same database with the committed setup passes (``scan chains setting:
scan(chains) 8, target 8``, ``scan ports: 16 of 16 chain ends on the
block``).

Scan shift on the committed flow
--------------------------------

Run selftest-1 flushed the chains of a draft scan stage. The scan netlist of
run place-7 (commit c355a3b), with its two lockup latches, was flushed on its
own with ``SCAN_SHIFT_BUILD`` pointing at that build::

    scan_shift: chain 7, 2022 flops, 2022 bits out, all correct
    scan_shift: pass on build/simeulue_cse_b/3_scan.v, 8 chains of 2021 to 2022 flops
    1 passed, 0 failed

The final netlist, with its clock tree, delay cells and hold buffers, has not
been flushed yet, as there is no routed database.

Four-state reset on the rebuilt netlists
----------------------------------------

With the sweep counters of ``cse_side_effect`` reset (commit 1546970), the
check passes on the synthesised netlist of run synth-2 (``RESET_X_WORK=...
bash scripts/reset_x.sh build/simeulue_cse/1_synth.v``)::

    reset_x: pass on the netlist build/simeulue_cse/1_synth.v, no control output unknown in 3198 cycles, 3 completions
    1 passed, 0 failed

On the final netlist of run final-1, as run by ``make signoff`` for run
signoff-2, it fails first on the scan outputs::

    reset_x: FAIL, after reset: scan_out is unknown in cycle 1 after reset, 32212 findings in 29416 cycles on the netlist build/simeulue_cse/6_final.v

In the RTL and the synthesised netlist ``scan_out`` is tied low; after scan
insertion each port is driven by the last flop of its chain, and no scan
flop has a reset, so the port is unknown in the functional mode until the
chain is shifted. The test bench lists ``scan_out`` among the outputs that
must be known after reset, and the check stays as it is. Scan insertion now
puts an AND2 with ``scan_en`` between each chain's end and its port buffer
(commit 1d356e5), so the port is 0 in the functional mode, as in the RTL. A
scan netlist made with that stage from the globally placed database of run
place-8 passes both simulations::

    reset_x: pass on the netlist /var/cache/simeulue_cse/scan_test/3_scan.v, no control output unknown in 3198 cycles, 3 completions
    scan_shift: pass on /var/cache/simeulue_cse/scan_test/3_scan.v, 8 chains of 2020 to 2021 flops

No final netlist has been built with the gate yet, so the pending row
``reset_x_netlist`` stays.

Names after the synthesis change
--------------------------------

Synthesis now names each flop after the RTL variable it holds (commit
7756f37), so ``scripts/bank_paths.tcl`` reads the station's
``bank_op_*``, the banks' ``input_*`` and ``merged_data`` and the return
station's ``ret_data`` registers by those names. On the database of run
grt-4, with placement parasitics (``make check-bank-paths
CHECK_DATABASE=build/simeulue_cse/5_1_grt.odb``), every pattern matched and
the check passed with a worst spine slack of +63.6 ps (channel 0 return).
``scripts/defect_database.py`` now slows ``bank.input_valid_reg`` (the flop
that the enable of a bank's access clock gate was named after before); the
self-test has not been run again on a database with the new names.

Scan enable window
------------------

``scripts/scan_en_hold.tcl`` times every path from ``scan_en`` in the
shift mode's constraints with ``scan_en`` free and its window as input
delays (1.0 ns early, 4.0 ns late, from the ``clk`` edge at the pin), at
the slow and fast corners, and fails on a negative slack, on fewer
endpoints than SE pins, or on a missing input. Its three self-test cases
were run by hand on commit 79e65c1, with the detailed placement
``3_place.odb`` of run release-10 (placement parasitics, ideal clocks),
as ``scripts/check_selftest.sh`` runs them; the rest of the self-test was
not run again::

    scan_en window 1.0 to 4.0 ns after the clk edge at the pin, shift mode
    3_place.odb, placement parasitics, 16590 SE pins

    corner check       slack  endpoints  worst
    slow   hold       1113.1      16598  g_channel[1].g_bank[1].bank.access_set[23]_reg/SE
    slow   setup       479.4      16598  scan_out[2]
    fast   hold       1059.0      16598  g_channel[1].g_bank[1].bank.access_set[23]_reg/SE
    fast   setup      1133.3      16598  scan_out[2]
    scan_en_hold: pass (table in /tmp/probe16/g.txt)

With the window moved to start 1.0 ns before the edge
(``CHECK_SCAN_EN_WINDOW="-1000 4000"``) it failed as expected::

    scan_en_hold: FAIL, slow hold -886.9 ps, fast hold -941.0 ps (table in /tmp/probe16/e.txt)

and with no database at the named path it failed with ``scan_en_hold:
FAIL, no file at /nonexistent/3_place.odb``. On the scan database
``3_scan.odb``, before repair builds the scan enable's tree, the setup from
``scan_en`` misses by about 170 ns at the slow corner, so the check reads
the routed database that ``make signoff`` gives it.

On release-10's detailed route (``5_2_route.odb`` with the flow's
extraction ``5_2_route.spef``, before the ECO rounds), on commit 8c03b1f
(``make check-scan-en-hold`` with those two files), the check passes::

    scan_en window 1.0 to 4.0 ns after the clk edge at the pin, shift mode
    5_2_route.odb, 5_2_route.spef, 16590 SE pins

    corner check       slack  endpoints  worst
    slow   hold        472.6      16598  g_channel[1].g_bank[1].bank.access_set[23]_reg/SE
    slow   setup      1259.0      16598  scan_out[2]
    fast   hold        681.5      16598  g_channel[1].g_bank[1].bank.access_set[23]_reg/SE
    fast   setup      1676.4      16598  scan_out[2]
    scan_en_hold: pass

The hold from ``scan_en`` is smallest at the slow corner, where the clock
reaches the flops latest. On release-10's final database (``6_final.odb``
and ``6_final.spef`` after the trim stage, commit 86db722), as one of the
own checks of ``make signoff`` beside signoff-14 and again beside
signoff-15 (commit 33ba46f), it passes with the same worst endpoints and
the same figures in both::

    corner check       slack  endpoints  worst
    slow   hold        473.5      16598  g_channel[1].g_bank[1].bank.access_set[23]_reg/SE
    slow   setup      1258.3      16598  scan_out[2]
    fast   hold        682.1      16598  g_channel[1].g_bank[1].bank.access_set[23]_reg/SE
    fast   setup      1676.4      16598  scan_out[2]
    scan_en_hold: pass

It read the same on the final database before the trim stage (beside
signoff-13).
