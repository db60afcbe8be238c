Protocol model notes
====================

The exchange lifecycle and the per-login list pipeline of ``fcrsp_sched`` are
checked with two small Murphi models. ``make model`` builds each one with
rumur, compiles the verifier with ``gcc -O2 -mcx16`` and runs it on four
threads. It fails if rumur is missing, if any
property fails or if a run takes more than five minutes. It is not part of CI.

Each model is sized at the smallest point at which requests collide. Fields
that hold nothing (empty queue slots, free rows, idle pipeline stages, freed
pool entries) are undefined. This keeps them out of the state count, and rumur
reports any read of them as an error, which is how a read before a write shows
up.

Exchange lifecycle model
------------------------

``model/exchange_lifecycle.m`` is a message model. Every unit acts on its own
and in any order, and one rule is one message or one macro operation. It
contains these units:

* The command receiver opens an ID in two beats, takes IDs back from
  ``xc_xid`` and opens them again.
* The back-end sends completions for an open from the first beat of the open
  until the ID is returned, so a completion can race its open and a duplicate
  can arrive at any point in between.
* The open port captures the first beat of an open and takes its second beat
  at any time after. It assembles the open only while no assembled open waits
  for the write queue, so an open can wait in the port with both beats sent.
* The intake keeps a queue for each bank. Before a lookup it makes every check
  of the specification (ID in flight, a queued write for the same row, an open
  of the same ID in the port, assembled or with its first beat captured, write
  queue slots for the lookups in flight, a free pool entry).
* Each bank holds its rows and write queue and does one port operation at a
  time, where an issued read goes before any write.
* The linker checks the state and then queues the blind responding write and
  appends the response, or drops the completion.
* The frame builder has its pick queue and close queue. It sends closes
  without waiting for the earlier ones to be written, and sends one only while
  the IDs in the return queue plus the closes sent are fewer than the return
  queue's entries. A bank's close write is matched to the oldest close of that
  bank not yet written, and IDs enter the return queue in the order of their
  frames.

The lists, the pick and the credit are reduced to one queue of responses in
append order, since the list pipeline model covers them.

========================== ============================================ ==========
Item                       Model                                        Design
========================== ============================================ ==========
Exchange IDs               0x000 and 0x008 in bank 0, 0x001 in bank 1   2,048
Opens of each ID           2                                            any
Completions for each open  2 (0x000, 0x008), 1 (0x001)                  any
Bank queue                 4                                            4
Bank write queue           2                                            4
Pool entries               2                                            512
Pick queue, close queue    2, 2                                         2, 2
Closes sent, not returned  4 (2 reached, 3 with the design depths)      4
Return queue               2                                            8
========================== ============================================ ==========

The write queue and the return queue are shallower than in the design to keep
the run short. With queues of two, three IDs reach a full write queue and a
close held by a full return queue. The return queue of two also allows at most
two closes in the banks at once, and three IDs never have more than three. A
separate run with the design depths is listed under results.

=============================================== ===============================================
Property                                        How it is checked
=============================================== ===============================================
An ID is returned at most once per open         Assertion at the return, which also needs a frame
IDs are returned in frame order, each after     The closes sent form one queue in frame order and
its close is written                            leave it from the head only. An assertion at
                                                every close write checks that the oldest close of
                                                the bank not yet written is the one written
A completion sent after the second beat of its  Assertion at the linker that such a completion
open finds the exchange open                    never reads its row free while its open has no
                                                answer
Every completion answered for an open row       Invariant when the block is empty, assertions at
gives exactly one frame and one return          the frame and the return
A duplicate is always dropped                   Assertion at the linker of one answer per open,
                                                and only for the open the completion was sent for
A returned ID's row is free                     Invariant on IDs in the return queue and IDs held
                                                by the command receiver, which also have no write
                                                queued
A message that a state does not expect          Assertions at every bank write (open of a free row,
is an error                                     responding to the row as looked up, close of a
                                                responding row that was sent), at the return and
                                                at every queue push
The return queue never overflows                Assertion at every push, which holds only if no
                                                close is sent without room for its ID
No deadlock                                     Stuck-state detection, with a self-loop only in
                                                the empty block, and a liveness property that the
                                                block can always drain
=============================================== ===============================================

