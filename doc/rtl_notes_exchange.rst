Exchange side RTL notes
=======================

The exchange side takes completions and exchange opens at the south pins,
keeps the exchange table in eight banks and hands every accepted completion
to the response side as one append. It also holds the APB slave and the top
level with its reset synchronizers and ``core_ready``.

============= ===================================================================
Module        Contents
============= ===================================================================
cpl_intake    Input register, skid buffer, ID check, bank queues, stale marks,
              lookup issue, centre pipeline, write queue reservations, ``DROP_ID``
xt_bank       Request register, write queue of four, port arbiter, reset sweep,
              read capture, ``close_done``
xt_return     Return register at the centre
rsp_linker    State check, responding write, append request, ``DROP_STATE``
xo_port       Input register, skid buffer, two-beat assembly, open register
apb_regs      APB slave, holding registers, crossing, core-side decoder
fcrsp_sched   Reset synchronizers, ``core_ready``, all instances and wiring
============= ===================================================================

Pipeline
--------

Edges count as in the latency table of the specification. The completion is
on the pins in the cycle before edge 0.

==== ==================================================================================
Edge Exchange side
==== ==================================================================================
0    Input register. The bank is decoded to one-hot and an ID of 2048 or more is flagged
1    Issue: bank request register under the macro; stage 1 at the centre (bank, row, slot)
2    Macro read. Stage 2 takes the completion data from its queue slot
3    Read capture under the macro; stage 3
4    Return register at the centre; stage 4 presents the completion to the linker
5    Linker decision. The responding write enters the bank write queue and the append
     request is registered, so ``app_valid`` is high in the cycle after edge 5
6    The reservation is released and the append enters the pool's append queue
==== ==================================================================================

The lookup latency after issue is fixed, because a bank port always reads in
the cycle after a lookup is issued to it. The figures in these notes come from
unit simulations and a placement trial of the exchange side, which are not
kept in the repository. In a top-level simulation of one completion the first
MAC beat came 10 cycles after acceptance, as the table in the specification
gives.

Completion intake
-----------------

``cpl_ready`` comes from a register and is high when ``core_ready`` is set and
the skid buffer will be empty after the edge. The front entry is the skid head,
or the input register when the skid is empty. It moves into its bank queue
whenever that queue is not full, so its move never depends on the issue
decision. An entry that cannot move goes into the skid, and ready then falls,
so at most two entries arrive after ready falls.

Each bank queue holds four entries in slots addressed by a read and a write
pointer. The front entry is written into the slot at the write pointer
whenever it moves, even when it is issued in the same cycle (the bypass). An
empty queue has both pointers on that slot. The issued entry's data is read
from the slot at the read pointer in the cycle after the issue, which is
safe because the slot can be written again at the next edge at the earliest.
This keeps the 96 data bits per slot off the issue path. The head row is kept
in a register of its own for the compares.

Lookup issue
------------

One bank queue head, or the front entry for an empty queue, is issued per
cycle, round robin after the last bank issued. The checks and where their
state is held:

============================ ======================================================================
Check                        Implementation
============================ ======================================================================
Same ID in flight            Stages 1 to 4 at the centre hold the bank (one-hot) and row of every
                             lookup issued and not yet through the linker. 8-bit row compares
Write to the row queued      The centre keeps a copy of the rows in each bank's write queue. It is
                             pushed and popped in the same cycles as the queue in the bank
Open of the ID               Compare with the open register of ``xo_port``, and with its first-beat
                             register while the second beat is awaited
Stale mark                   One flop per skid entry and queue slot. The head's mark is selected by
                             the read pointer, so no compare sits on this path
Write queue slot             ``used`` per bank counts queue entries plus lookups in flight. A lookup
                             issues when ``used`` plus the presented close and open is below 4
Pool entry and append slot   ``held`` counts lookups whose append or drop has not been presented.
                             A lookup issues when ``pool_free`` and ``appq_free`` both exceed it
============================ ======================================================================

``held`` covers stages 1 to 4 and the cycle in which the append or drop is
presented, so it never exceeds 4 and lookups are issued at up to four in five
cycles when the pool has room. ``pool_free`` and ``appq_free`` follow the
interface between the two sides: at cycle t they exclude every append
presented before t.

