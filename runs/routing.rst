Routing
=======

Global route, run grt-1
-----------------------

The first global route started from the cts-2 database with the layer
adjustments of the draft flow, 0.5 on M2, 0.4 on M3 and 0.15 on M4 to M7. Its
first pass ended in a few minutes, and then the router's extra passes ran on.
After 41 minutes it was in pass 19 of 50, each pass slower than the last, and
the run was stopped. A probe of two passes on the cts-3 database showed how
little was left::

    M4             1914408        252915           13.21%             1 /  0 /  1
    M6             2627354        198331            7.55%             1 /  0 /  5
    Total         13219228       1978681           14.97%             2 /  0 /  6
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 11%

Six gcells overflowed by one track each, all in the hub between the template
macros and the PF register file (x 110 to 149 um, y 217 to 222 um), on the
horizontal layers, where the M6 straps of the grid already take part of the
capacity. The whole block uses 15% of the routing resources.

Global route, run grt-2
-----------------------

With 0.1 on M4 to M7 and at most 20 extra passes (commit 7ee3784), the route
of the cts-3 database has no overflow after 181 s. Repair on the global-route
parasitics runs inside an incremental route.

.. list-table::
   :header-rows: 1

   * - grt-2
     - setup WNS (ps)
     - setup TNS (ns)
     - hold (ps)
     - cells
   * - before repair
     - -155.5
     - -5.59
     - -5.7
     - 80,106
   * - after repair and the incremental route
     - -45.6
     - -0.08
     - -4.2
     - 80,280

Before repair the misses were in the decoder (34 endpoints, worst -155.5 ps),
the top-level registers (17) and the APB register file (10). Afterwards three
units still miss::

    unit                                       worst ps  failing     total ps
    apb_regs                                      -45.6        2        -46.5
    top                                           -19.9        1        -19.9
    decoder                                        -4.7        2         -9.2

The worst path runs from ``pf_regs.a_select_q[41]_reg`` to
``apb_regs.command_rdata[19]_reg``, the PF register read for a debug access.
Repair reached +1.3 ps before the legaliser and the incremental route, which
then took 47 ps back.

Detailed route, run route-1
---------------------------

Run route-1 is ``make route`` on commit 83548ab, from the grt-2 database, at
14 threads. That flow placed fill and decap ahead of the router, 248,269
cells on top of the 80,280 standard cells. The router's first pass went
slowly and took more memory than the whole flat block was expected to need::

    Completing 80% with 19753 violations.
    elapsed time = 00:53:42, memory = 35773.41 (MB).
    Completing 90% with 20844 violations.
    elapsed time = 01:03:33, memory = 37026.00 (MB).

The run could not end in the time left for this pass and was stopped in
its first pass, so there is no routed database yet.

Run route-2 is the same stage on commit 43c4609, which places only filler
cells and only after routing (``flow/lib/final.tcl``), since decap cells
have M1 shapes of their own that can break spacing to routed wires. It went
no faster, so the fill was not the cause::

    route-1   Completing 20% with 3200 violations.   elapsed time = 00:06:11, memory = 22341.50 (MB).
    route-2   Completing 20% with 3191 violations.   elapsed time = 00:07:59, memory = 20126.70 (MB).

Route-2 shared the machine with a CI run, which accounts for its slower
start. It too was stopped in its first pass. The next step is to find where
the first pass spends its time and leaves its 20,000 violations: a report of
the markers after the first pass (``-drc_report_iter_step``), read against
the congestion of run grt-2, the clumps of hold buffers and delay cells in
the hub, and the SRAM pin edges.

Detailed route, run route-3
---------------------------

Run route-3 is ``make route`` on commit 8218d67 (the same flow and the grt-2
database, with ``-drc_report_iter_step 1``), at 14 threads on an otherwise
quiet machine. Its first pass (iteration 0) ran to the end::

    Completing 50% with 10520 violations.   elapsed time = 00:30:30, memory = 25189.59 (MB).
    Completing 90% with 20896 violations.   elapsed time = 01:10:25, memory = 33619.80 (MB).
    Completing 100% with 22467 violations.  elapsed time = 01:37:59, memory = 33909.76 (MB).
    [INFO DRT-0199]   Number of violations = 31082.
    [INFO DRT-0267] cpu time = 16:40:09, elapsed time = 01:38:06, memory = 33233.65 (MB), peak = 36995.19 (MB)

