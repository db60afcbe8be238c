r10 global route and start of its detailed route
================================================

Run r10 is r9's placed database (RTL 216772a, flow of bf11ff3) with the
tree stage of b4f9014, which stitches the scan chains again by clock leaf
(``runs/r9_route.rst``). Its first global route was stopped in its setup
repair. This record is its second global route, from the same tree-stage
database, and the detailed-route stage that followed. Every figure is the
flow's own (flow SDC, setup at SS, hold at FF, global-route estimates with
the layer capacitances 20% over the platform's values) and rests on the
typical-only SRAM views: estimates.

Global route
------------

ORFS ``do-5_1_grt`` on 8 threads, ``SETUP_SLACK_MARGIN=25`` as ``make grt``
gives it, flow of a63f121 (the global-route stage is unchanged since
bf11ff3). Stage time 2 h 16 min (``Elapsed/s 8159``; r9: 2 h 31 min)::

  worst slack max -106.35
  worst slack min -22.03
  [INFO RSZ-0034] Found 3990 slew violations.
  [INFO RSZ-0038] Inserted 6205 buffers in 3280 nets.
  Took 4329 seconds: repair_design -verbose -slew_margin 40
  [INFO RSZ-0094] Found 3909 endpoints with setup violations.
  Took 1806 seconds: repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 100 -setup -verbose
  [INFO RSZ-0046] Found 710 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 223 hold buffers.
  Took 1171 seconds: repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 100 -hold -verbose
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  After repair on global routes
  worst slack max -20.32
  worst slack min 0.18
  tns max -20.32

The slew repair took 72 minutes for the same 6,205 buffers as on the first
start (it ran beside a CI run and a placement trial). The hold repair found
710 endpoints (r9: hold repair of 50 minutes ending in ``RSZ-0064``) and
took 20 minutes. Read on the resulting database (a scratch script, not
committed): 2,209 HB hold cells with 225.5 um2 of cell area (r9: 9,881 with
1,008 um2); in the 22 by 40 um area where r9's router markers heaped, 17 HB
cells (r9: 771) and 579 um2 of cells on 880 um2, 66% (r9: 657 um2, 75%).

Last repair before detailed routing
-----------------------------------

The first start of the detailed-route stage (ORFS ``do-5_2_route``, 14
threads, flow of a63f121) stopped after 5 minutes in the last repair's
setup repair. Its repair had removed buffers (``Removed Buffers`` 7 -> 10)
and the worst path jumped to a pool macro's data input, then the
incremental global route stopped::

       192* |       7 |      51 |       12 |      0 |     4 |    +0.0% |  -10.863 | ... | clock_gate_split_592/ENA
       200* |      10 |      54 |       13 |      0 |     4 |    +0.0% | -530.843 | ... | u_rsp_pool.g_group\[1\].g_column\[1\].u_ram.u_macro/wd_in[39]
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (376, 161) usage=65535 limit=3300

A usage of 65535 is a count run below zero. The routed repair and the B0
ECO already repair setup without buffer removal, since the incremental
global route loses the nets that buffer removal merges (``GRT-0013``). From
79d9847 the last repair does the same. The second start, flow of 79d9847::

  [INFO FLW-0951] Before the last repair: setup WNS -20.3 ps, hold WNS 0.2 ps, 18 slew and 0 capacitance violations
  [INFO FLW-0950] Before the last repair: 593 clock pins over 65 ps at SS, worst 160.9 ps at clock_gate_split_531/CLK
  [INFO FLW-0954] 30 clock leaves over 65.0 ps at SS, 12 moved or parted
  [INFO FLW-0958] 10 tree nodes with end sinks over 65.0 ps at SS, 7 copies for their far sinks
  [INFO FLW-0950] After placing and parting leaves: 433 clock pins over 65 ps at SS, worst 80.4 ps at clock_gate_split_128/CLK
  [INFO FLW-0955] 25 leaf buffers and tree nodes over 65.0 ps at SS resized from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  [INFO FLW-0950] After resizing leaves: 0 clock pins over 65 ps at SS, worst 64.9 ps at u_apb_regs.cross_addr[3]$_DFFE_PP_/CLK
  [INFO RSZ-0038] Inserted 416 buffers in 240 nets.
  [INFO RSZ-0094] Found 148 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 94 hold buffers.
  [INFO FLW-0951] After the last repair: setup WNS -0.0 ps, hold WNS 8.9 ps, 0 slew and 0 capacitance violations
  [INFO FLW-0950] After the last repair: 0 clock pins over 65 ps at SS, worst 64.9 ps at u_apb_regs.cross_addr[3]$_DFFE_PP_/CLK
  Took 269 seconds: source /work/main/flow/drt_prepare.tcl

