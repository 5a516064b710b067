Simeulue-CSE design review
==========================

Before any design work the plan was reviewed by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it step by step, recomputed its budgets and reported only faults that they
could show. The table keeps each fault with its failing case, its fix and the
test or run that covers it. A second reading of the plan gave rows S1 to S6,
and the model checking of the pipeline and the APB handshake gave rows M1
and M2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's SRAM models OR a write into the old word and drive X on
       ``rd_out`` in any cycle without ``ce_in``. An RW1C clear never clears
       and leaves a bad codeword, and a template entry that issue holds turns
       to X a cycle after its read.
     - high
     - A two-entry holding register behind each template macro, so no logic
       reads ``rd_out`` late. Sign-off's simulations correct the OR, and our
       four-state simulations use overwrite models.
     - ``+test=hazard`` (an entry held at issue for three cycles), the
       four-state reset simulation after a template clear
   * - R2
     - PF 0 has NumVFs 8 and VF Enable set. After a PF 0 FLR the host reads
       VF Enable as 0, yet VF 3 still decodes and completes successfully, and
       no VF Enable event is sent.
     - high
     - The SR-IOV registers are flops that the decoder reads directly. A PF
       FLR reloads them from the template and sends a VF Enable event when VF
       Enable was set.
     - ``+test=flr``
   * - R3
     - A Bus Master Enable write to VF 5, decoded just before a VF Enable
       clear took effect, waits out the sweep and then sets the bit in the
       fresh slot of a VF that is gone. A status-set issued at ``k`` writes
       its old word at ``k+6`` over a sweep write made at ``k+4``.
     - high
     - Issue holds after a write with the FLR or VF Enable code until it is
       applied, a sweep starts only when all earlier operations have written
       back, and issue checks again that the function exists.
     - ``+test=flr``, ``model/murphi/cse_bank_pipeline.m``
   * - R4
     - Command, a 64-bit BAR, Device Control, MSI-X control, SR-IOV Control,
       NumVFs and a 64-bit VF BAR already need nine slots. The ninth reads
       back its template value, so a VF BAR cannot be placed above 4 GB.
     - medium
     - A PF register file at the hub for the SR-IOV capability registers and
       First VF Offset. The slots keep the header, PCIe, MSI-X and AER
       dwords.
     - ``+test=model`` (every VF BAR, System Page Size and a 64-bit PF BAR
       pair written and read back)
   * - R5
     - The plan said in one place that requests wait during initialisation
       and in another that they are retried, so a configuration read either
       waited about 2 us or completed with CRS.
     - medium
     - Decode marks configuration requests for CRS and status-sets for
       dropping until initialisation ends, and both pass issue in order
       without a bank operation. Only function sweeps make operations wait.
     - ``+test=init``
   * - R6
     - ``rst_n`` falls before edge E while ``req_ready`` is high from its
       flop. The transfer completes at E, the same edge that clears the input
       registers, and the request is lost.
     - medium
     - Each ready and valid output is its flop gated by its domain's reset
       input. The reset inputs get input delays and the path is timed.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - R7
     - A one-cycle ``presetn`` pulse during a pending template read lets the
       APB side raise a new request, and the core answers it with the old
       read. A ``rst_n`` pulse shorter than a ``pclk`` period can go unseen by
       the APB side.
     - medium
     - On the APB reset the core drops a pending request and returns its
       acknowledge to zero, and the APB side waits for that after its
       reset. ``presetn`` lasts at least three ``pclk`` periods and ``rst_n``
       at least five, since the handshake model showed three too short for
       ``rst_n``.
     - ``+test=reset_apb``, ``+test=reset_core``,
       ``model/murphi/cse_apb_handshake.m``
   * - R8
     - Initialisation in 2,100 cycles needs 16 words a cycle, but the two
       operation buses carry two, so it would take 16,384 cycles and a PF FLR
       4,096.
     - medium
     - A sweep command broadcast on the spine, after which each bank writes
       its share from a local address counter without a read.
     - ``+test=init`` and ``+test=flr``, which check the cycle counts
   * - R9
     - All four PFs sat in bank 0, so status-sets to PF 0 to PF 3 in turn
       beside configuration traffic to other banks ran at half rate, although
       they met the throughput condition.
     - medium
     - ``bank = vf[3:0] ^ {pf, 2'b00}``, which puts the PFs in banks 0, 4, 8
       and 12.
     - ``+test=workload``
   * - R10
     - With single-port banks, an access issued three cycles after a
       read-modify-write to the same bank waited for the port. Random traffic
       that met the throughput condition lost about one access in eight.
     - high
     - A two-entry write buffer per bank with forwarding. Reads take the port
       first, the hub holds only when a buffer would overflow, and the
       specification states the single-port limit in the throughput
       condition.
     - ``+test=workload`` (2.0 accesses a cycle), ``+test=hazard`` (the
       five-write burst)
   * - R11
     - A spare station between a bank's read and its write-back moves the
       write of an operation issued at ``k`` to ``k+7``, and an access to the
       same slot issued at ``k+4`` reads the old word.
     - medium
     - A spare station goes only before the bank input register or on the
       return path, and the interlock window follows the read-to-write
       distance.
     - ``model/murphi/cse_bank_pipeline.m``, ``+test=hazard`` and
       ``+test=latency`` at the final stage count
   * - R12
     - A VF FLR scanned all 128 template entries of the image to find eight
       slots, and issue held all banks for at least 128 cycles.
     - medium
     - A slot table in flops per PF and image, written at template load, so
       a VF FLR takes about 20 cycles.
     - ``+test=flr`` (a VF FLR amid traffic to other functions)
   * - S1
     - Eight slots cannot hold a PF's registers. With only the SR-IOV
       registers in flops, a PF with two 64-bit BARs and AER still has 14
       writable dwords for its eight slots.
     - medium
     - 20 registers of 32 bits per PF, which the template assigns to dwords.
       Registers 0, 1 and 2 have the fixed uses that the decoder needs.
     - ``+test=apb``, ``+test=model``
   * - S2
     - PF 0 and PF 1 both have VFs enabled. The host clears VF Enable of
       PF 0 and, ten cycles into that sweep, of PF 1. SR-IOV Control is a PF
       register, so the second write needed no bank and passed issue while
       the only sweep engine was busy, and PF 1's VFs kept their old state.
     - high
     - From the issue of a write that starts a sweep until the sweep ends,
       issue holds all operations that need a bank slot or a PF register in
       both streams, and APB writes to the PF registers wait.
     - ``+test=flr``
   * - S3
     - A VF FLR write finds a double error in its slot and completes with
       completer abort without writing. Issue waited for a value that was not
       applied and stopped, with the event entry still reserved.
     - high
     - The hold ends on any outcome of the write. On an abort the event entry
       is released with no event and no sweep.
     - ``+test=ecc``
   * - S4
     - The FLR code covers the whole Device Control dword, so a driver that
       only changed Max Payload Size reset its function and sent an FLR
       event.
     - high
     - The FLR event and sweep follow only a write in which an enabled byte
       sets Initiate FLR (``be[1]`` and ``data[15]``). Other writes free the
       event entry.
     - ``+test=model`` (Device Control writes with ``be[1]`` or bit 15
       alone, and a Device Status clear with byte enables 0100), ``+test=flr``
   * - S5
     - The decoder placed PF ``p`` at ``pf0_rid + p``, but nothing supplied
       ``pf0_rid``. After enumeration on bus 0x3A all requests completed with
       unsupported request.
     - high
     - A captured bus register, loaded from ``rid[15:8]`` by a configuration
       write that decodes to a PF, with PFs found at functions 0 to 3 on any
       bus. APB can also read and write it.
     - ``+test=decode``
   * - S6
     - The host sets VF Enable and reads VF 1 in the next cycle. The read is
       decoded before the write is applied at issue, so it completes with
       unsupported request and the VF looks absent.
     - medium
     - A configuration write that decodes to PF register 0 or 1 holds decode
       of the next configuration request until it is applied. Status-sets are
       judged only at issue.
     - ``+test=decode``

   * - M1
     - The handshake model resets the core for three ``pclk`` periods while
       an APB request is raised. The APB side fails the access, but the core
       leaves reset before it sees the request fall, and serves it.
     - medium
     - ``rst_n`` lasts at least five ``pclk`` periods (an integration rule),
       the held APB words survive ``presetn`` and the core's reply survives
       ``rst_n``.
     - ``model/murphi/cse_apb_handshake.m``, ``+test=reset_core``
   * - M2
     - The pipeline model issues a configuration read to one bank in every
       cycle beside a status-set to the same bank. The status-set waits for
       as long as the reads go on, where the specification said one cycle.
     - low
     - None in the design, since error logging queues its own events and
       configuration traffic to one bank does not last. The specification
       now states the wait.
     - ``model/murphi/cse_bank_pipeline.m`` (bounded wait once the reads
       stop)

The reviewers also recomputed these parts of the plan and found them sound:
the 11-cycle latency table, the macro sizes, the pin positions and
orientations, the 242.6 um tier in a 250 um core, the 53% utilisation
arithmetic, the pin counts per edge, the SRAM and port timing budgets at SS,
the merge equations and the routing-ID formula.


Review of the first layout
--------------------------

After the first whole sign-off run (signoff-2) the landed records, scripts
and layout pictures were read again, without running the flow, and gave
rows C1 to C8. Each row names the runs that followed it (runs/closure.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The global placer centres the PF register file in the channel-1
       crossing of the hub, between the template pairs. With the clock
       gates' trees, the balancing delay cells and the hold buffers those
       10 um squares reach 81.6% cell area, and all 15 markers left after
       pass 4 of run route-6 lie there.
     - high
     - Open. Regions beside the template macros made the global placer
       diverge or cost 270 ps of setup (runs grt-7 to grt-13). The
       crowding itself came mostly from the clock tree and the hold
       buffers of the scan links (C2, C3): hold repair at the tree now adds
       703 cells, where it added about 6,400. Left where the placer puts
       it, the file lies in bit slices, so the 32 registers behind one PF
       clock gate spread over up to 100 um and their leaf nets broke the
       60 ps clock slew at TT on 2,120 PF register clock pins (run
       signoff-4); the clock tree now splits such leaf nets by location
       (run cts-15). The densest squares stay at 82 to 90% after repair
       (channel-3 north and channel-2 south mouths, run grt-15), and the
       router still ends in them without markers.
     - runs grt-7 to grt-13, ``scripts/cell_density.py`` at global route
       (grt-14, grt-15), run signoff-4 (clock slew)
   * - C2
     - The gated branches are balanced with HB1 to HB4 delay cells, the
       hold skew reads 112 ps at FF, and one branch moves 90 ps after
       balancing. The HB cells scale from SS to FF by 1.73 to 1.78, the
       BUFx12 tree buffers by 1.60 to 1.65, which explains about 7 ps of a
       150 ps chain, not 112. The trace showed the cause:
       ``insert_buffer`` left each chain beside the branch's driver, so the
       last weak delay cell drove the whole wire to a PF clock gate (12 fF,
       227 ps of slew, the branch 270 ps late, run grt-9).
     - high
     - Each delay cell is moved onto its branch's handle as it goes in.
       In crowded squares the legaliser still pulled a chain apart (a
       channel-3 branch 100 ps late after repair in run grt-12), and
       legalising after each round of balancing (run cts-14) moved the
       target up by 70 ps. Settling rounds after the legalisation (commit
       6c09e28) hold the target, take a delay cell out of each late branch
       and add cells to early ones, and the tree is locked while repair's
       cells are legalised: the branches' mean arrivals at SS after repair
       spread 588.7 to 637.5 ps where they spread 598.6 to 757.4 ps, the
       latest register clock arrival at SS fell from 675.6 to 623.7 ps,
       the FF hold skew that ``report_clock_skew`` gives from 134.8 to
       118.7 ps, and the tree's hold cells from 4,211 to 4,090 (runs
       empty-2 and cts-17). Open: about 60 ps of each long path is the 5%
       derate on the two clock paths below their common part, from an
       insertion of about 600 ps at SS (route-11's worst path).
     - runs grt-9, grt-12, cts-14 and cts-17 (``4_cts_balance.rpt``,
       ``4_cts.clock.rpt``, ``report_clock_latency``)
   * - C3
     - The chains are stitched by location before the tree, so neighbouring
       flops hang on different leaf nets, and most hold buffers sit on the
       ``QN`` to ``SI`` links.
     - medium
     - After the tree each run of flops between lockup latches keeps its
       ends and is ordered by leaf net, so links between leaf nets fall
       from 10,283 to 3,178. The chain lengths do not change.
     - run grt-12 (``4_cts_scan_order.rpt``, hold repair at the tree),
       ``scripts/scan_shift.sh`` on the global-route netlist
   * - C4
     - The layer adjustments were cut to 0.1 on M4 to M7 to clear six
       overflowed gcells, and the router then found 27,322 markers after
       its first pass.
     - medium
     - 0.25 on M4 and 0.2 on M6, where the spine and the hub's east-west
       buses run. M5 and M7 stay at 0.1, because from 0.15 up the global
       router stops with GRT-0229.
     - runs grt-12 and grt-14 and the adjustment trials on the grt-9
       database; run route-7 (markers where the cells are densest)
   * - C5
     - The worst setup path of signoff-2 runs from ``pf_regs.a_select_q``
       through the PF register file's read multiplexer into
       ``apb_regs.command_rdata`` (-87.7 ps at SS).
     - medium
     - A register stage on the PF register read in ``cse_apb_regs``, one
       more APB wait state (interface, changes after the freeze).
     - run function-1 (bench, coverage, mutants); run signoff-3 (partial),
       where no PF register read is among the five worst setup paths and
       the APB read of a template word is now the worst (-59.4 ps)
   * - C6
     - ``bank_op_a_ret`` and ``bank_op_b_rmw`` are listed as retimed, but
       their D input is a constant 1. They carry no information.
     - low
     - The station registers and the issue unit's constant outputs are
       removed, the banks' inputs tied at the top, and the ``[[retimed]]``
       entry dropped.
     - run function-1 (lock, design, bench, mutants, coverage pass)
   * - C7
     - ``make signoff`` from an empty build takes longer than a working day
       on this machine (global route 31 min, the router over 5 h, sign-off
       2 h 43 min at six jobs).
     - medium
     - Met by run release-4 (below). Stage wall times are in the runs
       table. From an empty build
       the stages to the routed database take 1 h 49 min (run empty-2:
       clock tree 19 min, global route and repair 21, detailed route 53);
       with the settling rounds and the 20 ps global-route margin the clock
       tree took 19 min, the global route 27 and the detailed route 55
       (runs cts-17, grt-18, route-11). Each ECO round that takes every
       wire off takes 52 to 60 min (runs eco-5, eco-8), the final stage,
       stream and picture 6 to 12 min, and a sign-off run without the
       function group 2 h 16 min at six jobs (run signoff-4). ``make
       signoff`` from an empty build has not been timed to its end; a
       whole sign-off run at fourteen jobs had reached power at 5,484 s
       when it was stopped (run signoff-7). Run release-1, ``make
       signoff`` from an empty build on commit eb2b95d, took 3 h 46 min to
       the end of ECO round 1 (synthesis to detailed placement 25 min,
       clock tree 27, global route 39, detailed route 63, ECO round 1 71)
       and then stopped in round 2 on GRT-0703, so by its times the whole
       comes to about 7 h 15 min, over the aim; the ECO rounds that take
       every wire off are the largest part (runs/closure.rst). The ECO
       rounds now take off only the touched nets' wires: a round took
       48 min on release-1's route (run eco-9: repair 9, route 34), and
       ``make signoff`` runs the views and their read-back beside the
       sign-off run instead of before it. Run release-3, ``make signoff``
       from an empty build on commit b640842, reached the sign-off run in
       2 h 16 min (synthesis to detailed placement 11 min, clock tree 15,
       global route 19, detailed route 23, ECO rounds 63, final stage,
       stream and picture 5), and its sign-off run at 13 jobs (signoff-9)
       took 1 h 11 min to its verdict, so the whole took 3 h 28 min,
       inside the aim. The sign-off step of that ``make signoff`` was
       stopped after 13 min and run again with ``--record``, which that
       time leaves out (runs/signoff.rst). Run release-4, ``make signoff
       SIGNOFF_ARGS="--record -j 13"`` from an empty build on commit
       fa616aa, ran uninterrupted to its verdict in 3 h 25 min: 2 h 22 min
       to the sign-off run (synthesis to detailed placement 11 min, clock
       tree 14, global route 14, detailed route 23, three ECO rounds 78,
       final stage, stream and picture 3) and 1 h 3 min of sign-off
       (signoff-10).
     - runs table
   * - C8
     - No SLVT cell is used, against a cap of 25%.
     - low
     - SLVT goes only on paths that a report shows to need it, in the
       ECO round, with ``scripts/check_slvt.py`` holding the cap.
       Allowing SLVT after an LVT repair in the same session changed two
       cells and not the worst path, which misses by clock skew (run
       probe-1). Run eco-8 met setup on the flow's extraction without
       SLVT. Release-6's route (make signoff from an empty build on
       v1.0) still missed by 10.0 ps after two ECO rounds, on a path of
       14 LVT gates that repair could neither size nor rebuffer
       (runs/closure.rst); from commit a3a99d6 setup repair may use SLVT
       from ECO round 3 on (``eco(slvt_round)``), and two VT swaps met
       that path (probe-15, run release-8: +10.7 ps after the route).
       From commit 86db722 the trim stage swaps cells to SLVT on the
       paths below 5 ps in sign-off's way of timing; on run release-10
       it swapped four, and the final database holds ten SLVT cells
       (0.0% of 78,625).
     - runs probe-15, release-8 and release-10, ``scripts/check_slvt.py``
