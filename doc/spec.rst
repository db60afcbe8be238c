FC-NVMe target response scheduler
=================================

``fcrsp_sched`` takes NVMe completions from the back-end, finds each one's
exchange, queues the response on its host login, picks logins by
deficit-weighted round robin under the port's buffer-to-buffer credit, and
sends a zero FCP_RSP or a full ERSP IU to the 64GFC MAC. It then closes the
exchange and returns its ID to the command receiver. One instance serves one
port, and the chip has four. It is built flat in ASAP7 at 880 MHz, with 16
SRAM macros.

The ports, registers, frame formats and the outcome of requests that meet are
given in the interface document. This document gives the design behind them.

Units
-----

=================== ============== ==================================================================
Unit                Module         Job
=================== ============== ==================================================================
Completion intake   cpl_intake     Input register and skid buffer, ID check, eight bank queues of
                                   four, the lookup issue and its reservations
Exchange open port  xo_port        Input register and skid buffer, beat assembly, open writes
Exchange bank       xt_bank (x8)   One 256x64 macro, its write queue of four and port arbiter,
                                   request and capture registers under the macro
Bank return         xt_return      Lookup results to the centre, one a cycle at fixed latency
Linker              rsp_linker     State check, responding write, pool allocation, append request
Response pool       rsp_pool       Six 256x64 macros in two groups of columns A, B and C, append
                                   queue, per-macro arbitration, free list
Login context       login_ctx      Two 128x64 macros, read at pick, written from APB, reset reload
Scheduler           dwrr_pick      Per-login list state and its update stage, the pick, the credit
Frame builder       frame_builder  Pick queue, beats to the MAC, close writes, ID return queue
APB registers       apb_regs       APB slave in ``pclk``, holding registers, the crossing to ``clk``
Wrappers            sram_256x64,
                    sram_128x64,
                    clock_gate,
                    sync_2ff,
                    reset_sync
=================== ============== ==================================================================

Memories and their words
------------------------

============================ ===== ================================================================
Macro                        Count Use
============================ ===== ================================================================
fakeram_256x64               8     Exchange table. Bank b holds IDs with ``[2:0]`` = b at row ``[10:3]``
fakeram_256x64               6     Response pool. Group = pointer ``[8]``, row = pointer ``[7:0]``
fakeram7_128x64              2     Login context words 0 and 1, row = login
============================ ===== ================================================================

The macros are single-port, read-first, with no write mask. Their output is
unknown in the cycle after ``ce_in`` was low, so every read is captured in the
register right after it. The kit gives only typical timing for them, so every
timing figure that rests on them is an estimate, derated by 10%. The kit has
no model of fakeram7_128x64, and the project keeps its own.

Exchange row (64 bits):

=========== =============================================
Bits        Field
=========== =============================================
``[1:0]``   State: 0 free, 1 open, 2 responding, 3 unused
``[8:2]``   Login
``[24:9]``  OX_ID
``[40:25]`` SEQ_CNT
``[41]``    Fused
``[63:42]`` Bytes moved in 4-byte units
=========== =============================================

Pool entry (192 bits in columns A, B and C at the same row of one group):

====== =========== ==================================================
Column Bits        Field
====== =========== ==================================================
A      ``[31:0]``  Completion DW0
A      ``[63:32]`` Completion DW2
B      ``[31:0]``  Completion DW3
B      ``[53:32]`` Bytes moved in 4-byte units
B      ``[63:54]`` 0
C      ``[8:0]``   Next pointer
C      ``[9]``     Next entry is an ERSP
C      ``[20:10]`` Next exchange ID
C      ``[36:21]`` Next OX_ID
C      ``[52:37]`` Next SEQ_CNT
C      ``[63:53]`` 0
====== =========== ==================================================

Column C is the link word. It is written when the next response of the same
login is appended, so an append writes A and B of its new entry and C of the
old tail in one cycle, without a read.

Login context word 0 holds D_ID ``[23:0]``, S_ID ``[47:24]``, weight
``[55:48]`` and ratio ``[63:56]``. Word 1 holds the association ID. Row 127 of
word 1 holds ``CREDIT_INIT`` in ``[15:0]`` and ``RSP_SEQ_ID`` in ``[23:16]``,
since ``LOGINS`` is at most 96. Everything that must survive a core reset is
kept in these macros, and the core holds copies in flops.

Exchange states
---------------

Each exchange row goes free, open, responding and back to free:

============ ============================== ==========================================
From         Event                          To
============ ============================== ==========================================
any          Open write                     open
open         Completion accepted by linker  responding
free, resp.  Completion                     unchanged, completion dropped and counted
responding   Close write after the frame    free
============ ============================== ==========================================

Every write to a row is blind: the open, responding and close writes carry the
whole row. Only a lookup reads a row. The ID goes out on ``xc_xid`` only after
the close write has been done at the macro, so a reopen always follows it.

Writes to one bank are done in the order in which they enter the bank's write
queue, and the queue takes, in one cycle, a responding write first, then a
close, then an open.

Pipeline
--------

Edges count from the one at which the completion is registered at the pin
(edge 0). The path below is the one for an idle login with credit available.

