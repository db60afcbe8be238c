Interface of fcrsp_sched
========================

The block has one core clock domain (``clk``) and one APB domain (``pclk``).
Every link is valid/ready: a transfer happens at a rising edge of ``clk`` where
both ``valid`` and ``ready`` are high. All times below are counted in ``clk``
cycles unless a ``pclk`` count is stated. A bit field ``[a:b]`` is inclusive.

The block is built with the parameter ``LOGINS``, the number of host logins,
between 48 and 96. The login index is 7 bits wide at every size.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
Port            Dir   Width  Function
=============== ===== ====== ==========================================================
``clk``         in    1      Core clock, 880 MHz (1.136 ns)
``rst_n``       in    1      Core reset, active low, asynchronous to ``clk``
``pclk``        in    1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``     in    1      APB reset, active low, asynchronous to ``pclk``
``scan_en``     in    1      Scan shift enable; 0 in functional mode
``test_mode``   in    1      Scan test mode; 0 in functional mode
``scan_in``     in    16     Scan chain inputs
``scan_out``    out   16     Scan chain outputs; 0 in functional mode
=============== ===== ====== ==========================================================

Both resets are synchronized inside the block, so each takes effect and is
released at a clock edge of its own domain. A reset takes effect at the second
rising edge of its clock after the pin falls, and ends at the second rising
edge after the pin rises. Both clocks must run while their reset is asserted.
``pclk`` may stop between APB accesses, also during a core reset. With
``test_mode`` high the pins drive the internal resets directly.

