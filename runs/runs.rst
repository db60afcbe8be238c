Runs
====

Every run is flat, on 8 cores, in ``build/flow`` (variant ``base``). Slack is
in ps at SS (hold at the worse of SS and FF), with the flow's own SDC during
the run and the functional SDC in the figures. Every figure rests on the
typical-only SRAM views and is an estimate.

==== ============ ======= ====== ========= ========= ====== ======== ======== ===========================
Run  Stage        WNS     TNS    Hold WNS  Overflow  DRC    Area um2 Cells    RTL
==== ============ ======= ====== ========= ========= ====== ======== ======== ===========================
r1   placement    +6.9    0      n/a       0 (est.)  n/a    16,313   101,394  ``LOGINS`` 64, before 202f300
r2   floorplan    n/a     n/a    n/a       n/a       n/a    14,374   89,416   202f300 with later edits
r4   placement    +60.6   0      n/a       n/a       n/a    15,595   102,993* 5906046 and working tree of 06:39
r4   clock tree   +3.2    0      -104.8    n/a       n/a    17,787   116,291  same
r4   global route n/a     n/a    n/a       0         n/a    17,787   116,291  same
r5   placement    +18.5   0      n/a       n/a       n/a    15,657   103,778* 12490ea
r5   clock tree   +6.3    0      -20.2     n/a       n/a    18,119   116,193  12490ea, tree hooks of 01f79ac
r5   global route n/a     n/a    n/a       0         n/a    n/a      115,955  same
r5   detail route n/a     n/a    n/a       0         45,247 n/a      n/a      same, stopped after the first pass
r6   placement    +19.9   0      n/a       n/a       n/a    15,657   103,780* 01f79ac (scan outputs gated)
r6   clock tree   +3.5    0      +7.0      n/a       n/a    n/a      111,375* 7f2568c (leaf sizing)
r6   global route +3.8    0      -0.6      0         n/a    18,675   125,681* 7f2568c (trunk rule)
r6   detail route -54.7   -1,719 +0.2      0         0      18,675   125,681* same, routed at 3760493
r6   sign-off     -54.7   -1,719 +0.2      0         0      18,516   120,212  same, no routed repair (``noeco``)
r6   repair       n/a     n/a    n/a       n/a       7,278  n/a      n/a      572f89f, stopped in its route
r7   placement    -26.9   -107   n/a       n/a       n/a    n/a      106,382  8eb1f6c (RTL c2af1df, grid)
r7   clock tree   +2.4    0      +8.1      n/a       n/a    n/a      n/a      8eb1f6c (HB kept for hold)
r7   global route failed  n/a    n/a       5 gcells  n/a    n/a      n/a      8d6609f, GRT-0116 after repair
r7   global route -34.7   -141   +1.7      left      n/a    n/a      n/a      13e08a7 (repair in a hook)
r7   detail route -18.1   -69    +3.4      0         0      n/a      n/a      same, routed at ec9572e
r7   repair       +2.2    0      n/a       n/a       2,278  n/a      n/a      c3ae4c7, DRT-1231 at 17 min
r7   repair       n/a     n/a    n/a       n/a       13,131 n/a      n/a      9a18561, stopped at its 4th start
r7   sign-off     -12.8   -46    +3.4      0         0      18,785   121,111  9a18561, no routed repair (``noeco``)
r7   rtl check    n/a     n/a    n/a       n/a       n/a    n/a      n/a      ``--only rtl`` at 9a18561: 6 of 6 pass
r7   B0 trial     -9.9    n/a    +5.0      n/a       n/a    n/a      +952     same, B0 limits, before its route
r8   clock tree   +3.6    0      +3.5      n/a       n/a    n/a      n/a      1972297 (RTL 216772a, counters)
r8   global route +17.0   0      +9.2      left      n/a    n/a      n/a      same, 19 pins over 150 ps slew
r8   last repair  +5.9    0      +8.3      left      n/a    n/a      n/a      3b46bfb, clock leaves and slew before routing
r8   detail route -37.6   -936   +3.6      0         0      n/a      n/a      same, 14 threads, 3 h 28 min
r8   repair       n/a     n/a    n/a       n/a       n/a    n/a      n/a      same, RSZ-0074 after 5 min
r8   sign-off     -37.6   -936   -0.1      0         0      18,809   121,521  same, no routed repair (``noeco``)
r9   clock tree   -36.2   -59445 n/a       n/a       n/a    n/a      n/a      407cff1, first start, stopped
r9   clock tree   +3.8    0      +5.8      n/a       n/a    n/a      n/a      bf11ff3 (RTL 216772a), layer caps +20%
r9   global route -25.0   -25    -12.2     left      n/a    n/a      n/a      same, 2 h 31 min, one endpoint each
r9   last repair  +9.3    0      +4.1      left      n/a    n/a      n/a      same, 11 clock pins over 70 ps at SS
r9   detail route n/a     n/a    n/a       n/a       13,231 n/a      n/a      same, stopped in pass 3 (markers of pass 2)
r9   last repair  +9.5    0      +4.3      left      n/a    n/a      n/a      d202d80 on r9's global route, worst clock pin 66.9 ps at SS
r9   detail route n/a     n/a    n/a       n/a       669    n/a      n/a      same, 14 threads, stopped in pass 10 after 3 h 51 min
r10  clock tree   +3.6    0      +8.9      n/a       n/a    n/a      n/a      b4f9014 on r9's placement, chains by leaf, 1,851 hold buffers
r10  global route -106.4  n/a    -22.0     n/a       n/a    n/a      n/a      same, before repair; stopped in its setup repair
r10  global route -20.3   -20    +0.2      left      n/a    n/a      117,062  a63f121, second start, 2 h 16 min, 2,209 HB cells
r10  last repair  failed  n/a    n/a       n/a       n/a    n/a      n/a      a63f121, GRT-0228 after buffer removal
r10  last repair  -0.0    0      +8.9      0         n/a    n/a      n/a      79d9847, 0 clock pins over 65 ps at SS
r10  detail route n/a     n/a    n/a       n/a       14,428 n/a      n/a      same, 14 threads, stopped in pass 3 (markers of pass 2)
r10  detail route n/a     n/a    n/a       n/a       55     n/a      n/a      265cf2e, second start, not ended (markers of pass 14)
r11  clock tree   +5.8    0      +7.7      n/a       n/a    16,474   105,540  f14619b on r9's placement, no tree below gates
r11  global route +23.1   0      +9.9      left      n/a    n/a      n/a      e45a68b, 8 threads, 1 h 46 min, 153 hold buffers
r11  last repair  +10.9   0      +10.0     0         n/a    n/a      n/a      f14619b, gates in one window: 1,616 clock pins over 65 ps at SS
r11  last repair  +10.9   0      +9.9      0         n/a    n/a      n/a      172ab86, gates first, sized and parted: 4 clock pins over 65 ps
r11  detail route n/a     n/a    n/a       n/a       15     n/a      n/a      same, 14 threads, ended after 7 passes (set end), 59 min
r11  sign-off     +29.8   0      -1.4      0         3      n/a      n/a      same, no routed repair (``r11n``), diagnostic, 25 registers unclocked
r11  repair       n/a     n/a    n/a       n/a       n/a    n/a      n/a      same, 22 hold buffers, DRT-1231 restarts, stopped in its route
r11  repair       n/a     n/a    n/a       n/a       65,023 n/a      n/a      7dfd8f3, whole die routed after repair, no DRT-1231, stopped in pass 2
r11  B0 trial     +29.8   n/a    +5.0      n/a       n/a    n/a      +127     4cdd0f5 on r11n, B0 limits, before its route
r12  clock tree   +5.8    0      +7.7      n/a       n/a    16,474   105,541  ac7ed08 on r9's placement, 0 clock pins on no net; scan shift, xcheck pass
r12  global route +15.0   0      +8.5      left      n/a    n/a      n/a      4cdd0f5, 8 threads, 1 h 46 min, 220 hold buffers
r12  last repair  +4.4    0      +9.1      0         n/a    n/a      n/a      same, 0 clock pins over 65 ps at SS
r12  detail route +16.7   0      -1.4      0         0      n/a      n/a      same, 14 threads, ended by itself after 12 passes, 52 min
r12  repair       +26.6   0      +8.7      n/a       0      17,464   112,571  same, 11 hold buffers, whole die routed in 9 passes, 1 h 6 min
r12  sign-off     +26.6   0      +8.7      0         0      17,466   n/a      same, recorded at 5f7e3a3: ``SIGNOFF PASS``, 28 passed
r12  B0 repair    +26.6   n/a    +5.1      n/a       n/a    n/a      +139     same, ``make b0 A0_VARIANT=r12``, stopped in its route
r12  B0           +18.7   0      +3.4      n/a       0      17,484   +139     53fe4cc, 95 ps target, whole die routed in 11 passes; sign-off FAIL on slew (24 pins at SS)
r12  B0           -26.3   n/a    +2.8      n/a       0      n/a      +1,170   f638bc9, 85 ps target, 10 passes; 3 pins at SS over 100 ps
r12  B0 swaps     +5.5    n/a    +2.8      n/a       0      n/a      +51      3258e46, SLVT swaps on the routed database, 0 pins over
r12  B0 sign-off  +5.5    0      +2.8      0         0      17,609   113,755  3258e46, recorded: ``SIGNOFF PASS fcrsp_sched_b0``, 29 passed; 1,218 touched (1.08%)
r13  placement    n/a     n/a    n/a       n/a       n/a    n/a      n/a      RTL 9ccbccc, clean clone, flow of 5b1114e (A0 stages as at eac0c99); 95,957 synthesized cells
r13  clock tree   +16.6   0      +9.2      n/a       n/a    n/a      106,238  same, 1,273 hold buffers, 9 min 51 s
r13  global route +24.2   0      +9.4      0         n/a    n/a      112,863  same, 8 threads, 1 h 59 min, 6,239 slew and 231 hold buffers
r13  last repair  +7.0    0      +10.0     0         n/a    n/a      n/a      same, 0 clock pins over 65 ps at SS after it, 14 slew violations left for the routed repair
r13  detail route +0.2    0      +3.0      0         0      n/a      n/a      same, 14 threads, ended by itself after 10 passes, 1 h 22 min with the last repair
r13  repair       +6.7    0      +8.4      n/a       0      17,566   113,386  same, 78 hold buffers, whole die routed in 8 passes, 1 h 19 min
r13  sign-off     +6.7    0      +8.4      0         0      17,567   n/a      d9dba74, recorded: ``SIGNOFF FAIL`` on electrical, 4 pins over 150 ps at SS (3 clock buffer inputs, ``xc_xid[6]``)
r13  repair       +13.3   0      +0.6      n/a       0      17,573   113,437  c676a6f on the same routed database, 4 tree nets parted, 1 port buffer moved, 116 hold buffers, 8 passes, 1 h 30 min
r13  sign-off     +13.3   0      +0.6      0         0      17,574   n/a      c676a6f, recorded: ``SIGNOFF PASS``, 28 passed
r13  B0 repair    +11.8   n/a    +5.0      n/a       n/a    n/a      +1,234   c676a6f, ``make b0``, clock gates not dont-touch (36752ff), estimates after legalization
r13  B0           +10.8   n/a    +3.4      n/a       0      n/a      +1,234   same, 2,633 clock nets keep their A0 wires, 8 passes, 1 h 55 min; 6 pins at SS over 100 ps
r13  B0 swaps     +10.8   n/a    +3.4      n/a       0      n/a      n/a      2a19a15, SLVT swaps; ``xc_xid[5]`` 112.8 ps and ``xc_xid[10]`` 105.7 ps at SS left over 100 ps
r13  B0 ECO       +10.9   n/a    +3.3      n/a       6      n/a      +14      928c096, ``make b0-route-eco`` on the B0 route: 14 port buffers, two rounds, 1 h 12 min; DRC is the router's markers between two nets (one a short beside a kept clock wire)
r13  B0 pin ECO   +10.9   n/a    +3.3      n/a       3      n/a      0        b4f32a9, ``make b0-pin-eco``: 10 nets at the short beside a kept clock wire routed again, one round, 32 min; DRC is the router's markers between two nets, none at a kept clock wire
r13  B0 swaps     +10.9   n/a    +3.3      n/a       n/a    n/a      n/a      b4f32a9, ``make b0-swaps``: 2 SLVT swaps, 0 pins over 100 ps
r13  B0 sign-off  +10.9   0      +3.3      0         0      17,723   114,703  2ffee14, recorded: ``SIGNOFF PASS``, 29 passed; ``--release`` at 540afbe: 30 passed
r13r rebuild      n/a     n/a    n/a       n/a       n/a    n/a      n/a      771873b, ``make signoff`` in a clean clone: r13's A0 log line for line through the routed repair; A0's sign-off run again after B0: ``SIGNOFF PASS``, 29 passed, every recorded figure equal
r13r B0 sign-off  +10.9   0      +3.3      0         0      17,723   114,703  771873b, ``make b0`` on that A0 in one run, 3 h 28 min: B0 from r13's log lines; ``make b0-signoff``: ``SIGNOFF PASS``, 30 passed, every recorded figure equal
==== ============ ======= ====== ========= ========= ====== ======== ======== ===========================