==== =====================================================================
Edge Stage
==== =====================================================================
0    Input register
1    Lookup issue: bank request register, under the macro
2    Exchange table macro read
3    Read capture under the macro
4    Return register at the centre
5    Linker: state check, pool allocation, append request registered
6    Append granted: pool write, the update stage sets head fields and eligibility
7    Pick
8    Login context and pool macro read
9    Read capture
10   First beat on ``mac_data``
==== =====================================================================

The specification allows 12 cycles from acceptance to the first beat, which
leaves one edge for an append that waits behind a pool read and one for
placement.

Lookup issue and the bank port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The intake keeps one queue of four completions for each bank. An incoming
completion bypasses its empty bank queue. In each cycle the issue stage picks
one bank queue head, round robin after the last bank issued, among those that
pass every check below, and registers its row in that bank's request
register. So at most one lookup is issued a cycle across all banks, and
results return in issue order at a fixed latency.

A bank's macro port reads in the cycle after a lookup is issued to it, and
otherwise performs the head of its write queue. A lookup therefore never
waits at the bank: when writes must be done, the issue stage stops sending
lookups to that bank instead.

A bank queue head may issue only if:

* no lookup of the same exchange ID is in flight (issued and not yet through
  the linker);
* the bank's write queue holds no write to the same row, and the open port
  holds no open of the same ID, assembled or with its first beat captured;
* the bank's write queue has more free slots than lookups in flight to that
  bank, so the responding write of every lookup in flight has a slot;
* the pool has a free entry that is not reserved, and the append queue has a
  slot that is not reserved.

Issuing reserves one pool entry and one append queue slot. A dropped
completion releases both at the linker. An open or a close enters a bank's
write queue only while the queue keeps a slot for every lookup in flight to
that bank. A write thus waits at most until lookups to its bank stop, which
the reservation forces within five cycles.

A lookup counts as in flight until its responding write has entered the
bank's write queue, so no register between the linker and the queue is left
uncovered. Because duplicates wait for the responding write, a second
completion of one exchange always reads the responding state and is dropped.

A duplicate can also wait in the intake, behind a full pool, while the first
completion is answered, its exchange closed, its ID returned and reopened.
It would then find the row open and be answered for the new exchange, whose
own completion would be dropped. So when an ID is returned, every completion
of that ID still waiting in the intake is marked stale, and a stale
completion is dropped without a lookup and counted in ``DROP_STATE``.

List update stage
~~~~~~~~~~~~~~~~~

Each login keeps in flops its head pointer, its head fields (frame type,
exchange ID, OX_ID, SEQ_CNT), its tail pointer, its count of entries, its
ratio count, its deficit, its weight and ratio, and a link-pending bit. All of
it except the weight and ratio is written in one update stage, a one-cycle
loop on flops, which applies in the same cycle at most one append and at most
one pop.

The linker registers an append request (login, exchange ID, OX_ID, SEQ_CNT,
forced ERSP flag, completion data and new pointer) in the append queue of
four. The head of the queue is granted in a cycle in which its pool writes
(A and B of the new entry's group, C of the tail's group when the list is not
empty) do not meet the pop's read. In that cycle:

* the update stage decides the frame type from the forced flag and the
  login's ratio count, and updates the ratio count;
* the pool writes are issued with that type in the link word;
* the login's tail, count and, for an empty list, head pointer and head
  fields are updated.

So a login's list never names an entry before its pool write is issued, and a
pop, which reads one cycle after the pick, always reads written data.

A pick pops the login's head. The pool read of the head entry gives columns A
and B for the frame and column C, the link. The update stage then:

* for a list that the pop empties, clears the count and the deficit, unless an
  append is applied in the same cycle, which then becomes the head at once
  from the linker's fields;
* for a list that still has entries, sets link pending. The login is not
  eligible until the head fields from column C are captured, three edges after
  the pick, and it can be picked again at the fourth edge.

The pop's pool read has priority over appends. The head fields from column C
arrive in the update stage as a "link" event for that login, applied in the
same loop. Only a pop that leaves entries makes a link event.

An append granted in the cycle of a pop that empties the list still writes
column C of the popped entry, since the grant uses the tail from before the
pop. That write is harmless, because the entry is freed and its link word is
never read again. Such an append becomes the head at once, and the login
keeps the deficit left after the pop.

Pick
~~~~

The pick reads registered per-login state only. A login is eligible when its
count is not zero, its link is not pending and its deficit is at least its
head frame's length (5 beats for a zero FCP_RSP, 7 for an ERSP). The pick
takes place when the credit is above zero and the frame builder's queue of two
has room. The winner is the first eligible login after the last winner in
index order.

A refill happens in a cycle in which some login has entries, no login is
eligible, and no login with entries has its link pending. Every login with
entries then gains its quantum, 7 times its weight (0 counts as 1). Since the
quantum is at least 7 beats, every such login is eligible after a refill, so
the pick in the refill cycle chooses among all logins with entries and uses the
refilled deficits. A refill costs no cycle. The deficit of a login with
entries never exceeds its quantum plus 6, so it fits in 11 bits.

