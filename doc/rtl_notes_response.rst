Response side RTL notes
=======================

The response side of ``fcrsp_sched`` is four modules. ``rsp_pool`` holds the
six pool macros, the append queue and the free list. ``dwrr_pick`` holds every
login's list state, applies appends, pops and links in one update stage and
makes the pick. ``frame_builder`` keeps the pick queue of two, streams the
beats to the MAC, closes the exchange and returns its ID. ``login_ctx`` holds
the two context macros, serves the pick read and APB accesses, and reloads the
weights, ratios and row-127 copies after a core reset.

Cycle numbers below count edges. A signal "in cycle n" is the output of a
register loaded at edge n.

Pipeline around the pick
------------------------

The pick is combinational in cycle p-1 and is registered at edge p in
``dwrr_pick`` (``pick_valid``, ``pick_login``, ``pick_ptr`` and the head
fields). That register drives the macro ports directly, so the reads happen at
the next edge.

==== ===============================================================================
Edge Event
==== ===============================================================================
p    Pick register loaded. The winner's deficit, pending bit and list state updated
p+1  Pool read of A, B and C in the entry's group. Login context word 0 read.
     Pick fields written into a free slot of the pick queue
p+2  Slot captures A, B and D_ID/S_ID from the macro outputs, and the RSN.
     ``rsp_pool`` captures the link word (C)
p+3  Link applied in the update stage. First beat in ``mac_data`` if the link is idle
p+4  Next pick of the same login, when its list had more than one entry
==== ===============================================================================

An append presented by the linker in cycle c (``app_valid``) that finds the
append queue empty and no conflicting pop is granted in cycle c. The list is
updated at edge c+1, the pick is registered at c+2 and the first beat is at
c+5. With the linker registering the append at edge 5 of the specification's
table this is edge 10.

A login whose list keeps entries is picked at most every fourth edge, and a
frame takes five or seven beats, so one login sustains one zero FCP_RSP every
five cycles and one ERSP every seven. When an append is granted in the cycle
that a pick takes a login's last entry, the append becomes the head at once
and the login can be picked again at the next edge.

The pick queue of two keeps frames back to back when they come from different
logins. A slot freed at edge e is refilled by a pick at e+1, which has its
data at e+3, and a five-beat frame started at e leaves the link free at e+5.

Update stage
------------

All list state of a login is written at one edge from the events of the cycle
before it. In one cycle a login can see at most one pick, one append grant, one
link and one weight load. A link and a pick of the same login never meet,
because a login with a pending link is not eligible and no refill is made while
any link is pending.

Each list keeps a ``nonempty`` bit instead of a count of entries. Pointers are unique,
so a list holds one entry when its head and tail pointers are equal. While the
link is pending the head pointer is stale, but a pending login is never
picked, so the comparison is only used when it is valid.

=========================== ==================================================================
Event                       Effect at the next edge
=========================== ==================================================================
Append, list empty          Head becomes the append. Tail and ratio count updated. Deficit
                            stays 0
Append, list not empty      Tail and ratio count updated. The old tail's link word is written
                            in the same cycle
Pick, more than one entry   Deficit drops by the frame length and the link is pending
Pick, one entry             List empty and deficit cleared
Pick and append, one entry  The append becomes the head at once. The deficit drops by the frame
                            length and is kept, and the login may be eligible at the next edge
Link                        Head pointer and fields from the link word. Pending cleared
Refill                      Every backlogged login gains its quantum, and the winner of that
                            cycle then spends its frame length
Weight load                 Quantum (7 times the weight, a weight of 0 counts as 1) and ratio
=========================== ==================================================================

