r12 global route, last repair and detailed route
================================================

Run r12 is r9's placed database (RTL 216772a, flow of bf11ff3) with the
tree stage of ac7ed08, which connects a clock pin that the tree builder
left on no net to the nearest clock net of its port clock
(``runs/runs.rst``, r12 clock tree row). Every later stage ran with the
flow of 4cdd0f5 (the routed repair and finish started at 574c33c, whose
change is in the hand-off views only). Every figure is the flow's own unless it says otherwise
(flow SDC, setup at SS, hold at FF, global-route estimates with the layer
capacitances 20% over the platform's values) and rests on the typical-only
SRAM views: estimates.

Global route
------------

ORFS ``do-5_1_grt`` on 8 threads, ``SETUP_SLACK_MARGIN=25`` as ``make grt``
gives it. Stage time 1 h 46 min (``Elapsed/s 6354``; r11: 6380)::

  [INFO FLW-0933] 533 clock nets get double spacing
  Total          5936378       1706996           28.75%             0 /  0 /  0
  worst slack max -114.18
  worst slack min 0.04
  [INFO RSZ-0034] Found 3973 slew violations.
  [INFO RSZ-0038] Inserted 6192 buffers in 3271 nets.
  Took 3422 seconds: repair_design -verbose -slew_margin 40
  [INFO RSZ-0094] Found 4244 endpoints with setup violations.
  Took 1307 seconds: repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 100 -setup -verbose
  [INFO RSZ-0046] Found 280 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 220 hold buffers.
  Took 761 seconds: repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 100 -hold -verbose
  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  After repair on global routes
  worst slack max 15.04
  worst slack min 8.47

As on r11: no overflow in the first global route (28.75%), the same 533
clock nets with the trunk rule, and the congestion warning of the
incremental route after the repair (r11 had it too and routed). The setup
repair ended at +21.8 ps; the hold buffers and legalization then took it to
+15.0 ps (r11: +23.1 ps). Three clock-leaf inputs read over 150 ps
(``clkbuf_leaf_40_clk_regs/A`` at 167.5 ps), for the last repair.

Last repair before detailed routing
-----------------------------------

The first step of ORFS ``do-5_2_route`` (14 threads, no end iteration set),
``flow/drt_prepare.tcl`` of 172ab86 as on r11's second start::

  [INFO FLW-0951] Before the last repair: setup WNS 15.0 ps, hold WNS 8.5 ps, 3 slew and 0 capacitance violations
  [INFO FLW-0950] Before the last repair: 9749 clock pins over 65 ps at SS, worst 119.6 ps at clock_gate_split_0/CLK
  [INFO FLW-0959] 844 clock gate sizes raised; 29 gates over 65.0 ps at SS, worst 76.4 ps
  [INFO FLW-0968] 29 clock gates at ICGx5 over 65.0 ps at SS parted in two
  [INFO FLW-0954] 38 clock leaves over 65.0 ps at SS, 15 moved or parted
  [INFO FLW-0955] 33 leaf buffers and tree nodes over 65.0 ps at SS resized from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  [INFO FLW-0950] After resizing leaves: 0 clock pins over 65 ps at SS, worst 65.0 ps at u_cpl_intake.g_queue[2].g_slot[1].slot_data[18]$_DFF_P_/CLK
  [INFO FLW-0951] After the last repair: setup WNS 4.4 ps, hold WNS 9.1 ps, 0 slew and 0 capacitance violations

====================== ============ ============
Figure                 r11          r12
====================== ============ ============
setup WNS after        +10.9 ps     +4.4 ps
hold WNS after         +9.9 ps      +9.1 ps
clock pins over 65 ps  4            0
gates parted           32           29
====================== ============ ============

Detailed route
--------------

The rest of ``do-5_2_route``: the whole detailed route on 14 threads with no
end iteration set (the committed flow). Stage time 1 h 4 min (``Elapsed/s
3837``, peak 24.0 GB); the route itself 52 min 22 s. Markers after each
pass::

  64106 12068 9661 550 104 16 8 3 2 2 2 0

====================== ================== ==================
Figure                 r11                r12
====================== ================== ==================
passes                 7 (end set at 6)   12
markers at the end     15                 0
route time             59 min             52 min 22 s
====================== ================== ==================

r12 is the first run since r8 whose detailed route ended by itself with no
marker. The first pass took 13 min 57 s. The last five passes held 3 to 0
markers.

Routed repair
-------------

ORFS ``do-5_3_fillcell`` on 14 threads with ``flow/eco.tcl`` and
``ECO_ROUTE_ALL`` = 1 (the committed default), the first run of the stage to
its end. Stage time 1 h 6 min (``Elapsed/s 3986``, peak 25.8 GB)::

  [INFO FLW-0940] After detailed routing: setup WNS 16.7 ps, hold WNS -1.4 ps, 0 slew and 0 capacitance violations
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 32 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 11 hold buffers.
  [INFO FLW-0942] 0 nets routed again after repair
  [INFO FLW-0982] ECO_ROUTE_ALL: 113718 more nets lose their wires, and the whole die is routed on its guides
  [INFO FLW-0940] After repair: setup WNS 26.6 ps, hold WNS 8.7 ps, 0 slew and 0 capacitance violations

The route of the whole die ran nine passes in 55 min 46 s, with no
``DRT-1231``::

  64194 11808 9547 590 95 24 22 22 0

The setup figure rose from +16.7 to +26.6 ps with the new route, and hold
at FF ended at +8.7 ps, 1.3 ps inside the stage's 10 ps margin (the hold
repair reached +10.2 ps on the first extraction; the new route read it
again). FLW 942's count of 0 misses nets split by the new buffers, as on
r11; under ``ECO_ROUTE_ALL`` every net is routed again.