MAC stream and R_RDY (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
Port            Dir   Width  Function
=============== ===== ====== ==========================================================
``mac_valid``   out   1      Beat valid
``mac_ready``   in    1      MAC accepts the beat
``mac_data``    out   64     Beat; frame byte ``8k`` is in ``[63:56]`` of beat ``k``
``mac_sof``     out   1      First beat of a frame
``mac_eof``     out   1      Last beat of a frame
``mac_empty``   out   3      Bytes not valid at the end of the ``mac_eof`` beat, else 0
``mac_rrdy``    in    1      One R_RDY received, one cycle high per R_RDY
=============== ===== ====== ==========================================================

``mac_valid``, ``mac_data``, ``mac_sof``, ``mac_eof`` and ``mac_empty`` come
from registers and hold while ``mac_valid`` is high and ``mac_ready`` is low.
``mac_valid`` stays high from the ``mac_sof`` beat to the ``mac_eof`` beat.
Frames follow each other with no idle cycle while responses are pending,
credit is available and ``mac_ready`` and ``xc_ready`` are high.

Completions (south edge, centre)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
Port            Dir   Width  Function
=============== ===== ====== ==========================================================
``cpl_valid``   in    1      Completion valid
``cpl_ready``   out   1      Block accepts the completion
``cpl_data``    in    144    ``[127:0]`` NVMe completion entry, ``[143:128]`` exchange ID
=============== ===== ====== ==========================================================

The completion entry holds DW0 in ``[31:0]``, DW1 in ``[63:32]``, DW2 in
``[95:64]`` and DW3 in ``[127:96]``. DW1 is reserved and ignored. The status
field is DW3 ``[31:17]``; the phase tag DW3 ``[16]`` is ignored.

Exchange open (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
Port            Dir   Width  Function
=============== ===== ====== ==========================================================
``xo_valid``    in    1      Open beat valid
``xo_ready``    out   1      Block accepts the beat
``xo_data``     in    64     Open beat
=============== ===== ====== ==========================================================

An open is two beats. The first beat after a core reset is a first beat, and
beats alternate from then on.

======== =========== ===========================================================
Beat     Bits        Field
======== =========== ===========================================================
first    ``[10:0]``  Exchange ID
first    ``[17:11]`` Login
first    ``[33:18]`` OX_ID
first    ``[49:34]`` SEQ_CNT for the response frame
first    ``[50]``    Fused command
first    ``[63:51]`` Reserved, ignored
second   ``[31:0]``  Bytes moved; bits ``[1:0]`` and ``[31:24]`` are ignored
second   ``[63:32]`` Reserved, ignored
======== =========== ===========================================================

Bytes moved is kept in 4-byte units, so it must be a multiple of 4 and below
16 MiB to be reported exactly.

Exchange close (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
Port            Dir   Width  Function
=============== ===== ====== ==========================================================
``xc_valid``    out   1      Returned exchange ID valid
``xc_ready``    in    1      Command receiver accepts the ID
``xc_xid``      out   11     Exchange ID whose exchange has been closed
=============== ===== ====== ==========================================================

``xc_valid`` and ``xc_xid`` come from registers and hold while ``xc_ready`` is
low. IDs come out in the order of their frames, each after its close write
has been performed. If ``xc_ready`` is held low from a time at which no ID
waits in the block, at most ten frames end before it rises again, and exactly
ten when enough responses are pending.

APB (west edge)
~~~~~~~~~~~~~~~

=================== ===== ====== ======================================================
Port                Dir   Width  Function
=================== ===== ====== ======================================================
``apb_psel``        in    1      Select
``apb_penable``     in    1      Access phase
``apb_pwrite``      in    1      Write
``apb_paddr``       in    12     Byte address; bits ``[1:0]`` are ignored
``apb_pwdata``      in    32     Write data
``apb_prdata``      out   32     Read data, valid with ``apb_pready``
``apb_pready``      out   1      End of the access phase
``apb_pslverr``     out   1      Error, valid with ``apb_pready``
=================== ===== ====== ======================================================

The slave follows APB4 without ``pprot`` and ``pstrb``. An access to a core
register or to the login context crosses to ``clk`` and back, so it takes
about eight ``pclk`` cycles. ``apb_pready`` is low from the ``pclk`` edge at
which the APB reset takes effect until the reset ends.

Registers
---------

Every register is 32 bits. Bits outside the listed fields are ignored on
write and read as 0. Unlisted addresses, and context addresses of a login at
or above ``LOGINS``, complete with ``apb_pslverr``, read 0 and change nothing,
the holding registers included. Writes to read-only registers complete with
``apb_pslverr`` and change nothing.

=========== ================= ==== ============ ==================================================
Address     Name              Type Reset        Fields
=========== ================= ==== ============ ==================================================
0x000       ``ID``            RO   see fields   ``[31:16]`` 0x5253, ``[15:8]`` version 0x01, ``[7:0]`` ``LOGINS``
0x004       ``CREDIT_INIT``   RW   kept         ``[15:0]`` buffer-to-buffer credit (see Credit); 0 refused
0x008       ``RSP_SEQ_ID``    RW   kept         ``[7:0]`` SEQ_ID of every response frame
0x00C       ``STATUS``        RO   0            ``[0]`` core ready (sweep done)
0x010       ``CREDIT``        RO   0            ``[15:0]`` credit count now
0x014       ``DROP_STATE``    RO   0            ``[15:0]`` completions dropped at the linker, saturating
0x018       ``DROP_ID``       RO   0            ``[15:0]`` completions with an exchange ID of 2048 or more, saturating
0x01C       ``FRAMES``        RO   0            ``[31:0]`` response frames sent, wrapping
0x020       ``ERSPS``         RO   0            ``[31:0]`` ERSP frames sent, wrapping
0x800+16L   ``CTX0_LO``       RW   kept         login L context word 0 ``[31:0]``: D_ID ``[23:0]``, S_ID ``[7:0]`` in ``[31:24]``
0x804+16L   ``CTX0_HI``       RW   kept         word 0 ``[63:32]``: S_ID ``[23:8]`` in ``[15:0]``, weight ``[23:16]``, ERSP ratio ``[31:24]``
0x808+16L   ``CTX1_LO``       RW   kept         word 1 ``[31:0]``: association ID ``[31:0]``
0x80C+16L   ``CTX1_HI``       RW   kept         word 1 ``[63:32]``: association ID ``[63:32]``
=========== ================= ==== ============ ==================================================

"Kept" registers are held in the login context macros, which a core reset does
not clear. Their content after power-up is unknown, so software programs
``CREDIT_INIT``, ``RSP_SEQ_ID`` and the context of every login before the
first exchange is opened. The counters and ``STATUS`` are cleared by a core
reset. An APB reset alone changes no register.

Context word writes
~~~~~~~~~~~~~~~~~~~

A login context word is 64 bits and the macros have no write mask. A write to
``CTX0_LO`` or ``CTX1_LO`` only loads a holding register in the APB domain
(one for each word). A write to ``CTX0_HI`` or ``CTX1_HI`` writes the whole
word, with its low half from the holding register. A holding register keeps
its value until the next low-half write to it or an APB reset, which clears
it to 0.

A write to ``CTX0_HI`` with a weight of 0 or a ratio of 0 completes with
``apb_pslverr`` and writes nothing. A weight is 1 to 255 and a ratio 1 to
255. The weight and ratio take effect at the login's next refill and next
append.

A read of any context register reads the macro word and returns its half.
``CREDIT_INIT`` and ``RSP_SEQ_ID`` are read from the core's copies.

Accesses around resets
~~~~~~~~~~~~~~~~~~~~~~

* While the core is in reset, as seen through a synchronizer in the APB
  domain, every access completes in its second cycle with ``apb_pslverr``,
  ``apb_prdata`` = 0 and no effect.
* An access waiting for the core when the core enters reset ends with
  ``apb_pslverr`` and ``apb_prdata`` = 0 once the APB side sees the reset, and
  a write may already have taken effect. A core reset shorter than two
  ``pclk`` periods may pass unseen by the APB side. An access waiting for the
  core then completes normally after the sweep.
* During the core's reset sweep an access waits until the sweep is done.
* An APB reset in the middle of an access ends that access on the APB side.
  A write that the core has already seen completes in the core in full, with
  its own address and data. The first access after the APB reset ends waits
  until the core has finished that write.

Frames
------

Every response is one frame of a 24-byte FC header and a payload. A zero
FCP_RSP has a 12-byte payload of zeros and takes five beats, with
``mac_empty`` = 4 on the last. An ERSP IU has a 32-byte payload and takes
seven beats, with ``mac_empty`` = 0.

==== =========== =================================================================
Beat Bits        Content
==== =========== =================================================================
0    ``[63:56]`` R_CTL 0x07
0    ``[55:32]`` D_ID from the login context
0    ``[31:24]`` CS_CTL 0x00
0    ``[23:0]``  S_ID from the login context
1    ``[63:56]`` TYPE 0x28
1    ``[55:32]`` F_CTL 0x990000
1    ``[31:24]`` SEQ_ID from ``RSP_SEQ_ID``
1    ``[23:16]`` DF_CTL 0x00
1    ``[15:0]``  SEQ_CNT from the open
2    ``[63:48]`` OX_ID from the open
2    ``[47:32]`` RX_ID, the exchange ID with bits ``[15:11]`` zero
2    ``[31:0]``  Parameter 0
3, 4 all         Zero FCP_RSP: zero
3    ``[63:48]`` ERSP: status code and reserved byte, 0x0000
3    ``[47:32]`` ERSP: IU length in words, 0x0008
3    ``[31:0]``  ERSP: response sequence number (RSN)
4    ``[63:32]`` ERSP: transferred data length in bytes, bytes moved ``[23:2]`` with ``[1:0]`` and ``[31:24]`` zero
4    ``[31:0]``  ERSP: reserved, 0
5    ``[63:32]`` ERSP: completion DW0 in NVMe (little-endian) byte order
5    ``[31:0]``  ERSP: completion DW1, sent as 0
6    ``[63:32]`` ERSP: completion DW2 in NVMe byte order
6    ``[31:0]``  ERSP: completion DW3 as received, in NVMe byte order
==== =========== =================================================================

Byte 0 of each completion dword is therefore sent first, while the header
fields are sent most significant byte first. For example DW0 = 0x11223344,
DW2 = 0x00010002 and DW3 = 0x0004ABCD give beat 5 = 0x4433221100000000 and
beat 6 = 0x02000100CDAB0400.

The RSN of a login's first ERSP after a core reset is 1, and each later ERSP of
that login carries the previous RSN plus 1, modulo 2^32, in the order of the
login's frames on the link.

Behaviour at the ports
----------------------

Completion to response
~~~~~~~~~~~~~~~~~~~~~~

A completion is accepted and then, in order:

1. If its exchange ID is 2048 or more it is dropped and ``DROP_ID`` counts it.
2. Its exchange row is looked up. If the row is not open, or its login is not
   below ``LOGINS``, the completion is dropped and ``DROP_STATE`` counts it.
   Otherwise the row becomes responding.
3. The response is appended to its login's list. It is an ERSP if the status
   field is nonzero, if the open was fused, or if the login's ratio count plus
   1 reaches the login's ratio. Otherwise it is a zero FCP_RSP. The ratio
   count is the number of zero FCP_RSPs appended since the login's last ERSP.
   Only these three conditions are applied, not the further ones of FC-NVMe
   (DW0 or DW1 nonzero, a submission queue 90% full, a transferred length
   other than the command's). A login whose completions need them is given a
   ratio of 1.
4. The scheduler sends the login's responses in list order.
5. After the frame's last beat, the row is written free, and then the
   exchange ID is returned on ``xc_xid``.

Completions of different exchanges may be appended in another order than they
were accepted, so the order of responses within a login, and the ratio count
that follows from it, are those of the appends. Each accepted completion with
an open row produces exactly one frame and one returned ID.

A completion reaches the first beat of its frame at most 12 cycles after the
cycle in which it was accepted, when its login has no response pending, the
credit count is above zero, no other frame is being sent and ``mac_ready`` is
high. The design takes 10 cycles, or 11 when a write holds its bank.

Scheduling
~~~~~~~~~~

Logins are picked by deficit-weighted round robin. Each login has a deficit
counter in beats. A login is eligible when its list is not empty, its next
head is known (it is not waiting for its link, see the specification), and its
deficit is at least the length of its head frame (5 or 7 beats). When credit
is above zero and the frame queue has room, the first eligible login after the
last winner, in index order, is picked. Its deficit drops by its frame length
and the credit by one.

When some logins have responses, none is eligible, and none is waiting for its
link, every login with responses gains its quantum, which is 7 times its
weight (a weight of 0, read from an unprogrammed macro, counts as 1). The pick
in that cycle uses the new deficits. A login's deficit returns to 0 when its
list empties.

Over a long backlog the beats sent for each login are in proportion to the
weights, within one quantum for each login.

Credit
~~~~~~

The credit count is loaded from ``CREDIT_INIT`` at the end of the reset sweep,
and every write of ``CREDIT_INIT`` sets it to the written value in the cycle in
which the core performs the write, before the APB access completes. A write of
``RSP_SEQ_ID`` leaves it unchanged. The count drops by one at each pick and
rises by one at the edge after each edge at which ``mac_rrdy`` is sampled high.
Both in one cycle leave it unchanged. A pick or an R_RDY increment in the
cycle of a write is applied to the written value. The count saturates at
0xFFFF. No frame is picked while it is 0. Frames already picked are sent
whatever the credit.

Requests that meet
~~~~~~~~~~~~~~~~~~

================================ ===================================================================================
Case                             Outcome
================================ ===================================================================================
Open and completion of one ID    A completion accepted 3 or more cycles after the second beat of its open sees the
                                 exchange open. Accepted earlier, it is either answered or dropped and counted.
Two completions of one ID        The first to be looked up is answered. The later one is dropped and counted in
                                 ``DROP_STATE``, however close together they arrive, also when it still waits in
                                 the block after the ID has been returned and opened again.
Completion after the close       A completion accepted after its ID was returned is dropped and counted until the
                                 ID is opened again, and answered for the new exchange after that. The back-end
                                 must send no completion of an exchange after its ID has been returned.
Close and reopen of one ID       The ID is returned on ``xc_xid`` only after its close write is done, so an open
                                 accepted after the ID's return always follows the close.
Open of an ID that is not free   The command receiver opens an ID only while it is free: not opened since the core
                                 reset, or returned on ``xc_xid`` since its last open. The outcome of any other
                                 open is not defined.
Append and pick of one login     Both take effect in the same cycle. An append to a list that the pick empties
                                 becomes the head at once.
Pick and R_RDY in one cycle      The credit is unchanged.
Pick read and write at a macro   The read goes first. A frame picked before a context write is performed carries
                                 the old D_ID and S_ID, one picked after it the new.
``RSP_SEQ_ID`` write in traffic  Frames picked after the write is performed carry the new SEQ_ID. Which frames in
                                 flight carry it is free.
Weight or ratio write            Takes effect at the login's next refill or append. Which appends in flight see
                                 the old ratio is free.
APB and a core reset             See "Accesses around resets".
APB reset and traffic            Traffic is not affected.
Core reset and traffic           Every exchange ends. Frames are cut (see below). No ID is returned for them.
================================ ===================================================================================

Core reset
~~~~~~~~~~

A core reset alone clears every queue, list, deficit, counter and the credit.
A frame in progress on the MAC link stops: ``mac_valid`` falls when the reset
takes effect, with no ``mac_eof``, and the MAC must discard the partial frame.
``cpl_ready``, ``xo_ready`` and ``xc_valid`` are low from the edge at which the
reset takes effect.

After the reset ends, a sweep writes every exchange row free (256 cycles, all
banks in parallel) and reloads each login's weight and ratio, ``CREDIT_INIT``
and ``RSP_SEQ_ID`` from the login context macros. Then ``STATUS[0]`` is set,
the credit is loaded and ``cpl_ready`` and ``xo_ready`` rise, between 256 and
300 cycles after the reset ends. A transfer in the first cycle in which ready is high is
accepted.

The command receiver must treat a core reset as the end of every exchange and
the MAC's credit recovery as the end of the link's credit. The sweep returns no
IDs.
