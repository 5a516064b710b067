Simeulue-CSE plan
=================

Simeulue-CSE is the configuration space engine of one x16 host controller of
the SmartNIC. It answers type-0 configuration reads and writes for four
physical functions (PFs) and up to 1,023 virtual functions (VFs) per PF, 4,092
VFs in all, with a VF stride of 1. The block is one flat level,
``simeulue_cse``, in ASAP7 with a 1.0 GHz core clock, planned at about 50,000
standard cells and 20 SRAM macros. What it does at its ports and registers is
given in the Simeulue-CSE interface specification. This plan says how it is
built. SR-IOV terms follow "PCI Express I/O Virtualization Explained"
(sections Configuration Space Mapping and Programming Registers).

Every dword of a function's configuration space at offsets 0x000 to 0x1FF is
described by a template entry. Each PF has one template macro, which holds a
PF image and a VF image shared by all of that PF's VFs. A dword that can
change keeps its value either in one of the eight 32-bit slots of its function,
stored with SEC-DED in 16 single-port state banks, or, for a PF, in a register
file of flops at the hub. A request is decoded from its routing ID, looks up
its template entry, and becomes a bank operation that the bank reads,
corrects, merges and writes back. Status-sets from error logging take the same
path in a second stream. Every access takes the same number of cycles, so
completions leave in the order of the requests.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - unit
     - module
     - job
   * - west port
     - ``cse_west_port``
     - input registers and skid buffers for the request and status-set
       streams, with ``req_ready`` and ``sts_ready`` driven from flops
   * - routing-ID decoder
     - ``cse_rid_decoder``
     - finds the function of a routing ID from the captured bus number and
       each PF's VF Enable, NumVFs and First VF Offset, comparing the four
       PFs in parallel
   * - template store
     - ``cse_template_store``
     - four template macros with their holding registers, one read per PF
       each cycle, shared by the two streams, the sweeps and APB
   * - PF register file
     - ``cse_pf_regs``
     - 20 registers of 32 bits per PF in flops, with the register table that
       maps dwords to registers
   * - issue and hazard interlock
     - ``cse_issue``
     - turns a request and its template entry into a bank operation, holds
       it for a slot hazard, a full write buffer or a sweep, and checks again
       that the function exists
   * - spine
     - ``cse_spine_station``
     - one station per channel, carrying the two operation buses and the sweep
       bus out and the return bus back
   * - bank and merge unit
     - ``cse_bank``, ``cse_merge_unit``, ``cse_secded_enc``,
       ``cse_secded_dec``
     - bank input register, read, correction, merge, encoding, write-back
       through a two-entry write buffer, and sweep writes without a read
   * - side-effect unit
     - ``cse_side_effect``
     - event queue, slot table, FLR and VF Enable sweeps, initialisation sweep
   * - completion queue
     - ``cse_completion``
     - in-order completions, with credits back to the west port
   * - APB slave
     - ``cse_apb``, ``cse_cdc_handshake``
     - template loading, control, debug reads and the clock crossing

The macros, clock gates, the test clock multiplexer and the synchronisers sit
behind wrappers (``cse_template_sram``, ``cse_state_sram``,
``cse_clock_gate``, ``cse_clock_mux`` and ``cse_sync``), so that the rest of
the RTL is free of library cells.

The hub precomputes the masks of an operation, so that the merge unit only
evaluates ``new = (old & ~we & ~clr) | (data & we)``. For a configuration
write the hub uses ``we = writable & ~rw1c & bytes`` and
``clr = rw1c & bytes & data``. For a status-set it uses ``we = mask & rw1c``
with ``data`` all ones and ``clr`` zero. A read has no write-back.

Function numbering and the bank map
-----------------------------------

