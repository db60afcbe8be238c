r13: the mended RTL from synthesis to the routed repair
=======================================================

Run r13 lays out the RTL of 9ccbccc (five port faults mended) with the
committed flow, in a clean clone in its own build folder (variant ``base``):
``make final``, started in a clone of 5b1114e with the RTL files of 9ccbccc
copied in before any stage ran, and the clone brought to eac0c99 during its
global route without touching the RTL files (``git reset --mixed`` and a
checkout of the files that differed, none of them read by the A0 stages
before the routed repair). Every file that the stages read has the content
of eac0c99. Figures are the flow's own (flow SDC, setup at SS, hold at FF)
and rest on the typical-only SRAM views: estimates.

Synthesis to global route
-------------------------

Synthesis has 95,957 cells (r12: 95,146). The floorplan check reads 55.3%
utilization at the floorplan (target 53% within 3 points) and 16 chains (15 of 1,432 or 1,433 flops on
``clk``, one of 181 on ``pclk``). Placement took about 28 minutes and the
tree stage 9 min 51 s::

  [INFO RSZ-0032] Inserted 1273 hold buffers.
  worst slack max 16.63
  worst slack min 9.20

Global route on 8 threads, 1 h 59 min (r12: 1 h 46 min), no overflow::

  [INFO FLW-0933] 553 clock nets get double spacing
  Total          5935859       1772002           29.85%             0 /  0 /  0
  worst slack max -84.97
  worst slack min -16.47
  [INFO RSZ-0038] Inserted 6239 buffers in 3307 nets.
  Took 4517 seconds: repair_design -verbose -slew_margin 40
  [INFO RSZ-0094] Found 1717 endpoints with setup violations.
  Took 510 seconds: repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 100 -setup -verbose
  [INFO RSZ-0032] Inserted 231 hold buffers.
  Took 1324 seconds: repair_timing -setup_margin 25 -hold_margin 10 -repair_tns 100 -hold -verbose
  worst slack max 24.24
  worst slack min 9.41

The slew repair took 75 minutes on one thread (r12: 57), and the congestion
warning of r11 and r12 after the repair's incremental route did not appear.

Last repair and detailed route
------------------------------

``flow/drt_prepare.tcl`` as on r12::

  [INFO FLW-0951] Before the last repair: setup WNS 24.2 ps, hold WNS 9.4 ps, 3 slew and 0 capacitance violations
  [INFO FLW-0959] 782 clock gate sizes raised; 36 gates over 65.0 ps at SS, worst 81.9 ps
  [INFO FLW-0968] 36 clock gates at ICGx5 over 65.0 ps at SS parted in two
  [INFO FLW-0954] 49 clock leaves over 65.0 ps at SS, 23 moved or parted
  [INFO FLW-0950] After resizing leaves: 0 clock pins over 65 ps at SS, worst 65.0 ps at u_reset_core.u_sync.stage1$_DFF_P_/CLK
  [INFO FLW-0951] After the last repair: setup WNS 7.0 ps, hold WNS 10.0 ps, 14 slew and 0 capacitance violations

The detailed route on 14 threads ended by itself with no marker after ten
passes; the stage took 1 h 22 min (``Elapsed/s 4896``, peak 24.2 GB)::

  66450 12848 9827 558 64 17 16 11 11 0

On the routed stage's own extraction (the first lines of the routed repair,
flow SDC)::

  [INFO FLW-0940] After detailed routing: setup WNS 0.2 ps, hold WNS 3.0 ps, 4 slew and 0 capacitance violations

Setup after routing reads +0.2 ps (r12: +16.7 ps). The last repair had
taken it from +24.2 to +7.0 ps on the global-route estimate while it sized
and parted the clock gates and leaves (r12: +15.0 to +4.4 ps).

Routed repair
-------------

``do-5_3_fillcell`` with ``ECO_ROUTE_ALL`` on 14 threads::

  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  [INFO RSZ-0046] Found 81 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 78 hold buffers.
  [INFO FLW-0982] ECO_ROUTE_ALL: 114433 more nets lose their wires, and the whole die is routed on its guides

The route of the whole die ran eight passes to no marker::

  66076 12220 9746 508 15 3 3 0
  [INFO FLW-0940] After repair: setup WNS 6.7 ps, hold WNS 8.4 ps, 4 slew and 0 capacitance violations

Stage time 1 h 19 min (``Elapsed/s 4752``, peak 25.9 GB). Setup rose from
+0.2 to +6.7 ps with the new route; hold at FF ends at +8.4 ps, inside the
stage's 10 ps margin, as on r12 (+8.7 ps). The four slew violations are
the flow's count against its own margin; the sign-off limit was not judged
(see below).

Finish and figures
------------------

The finish stage took 12 min 26 s. ``make figures`` (part of ``make
final``) on ``6_final.odb`` with its SPEF, functional SDC::

  FIGURE slow     setup_wns_ps                       6.7
  FIGURE slow     hold_wns_ps                        17.7
  FIGURE slow     clock_pin_slew_ps                  65.5 (u_rsp_pool.g_group[0].g_column[2].u_ram.u_macro/clk)
  FIGURE slow     cells                              113386
  FIGURE slow     hold_area_pct                      1.02
  FIGURE slow     b0_touched                         102 (0.09% of 113386 cells)
  FIGURE fast     setup_wns_ps                       321.8
  FIGURE fast     hold_wns_ps                        8.4
  FIGURE fast     clock_pin_slew_ps                  48.0 (u_apb_regs.cross_wdata[58]$_SDFFCE_PN0P_/CLK)

The whole A0 flow took about 5 h 30 min from synthesis (00:18) to these
figures (05:50), on a machine shared with the bench, model and CI runs in
its first two hours. The layout picture is ``runs/r13_final.png``
(``make layout-image`` on ``6_final.odb``).

Not run
-------

``signoff`` on r13's final database, ``make checks`` and its failure
cases, and everything of B0 from r13: the session's time ran out after
the finish stage. r13 is therefore not signed off, and none of its
figures above is a sign-off figure.

B0's clock-wire procedures on this database
-------------------------------------------

The procedures that B0 now uses to keep A0's clock wires
(``flow/eco_procs.tcl``: ``clock_nets``, ``wire_sequence``,
``set_wire_type``) were run alone on r13's ``5_2_route.odb`` on one thread:
2,620 clock nets found in 2.2 s, their wire sequences read in 2.0 s, every
wire typed FIXED in 6.3 s and ROUTED again in 8.3 s, with 0 sequences
differing from the originals. No B0 run used them on the block yet.