Cover properties confirm that the model reaches the collisions: a duplicate
dropped as responding, a completion that raced its open dropped, a completion
held by its own open write, a completion sent after the second beat held by
the first beat of its open, lookups held by a write to their row, by a lookup
of their ID, by a full pool and by the write queue, a full write queue, a close
held by a full return queue and one held by closes in the banks, two closes
outstanding in two banks and two in one bank, an ID held for return behind an
older close in another bank, every ID reopened, and a completion left in the
intake at its ID's return.

The model leaves out these parts:

* Cycle timing. The three-cycle rule for a completion after its open is
  checked without its cycles, as the rule that a completion sent after the
  second beat finds the exchange open. A lookup may come from any bank instead
  of the next in round robin.
* The input registers and skid buffers of ``cpl`` and ``xo``, so a beat is
  captured and a completion reaches its bank queue as it is sent, and the
  order of the ``cpl`` link across banks.
* The return of one ID a cycle. A close write moves every written close at the
  head of the queue into the return queue at once.
* The login and ID range checks and the drop counters.
* An open of an ID that the command receiver has not got back.
* The order in which writes enter a write queue within one cycle. Two writes
  to one row never enter together, because a close follows its responding
  write by a frame and an open follows the close by the return.
* Core and APB resets and the reset sweep.

List pipeline model
-------------------

``model/list_pipeline.m`` is cycle by cycle. One rule is one clock edge, and
its parameters are the inputs of that cycle: an append request from the linker
with its login, forced-ERSP flag and allocated entry, an R_RDY, and the end of
the frame at the head of the frame builder. It holds every per-login field of
the update stage (count, head pointer and frame type, tail, ratio count,
deficit, link pending), the pick with its refill rule and round robin, the
credit count, the append queue, the pool macros by group and column, the pop
read pipeline and the frame builder's queue of two. The only stall is the
append that waits for the pop read. The bypasses are the two that the
specification states, an append that becomes the head in the cycle of the
emptying pop and a pick that uses the deficits refilled in its own cycle.

===== ===================================================================
Edge  Event
===== ===================================================================
P     Pick: the update stage pops the winner and the pool read is registered
P+1   The pool macros of the head's group read columns A, B and C
P+2   Read capture
P+3   The update stage applies the link from column C and clears link pending
P+4   Earliest next pick of the same login
===== ===================================================================

An append granted in the cycle before edge k writes A and B of its entry and C
of the old tail at edge k, and the update stage names the entry at the same
edge. The grant compares the groups it writes with the group of the registered
pop read, which is the read performed at edge k.

============== ================================================= =========================
Item           Model                                             Design
============== ================================================= =========================
Logins         2, weights 1 and 2 (quanta 7 and 14), ratio 2     48 to 96
Pool entries   3 (two in group 0, one in group 1)                512
Append queue   2                                                 4
Pick queue     2                                                 2
Credit         2                                                 ``CREDIT_INIT``
============== ================================================= =========================

Any free entry may be allocated, which covers every order of the free list.
The append queue is two deep because three entries never fill four slots.

=============================================== ===============================================
Property                                        How it is checked
=============================================== ===============================================
A pool entry is never read before its write     Assertions at the pop read on A and B, and on C
                                                when a link is expected
Head fields match the entry at the head         Invariant against a reference list per login
Order within a login is append order            Assertion at the pick, and invariants on the tail
                                                and on every link word
ERSP spacing                                    Assertion at the pick against the ratio rule
                                                counted in frame order
No entry lost or duplicated, free list          Invariant: every entry is in exactly one place,
consistent                                      and free entries hold no data
Link-pending login never picked                 Assertion at the pick
No refill while a backlogged login's link       Assertion at the refill
is pending
Deficits within quantum plus 6                  Invariant, and 0 for an empty list
No deadlock while credit is given               Liveness: the pool can always drain
=============================================== ===============================================

Cover properties confirm a pick in a refill cycle, an append held by the pop
read, a link and an append in one cycle, a pop that empties a list while an
append lands, a login eligible at the edge after its link, a full pool, a full
append queue, a refill held by a pending link and a credit of zero with a login
eligible.

The model leaves out these parts:

* A fourth pool entry, so both logins are never link-pending at once. The same
  model with four entries and the forced flag explored about 37 million states
  in over 13 minutes, so the model was cut down. A run with four entries and
  no forced flag is listed under results.
* Frame length in beats and ``mac_ready``. A frame may end in any cycle after
  its read is captured.
* The two-cycle delay of R_RDY. An R_RDY may come for any frame picked.
* The lookup and linker ahead of the append queue, including drops.
* Weight and ratio writes from APB, a weight of 0, the login context read and
  the response sequence number.
