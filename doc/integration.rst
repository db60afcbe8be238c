Integration notes
=================

The chip carries four 64GFC ports, each with one ``fcrsp_sched``. The block is
hard, flat and self-contained: it has its own clock trees, its power grid up
to M9 and its scan chains. All four instances are the same layout with the
same views, so everything below holds for each instance, and the chip
provides it four times: four sets of clocks and resets, four MAC and command
receiver hookups, 64 scan chains and four sets of bumps.

The signed-off layouts of both steppings, and the RTL they were built from,
are those recorded in the README, which gives the status. The figures below
name the run they come from, and every timing and power figure rests on the
typical-only SRAM views and is an estimate.

Outline and pins
----------------

The die is 461.16 by 105.84 um, and the block is placed with its long edges
north and south, in the channel between the port's MAC and its command
receiver. The abstract blocks M1 to M9 over the whole outline, so the chip
routes around the block, never over it.

Positions are along the edge from the die's south-west corner, as placed on
run r6:

======== ===== ========================================================= ===================
Edge     Layer Ports                                                     Position (um)
======== ===== ========================================================= ===================
West     M4    ``rst_n``, ``clk``, ``pclk``, ``presetn``                 y 4.14 to 6.11
West     M4    APB, 81 pins                                              y 6.78 to 58.67
North    M5    MAC stream and ``mac_rrdy``, 72 pins                      x 194.60 to 266.56
South    M5    ``xo_*``, 66 pins                                         x 154.57 to 190.57
South    M5    ``cpl_*``, 146 pins                                       x 194.60 to 266.56
South    M5    ``xc_*``, 13 pins                                         x 270.59 to 282.59
East     M4    ``scan_en``, ``test_mode``                                y 4.14, 5.82
East     M4    ``scan_in[i]`` and ``scan_out[i]`` side by side, 32 pins  y 7.45 to 58.67
======== ===== ========================================================= ===================

Bus bits are in index order, and the ports themselves are specified in the
interface specification (Interface of fcrsp_sched, Ports).

Clocks and resets
-----------------

* ``clk`` is the 880 MHz core clock and ``pclk`` the 100 MHz APB clock. They
  are asynchronous, and the block times nothing between them beyond a bound of
  one core period on each crossing.
* Each instance has its own trees behind its clock pins. The chip balances its
  own tree to the pins with the clock-tree arcs of the Liberty models. On the
  models of the r6 trial below, ``clk`` reaches the registers 401 to 519 ps
  after its pin at SS, 305 to 396 ps at TT and 251 to 329 ps at FF (rising
  edge), and ``pclk`` 112 to 125, 89 to 100 and 75 to 86 ps.
* Both resets are synchronized inside the block and act at clock edges, so
  each clock must run while its reset is asserted, for at least three of its
  cycles. A reset takes effect two edges after the pin falls.
* A core reset alone ends every exchange. The command receiver must treat it
  as the end of every open exchange and reopen none of them until
  ``cpl_ready`` and ``xo_ready`` are high again. The block returns no ID for an
  exchange that the reset ended.
* The command receiver opens an ID only while it is free: not opened since the
  core reset, or returned on ``xc_xid`` since its last open.
* A core reset cuts a frame in progress with no ``mac_eof``. The MAC must
  discard a partial frame and treat the reset as the end of the link's
  buffer-to-buffer credit, recovering it by the link's own rules. After the
  reset the block's credit starts again from ``CREDIT_INIT``.
* An APB reset alone does not disturb traffic.
* The back-end must send no completion of an exchange after the block has
  returned the exchange's ID on ``xc_xid``. Once the ID is opened again, such
  a completion would be answered for the new exchange.

Software
--------

* After power-up, once both resets have ended and ``STATUS[0]`` is set, and
  before the first exchange is opened, software writes ``CREDIT_INIT``,
  ``RSP_SEQ_ID`` and the context of every login that will be used, in each of
  the four instances. The write of ``CREDIT_INIT`` also loads the credit
  count, so the link starts with the programmed credit and no second core
  reset is needed. These values live in the login context macros and survive
  a core reset, after which the block reloads them by itself.