The frame type of an append is decided in its grant cycle from the forced
flag and the login's ratio count, as ERSP when ``ratio_count + 1 >= ratio``.
The new count is 0 after an ERSP and one more after a zero FCP_RSP.
Back-to-back appends to one login are granted in order and each sees the
count left by the one before it. Each login compares its own count with its
ratio in every cycle, and its own state takes the type from that compare. Only
the link word written to the pool takes the type through the lookup by login.
A ratio of 0, which the APB side refuses but an unprogrammed macro can hold,
makes every response an ERSP.

Pick and refill
---------------

The pick starts from flops only. Each login keeps a ``covered`` bit, which is
set when the login has entries, no pending link and a deficit of at least its
head frame's length. The refill condition of the cycle (some login backlogged,
none covered, none pending) is held in one flop for each group of eight
logins, and only where the group has entries, to split its fanout. Both are
formed from the next state at the end of the previous cycle, and assertions
check both against their definitions in every cycle.

The next refill condition is summed per group twice, as the group stays and
as if its candidate were picked, and leaves out the append. A granted append
always leaves a login with entries, and it adds a covered login only when it
lands on the winner's last entry, which the sums track in a bit of their own.
The group decision and the grant, which both settle late, then only select
between precomputed terms.

The arbiter works in groups of eight logins. Each group offers its first
request after the round-robin mask, or else its first request, and the group
level then chooses in the same way. This gives the first eligible login after
the last winner, and the head fields of each group's candidate are selected
before the group decision settles. In a refill cycle the request vector is the
set of backlogged logins, all of which are eligible after the refill.

A pick needs a credit above zero and a free slot in the pick queue
(``pick_room``, which counts the pick still in the pick register). A refill does
not depend on either, so it can happen while the credit is zero.

The credit is held at 0 while ``core_ready`` is low and is loaded from
``credit_init`` at the end of the first cycle of ``core_ready``. An R_RDY in that
cycle is not counted. After that the credit drops by one for each pick, rises
by one at the edge after each edge at which ``mac_rrdy`` is sampled high, and
saturates at 0xFFFF. Every write of ``CREDIT_INIT`` sets it to the written
value in the cycle in which the core performs the write, and a pick or an
R_RDY increment of that cycle is applied to the written value. A write of
``RSP_SEQ_ID`` leaves it alone.

Response pool
-------------

The append queue holds four appends with their allocated pointers. The head of
the queue, or an incoming append when the queue is empty, is offered to the
update stage. It is granted in any cycle in which the pick register does not
read the group of its new entry, nor the group of the old tail when the list
has entries. The three macros of a group are read together for a pop, and an
append writes A and B of the new entry and C of the old tail in the same
cycle.

``pool_free`` and ``appq_free`` are registers. ``pool_free`` drops by one for
every ``app_valid`` cycle and rises for every freed entry, one cycle after the
frame's last beat. ``appq_free`` counts free queue slots, and an append granted
in the cycle it arrives does not take one.

Pointers are allocated when the append is taken. After reset they come from a
counter (0 to 511 in order) and afterwards from the free list, a ring of 512
flop entries behind one register that holds the oldest freed pointer. Only the
register is read at allocation.

Frame builder
-------------

The pick queue has two slots, used in pick order. A slot takes the pick fields
at p+1, and the macro read data and the RSN at p+2. It is released when the
frame's last beat is accepted. The next beat is formed from registers, and
``mac_ready`` (or an empty output) is the clock-gate enable of the output
registers, one gate from the pin.

A frame starts when its slot holds its read data and fewer than two closes wait
to be sent, counting the close of a frame that ends in the same cycle. Closes
wait in a queue of two. A close is sent without waiting for the earlier ones
to be written, with up to four outstanding at the banks, and only while the
IDs held for return plus the closes outstanding are fewer than eight. The
return queue is the ``xc`` output register and seven entries behind it, so
eight IDs in all. IDs leave it in the order of their frames, each once its
close has been written. A bank performs its closes in order, so its
``close_done`` belongs to its oldest outstanding close. ``mac_valid`` and
``xc_valid`` are ANDed with the internal core reset, so they fall at the edge
at which the reset takes effect.