r2 and a first synthesis of r4 were stopped when the RTL changed under them.
The starred count is every instance, with taps and macros, from the ORFS
metrics. The others are standard cells without taps or fill.
The r6 detailed route ran on 14 threads, the rest on 8. Its slack is from
OpenRCX at SS with the flow's SDC. The r6 and r7 sign-off rows are ``signoff``'s own
(``func`` at SS, hold at the worst corner of ``func``), with the cell area
and placed cells as ``signoff`` counts them, and its DRC count is the kit
deck's. The repair row's DRC figure is the router's marker count when the
try was stopped. The r5 detailed route was stopped after its first pass (45,247 markers, as
usual for a first pass on ASAP7) to give its cores to r6. The slack of the r6
clock tree and global route is the flow's own, with the test inputs free, from
the ORFS metrics.
The r7 detail route row is the routed repair stage's own extraction before
any repair (flow SDC). The r7 repair rows' DRC figure is the router's marker
count when each try stopped (``runs/r7_routed_repair.rst``). The r7 B0 trial
row is at SS for setup and at FF for hold with B0's constraints, on
estimates for the changed nets, and its cell figure counts the cells added
or resized. The r8 last repair row is the route stage's first step on
global-route estimates; its detail route row is the routed repair stage's
own extraction before it stopped (flow SDC). The r8 sign-off hold figure is
``shift`` at FF, the worst of both modes (``func``: +5.0 ps at FF).
The first r9 clock tree row is the tree stage's setup repair when that start
was stopped (the placement estimate 20% higher as well); its TNS is the
repair's own figure. The r9 rows are not on r8's estimate: r9's global-route
layer capacitances are 20% higher (``runs/r9_global_route.rst``). r9's
detailed route was stopped in its third pass (its DRC figure is the second
pass's marker count). The second r9 last repair and detail route rows are
the detailed-route stage that started from the same global route with the
last repair of d202d80 (``runs/r9_route.rst``); its DRC figure is the
ninth pass's marker count. The r10 clock tree row is
the tree stage of b4f9014 on r9's placed database, on one thread. Its first global route row is the figure before
the repair; that start did not end. The second start ended
(``runs/r10_route.rst``); its cell count is read from that database by a
scratch script. The r10
detail route's DRC figure is its second pass's marker count. Its second detail route row is the stage started
again from the same global route; it did not end within the working time,
and its DRC figure is the 14th pass's marker count. The r12 detail route row is the routed repair stage's own extraction
before its repair, and its repair row the stage's figure after its route
(flow SDC); the repair row's area and cells are from ``make figures``
(``runs/r12_route.rst``). The r11 B0 trial row is read as r7's (``runs/r11_route.rst``). The r12 B0 rows are the B0 script's figures on B0's own extraction (B0 constraints: setup at SS, hold at FF); their cell figure is the cells added, resized or moved by the repair, or swapped by the swaps stage; the first row's area is ``signoff``'s (``runs/b0_r12.rst``). The r11 clock tree row
is the fourth tree stage of ``runs/r11_clock_tree.rst`` (hold at FF from
``make figures``), on one thread. The first r13 sign-off's figures were
recorded in ``runs/signoff.csv`` and then replaced there by the second's.
The second r13 repair row takes its slack from ``make figures`` (functional
SDC); the stage's own figure with the flow SDC read -1.8 ps of hold
(``runs/r13_route.rst``). The r13 B0 rows are read as r12's
(``runs/b0_r13.rst``).
The r13r rows are a rebuild of r13 and its B0 from a clean checkout, read
against their recorded log lines and figures (``runs/r13_rebuild.rst``).