A function number is ``f = {pf[1:0], vf[9:0]}``, where ``vf`` is 0 for the PF
and 1 to 1023 for its VFs. Function ``f`` lives in bank

    ``bank = vf[3:0] ^ {pf, 2'b00}``

at word address ``{f[11:4], slot[2:0]}`` (11 bits). A bank therefore holds 256
functions of eight slots, 2,048 words. Sixteen consecutive VFs of a PF fall in
16 different banks, and the XOR puts the four PFs in banks 0, 4, 8 and 12, so
status-sets to the four PFs in turn do not queue on one bank.

The bank number also gives the bank's place in the floorplan. Bits ``[3:2]``
are the channel (0 to 3, west to east), bit 1 is the tier (0 south, 1 north)
and bit 0 is the side of the channel (0 west, 1 east).

.. list-table:: Examples
   :header-rows: 1

   * - function
     - ``f``
     - bank
     - word address
     - channel, tier, side
   * - PF 0
     - 0x000
     - 0
     - 0x000 + slot
     - 0, south, west
   * - VF 5 of PF 1
     - 0x405
     - 5 ^ 4 = 1
     - 0x200 + slot
     - 0, south, east
   * - PF 2
     - 0x800
     - 8
     - 0x400 + slot
     - 2, south, west
   * - VF 1023 of PF 3
     - 0xFFF
     - 15 ^ 12 = 3
     - 0x7F8 + slot
     - 0, north, east

Eight slots are not enough for all of a PF's writable dwords, so each PF also
has 20 registers of 32 bits in flops at the hub (2,560 flops for four PFs). The
decoder reads three of them directly. Register 0 holds SR-IOV Control and
Status (VF Enable in bit 0), register 1 holds NumVFs and register 2 holds First
VF Offset and VF Stride. The template assigns the other 17, usually to System
Page Size, the VF BARs, the PF BARs and the AER mask, severity and control
registers. A PF's eight slots then hold Command and Status, Device Control and
Status, Link Control and Status, MSI-X Message Control, the two AER status
registers and two more. A VF has only its eight slots.

Issue registers each write for the register file (a one-hot register select
with a keep and a set mask) and the register merges it one cycle later, so the
issue decision reaches a few command flops instead of 2,560 register bits. To
keep the order that a merge at issue would give, the completion reads the
register one cycle after issue too, and issue holds a VF access for one cycle
when a write that changes its PF's VF Enable or NumVFs has still to land.
Decode keeps its own copy of the write that set the decode barrier and merges
it into VF Enable or NumVFs in the cycle after issue, so the request behind
the barrier is decoded against the new values. Other writes to these registers
and to First VF Offset (over APB, from a sweep, or a configuration write to
First VF Offset) reach decode one cycle after they merge, while issue still
checks existence against the merged values.

Two tables in flops tell the sweeps which template entries to use. The slot
table holds, per PF and image, the dword of each slot and a valid bit (512
flops). The register table holds, per PF, the dword of each register and a
valid bit (640 flops). Both are written when a template entry is committed over
APB and cleared by ``CONTROL.CLEAR``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - words x bits
     - size (um)
     - count
     - area (um2)
   * - template store
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - 4, one per PF
     - 4 x 1,404.5 = 5,617.9
   * - state bank
     - ``fakeram7_2048x39``
     - 2,048 x 39
     - 20.33 x 166.6
     - 16
     - 16 x 3,387.0 = 54,191.6
   * - total
     -
     -
     -
     - 20
     - 59,809.6

A template entry ``{image, dword[6:0]}`` holds the value, the writable mask,
the RW1C mask, the state kind, the slot or register number and the side-effect
code of one dword. A state bank word is one 32-bit slot with seven check bits.

Both macros have one read/write port and write a whole word. Their Liberty
views come from the kit at the typical corner only (0.7 V, 25 C), with a
clock-to-output delay of 218 ps and a setup and a hold time of 50 ps on each
input, whatever the corner. Every timing figure that rests on them is an
estimate.

The kit's behavioural models OR each write into the old word and drive X on
``rd_out`` in any cycle without ``ce_in``. Sign-off's simulations correct the
OR, and our four-state simulations use models written for the project with
overwrite semantics. No logic reads ``rd_out`` later than the cycle after its
read. Each template macro has a two-entry holding register behind it for the
entries that issue keeps while it holds an operation.

SEC-DED code
~~~~~~~~~~~~

The state word is a Hamming code with an overall parity bit, 32 data bits and
seven check bits. All-zero data encodes to all-zero check bits, so a zero word
is a valid codeword. The codeword bit numbers below are the ones used by
``INJECT_LOW``, ``INJECT_HIGH`` and ``DEBUG_CHECK``.

.. list-table::
   :header-rows: 1

   * - codeword bits
     - content
   * - [31:0]
     - data ``d[31:0]``
   * - [37:32]
     - check bits ``c[5:0]``
   * - [38]
     - overall parity ``p``

Each data bit has a six-bit column, and ``c[j]`` is the XOR of the data bits
whose column has bit ``j`` set. The columns of ``d[14:0]`` are the fifteen
values with two bits set, and those of ``d[31:15]`` are seventeen values with
three bits set (every three-bit value but 000111, 111000 and 001011). As masks
over ``d[31:0]``:

.. list-table::
   :header-rows: 1

   * - check bit
     - data mask
   * - ``c[0]``
     - 0x007F_801F
   * - ``c[1]``
     - 0x1F81_81E1
   * - ``c[2]``
     - 0xE38E_0E22
   * - ``c[3]``
     - 0x6CB2_3244
   * - ``c[4]``
     - 0xB554_D488
   * - ``c[5]``
     - 0xDA69_6910

No check bit covers more than 14 data bits, so each parity tree is four
levels deep, which matters because correction and merge share one cycle. A
data bit with a three-bit column already appears an even number of times
across data and check bits, so ``p`` needs to cover only ``d[14:0]`` to make
the parity of all 39 bits even.

On a read the decoder forms the syndrome ``s`` (stored check bits XOR
recomputed ones) and the parity ``e`` of all 39 bits. It flips a data bit as
soon as ``s`` equals that bit's column, without waiting for the parity tree.

.. list-table::
   :header-rows: 1

   * - ``e``
     - ``s``
     - result
   * - 0
     - 0
     - no error
   * - 1
     - 0, one bit set, or a data column
     - single error, corrected (the data bit is flipped if ``s`` names one) and counted
   * - 1
     - any other value
     - three or more errors, uncorrectable
   * - 0
     - not 0
     - double error, uncorrectable (a data bit may be flipped, and the word is used only in the event of an FLR write)

Pipeline and latency
--------------------

The budget counts clock edges after the edge at which the request is accepted
at the west edge. Both streams and all banks have the same stages.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - west input register
     - west edge
   * - 1
     - routing-ID decode register
     - hub, west
   * - 2
     - template macro read (address registered in the macro)
     - hub, west
   * - 3
     - template register
     - hub, west
   * - 4
     - issue register, after the hazard check
     - hub, middle of the spine
   * - 5
     - channel station, where the bank's channel meets the spine
     - spine
   * - 6
     - bank input register, beside the bank's address pins (the macro
       registers the read at 7)
     - channel
   * - 8
     - raw read register (39 bits)
     - channel
   * - 9
     - corrected and merged register, from which the return word leaves (the
       write-back is at 10)
     - channel
   * - 10
     - return station, where the channel meets the spine
     - spine
   * - 11
     - completion queue head, ``cpl_valid``
     - east edge