``frames_sent`` and ``ersps_sent`` count one edge after the one where a frame's
last beat is accepted, from a register, so that ``mac_ready`` does not enter
their increment (an APB read in the cycle after the frame end still sees the
old count). The RSN of each login is advanced when its ERSP is picked, which is
also the order of its frames on the link. It is read in the pick cycle and
written back one cycle later, with the written value forwarded to a pick of
the same login at the next edge. ``SEQ_ID`` is taken from ``rsp_seq_id`` when
beat 1 is formed.

Login context
-------------

Word 0 serves the pick read first, then the reload, then APB. Word 1 has no
pick read. An APB request pulse in cycle r is held and performed at the first
free cycle from r+1. It is acknowledged two cycles after it is performed, so
``ctx_ack`` comes in cycle r+3 at the earliest, with read data in ``ctx_rdata``.
A word-0 write also loads the login's quantum and ratio into ``dwrr_pick``, and
a write of row 127 of word 1 updates ``credit_init`` and ``rsp_seq_id``.

After a core reset the block reads row 127 of word 1 and then word 0 of logins
0 to ``LOGINS``-1, one row a cycle. ``reload_done`` rises ``LOGINS`` + 3 cycles
after the reset ends (67 cycles at 64 logins), with the last weight load, well
inside the bank sweep. APB requests wait until then. The word-1 macro is read
(row 127) while the core is in reset, which leaves its contents as they are.

Queues and clock gates
----------------------

========================== ===== ==============================================
Queue                      Depth Module
========================== ===== ==============================================
Append queue               4     ``rsp_pool``
Free list ring             512   ``rsp_pool``, plus one register
Pick queue                 2     ``frame_builder``
Close queue                2     ``frame_builder``, plus up to four outstanding
ID return queue            8     ``frame_builder``, output register and 7
APB request                1     ``login_ctx``
========================== ===== ==============================================

================================= =========== ===================================================
Clock gate group                  Count       Enable
================================= =========== ===================================================
Login group state (8 logins)      LOGINS / 8  pick in the group, refill, append or link to the
                                              group
Login head fields                 LOGINS      append to an empty list, or link
Login tail and ratio count        LOGINS      append granted
Login quantum and ratio           LOGINS      weight load
Append queue slot                 4           push into the slot
Free list ring entry              512         push into the entry
Link word capture                 1           pool read in the previous cycle
Pick queue slot fields, data      2 x 2       pick into the slot, capture into the slot
MAC output registers              1           ``mac_ready``, or no beat held
Login RSN                         LOGINS      write-back of an ERSP pick of the login
Context request, read capture     2           request pulse, context read in the previous cycle
================================= =========== ===================================================

Registers that need a reset keep their gate open while ``rst_n`` is low.

Connections
-----------

The nets between the response-side modules keep one name at every end.

================= ================= ==============================================================
From              To                Nets
================= ================= ==============================================================
``rsp_pool``      ``dwrr_pick``     ``append_login``, ``append_ptr``, ``append_forced``,
                                    ``append_xid``, ``append_ox_id``, ``append_seq_cnt``,
                                    ``append_grant``
``dwrr_pick``     ``rsp_pool``      ``append_tail_ptr``, ``append_list_busy``, ``append_ersp``
``rsp_pool``      ``dwrr_pick``     ``link_ptr``, ``link_ersp``, ``link_xid``, ``link_ox_id``,
                                    ``link_seq_cnt``
``dwrr_pick``     ``frame_builder`` ``pick_valid``, ``pick_login``, ``pick_ptr``, ``pick_ersp``,
                                    ``pick_xid``, ``pick_ox_id``, ``pick_seq_cnt``