Refilling only when no link is pending keeps the weights: a login that has
just been picked and has spare deficit is not refilled a second time while
its next head is being fetched.

In the pick cycle the winner's deficit drops by its frame length and the
credit by one (and rises by one for a registered R_RDY). The pick registers
the pool and context read for the winner's head, and the frame fields, into
the frame builder's queue. The ERSP response sequence number is assigned from
the login's counter at the pick.

Frame builder
~~~~~~~~~~~~~

The frame builder holds two picked frames with their read data and sends them
back to back. ``mac_ready`` is the load enable of the output registers through
one gate level. After a frame's last beat is accepted, the frame builder frees
the pool entry and queues the exchange's close. It sends a close without
waiting for the earlier ones to be written, with up to four outstanding at the
banks, and only while the IDs held for return plus the closes outstanding are
fewer than eight. The IDs are returned on ``xc_valid`` and ``xc_xid`` in the
order of their frames, each once its close is written. While two closes wait
to be sent, the frame builder starts no frame.

Rates
~~~~~

A frame takes five or seven beats, and the same login can be picked every
four cycles. With the pick queue of two, frames follow with no idle beat while
responses are pending, so a single backlogged login sustains one zero FCP_RSP
every five cycles and one ERSP every seven, and so do many logins. The rate
does not depend on ``LOGINS``.

Completions can be accepted one a cycle into the bank queues, and lookups are
issued one a cycle. A burst of up to 12 completions after idle is accepted one
a cycle, whatever their banks. Over time the completion rate is set by the
frame rate through the pool's 512 entries.

Clocks, resets and modes
------------------------

============ ========== =========================================== ===================
Clock        Port       Period                                      Domain
============ ========== =========================================== ===================
clk          ``clk``    1.136 ns (880 MHz); 10 ns in scan shift     All but the APB slave
pclk         ``pclk``   10 ns (100 MHz), asynchronous to ``clk``    APB slave
============ ========== =========================================== ===================

The 880 MHz clock carries the MAC's 64-bit word at 6,400 MB/s plus a tenth for
fill words.

Every flop in the block is reset synchronously. Each reset pin enters a
two-flop synchronizer in its own domain, with no asynchronous clear, so the
reset both takes effect and ends at clock edges. This was chosen over the usual
asynchronous assertion because a core reset must not disturb the login
context macros: an asynchronous clear of the flops that drive a macro's
enable, write enable and address would change them inside the macro's setup
and hold window, and a real SRAM could then write a wrong row. It also suits
ASAP7's scan flops, which have no reset pin. Both clocks must run during
their reset, which the integration notes state.

The APB side sees the core's reset through a synchronizer, and the core sees
nothing of the APB reset. The one request/acknowledge crossing carries every
access to the core. Its address and data are held in the APB domain while the
request is high and are not cleared by an APB reset, so a request that the
core has seen completes whole.

The modes are ``func`` and ``shift``. Every flop is a scan flop, on 16 chains
that do not mix domains, stitched by placement. Clock gates are ICG cells
behind ``clock_gate``, one for each group of registers that shares an enable,
with the test enable on ``scan_en``. With ``test_mode`` high the reset pins
drive the internal resets directly.

Size
----

The sizing parameter is ``LOGINS``. Per-login state takes about 150 flops a
login (list state, deficit, weight, ratio, RSN). The other large parts are the
bank queues, the bank write queues, the pool's free list of 512 pointers and
the frame builder's two frames.

The requirements estimate the block at about 48,000 placed instances. The
design as specified needs more, and the placed count is held to the corrected
estimate below.

The first synthesis of the full RTL, at 64 logins, had 23,707 flops and, once
placed, 2.2 times the 48,000 instances. ``LOGINS`` is therefore set to 48, the
least that the architects accept, which comes nearest that count. At 48 logins
the synthesis (run r5) has 92,139 cells with 21,624 flops and 779 clock gates.
The flops by unit are:

================= ======
Unit              Flops
================= ======
``rsp_pool``      5,430
``dwrr_pick``     5,084
``cpl_intake``    4,557
``xt_bank`` (8)   3,056
``frame_builder`` 2,365
others            1,132
================= ======

The pool's free list alone is 4,608 flops (512 pointers of 9 bits), and the
scheduler holds about 106 flops a login. Each flop brings its scan mux, its
share of the next-state logic and of the clock tree, and after routing its
share of the repair and hold cells, about 5.6 placed cells a flop on run r6.

The corrected estimate is therefore 120,000 placed standard cells at
``LOGINS`` = 48, counted on the routed database without taps, fill and
macros (run r6: 120,212). The project's target check holds the count within a
quarter of it.

Floorplan, clock tree and power grid
------------------------------------

The floorplan, its derivation from the first synthesis and the clock and grid
structure are in the implementation notes.

Protocol models
---------------

The exchange lifecycle and the linker and list pipeline are model-checked in
Murphi (``make model``). Their scope, sizes and findings are in the model
notes. The stale marking of intake entries above, the in-flight rule of a
lookup, the link event only on a pop that leaves entries, and the back-end's
duty to send no completion after an ID's return come from those models.
