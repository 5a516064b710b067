Placed timing of the trial netlist
==================================

The first synthesis of the full RTL gave 64,885 cells (15,780 flops, 378
clock gates, 20 macros) and 68,522 um2, of which 59,810 um2 are macros. The
plan had estimated 50,000 cells as placed. Most of the difference is the PF
register file, which grew from about 1,200 to 2,560 flops when the PF's BARs
and AER registers moved into it (design review S1), with its two read ports,
and the template holding registers. Eight merge units in place of sixteen
would save only the merge and SEC-DED logic of eight banks, about 5,000
cells, and would halve the dual-issue banks, so ``MERGE_UNITS`` stays at 16
and the plan now carries the measured count.

place-1: the first placement
----------------------------

The first detailed placement (no timing repair, ideal clocks) missed by a
third of the period. Nearly every failing endpoint in the hub shared one start
point:

::

    Startpoint: apb_regs.slot_addr[3]_reg
    Endpoint: pf_regs.g_pf[3].g_register[9].register_value[21]_reg
        24  172  894 v place10264/Y (BUFx5_ASAP7_75t_R)
                -338   slack (VIOLATED)

    unit            worst ps  failing   total ps
    pf_regs           -338.0     2508  -677950.3
    completion        -330.9       37    -7837.7
    decoder           -320.4      133   -35270.2
    apb_regs          -310.6       44    -8607.6
    ports             -138.0      209   -21267.7

The APB debug read compared its slot with the read-modify-writes in flight,
and that compare decided in the same cycle whether the APB access or the
streams took the issue slot. The decision then ran into the merge of the PF
register file, whose 2,560 bits are spread over the hub, and into the
completion record and the decoder's copies of the registers. The second family
started at ``rst_n``, which reset about 1,000 flops across the block straight
from the west pin, and reached ``evt_valid`` on the east edge through one
gate.

The fixes went into the RTL. The APB access now books the issue slot a cycle
ahead from flops, a PF register write is registered and merged locally a cycle
later (the completion reads the register a cycle later too, so the order is
kept), the core reset is registered once at the hub, ``evt_ready`` and
``cpl_ready`` reach only the head registers, and the interlock's slot, buffer
and existence checks are worked out a cycle ahead. ``rst_n`` got a 100 ps
budget in place of 200 ps, because the gated east valids need 325 ps to cross
the block.

place-5: bank logic held in its channels
----------------------------------------

The first placements put nearly all bank logic in the hub band and left the
channels empty, so the bank's macro pins were reached over the macros. An
inclusive region per channel and tier now holds each bank's flops, and repair
buffers inside a tier join the nearest channel region before legalisation
(the detailed placer had failed on 987 such buffers with DPL-0036). The banks
and stations then passed with at least 90 ps to spare, while the hub, still on
an intermediate RTL, was at -218 ps.

place-6: the pipelined hub with timing repair
---------------------------------------------

With the pipelined hub and ``repair_timing`` after ``repair_design`` in the
placement stage, setup closed at placement.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - cells
   * - place-1
     - -338.0
     - -752.1
     - 2,968
     - 66,981
   * - place-6
     - +10.8
     - 0
     - 0
     - 63,101

These figures rest on the SRAMs' typical-only Liberty with a 10% derate, so
they are estimates. Clocks are still ideal, and hold is not repaired until the
clock tree is built.
