Simeulue-CSE interface
======================

Simeulue-CSE serves type-0 configuration reads and writes for the four physical
functions (PFs) and up to 4,092 virtual functions (VFs) of one x16 host
controller. This document gives what is seen at the ports and through the APB
registers, in enough detail to verify the block from. The PCIe and SR-IOV
terms follow "PCI Express I/O Virtualization Explained" (sections
Configuration Space Mapping and Programming Registers, with its part on
resets).

Ports
-----

The request, status-set, completion and event streams are valid/ready links.
A transfer takes place at a rising edge of ``clk`` where both valid and ready
are high. A valid that is raised stays high, with its payload unchanged, until
the transfer. The APB port follows APB3 on ``pclk``, with wait states through
``apb_pready``.

.. list-table:: Core clock ports
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, synchronous to ``clk``
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - west
     - configuration request handshake
   * - ``req_rid``
     - in
     - 16
     - west
     - routing ID of the target function, {bus, function}
   * - ``req_reg``
     - in
     - 10
     - west
     - dword number (byte offset / 4), 0 to 1023
   * - ``req_be``
     - in
     - 4
     - west
     - byte enables, bit i for byte i of the dword
   * - ``req_data``
     - in
     - 32
     - west
     - write data
   * - ``req_tag``
     - in
     - 8
     - west
     - returned unchanged in the completion
   * - ``req_write``
     - in
     - 1
     - west
     - 1 for a configuration write, 0 for a read
   * - ``sts_valid``, ``sts_ready``
     - in, out
     - 1, 1
     - west
     - status-set handshake (from error logging)
   * - ``sts_func``
     - in
     - 12
     - west
     - function number {pf[1:0], vf[9:0]}
   * - ``sts_dword``
     - in
     - 7
     - west
     - dword number within 0x000 to 0x1FF
   * - ``sts_mask``
     - in
     - 32
     - west
     - bits to set (RW1C status bits)
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1, 1
     - east
     - completion handshake
   * - ``cpl_tag``
     - out
     - 8
     - east
     - tag of the request
   * - ``cpl_status``
     - out
     - 3
     - east
     - 000 successful (SC), 001 unsupported request (UR), 010 configuration retry (CRS), 100 completer abort (CA)
   * - ``cpl_data``
     - out
     - 32
     - east
     - read data, zero for writes and for any status other than SC
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1, 1
     - east
     - side-effect event handshake
   * - ``evt_func``
     - out
     - 12
     - east
     - function number of the event
   * - ``evt_code``
     - out
     - 4
     - east
     - 1 FLR, 2 Bus Master Enable, 3 MSI-X, 4 VF Enable
   * - ``evt_value``
     - out
     - 32
     - east
     - new value of the dword that caused the event
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - south
     - scan shift enable, test mode (low in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - south
     - scan chains

.. list-table:: APB ports (APB3, 32 bits, north edge)
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, synchronous to ``pclk``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - transfer failed

Functions and routing IDs
-------------------------

A function number is 12 bits, ``{pf[1:0], vf[9:0]}``. ``vf`` is 0 for the PF
itself and 1 to 1023 for its VFs. The status-set port, the event port and the
debug registers use this number.

The block keeps a captured bus number ``BUS`` (reset value 0). PF ``p`` sits at
routing ID ``{BUS, p}`` (ARI numbering). VF ``n`` of PF ``p`` sits at

    ``rid = {BUS, 8'h00} + p + FirstVFOffset[p] + (n - 1)``, modulo 2^16,

and exists when VF Enable of PF ``p`` is set and ``1 <= n <= NumVFs[p]``. The
VF stride is 1. A request's routing ID is decoded in this order:

1. The VF ranges of the four PFs are compared in parallel. When a routing ID
   falls in the ranges of more than one PF, the lowest PF wins.
2. Otherwise, when ``rid[7:0]`` is 0 to 3, the request goes to PF ``rid[7:0]``,
   whatever its bus number.
3. Otherwise the request completes with UR.

A configuration write that decodes to a PF (rule 2) copies ``rid[15:8]`` into
``BUS``. The copy takes effect for the next request accepted. Reads never
change ``BUS``. The first request after reset therefore reaches PF ``p`` at
any bus number, and the controller does not need to program the bus.

VF Enable, NumVFs and First VF Offset are held in the PF register file
(registers 0, 1 and 2 below).

Configuration space
-------------------

Each function has a configuration space of 1,024 dwords. Dwords 0 to 127
(byte offsets 0x000 to 0x1FF) are described by a template entry. Dwords 128 to
1023 read zero, and writes to them are dropped with SC.

Template store
~~~~~~~~~~~~~~

Every PF has a template macro of 256 entries of 128 bits. Entry
``{image, dword[6:0]}`` describes one dword, with image 0 for the PF and
image 1 for all of that PF's VFs.

.. list-table:: Template entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:0]
     - value
     - template value (the reset value, and the read value of a dword with no state)
   * - [63:32]
     - writable mask
     - bits that a configuration write may change
   * - [95:64]
     - RW1C mask
     - bits that a write of 1 clears and a status-set sets
   * - [97:96]
     - kind
     - 0 no state, 1 bank slot, 2 PF register, 3 reserved (treated as 0)
   * - [102:98]
     - index
     - slot 0 to 7 for kind 1, which uses bits [2:0], or PF register 0 to 19 for kind 2
   * - [106:103]
     - side-effect code
     - 0 none, 1 FLR, 2 Bus Master Enable, 3 MSI-X, 4 VF Enable, others none
   * - [127:107]
     - reserved
     - kept and read back as written, no function

A kind 2 entry is only meaningful in image 0. A VF image entry of kind 2,
and a kind 2 entry whose index is above 19, are treated as kind 0. Two
entries of one image must not name the same slot or the same register. If
they do, the entry committed later wins in the slot and register tables, and
a commit never removes an older mapping. A sweep loads a slot from the entry
that last named it, even if that entry has since been committed with another
kind, and loads zero into a slot that no entry has named since CLEAR. A
write to a dword of kind 0 that carries a side-effect code still sends its
event, with the template value.

State
~~~~~

A dword with kind 1 keeps its value in one of eight 32-bit slots of its
function, held in the state banks with SEC-DED. A PF dword with kind 2 keeps
its value in the PF register file, 20 registers of 32 bits for each PF, in
flops. Three registers have a fixed use, since the decoder reads them:

.. list-table:: PF registers with a fixed use
   :header-rows: 1

   * - register
     - dword it must map
     - bits read by the decoder
   * - 0
     - SR-IOV Control and Status
     - bit 0, VF Enable
   * - 1
     - NumVFs (and Function Dependency Link)
     - bits [15:0], NumVFs
   * - 2
     - First VF Offset and VF Stride
     - bits [15:0], First VF Offset

Registers 3 to 19 are free for the template to assign, usually to System
Page Size, the six VF BARs, the PF BARs and the AER mask, severity and control
registers. A PF's eight bank slots then hold Command and Status, Device
Control and Status, Link Control and Status, MSI-X Message Control, the two
AER status registers and two more. A VF has only its eight slots.

A NumVFs value above 1023 counts as 1023.

Reads
~~~~~

A read of dword ``d`` of function ``f`` returns the whole dword, whatever the
byte enables:

* kind 0: the template value,
* kind 1: the slot's value, corrected if it had a single-bit error,
* kind 2: the PF register's value,
* ``d`` of 128 or more: zero.

A slot read with an uncorrectable error completes with CA and data 0.
A read changes no state.

Writes
~~~~~~

A configuration write with byte enables ``be`` and data ``data`` to a dword
with state changes it to

    ``new = (old & ~we & ~clr) | (data & we)``

where ``bytes`` has the bits of every enabled byte set,
``we = writable & ~rw1c & bytes`` and ``clr = rw1c & bytes & data``. Writes
to a dword of kind 0 or of 128 and above are dropped. Every write completes
with SC and data 0, except a slot write whose read finds an uncorrectable
error, which completes with CA and writes nothing.

Status-sets
~~~~~~~~~~~

A status-set with mask ``m`` to dword ``d`` of function ``f`` changes a dword
with state to ``new = old | (m & rw1c)``. It has no completion. It is dropped
when the function does not exist, when the dword has no state, when the
engine is not yet initialised, and when its slot read finds an uncorrectable
error.

Side effects
------------

A configuration write to a dword whose template entry carries a side-effect
code sends one event on the east port, with the function, the code and the
dword's new value:

.. list-table:: Events
   :header-rows: 1

   * - code
     - sent when
     - also
   * - 1 FLR
     - an enabled byte writes 1 to bit 15 (Initiate Function Level Reset), that is ``be[1]`` and ``data[15]``
     - the function is reset (below), and the event carries the merged value, before the reset
   * - 2 Bus Master Enable
     - the write has at least one enabled byte
     -
   * - 3 MSI-X
     - the write has at least one enabled byte
     -
   * - 4 VF Enable
     - the write has at least one enabled byte
     - when this write takes VF Enable (PF register 0, bit 0) of a PF from 1 to 0, the PF's VFs are reset (below); any other code 4 dword, of a PF or a VF, sends the event only, and an APB write to PF_REG starts no reset

No event is sent for a write that completes with CRS, or for a write to a
function that no longer exists. A write that completes with CA sends no
event, except an FLR write. Whether an FLR happens depends on the write
alone, so an FLR write whose slot read finds an uncorrectable error still
completes with CA, but sends its event and resets the function, and the
reset rewrites the damaged word. Its event then carries the write merged
into the damaged word as the decoder returns it, so only the bits that the
write sets are exact. Events leave in the order of the writes
that cause them, and none is ever dropped. While ``evt_ready`` is low the
event queue fills, and a write that would need an event waits at issue, which
in time holds ``req_ready`` low.

Function Level Reset
~~~~~~~~~~~~~~~~~~~~

A VF FLR writes the template values of the VF image into the VF's eight
slots (zero for a slot that no VF entry has named since CLEAR) and takes
about 20 cycles.

A PF FLR writes the PF image's values into the PF's own slots, loads every
PF register from its template value (zero for a register that no entry
names), clears VF Enable, and writes the VF image's values into the slots of
all 1,023 VFs of that PF. It takes about 530 cycles. When VF Enable was set
before the FLR, a VF Enable event follows the FLR event, with the new value of
SR-IOV Control and Status.

A configuration write through a code 4 dword that clears VF Enable writes the
VF image's values into the slots of all 1,023 VFs of that PF, without touching
the PF's own state.

A reset of this kind (a sweep) starts after every operation issued before it
has written back. From the issue of the write that starts it until the sweep
ends, operations that need state (a bank slot or a PF register) wait at issue,
in both streams, so a second sweep can only start after the first has ended.
Operations that need no state pass in order behind the first one that waits.

Ordering and conflicts
----------------------

Completions leave in the order in which requests were accepted. Every access
takes the same number of cycles, so the completion order follows from the
pipeline.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - case
     - outcome
   * - two configuration requests to one slot
     - applied in acceptance order; a read sees every earlier write
   * - a configuration request and a status-set to one slot, accepted in the same cycle
     - the configuration request goes first
   * - a configuration request and a status-set to one slot, accepted in different cycles
     - in acceptance order
   * - a configuration request and a status-set to one bank or one template macro in the same cycle
     - the configuration request goes first; the status-set waits for a cycle in which no configuration request takes that bank or macro, so a run of configuration requests to one bank holds it for the length of the run
   * - any access to a function while it is being reset
     - an access accepted before the write that started the reset is applied before the reset; an access accepted after it waits and is applied after the reset; a request is decoded when it is accepted, so during a PF FLR a request to one of the PF's VFs completes with UR if it needs state and is served as that VF if it needs none
   * - a configuration access right behind a write to SR-IOV Control or NumVFs of a PF
     - decoded after that write has taken effect; a VF that the write enables is found, and one that it disables completes with UR
   * - a status-set to a VF accepted before the write that enables it, or behind a write that disables it, but still before that write takes effect at issue
     - the status-set is judged at issue against the registers as they are then; the order between the two streams is free
   * - an APB write to a template entry, the PF register file or ``BUS`` and traffic that reads it
     - the order is free; firmware loads these while the function is not in use
   * - an APB debug read of a slot and traffic to that slot
     - the read sees the slot before or after each concurrent access; the order is free

Initialisation
--------------

After ``rst_n`` the state banks hold no valid data. Firmware first clears the
four template macros (``CONTROL.CLEAR``, 256 cycles), loads the templates
over APB, and then starts the initialisation sweep (``CONTROL.INIT``), which
writes the template values into every slot of all 4,096 functions, loads
every PF register file from its template, and clears VF Enable. It takes about
2,100 cycles. Until the initialisation sweep ends, every configuration request
completes with CRS (whatever it would decode to, and without capturing
``BUS``) and every status-set is dropped, in order and without touching
state. Writing INIT again runs the sweep again, and READY is low until it
ends. Every access accepted before the INIT write reaches the core is served
from the state before the sweep, which starts only once all of them have
left issue and written back, and every request accepted after it completes
with CRS at the normal latency. An access accepted while the write crosses
from the APB clock may fall on either side. CLEAR does not change READY. If CLEAR and INIT are written together,
only CLEAR acts. The PF registers are undefined until the first
initialisation sweep. A request accepted in the cycle after ``STATUS.READY`` rises is served
normally.

Throughput and latency
----------------------

A completion is valid at the east edge 11 cycles after its request was
accepted, for every bank, when ``cpl_ready`` is high and the request meets
no contention: nothing ahead of it waits at issue, no APB access takes its
template port or issue slot, and it does not follow a write to SR-IOV
Control or NumVFs. The requirement allows 12.

One configuration access and one status-set are accepted in every cycle
(2.0 accesses a cycle), with both east readies high, when all of these hold:

* the two fall in different PFs (template macros) and in different banks,
* no slot is accessed while a write or status-set to the same slot that was
  issued up to three cycles earlier is in flight,
* no bank is given more than its single port can serve: one read each cycle,
  or one write or status-set every two cycles, with short bursts of writes at
  full rate,
* no sweep is running and no write that can start one is in flight (an FLR
  write, with ``be[1]`` and ``data[15]``, or a PF write to SR-IOV Control
  that can clear VF Enable), and no configuration write to a PF's SR-IOV
  Control or NumVFs dword is in flight (it holds decode for three cycles, so
  the request behind it completes after 14),
* no APB access is under way (an APB access takes priority at a template
  macro or at issue, and costs the stream that cycle).

An operation waits at issue when, counting the reads and write-backs already
issued to its bank and assuming no later reads, the bank's two-entry write
buffer would have to hold more than two words. A read takes the bank's port
in the cycle it needs it, and a write-back waits in the buffer for a cycle
without a read.

Requests accepted in one cycle on the two west ports travel to issue as a
pair, so a configuration request that waits at issue also holds the
status-sets accepted with it or after it, and the reverse. The order rules
above hold all the same.

While ``cpl_ready`` is low, completions wait in a queue of 16 entries.
``req_ready`` is low whenever the requests in flight and the completions
queued could fill it, so no completion is ever lost. With ``cpl_ready`` low,
16 requests are accepted before ``req_ready`` falls for lack of room.
``sts_ready`` does not depend on ``cpl_ready``.

A bank's function is given by ``bank = vf[3:0] ^ {pf, 2'b00}``, so the PFs
sit in banks 0, 4, 8 and 12, and consecutive VFs of a PF fall in different
banks.

