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
its first two hours.

First sign-off: electrical fails
--------------------------------

The whole ``signoff run signoff/fcrsp_sched.toml --record`` on that final
database (run at d9dba74, recorded in ``runs/signoff.csv``) failed one
class::

  FAIL  electrical   7 of 13 items passed, 665 s
        fail slew/func/SS: 4 pins over; worst clkbuf_leaf_136_clk_part0/A 0.211 ns (at most 0.15), xc_xid[6] 0.1661 ns (at most 0.15)
  SIGNOFF FAIL fcrsp_sched (not signed off): 27 passed; failed: electrical

The four pins are those that the routed repair had counted and not mended.
Three are clock-buffer inputs on ``clknet_5_23__leaf_clk``: a BUFx12 with 25
buffer inputs on 275 um of wire (M4 163 um, M5 106 um), one of them the copy
``clkbuf_leaf_136_clk_part0`` that the last repair before detailed routing
had placed 144 um from that buffer when it parted the leaf. That step judges
the registers' clock pins and never the net that feeds its copies. The
estimate from placement read the net at 127 ps where the extraction read
210 ps, so no stage before sign-off saw it. The repair's own slew step does
not touch clock nets. The fourth is ``xc_xid[6]``: its port buffer (BUFx4)
stood 79 um from the pin beside the logic that feeds it, with 17.7 fF of
wire; a BUFx8 would have read 141 ps, and ``repair_design`` left the net as
it was. The same extraction read 18 pins of the tree over B0's 100 ps data
limit at SS (three nets), which B0 cannot mend since it keeps A0's tree; B0
from this database stopped in its repair for another reason (see B0 below).

Routed repair again (36752ff, c676a6f)
--------------------------------------

