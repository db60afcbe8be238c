Verification
============

The block is verified at its ports by one self-checking testbench,
``fcrsp_sched_tb`` in ``tb/fcrsp_sched_tb.sv``. It holds the block once, as
``dut`` with its default ``LOGINS``, and reads the login count back from the
``ID`` register. A reference model in ``tb/ref_model.sv`` (package
``fcrsp_ref_pkg``) is updated from what the monitors see on the links and
predicts every frame, returned ID and counter. Both were written from the
interface and design specifications, without reference to the RTL.

The bench runs under Verilator (``--binary --timing``) from the project root,
once per entry of the bench's plusargs in ``design.json``. ``clk`` runs at the
period given by ``+period_ns`` (1.136 ns), and ``pclk`` at 10 ns with its
first edge at 3.1416 ns, so the two clocks drift against each other. Every
input is driven from time 0, and no output is judged before the power-up
reset has acted. Each run has a watchdog at 90 us of simulated time and ends
with ``BENCH PASS`` or ``BENCH FAIL``.

Reference model
---------------

The model follows "Interface of fcrsp_sched", sections "Behaviour at the
ports" and "Frames". It keeps:

* the exchange table (free, open, responding) with each row's login, OX_ID,
  SEQ_CNT, fused bit and bytes moved, and the outcome of every completion
  (answered, dropped by state, dropped by ID)
* the response of each answered completion, its place in its login's list and
  the ERSP decision (nonzero status, fused, or ratio count plus 1 reaching the
  ratio), taken in the order the login's frames appear on the link
* the RSN of each login, from 1 after a core reset
* the bytes of every frame beat, ``mac_empty`` and the delimiters, with the
  completion dwords of an ERSP in NVMe byte order
* the IDs owed on ``xc_xid``, in the order of their frames
* ``DROP_STATE``, ``DROP_ID``, ``FRAMES``, ``ERSPS`` and the credit count,
  which is loaded at the end of the sweep and set by every write of
  ``CREDIT_INIT``
* the login context words, ``CREDIT_INIT`` and ``RSP_SEQ_ID``

Completions of one login in different banks may be appended in another order
than they were accepted, as the specification allows. The model therefore
holds order only among completions of one login in one bank, where the bank
queue and the fixed lookup latency keep it. The ratio count is replayed in
link order, so the ERSP decision stays exact either way.