A duplicate completion waits while the first is in stages 1 to 4, and then
while its responding write is queued. It reads the responding state and is
dropped.

Completions held across a return
--------------------------------

A duplicate can still be waiting in the intake when its ID comes back, for
example behind a full pool. Once the ID is reopened the row reads open again,
so the duplicate would be answered for the new exchange and the new
exchange's own completion dropped. The intake therefore marks such entries
stale and drops them without a lookup.

The mark is set at the transfer on ``xc_xid`` (``xc_valid`` and ``xc_ready`` both
high), not at ``close_done``. The back-end may send completions of the old
exchange up to that transfer, and a completion accepted between the close
write and the transfer would escape a mark set at ``close_done``. After the
transfer no legal completion of the old exchange can arrive, and a completion
of the next open cannot arrive before its first beat.

* The transfer and the ID are registered in the intake at edge k.
* In the next cycle the ID is compared with the input register, both skid
  entries and every queue slot of its bank (8-bit row compares, the bank
  decoded once). The marks are set at edge k+1 and move with their entries.
* An entry accepted at edge k is in the input register in that cycle and is
  marked. An entry accepted later is not.
* An entry issued in cycle k reads the row at edge k+2. The earliest open
  write of the reopened ID is at edge k+5 (two beats, assembly, write queue),
  so that lookup sees the row free or responding and is dropped.

A marked entry is never issued, including by the bypass. A stale queue head
is popped at the next edge whatever the pool and write queue hold, so it
takes no issue slot, pool entry, append slot or write queue slot, and
``held`` and ``used`` do not count it. A stale skid entry first moves into its
bank queue. The number popped in a cycle (up to eight, one per bank) goes to
the linker as ``stale_drops`` one edge later and is added to ``DROP_STATE``.

Bank write queue and port
-------------------------

Each bank queue holds four writes. In one cycle it takes a responding write,
then a close, then an open. The macro port reads in the cycle after a lookup
was issued to the bank and otherwise writes the queue head. A close writes an
all-zero row.

Admission keeps a slot for every lookup in flight. A close enters while
``used`` is below 4, an open while ``used`` plus an entering close is below 4,
and a lookup only after both, so closes and opens cannot be starved by a
stream of lookups. A drop at the linker returns its slot.

``close_done`` is a registered pulse in the cycle after the edge at which the
macro wrote the close. The top passes the eight pulses to the frame builder
by bank.

After a core reset every bank writes its 256 rows to zero, one per cycle, and
then sets ``sweep_done``. The top registers ``core_ready`` from all eight
``sweep_done`` and ``reload_done``. In simulation ``cpl_ready`` and
``xo_ready`` rose 260 cycles after ``rst_n`` rose.

Linker and open port
--------------------

The linker accepts a completion when the row state is open and its login is
below ``LOGINS``. The responding write carries the whole row with state 2. The
append carries login, OX_ID, SEQ_CNT and bytes moved from the row, DW0, DW2
and DW3 from the completion, and ``app_forced`` set for a nonzero status
(DW3 ``[31:17]``) or the fused bit. A drop counts in ``DROP_STATE``, together
with the stale completions that the intake reports.

``xo_port`` keeps the first beat in a register and builds the whole row,
state open, in the open register when the second beat arrives. The open
register offers the write to the bank until it is admitted. Opens run at one
every two cycles.

APB slave and crossing
----------------------

Accesses that need no core complete in their second cycle: the ID read, every
error (unlisted address, login at or above ``LOGINS``, write to a read-only
register, weight or ratio of 0, ``CREDIT_INIT`` of 0), the ``CTX*_LO`` holding
writes, and every access while the core is in reset as seen through
``u_sync_core_reset``. All other accesses cross to ``clk`` through one
four-phase handshake.

==================== ====== ============================================================
Signal               Domain Rule
==================== ====== ============================================================
``request``          pclk   Rises only while ``acknowledge_seen`` is low; cleared by the
                            APB reset
cross address/data   pclk   Loaded at the setup edge of a crossing access, when
                            ``request`` is low. Never reset
``request_seen``     clk    ``u_sync_request``
``acknowledge``      clk    Set when the access is done, cleared when ``request_seen``
                            falls; cleared by the core reset
``acknowledge_seen`` pclk   ``u_sync_acknowledge``
core read data       clk    Loaded before ``acknowledge`` rises, held while it is high
==================== ====== ============================================================

