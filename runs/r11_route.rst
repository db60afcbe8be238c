r11 global route, last repair and detailed route
================================================

Run r11 is r9's placed database (RTL 216772a, flow of bf11ff3) with the
tree stage of f14619b: the tree built from the clock ports only, each clock
gate driving its registers itself (``runs/r11_clock_tree.rst``). Every
figure is the flow's own (flow SDC, setup at SS, hold at FF, global-route
estimates with the layer capacitances 20% over the platform's values) and
rests on the typical-only SRAM views: estimates.

Global route
------------

ORFS ``do-5_1_grt`` on 8 threads, ``SETUP_SLACK_MARGIN=25`` as ``make grt``
gives it, flow of e45a68b, from r11's tree-stage database. Stage time
1 h 46 min (``Elapsed/s 6380``; r10: 2 h 16 min)::

  [INFO FLW-0933] 533 clock nets get double spacing
  Total          5936378       1706070           28.74%             0 /  0 /  0
  worst slack max -109.23
  worst slack min -6.16
  [INFO RSZ-0034] Found 3934 slew violations.
  [INFO RSZ-0038] Inserted 6099 buffers in 3224 nets.
  Took 3641 seconds: repair_design -verbose -slew_margin 40
  [INFO RSZ-0094] Found 4157 endpoints with setup violations.
  Took 1133 seconds: repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 100 -setup -verbose
  [INFO RSZ-0046] Found 391 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 153 hold buffers.
  Took 718 seconds: repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 100 -hold -verbose
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  After repair on global routes
  worst slack max 23.13
  worst slack min 9.91

The first global route had no overflow (28.7% usage; r10 29.4%), and 533
trunk and branch clock nets took the double-spacing rule (r10: 3,252, most of
them the trees below the gates). The setup repair ended at +23.1 ps, inside
its 25 ps margin and above r10's -20.3 ps, and the hold repair found 391
endpoints (r10: 710) and ended at its 10 ps margin. Two data pins were left
over the slew limit (``place34218/A`` at 178.0 ps), for the last repair.

Last repair before detailed routing
-----------------------------------

Three starts of the detailed-route stage (ORFS ``do-5_2_route``, 14
threads) from this global route. The first, flow of f14619b, sized the gates
in one incremental window after the leaves; in that window the first round
was judged on the global-route estimate and the later ones on the placement
estimate that ``size_gates`` took after each round::

  [INFO FLW-0950] Before the last repair: 9707 clock pins over 65 ps at SS, worst 119.6 ps at clock_gate_split_0/CLK
  [INFO FLW-0950] After resizing leaves: 9141 clock pins over 65 ps at SS, worst 92.4 ps at u_cpl_intake.g_queue[7].g_slot[2].slot_data[71]$_DFF_P_/CLK
  [INFO FLW-0959] 724 clock gate sizes raised; 0 gates over 65.0 ps at SS, worst 62.0 ps
  [INFO FLW-0950] After sizing clock gates: 1616 clock pins over 65 ps at SS, worst 82.1 ps at u_cpl_intake.g_queue[7].g_slot[2].slot_data[77]$_DFF_P_/CLK

The tree stage judges gates at 75 ps on the placement estimate; the global
routes read 9,707 clock pins over 65 ps. The placement estimate read the
gates about 20 ps faster than the global routes, so the rounds after the
first stopped early. The route was stopped in its pin access. The second
start sized the gates one round to a window, each judged on the global
routes (``raise_slow_gates`` in ``flow/clock_procs.tcl``): 724, 110 and 5
sizes raised, then 32 gates at ICGx5 still over 65 ps (worst 79.2 ps,
``u_frame_builder.g_rsn[10]``) and 390 clock pins with them. It was stopped
in the route's first pass. A trial of the gate parting on a copy of the
global route (variant ``r11g``, the stage with ``SKIP_DETAILED_ROUTE=1``,
leaves still before gates) parted those 32 gates and left one gate at
66.1 ps, but the copy of a parted gate read 87.4 ps at its own clock pin
(``u_frame_builder.g_rsn[33].u_clock_gate.u_icg_part/CLK``), behind a leaf
judged before the copy loaded it.

