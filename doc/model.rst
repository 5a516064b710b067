Protocol models
===============

Two places in Simeulue-CSE let requests meet on one resource under rules that
are easy to get wrong: the bank pipeline behind ``cse_issue``, where a
read-modify-write reads a slot at one edge and writes it back three edges
later, and the APB request handshake in ``cse_cdc_handshake``, where either
clock domain can be reset while the other is in the middle of an access. Each
has a small Murphi model in ``model/murphi``. ``make model`` checks both with
rumur on four threads in a little over a minute. CI does not run them.

Bank pipeline
-------------

``cse_bank_pipeline.m`` steps one state bank cycle by cycle. Two slots are
enough for operations to meet on one slot while another operation holds the
bank port. Both streams feed the bank. The config stream issues reads,
read-modify-writes and writes that start an FLR sweep, and the status stream
issues read-modify-writes. Each stream has one operation waiting at issue, and
a new one may arrive in the cycle its predecessor issues, so either stream can
issue at every edge.

Edges count from the issue edge ``k`` of an operation.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - k
     - issue register
   * - k+3
     - the bank registers the read (or a sweep command's write)
   * - k+5
     - merged register, the return word leaves
   * - k+6
     - the merged word is written, or joins the write buffer

Issue holds an operation when any of these is true:

* a read-modify-write to the same slot issued at k-1, k-2 or k-3;
* the write buffer would overflow (the look-ahead below);
* the other stream's operation issues at this edge, since a bank takes one
  operation per cycle and the config stream goes first;
* an FLR write has issued and its sweep has not ended.

Reads take the port first. A merged word is written at k+6 when no read has
the port and the buffer is empty, and otherwise it joins the tail of the
two-entry buffer. In an edge without a read the oldest buffered word is
written. A read returns the newest word for its slot among the merged word
written back at the same edge, the buffered words and the bank. A sweep starts
once no read-modify-write is between issue and write-back and the buffer is
empty. It sends one command per slot at consecutive edges, each command writes
its slot at k+3 without a read, and issue resumes at the edge after the last
command.

Every read-modify-write is modelled as an increment modulo four of a 2-bit
word. An increment changes the word and depends on the old one, so a stale read
or a lost write always shows. A merge under a partial mask can leave a word
unchanged and hide one. A ghost copy of the two slots is updated at issue, and
each operation carries the ghost value of its slot from its issue edge.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - data
     - Every read (the read of a read-modify-write included) returns the ghost
       value of its issue edge, which is the word of the latest
       read-modify-write issued before it to that slot. When no operation is in
       flight and the buffer is empty, the bank words equal the ghost copy.
   * - order
     - Config operations carry a one-bit tag that must come back in issue
       order. Every return word leaves two edges after its read, so the tag is
       checked at the read.
   * - buffer
     - A merged word never finds the buffer full, and a sweep write never
       meets a write-back or a buffered word.
   * - progress
     - A config operation waits at most 9 edges at issue, whatever the status
       stream does. Once no new operations arrive, a status-set waits at most
       18 edges. Both bounds are reached, behind two FLR sweeps in the status
       case.

Three cover points confirm that the buffer fills, that the look-ahead holds a
config operation and that sweeps run.

Decisions the model forced
~~~~~~~~~~~~~~~~~~~~~~~~~~

Write-back order
   A merged word may go straight into the bank only when the buffer is empty.
   If it were written at the first free edge while an older word for the same
   slot still waited in the buffer, the older word would later overwrite it.
   The buffer is therefore a queue, and the bank writes in issue order.

Look-ahead rule
   The hub keeps its own copy of each bank's buffer fill, built from what it
   has issued, because the bank is several cycles away. The model replays the
   port over the next six edges with the candidate's read at k+3 and no later
   reads, and holds when the fill would exceed two. Overflow can only happen at
   an edge with a read, and the only new read is the candidate's, so the rule
   reduces to this: hold when the fill expected at edge k+2 is two and the
   read-modify-write issued at k-3 writes back at k+3. We checked that the two
   forms agree in every reachable state.

Forwarding at the write-back edge
   With the hold covering k+1 to k+3, no read of a slot ever falls on the edge
   at which that slot's merged word is written back, and the model passes
   without that forwarding path. With the hold at k+1 and k+2 and the path
   kept, it also passes. Dropping both fails.

Sweep start and end
   Reads still in flight when a sweep starts read at k+2 or earlier, before
   the first sweep write at k+3, so only read-modify-writes and buffered words
   must drain first. A command that writes one word per bank lets issue resume
   at the next edge. A command that writes 64 words per bank finishes at k+66,
   so issue may resume 64 edges after it.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Other banks, the spine stations and the sharing of merge units at
  ``MERGE_UNITS`` = 8.
* Decoding, the existence re-check, initialisation with CRS, the event queue
  and APB operations at issue.
* Back-pressure at the east edge. Nothing after issue stalls, so it cannot
  reach the bank.
* SEC-DED errors. An uncorrectable read-modify-write writes nothing back, so
  the hub's fill copy counts a word that never arrives. That only makes the
  look-ahead hold earlier.
* Sweeps of every VF of a PF (64 words per bank per command). Only
  one-function sweeps are modelled.
* The real masked merge and 32-bit words.

APB handshake
-------------

``cse_apb_handshake.m`` models the APB side of ``cse_apb``, the core side
that serves APB requests, and the four crossings between them. The APB side
raises a request level with the address and data held, and the core answers
with an acknowledge level and a reply register. Address and data are abstracted
to one bit, which is enough to tell an access from the one before it. Each
crossing is two flops, and each flop takes its input after any delay,
independently of the others. The request and the APB reset state cross into
``clk``, and the acknowledge and the core reset state cross into ``pclk``.
Either reset may be asserted at any time, up to six times in one run.

The APB side accepts an access when it is idle and does not see the core in
reset. It completes the access when it sees the acknowledge, drops the request
and waits to see the acknowledge low. While it sees the core in reset, it fails
every access at once with ``apb_pslverr`` and drops a raised request. After its
own reset it accepts nothing until it sees the acknowledge low. The core takes
a request when it sees it high, answers, and drops its acknowledge when it sees
the request low. In the cycle it sees the APB reset it drops any pending
request and its acknowledge, and it takes no request while it sees that reset.

We model the integration rule on reset length as follows. A reset ends only
after the other side has seen it and the request and acknowledge crossings
carry nothing older than their present levels.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - check
   * - reply
     - An access completes only with the reply to its own address and data.
   * - no phantom
     - The core takes a request only while the APB side holds it, or during
       the APB reset that cut it short, and never serves one request twice.
   * - messages
     - An idle APB side never sees the acknowledge high.
   * - progress
     - From every state a state without a pending access can be reached, and
       no state is without an enabled rule.

Decisions the model forced
~~~~~~~~~~~~~~~~~~~~~~~~~~

Address and data through ``presetn``
   The request can still be crossing when ``presetn`` cuts it, so the core may
   take it before it sees the reset. The held address and data registers are
   therefore not cleared by ``presetn``. They are loaded only when a request is
   raised. An access cut by ``presetn`` then takes effect once with its own
   address and data, or not at all, and its reply is dropped.

Reply through ``rst_n``
   An acknowledge can still be crossing when the core is reset, and the APB
   side may see it before it sees the reset. The reply register is not cleared
   by ``rst_n``, so that access completes with its own reply.

Acknowledge while the core is in reset
   An acknowledge seen while the core is in reset may be older than the
   reset. The APB side ignores it and leaves its return phase only when it sees
   the core out of reset and the acknowledge low.

Wait after ``presetn``
   Under the reset rule above, the acknowledge is already low everywhere when
   ``presetn`` ends, and removing the APB side's wait for it does not fail. We
   keep the wait, which costs nothing.

Reset length
   Under worst-case synchroniser timing the rule above needs different lengths
   for the two resets. For ``presetn``, the core sees the reset and drops its
   acknowledge within about four ``clk`` cycles. The APB side's synchroniser
   shows the acknowledge low two ``pclk`` edges later, so three ``pclk``
   periods are enough. For ``rst_n``, the APB side needs up to three ``pclk``
   edges to see the reset, because the first flop may settle to the old level.
   It drops its request at the next edge, and the core needs three more
   ``clk`` edges to see the low request. That comes to about 43 ns, so three
   ``pclk`` periods are too short and ``rst_n`` must last at least five
   (50 ``clk`` cycles). We also tried letting the core take requests after its
   reset only once it has seen the request low. That fails because the low
   level it sees can be older than a high level still crossing.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The APB setup and access phases and wait states. One access is in flight
  at a time.
* APB accesses that do not need the core, and what the core does with a
  request (template loading, PF registers and its priority at issue).
* Time. Delays are unbounded, and the reset rule is the only timing
  assumption.
* The ``test_mode`` clock mux.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 14 10 10

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - ``cse_bank_pipeline``
     - one bank, two slots, 2-bit words, two-entry buffer
     - 8,137,104
     - 30,785,944
     - about 70 s
     - pass
   * - ``cse_apb_handshake``
     - one access in flight, 1-bit access, up to six resets
     - 17,210
     - 64,922
     - < 1 s
     - pass

Times are for four threads, with the checker compiled with ``-O2 -mcx16``.

Counterexamples
---------------

We broke one rule at a time in a copy of each model. Each trace below is the
shortest that the checker found, and each becomes a testbench case. For the
pipeline, ``k`` is the issue edge of the first operation in the trace.

.. list-table:: Bank pipeline
   :header-rows: 1
   :widths: 25 20 55

   * - change
     - fails
     - trace
   * - no same-slot hold
     - data
     - Status-sets to slot 0 at k and k+1. The second reads at k+4, two edges
       before the first is written back.
   * - hold at k+1 only
     - data
     - Status-sets to slot 0 at k and k+2. The second reads at k+5, while the
       first's word sits in its merged register.
   * - hold at k+1 and k+2, no forwarding at the write-back edge
     - data
     - Status-sets to slot 0 at k and k+3. The second reads at k+6, the edge
       at which the first's word goes into the buffer.
   * - no forwarding from the buffer
     - data
     - Status-sets to slot 0 at k, slot 1 at k+3 and slot 0 at k+4. The first
       write-back meets the read of k+3 and waits in the buffer, and the read
       of k+4 at k+7 gets the old word from the bank.
   * - no look-ahead
     - buffer
     - Status-sets at k, k+3, k+6 and k+9 with config reads at k+4, k+5, k+7
       and k+8. The port has a read at every edge from k+6, and the third
       merged word finds the buffer full at k+12.
   * - merged word written at the first free edge
     - data
     - Status-set to slot 0 at k, then reads and status-sets keep the port
       busy from k+6 to k+9, with the first word in the buffer. The second
       status-set to slot 0 (k+4) is written at k+10 past the older buffered
       word, and the third (k+8) reads that older word at k+11.
   * - sweep without waiting for write-backs
     - buffer
     - Status-set to slot 0 at k, FLR write at k+2, sweep commands at k+3 and
       k+4. The sweep's write of slot 0 at k+6 meets the status-set's
       write-back.

.. list-table:: APB handshake
   :header-rows: 1
   :widths: 25 20 55

   * - change
     - fails
     - trace
   * - core keeps its request through ``presetn``
     - messages
     - The core takes request A as ``presetn`` cuts it and answers after
       ``presetn`` has ended. The APB side, back in idle, sees the acknowledge.
   * - ``presetn`` ends before the request crossing settles
     - no phantom
     - Request A is still in the core's synchroniser when ``presetn`` ends, and
       the core takes it with no request held.
   * - ``rst_n`` ends once the APB side has seen it
     - no phantom
     - The APB side fails A with ``apb_pslverr`` and drops its request.
       ``rst_n`` ends before the low request crosses, and the core takes A.
   * - ``rst_n`` too short for the APB side to see
     - no phantom
     - The core takes A, a short ``rst_n`` passes unseen, and the core takes A
       again.
   * - ``presetn`` too short for the core to see
     - messages
     - The core takes A, a short ``presetn`` passes unseen by the core, the APB
       side returns to idle and then sees the core's answer to A.
   * - reply register cleared by ``rst_n``
     - reply
     - The core acknowledges A, ``rst_n`` clears the reply while the
       acknowledge crosses, and A completes with the cleared reply.
   * - APB side leaves its return phase while the core is in reset
     - messages
     - The core acknowledges A and is reset. The APB side fails A, sees an
       acknowledge low older than the high still crossing, goes idle and then
       sees the high.
   * - held address and data cleared by ``presetn``
     - reply
     - The core takes the request that ``presetn`` cut and reads the cleared
       registers.
   * - no wait for the acknowledge after ``presetn``
     - none
     - Passes (15,527 states), as described above.