The command receiver opens an ID only while it is free, that is not opened
since the core reset or returned on ``xc_xid`` since its last open ("Interface
of fcrsp_sched", section "Requests that meet"). An open of any other ID is
outside the interface and has no defined outcome, so the bench never drives
one. The model fails the run if it sees the first beat of such an open.

The bench cannot see the cycle in which the core performs a ``CREDIT_INIT``
write. Every such write is therefore made while no frame is being picked and
no R_RDY is on its way, and the model then takes the written value as the
count.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Frame content
     - Every beat equals the model's beat, including D_ID and S_ID of the
       login, SEQ_ID, RX_ID, RSN, transferred length, DW1 sent as 0 and the
       byte order of the completion dwords
   * - Delimiters
     - ``mac_sof`` on beat 0 only, ``mac_eof`` on beat 4 or 6 only,
       ``mac_empty`` 4 or 0 on the last beat and 0 elsewhere
   * - Hold
     - ``mac_*`` and ``xc_*`` do not change while valid is high and ready low
   * - No idle beat
     - No idle cycle inside a frame, and none between frames while a response
       waits, credit is available and ``mac_ready`` is high (see below)
   * - IDs
     - Every ID comes back on ``xc_xid`` exactly once, after its frame's last
       beat and in the order of the frames, and none for a dropped completion
       or after a core reset
   * - Answers
     - Every completion accepted 3 or more cycles after its open's second
       beat, with an open row of a login below ``LOGINS``, makes exactly one
       frame. The one-bank patterns and the completions behind a waiting
       open list every such completion still without a frame once the link
       has been idle for 100 cycles
   * - Order
     - Frames of one login in one bank leave in acceptance order
   * - Credit
     - No frame starts beyond the count last loaded or written plus the
       R_RDYs given since, and ``CREDIT`` matches the model whenever the link
       is quiet
   * - Counters
     - ``DROP_STATE``, ``DROP_ID``, ``FRAMES``, ``ERSPS`` and ``STATUS`` read
       as predicted at the end of every run
   * - Core reset
     - ``mac_valid``, ``xc_valid``, ``cpl_ready`` and ``xo_ready`` sampled
       low at every edge after the one at which the reset takes effect (the
       second rising edge after ``rst_n`` falls) until the reset ends.
       ``mac_valid`` and ``xc_valid`` stay low through the sweep, and the
       readies rise 256 to 300 cycles after the reset ends. Transfers at the
       edge at which the reset takes effect are judged as usual
   * - APB
     - Reset values, refused writes and addresses, read data, and the
       outcome of accesses around both resets. ``apb_pready`` sampled low at
       every ``pclk`` edge after the one at which the APB reset takes effect
       (the second rising edge after ``presetn`` falls) until the reset ends
   * - ``scan_out``
     - 0 in functional mode
   * - Idle latency
     - At most 11 edges, the design's stated figure
   * - Round robin
     - With equal weights and a held backlog, the first login appended goes
       first, because it alone was refilled while the credit was 0, and no
       login that holds responses is passed over after that
   * - Pool capacity
     - A second fill of the pool holds as many completions as the first
   * - ID return queue
     - With ``xc_ready`` held low, exactly ten frames end and the link then
       stops, with eight IDs held for return or their closes outstanding and
       two closes waiting ("Interface of fcrsp_sched", section "Exchange
       close")
   * - Stimulus timing
     - In the ``weights`` run the second completion of each pair must be
       taken on its planned cycle, so a sweep across the pick cannot slip
       without failing the run

Measurements
------------

Idle latency is counted in edges from the edge at which a completion
transfers to the edge that loads its frame's first beat into the output
register. This is the count of the pipeline table in "FC-NVMe target response
scheduler", where the first beat is loaded at edge 10. A completion is sampled
only when, at its acceptance, no other answered response is waiting or on the
link, no frame is in progress, the settled credit is above 0 and
``mac_ready`` is high. The sample is discarded if another frame starts first or if
``mac_ready`` or ``xc_ready`` falls before the first beat.

The frame rates are the cycles between consecutive ``mac_sof`` beats, counted
by the type of the earlier frame, while the link is backlogged: at least two
answered responses older than 16 edges wait, the settled credit is at least
3, and ``mac_ready`` stays high. Each such interval must equal the frame's
length, so the printed figures are exactly 5.00 and 7.00 unless a check fails.

The settled credit leaves out R_RDYs of the last six edges, because an R_RDY
reaches the credit two cycles later and a frame started from it needs three
more. The no-idle check also needs ``xc_ready`` high for the last 32 cycles,
since the frame builder waits for ID return space ("FC-NVMe target response
scheduler", section "Frame builder").

Where exchange IDs all fall in one bank, the ``single`` run counts the idle
cycles under the same rule instead of failing on the first. It prints the
count, the number of gaps and the cycles measured, and fails if the count is
not 0.

The workload run prints ``FIGURE rsp_frame_cycles``, ``FIGURE
ersp_frame_cycles`` and ``FIGURE idle_latency_cycles``, and ``FIGURE
workload_start_ns`` and ``FIGURE workload_end_ns`` around its traffic, which
can bound the power window. Every run that takes latency samples prints its
maximum.

Outcomes left open
------------------

Where the specification allows more than one outcome, the bench accepts each
of them and then follows the one that happened:

* A completion accepted less than 3 cycles after its open's second beat may be
  answered or dropped. After 40 cycles with no frame it is counted as dropped,
  and the row is then completed again. In the one-bank patterns of the
  ``banks`` run, where other frames keep coming, it is counted as dropped once
  the link has been idle for 100 cycles.
* A context write racing frames of its own login may give the old or the new
  D_ID and S_ID, never the old after the new, and only the new once the write
  has completed and 40 cycles have passed.
* A context write met by a core or APB reset leaves the old or the new word,
  whole, and no other login changes.

Runs
----

The cycle counts are ``clk`` cycles of one run on the RTL with ``LOGINS`` at
48, 142,018 in all.

.. list-table::
   :header-rows: 1
   :widths: 14 66 10

   * - Run
     - What it covers
     - Cycles
   * - ``workload``
     - All logins backlogged with zero FCP_RSPs, then with ERSPs, then mixed
       with valid gaps, then 24 back-to-back idle probes. Measures the rates
       and idle latency and gives the activity for power
     - 8,608
   * - ``single``
     - One backlogged login of weight 1 and one of weight 255, each with
       zero FCP_RSPs and with ERSPs. Every interval must be 5 or 7 cycles.
       Then, with ``CREDIT_INIT`` at 0x8000, four logins of ratio 255 and
       every exchange ID in bank 6, opens at full rate while IDs are free,
       each completed 3 to 6 cycles after its second beat, and R_RDY 0 to 4
       cycles after each frame, for 3,000 cycles. Idle cycles are counted
       and must be 0
     - 7,798
   * - ``weights``
     - Every login picked twice in a row with both credits at once, first
       with both entries waiting (in descending login order), then with the
       second entry appended one cycle before, on and after the first pick.
       Logins of weights 4 and 1 backlogged with ERSPs under paired credit. A
       login whose macro word was never programmed (weight 0 in RTL
       simulation) alone, then against a login of weight 1. Random traffic
       with most logins idle, then held backlogs checked for strict round
       robin, on every login of weight 1, on random sets, on sets within 16
       neighbouring logins, and on each run of eight neighbouring logins
       appended from the top, so that a refill wraps to the bottom of the run
     - 18,009
   * - ``append``
     - Bursts of 2 and 8 completions for one login on consecutive cycles with
       the credit at 0, in one bank and across banks. An append landing at
       offsets -7 to +4 cycles from the pick's R_RDY, for one- and two-entry
       lists. Bursts of 12 completions at one a cycle with frames popping,
       with an idle login's completion at each place
     - 6,706
   * - ``gaps``
     - Random ``mac_ready`` and ``xc_ready``, one low cycle in eleven, random
       valid gaps on ``cpl_valid`` and ``xo_valid`` and between open beats,
       full-rate inputs against a stalling link, credit of 6 with random
       R_RDY delays. ``xc_ready`` low in stretches of 1 to 40 cycles, then
       held low until the link stops, twice
     - 11,055
   * - ``banks``
     - Completions alternating over bank b and bank b+3 while opens hit
       bank b, and opens and completions at full rate into bank b, for each of
       the eight banks. 72 idle probes, nine into each bank, with the previous
       close, an open at -3 to +1 cycles and APB context writes around them.
       Then 52 rounds in bank 0 of four completions at one a cycle, which
       fill the bank's write queue, with two opens back to back behind them
       and the second completed 3 cycles after its second beat (2 to 5 in the
       last 12 rounds). The same mix drawn at random, 50 rounds each in
       banks 5 and 2. Then, for each bank held, four completions at one a
       cycle fill its write queue while a frame of it ends, an open of it
       waits behind them (``xo_ready`` must fall under a third open), and an
       open of each other bank in turn follows, completed 3 to 8 cycles after
       its second beat. ``DROP_STATE`` must not move
     - 40,887
   * - ``errors``
     - Duplicates 1, 2, 3 and 20 cycles apart, completions after the close
       and for a row never opened, IDs of 2048 and more (one aliasing an open
       row), logins at and above ``LOGINS``, each on an ID of its own, and a
       completion 0 to 5 cycles after its open's second beat
     - 2,947
   * - ``apb``
     - The power-up sequence with no second core reset: ``STATUS[0]`` read,
       ``CREDIT_INIT`` = 2, ``RSP_SEQ_ID`` and the contexts written, three
       exchanges and no R_RDY, so that exactly two frames go and ``CREDIT``
       reads 0. Every register after reset, address bits [1:0], writes to
       read-only registers, ``CREDIT_INIT`` of 0, weight 0 and ratio 0,
       unlisted addresses, logins at and above ``LOGINS`` (row 127 holds
       ``CREDIT_INIT``), a context write racing its login's frames,
       ``CREDIT`` after a write of ``RSP_SEQ_ID`` and after a write of
       ``CREDIT_INIT`` = 3 in operation, which then lets exactly three of five
       frames go, credit saturation and the holding registers cleared by an
       APB reset. Both resets again with ``test_mode`` high
     - 8,000
   * - ``reset``
     - A core reset in mid-frame with traffic on every login and a context
       write in the crossing. Four APB accesses during the reset and one
       during the sweep. The sweep, ``STATUS``, the credit reload, a
       completion and an open in the first cycle of ready, and a row opened
       before the reset found free. Every login's context is then checked
       over APB and in a frame, with RSN 1. A core reset during a burst into
       each bank, twice. Last, a core reset in beat 1 of a frame while
       returned IDs wait on ``xc_xid``, with ``xc_ready`` raised as ``rst_n``
       falls, so that a frame in progress and a waiting ID meet the edge at
       which the reset takes effect
     - 15,342
   * - ``apb_reset``
     - Traffic on five logins while ``presetn`` is asserted 0 to 11
       ``pclk`` cycles into a context write, the first access after each
       release, login 0 and the written login checked each time. Then
       ``presetn`` asserted 0 to 11 ``pclk`` cycles into a read of
       ``CREDIT_INIT``, so that in one of them the core's answer reaches the
       APB side at the edge at which the APB reset takes effect
     - 7,437
   * - ``pool``
     - Credit held at 0 while 600 completions of 600 open exchanges arrive at
       one a cycle. The intake must hold at least the pool's 512 and lose
       none. Then all are answered and closed, and the same is done again,
       which must hold exactly as many
     - 12,974
   * - ``ersp``
     - Ratios 1, 2, 5, 3 and 255 (the 255th response), nonzero status in the
       middle of a ratio count, fused opens, phase tag alone, DW1 not zero,
       bytes moved at its limits with the ignored bits set, RSN per login.
       The example of "Interface of fcrsp_sched", section "Frames" (DW0 =
       0x11223344, DW2 = 0x00010002, DW3 = 0x0004ABCD) must give beat 5 =
       0x4433221100000000 and beat 6 = 0x02000100CDAB0400
     - 3,255

Design review faults
--------------------

The faults are numbered as in the design review.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Fault
     - Run
     - How it is covered
   * - P1
     - ``append``
     - Bursts of 2 and 8 completions on consecutive cycles for one idle login
       with the credit at 0, then R_RDYs. Every frame, its order and its ERSP
       type are checked
   * - P2
     - ``append``, ``weights``
     - Append swept across the pick for one- and two-entry lists, and every
       login picked twice with two credits at once, its second completion
       placed so that the append lands one cycle before, on and after the
       pick. A second pick of a stale head shows as a frame for an exchange
       with nothing pending
   * - P3
     - ``gaps``
     - Random and one-in-eleven readies, and ``xc_ready`` held low until the
       ID return queue is full, with hold checks on both sent links. Each
       beat and each returned ID is checked exactly once
   * - P4
     - ``banks``
     - Alternating banks under opens. A lost result leaves a response that
       never goes out
   * - P5
     - ``single``, ``workload``
     - Weights 1 and 255 and all logins, with every backlogged interval exactly 5
       or 7 cycles
   * - P6
     - ``apb``, ``weights``, ``reset``
     - Writes of weight 0 and ratio 0 are refused. A login whose macro holds
       weight 0 at a core reset still sends, alone and at 1:1 against weight 1
   * - P7
     - ``reset``, ``apb_reset``
     - Accesses during core reset end in their second cycle with
       ``apb_pslverr``. ``presetn`` is asserted at each cycle of a context
       write, followed by the first access after it
   * - P8
     - ``reset``
     - Readies stay low through the sweep and rise 256 to 300 cycles after
       the reset. The credit is reloaded, no IDs come back, and a row opened
       before the reset reads free
   * - P9
     - ``errors``
     - Duplicates 1, 2, 3 and 20 cycles apart, a free row, the open race
   * - P10
     - none
     - Not a function fault. The run records check it
   * - P11
     - none
     - Not a function fault. Placement and routing check it
   * - P12
     - none
     - Not a function fault. The clock-tree run and sign-off check it
   * - P13
     - ``banks``
     - Idle probes into every bank with its close, an open and APB context
       writes around them, with the latency at most 11 in every sample
   * - R1
     - ``banks``
     - Completions alternating over two banks while opens hit one of them
   * - R2
     - ``weights``
     - Weights 4 and 1 from a held backlog, with credit in pairs so that a
       pick meets a pending link. Beats stay within one quantum of 4:1 after
       every frame. Strict round robin over all logins of weight 1 after a
       stretch of refills with most logins idle
   * - R3
     - ``reset``
     - Core reset during picks and a context write, then every login's word checked
       over APB and in a frame afterwards
   * - R4
     - ``append``
     - Completions at one a cycle with frames popping and an idle login's
       append behind others. ERSP payloads show any stale pool read
   * - R5
     - ``pool``
     - 600 completions against a full pool with lookups in flight, none lost,
       twice
   * - R6
     - ``ersp``, ``errors``
     - Fused bit and 22-bit bytes moved from the two-beat open, and open races

Mutants
-------

The figures come from the sign-off mutant check, run with the bench
(``signoff run signoff/fcrsp_sched.toml --only lock,design,bench,mutants -j
4``) before and after the bench changes below. Both runs drew the same
mutants.

========= ======================== ======================== =======================
Draw      Before                   After                    Still surviving
========= ======================== ======================== =======================
all       27 of 30 caught (90%)    28 of 30 caught (93%)    19, 27
control   18 of 20 caught (90%)    20 of 20 caught (100%)   none
========= ======================== ======================== =======================

The control draw also held one mutant (108, a clock gate enable) that the
check proved equivalent and replaced.

Three survivors showed gaps in the bench:

* Mutant 20 lets the refill search of logins 16 to 23 select login 22
  together with a lower backlogged login when no backlogged login follows the
  last winner. No run ever had a refill wrap to the bottom of such a run of
  eight logins with several of them backlogged. The ``weights`` run now
  backlogs each run of eight neighbouring logins, appended from the top, so
  the top login is refilled alone and sent first and the next refill wraps.
* Mutant 99 keeps login 18's head fields when an append meets the pick that
  empties its list, so the popped entry would be sent again. The ``weights``
  run was meant to place that append one cycle before, on and after the pick,
  but it set the R_RDY only three cycles ahead, so every earlier placement
  fell on the first free cycle, two cycles after the pick. Only the
  ``append`` run hit the case, and only for login 5. The R_RDY is now set ten
  cycles ahead, and the run fails if a completion is not taken on its planned
  cycle.
* Mutant 105 stops the ID return queue behind ``xc_xid`` from ever popping. No
  run held ``xc_ready`` low long enough for a second ID to arrive while the
  first waited, so the queue was never used. The ``gaps`` run now holds
  ``xc_ready`` low in stretches and until the link stops.

Each of the three was also planted by hand in a copy of the RTL outside the
repository and failed the changed run. The two new checks were seen to fail
the same way, the return queue check with the queue cut to seven IDs (nine
frames) and the timing check with the R_RDY set three cycles ahead again.

Mutants 19 and 27 are equivalent. Mutant 19 inverts bit 22 of the write kept
in slot 3 of bank 4's write queue, and mutant 27 clears bit 2 of the slot
index for an open in the intake's copy of bank 7's queue, which matters only
when that index is 4. Neither can act, because a bank's write queue never
holds more than three writes. A write enters only while the writes queued and
the lookups in flight to that bank stay at most four ("FC-NVMe target response
scheduler", section "Lookup issue and the bank port"). A queued write stays
unperformed only in a cycle in which a lookup reads the bank, and that lookup
is itself in flight. Working through every mix of responding write, close and
open under that rule gives at most three writes after any edge, so slot 3 is
never filled and the index never reaches 4. A simulation of all twelve runs
with a probe on every bank's queue and its copy in the intake, kept outside
the repository, found at most three entries.

Coverage
--------

The sign-off coverage check (``signoff run signoff/fcrsp_sched.toml --only
coverage -j 4``), run on the bench with the changes above, took 96 s.

========= =================== =========
Measure   Covered             Bar
========= =================== =========
Lines     906 of 910 (99.6%)  90%
Branches  446 of 448 (99.6%)  90%
========= =================== =========

Both missed branches are in ``apb_regs``. One raises the request of a new
access only after the acknowledge of an earlier one has fallen, and the
other lets the core finish an access that an APB reset has withdrawn. Each
needs an APB reset to meet the core while it still works on the access, a
window of a few ``clk`` cycles that the ``apb_reset`` run does not force.

Gate-level runs
---------------

The sign-off gate-level check (``signoff run signoff/fcrsp_sched.toml --only
gatesim -j 4``) was run on the synthesized netlist that the flow had written
(``1_2_yosys.v``), with the bench as changed above. All twelve runs passed
from each of three random starts and from all ones, 48 runs in all, and the
synthesized half of the check took 213 s (70 s of it to convert the netlist).
In the ``weights`` and ``reset`` runs the never-programmed logins ran with
the words found at the start (weights 255, 117, 56 and 108) and were checked
against them. The final netlist did not exist yet, so the other half of the
check failed on the missing database and is still to be run.

What is not covered
-------------------

* Saturation of ``DROP_STATE`` and ``DROP_ID`` at 0xFFFF and wrapping of
  ``FRAMES`` and ``ERSPS``, which need 65,535 drops or 2^32 frames.
* Which appends see the old ratio after a ratio write, which the
  specification leaves free. Ratios are never changed under traffic.
* Scan shift mode. ``scan_en`` stays 0, and ``test_mode`` is raised only
  around the two resets at the end of the ``apb`` run.
* Of the completions behind a waiting open of another bank, only those
  3 cycles after their open's second beat meet that open still waiting (on
  the RTL before 9ccbccc all 56 were lost, and none at 4 to 8 cycles). The
  hit depends on the cycle at which the held frame is let go, and the
  ``xo_ready`` check shows only that the first open waited, not for how
  long, so a change of pipeline timing could end the hit unseen.
* Completion back-pressure comes only from the ``banks``, ``single`` and
  ``pool`` runs, and open back-pressure mainly from ``banks`` and ``single``.
  The ``gaps`` run never holds ``cpl_ready`` or ``xo_ready`` low.
* A pick or an R_RDY in the cycle in which the core performs a
  ``CREDIT_INIT`` write, which the bench cannot place.
* ``LOGINS`` other than the default.
* The address and data of the crossing being cleared by an APB reset can only
  show when the core takes the request late. The ``apb_reset`` run checks the
  outcome but does not force that timing. The two branches that coverage
  misses belong to it (see "Coverage").
* The weight-0 case depends on the context macro powering up with weight 0,
  which holds in RTL simulation. From the random starts of gate-level runs
  the login runs with whatever weight it finds, and the run then checks that
  weight instead.

Before the RTL was available, the checks were seen to fail on a behavioural
stand-in of the block with planted faults. 25 of 26 faults were caught, among
them the refill while a link is pending, skipped beats, repeated IDs, the
ratio count, the round-robin pointer, refills of an empty login, the frame cut
at reset and a completion lost at a full intake.
The one missed was the cleared crossing address above, which the stand-in
could not show. The stand-in is not kept. On the RTL this falls to the sign-off
mutant check.

Running
-------

The sign-off bench check builds and runs every entry::

    signoff run signoff/fcrsp_sched.toml --only design,bench

A single run can be repeated from the command file beside its log. Adding
``+verbose`` prints one line per frame.