``dwrr_pick``     ``rsp_pool``      ``pick_valid``, ``pick_ptr``
``dwrr_pick``     ``login_ctx``     ``pick_valid``, ``pick_login``
``frame_builder`` ``dwrr_pick``     ``pick_room``
``rsp_pool``      ``frame_builder`` ``pool_data_a``, ``pool_data_b``
``frame_builder`` ``rsp_pool``      ``free_valid``, ``free_ptr``
``login_ctx``     ``frame_builder`` ``ctx_pick_data``, ``rsp_seq_id``
``login_ctx``     ``dwrr_pick``     ``credit_init``, ``sched_load_valid``, ``sched_load_login``,
                                    ``sched_load_quantum``, ``sched_load_ratio``
``login_ctx``     ``apb_regs``      ``credit_init``, ``rsp_seq_id``
================= ================= ==============================================================

``pool_data_a``, ``pool_data_b`` and ``ctx_pick_data`` are the macro outputs
themselves and are valid only in the cycle after a pick read. They must reach
the pick queue without a register between.

Readings of the specification
-----------------------------

* The list keeps a ``nonempty`` bit and compares head and tail instead of a
  count of entries. Nothing outside the module can tell the difference.
* When an append is granted in the cycle that the pick takes the last entry,
  the list never empties, so the deficit is kept, less the frame length. The
  specification's "clears the count and the deficit, unless an append is
  applied in the same cycle" is read this way. The login can then be picked at
  the next edge, which is earlier than the fourth edge that the specification
  gives for a login with a pending link.
* The rule "while two closes wait to be sent, no frame starts" counts the close
  of a frame whose last beat is accepted in the same cycle.
* The R_RDY of the first cycle of ``core_ready`` is not added to the loaded
  credit.

Invariants
----------

The RTL carries assertions for rules that the bench cannot see directly:

* No queue overflows, and no pointer is allocated from an empty free list.
* A pending login is never picked, and a link only arrives for a pending login.
* A pool entry is never read while its append still waits, and a macro is
  never read and written in one cycle.
* The deficit never exceeds 1,791 beats (7 x 255 + 6), and every backlogged
  deficit is below 7 at a refill, so a deficit never exceeds its quantum
  plus 6.
* The ``covered`` and refill flops match their definitions, and a gated login
  group holds its state.

They are immediate assertions in clocked blocks, because Verilator samples
concurrent assertions out of step with inputs driven from a bench's initial
block. Yosys keeps them as ``$check`` cells, which synthesis must remove
(``chformal -remove``). Each assertion label must stay unique in its scope, or
Yosys stops on a duplicate cell name.

Size
----

Yosys (``synth -flatten``, assertions removed) gives these counts at
``LOGINS`` = 64. Per login, ``dwrr_pick`` holds 103 flops and ``frame_builder``
32 more for the RSN.

================= ====== ============ ===============
Module            Flops  Clock gates  Generic cells
================= ====== ============ ===============
``dwrr_pick``     6,756  200          35,067
``rsp_pool``      5,430  517          18,380
``frame_builder`` 2,883  69           8,774
``login_ctx``     222    2            449
================= ====== ============ ===============

Timing
------

The pick loop runs from the ``covered`` and refill flops through the group
arbiter to the winner, and back into the deficits, the refill flops and the
pick register. At 64 logins it is about 16 gate levels. The append path runs
from the queue head in ``rsp_pool`` through the tail lookup in ``dwrr_pick`` to
the grant, the pool macro pins and the appended login's state.

Both were estimated on the four modules alone, synthesized with the flow's ABC
speed script on the LVT SS library, placed by OpenROAD global placement at 51%
utilization with no floorplan, and repaired with ``repair_design`` and
``repair_timing``, with ideal clocks and 34 ps uncertainty. Register to
register paths met 1.136 ns with 0.1 ps to spare, on the ratio count and the
pick register. The pool macro inputs met with 5 ps, on bit 9 of the link word,
which comes through the ratio lookup. The macro models are typical-only and
were not derated, so these figures are estimates, and they do not replace a
run of the flow with the floorplan.
