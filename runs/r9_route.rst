r9 detailed route and r10 tree stage
====================================

Run r9's global-route database (``runs/r9_global_route.rst``; RTL 216772a,
flow of bf11ff3) went on to the detailed-route stage with the last repair
of d202d80. The heap of router markers that it left was traced to the scan
chains, and run r10 takes the tree stage again with the chains stitched by
clock leaf (b4f9014).

Clock pins before routing
-------------------------

r9's first last repair (ae5836a's true-leaf rule) left 11 clock pins over
70 ps at SS, worst 172.3 ps. The node parting of 4cbe784, in a scratch
session on r9's ``5_1_grt.odb``, brought that to 10 pins, worst 81.3 ps. The
worst pins of that session's database, read at SS on global-route estimates
(a scratch script, not committed)::

  81.3 clock_gate_split_128/CLK drv clkbuf_leaf_106_clk BUFx4 in 74.4 dist 8.7 sinks 6 span 60.5 (BUFx12 1, BUFx4 2, ICGx2 3)
  80.8 clock_gate_split_110/CLK drv clkbuf_leaf_106_clk ...
  80.7 clock_gate_split_127/CLK drv clkbuf_leaf_106_clk ...
  71.0 u_dwrr_pick.g_login[45].head_ptr[8]$_DFFE_PP_/CLK drv clkbuf_leaf_45_clk_regs BUFx4 in 80.5 dist 21.9 sinks 15 span 36.9

The three worst are clock gates within 9 um of a BUFx4 tree node that
also drives three buffers over 60 um, so no copy helps them, and the node,
being no leaf, was not upsized. The next are register pins at 69 to 71 ps
behind BUFx4 leaves fed with 70 to 92 ps. On r8 the same 70 ps limit gave
69.7 ps at global route, 71.2 ps at SS after routing and 59.2 ps at TT in
sign-off, 0.8 ps inside the limit (``runs/r8_route.rst``). The last repair
now judges at 65 ps and upsizes tree nodes whose own end sinks stay slow
(d202d80). Its run at the start of the detailed-route stage (ORFS
``route``, 14 threads), flow SDC, global-route estimates::

  [INFO FLW-0951] Before the last repair: setup WNS -25.0 ps, hold WNS -12.2 ps, 16 slew and 0 capacitance violations
  [INFO FLW-0950] Before the last repair: 576 clock pins over 65 ps at SS, worst 172.3 ps at clock_gate_split_531/CLK
  [INFO FLW-0954] 30 clock leaves over 65.0 ps at SS, 12 moved or parted
  [INFO FLW-0958] 9 tree nodes with end sinks over 65.0 ps at SS, 7 copies for their far sinks
  [INFO FLW-0950] After placing and parting leaves: 422 clock pins over 65 ps at SS, worst 81.3 ps at clock_gate_split_128/CLK
  [INFO FLW-0955] 24 leaf buffers and tree nodes over 65.0 ps at SS resized from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  [INFO FLW-0955] 0 leaf buffers and tree nodes over 65.0 ps at SS resized from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
  [INFO FLW-0950] After resizing leaves: 2 clock pins over 65 ps at SS, worst 66.9 ps at u_rsp_pool.g_slot[0].entry[173]$_DFF_P_/CLK
  [INFO RSZ-0038] Inserted 463 buffers in 263 nets.
  [INFO RSZ-0094] Found 80 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 351 hold buffers.
  [INFO FLW-0951] After the last repair: setup WNS 9.5 ps, hold WNS 4.3 ps, 1 slew and 0 capacitance violations
  Took 401 seconds: source /work/main/flow/drt_prepare.tcl

=============================== ============== ============== ==============
Last repair (SS, estimates)     ae5836a rule   4cbe784        d202d80
=============================== ============== ============== ==============
Clock pins over 70 ps           11             10             0
Worst clock pin                 172.3 ps       81.3 ps        66.9 ps
Setup WNS                       +9.3 ps        +9.3 ps        +9.5 ps
Hold WNS                        +4.1 ps        +4.1 ps        +4.3 ps
Data pins over 150 ps           3              1              1
=============================== ============== ============== ==============

The 4cbe784 column is the scratch session's; the others are the stage's own.

Detailed route
--------------