A completion is therefore valid 11 cycles after its request was accepted,
against the 12 that the requirements allow. The figure holds when the request
is not held on the way, that is, with ``cpl_ready`` high, no sweep, no APB
access taking its template port or issue slot, no slot hazard or full write
buffer at issue, and no decode barrier behind a write to SR-IOV Control or
NumVFs. The latency run measures it under those conditions.

We keep the spare cycle for the first placement. If a path needs it, one more
station may be added, and all banks must get it so that completions stay in
order. It may go before the bank input register (on the spine or the channel
stub) or on the return path (between the merged register and the completion
queue). It must never go between a bank's read and its write-back. The
interlock below assumes that the write-back comes three cycles after the read.
A station there would move the write-back of an operation issued at ``k`` to
``k+7``, and an access to the same slot issued at ``k+4`` would read the old
word at ``k+7``. A station before the bank input register shifts the read and
the write-back together, and one on the return path does not touch the bank,
so neither changes the interlock.

Interlock and write buffer
--------------------------

A read-modify-write (a configuration write or a status-set) issued at edge
``k`` reads its bank at ``k+3``, has its merged word at ``k+5`` and writes it
back at ``k+6``. A later access to the same slot must read after that write,
so issue holds it while it would issue at ``k+1`` to ``k+3``. The interlock
compares the operation that is about to issue against the six operations
issued in the last three cycles (two streams), which is a one-cycle loop at the
hub that no pipelining can cut. The skid buffers of the west port take the hold
back to the port, so the ready outputs still come from flops.