* Context words are written low half first, then high half. The high-half
  write commits the whole word.
* While the core is in reset every APB access completes with
  ``apb_pslverr``. Software can poll ``STATUS`` until bit 0 is set.

Port timing
-----------

The budgets are the part of the period that the chip may use outside the
block. They are counted from the mean clock arrival at the block's registers.

=================== ============================================= ================== ==========
Interface           Ports                                         ``func``           ``shift``
=================== ============================================= ================== ==========
MAC stream, R_RDY   ``mac_*``                                     400 ps             4 ns
Command receiver    ``xo_*``, ``xc_*``                            450 ps             4 ns
Completions         ``cpl_*``                                     600 ps             4 ns
APB                 ``apb_*``                                     4 ns on ``pclk``   4 ns
Scan on ``clk``     ``scan_*[14:0]``, ``scan_en``, ``test_mode``  455 ps             4 ns
Scan on ``pclk``    ``scan_in[15]``, ``scan_out[15]``             4 ns on ``pclk``   4 ns
=================== ============================================= ================== ==========

The shift budgets are 40% of the 10 ns shift period on both clocks. For hold,
the delay outside the block is taken as 0 at every port. In ``func`` each
reset pin is bounded by one core period (1,136 ps) to the first stage of its
synchronizer. In ``shift`` the tester holds ``rst_n`` high, and ``presetn``
has the 4 ns budget.

Every input is registered at its pin, except ``mac_ready`` and ``xc_ready``,
which reach the output registers' load enables through one gate level. Every
output comes from a register; ``mac_valid``, ``xc_valid``, ``cpl_ready`` and
``xo_ready`` pass one gate with the internal core reset, and ``apb_pready``
one with the internal APB reset. Inputs are timed as driven by a
``BUFx4_ASAP7_75t_L`` and outputs into 5 fF.

Scan
----

Each instance has 16 chains. Every flop is on a chain, and no chain mixes
``clk`` and ``pclk``, so no chain needs a lockup latch inside the block. A
chip that joins chains of different clocks, or of different instances on
different trees, adds its own lockup latch between them.

===== ================ ================= ======== ==================
Chain Input            Output            Clock    Flops on r6
===== ================ ================= ======== ==================
0-14  ``scan_in[i]``   ``scan_out[i]``   ``clk``  1,429 or 1,430
15    ``scan_in[15]``  ``scan_out[15]``  ``pclk`` 181
===== ================ ================= ======== ==================

* Shift: ``scan_en`` and ``test_mode`` high, ``rst_n`` held high, both clocks
  at 100 MHz.
* Capture: ``scan_en`` low and ``test_mode`` high, so that the reset pins
  drive the internal resets directly.
* Functional mode: both low. ``scan_out`` is then held low by a gate with
  ``scan_en`` at each output.
* The scan flops have only an inverted output, so every link inverts, and a
  chain of odd length (1,429 or 181 flops on r6) delivers its input inverted.
  From b4f9014 the tree stage stitches the chains again by clock leaf, so
  their lengths follow the layout (r10's tree stage: 181 and 1,419 to 1,439
  flops). The pattern generator reads the order, the lengths and the
  polarity from the netlist.
* ``scan_en`` is held constant by case analysis in both modes, so its own
  arrival at its loads is not timed. On r6, with the shift SDC at SS and the
  case analysis removed, it reaches its last loads (the capture registers of
  exchange bank 0) 6.7 ns after its pin. Driven 4 ns after the
  edge like the other shift inputs, it would miss the next edge by 0.84 ns,
  so the tester must switch it at least one shift cycle before the edge at
  which it is to act.

Power
-----