The core takes a request only while ``core_ready`` is set, so an access waits
during the sweep. It captures the address and data at the edge at which it
takes the request, decodes them in the next cycle, and either reads a counter
or issues one context request and waits for ``ctx_ack``. Writes of
``CREDIT_INIT`` and ``RSP_SEQ_ID`` are composed into a row 127 write from the
core copies.

Resets act on the crossing as follows:

* An APB reset clears ``request``, the access state, the holding registers
  and the APB outputs, and leaves the address and data. A request that was
  high for even one ``pclk`` cycle is seen by the core, which completes it
  with its own address and data.
* If ``request`` falls while the core is still working on it, the core
  finishes the access and raises no acknowledge. A stale acknowledge can
  therefore never complete the next request.
* A core reset clears the core side and ``acknowledge``. The APB side ends a
  waiting access with ``apb_pslverr`` once it sees the reset.

In the unit simulation a local access took 2 ``pclk`` cycles and a crossing read
5 or 6. ``presetn`` was asserted at every cycle of a context write: the word
was written whole or not at all, no other row changed, and the first access
after the release read the written value.

Clock gates
-----------

============= ============================ ================================= =====
Module        Group                        Enable                            Gates
============= ============================ ================================= =====
cpl_intake    Skid buffer                  push or pop                       1
cpl_intake    Bank queue slot              front written to that slot        32
cpl_intake    Stage data 2 to 4            previous stage valid              3
xt_bank       Write queue                  any push or pop                   8
xt_bank       Read capture                 read in the previous cycle        8
xt_return     Return data                  any capture valid                 1
rsp_linker    Append request               completion accepted               1
xo_port       Skid, first beat, open row   push or pop, beat taken           3
============= ============================ ================================= =====

Gated registers are pure data, qualified by valid bits that are not gated.

Assertions
----------

The RTL asserts one lookup per cycle, no bank queue or write queue overflow,
``used`` equal to the queue copy plus the lookups in flight and at most 4,
``held`` equal to the lookups in flight plus the presented release, pool and
append room at every issue, no stale entry granted, no two lookups of one ID
in flight, a single capture per cycle, the linker's two inputs aligned, no
write during the sweep, and the handshake order on both sides of the
crossing.

Every assertion is disabled while its domain's synchronized reset is low and
until that reset has been seen low once. The synchronizer flops start unknown
in a random-start simulation, so ``disable iff (!rst_n)`` alone let
``a_one_result`` fail at the first edge. The ``reset_seen`` flag that does
this is read only by assertions and is removed with them in synthesis.

Decisions against the specification
------------------------------------

* ``cpl_ready`` and ``xo_ready`` are ANDed with the internal core reset, and
  ``apb_pready`` with the internal APB reset, so they fall at the edge at
  which the reset takes effect. A registered ready alone would fall one edge
  later and a transfer in between would be lost.
* The input register takes two gates of logic in front of it: the ID check on
  bits ``[143:139]`` and the bank decode.
* The APB inputs are sampled by the slave's own state registers, with no
  separate pin register, so that a local access completes in its second
  cycle within the 4 ns input budget.
* A completion accepted one or more cycles after the second beat of its open
  is answered. The specification promises this from three cycles.
* If a short core reset is not seen by the APB side after the core has
  already performed an access, the core performs that access again after the
  sweep with the same address and data.

Timing
------

The issue decision is the tightest path on this side. A placement trial of
``cpl_intake`` alone (OpenROAD, LVT cells at SS, no wire to the banks) met
1.136 ns with 250 ps reserved for the wire to a bank request register. The
path runs from the skid select through the front row, the candidate compares
and the round robin. If the real wire needs more, the front row and bank can
be kept in a register of their own beside the skid, or the path can use
SLVT cells. The bank return and the responding write have a full cycle on the
wire each way.

The stale marks add 55 flops to ``cpl_intake``. In a unit synthesis (yosys
mapped to LVT cells, OpenSTA at SS, no sizing or buffering) the unit went
from 14,784 to 15,477 cells. Paths from the mark flops reached
``lookup_valid`` at 568 ps, while the worst issue path, from the skid select,
took 1,044 ps. The compares against the returned ID end at the mark flops with
about 490 ps of slack. These runs are not kept.