The third start, flow of 172ab86 (gates sized and parted first, then the
leaves that feed them)::

  [INFO FLW-0951] Before the last repair: setup WNS 23.1 ps, hold WNS 9.9 ps, 2 slew and 0 capacitance violations
  [INFO FLW-0967] Round 1: 724 clock gates over 65.0 ps at SS raised one size
  [INFO FLW-0967] Round 2: 110 clock gates over 65.0 ps at SS raised one size
  [INFO FLW-0967] Round 3: 6 clock gates over 65.0 ps at SS raised one size
  [INFO FLW-0967] Round 4: 0 clock gates over 65.0 ps at SS raised one size
  [INFO FLW-0959] 840 clock gate sizes raised; 33 gates over 65.0 ps at SS, worst 79.2 ps
  [INFO FLW-0968] 33 clock gates at ICGx5 over 65.0 ps at SS parted in two
  [INFO FLW-0959] 840 clock gate sizes raised; 0 gates over 65.0 ps at SS, worst 65.0 ps
  [INFO FLW-0950] After parting clock gates: 607 clock pins over 65 ps at SS, worst 119.6 ps at clock_gate_split_0/CLK
  [INFO FLW-0954] 38 clock leaves over 65.0 ps at SS, 15 moved or parted
  [INFO FLW-0955] 31 leaf buffers and tree nodes over 65.0 ps at SS resized from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  [INFO FLW-0950] After resizing leaves: 0 clock pins over 65 ps at SS, worst 65.0 ps at u_rsp_pool.g_ring[425].entry[4]$_DFF_P_/CLK
  [INFO RSZ-0038] Inserted 331 buffers in 198 nets.
  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 100 hold buffers.
  [INFO FLW-0951] After the last repair: setup WNS 10.9 ps, hold WNS 9.9 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0950] After the last repair: 4 clock pins over 65 ps at SS, worst 66.0 ps at u_cpl_intake.g_queue[4].g_slot[1].slot_data[36]$_DFF_P_/CLK
  Took 452 seconds: source /work/main/flow/drt_prepare.tcl

=============================== ============== ============== ==============
Last repair (SS, estimates)     r10 (79d9847)  r11, first      r11 (172ab86)
=============================== ============== ============== ==============
Clock pins over 65 ps           0              1,616          4
Worst clock pin                 64.9 ps        82.1 ps        66.0 ps
Setup WNS                       -0.0 ps        +10.9 ps       +10.9 ps
Hold WNS                        +8.9 ps        +10.0 ps       +9.9 ps
Data pins over 150 ps           0              0              0
Stage time                      269 s          327 s          452 s
=============================== ============== ============== ==============

The gates' clock pins (``clock_gate_split_0/CLK``, 119.6 ps) are the leaves'
sinks and are mended by the leaf steps after the gates. A clock pin read at
SS on the global routes is not the sign-off figure, which is at TT on the
extraction; on the database of the second start, with the placement estimate
(scratch script), the worst clock pin read 62.0 ps at SS and 42.9 ps at TT.

Detailed route
--------------

Started at 00:26 UTC with ``DETAILED_ROUTE_END_ITERATION=6`` on the command
line, so that the router ends after its seventh pass and writes its
database within the working time: r10 needed 14 passes and over five hours,
and a stopped route leaves nothing. A route ended with markers left is
continued by the routed repair stage, whose own detailed route starts from
the routed wires. The committed flow sets no end. How well such a second
route converges is not known for this design: on the platform's small
``gcd`` example (a trial outside the project, 2 and 1 threads), a first route
ended after two passes with 10 markers, and a second detailed route on its
saved database kept the wires and counted 23, 23, 23 and then 0 markers
after its first four passes.

The route (14 threads) ran its seven passes in 59 minutes, where r10 took
2 h 39 min for its first seven; the stage took 72 minutes
(``Elapsed/s 4344``, peak 24.2 GB)::

  [INFO DRT-0267] cpu time = 11:54:17, elapsed time = 00:59:05, memory = 21001.04 (MB), peak = 24237.73 (MB)

==== ======= ======== ==================
Pass Markers Time     r10 markers (time)
==== ======= ======== ==================
1    64,512  15:55    69,898 (25:43)
2    12,068  15:51    14,428 (32:06)
3    9,695   13:39    12,158 (28:56)
4    662     7:30     1,584 (21:40)
5    61      1:53     834 (16:55)
6    17      2:42     558 (18:39)
7    15      1:30     455 (15:22)
==== ======= ======== ==================

Each of the first two passes took about 3.5 hours of processor time (r10:
5.8 and 7.2). The 15 markers left (``5_route_drc.rpt``) are 14 metal
spacing markers and one short on M2 to M4, 12 of them within 2 um of
(114.5, 24) um and three near (95, 27) um: the south-edge area where r10's
tail stood, now with 15 markers instead of hundreds. With no end set the
router would have gone on; the end set for the working time stopped it
with these 15, and the routed repair stage's route takes them over.