Global-route estimate against extraction
----------------------------------------

``make rc-compare FLOW_VARIANT=r12``: the estimate of the database the
detailed router started from (``5_1_grt_repaired.odb``, layer capacitances
20% over the platform's) against the routed stage's extraction
(``5_2_route.spef``), capacitance per net::

  RC signal nets               111253 nets  estimate   216087.4  routed   176443.7  ratio 0.817  per net: median 0.629  10% 0.233  90% 0.947
  RC clock nets                  2497 nets  estimate    15334.9  routed    11646.9  ratio 0.760  per net: median 0.741  10% 0.492  90% 0.907
  RC signal 5 to 10              7796 nets  estimate    55969.1  routed    47435.9  ratio 0.848  per net: median 0.870  10% 0.628  90% 1.013
  RC signal 10 to 20             4603 nets  estimate    60864.7  routed    55104.1  ratio 0.905  per net: median 0.915  10% 0.727  90% 1.063
  RC signal over 20               324 nets  estimate     8025.3  routed     7360.9  ratio 0.917  per net: median 0.937  10% 0.751  90% 1.057

With the 20%, the estimate is now over the extraction: 18% over all
signal nets, 8 to 15% over the nets above 5 fF that set the long paths, and
only a tenth of those nets read more than 1.0 to 1.06 times it when routed.
This is why setup read better after routing (+4.4 ps on the estimate,
+16.7 ps extracted). The 20% is kept: it errs on the side that closes
setup, and the routed repair had no setup path to mend.

Sign-off
--------

``signoff run signoff/fcrsp_sched.toml -D variant=r12 -j 4 --out
build/signoff --record`` (signoff 1.6d). A first run (at 574c33c) failed only ``slack``, on the two pending rows (``nothing fails
under the pending row ...: remove the row``, for setup in ``func`` at SS and
hold in ``shift`` at FF); it was stopped, the rows removed (5f7e3a3), and
the whole run made again, 48 minutes beside other runs::

  SIGNOFF PASS fcrsp_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= ================= ==================
Figure                    r8 (recorded)     r12 (recorded)
========================= ================= ==================
setup, func, SS / TT / FF -37.6 / +251.9 /  +26.6 / +252.0 /
                          +310.9 ps         +310.2 ps
hold, func, SS / TT / FF  +17.7 / +9.9 /    +24.0 / +16.4 /
                          +5.0 ps           +8.7 ps
hold, shift, FF           -0.1 ps           +8.7 ps
setup, shift, SS          n/a               +821.0 ps
clock pins at TT          59.2 ps           47.5 ps
worst data transition SS  132.9 ps          113.9 ps
IR drop, worst rail       2.48%             2.36% (VSS)
power at TT, workload     81.4 mW           81.4 mW
========================= ================= ==================

The worst setup path at SS runs from ``u_rsp_pool.appq_free[2]`` to the
enable of ``clock_gate_split_898``; the worst hold at FF from
``u_rsp_linker.app_dw3[16]`` to a pool SRAM's write-data input. The IR
drop peaks at ``g_bank[0]``'s macro on VSS. Every figure rests on the
typical-only SRAM views: estimates. ``make checks FLOW_VARIANT=r12`` on the
same database: scan shift PASS through 16 chains, xcheck PASS, targets 5
pass, 0 miss (SLVT 5.41%, hold cells 1.21% of cell area, 93 projected B0
touches, 0 pins off their edge, 112,615 instances, 0.94 of the estimate);
its failure cases pass.