To keep that loop short, issue works out its inputs a cycle ahead. The
template register of the next cycle holds either the entry that stays or the
one that the template store loads, so issue compares both against the history
of the next cycle (this cycle's slot writes and the two newest entries), checks
that both functions exist, and keeps the answers in flops. The load picks
between the two at the end of the cycle. Whether each bank's write buffer is
full is kept in flops the same way. The decision itself then starts from flops
only. An APB access reserves the issue slot in the same way, for a cycle whose
state will let it go, and takes the slot from that reservation.

These rules decide who goes first:

* When a configuration access and a status-set reach the same slot in the
  same cycle, the configuration access issues first.
* When they need the same bank or the same template macro in the same cycle,
  the configuration access goes first and the status-set waits. A run of
  configuration accesses to one bank holds a status-set to that bank for the
  length of the run (the pipeline model shows no other bound). Two
  operations do not issue to one bank in one cycle.
* An APB access that needs a template port or an issue slot takes it, and the
  traffic stream that wanted it waits that cycle.

A bank has one port, and a read-modify-write uses it twice. Reads take the port
first. A merged word whose write-back cycle meets a read, or finds older
words still buffered, goes into the bank's two-entry write buffer, which is
written oldest first in cycles without a read. Writing a new word straight to
the macro while an older one still waits would let the older word land later
and undo it, so a merged word goes straight to the macro only when the buffer
is empty. A read of an address held in the buffer returns the newest buffered
word. The hub tracks the reads and write-backs it has issued to each bank, and
holds an operation only when, assuming no further reads, the bank's buffer
would have to hold more than two words.

The first example has a write and a status-set to the same slot and a read
of another function in the same bank. VF 5 and VF 21 of PF 0 both live in bank
5. In our example template, Command and Status is slot 0 and Device Control is
slot 1.

.. list-table:: Example 1, bank 5
   :header-rows: 1

   * - cycle
     - issue
     - bank 5 port
     - write buffer
   * - k
     - W, write to VF 5 slot 0
     -
     - empty
   * - k+1
     - S, status-set to VF 5 slot 0, held (same slot as W)
     -
     - empty
   * - k+2
     - S held
     -
     - empty
   * - k+3
     - S held, R (read of VF 21 slot 1) issues
     - W reads
     - empty
   * - k+4
     - S issues
     -
     - empty
   * - k+6
     -
     - R reads, so W's write-back goes to the buffer
     - W
   * - k+7
     -
     - S reads and gets W's merged word from the buffer
     - W
   * - k+8
     -
     - W is written from the buffer
     - empty
   * - k+10
     -
     - S is written back
     - empty

The second example shows the buffer limit. Writes W0, W1 and so on to
different slots of one bank issue from ``k``. Their reads take the port in
each cycle from ``k+3``, so their write-backs, due from ``k+6``, wait in the
buffer. W4 reads at ``k+7`` with W0 and W1 buffered. W5 would read at ``k+8``,
when W2's write-back is due as well, which would need a third entry, so W5 is
held. It issues at ``k+8`` and reads at ``k+11``, after the buffer has drained
to two words. A bank therefore takes five writes in consecutive cycles, and in
the long run one write in two cycles. Reads alone run at one per cycle.

Sweeps
------

A sweep writes template values into state without reading it. There are three
kinds.

* A VF FLR writes the VF image's values into the VF's eight slots.
* A PF FLR writes the PF image's values into the PF's slots, reloads the PF's
  registers from the template with VF Enable at 0, and writes the VF image's
  values into the slots of all 1,023 VFs. When VF Enable was set, a VF Enable
  event follows the FLR event.
* Clearing VF Enable writes the VF image's values into the slots of all
  1,023 VFs, without touching the PF's state.

The initialisation sweep does the same for all 4,096 functions and all four
register files. A slot that no template entry names is written with zero, and a
PF register that no entry names is loaded with zero.

The FLR event and sweep happen only when an enabled byte writes 1 to Initiate
Function Level Reset (``be[1]`` and ``data[15]``). Other writes to a dword with
the FLR code give no event. A VF Enable sweep starts only when VF Enable goes
from 1 to 0. Writes that carry a side-effect code reserve an event queue entry
at issue, so no event is dropped.

The ordering rules are these:

* After issuing a write with the FLR or VF Enable code, issue holds until that
  write's outcome is known. The hold ends on any outcome. When the write ends
  with completer abort, its event entry is released without an event and
  nothing is swept.
* From the issue of a write that starts a sweep until the sweep ends, issue
  holds all operations that need state (a bank slot or a PF register) in
  both streams, and APB writes to the PF register file wait too. A second
  sweep can therefore only start after the first has ended. Operations that
  need no state pass in order behind the first one held.
* A sweep starts only once all operations issued before it have written back,
  that is, when the write buffers are empty.
* Issue checks again, against the live PF registers, that the function of each
  operation still exists. A configuration request to a function that is gone
  completes with unsupported request, and such a status-set is dropped.

The side-effect unit drives the sweep bus, which the stations broadcast to all
16 banks.

.. list-table:: Sweep bus
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - valid
     - 1
     - one-cycle command to write one slot of the target functions
   * - scope
     - 2
     - 0 one function, 1 every VF of a PF (vf 1 to 1023), 2 every function of
       a PF (vf 0 to 1023)
   * - func
     - 12
     - target function (scope 0), or the PF in bits [11:10]
   * - slot
     - 3
     - slot to write
   * - pf_word
     - 39
     - encoded word for vf 0
   * - vf_word
     - 39
     - encoded word for the VFs

For scopes 1 and 2 each bank writes the words ``{pf, hi, slot}`` for
``hi`` = 0 to 63 from its own address counter, one word per cycle, and skips
vf 0 for scope 1. For scope 0 only the bank of the function writes one word. The
slot table gives the sweep the eight template entries to read, so a VF FLR
does not have to scan the 128 entries of an image.

The cycle counts follow from the bank share. A PF has 1,024 functions spread
over 16 banks, which is 64 words per bank for each slot. One slot step of a
scope 1 or 2 command takes 64 cycles in all banks at once, and the hub spaces
commands 66 cycles apart so that no bank is still writing the previous slot
when the next command reaches it.

.. list-table:: Sweep lengths
   :header-rows: 1

   * - sweep
     - commands
     - arithmetic
     - cycles
   * - VF FLR
     - 8 of scope 0, one bank
     - up to 8 cycles for earlier write-backs to land, about 4 to read the
       template and reach the bank, then 8 words
     - about 20
   * - PF FLR
     - 8 of scope 2
     - 8 x 66 = 528, plus the start
     - about 530
   * - VF Enable clear
     - 8 of scope 1
     - 8 x 66 = 528, plus the start
     - about 530
   * - initialisation
     - 32 of scope 2
     - 4 PFs x 8 slots x 66 = 2,112
     - about 2,100
   * - template clear
     - none
     - 256 entries per macro, the four macros in parallel
     - 256

After ``rst_n`` the engine is uninitialised. Until the initialisation sweep
ends, decode marks configuration requests for configuration retry (CRS) and
status-sets for dropping, and both pass issue in order without a bank
operation. Only the function sweeps make operations wait at issue.

An uncorrectable read completes with completer abort and writes nothing back.
A status-set that meets one is dropped. The error-injection registers flip
chosen codeword bits of a slot word written by a configuration write or a
status-set, as the interface specification (section Errors) gives, so the
testbench can make single and double errors. Sweep writes are not injected.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - mode
     - drives
   * - ``clk``
     - west
     - 1.0 ns
     - ``func``
     - all flops except the APB slave and its half of the crossing
   * - ``pclk``
     - north
     - 10 ns
     - ``func``
     - the APB slave and its half of the crossing
   * - ``clk``
     - west
     - 10 ns
     - ``shift``
     - all flops, the APB flops through the test clock multiplexer

Both clocks have a setup uncertainty of 25 ps and a hold uncertainty of 8 ps.
``clk`` and ``pclk`` are asynchronous. An APB request crosses into the core by
a four-phase handshake, in which the request and the acknowledge pass through
two-flop synchronisers (``cse_sync``) and the address, write data and read data
are held stable while they are used. The crossing paths, into the
synchronisers and on the held buses, are constrained with a datapath-only
maximum delay of one core period (1.0 ns) in both directions. That is shorter
than the synchroniser delay of the signal that qualifies a held bus, so no
false path is needed.

Both resets are active low and synchronous to their clocks, and no flop has
an asynchronous reset. What a reset of one domain does at the ports is given in
the interface specification (section Resets). Inside, each domain's reset
state is synchronised into the other. The ready and valid outputs of each
domain are their flops gated by that domain's reset input, so no port accepts
or offers a transfer at the first edge of a reset. The core logic itself is
reset from one flop that registers ``rst_n`` at the hub, because the pin
arrives late in the cycle and would otherwise have to reach about 1,000 reset
flops across the block within it. The pin then loads only that flop and the
four output gates, and the core leaves reset one cycle after ``rst_n`` rises.
When the core sees the APB
reset it drops a pending APB request and returns its acknowledge to zero. After
its reset the APB side accepts nothing until it sees that acknowledge at
zero. ``presetn`` must last at least three ``pclk`` periods, because a pulse
that spans three ``pclk`` edges is sampled cleanly at least twice by the core's
two-flop synchroniser, even when the first sample goes metastable. ``rst_n``
must last at least five. The APB side takes up to three ``pclk`` edges to see
a core reset and drops its request one edge later, and the core needs three
more ``clk`` edges to see the request low. With a shorter ``rst_n`` the core
can come out of reset, see a stale request high and serve an access that the
APB side has already failed (the handshake model in doc/model.rst found
this). The held APB address and data are not cleared by ``presetn``, and the
core's reply register is not cleared by ``rst_n``, so an access cut by a reset
takes effect once, with its own address and data, or not at all.

A core reset clears all valid bits, pointers and counters, the captured bus
number and the initialised state. The state banks, the template macros, the PF
register file and the slot and register tables keep their contents, so after a
core reset firmware only has to run the initialisation sweep again.

The block has two modes, ``func`` and ``shift``. Every flop is an ASAP7 scan
flop (``SDFH``). The flops are stitched by placement into eight chains of equal
length, within one flop, between ``scan_in[7:0]`` and ``scan_out[7:0]`` on the
south edge. Clock gates are ICGs in ``cse_clock_gate`` whose test enable is
``scan_en``, so all gated clocks run during shift. In ``test_mode`` the test
clock multiplexer (``cse_clock_mux``) puts the APB flops on ``clk``, so the
``shift`` mode has one clock, at 100 MHz. With the flop estimate below, a chain
holds about 2,400 flops and one load takes about 24 us.

The flow swaps the flops and stitches the chains after global placement
(``flow/lib/scan.tcl``). Each chain takes a strip of the core, up its western
half and down its eastern half, so that both ends are at the south edge. SDFH
has only ``QN``, so a chain inverts once a flop, and a chain of odd length
shifts out the complement of what went in. The APB flops form one run within a
chain, and a lockup latch (``DLLx1``, open while its clock is low) follows the
last flop before each change between the APB clock branch and the core clock,
because the two branches are built apart and their skew in test mode is not
balanced. Changes between gated branches of the core clock take no latch: the
tree balances them, and hold repair mends the rest. No chain ends on a
synchroniser's first stage. ``scripts/scan_shift.sh`` flushes all eight chains
of the scan netlist in Icarus.

Floorplan
---------

The outline is a rectangle twice as high as wide, because the controller row
fixes the width. The starting utilisation, standard cells and macros over the
core area, is 53%. The macros take 59,810 um2 (the table above) and the cells
about 9,330 um2 (the size estimate below), so

    core area = (59,810 + 9,330) / 0.53 = 130,450 um2

and with a height of twice the width, the width is the square root of
130,450 / 2, which gives a core of about 255 x 511 um. With the first
estimate's 50,000 cells at 0.129 um2 each the core would be 250 x 500 um. Every
1,000 um2 of cells adds about 1,900 um2 of core, or 1.8 um of width. The first
synthesis of the pipelined hub gives 8,610 um2 of cell area (run place-6 in
runs/runs.rst), which fixes the core at 255.2 x 510.3 um and the die at
257.3 x 514.6 um, with 53.4% utilisation at the floorplan.

The 16 banks stand upright in two tiers of eight, one along the south edge and
one along the north edge. In each tier the banks form four facing pairs, each
pair with its pins on a shared channel of 20 um, so a tier is

    8 x 20.33 + 4 x 20 = 242.6 um

wide. The outer banks sit flush with the core's west and east edges, and the
rest of the width (7.4 um at 250 um) is split between the three places where
two pairs meet back to back. Those gaps carry no pins and are blocked for
placement. The four channels line up across both tiers, so each channel serves
four banks and meets the spine once. The two tiers take 2 x 166.6 = 333.2 um of
the height, and the hub band between them takes the rest (166.8 um at 500 um).

.. code-block:: text

   north edge, APB pins above channel 0
   +------+----+------+------+----+------+------+----+------+------+----+------+
   |  2   |    |  3   |  6   |    |  7   |  10  |    |  11  |  14  |    |  15  |
   | R180 | c0 |  MX  | R180 | c1 |  MX  | R180 | c2 |  MX  | R180 | c3 |  MX  |
   +------+    +------+------+    +------+------+    +------+------+    +------+
   | west port, decoder, template macros | issue ... spine ...  queues, east   |
   +------+    +------+------+    +------+------+    +------+------+    +------+
   |  0   |    |  1   |  4   |    |  5   |  8   |    |  9   |  12  |    |  13  |
   |  MY  | c0 |  R0  |  MY  | c1 |  R0  |  MY  | c2 |  R0  |  MY  | c3 |  R0  |
   +------+----+------+------+----+------+------+----+------+------+----+------+
   south edge, scan pins under the channels

A state bank has all its signal pins on its west edge in R0, with the
address and control pins in the top 26 um, the write data in the middle and
the read data in the bottom 68 um. The orientations put each bank's pin edge
on its channel and its address pins next to the hub band.

.. list-table:: Bank orientations
   :header-rows: 1

   * - tier
     - west of the channel
     - east of the channel
   * - north
     - R180
     - MX
   * - south
     - MY
     - R0

The read data pins are at the far end of the bank from the hub. The raw read
register sits beside them, and the merge unit extends along the channel
towards the hub, so that the return word has two cycles (edges 8 to 10) to
reach the spine. Each 20 x 166.6 um channel segment holds the merge units of
its two banks, about 600 um2 of cells by the size estimate, in 3,330 um2. The
channel is mostly left for the 184 pin connections of its two banks and for
the stub buses.

The hub band holds, from west to east, the west port, the decoder, the
template macros, the issue logic and interlock near the middle of the spine
with the side-effect unit and the PF register file beside them, and the
completion and event queues at the east edge. The spine runs west to east
through the middle of the hub band and has its channel stations where the four
channels cross it. With the issue register near the middle, no channel station
is more than about 100 um away from it. The return buses are collected along
the spine and continue east to the completion queue, so a bank's return path
is at most the width of the block plus its channel stub.

The four template macros stand upright in the hub's west part, centred on the
spine, as two facing pairs (MY west, R0 east) like the banks. Their pins face
the short channel of each pair, which holds the decode register, the holding
registers and the template register. The APB slave sits near them, below
channel 0 of the north tier.

.. list-table:: Pin edges
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west, on the hub band
     - ``req_`` (73), ``sts_`` (53), ``clk``, ``rst_n``
     - 128
   * - east, on the hub band
     - ``cpl_`` (45), ``evt_`` (50)
     - 95
   * - north, above channel 0
     - ``apb_`` (85), ``pclk``, ``presetn``
     - 87
   * - south, under the channels
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18

Signals route on M1 to M7 and cross the banks on M5 to M7. M8 and M9 carry
power only.

Power grid
----------

The standard-cell rows have VDD and VSS rails on M1 and M2. Vertical straps on
M5 run over the whole core, the macros included, and connect both to the rails
and to the macros' power pins, which are horizontal M4 stripes across each
macro, VDD and VSS alternating every 0.384 um. Over a macro the M5 straps
keep clear of its pin edge, so that the M4 signal pins stay reachable.
Straps on M6 (horizontal) and M7 (vertical) carry the current between the
tiers and the hub band, and M8 (horizontal) and M9 (vertical) carry power
only. The block's power pins are the M9 straps.

Static IR drop must stay within 3% on each rail, VDD and VSS counted
separately (21 mV at 0.7 V). For the analysis all macros are active, each
state bank drawing 2.0 mW and each template macro 3.0 mW, which makes 44 mW of
macros, or 63 mA at 0.7 V. The standard cells are added at the activity of the
workload run. The 3% is measured from the block's M9 pins. In the chip the
drop of the chip's grid up to those pins adds to the block's drop, so the
chip's limit has to be shared out between the two levels.

Clock trees
-----------

The tree builder makes both trees, ``clk`` from the west edge and ``pclk``
from the north edge, with ``BUFx12`` buffers in LVT. Clock wires are
estimated on M5, where the trees are routed (19 ohm/um, against the
platform's default of 51 for clock nets), and clock nets route on M4 to M7.

The builder keeps macros on a tree of its own, which would clock the SRAMs
well before their registers. Their clock pins are therefore taken off before
the tree is built and each joins the nearest leaf net of the register tree
afterwards, so that an SRAM is clocked with the registers beside it.

The 384 clock gates are where the builder does worst. With its own allowance
for the gates' subtrees, the gates with eight registers came 130 ps after
those with 192, and without it the ungated registers came 150 ps before the
gated ones. We leave its allowance out and balance the branches ourselves. A
branch is the set of registers behind one clock gate, or behind one leaf
buffer of the ungated tree. Where a leaf net also drives clock gates, its
registers and SRAM pins first get a leaf buffer of their own. Each branch
then gets a chain of delay cells (``HB1xp67`` to ``HB4xp67``) at its gate's
clock pin or its leaf buffer's input, sized to bring its mean arrival at the
slow corner to that of the latest branch. Every added cell loads the net
above it, so the latest branch moves too, and three rounds leave the 598
branches of run cts-3 within 22 ps of each other (568 to 590 ps).

Hold is repaired at the FF corner with a margin of 10 ps after the tree, and
again on the global-route parasitics. The SRAM views ask 50 ps of hold on
every input, so the paths into the macros take several hold buffers each.
The scan links from one flop's ``QN`` to the next one's ``SI`` have almost no
delay of their own and take most of the rest.

Size
----

.. list-table:: Size estimate
   :header-rows: 1

   * - part
     - flops
     - cells
     - area (um2)
   * - 16 merge units with SEC-DED, their pipeline registers, write buffers and
       sweep counters
     - 8,200
     - 22,000
     - 3,950
   * - spine stations and bank input registers
     - 3,200
     - 5,000
     - 1,300
   * - west port, decoder, template holding registers, PF register file,
       issue and interlock
     - 4,700
     - 9,500
     - 2,050
   * - side-effect unit, slot and register tables, queues, APB and crossing
     - 2,800
     - 5,000
     - 1,180
   * - clock tree, hold and repair buffers
     -
     - 12,000
     - 850
   * - total as placed
     - 18,900
     - 53,500
     - 9,330

The areas take a scan flop at the size of ``SDFHx1`` (1.35 x 0.27 um, 0.36 um2)
and the other cells at 0.07 um2 on average, which lies between a two-input NAND
(0.058 um2) and an XOR or AO22 (0.131 um2). The third row is 3,500 cells above
the first estimate of 6,000, because the PF register file grew to 20 registers
of 32 bits per PF (2,560 flops with their read multiplexers) and the template
holding registers add 1,024 flops.

``MERGE_UNITS`` is 16, one merge unit per bank, and that is what we build. The
requirements also accept 8, with pairs of banks sharing a unit and dual issue
only across pairs. We would go to 8 only if the first synthesis came out far
above the estimate. The first synthesis gave 64,885 cells (run synth-1), and
the pipelined hub gives 61,914 cells at synthesis and 63,101 placed (run
place-6), against 38,000 logic cells and 50,000 as placed in the estimate. The
difference lies mostly in the hub, whose PF register file with its two read
ports and the template holding registers came out near 13,000 cells. Eight
merge units would save the SEC-DED and merge logic of eight banks, about
5,000 cells, and still leave the block far above the estimate, while halving
dual issue, so we keep 16 and correct the estimate instead: about 63,000 cells
at placement, before the clock tree and hold buffers are added.

Timing budgets
--------------

Setup is checked at the SS corner (0.63 V, 100 C) and hold at SS and FF, with
5% OCV, a setup uncertainty of 25 ps and a hold uncertainty of 8 ps. SLVT cells
may be at most 25% of the cells. The correct-and-merge path at the bank is the
first to get them.

.. list-table:: Port budgets in ``func`` mode
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - left in the block
   * - ``req_`` requests
     - ``clk``
     - 400 ps
     -
     - 575 ps
   * - ``sts_`` status-sets
     - ``clk``
     - 500 ps
     -
     - 475 ps
   * - ``req_ready``, ``sts_ready``
     - ``clk``
     -
     - 450 ps
     - 525 ps
   * - ``cpl_`` completions
     - ``clk``
     -
     - 450 ps
     - 525 ps
   * - ``evt_`` events
     - ``clk``
     -
     - 550 ps
     - 425 ps
   * - ``cpl_ready``, ``evt_ready``
     - ``clk``
     - 450 ps
     -
     - 525 ps
   * - ``apb_`` inputs
     - ``pclk``
     - 4.5 ns
     -
     - 5.475 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 4.5 ns
     - 5.475 ns
   * - ``rst_n``
     - ``clk``
     - 100 ps
     -
     - see below
   * - ``presetn``
     - ``pclk``
     - 4.5 ns
     -
     - see below

The requirements give no output delay for the APB outputs and no input delay
for the resets. We use half the ``pclk`` period for the APB outputs and for
``presetn``. ``rst_n`` gates the valid and ready outputs directly, so it has a
timed path from the west pin through one gate to each of them. The tightest is
``evt_valid`` on the east edge, with 1,000 - 100 - 550 - 25 = 325 ps for
about 260 um of wire and the gate. The first placements showed 225 ps (a
200 ps budget) to be too little once the gate and the output buffer are
counted, and with the 400 ps of the request ports it would have 25 ps. So
``rst_n`` must come from a flop beside the west edge and arrive within 100 ps
of the clock edge. Inside the block the reset is registered once and the
registered copy resets the flops, so only the four gated outputs see the raw
pin.

Inside the block each cycle has one main cost. The distances below are for the
planned floorplan and the SRAM figures are estimates from the typical-only
Liberty.

.. list-table:: Stage budgets (1,000 ps less 25 ps uncertainty)
   :header-rows: 1

   * - edges
     - path
     - distance
     - main cost
   * - 0 to 1
     - input register to decode register
     - local
     - four VF range compares in parallel
   * - 1 to 2
     - decode register to template macro
     - up to 60 um
     - 50 ps setup at the macro
   * - 2 to 3
     - template macro to template register
     - up to 40 um
     - 218 ps clock-to-output, four-way selection
   * - 3 to 4
     - template register to issue register
     - local
     - hazard compare against six operations, and the hold to the skid
       buffers
   * - 4 to 5
     - issue register to channel station
     - up to 100 um
     - spine wire
   * - 5 to 6
     - channel station to bank input register
     - up to 110 um
     - half the hub band and the channel stub
   * - 6 to 7
     - bank input register to bank macro
     - a few um
     - 50 ps setup at the macro
   * - 7 to 8
     - bank macro to raw read register
     - up to 70 um along the pins
     - 218 ps clock-to-output and the forwarding selection
   * - 8 to 9
     - raw read register to merged register
     - local
     - syndrome, correction and merge, the deepest logic
   * - 9 to 10
     - merged register to return station and to the write data pins
     - up to 250 um
     - return wire across the bank and half the hub band, encoding and 50 ps
       setup at the macro
   * - 10 to 11
     - return station to completion queue head
     - up to 225 um
     - spine wire and the OR of four stations

At the FF corner the macro's 50 ps hold time has to be met from registers a
few um away, which needs hold buffers on the bank and template inputs. They are
counted in the last row of the size estimate.

Verification
------------

The interface specification and a Python reference model come before the RTL.
The model is order-based and writes the directed cases that the ``model`` run
replays. The bank pipeline with its interlock is model-checked in Murphi
before ``cse_issue`` is written, and the APB crossing has a second model.

.. list-table:: Murphi models (``make model``, outside CI)
   :header-rows: 1

   * - model
     - contents
     - checks
   * - ``model/murphi/cse_bank_pipeline.m``
     - one bank of two slots, both streams, the write buffer and the sweep,
       cycle by cycle with the stage timing, holds and forwarding of this
       plan
     - data, order and deadlock
   * - ``model/murphi/cse_apb_handshake.m``
     - the four-phase crossing, with a reset of either side at any step
     - each reply answers its request, and no deadlock

The models run under rumur with the generated C compiled at ``-O2 -mcx16``. A
model that runs longer than five minutes is cut down. The model document
records what each model leaves out and the counterexamples found, and each
counterexample becomes a bench test.

The self-checking testbench is written from the interface specification alone,
not from the RTL. It has twelve runs, selected with ``+test=NAME``, which take
less than 40 s together.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - checks
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, with valid high, and an access in the
       first cycle after it
   * - ``reset_apb``
     - ``presetn`` alone during a pending template access and during a debug
       read held by a sweep, and an access in the first ``pclk`` cycle after it
   * - ``latency``
     - the uncontended latency of reads and writes to every bank, printed as
       ``FIGURE latency_cycles N``
   * - ``workload``
     - random banks and PFs under the throughput conditions, printed as
       ``FIGURE accesses_per_cycle X`` over at least 1,000 cycles, and the
       activity for power
   * - ``hazard``
     - same-slot holds, write-buffer forwarding, the five-write burst and a
       template entry held at issue
   * - ``ecc``
     - single and double errors by injection, with the counters up to
       saturation, completer abort and an FLR write that meets an
       uncorrectable error
   * - ``flr``
     - VF and PF FLR and VF Enable clears amid traffic, their events, their
       cycle counts and the accesses around them
   * - ``apb``
     - each APB register, template and PF register access
   * - ``backpressure``
     - ``cpl_ready`` and ``evt_ready`` held low, with no completion or event
       lost
   * - ``init``
     - clear, load and initialisation, CRS and dropped status-sets before
       ``READY``, an access in the first cycle after it, and INIT written
       again with status-sets in flight
   * - ``decode``
     - routing-ID decode, bus number capture and requests right behind VF
       Enable and NumVFs writes
   * - ``model``
     - the reference model's directed cases

Sign-off is ``make signoff``, which builds the block from a clean checkout to
GDS and runs the ``signoff`` command on it, covering the testbench on RTL and
netlist, coverage and mutants, equivalence, clock-domain crossings, timing in
both modes at the slow and fast corners, the layout checks, static IR drop,
DRC and LVS. Our scripts cover the rest: a scan shift simulation through
each chain, a four-state reset simulation under Icarus in which no control
output is unknown after reset, and a table of the worst setup slack per bank
on the distribution and return paths, which must be positive at SS. CI runs
the function checks with coverage, the flow through global placement, the
early sign-off checks on the placed database and a check of the floorplan and
scan targets (utilisation, keep-outs, pin sides, macro orientations, chains
and routing layers).