The routed repair now parts every tree net whose buffer inputs read over
85 ps at SS on the extraction: the sinks are grouped within 40 um, and every
group beyond the nearest gets a copy of the buffer, fed from its input and
placed halfway to the group. A trial of that parting on the routed database
with placement estimates (``diag`` script, not committed) left no tree pin
over 70 ps; placing the copies at the groups instead left the copy's input
at 104.8 ps, and beside the buffer left the far copy at 97.7 ps. An output
port over 120 ps (the slew repair's target) has its buffer moved halfway to
its pin, and moved cells are legalized with new ones.

Only the routed repair and the finish ran again, from the same
``5_2_route.odb`` (``make final`` in the same clone at c676a6f, results of
the first routed repair moved aside)::

  [INFO FLW-0930] clkbuf_5_23__f_clk: 24 sinks in 5 groups, worst 209.8 ps at SS
  [INFO FLW-0930] clkbuf_4_3__f_clk_regs: 17 sinks in 4 groups, worst 113.6 ps at SS
  [INFO FLW-0930] clkbuf_4_11__f_clk_regs: 20 sinks in 4 groups, worst 90.0 ps at SS
  [INFO FLW-0930] clkbuf_1_0_0_pclk: 14 sinks in 4 groups, worst 86.4 ps at SS
  [INFO FLW-0929] 4 tree buffers with inputs over 85.0 ps at SS, 13 copies for their far sinks
  [INFO FLW-0928] xc_xid[6]: output389 moves halfway to its pin
  [INFO RSZ-0046] Found 195 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 116 hold buffers.
  [INFO FLW-0942] 127 nets routed again after repair
  [INFO FLW-0982] ECO_ROUTE_ALL: 114386 more nets lose their wires, and the whole die is routed on its guides

The whole-die route ran eight passes to no marker (``65356 12363 9583 499
27 3 3 0``); the stage took 1 h 30 min (peak 26.8 GB), on a machine shared
with a bench run on 3 threads::

  [INFO FLW-0940] After repair: setup WNS 13.3 ps, hold WNS -1.8 ps, 0 slew and 0 capacitance violations

The hold figure is the flow SDC's with both corners loaded; ``make
figures`` with the functional SDC reads +0.6 ps at FF, and sign-off (below)
the same. On the extraction of the repaired database no tree pin reads
over 90 ps at SS and ``xc_xid[6]`` reads 54.8 ps (``xc_xid[5]`` 123.9 ps,
inside A0's 150 ps). ``make figures``::

  FIGURE slow     setup_wns_ps                       13.3
  FIGURE slow     hold_wns_ps                        9.4
  FIGURE slow     clock_pin_slew_ps                  65.3 (u_login_ctx.g_word[1].u_ram.u_macro/clk)
  FIGURE slow     clk_skew_ps                        144.24
  FIGURE slow     cells                              113437
  FIGURE slow     hold_area_pct                      1.04
  FIGURE fast     setup_wns_ps                       324.0
  FIGURE fast     hold_wns_ps                        0.6
  FIGURE fast     b0_touched                         63 (0.06% of 113437 cells)

Routed hold at FF is +0.6 ps, under the stage's 10 ps margin: the repair
met hold on placement estimates for the 127 changed nets, and the whole-die
route moved it, as on r12 (+8.7 ps) but further. The layout picture is
``runs/r13_final.png`` (``make layout-image`` on this ``6_final.odb``).

Sign-off
--------

The whole ``signoff run signoff/fcrsp_sched.toml --record`` on the new
final database (run at c676a6f, recorded in ``runs/signoff.csv``)::

  PASS  electrical   13 of 13 items passed, 663 s
  PASS  slack        36 of 36 items passed, 679 s
  PASS  power        4 of 4 items passed, 1090 s
  PASS  gatesim      24 of 24 items passed, 1752 s
  SIGNOFF PASS fcrsp_sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +13.3 ps at SS (``g_bank[7].u_xt_bank.capture_valid``
to ``u_xt_return.return_data[9]``), hold +0.6 ps at FF (``xc_ready`` to
``u_cpl_intake.returned_valid``), worst data slew 131.4 ps at SS
(``xc_xid[5]``), clock pins at TT 48.3 ps worst, port skew 24.6 ps at SS on
``clk``, IR drop 2.36% on VSS and 2.07% on VDD, 81.6 mW in the bench
workload at TT. ``make checks checks-fail-cases`` on the same database:
scan shift through 16 chains PASS, the four-state reset check PASS, targets
5 pass (SLVT 8.26%, hold cells 1.03%, 113,481 instances, 0.95 of the
estimate, B0 projection 136 cells), and every failure case rejected. The
reset check's failure case no longer found its register: since 9ccbccc
``xc_valid`` is that register gated with the core reset, and the case
stopped on the gate (``FLW-0972``); it now finds the register by name
(``tests/cases/xcheck_lost_reset.tcl``) and is rejected as before.

B0's clock-wire procedures on this database
-------------------------------------------

The procedures that B0 now uses to keep A0's clock wires
(``flow/eco_procs.tcl``: ``clock_nets``, ``wire_sequence``,
``set_wire_type``) were run alone on r13's ``5_2_route.odb`` on one thread:
2,620 clock nets found in 2.2 s, their wire sequences read in 2.0 s, every
wire typed FIXED in 6.3 s and ROUTED again in 8.3 s, with 0 sequences
differing from the originals. No B0 run used them on the block yet.

Release run
-----------

``signoff run signoff/fcrsp_sched.toml --release -j 3`` on the same final
database, in the clean clone at 70457ff (the A0 build of c676a6f; between
them the bench gained the banks run's completion behind a waiting open,
bd2ff9f, and the flow changed only in comments and B0's swaps), 4,960 s on a
machine shared with B0's routed ECO::

  PASS  routing      6 of 6 items passed, 2818 s
  PASS  drc          3 of 3 items passed, 4793 s
  PASS  mutants      2 of 2 items passed, 4960 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS fcrsp_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every class passed; with ``record`` it compares its figures with the
recorded second r13 sign-off, and they agree within their bands.