The supply pins are the M9 straps of the grid. M8 and M9 both have a strap
pair every 10.8 um, and the chip's bumps land on them. The grid assumes one bump for
each rail on a 43.2 um grid, which lands on a strap of its own rail, and over
the block that gives two rows of ten bumps for each rail:

====== ========================================== ==============
Rail   Feed points, x (um)                        y (um)
====== ========================================== ==============
VDD    30.96 + 43.2 k, k = 0 to 9                 30.96, 74.16
VSS    49.36 + 43.2 k, k = 0 to 9                 27.76, 70.96
====== ========================================== ==============

The sign-off configurations of both steppings list the same points. If the
chip's bumps land elsewhere, the drop must be judged again with their real
positions.

The static drop is judged from these points as ideal supplies, against the
specification's limit of 3% per rail, at the bench workload's power with
1.5 mW added to each SRAM macro, as the limits state. On r6 sign-off that put
4.0 mW in each macro, and on the earlier grid with M8 and M9 straps every
21.6 um the drop was 2.96% on VSS (20.7 mV at exchange bank 0) and 2.61% on
VDD (18.3 mV at bank 7), at the macros at both ends of the row. The present
grid, with both layers every 10.8 um, gave 2.35% and 2.06% on the r6
placement (an estimate).

On r13 sign-off (the RTL of 9ccbccc) the bench workload drew 81.6 mW at TT,
and the drop was 2.36% on VSS (16.5 mV at exchange bank 0's macro) and
2.07% on VDD. On r6 the macros took 64.1 mW of the total. The chip must
therefore:

* budget at least 81.6 mW for each instance under that workload, 327 mW for
  the four, and more where its traffic is heavier than the bench's,
* keep the drop from its bumps down to the feed points within its own share,
  because it adds to the block's 3% on each rail,
* have the drop judged again once the SRAM views carry their real power,
  because the macros' figures come from typical-only abstract views.

Steppings A0 and B0
-------------------

A0 tapes out first. B0 is an ECO on A0's final database for the extended-life
qualification, with tighter hold and transition limits:

==================================== ============================ ============================
Item                                 A0                           B0
==================================== ============================ ============================
Hold uncertainty                     5 ps                         10 ps
Max transition, data nets            150 ps                       100 ps
Max transition, clock nets           100 ps                       100 ps
Setup uncertainty                    34 ps                        34 ps
Core clock                           880 MHz                      880 MHz
Outline, pins, macro placement       as placed                    the same as A0
Clock tree                           as built                     the same as A0
Sign-off configuration               ``fcrsp_sched``              ``fcrsp_sched_b0``
==================================== ============================ ============================

B0 only adds buffers and resizes or legalizes cells. It may touch at most 3%
of A0's instances, its hold buffers may take at most 10% of the standard-cell
area, and its setup slack must stay at zero or better. Its netlist is proved
equivalent to A0's synthesized netlist, so the chip's function does not
change. Because the outline, pins and macros stay where they are, the chip's
floorplan and routing at the block do not change either. The chip times B0
with B0's own models and parasitics.

On r13 (``runs/b0_r13.rst``) B0 added 1,222 cells (1,178 slew buffers, 30
hold delay cells and 14 second buffers on output ports) and resized 28 (2
of them swapped to their SLVT twin on the routed database), 1.10% of A0's
instances. Every clock net keeps its A0 wires, cells and places, so the
clock insertion delays differ from A0's only through the extraction of the
signal wires beside them (mean ``clk`` insertion at SS 432.2 ps against
431.1 ps, port skew 24.7 ps against 24.6 ps). Under B0's limits its
functional-mode figures on its own extraction are setup +10.9 ps at SS and
hold +20.0 ps at SS and +3.3 ps at FF, with no data pin over 100 ps
(estimates, typical-only SRAM views). A chip that holds B0 to A0's looser
limits has more margin than these figures. ``make b0-views`` (at 540afbe)
wrote B0's 31 files into ``build/views/b0`` in 16 minutes at 4 threads,
beside the PASS verdict of B0's recorded sign-off run; its timing summary
gives that run's figures (worst data pin 1.3 ps inside 100 ps at SS).

Hand-off views
--------------

Each stepping's views come from its routed database and are written into a
folder of their own:

=============== =========================================== ======================
Stepping        Command                                     Folder
=============== =========================================== ======================
A0              ``make views``                              ``build/views/a0``
B0              ``make b0-views``                           ``build/views/b0``
=============== =========================================== ======================

============================== ==============================================================
File                           Contents
============================== ==============================================================
``fcrsp_sched.gds``            Layout, the flow's final GDS
``fcrsp_sched.lef``            Abstract with pins and whole-outline blockages on M1 to M9
``fcrsp_sched.v``              Netlist without physical-only cells
``fcrsp_sched.spef``           Parasitics from OpenRCX, for every corner
``fcrsp_sched_func.sdc``       Constraints of functional mode
``fcrsp_sched_shift.sdc``      Constraints of scan shift
``fcrsp_sched_*_resolved.sdc`` The same with the port budgets' reference pins written out
``fcrsp_sched_slow.lib``       Timing model at SS, 0.63 V, 100 C
``fcrsp_sched_fast.lib``       Timing model at FF, 0.77 V, 0 C
``fcrsp_sched_typical.lib``    Timing model at TT, 0.70 V, 25 C
``timing/MODE_CORNER_*.rpt``   Setup, hold and transition reports of each mode at each corner
``timing/summary.txt``         Worst slack, TNS and violation count of every report
``signoff_verdict.txt``        The sign-off verdict that the views stand beside
============================== ==============================================================

The verdict file names the run folder, the time at which its ``report.json``
was written, the database's checksum and the verdict line of that report,
with the checks that failed. It comes from the stepping's last whole
``signoff`` run, which must have read the same database: ``build/signoff``
for A0 and ``build/signoff_b0`` for B0 (``make signoff`` and ``make
b0-signoff`` write them). Without such a run the target stops, and a run with
``--only`` or ``--early`` does not count.

* The kit has one extraction corner (the OpenRCX rules hold a single model),
  so there is one SPEF. The same parasitics serve SS, TT and FF.
* The timing models are of functional mode only. Each is written by
  ``write_timing_model`` in a session that loads only its own corner's cell
  Liberty, because with several corners loaded the fast model takes the slow
  corner's clock-to-output delays.
* Clocks are propagated in the models and their source latency is zero. The
  insertion delays are in the clock pins' arcs. The models carry no port
  delays, derates or clock uncertainty, so the chip applies its own.
* The models are written with no driving cell on the inputs, because
  ``write_timing_model`` adds the clock port's driver to every arc. With the
  ``BUFx4_ASAP7_75t_L`` of the block's SDC, the clock-to-output delays grew by
  10 ps at FF and 24 ps at SS, and hold at the chip's receiving registers would
  read that much better than it is.
* The timing reports read the stepping's own SDC of each mode, one session for
  each mode and corner. In ``shift``, OpenSTA passes no clock edge through a
  clock gate whose test enable is held at 1, so the shift reports hold
  ``scan_en`` at 1 on its loads other than the clock gates and make the paths
  from the port false. The header of each report says so.
* The SDC files source ``sdc.tcl`` of the sign-off command for the mean clock
  arrival, so they are read where that command is installed. Each resolved
  copy (``fcrsp_sched_func_resolved.sdc``, ``fcrsp_sched_shift_resolved.sdc``)
  is the same file with that ``source`` line and the two ``at_mean_arrival``
  calls replaced by the register clock pin that the call chose in the
  typical session of the timing reports (the register nearest the mean
  arrival at TT; in ``shift`` over the gated registers too), so it reads in
  any OpenSTA session without the command. The chip times the block through
  the Liberty models, not through the block's SDC.
* The SRAM macros have a typical Liberty view only, which is loaded at every
  corner, so every model and report is an estimate.

========================= =================== ====================================================
Variable                  Default             Use
========================= =================== ====================================================
``FLOW_VARIANT``          ``base``            The A0 build that ``make views`` reads
``B0_VARIANT``            ``b0``              The B0 build that ``make b0-views`` reads
``VIEWS_OUT``             as above            Output folder
``VIEWS_RESULTS``         the build's results Folder of the final database, its SPEF, GDS and netlist
``VIEWS_DB``              its ``6_final.odb`` Another database gives the models, LEF and SDC only
``VIEWS_SPEF``            its SPEF            Parasitics for another database
``VIEWS_VERDICT``         as above            Another run's ``report.json``, or ``none`` for a trial
``VIEWS_THREADS``         8                   Threads of each OpenROAD session
========================= =================== ====================================================

The target fails if any file is missing or empty. Its logs, the constraints
that the models were written with and the shift SDC of each report session
are kept in ``work/`` under the output folder. With a ``VIEWS_DB`` other than
the final database and no ``VIEWS_SPEF``, the parasitics of the models are
estimated, the log says so, and no timing reports are written.

Both targets were run on the final database of r6 as it came from the
router (variant ``noeco``), each on two threads while a route used the rest of
the machine:

* ``make views FLOW_VARIANT=noeco VIEWS_OUT=build/views_trial_a0
  VIEWS_VERDICT=build/signoff_record/report.json VIEWS_THREADS=2`` wrote all
  29 files in 12 min 24 s, beside the verdict of the whole sign-off run on
  that database (``FAIL`` on ``slack``, ``clocks`` and ``electrical``). Its
  worst setup and hold slack in both modes at every corner are those of that
  run, for example -54.7 ps setup at SS and +0.2 ps hold at FF in ``func``.
* ``make b0-views VIEWS_RESULTS=build/flow/results/asap7/fcrsp_sched/noeco
  VIEWS_OUT=build/views_trial_b0 VIEWS_VERDICT=none VIEWS_THREADS=2`` wrote
  the same files with the B0 constraints in 12 min 47 s. This is a trial of
  the target on the A0 database, not a B0 view. Under the B0 limits that
  database has 737 pins over 100 ps at SS and two hold misses at FF (worst
  -4.8 ps), which is the work left to the B0 ECO.

``make views FLOW_VARIANT=r12`` (flow of ee7d511) wrote the A0 views, all 31
files, into ``build/views/a0`` in 13 min 40 s at 8 threads, beside the
verdict of the recorded whole sign-off run on that database (``PASS``).
Its timing summary gives that run's figures: ``func`` setup +26.6 / +252.0 /
+310.2 ps and hold +24.0 / +16.4 / +8.7 ps at SS / TT / FF, ``shift`` setup
+821.0 / +915.8 / +968.4 ps with the same hold, and no pin over its
transition limit.

``make views FLOW_VARIANT=r11n VIEWS_OUT=build/views/r11n_trial
VIEWS_VERDICT=build/signoff_r11n/report.json VIEWS_THREADS=4`` (flow of
4cdd0f5 with the resolved SDCs, beside a global route) wrote all 31 files in
12 min 20 s, on r11's route finished without the routed repair, beside the
verdict of the diagnostic sign-off run on that database (``FAIL``). Its
timing summary gives that run's figures: ``func`` setup +29.8 / +250.0 /
+306.4 ps and hold +6.5 / +3.1 / -1.4 ps at SS / TT / FF. The resolved
``func`` SDC, read alone at TT in a new OpenSTA session without the
sign-off command, gave the same setup (+250.0 ps) and hold (+3.1 ps) as the
report session. The resolved ``shift`` SDC read so gave hold +10.8 ps
against the report's +3.1 ps, since plain OpenSTA with ``scan_en`` held at 1
on its port leaves the gated registers untimed (see above). Given a
resolved SDC as its input, the timing session stops
(``sources no single sdc.tcl``).