The markers of the first pass, by kind and layer (the router's own table)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    582      0    967      0     88      0     91      0
    EOL                  0    937      0    306      0    301      0     88      0     33      0     14
    Metal Spacing      101    593      0   2134      0   1348      0    776      0    253      0     79
    Recheck             15   4112      0   2805      0   1131      0    416      0    110      0     26
    Short                0   1763     57    684     35    981     93    826     28    274     27     55
    eolKeepOut           0   5520      0   1027      0   1645      0    540      0    168      0     51

Wire length after the first pass is 1.13 m (M2 0.127, M3 0.288, M4 0.153, M5
0.277, M6 0.106, M7 0.179 m) with 920,664 vias. The tenths of the pass took
from 2.5 to 27.5 minutes; the last tenth alone took 27.5 minutes, so a few
regions hold most of the work. The pass wrote no marker report of its own
(the per-iteration report appears only after later passes), so the markers
have not yet been placed on the layout. The second pass was a tenth through
after 7 minutes at 36 GB, and the run was stopped there: at that pace the
router would not have finished within the time set for this pass.

Detailed route, run route-4
---------------------------

Run route-4 is ``make route`` on commit df2fa78, where the router stops after
its first pass (``route(end_iteration)`` 0), from a global route made again
on that commit (run grt-3: the same figures as grt-2, setup -45.6 ps, TNS
-0.08 ns, hold -4.2 ps, 80,280 cells, no overflow). The first pass repeated
route-3's exactly, 31,082 markers, in 89 min 52 s at 14 threads (peak 36.1
GB); the stage took 5,850 s in the router. This is the routed database of
the first whole sign-off run (runs/signoff.rst).

Where the markers are
~~~~~~~~~~~~~~~~~~~~~

``scripts/route_markers.py`` bins the router's marker report
(``reports/5_2_route_drc.rpt``) in 10 um squares::

    31082 markers
    by kind: Lef58EolKeepOut 8951, Recheck 8615, Metal Spacing 5284, Short 4583, Lef58CutSpacingTable 1728, Lef58SpacingEndOfLine 1679, Cut Short 240, Corner Spacing 2
    by layer: M1 116, M2 12925, M3 6956, M4 5407, M5 2647, M6 838, M7 225, V2 57, V3 617, V4 1060, V5 116, V6 118
    busiest 10 um bins (x, y of the lower left corner in um):
        150.0   210.0  1915
        160.0   210.0  1515
        150.0   200.0  1125
        160.0   200.0  776
        170.0   210.0  696
        140.0   200.0  536
        170.0   220.0  375
        170.0   200.0  357
    402 bins hold markers; the busiest tenth of them hold 43% of the markers

Eight squares at x 140 to 190 um, y 190 to 230 um hold 7,300 of the 31,082
markers, and the router's slow last tenth of the pass is spent there. A count
of the cells in that 50 x 40 um area of the route-4 database (an OpenROAD
query, not a committed script) gives 8,250 cells covering 64% of it: 1,358
scan flops of ``pf_regs`` (the PF register file), 1,846 BUFx2 (hold and
repair buffers), 451 BUFx12 and 258 BUFx6f of the clock trees of the PF
register file's clock gates, and the read multiplexers (1,276 OAI21, 650
OA22). The second cluster of the PF register file, x 40 to 90 um, y 300 to
340 um, has 7,378 cells at 56% with 1,244 scan flops and 495 BUFx12, and
also stands among the busiest squares. A channel of the state banks (x 20 to
70 um, y 100 to 140 um) holds 809 cells at 5%.

So the first pass is slow and leaves most of its markers where the PF
register file packs its flops, their clock buffers and the hold buffers of
their paths at about four cells per square micron. The next flow change is
to spread that logic before the clock tree (a lower density or padding for
the PF register file's cells, or a partial placement blockage over its
area) and to see why its paths take so many hold buffers, judged at global
route by the cell density there, and then to route to the end.


Spreading the PF register file, runs place-8 to grt-4
-----------------------------------------------------

``scripts/cell_density.py`` bins the standard-cell area of a database in the
same 10 um squares as the marker script. On the route-4 database (grt-3
placement) the busiest square held 94.2% cell area, and every one of the
twelve busiest stood at 73% or more; at detailed placement (run place-7)
the same squares had held at most 63%. Standard cells fill only 15.6% of
the core's free area (core less macros), so the placer's target density of
0.62 let the register file pack itself, and the clock tree and hold repair
then added about a third again in those squares (166 clock cells in the
busiest one: 1,268 dummy loads in the design, five BUFx12 on each PF
register's clock gate, and the delay cells that balance the gates).

Changes, all judged at global route (run grt-4, runs/runs.rst):

* Placement density 0.45 (commit 7618783): the busiest square after
  detailed placement holds 44.7% (63.3% in place-7), with setup met and
  hold -8.4 ps before the tree.
* No dummy loads on the clock trees (commit bc188d3).
* Hold repair may use the delay cells HB1 to HB4 (RVT), which every other
  step keeps out (commit bc188d3): 6,460 HB4xp67 and 2 BUFx2 went in at the
  tree and global route, against 9,299 BUFx2 in grt-3; their area is about
  the same (659 against 679 um2), the cell count a third lower.
* Hold repair runs a second time with test_mode and scan_en at 1, so that
  the APB branch's shift-mode hold (the core clock through the APB clock
  multiplexer) is repaired in the flow (commit bc188d3); at the tree it
  found 33 endpoints, worst ``apb.acknowledge_sync.first_stage_reg/D`` at
  -46.5 ps, and mended them with 34 cells.