Finish without the routed repair and a diagnostic sign-off (r11n)
-----------------------------------------------------------------

r11's routed database was finished without the routed repair stage
(variant ``r11n``: ``PRE_FILLCELL_TCL`` empty, 4 threads, finish at 01:35
UTC), and a whole ``signoff run`` was made on it without ``--record``
(signoff 1.6d, ``-j 4``, its own ``--out``). A run without the routed
repair is no sign-off of A0; it is read here for what the route left. Its
timing, read from the run's reports (``timing/MODE/CORNER``)::

  func setup SS +29.8 ps   TT +250.0 ps   FF +306.4 ps
  func hold  SS  +6.5 ps   TT   +3.1 ps   FF   -1.4 ps (scan_in[3] to u_rsp_pool.g_ring[336].entry[3] SI)
  shift hold SS  +6.5 ps   TT   +3.1 ps   FF   -1.4 ps (same endpoint)

Setup at SS met on a routed database for the first time (r6 -54.7, r7
-12.8, r8 -37.6 ps); ``slack`` says of the pending setup row that nothing
fails under it. The paths of the 25 unclocked registers below are not timed
in these figures. Passed:
``lock``, ``size``, ``placement``, ``design``, ``grid``, ``electrical``,
``parasitics``, ``corners``, ``bench``, ``macros``, ``coverage``,
``exceptions``, ``clocks`` (clock pins at TT within 60 ps), ``sdc``,
``drc`` (its deck on 104 of 517 windows), ``mutants``, ``goals``. Verdict
``SIGNOFF FAIL``, 17 passed. Failed, by cause:

* Two clock gates without a clock. ``structure``: ``clock_gate_split_383.CLK``
  and ``clock_gate_split_787.CLK`` undriven; ``crossings``,
  ``constrained`` and ``equiv``: the 25 registers behind them
  (``u_cpl_intake.g_queue[7].g_slot[0].slot_data[*]`` and
  ``u_frame_builder.g_slot[1]`` registers) take no clock; ``gatesim``,
  ``power`` and ``ir``: every test of the final netlist fails
  (``MISMATCH`` in the frames' data); ``rtl``: 25 registers' clocks, 2,836
  registers' next states and 73 macro inputs differ from the RTL. The
  netlist against the synthesised one differs only in those 25 registers'
  clocks (``equiv``: 5 of 6 items pass), so the other differences are read
  as their consequences, not traced one by one. The two pins were on no net
  already in r11's tree-stage database: the tree builder, which takes the
  1,663 gates on ``clk`` for macro sinks (``Clock net "clk" for macros has
  1663 sinks``, clustered by four), left them out, and warned
  ``CTS-0179 No paths found`` for the 25 registers. From ac7ed08 the tree
  stage connects such a pin to the net of the nearest pin of the same port
  clock; the tree stage again on r9's placement mended these two (0.5 and
  0.8 um) and left 0 of 23,304 clock pins on no net, with the same setup
  (+5.8 ps) and hold (+7.7 ps) as before. That database is run r12's tree
  stage (1 thread, 18 min 19 s): ``make figures`` at SS clock pins 77.7 ps,
  1,763 hold cells (1.09% of cell area); the project's scan shift (16
  chains, 1,693 shift cycles) and four-state reset check (9 outputs known)
  pass on it. Why the builder drops them is not
  traced.
* ``routing`` and ``lvs``: 3 of the route's 15 markers as sign-off reads
  them (two M3 spacing markers to VSS and a short on M2 between
  ``clknet_leaf_4_clk`` and ``net52310`` at (97.0, 27.2) um), since the
  route was ended after seven passes.
* ``slack``: hold -1.4 ps at FF in both modes on one scan input, which the
  routed repair is there to mend.
* ``record``: the run's figures against r8's recorded ones, as expected of a
  run that is not recorded: cell area 17,458 um2 (r8 18,809), setup
  +0.0298 ns (r8 -0.0376), wire length 996,080 um (r8 963,820), and no
  power figure, since the workload failed.

Routed repair stage (r11)
-------------------------