Errors
------

Every slot word carries seven SEC-DED check bits. A single-bit error is
corrected on read and counted, and a read writes nothing back, so each read
of that word counts it again. Debug reads count like any other. A double-bit error is counted, and the access
completes with CA (configuration) or is dropped (status-set), without a
write-back. The error-injection registers flip chosen bits of the word
written back by the next slot write issued after ARM is set, in acceptance
order (a configuration write before a status-set accepted in the same cycle).
If that write finds an uncorrectable word, it writes nothing back and ARM stays
set; the slot writes issued in the next seven cycles, and a status-set issued
in the same cycle, go without the flip, and the first slot write issued after
them takes it.
Configuration writes and status-sets to a slot both count, a write with no
enabled byte included (it writes back the old word).

Resets
------

Each domain has its own synchronous reset. ``req_ready``, ``sts_ready``,
``cpl_valid`` and ``evt_valid`` are low while ``rst_n`` is low, and
``apb_pready`` is low while ``presetn`` is low, whatever their flops hold.
No port accepts or offers a transfer while the logic behind it is in reset.
The core leaves reset one cycle after ``rst_n`` rises, so ``req_ready`` and
``sts_ready`` are first high after the second rising edge of ``clk`` at which
``rst_n`` is high.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` low, ``presetn`` high
     - every request in flight is discarded, with no completion and no event, and a CLEAR or INIT in progress stops; the banks, the template macros and the slot and register tables keep their contents, but the engine returns to the uninitialised state (``BUS``, INJECT, ECC_COUNT and DEBUG_SELECT are reset, and the slots, the PF registers and the template staging register keep their contents), so firmware must run the initialisation sweep again; an APB access made while the APB side sees the core in reset completes without waiting for the core, after at most one wait state, with ``apb_pslverr`` set and ``apb_prdata`` zero
   * - ``presetn`` low, ``rst_n`` high
     - the core drops an APB access that it has not answered and returns its handshake to idle; traffic on the config and status ports goes on unchanged; an APB write that was not answered may or may not have been applied
   * - both
     - as both rows above

The APB side accepts a new access only once it has seen the core's
handshake at idle, so an access in the first APB cycle after ``presetn`` rises
waits, and is answered correctly, not with the reply to an older access.
``presetn`` must last at least three ``pclk`` periods and ``rst_n`` at least
five (50 ``clk`` cycles), so that the other domain sees each reset and the
handshake is idle again before the reset ends.

APB registers
-------------

All registers are 32 bits. An access takes a few ``pclk`` cycles, since it
crosses into the core domain. An address that is not listed, and any bit
that a register does not list, reads zero and ignores writes, without an
error. One template staging register serves all four PFs. ``apb_pslverr`` is set only while the core
is in reset.

.. list-table:: APB map
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4353_0001
   * - 0x0004
     - CONTROL
     - WO, reads zero
     - bit 0 CLEAR: zero all four template macros and the slot and register tables; bit 1 INIT: start the initialisation sweep
   * - 0x0008
     - STATUS
     - RO
     - bit 0 CLEAR_BUSY, bit 1 INIT_BUSY, bit 2 READY (initialisation done), bit 3 SWEEP_BUSY (FLR or VF Enable sweep)
   * - 0x000C
     - BUS
     - RW
     - [7:0] captured bus number
   * - 0x0010
     - INJECT_LOW
     - RW
     - [31:0] bits 0 to 31 of the codeword to flip
   * - 0x0014
     - INJECT_HIGH
     - RW
     - [6:0] bits 32 to 38 of the codeword to flip, bit 31 ARM; ARM clears once a slot word is written with the flip applied (section Errors)
   * - 0x0018
     - ECC_COUNT
     - RO, any write clears
     - [15:0] corrected errors, [31:16] uncorrectable errors, each saturating
   * - 0x001C
     - DEBUG_SELECT
     - RW
     - [14:12] slot, [11:0] function
   * - 0x0020
     - DEBUG_DATA
     - RO
     - reading it reads the selected slot: [31:0] the corrected value (not defined when the word has an uncorrectable error)
   * - 0x0024
     - DEBUG_CHECK
     - RO
     - [6:0] the check bits and parity of the corrected value of the last DEBUG_DATA read, as the encoder forms them (doc/plan.rst), and [8] its uncorrectable flag
   * - 0x0200 to 0x03FC
     - PF_REG
     - RW
     - register ``paddr[6:2]`` of PF ``paddr[8:7]`` (registers 20 to 31 of each PF read zero)
   * - 0x4000 to 0x7FFC
     - TEMPLATE
     - RW
     - word ``paddr[3:2]`` of template entry ``{image, dword} = paddr[11:4]`` of PF ``paddr[13:12]``

A template entry is written as four words: words 0, 1 and 2 are kept in a
staging register, and the write of word 3 commits the whole entry to the
macro and updates the slot and register tables. A template read returns the
word from the macro. A template write during a sweep is applied, and the
sweep may use the old or the new value (the order is free).

CONTROL.CLEAR and CONTROL.INIT are ignored while either is busy. An INIT
written during an FLR or VF Enable sweep starts when that sweep ends. A
DEBUG_DATA read waits for a cycle in which it can use the bank, and during a
sweep it waits for the sweep to end. A PF_REG write is applied at issue, in
a cycle that the configuration stream gives up.

RTL freeze
----------

The RTL is frozen at commit 988731e, the last commit that changed ``rtl/``.
The outline and the pin edges below are fixed with it. A later RTL change
needs a reason from a report, a review or a failing test, and the commit that
makes it names that reason.

.. list-table::
   :header-rows: 1

   * - item
     - value at freeze
   * - die
     - 257.31 um wide, 514.62 um high
   * - core
     - 255.15 um wide, 510.30 um high, 1.08 um inside the die on every side
   * - west edge, on the hub band
     - ``req_``, ``sts_``, ``clk``, ``rst_n``
   * - east edge, on the hub band
     - ``cpl_``, ``evt_``
   * - north edge
     - ``apb_``, ``pclk``, ``presetn``
   * - south edge
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``cse_side_effect``: the sweep counters (``slot``, ``gap``, ``drain``)
       take the synchronous reset as well as their clear in idle; no
       behaviour at the ports changes
     - failing test: the four-state reset simulation on the synthesised
       netlist (``scripts/reset_x.sh`` on ``1_synth.v``) kept STATUS unknown
       after reset, because synthesis builds the idle clear of ``slot[2]``
       and ``drain[0]`` from logic that computes q AND NOT q over separate
       cells, which stays unknown from an unknown start
       (runs/own-checks.rst)
   * - ``cse_apb_regs``: an APB read of a PF register takes the register
       file's read word into a register of its own and answers one core
       cycle later (``WAIT_REGISTER_DATA``); the APB read gets one more wait
       state, and nothing else at the ports changes
     - report: the worst setup path of sign-off run signoff-2 ran from
       ``pf_regs.a_select_q`` through the PF register file's read
       multiplexer across the hub into ``apb_regs.command_rdata``
       (-87.7 ps at SS in ``func``, runs/signoff.rst)
   * - ``cse_spine_station``, ``cse_issue``: the station registers
       ``bank_op_a_ret``, ``bank_op_b_rmw`` and ``bank_op_b_ret`` and the
       issue unit's constant outputs behind them are removed, and the banks'
       ``op_a_ret``, ``op_b_rmw`` and ``op_b_ret`` inputs are tied at the top;
       no behaviour at the ports changes
     - review: the registers carried no information (their D input was a
       constant from the issue unit), so synthesis removed them and sign-off
       had to list them as retimed
   * - ``cse_west_port``, ``cse_rid_decoder``, ``cse_side_effect``: a pair
       keeps whether the engine was ready when it was accepted, and decode
       marks CRS from that; INIT no longer holds issue, and the sweep waits
       until every half accepted up to the INIT write has left issue
     - report: a read accepted while INIT was written waited through the
       whole sweep and was then served from the new state, every request
       behind it waited too, and a status-set accepted then was applied
       after the sweep (testbench run ``init``)
   * - ``cse_template_store``: a code 4 write starts a sweep, and holds issue,
       only when it is a PF write to SR-IOV Control that can clear VF Enable
     - report: every write to a code 4 dword held issue, so a read behind one
       completed after 19 cycles and a stream of such writes ran at 0.11 a
       cycle (testbench run ``latency``)
   * - ``cse_side_effect``: an FLR write resets the function and sends its
       event even when its slot read finds an uncorrectable error
     - report: an FLR of a function whose Device Control word was
       uncorrectable reset nothing, so the function could never be reset
       (testbench run ``ecc``)