The setup repair reached +5.2 ps (its margin) and the legalization and
incremental route after it left -0.02 ps on the estimate. No congestion was
reported by the last incremental route.

=============================== ============== ==============
Last repair (SS, estimates)     r9 (d202d80)   r10 (79d9847)
=============================== ============== ==============
Clock pins over 65 ps           2              0
Worst clock pin                 66.9 ps        64.9 ps
Setup WNS                       +9.5 ps        -0.0 ps
Hold WNS                        +4.3 ps        +8.9 ps
Data pins over 150 ps           1              0
HB hold cells (global route)    9,881          2,209
=============================== ============== ==============

Detailed route
--------------

First start at 14:18 (14 threads): 69,898 markers after the first pass
(24 min 43 s; r9: 67,335 in 24 min; r8: 61,449 in 21 min) and 14,428 after
the second (32 min; r9: 13,193; r8: 11,235), peak 25.6 GB. It was stopped in
its third pass when the work was landed.

The stage was started again from the same global-route database (ORFS
``do-5_2_route``, 14 threads, flow of 265cf2e, whose last repair is that of
79d9847). The last repair gave the same figures as above, and the route the
same first two counts, 69,898 and 14,428, so the route repeats at a fixed
thread count. Markers by pass:

==== ======= ==== ======= ==== ======= ==== =======
Pass Markers Pass Markers Pass Markers Pass Markers
==== ======= ==== ======= ==== ======= ==== =======
1    69,898  5    834     9    316     13   65
2    14,428  6    558     10   258     14   55
3    12,158  7    455     11   164
4    1,584   8    374     12   101
==== ======= ==== ======= ==== ======= ==== =======

r9 stood at 669 markers after its ninth pass, r10 at 316. From the tenth
pass on each pass takes 10 to 15 minutes of wall time but about 26 minutes
of processor time on 14 threads (``cpu time = 00:25:52, elapsed time =
00:14:50`` for the eleventh): the few windows left with markers keep fewer
than two threads busy. The 14th pass (the router's 13th guide-tile pass)
took about 48 minutes, most of it on one busy thread. The route was stopped
in its 15th pass when the work was landed, so r10 has no routed database.

Where the markers stand
-----------------------

The router's report after the sixth pass (``5_route_drc.rpt-5.rpt``, 558
markers, read by a scratch script) holds 215 metal spacing, 137
end-of-line keep-out, 92 shorts, 45 cut spacing and 35 end-of-line spacing
markers, mostly on M3 (209) and M4 (171). They lie along the south edge,
y 0 to 40 um: 150 in x 80 to 100 um, 270 in x 100 to 120 um, 68 in x 200 to
220 um and 64 in x 160 to 180 um. The nets they name are, after signal nets
without a name, the clock nets of split gates (``clknet_*_clock_gate_split_net_*``,
``clock_gate_split_net_*``) and of the frame builder's counter gates
(``u_frame_builder.g_rsn[*].rsn_clk`` and its tree nets, and the gates'
enable nets). Where r9's router heaped, r10 has 17 hold cells (r9: 771), so
the hold cells were not the heap's only cause.

What stands there, read from r10's database after the last repair (scratch
scripts, not committed): in x 100 to 122 um, y 0 to 40 um, 2,855 cells with
582 um2 on 880 um2 (66%), of them 919 scan flops, 52 clock gates and 177
BUFx12. Over the die the tree builder built a tree below each of the 1,368
clock gates (the 123 gates of the RTL and their split copies), about 12.5
registers each: a BUFx12 root and two BUFx12 below it, with a load cell,
for 1,272 of the gates, 5,391 buffers and 1,100 um2 in all, 6% of the
18,482 um2 of cells. The design holds 4,828 BUFx12. The gate split of the
tree stage (``flow/clock_gate_split.tcl``) meant each copy to drive its
cluster itself, like a leaf buffer; the tree builder, finding every clock
net by itself, built a tree below each copy as well. The fix and its tree
stage are in ``runs/r11_clock_tree.rst``.