* Resets.

Results
-------

The figures are from one ``make model`` run of the models at the current tree
on four threads, with times as the verifier reports them. The whole target
took 4 min 10 s, compiling included. Most of the lifecycle model's time goes
into the liveness pass after the search.

================== ========== ============ ====== ================
Model              States     Rules fired  Time   Result
================== ========== ============ ====== ================
exchange_lifecycle 8,058,515  31,666,985   183 s  No error found
list_pipeline      1,373,024  5,031,304    60 s   No error found
================== ========== ============ ====== ================

Larger variants were also run from scratch copies, which ``make model`` does not
run:

=========================================================== ========== ====== ================
Variant                                                     States     Time   Result
=========================================================== ========== ====== ================
Lifecycle with the design depths (write queue 4, return 8)  11,085,779 277 s  No error found
Lifecycle with two completions for each open of every ID    56,807,025 1456 s No error found
Pipeline with four pool entries, no forced ERSP             3,556,376  236 s  No error found
Pipeline clearing the deficit at every emptying pop         1,132,192  54 s   No error found
=========================================================== ========== ====== ================

The design depths run leaves out the two covers of a held close, because three
IDs never fill a return queue of eight. rumur counts a cover that is never hit
as an error and then skips the liveness pass.

To show that the checks can fail, a scratch copy of each model was given one
seeded fault and run through the same make target. Every run failed, and make
stopped with an error.

================== ============================================ ==================================================================================
Model              Seeded fault                                 rumur's report
================== ============================================ ==================================================================================
exchange_lifecycle Lookup issue skips the in-flight check       ``second completion answered for one open``
exchange_lifecycle Lookups ignore a captured first beat         ``completion sent after the second beat of its open found the row free``
exchange_lifecycle A close write is matched to the youngest     ``close written matched to another close``
                   close of its bank not yet written
list_pipeline      Refill ignores pending links                 ``refill while a backlogged login waits for its link``
list_pipeline      The same, with that assertion removed        ``invariant "deficit within quantum plus 6" failed``
================== ============================================ ==================================================================================

With the assertion on the close written taken out, the youngest match passes
every other check (8,072,467 states). It never returns an ID early and only
delays a return, so the model compares every match with the ID that the bank
wrote.

Findings and decisions
----------------------

Each item below is written so that it can be moved into the specification as
it stands. The first two are counterexamples to the specification as first
written. The lifecycle model includes both fixes, and without either fix ``make
model`` fails.

Completions left in the intake at the return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the lookup checks as specified, a duplicate that is still in its bank
queue when its ID is returned can be answered for the reopened exchange. The
model found this in about 30,000 states:

1. 0x000 is opened, and two completions C1 and C2 for it enter the bank 0
   queue.
2. C1 is looked up, answered, sent, and 0x000 is closed and returned on
   ``xc_xid``.
3. C2 is still in the bank queue. In the design a full pool holds it there.
4. The command receiver opens 0x000 again, and the open is written.
5. C2 is looked up, finds the row open and is answered with the new
   exchange's OX_ID. The new exchange's own completion is then dropped as a
   duplicate.

This breaks the outcome "Two completions of one ID" in the interface. Text for
the specification, section "Lookup issue and the bank port":

  When an ID is returned on ``xc_xid``, every completion of that ID still in
  the intake (input register, skid buffer and its bank queue) is marked. A
  marked completion is dropped at the head of its queue without a lookup and
  counted in ``DROP_STATE``. A completion accepted before its ID's return is
  therefore never answered for a later open of that ID.

The return and the close are not held instead. A held return fills the
return queue, which stops the closes, and two waiting closes stop the frames
that would free the pool entry the duplicate waits for.

Open with its first beat captured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the lookup checks covering only the assembled open and the write queue, a
completion sent after the second beat of its open can still be lost. The model
without the first-beat check fails within a few hundred states:

1. The first beat of an open of 0x000 is captured. Its second beat is sent and
   waits in the port.
2. A completion for 0x000 is sent.
3. It is looked up, because no assembled open and no queued write of 0x000
   exist yet. It reads the row free, and the completion is dropped.

In the design the second beat waits in the port while an assembled open ahead
of it is held by a full write queue, so the completion can be accepted 3 or
more cycles after the second beat. A lookup is therefore also held while its
ID equals the one in the open port's first-beat register, as the specification
states.