The result at global route (grt-4): 77,259 cells (80,280 in grt-3), no
overflow, setup -83.2 ps (TNS -1.21 ns) and hold -17.5 ps; the busiest
squares are now a channel of the south tier's bank logic (x 150 to 170 um,
y 150 to 170 um, 73% to 83%, 172 to 188 scan flops each, confined to the
channel's region) and the PF register file's clock gates (x 90 um, y 240
um, 82%: 53 ICGs, 64 BUFx12 gate roots and 78 balance cells in one
square). No square of the PF register file's flops and multiplexers is
among the ten busiest.

Global route on these changes stopped twice in its incremental route after
repair with GRT-0229 (a vertical edge usage of 65535, a count that wrapped
below zero). A probe that closed the incremental window after each repair
step passed repair_design, setup repair and both hold repairs, and stopped
at the legalisation (join_regions and detailed_placement, which moves most
of the 65,000 cells a little). The stage now routes the whole design again
when the incremental route stops (commit ae2e8b8). That whole route takes
the slack from +0.1 ps, as repair left it on its incremental routes, to
-83.2 ps: repair was judged on routes that were then replaced.

A second probe on the cts-4 database ran the stage's repair as committed
and then legalised with the 76,860 cells that repair had left unchanged
locked, as the ECO round does, so that only the new and resized cells
moved (total displacement 401 um, at most 22.7 um). The incremental route
then ended cleanly, with no overflow, and the slack at global route was
-14.6 ps setup (TNS -37 ps) and -4.9 ps hold. Both stages now legalise
that way (commit ed497ad); the whole route stays as a fallback.

Global route with locked legalisation, run grt-5
------------------------------------------------

Run grt-5 is ``make grt`` on commit ed497ad, from run place-8's globally
placed database: scan insertion with the gated scan outputs (run place-9),
the clock tree (run cts-5, hold +5.3 ps at FF after its repair, 6,634 hold
endpoints found and mended) and global route, whose repair now legalises
with the 76,884 unchanged cells locked. The incremental route ended without
the fallback and without overflow (1.53 m of global wire, 16.95% of the
routing resource used). Slack went from -90.6 ps setup (TNS -1.35 ns) and
-8.9 ps hold before repair to -3.2 ps setup (TNS -3.6 ps) and -3.2 ps hold
after it, in 457 s of repair, with 77,190 cells (6,397 HB4xp67 and 2 BUFx2
of them hold cells). The busiest 10 um squares are the PF register file's
clock gates (81.6%) and a channel of the south tier's bank logic (73% to
81%), as in grt-4. This is the database that the detailed router is to
take next; it has not been routed in detail.

Detailed route of the grt-4 database, run route-5
-------------------------------------------------

Run route-5 is ``make route`` on commit ae2e8b8 (the router to its last
pass, 8 threads) from the grt-4 database. A first start at 14 threads was
stopped by the kernel for memory a fifth of the way through the first pass
(23 GB beside a sign-off run holding 20 GB), which is why the router now
runs at 8. The first pass took 1 h 57 min and left 27,937 markers (peak
29.3 GB)::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    360      0   1544      0     84      0     76      0
    EOL                  0      0    818      0    187      0    269      0     94      0     25      0      7
    Metal Spacing       93      0    519      0   1678      0    947      0   1255      0    120      0     74
    Recheck              9      0   3405      0   2214      0   1079      0    423      0    114      0     21
    Short                0      1   1496     60    657     52    583    162   1265     16    182     17     82
    eolKeepOut           0      0   5226      0    611      0   1371      0    627      0     93      0     21

Against route-4 on the packed placement (31,082 markers: end-of-line
keep-out 8,951, recheck 8,615, spacing 5,284, shorts 4,583, cut spacing
1,728, end-of-line 1,679), spreading the PF register file took only a tenth
off the first pass's markers, and the kinds and layers are much the same.
So the first pass's markers are not mostly a matter of cell density; what
decides the route is how fast the later passes clear them, which this run
had not shown when it was stopped in its second pass to land this record
(no database was written). The pass gives no marker report of its own, so
the markers were not placed on the layout. The next route starts from the
grt-5 database (setup -3.2 ps at global route), and should run alone on
the machine, at 14 threads if its memory allows.

Global route from an empty build, run grt-6
-------------------------------------------