Markers by pass (14 threads): 67,335, 13,193, 10,689, 1,691, 1,024, 899,
875, 761, 669 (r8: 61,449, 11,235, 8,795, 614, 139, 93, then to 0 after its
12th pass). The first three passes took 24, 32 and 30 minutes, the next
13 to 15 each, and the ninth, beside r10's global route, 30. The route was
stopped in its tenth pass, 3 h 51 min after the stage started, since at
about 12% fewer markers a pass it could not end within the session: r9 has
no routed database. The report after the sixth pass (iteration 5,
``5_route_drc.rpt-5.rpt``, 899 markers) holds 289 metal spacing, 273
end-of-line keep-out, 187 shorts and 74 cut spacing markers; 860 of them
lie in x 100 to 120 um, y 0 to 40 um, and 37 more just west of it. The
padding of clock gates and clock buffers (407cff1) did not clear this heap.

What stands there (r9's database after the last repair, a scratch script,
not committed): 3,584 cells with 657 um2 of cell area on 880 um2 (75%), of
them 919 scan flops, 809 of the frame builder's RSN counters
(``u_frame_builder.g_rsn``), 771 HB4 hold cells, 740 of which feed scan
inputs, 174 BUFx12 and 52 clock gates. Over the whole die, 8,437 of the
9,881 HB hold cells (861 of 1,008 um2) sit on paths whose end is a scan
input. The chains are stitched at placement by location (``flow/scan_stitch.tcl``,
15 bands across the die), before any clock leaf exists, so that 16,196 of
the 21,609 links join flops of different leaves: each such link is a hold
path with the two leaves' skew and only a wire of data delay, and the hold
repair fills them with delay cells.

r10 tree stage
--------------

The tree stage now stitches the chains again once its leaves are final,
before its repair (``flow/scan_reorder.tcl``, b4f9014): the clk leaves are
dealt whole to chains 0 to 14 by the height of their centre, in bands of
about equal count, and run in a serpentine within each chain; chain 15 keeps
the pclk flops; each chain keeps its scan input, its output gate, and a last
flop that is no synchronizer stage. Tried first on r9's tree-stage database:
every flop on one chain, 181 and 1,419 to 1,439 flops a chain (were 1,429
to 1,430), and a chain broken on purpose stops the step (``FLW-0946``).

Run r10 took r9's placed database (``3_place.odb``, RTL 216772a) through the
tree stage of b4f9014 (ORFS ``do-4_1_cts``, 1 thread, beside r9's detailed
route), flow SDC, placement estimates::

  [INFO FLW-0948] scan chains stitched by clock leaf: links between leaves 16196 before, 2967 after; 122 buffers and hold cells that fed only scan inputs removed
  [INFO RSZ-0034] Found 562 slew violations.
  [INFO RSZ-0038] Inserted 1296 buffers in 506 nets.
  [INFO RSZ-0094] Found 144 endpoints with setup violations.
  [INFO RSZ-0046] Found 1950 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1851 hold buffers.
  worst slack max 3.60
  worst slack min 8.87
  Took 656 seconds: source /work/main/flow/cts_repair.tcl

=============================== ============== ==============
Tree stage (flow SDC)           r9             r10
=============================== ============== ==============
Links between clock leaves      16,196         2,967
Hold endpoints before repair    8,956          1,950
Hold buffers inserted           5,365          1,851
Slew buffers inserted           767            1,296
Setup WNS after repair          +3.8 ps        +3.6 ps
Hold WNS after repair           +5.8 ps        +8.9 ps
Stage time                      571 s (8 thr.) 656 s (1 thr.)
=============================== ============== ==============

The new links load some flop outputs that already drive logic, and the slew
repair took 529 more buffers for them. The project's scan shift check on
r10's tree-stage database (``make scan-shift CHECKS_DB=.../r10/4_1_cts.odb``)
shifts through all 16 chains as traced: ``scan_shift: PASS, 16 chains, 1695
shift cycles``. r10's global route (ORFS ``do-5_1_grt``, 8 threads, global-route margin
25 ps, beside r9's detailed route at first) read, on global-route estimates::

  worst slack max -106.35
  worst slack min -22.03
  [INFO RSZ-0034] Found 3990 slew violations.
  [INFO RSZ-0038] Inserted 6205 buffers in 3280 nets.
  Took 3580 seconds: repair_design -verbose -slew_margin 40
  [INFO RSZ-0094] Found 3936 endpoints with setup violations.

(r9: -128.2 and -12.8 ps before repair, 4,017 slew violations, 6,161
buffers in 3,595 s.) The slew repair on the higher layer capacitances is
as long as r9's and does not depend on the scan links. The stage was still
in its setup repair when the work was landed, and it ended with the session,
so r10 has no global-route database and its hold repair is not measured.
