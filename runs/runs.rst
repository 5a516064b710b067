Runs
====

Every run of the flow that decided something, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, and
hold at the fast corner. Up to detailed placement the clocks are ideal and the
parasitics are placement estimates. From the clock tree on the clocks are
propagated through the built tree, and global-route rows use the global
route's parasitics. Overflow and DRC are given from global and detailed
routing on. Runs place-1 to place-5 were made on working copies between the
commits named, while the hub was being pipelined; place-6 is ``make place`` on
commit 988731e. Runs place-7, cts-3 and grt-2 are ``make`` of each stage on the commit
named, and the others were made on working copies between those commits. Runs synth-2 to
grt-4 are ``make grt`` from an empty build on a working copy whose flow
files equal those of the last commit named in each row. Runs place-9 to
grt-5 are ``make grt`` on commit ed497ad in a build that held run
place-8's stages up to global placement, whose inputs that commit leaves
unchanged. Run grt-6 is ``make grt`` from an empty build on commit fe40aba,
and route-6 ``make route`` on commit a3f9f8c from its database. Runs grt-7 to
grt-14 start from an empty build on the RTL of commit b42ece4, each ``make
grt`` on a working copy between commits b42ece4 and 457601b whose flow
change the row names; they keep the synthesis of run grt-9, and grt-12
keeps the floorplan and global placement of a run that equalled it in
those stages. The records are in placement-timing.rst, clock-tree.rst,
routing.rst and closure.rst.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - std-cell area (um2)
     - wall time
   * - synth-1
     - first complete RTL (commit 609eaf8), ``MERGE_UNITS`` = 16
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 64,885
     - 8,712
     - 
   * - place-1
     - first complete RTL, flow without timing repair
     - detailed placement
     - -338.0
     - -752.1
     - -7.2
     - 
     - 
     - 66,981
     - 
     - 
   * - place-2
     - APB slot and PF register write registered
     - detailed placement
     - -224.7
     - -401.5
     - -8.2
     - 
     - 
     - 63,965
     - 
     - 
   * - place-3
     - internal reset registered, decoder copies registered
     - detailed placement
     - -118.0
     - -1.26
     - -2.3
     - 
     - 
     - 62,085
     - 
     - 
   * - place-5
     - bank logic held in channel regions
     - detailed placement
     - -218.1
     - -12.6
     - -11.0
     - 
     - 
     - 63,966
     - 
     - 
   * - place-6
     - pipelined hub (commit 988731e), timing repair at placement, ``rst_n`` budget 100 ps
     - detailed placement
     - +10.8
     - 0
     - -6.6
     - 
     - 
     - 63,101
     - 9,938
     - 
   * - place-7a
     - scan chains stitched, ``scan_en`` budget 200 ps at 1 GHz (working copy before commit c355a3b)
     - detailed placement
     - -236.3
     - -1027.8
     - -4.1
     - 
     - 
     - 65,000
     - 11,445
     - 
   * - place-7
     - ``scan_en`` with the shift mode's 6 ns, ``test_mode`` freed for electrical repair (commit c355a3b)
     - detailed placement
     - -11.8
     - -0.01
     - -4.1
     - 
     - 
     - 65,037
     - 11,439
     - 
   * - cts-1
     - balanced gated branches, SRAM pins hung after balancing
     - clock tree
     - -277.9
     - -67.4
     - -164.2
     - 
     - 
     - 86,257
     - 13,518
     - 
   * - cts-2
     - SRAM pins hung before balancing
     - clock tree
     - 0.0
     - 0
     - -3.1
     - 
     - 
     - 80,561
     - 13,064
     - 
   * - cts-3
     - leaf nets split from the clock gates (commit ccd7913)
     - clock tree
     - 0.0
     - 0
     - -3.1
     - 
     - 
     - 80,106
     - 13,029
     - 
   * - grt-1
     - cts-2 database, adjustments 0.5, 0.4 and 0.15 above M3
     - global route
     - 
     - 
     - 
     - 6 (2 passes); extra passes stopped after 41 min
     - 
     - 
     - 
     - 
   * - grt-2
     - cts-3 database, 0.1 above M3 (commit 7ee3784), repair on global-route parasitics
     - global route
     - -45.6
     - -0.08
     - -4.2
     - 0
     - 
     - 80,280
     - 13,048
     - 
   * - route-1
     - grt-2 database, fill and decap placed before routing (commit 83548ab), 14 threads
     - detailed route, stopped in its first pass
     - 
     - 
     - 
     - 
     - 20,844 in the first pass at 90%
     - 80,280 and 248,269 fill
     - 
     - 
   * - route-2
     - fill after routing, filler cells only (commit 43c4609), 14 threads, beside a CI run
     - detailed route, stopped in its first pass
     - 
     - 
     - 
     - 
     - 3,191 in the first pass at 20%
     - 80,280
     -
     - 
   * - route-3
     - grt-2 database, marker report after each pass (commit 8218d67), 14 threads
     - detailed route, stopped in its second pass
     - 
     - 
     - 
     - 
     - 31,082 after the first pass (98 min)
     - 80,280
     - 
     - 
   * - grt-3
     - global route again on commit df2fa78 (route settings changed, flow unchanged)
     - global route
     - -45.6
     - -0.08
     - -4.2
     - 0
     - 
     - 80,280
     - 
     - 
   * - route-4
     - router stops after its first pass (commit df2fa78), 14 threads
     - detailed route, first pass only
     - -87.7
     - 
     - -13.6
     - 
     - 31,082 (89.9 min)
     - 80,280
     - 
     - 
   * - final-1
     - fill, extraction and GDS of route-4 (commit 6c96d09)
     - final
     - -87.7
     - -1.52
     - -13.6
     - 
     - 31,082
     - 80,280 and 1,846,270 fill
     - 
     - 
   * - synth-2
     - side-effect sweep counters reset (commit 1546970), synthesis with the RTL's encodings and names (commit 7756f37)
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 68,413 (Yosys, macros included)
     - 
   * - place-8
     - synth-2, hold repair with delay cells and in the shift mode, scan port buffers, no dummy clock loads (commit bc188d3), placement density 0.45 (commit 7618783)
     - detailed placement
     - 0.0
     - 0
     - -8.4
     - 
     - 
     - 66,171
     - 11,031
     - 
   * - cts-4
     - place-8 database, same commits
     - clock tree
     - 0.0
     - 0
     - +3.9
     - 
     - 
     - 76,973
     - 12,435
     - 
   * - grt-4
     - cts-4 database, whole route again after the incremental route stopped (commit ae2e8b8)
     - global route
     - -83.2
     - -1.21
     - -17.5
     - 0
     - 
     - 77,259
     - 12,468
     - 
   * - place-9
     - place-8's global placement, scan outputs held low while scan_en is low (commit 1d356e5)
     - detailed placement
     - 0.0
     - 0
     - -8.4
     - 
     - 
     - 66,178
     - 11,032
     - 
   * - cts-5
     - place-9 database, same commits
     - clock tree
     - 0.0
     - 0
     - +5.3
     - 
     - 
     - 76,973
     - 12,435
     - 
   * - grt-5
     - cts-5 database, legalisation with the unchanged cells locked (commit ed497ad)
     - global route
     - -3.2
     - -0.004
     - -3.2
     - 0
     - 
     - 77,190
     - 12,461
     - 
   * - route-5
     - grt-4 database, router to its last pass at 8 threads (commit ae2e8b8); stopped in its second pass, no database
     - detailed route, first pass
     - 
     - 
     - 
     - 
     - 27,937 after the first pass (117 min)
     - 77,259
     - 
     - 
   * - grt-6
     - ``make grt`` from an empty build (commit fe40aba); every stage gave runs synth-2 to grt-5 again
     - global route
     - -3.2
     - -0.004
     - -3.2
     - 0
     - 
     - 77,190
     - 12,461
     - 31 min from empty
   * - route-6
     - grt-6 database, router to its last pass at 12 threads (commit a3f9f8c); stopped in pass 5, no database
     - detailed route, passes 0 to 4
     - 
     - 
     - 
     - 
     - 27,322, 3,602, 2,050, 91 and 15 after passes 0 to 4 (43, 59, 38, 25 and 97 min)
     - 77,190
     - 
     - 4 h 22 min to pass 5, stopped

   * - function-1
     - RTL of commit b42ece4: PF register read registered, constant station registers removed; ``signoff run --only lock,design,bench,mutants,coverage``
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 3 min 27 s
   * - grt-7
     - outline fixed at 255.15 um of core width; PF registers in four one-box regions
     - clock tree, stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - grt-9
     - PF registers in one four-box region; scan order by leaf net; adjustments 0.3 on M4, 0.25 on M5 to M7
     - global route, stopped by GRT-0229
     - -21.2 (tree)
     - -0.109 (tree)
     - -29.3 (tree)
     - 
     - 
     - 74,739
     - 
     - synthesis 3 min, floorplan to clock tree 36 min
   * - grt-10
     - PF registers in one box a template pair, SR-IOV registers free
     - detailed placement, DPL-0017
     - -59.6 (global placement)
     - -1.663
     - -5.8
     - 
     - 
     - 64,384
     - 
     - 
   * - grt-11
     - grt-10 with the boxes on row edges
     - clock tree, script error
     - -311.7 (detailed placement)
     - -30.0
     - -6.2
     - 
     - 
     - 66,188
     - 
     - 
   * - grt-13
     - grt-11 with the registers' next-value gates in the regions
     - global placement, stopped
     - -324.6
     - -4.431
     - -1.4
     - 
     - 
     - 63,800
     - 
     - 
   * - grt-12
     - no PF region; delay cells on their handles, scan order by leaf net, scan keeps groups; adjustments 0.25 on M4, 0.2 on M6 (commit 457601b flow)
     - clock tree; global route stopped after 88 min of extra passes
     - 0.0
     - 0.0
     - +1.0
     - 
     - 
     - 73,991
     - 
     - floorplan 7, global placement 6, scan 1, detailed placement 3, clock tree 14 min (4 and 8 threads)
   * - grt-14
     - grt-12's placement, clock tree without non-default rules (commit 4964a97 flow)
     - global route
     - -10.3
     - -0.031
     - +1.0
     - 0
     - 
     - 74,817
     - 12,255
     - clock tree 14 min, global route 8 min and repair 22 min (6 threads)
   * - route-7
     - grt-14 database, router to its last pass at 12 threads (commit 4964a97 flow)
     - detailed route, passes 0 to 6
     - -59.4 (router's extraction)
     - -1.040
     - -21.4
     - 
     - 21,555, 2,197, 1,231, 16, 1, 1 and 0 after passes 0 to 6
     - 74,817
     - 12,255
     - 36 min
   * - final-2
     - route-7 database, ECO round off, fill, extraction and stream (``make gds``, commit 4964a97 flow)
     - GDS
     - 
     - 
     - 
     - 
     - 
     - 74,817
     - 12,255
     - 7 min
   * - signoff-3
     - final-2 database, ``signoff run --only timing -j 12``; stopped before its verdict, corner reports only
     - sign-off timing, partial
     - -59.4 (SS, func)
     - 
     - -21.4 (FF), -7.8 (SS func), -7.4 (SS shift)
     - 
     - 
     - 74,817
     - 12,255
     - 16 min a corner and mode
   * - gatesim-1
     - final-2 database, ``signoff run --only gatesim -j 2``: PASS, 24 of 24 items
     - netlist simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 29 min
   * - signoff-4
     - final-2 database, ``signoff run -j 6`` without the function group (runs/closure.rst): routing, drc, lvs, rtl, equiv, sdc, constrained, exceptions, ir pass; slack, electrical and clocks open (2,213 clock pins over 60 ps at TT)
     - sign-off, all but function
     - -59.4 (SS, func)
     - -1.04
     - -21.4 (FF), -8.8 (TT), -7.8 (SS)
     - 
     - 0 (drc, routing)
     - 74,817
     - 12,255
     - 2 h 16 min (6 jobs)
   * - eco-1
     - route-7 database, ``flow/lib/eco.tcl`` of commit 39f14c9 by hand, two rounds (8 and 6 threads)
     - ECO rounds, flow's extraction
     - +0.6
     - 0.0
     - +4.5
     - 
     - 0 after each round
     - 75,188
     - 
     - 45 and 55 min
   * - cts-15
     - grt-14's placement, ``flow/lib/cts.tcl`` of commit 39f14c9 (leaf nets split by location) at 8 threads
     - clock tree
     - 0.0
     - 0.0
     - -3.8
     - 
     - 
     - 77,703
     - 
     - 30 min
   * - grt-15
     - cts-15 database, ``make`` of the global route on the flow of commit 39f14c9
     - global route
     - -14.6
     - -0.036
     - +0.9
     - 0
     - 
     - 78,569
     - 
     - global route 7 min, repair 25 min (8 threads)
   * - route-8
     - grt-15 database, ``make`` of the detailed route at 12 threads (commit 39f14c9 flow)
     - detailed route, passes 0 to 6
     - -51.4 (router's extraction)
     - -0.719
     - -19.1
     - 
     - 21,712, 2,180, 1,135, 24, 4, 4 and 0 after passes 0 to 6
     - 78,569
     - 
     - 47 min
   * - signoff-5
     - route-8 database with the final stage of commit 39f14c9 alone (no ECO), ``signoff run --only timing -j 3``
     - sign-off timing
     - -51.4 (SS, func)
     - -0.719
     - -19.1 (FF), -7.6 (TT), -17.8 (SS)
     - 
     - 
     - 78,569
     - 
     - 66 min (3 jobs); clocks: 2 of 16,200 register clock pins over 60 ps at TT
   * - cts-16
     - grt-14's placement, ``flow/lib/cts.tcl`` of commit 2932018 (leaf nets beside SRAM clock pins split too) at 4 threads
     - clock tree
     - 0.0
     - 0.0
     - -13.8
     - 
     - 
     - 77,638
     - 
     - 31 min
   * - eco-2
     - route-8 database, ``make`` of the ECO stage (commits 39f14c9 and 2847bfd)
     - ECO round 1, router restarted twice on DRT-1231
     - -35.1 after the route (+10.4 before)
     - 
     - -20.0 after the route (+2.5 before)
     - 
     - 3,315 when the router ended after pass 1 of the third start
     - 
     - 
     - round 1 in 96 min (router 84 min); round 2 not ended at the time of writing
   * - empty-1
     - fresh clone of 673e3f9, empty build, ``make build/simeulue_cse/5_2_route.spef``
     - synthesis to global-route repair
     - 0.0 (cts-17)
     - 0.0
     - -13.7 (cts-17)
     - 
     - 
     - 77,434
     - 
     - synthesis 2 min, floorplan 5, global placement 6.5, scan 1, detailed placement 3, clock tree 22.5; global-route repair stopped with DPL-0017 after 32 min
   * - grt-16
     - empty-1's clone at 5b0376b, ``make -o build/simeulue_cse/4_cts.odb`` (legalisation retries)
     - global route
     - -13.1
     - -0.015
     - -32.9
     - 0
     - 
     - 78,309
     - 
     - global route 6 min, repair 23 min (8 threads)
   * - route-9
     - grt-16 database, ``make`` of the detailed route at 12 threads (commit 5b0376b)
     - detailed route, passes 0 to 6
     - -63.1 (router's extraction)
     - -0.792
     - -45.3
     - 
     - 21,698, 2,597, 1,511, 40, 4, 4 and 0 after passes 0 to 6
     - 78,309
     - 
     - 40 min
   * - eco-3
     - route-8 database, ``flow/lib/eco.tcl`` of 1de19e9 at 6 threads (every wire taken off)
     - ECO round 1, stopped by hand in the router's pass 0
     - +10.4 before routing
     - 
     - +8.0 before routing
     - 
     - 
     - 
     - 
     - repair and legalisation 25 min (third retry, 200 um move); no routed result
   * - eco-4
     - route-9 database, ``make`` of the ECO stage at 12 threads (commit 1de19e9)
     - ECO round 1, stopped in legalisation
     - +10.3 before routing
     - 
     - +8.0 before routing
     - 
     - 
     - 
     - 
     - DPL-0017 on a bank flop (a name that the legaliser's region pass gives, run grt-17); the first retry (934 cells free) ran 3 h 40 min on one thread without ending and was stopped
   * - empty-2
     - new checkout of 6345616, empty build, ``make route`` (flow files of d0f2053 from the global route on)
     - synthesis to detailed route
     - 0.0 (clock tree)
     - 0.0
     - -13.7 (clock tree)
     - 
     - 
     - 77,434 (clock tree)
     - 
     - synthesis 2.4 min, report 0.4, floorplan 4.1, global placement 5.1, scan 0.8, detailed placement 3.1, clock tree 18.8, global route 21.3, detailed route 52.5: 1 h 49 min
   * - grt-17
     - empty-2, commit d0f2053
     - global route
     - -31.7
     - -0.128
     - -3.1
     - 0
     - 
     - 77,937
     - 
     - global route 6 min, repair and legalisation 15 min (one retry after DPL-0017 on an unchanged flop)
   * - route-10
     - empty-2, commit d0f2053, 12 threads
     - detailed route, passes 0 to 6
     - -68.8 (router's extraction)
     - -0.927
     - -18.5
     - 
     - 22,174, 2,535, 1,591, 26, 3, 3 and 0 after passes 0 to 6
     - 77,937
     - 
     - 52.5 min (router 49)
   * - eco-5
     - route-10, ECO stage of ``make signoff`` at commit b63db83 (regions dropped, every wire taken off), 12 threads
     - ECO rounds 1 and 2
     - -47.5 after round 2 (-41.1 after round 1; +10.4 and +10.1 before routing)
     - -0.198
     - -10.8 after round 2 (-17.6 after round 1)
     - 
     - 0 after each round
     - 78,581
     - 
     - round 1 56 min, round 2 58 min; legalisation at the first try in both; the stage stopped after round 2's extraction on an edit of eco.tcl during the run
   * - final-3
     - eco-5 round 2's database, ``make`` of the final stage, stream and picture (commit b63db83)
     - fill, extraction, GDS
     - 
     - 
     - 
     - 
     - 
     - 78,581
     - 
     - final stage 6 min, stream and picture 6 min
   * - probe-1
     - eco-5 round 2's database and extraction, repair of a round in a session of its own
     - ECO repair only
     - -7.9 after 4 pin swaps, +10.5 with them; -17.0 without pin swaps and cloning
     - 
     - 
     - 
     - 
     - 
     - 
     - 10 min on one thread
   * - signoff-6
     - final-3, ``signoff run --only slack,clocks,electrical -j 4`` (signoff 1.6d)
     - sign-off, three checks
     - -47.5 (func SS)
     - -0.198
     - -10.8 (FF)
     - 
     - 
     - 78,581
     - 
     - 55 min; clocks and electrical pass, slack open
   * - eco-6
     - eco-5 round 2's database, round 3 outside ``make`` with reroute near and the repair of b63db83, 10 threads
     - ECO round 3, stopped by hand in the router's pass 0
     - +10.5 before routing (with pin swaps)
     - 
     - 
     - 
     - 
     - 
     - 
     - no result
   * - eco-7
     - eco-5 round 2's database, round 3 outside ``make``: repair without pin swaps or cloning, reroute near (5 um), 10 threads
     - ECO round 3, stopped by the router
     - -17.0 before routing
     - 
     - +8.0 before routing
     - 
     - 11,870 and 725 after passes 0 and 1, then DRT-1231 in pass 2
     - 
     - 
     - repair 5 min, pin access 7, passes 0 and 1 16 and 18 min
   * - cts-17
     - empty-2's placement (commit 6345616, unchanged since), ``make cts`` with the settling rounds of commit 6c09e28, 8 threads
     - clock tree
     - 0.0
     - 0.0
     - -7.0
     - 
     - 
     - 77,216
     - 
     - 19.4 min; branch means 588.7 to 637.5 ps after repair (598.6 to 757.4 in empty-2); 2,013 delay cells, 4,090 hold cells
   * - grt-18
     - cts-17, ``make grt`` at commit 6c09e28 (setup margin 20 ps)
     - global route
     - -1.0
     - -0.001
     - +3.7
     - 0
     - 
     - 77,772
     - 
     - 26.5 min (repair and legalisation 14.7 min, legalisation at the first try)
   * - route-11
     - grt-18, ``make route`` at commit 6c09e28, 12 threads
     - detailed route, passes 0 to 4
     - -45.0 (router's extraction)
     - -0.271
     - -20.2
     - 
     - 21,778, 2,201, 1,124, 16 and 0 after passes 0 to 4
     - 77,772
     - 
     - 55 min (router 45)
   * - eco-8
     - route-11; round 1 the ECO stage of ``make eco`` at commit 6c09e28 (repair without pin swaps or cloning, every wire taken off); round 2 the same stage's script run by hand at commit 40b1504 (placement estimates for the nets that repair makes), 12 threads
     - ECO rounds 1 and 2
     - +4.4 after round 2 (-20.7 after round 1; +10.2 and +11.0 before routing)
     - 0.0
     - +7.3 after round 2 (-15.2 after round 1)
     - 
     - 0 after each round
     - 78,293
     - 
     - round 1 60 min, round 2 52 min; legalisation at the first try in both
   * - final-4
     - eco-8 round 2's database, ``make final gds route-image`` at commit 40b1504 (the ECO database given as made)
     - fill, extraction, GDS
     - 0.0 (flow's extraction)
     - 0.0
     - +7.3
     - 
     - 
     - 78,293
     - 
     - final stage 2 min, stream and picture 4 min
   * - views-1
     - final-3, ``make views views-check`` at commit e682e9b in a build folder of its own, 4 threads
     - hand-off views and read-back
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 20 min (views 12, read-back 8); every view written and read back
   * - signoff-7
     - final-4, ``signoff run signoff/simeulue_cse.toml --out build/signoff_final4 -j 14`` (signoff 1.6d), own checks beside it
     - whole sign-off, both modes
     - +4.4 (func SS)
     - 0.0
     - -4.2 (shift FF, 1 endpoint); +7.3 in func (FF)
     - 
     - drc 3 of 3, lvs 7 of 7
     - 78,293
     - 
     - stopped by hand after 105 min (routing, ir, goals and record not reported); 24 checks pass, slack open
   * - probe-2
     - final-4's database and extraction, the shift-mode procedures of commit eb2b95d in a layout session, 8 threads
     - timing probe
     - +4.4
     - 
     - +7.3; -11.0 in shift-mode timing (apb_pwdata[28])
     - 
     - 
     - 78,293
     - 
     - 8 min
   * - release-1
     - ``make signoff SIGNOFF_ARGS="--record -j 14"`` from an empty build in a fresh clone of commit eb2b95d, 8 threads
     - synthesis to detailed placement
     - 0.0
     - 0.0
     - -3.2
     - 
     - 
     - 66,118
     - 
     - 25 min (synthesis 3.8, floorplan 6.7, placement and scan 14.5), CI beside it
   * - release-1
     - the same run, 8 threads
     - clock tree
     - 0.0
     - 0.0
     - -7.0
     - 
     - 
     - 77,216
     - 
     - 27.0 min
   * - release-1
     - the same run, 8 threads
     - global route
     - -16.0
     - -0.081
     - +2.5
     - 0
     - 
     - 77,938
     - 
     - 39.2 min
   * - release-1
     - the same run, 12 threads
     - detailed route, passes 0 to 6
     - -32.3 (router's extraction)
     - -0.284
     - -23.8; shift-mode -7.1
     - 
     - 21,605, 2,240, 1,275, 19, 5, 5 and 0 after passes 0 to 6
     - 77,938
     - 
     - 63.0 min
   * - release-1
     - the same run, 12 threads
     - ECO round 1, every wire taken off
     - -66.4 (+10.1 before routing)
     - -0.627
     - +1.7; shift-mode +6.4
     - 
     - 0 after pass 6
     - 78,508
     - 
     - 71.3 min (router 58.5)
   * - release-1
     - the same run, 12 threads
     - ECO round 2, stopped by an error
     - -66.4 before repair
     - 
     - +1.7; shift-mode +6.4 before repair
     - 
     - 
     - 78,508
     - 
     - 6 min: GRT-0703 in setup repair; ``make`` ended with status 2 after 3 h 52 min
   * - eco-9
     - release-1's detailed route, ECO round 1 of this commit's script without the parasitics restore (wires of the touched nets only, no buffer removal), 12 threads, in a build folder of its own
     - ECO round 1
     - -62.2 (+10.1 before routing)
     - -0.552
     - +1.6; shift-mode +8.0
     - 
     - 4,567, 99, 44 and 0 after passes 0 to 3
     - 78,509
     - 
     - 48 min (repair 9, route 34 of which pin access 6, extraction 3)
   * - eco-10
     - release-1's ECO round 1 database, round 2 of the same script, 3 threads
     - ECO round 2
     - -41.2 (+10.0 before routing)
     - -0.220
     - +1.8; shift-mode +8.4
     - 
     - 831, 24, 18 and 0 after passes 0 to 3
     - 78,595
     - 
     - route 115 min at 3 threads; no GRT-0703 in repair; the session stopped in its report after the extraction (its script file was replaced while it ran)
   * - probe-3
     - round 1's repair replayed on release-1's route, with and without the routed parasitics read back after each step, 1 and 2 threads
     - timing probe
     - +143.5 on the PF register write in repair's timing against +72.6 routed; +9.6 worst with the parasitics back
     - 
     - -20.8 with the parasitics back after one hold pass (+8.0 in repair's timing)
     - 
     - 
     - 
     - 
     - 12 to 50 min a replay (beside other runs)
   * - final-5
     - eco-9's database, the final stage and stream of this commit run by hand
     - fill, extraction, GDS
     - -62.2 (flow's extraction)
     - -0.552
     - +1.6
     - 
     - 
     - 78,509
     - 
     - 10 min (beside a repair session)
   * - eco-11
     - release-1's detailed route, ECO round 1 of commit ba2d6dd's script (routed parasitics read back after each repair step), 12 threads, in a build folder of its own
     - ECO round 1
     - -17.1 (+9.6 before routing)
     - -0.045
     - +1.6; shift-mode +8.0
     - 
     - 4,484, 107, 51 and 0 after passes 0 to 3
     - 78,526
     - 
     - repair session 26 min beside other runs, detailed route 40 min
   * - signoff-8
     - final-5, ``signoff run signoff/simeulue_cse.toml -j 11`` in a clone of eco-9's working copy
     - sign-off
     - -62.2 (func SS, 19 endpoints)
     - -0.552
     - met at every corner in both modes
     - 
     - lvs, grid and drc pass
     - 78,509
     - 
     - sdc done at 1 h 53 min; routing, ir, power, goals and the verdict not read (the run's folder was lost)
   * - release-2
     - ``make signoff SIGNOFF_ARGS="-j 11"`` from an empty build in a fresh clone of commit ba2d6dd, 8 threads, alone on the machine
     - synthesis to detailed placement
     - 0.0
     - 0.0
     - -3.2
     - 
     - 
     - 66,118
     - 
     - 13.5 min (synthesis 1.6, floorplan 3.4, placement and scan 8.5)
   * - release-2
     - the same run, 8 threads
     - clock tree
     - 0.0
     - 0.0
     - -7.0
     - 
     - 
     - 77,216
     - 
     - 14.8 min
   * - release-2
     - the same run, 8 threads
     - global route
     - -58.6 (+20.1 in repair's timing)
     - -0.138
     - -41.9
     - 0
     - 
     - 77,789
     - 
     - 16.2 min; DPL-0017 on an unchanged region flop in legalisation, two retries, cells moved up to 64.5 um
   * - release-2
     - the same run, 12 threads
     - detailed route, passes 0 to 8
     - -60.5 (router's extraction)
     - -0.294
     - -62.0 (scan enable SE pins); shift-mode -14.6
     - 
     - 21,682, 2,385, 1,321, 32, 6, 5, 5, 5 and 0 after passes 0 to 8
     - 77,789
     - 
     - 23.7 min (router 21.4)
   * - release-2
     - the same run, 12 threads
     - ECO round 1
     - +1.6 after repair, parasitics restored
     - 
     - -29.0 after repair (SE pins); shift-mode -32.8
     - 
     - 6,271 and 199 after passes 0 and 1
     - 
     - 
     - repair 9.7 min; route try 1 ended with DRT-1231 after 880 s and the run was stopped there
   * - probe-4
     - release-2's detailed route, placement estimate against extraction of each signal net's wire capacitance, 2 threads
     - parasitics probe
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 3 min
   * - probe-5
     - release-2's detailed route, repair calls that change nothing after the SPEF is read, with the placement and the detailed_routing estimator source, 2 threads
     - timing probe
     - -60.5 before and after
     - 
     - -62.0 before and after
     - 
     - 
     - 
     - 
     - 5 min; the detailed_routing source crashed in setup repair
   * - probe-6
     - release-2's detailed route, round 1's repair session with the layout constraints of commit b640842 and every net estimated again before each restore, 2 threads
     - ECO repair probe
     - +1.6 after repair, parasitics restored
     - 
     - -14.0 after repair; shift-mode -32.8
     - 
     - 
     - 
     - 
     - 15 min
   * - probe-7
     - the same with the restore as committed (control), 2 threads
     - ECO repair probe
     - +1.6 after repair, parasitics restored
     - 
     - -14.0 after repair; shift-mode -32.8
     - 
     - 
     - 
     - 
     - 15 min
   * - probe-8
     - release-2's detailed route, hold at each corner, 2 threads
     - timing probe
     - 
     - 
     - -77.3 at the slow corner, -43.3 at the fast one
     - 
     - 
     - 
     - 
     - 3 min
   * - release-3
     - ``make signoff SIGNOFF_ARGS="-j 11"`` from an empty build in a fresh clone of commit b640842, 8 threads
     - synthesis to detailed placement
     - 0.0
     - 0.0
     - -3.2
     - 
     - 
     - 66,118
     - 
     - 10.9 min (synthesis 2.2, floorplan 2.9, placement and scan 5.9), with release-2's last ECO route beside it
   * - release-3
     - the same run, 8 threads
     - clock tree
     - 0.0
     - 0.0
     - -7.0
     - 
     - 
     - 77,216
     - 
     - 15.1 min
   * - release-3
     - the same run, 8 threads
     - global route
     - 0.0
     - 0.0
     - +4.5 (fast corner)
     - 0
     - 
     - 77,930
     - 
     - 19.2 min; regions dropped, no legalisation retry, largest move 21.1 um
   * - release-3
     - the same run, 12 threads
     - detailed route, passes 0 to 6
     - -44.2 (router's extraction)
     - -0.177
     - -17.5 at FF, -30.9 at SS (probe-8's script); shift-mode -12.5
     - 
     - 21,271, 2,254, 1,273, 39, 7, 7 and 0 after passes 0 to 6
     - 77,930
     - 
     - 23.0 min (router 21.0)
   * - release-3
     - the same run, 12 threads
     - ECO round 1
     - -7.9 (+2.7 before routing)
     - -0.028
     - +6.5 at FF; shift-mode -0.1
     - 
     - 0 after the last pass of try 2
     - 78,490
     - 
     - 38 min: repair 10.5, route try 1 ended with DRT-1231 on an SE pin after 509 s, try 2 routed in 943 s
   * - release-3
     - the same run, 12 threads
     - ECO round 2
     - +0.1 (+0.9 before routing)
     - 0.0
     - +6.7 at FF, +13.7 at SS (probe-8's script); shift-mode +8.3
     - 
     - 242, 21, 7 and 0 after passes 0 to 3
     - 78,509
     - 
     - 23.5 min: repair 7.3, route 13.7 (821 s)
   * - release-3
     - the same run
     - ECO round 3, final stage, GDS and layout picture
     - +0.1; nothing to repair
     - 0.0
     - +6.7
     - 
     - 
     - 78,509
     - 
     - round 3 1.7 min, final 3.6 min, GDS 0.4 min, picture 0.2 min; 2 h 16 min from the empty build to the sign-off run
   * - probe-9
     - release-3's detailed route, delay cells before each endpoint under 8 ps of hold (``mend_hold``), 2 threads
     - ECO repair probe
     - -48.4 after (-44.2 before)
     - 
     - -30.9 at SS and -17.5 at FF before, +13.7 and +6.3 after (384 cells); shift-mode -12.5 before, +8.1 after (8 cells)
     - 
     - 
     - 
     - 
     - 5 min
   * - probe-10
     - release-3's detailed route, round 1's repair session with one hold pass and one ``mend_hold`` pass, 2 threads
     - ECO repair probe
     - +2.7 after repair, parasitics restored
     - 
     - -6.4 after repair (81 delay cells), shift-mode +8.1
     - 
     - 
     - 
     - 
     - 15 min
   * - probe-11
     - the same with a repair call that changes nothing before each restore, 2 threads
     - ECO repair probe
     - +2.7 after repair, parasitics restored
     - 
     - -6.4 after repair, as probe-10
     - 
     - 
     - 
     - 
     - 15 min
   * - probe-12
     - the same as probe-10 with ``mend_hold`` repeated on the restored parasitics until hold is met, 2 threads
     - ECO repair probe
     - +2.7 after repair, parasitics restored
     - 
     - +7.8 after repair (81 and then 5 delay cells), shift-mode +8.1
     - 
     - 
     - 
     - 
     - 15 min
   * - views-2
     - release-3's final database, ``make views views-check THREADS=4`` beside its sign-off step
     - views and read-back
     - 
     - 
     - 
     - 
     - 
     - 78,529 in the netlist
     - 
     - about 20 min (beside the sign-off run)
   * - signoff-9
     - release-3's build, ``signoff run signoff/simeulue_cse.toml --record -j 13`` (the sign-off step again with ``--record``)
     - sign-off
     - +0.1 (func SS)
     - 0.0
     - +6.7 at FF, +13.7 at SS, both modes
     - 
     - drc and lvs pass
     - 78,509
     - 
     - 1 h 11 min (4,282 s); SIGNOFF FAIL: 25 pass, electrical fails on one slew pin, slack on its stale pending row
   * - release-4
     - ``make signoff SIGNOFF_ARGS="--record -j 13"`` from an empty build in a fresh clone of commit fa616aa (clock port buffer), 8 threads
     - synthesis to detailed placement
     - 0.0
     - 0.0
     - -3.2
     - 
     - 
     - 66,118
     - 
     - 10.9 min (synthesis 1.8, floorplan 2.8, placement and scan 6.3)
   * - release-4
     - the same run, 8 threads
     - clock tree, with the clock port buffer
     - 0.0
     - 0.0
     - -7.0
     - 
     - 
     - 77,200
     - 
     - 14.4 min
   * - release-4
     - the same run, 8 threads
     - global route
     - 0.0
     - 0.0
     - +5.0 (worse of SS and FF)
     - 0
     - 
     - 77,779
     - 
     - 13.5 min; regions dropped, no legalisation retry, largest move 19.9 um
   * - release-4
     - the same run, 12 threads
     - detailed route, passes 0 to 6
     - -45.3 (flow's extraction)
     - -0.279
     - -21.7 (worse of SS and FF); shift-mode -5.9
     - 
     - 21,290, 2,204, 1,137, 18, 8, 1 and 0 after passes 0 to 6
     - 77,779
     - 
     - 23.4 min (router 18.5)
   * - release-4
     - the same run, 12 threads
     - ECO round 1
     - -10.2 (+10.2 before routing)
     - -0.030
     - +3.4; shift-mode +8.5
     - 
     - 4,241, 110, 54, 4, 4 and 0 after passes 0 to 5 of try 2
     - 78,383
     - 
     - 31.9 min: repair 8.7, route try 1 ended with DRT-1231 on an SE pin after 454 s, try 2 routed in 773 s
   * - release-4
     - the same run, 12 threads
     - ECO round 2
     - -2.5 (+10.0 before routing)
     - -0.003
     - +3.4; shift-mode +8.5
     - 
     - 401, 8, 4 and 0 after passes 0 to 3
     - 78,407
     - 
     - 23.6 min: repair 6.0, route 14.9 (894 s)
   * - release-4
     - the same run, 12 threads
     - ECO round 3
     - +9.6 (+11.2 before routing)
     - 0.0
     - +3.4; shift-mode +8.5
     - 
     - 203, 11, 1 and 0 after passes 0 to 3
     - 78,408
     - 
     - 21.3 min: repair 6.7, route 12.6 (755 s)
   * - release-4
     - the same run
     - final stage, GDS and layout picture
     - +9.6
     - 0.0
     - +3.4
     - 
     - 
     - 78,408
     - 
     - final 3.0 min, GDS 0.3 min, picture 0.2 min; 2 h 22 min from the empty build to the sign-off run
   * - views-3
     - release-4's final database, ``make views views-check THREADS=4`` beside its sign-off step
     - views and read-back
     - 
     - 
     - 
     - 
     - 
     - 78,428 in the netlist
     - 
     - about 13 min (beside the sign-off run)
   * - signoff-10
     - release-4's sign-off step, ``signoff run signoff/simeulue_cse.toml --record -j 13`` on commit fa616aa
     - sign-off
     - +9.6 (func SS)
     - 0.0
     - +3.4 at FF, +14.2 at SS, both modes
     - 
     - drc and lvs pass
     - 78,408
     - 12,927
     - 1 h 3 min; SIGNOFF FAIL: 26 pass, electrical fails only on the pending row that nothing holds; 3 h 25 min from the empty build
   * - release-5
     - ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 1fa6c44 in release-4's clone and build
     - every stage up to date; sign-off, own checks and views
     - +9.6 (func SS)
     - 0.0
     - +3.4 at FF, +14.2 at SS, both modes
     - 
     - 
     - 78,408
     - 12,927
     - 64.5 min
   * - views-4
     - release-4's final database, ``make views views-check THREADS=4`` beside signoff-11
     - views and read-back
     - 
     - 
     - 
     - 
     - 
     - 78,428 in the netlist
     - 
     - about 8 min (beside the sign-off run)
   * - signoff-11
     - release-5's sign-off run, ``signoff run signoff/simeulue_cse.toml --release -j 13`` on commit 1fa6c44
     - sign-off with the release bars
     - +9.6 (func SS)
     - 0.0
     - +3.4 at FF, +14.2 at SS, both modes
     - 
     - drc and lvs pass
     - 78,408
     - 12,927
     - 1 h 4 min (3,850 s); SIGNOFF PASS: 28 pass, record 17 of 17 against signoff-10's runs/signoff.csv
   * - release-6
     - ``make signoff SIGNOFF_ARGS="--release -j 13"`` from an empty build in a fresh clone of commit 1fa6c44 (``v1.0``) beside the working checkout, 8 threads
     - synthesis to detailed placement
     - 0.0
     - 0.0
     - -3.2
     - 
     - 
     - 66,118
     - 
     - 11.7 min; the detailed placement's DEF differs from release-4's in two cells' orientation
   * - release-6
     - the same run, 8 threads
     - clock tree
     - 0.0
     - 0.0
     - -7.0
     - 
     - 
     - 77,200
     - 
     - 16.7 min (beside run det-1)
   * - release-6
     - the same run, 8 threads
     - global route
     - -23.0 (-111.6 before repair)
     - -0.065
     - +5.0 (worse of SS and FF)
     - 0
     - 
     - 78,033
     - 
     - 20.5 min
   * - release-6
     - the same run, 12 threads
     - detailed route, passes 0 to 7
     - -42.3 (flow's extraction)
     - -0.367
     - -24.3 (worse of SS and FF)
     - 
     - 21,662, 2,197, 1,052, 18, 12, 2, 2 and 0 after passes 0 to 7
     - 78,033
     - 
     - 24.7 min (router 24.0)
   * - release-6
     - the same run, 12 threads
     - ECO round 1
     - -26.4 (-0.3 before routing)
     - -0.167
     - +3.6; shift-mode -8.1
     - 
     - 4,045, 107, 37 and 0 after passes 0 to 3
     - 78,570
     - 
     - 28.5 min: repair 10.3, route 14.2 (850 s)
   * - release-6
     - the same run, 12 threads
     - ECO round 2
     - -10.0 (-2.9 before routing)
     - -0.033
     - +3.6; shift-mode +8.5
     - 
     - 458, 21, 6, 1, 1 and 0 after passes 0 to 5
     - 78,595
     - 
     - 26.2 min: repair 8.6, route 15.0 (899 s)
   * - release-6
     - the same run, 12 threads
     - ECO round 3
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped in setup repair after 2.3 min (RSZ-0074 on net ``_13897_``); make ended with an error 2 h 11 min after the start, no sign-off run
   * - det-1
     - release-6's ``3_scan.odb``, ``flow/lib/detail_place.tcl`` four times at 2 threads, two under ``setarch -R``
     - detailed placement, repeatability
     - 0.0
     - 0.0
     - -3.2
     - 
     - 
     - 66,118
     - 
     - about 5 min each; 27,652 to 27,654 cells mirrored, one to three orientations differ between runs
   * - probe-13
     - release-6's ``5_3_eco_2.odb``, round 3's repair session on commit 5171024, 2 threads
     - ECO repair: rebuffering stop, a whole global route first, no rebuffering
     - -9.954 (repair's timing, no rebuffering)
     - 
     - 
     - 
     - 
     - 
     - 
     - RSZ-0074 on ``_13897_`` with and without the whole global route; without rebuffering no gain
   * - probe-14
     - the same database, the skip list (commit a3a99d6 with SLVT held back), 12 threads
     - ECO repair with the skip list
     - -10.0 (repair's timing)
     - 
     - +3.6; shift-mode +8.5
     - 
     - 
     - 
     - 
     - three repair sessions: stops on ``_13897_`` and ``_47659_``, the third ran through
   * - probe-15
     - the same database, commit a3a99d6 (skip list, SLVT free for setup repair from round 3), 12 threads
     - ECO repair
     - +10.3 (repair's timing)
     - 
     - +3.6; shift-mode +8.5
     - 
     - 
     - 
     - 
     - about 7 min; two VT swaps to SLVT, 13 nets touched, no wire taken off
   * - release-7
     - ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 5171024 in release-6's build, 12 threads
     - ECO round 1
     - -0.3 before routing
     - 
     - 
     - 
     - 
     - 
     - 
     - stages to the detailed route up to date; stopped by hand 16.5 min in, during round 1's route, after probe-13
   * - release-8
     - ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit a3a99d6 in release-6's build, 12 threads
     - ECO rounds 1 and 2
     - -26.4 and -10.0 (as release-6)
     - -0.167 and -0.033
     - +3.6; shift-mode -8.1, then +8.5
     - 
     - as release-6, marker for marker
     - 78,570 and 78,595
     - 
     - 46.3 min; stages to the detailed route up to date
   * - release-8
     - the same run, 12 threads
     - ECO round 3, SLVT free for setup repair
     - +10.7 (+10.3 before routing)
     - 0.0
     - +3.6; shift-mode +8.5
     - 
     - 26, 1 and 0 after passes 0 to 2
     - 78,596
     - 
     - 19.2 min: repair 5.0 (two VT swaps to SLVT, 13 nets touched, no wire off), route 11.8 (710 s); no rebuffering stop
   * - release-8
     - the same run
     - ECO rounds 4 and 5, final stage
     - +10.7
     - 0.0
     - +3.6
     - 
     - 
     - 78,596
     - 
     - rounds 4 and 5 had nothing to repair (1.4 min each); the final stage stopped on fill (DPL-0050, no fillers for SLVTN) 68.8 min after the start of the run
   * - release-9
     - ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 40b6ff6 (SLVT fill) in release-6's build
     - final stage, GDS, picture, sign-off, own checks and views
     - +10.7 (func SS)
     - 0.0
     - +3.6 at FF, +15.9 at SS, both modes
     - 
     - drc and lvs pass
     - 78,596
     - 12,947
     - 70 min, of which the sign-off run about 67
   * - signoff-12
     - release-9's sign-off run, ``signoff run signoff/simeulue_cse.toml --release -j 13`` on commit 40b6ff6, from a clone beside the working checkout
     - sign-off with the release bars
     - +10.7 (func SS)
     - 0.0
     - +3.6 at FF, +15.9 at SS, both modes
     - 
     - drc and lvs pass
     - 78,596
     - 12,947
     - SIGNOFF PASS: 29 pass (lock judged and passed), record 17 of 17 against signoff-10's runs/signoff.csv; own checks pass
   * - release-10
     - ``make build/simeulue_cse/6_final.gds build/simeulue_cse/route.png`` from an empty build in a fresh clone of commit 6a415e2 (the RTL repairs after release 1.0, and ``scan_en`` with a 1.0 ns minimum input delay in the layout constraints) beside the working checkout, 8 threads
     - synthesis to scan insertion; detailed placement stopped
     - 0.0 (synthesis, ideal clocks)
     - 0.0
     - 
     - 
     - 
     - 62,039 synthesised
     - 
     - 15 min to scan insertion; detailed placement stopped with DPL-0036 on ``wire15413``, the ``scan_in[7]`` buffer that repair put at y 2.154 um, below the first row
   * - probe-16
     - the detailed placement of release-10's ``3_scan.odb`` with ``join_regions`` judging a cell's tier at its centre (commit 0a73575)
     - detailed placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every cell placed
   * - release-10
     - the same run continued on commit 0a73575, whose content stamps rerun it from detailed placement, 8 threads
     - detailed placement
     - 0.0
     - 0.0
     - -5.6
     - 
     - 
     - 66,223
     - 
     - 4 min
   * - release-10
     - the same run, 8 threads
     - clock tree
     - -27.6 (``sts_valid`` into ``side_effect.init_drain``)
     - -0.075
     - +3.0
     - 
     - 
     - 77,478
     - 
     - 21 min (beside the bench and mutant runs)
   * - release-10
     - the same run, 8 threads
     - global route
     - -17.1 (-122.4 before repair)
     - -0.058
     - +5.0 (worse of SS and FF)
     - 0
     - 
     - 78,034
     - 
     - 22 min; the five worst paths run from ``sts_valid`` into the INIT count
   * - release-10
     - the same run, 12 threads
     - detailed route, passes 0 to 6
     - -42.9 (flow's extraction; ``template_store.apb_read_pf[1]`` into ``apb_regs.command_rdata``)
     - -0.201
     - -28.7 (worse of SS and FF)
     - 
     - 13,114, 1,537, 700, 15, 1, 1 and 0 after passes 0 to 6
     - 78,034
     - 
     - 44 min
   * - release-10
     - the same run, 12 threads
     - ECO round 1, routed (two route sessions)
     - -25.1 (flow's extraction; ``template_store.apb_read_pf[1]`` into ``apb_regs.command_rdata``)
     - -0.107
     - -3.0 (worse of SS and FF); shift-mode +4.2
     - 
     - 3,829, 92, 27, 1, 1 and 0 after the second session's passes 0 to 5
     - 78,602
     - 
     - 65 min: the first route session ended after 28 min with no access point on ``g_channel[3].g_bank[2].bank.entry0_addr[2]_reg/SE``, the second took 33 min
   * - release-10
     - the same run, 12 threads
     - ECO round 2, routed
     - -16.2 (flow's extraction; ``template_store.apb_read_pf[1]`` into ``apb_regs.command_rdata``)
     - -0.055
     - +0.9 (worse of SS and FF); shift-mode +8.5
     - 
     - 350, 26, 11, 5, 5 and 0 after passes 0 to 5
     - 78,624
     - 
     - 39 min, 30 of them the route; round 3's repair, with SLVT free, reached +10.0 ps of setup and +2.8 ps of hold in its own timing (six VT swaps, 26 nets touched), and the run was stopped in its route session
   * - release-10
     - the same run continued on commit 7eeb7c9, whose ECO stage keeps rounds 1 and 2 (newer than the stage's content stamp) and runs round 3 again from its repair, then on 5ba36a8 (signoff/pending emptied), 12 threads
     - ECO round 3, routed
     - +2.7 (flow's extraction, two corners in one session; ``template_store.apb_read_pf[1]`` into ``apb_regs.command_rdata``)
     - 0.0
     - +2.8 (worse of SS and FF); shift-mode +8.5
     - 
     - 0 after the route's last pass
     - 78,625
     - 
     - 45 min: repair 9 min (+10.0 ps, +2.8 ps, the same as in the stopped session), route 1,763 s; rounds 4 and 5 found nothing to repair (3 min each)
   * - release-10
     - the same run, final stage, stream and picture, 8 threads
     - final
     - 0.0 (flow's extraction)
     - 0.0
     - +2.8
     - 
     - 
     - 78,625
     - 
     - 6 min
   * - signoff-13
     - release-10's sign-off run, ``signoff run signoff/simeulue_cse.toml --release -j 13`` on commit 5ba36a8, from a clone beside the working checkout
     - sign-off with the release bars
     - -8.1 (func SS, ``sts_valid`` into ``side_effect.init_drain[3]_reg``, 3 of 34,181 endpoints, 16.1 ps in all)
     - -0.016
     - 
     - 
     - drc and lvs pass; routing not reached
     - 78,625
     - 
     - stopped by hand after 6,274 s, in its routing check: slack had failed and every other check that had reported passed (25); own checks pass, 8 of 8
   * - release-10
     - the same run continued on commit 86db722: the trim stage (``flow/lib/trim.tcl``) on ECO round 5's database, 8 threads for the swap session and 4 for each of the three check sessions
     - trim
     - +7.6 (func SS, sign-off's way of timing: one corner, the reference register nearest that corner's mean)
     - 0.0
     - +2.8 func FF, +8.5 shift FF, +21.7 shift SS, +14.7 func SS
     - 
     - 
     - 78,625; four more cells swapped to SLVT
     - 
     - 4 min: -8.1 ps before the first swap, as in signoff-13
   * - release-10
     - the same run, final stage, stream and picture again on the trim stage's database (commit 86db722), 8 threads
     - final
     - 0.0 (flow's extraction, two corners)
     - 0.0
     - +2.8
     - 
     - 
     - 78,625
     - 
     - 7 min
   * - signoff-14
     - release-10's sign-off run after the trim stage, ``signoff run signoff/simeulue_cse.toml --release -j 13`` on commit 86db722, from a clone beside the working checkout
     - sign-off with the release bars
     - +7.6 (func SS, ``sts_valid`` into ``side_effect.init_drain[3]_reg``)
     - 0.0
     - +2.8 at FF, +14.7 at SS, both modes
     - 
     - drc, lvs and routing pass
     - 78,625
     - 12,932
     - SIGNOFF FAIL on record alone (excepted_endpoints 171 against 175 in release 1.0's runs/signoff.csv); 28 pass, lock judged and passed; own checks pass, 8 of 8; 7,164 s
   * - record-14
     - ``signoff run signoff/simeulue_cse.toml --only exceptions --record -j 13`` on commit 86db722 in release-10's clone, on its trimmed final database, own output folder
     - record renewal
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - exceptions passes (9 exceptions over 171 endpoints); record N/A, three figures written to runs/signoff.csv; 3,212 s
   * - signoff-15
     - ``make signoff SIGNOFF_ARGS="--release -j 13"`` on commit 33ba46f in release-10's clone and build (runs/signoff.csv as renewed by record-14, signoff/pending empty); the content stamps found every stage up to date
     - sign-off with the release bars
     - +7.6 (func SS, ``sts_valid`` into ``side_effect.init_drain[3]_reg``)
     - 0.0
     - +2.8 at FF, +14.7 at SS, both modes
     - 
     - drc, lvs and routing pass
     - 78,625
     - 12,932
     - SIGNOFF PASS: 29 pass, record 17 of 17, lock judged and passed; own checks pass, 8 of 8; every figure of report.json equal to signoff-14's but the RTL simulation time; 7,190 s