Run grt-6 is ``make grt`` from an empty build on commit fe40aba, whose flow
files through global route equal commit ed497ad's: synthesis, floorplan,
global placement, scan insertion, detailed placement, the clock tree and
global route took 31 minutes. Every stage gave the figures of runs synth-2,
place-8, place-9, cts-5 and grt-5 again (at global route: setup -3.2 ps,
TNS -3.6 ps, hold -3.2 ps, 77,190 cells, no overflow), so the flow repeats
exactly at its pinned thread count.

Its densest 10 um squares (``scripts/cell_density.py``)::

        bin (um)   area   seq  hold clock  logic
          90,240  81.6%   118    50   143    149
         150,150  80.9%   186    41    25     46
         150,160  78.5%   175    40    36     52
         160,160  73.5%   142    58    51     86
          90,210  67.1%    71    40    93    166
         160,150  66.9%   142    50    27     60
          90,260  64.3%    67    50    69    158

The squares at x 90 um lie in channel 1 where it crosses the hub band
between the two template macro pairs, and hold the PF register file's
clock gates with their gate-root buffers and balance delay cells; those at
x 150 to 170 um, y 150 to 170 um are bank logic held in the south tier's
channel 2 region.

Detailed route of the grt-6 database, run route-6
-------------------------------------------------

Run route-6 is ``make route`` on commit a3f9f8c (the router to its last
pass, ``ROUTE_THREADS`` 12) from the grt-6 database. For parts of it the
machine also ran a two-thread self-test run, the two probes below (three
and eight threads) and a CI run. The
router's passes, from its own log::

    pass   markers   time      peak memory
    0      27,322    42:53     32.1 GB
    1       3,602    58:58     36.0 GB
    2       2,050    38:06     36.0 GB
    3          91    24:40     36.0 GB
    4          15  1:36:40     36.0 GB

The first pass left the same kinds and about as many markers as in runs
route-4 and route-5, and the next three passes cleared all but 91 of them.
At 12 threads the first pass took 43 minutes, against 1 h 57 min at 8
threads on the grt-4 database (run route-5). After pass 3, 74 of the 91
markers lay in the squares at x 90 um, y 210 to 270 um
(``scripts/route_markers.py`` on ``reports/5_2_route_drc.rpt-3.rpt``)::

    by kind: Metal Spacing 60, Lef58EolKeepOut 12, Lef58CutSpacingTable 8, Short 7, Lef58SpacingEndOfLine 3, Recheck 1
    by layer: M2 10, M3 37, M4 15, M5 8, M6 3, M7 10, V3 1, V4 4, V5 1, V6 2
        90.0   240.0  40
        90.0   210.0  21
        90.0   260.0  9
       100.0   210.0  6

so the densest square of the clock gates (81.6%) holds what is left.
Pass 4 reached half its work in 6 minutes and then ran mostly on one
thread, one region's worker alone (1 h 54 min of processor time in 1 h 37
min). It left 15 markers, all in the same squares (x 90 to 100 um, y 210 to
270 um; 9 metal spacing, 3 cut spacing, 3 end-of-line keep-out, on M2 to M5
and V4). Pass 5 then began on them, and the run was stopped in that pass
(at 70% of its work with 14 markers after 22 minutes, again mostly on one
thread), with no database written.

Two probes on the densest squares
---------------------------------

Both probes ran beside run route-6 on copies of the flow files in a scratch
folder, from the scan database of run grt-6; neither change is committed.

* Padding of one site on each side of every cell in each legalisation
  (detailed placement, the tree, and the legalisation inside global route):
  the densest squares stayed where they were (78.6% at x 90 um, y 240 um;
  80.0% at x 150 um, y 150 um), and the incremental global route after
  repair stopped (GRT-0116), so the stage routed the whole design again and
  ended at -102.2 ps setup and -13.3 ps hold.
* Each of the 384 clock gates moved to the centre of the registers it gates
  after detailed placement, then legalised: after the tree the square at
  x 90 um, y 240 um held the same 118 sequential cells and 142 clock cells
  (81.3%), since the registers of the PF register file that those gates
  serve are themselves centred in channel 1 where it crosses the hub. The
  probe was stopped before global route.

The 10 um square at x 90 um, y 240 um holds 53 clock gates (each driving
one BUFx12 gate-root buffer, 64 BUFx12 in all), 60 scan flops, 51 delay
cells of hold repair (HB4xp67, RVT) and 80 of branch balancing (HB1 to HB4,
LVT), and the PF register file's read multiplexers (60 OAI21, 32 OA22) (an OpenROAD query of the grt-6 database, not a committed
script). Neither probe moves that logic out of the 20 um channel between
the template macro pairs; that needs a floorplan change, such as room for
the PF register file in the emptier parts of the hub band, which has not
been tried.