The routed repair stage on r11's routed database (ORFS ``do-5_3_fillcell``,
8 threads, from 01:24 UTC) read setup +29.8 ps and hold -1.6 ps after
extraction, found no setup violation, and inserted 22 hold buffers::

  [INFO FLW-0940] After detailed routing: setup WNS 29.8 ps, hold WNS -1.6 ps, 0 slew and 0 capacitance violations
  [INFO RSZ-0046] Found 22 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 22 hold buffers.
  [INFO FLW-0942] 0 nets routed again after repair

Its detailed route then stopped on pins of untouched cells without an access
point, as on r7 (``DRT-1231``), and started again with their nets routed
afresh: ``g_bank[1].u_xt_bank.queue_data[3][52]/SE`` and
``u_frame_builder.g_rsn[10].rsn[10]/D`` at the first start,
``u_dwrr_pick.g_login[24].head_xid[9]/SE`` at the second, three more
(``u_frame_builder.g_rsn[5].rsn[18]/SE``, ``u_rsp_pool.g_ring[112].entry[2]/D``,
``g_bank[6].u_xt_bank.queue_row[3][7]/SE``) at the third. Each start
begins a pass over the whole die; the starts came about 20 minutes apart
at 8 threads. FLW 942 counted no net whose wires it removed,
although 22 buffers were inserted into routed nets: the stage's database
before its route (``5_3_eco_unrouted.odb``, read by a scratch script) holds
44 signal nets without wires, the 22 new ones and the 22 that the buffers
split, which had lost their wires before the count, so they are routed
again all the same and the count misses them. The stage was still in its
route in its fourth start when it was stopped, at 02:27 UTC.

The stage was started again on the same routed database (14 threads, flow
of 7dfd8f3 as committed later), which after the same repair strips every
signal wire and routes the whole die on the guides::

  [INFO RSZ-0032] Inserted 22 hold buffers.
  [INFO FLW-0982] ECO_ROUTE_ALL: 113661 more nets lose their wires, and the whole die is routed on its guides

Every signal net had a guide. Its first pass ended with no ``DRT-1231``
(the incremental starts had stopped on it at the pass's start): 65,023
markers in 17 min 21 s (the detailed-route stage's first pass: 64,512 in
15 min 55 s), beside a CI dry run. It was stopped in its second pass when
the work was landed, so r11 has no final database with the routed repair.

B0 trial on r11n
----------------

``make b0-repair A0_VARIANT=r11n B0_VARIANT=b0t`` (flow of 4cdd0f5, beside
r12's global route) ran the B0 repair on the final database of r11n, r11's
route finished without the routed repair, up to B0's incremental global
route. It is a trial of the B0 script on a routed A0 database, not a B0
stepping: r11n has 25 registers without a clock, whose paths are not timed
here, and 15 route markers. Its figures are on the routed extraction, and on
estimates for the changed nets after the repair (B0 constraints: hold
uncertainty 10 ps, data transition 100 ps)::

  [INFO FLW-0970] A0 at SS: setup WNS 29.8 ps, hold WNS 0.2 ps, 50 data pins and 0 clock pins over the slew limit, worst 111.9 ps
  [INFO FLW-0970] A0 at FF: setup WNS 305.9 ps, hold WNS -6.8 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO RSZ-0038] Inserted 97 buffers in 99 nets.
  [INFO FLW-0974] 2 drivers resized for slew
  [INFO RSZ-0032] Inserted 26 hold buffers.
  [INFO FLW-0975] 0 cells resized for hold
  [INFO FLW-0970] After legalization, estimated at SS: setup WNS 29.8 ps, hold WNS 20.1 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0970] After legalization, estimated at FF: setup WNS 305.9 ps, hold WNS 5.0 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0976] 127 cells added, resized or moved, 248 nets to route (125 stripped here)

===================== ============ ============
B0 limits             before       after (est.)
===================== ============ ============
setup WNS at SS       +29.8 ps     +29.8 ps
hold WNS at SS        +0.2 ps      +20.1 ps
hold WNS at FF        -6.8 ps      +5.0 ps
data pins over 100 ps 50 at SS     0
cells touched         n/a          127 (0.1%)
===================== ============ ============

The 25 hold misses at FF were on scan inputs of the response pool
(worst ``u_rsp_pool.g_ring[336].entry[3]`` SI, the endpoint that the
diagnostic sign-off read at -1.4 ps under A0's 5 ps uncertainty); the
slew misses at SS were on data nets between 100 and 112 ps, which A0 leaves
to B0. No cell was resized for hold: the script resizes only where the hold
buffers leave an endpoint under its 5 ps margin, and none was left. The
target took about 7 minutes.