Close writes matched by bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks report a written close by bank alone, and up to four closes are in
the banks at once. A bank writes its queue in order, so its report belongs to
the oldest close of that bank not yet written. IDs are returned in the order
of their frames, so an ID whose close is written waits for every older close,
in any bank.

End of a lookup in flight
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification counts a lookup in flight until it is "through the linker".
A variant with one register between the linker and the bank's write queue,
which the in-flight check did not cover, answered a duplicate twice. The second
lookup was issued while the responding write was in that register, and it read
the row still open. Text for the specification:

  A lookup is in flight from its issue until its responding write is in the
  bank's write queue, or until it is dropped. A register that carries the
  responding write to the bank is part of the flight.

Completions after the return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's back-end sends no completion of an open after its ID has been
returned, because the block cannot tell such a completion from one for the
next open. Text for the interface, row "Completion after the close", and for
the integration notes:

  The back-end must send no completion of an exchange after its ID has been
  returned. Such a completion is dropped if it is looked up before the open
  write of the next open of that ID, and is otherwise answered for that open.

Link only for a pop that leaves entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pop that empties the list has no next head, and column C of the popped entry
may never have been written. A variant that applied a link after every pop
failed with ``pool entry read before its C write``, and in the design it would
overwrite the head fields of an entry appended in the meantime. Text for the
specification, section "List update stage":

  The pop read carries a flag that is set when the list still has entries
  after the pop. Only such a pop uses column C and produces a link event.

C write to a popped tail
~~~~~~~~~~~~~~~~~~~~~~~~

The grant is decided from registered state, so an append granted in the cycle
in which the pick empties a one-entry list still writes column C of the popped
entry. This is harmless, because that entry's read does not use C and the entry
is freed only after its frame. Text for the specification:

  The append grant uses the count and tail registered before the cycle. An
  append granted in the cycle of a pop that empties the list writes column C
  of the popped entry and becomes the head, and that C word is never read.

Deficit when an append meets the emptying pop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification clears the deficit when a pop empties a list "unless an
append is applied in the same cycle", which leaves open whether the deficit is
kept in that case. The model keeps the deficit left after the pick, because
the list is never empty. Clearing it also passes every check. Text for the
specification:

  If an append is applied in the cycle of the pop that empties the list, the
  list keeps the deficit left after the pick.

Refill while a link is pending
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule that no backlogged login may have its link pending at a refill is
needed. Without it the seeded fault lets a login picked with spare deficit
gain a second quantum, and its deficit passes quantum plus 6.

Directed tests
--------------

These come from the counterexamples and variants above. Each states the
outcome the interface requires.

Duplicate held past its ID's return
  Set ``CREDIT_INIT`` to 1 and open 0x000 (login 1), 0x008 and 511 exchanges
  in banks 1 to 7 (login 2). Hold ``mac_ready`` low and send completion C1 for
  0x000, which is picked and waits at the MAC. Send the 511 completions to fill
  the pool, then a completion for 0x008 and a second completion C2 for 0x000,
  so that C2 waits behind 0x008 in the bank 0 queue. Raise ``mac_ready``. The
  freed entry goes to the completion for 0x008, and the pool is full again.
  When 0x000 comes back on ``xc_xid``, open it again at once with a new OX_ID
  and wait until it is written. Then give R_RDYs and let the pool drain. C2
  must be dropped and counted in ``DROP_STATE``. No frame may carry the new
  OX_ID until the new exchange's own completion is sent, and that one must be
  answered once.

Completion behind a waiting open
  Keep the write queue slots of bank 0 taken (queued writes plus lookups in
  flight at four), so that an assembled open of an ID in bank 0 waits in the
  open port. Send both beats of an open of an ID in bank 1, and a completion
  for it 3 or more cycles after its second beat, while the first open still
  waits. The completion must be answered once, with one frame and one returned
  ID.

Duplicate during the responding write
  Send two completions of one open exchange 1 to 8 cycles apart, while opens
  and closes to the same bank keep its write queue from draining. Exactly one
  frame and one returned ID must result, and ``DROP_STATE`` must count one.

Append around an emptying pop
  For a login with one entry, let a second completion be appended in each
  cycle from the pick to four cycles after it, one case a run. Both frames must
  come out in order, each with its own OX_ID, SEQ_CNT and frame type.

Weights with a pending link
  Keep logins 1 and 2 backlogged with weights 1 and 2 and only zero FCP_RSPs,
  with credit always available. Over 300 frames the beats sent for each login
  must be in the ratio of the weights within one quantum for each login.
