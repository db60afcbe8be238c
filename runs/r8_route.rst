r8: last repair before detailed routing, and the detailed route
==================================================================

Run r8 (RTL 216772a) continues from its global route (``runs/r8_global_route.rst``,
flow of 1972297) with the detailed-route stage of 3b46bfb, whose first step is
the new last repair on the global routes (``flow/drt_prepare.tcl``, the
``PRE_DETAIL_ROUTE_TCL`` hook). ORFS ``route`` target, 14 threads, variant
``base``. Two starts before it stopped within three minutes on
``EST-0104`` (inconsistent parasitics state): the resizer refused to start
after the script's own cell and net edits, inside and outside an incremental
route. An estimate from placement before the global-route estimate clears the
marked nets; the third start ran through.

Cause
-----

Two kinds of miss were left at the end of r8's global route:

* 19 data pins over the 150 ps slew limit (worst ``_094879_/A2``, 210 ps),
  made by the setup and hold repair that runs after the slew repair there.
* Clock pins. Read at TT on r8's global routes (a scratch session with the
  TT libraries), the worst register clock pins were those of r7's sign-off
  miss: ``u_frame_builder.g_slot[0].ptr[8]`` at 89.8 ps behind
  ``clkbuf_1_0__f_clock_gate_split_net_511``, a BUFx12 whose four sinks span
  123.6 um; three clock gates at 81 to 131 ps behind ``clkbuf_leaf_48_clk``,
  whose six gates span 147 by 44 um; and ten pclk registers at 64 to 71 ps
  behind ``clkbuf_4_3_0_pclk``, which stands 40 to 60 um west of its
  registers. The tree stage's leaf split had run on the first two: it parts
  a leaf once, at its middle sink, and where the sinks sit in two far groups
  of unequal size the half kept by the buffer can span as much as before
  (``net_511``: 125.8 um before the split, 123.6 um after). It reads only the
  sinks' span, so a buffer far from a compact group is not seen.

Fix
---

The hook judges each clock leaf at SS on global-route estimates against
70 ps (pclk's wire-bound leaf read 75 ps at SS and 70 at TT; drive-bound
leaves read about 0.72 of SS at TT). A leaf over it is parted recursively at
the widest gap of its sinks until each group spans at most 60 um, the group
nearest the buffer keeps it and the buffer moves to that group's centre when
it stands over 20 um away, and every other group gets a copy of the buffer
at its centre. A leaf still over 70 ps is then upsized in two steps. Data
slew is repaired with the flow's margin, setup only under the flow's margin,
and hold only where it falls below what the global route had reached.

Tool lines::

  [INFO FLW-0951] Before the last repair: setup WNS 17.0 ps, hold WNS 9.2 ps, 19 slew and 0 capacitance violations
  [INFO FLW-0950] Before the last repair: 193 clock pins over 70 ps at SS, worst 141.9 ps at clock_gate_split_531/CLK
  [INFO FLW-0954] 18 clock leaves over 70.0 ps at SS, 8 moved or parted
  [INFO FLW-0950] After placing and parting leaves: 171 clock pins over 70 ps at SS, worst 80.9 ps at u_login_ctx.read_valid$_SDFF_PN0_/CLK
  [INFO FLW-0955] 10 leaf buffers over 70.0 ps at SS resized from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  [INFO FLW-0950] After resizing leaves: 0 clock pins over 70 ps at SS, worst 69.7 ps at u_dwrr_pick.pick_ptr[8]$_DFF_P_/CLK
  [INFO RSZ-0034] Found 146 slew violations.
  [INFO RSZ-0038] Inserted 247 buffers in 140 nets.
  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  [INFO RSZ-0046] Found 207 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 189 hold buffers.
  [INFO FLW-0951] After the last repair: setup WNS 5.9 ps, hold WNS 8.3 ps, 0 slew and 0 capacitance violations
  Took 282 seconds: source /work/main/flow/drt_prepare.tcl

The 207 hold endpoints (worst -23.8 ps against the 10 ps margin, at
``u_frame_builder.free_ptr[8]``) came from the moved and parted leaves,
which reach their registers earlier than before.

================================ ============ ============
Figure (flow SDC, SS, estimates) before        after
================================ ============ ============
Setup WNS                        +17.0 ps     +5.9 ps
Hold WNS                         +9.2 ps      +8.3 ps
Pins over the slew limit         19           0
Clock pins over 70 ps at SS      193          0
Worst clock pin at SS            141.9 ps     69.7 ps
================================ ============ ============

Detailed route
--------------

The third start went on to the detailed route, 14 threads, 3 h 28 min
(``Took 12477 seconds``; r6: 2 h 3 min), peak 25.4 GB. Markers by pass:
61,449, 11,235, 8,795, 614, 139, 93, then 51, 22, 20, 20, 14 in the guide
tiles passes and 0 after the 12th pass. The first three passes took 21, 27
and 30 minutes, and the tail passes about 10 minutes each with few markers.
The markers of the fifth pass's report (93) sat in two places, each a heap of
split clock gates with their BUFx12 tree buffers from the tree stage
(around 111.5, 19.7 um and 234.6, 83.5 um).

Routed timing
-------------

The routed repair stage (``flow/eco.tcl``) extracted the routed database and
read, with the flow's SDC::

  [INFO FLW-0940] After detailed routing: setup WNS -37.6 ps, hold WNS 3.6 ps, 0 slew and 0 capacitance violations
  tns max -936.12

It then ran its repair and stopped in ``repair_design`` after 5 minutes::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place37025/Y' and net 'net37024' at grid (133095, 11115): found route to 1 pins, expected 2

So the database was finished without the routed repair stage, as variant
``noeco`` (``PRE_FILLCELL_TCL`` empty), and the whole sign-off ran on it.

The setup misses are not where the global route put them. 115 endpoints miss
at SS, almost all on the intake's bank buses (``u_cpl_intake.stage_valid[4]``
and ``stage_row[0][37]`` to the banks' queue registers). The same path read
on global-route estimates (the database after the last repair) and on the
routed SPEF (``stage_valid[4]`` to ``g_bank[3].u_xt_bank.queue_data[3][23]``)::

  global-route estimate: data 888.7 ps, launch clock at 612 ps, slack +22.2 ps
  routed, extracted:     data 940.9 ps, launch clock at 543 ps, slack -27.3 ps

The clock arrivals fall by about 65 ps at both ends, so the skew stays; the
data path grows by 52 ps, because the extracted signal nets carry 8 to 35%
more capacitance than the estimate (the first buffer's net 15.6 fF estimated,
21.1 fF extracted), while the clock nets carry less (the clock port's net
14.3 fF estimated, 6.5 fF extracted). The estimate at global route therefore
reads long data paths about 50 ps better than extraction does, more than the
global route's 25 ps setup margin. Of the 115 misses, 4 (TNS -41.9 of
-936 ps) are captured behind the copies of the three tree nodes that the
last repair parted (``clock_leaves`` then took a node for a leaf when a load
inverter of the tree, ``clkload25``, ``clkload27`` or ``clkload29``, hung on
it); the script now moves, parts and upsizes true leaves only (ae5836a, not
yet run).

Figures of the finished database (``make figures FLOW_VARIANT=noeco``,
functional SDC, routed SPEF, one session a corner):

=============================== ========== ========== ==========
Figure                          SS         TT         FF
=============================== ========== ========== ==========
Setup WNS                       -37.6 ps   +251.9 ps  +310.9 ps
Setup TNS                       -936 ps    0          0
Hold WNS                        +17.7 ps   +9.9 ps    +5.0 ps
Worst register clock pin slew   71.2 ps    59.2 ps    55.1 ps
Clock skew                      60.3 ps    52.7 ps    47.9 ps
=============================== ========== ========== ==========

At TT the worst clock pin reads 59.2 ps (r7's sign-off: 110.7 ps), so the
leaf repair holds after routing by this measure. 121,477 cells, 18,807 um2,
hold cells 5.31% of the area.

Next
----

* Estimates: calibrate the flow's wire parasitics to the extraction (signal
  nets read low, clock nets high) before placement, so that the repair at
  every stage sees the routed delays; or carry a setup margin of about 55 ps
  to global route. Either means a run from placement.
* The routed repair stage's ``RSZ-0074`` on a net whose global route reaches
  one of its two pins: not yet traced.

Sign-off
--------

Whole run on the finished ``noeco`` database, at ae5836a's tree (the RTL,
constraints and sign-off files of 216772a and 1972297; the route-stage
script as run is that of 3b46bfb), recorded::

  signoff run signoff/fcrsp_sched.toml -D variant=noeco -j 4 --out build/signoff --record
  SIGNOFF FAIL fcrsp_sched (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` failed only on its pending row, with nothing left under it::

  clocks slew/func/TT pass 59.216 ps (at most 60), g_bank[6].u_xt_bank.request_valid$_SDFF_PN0_/CLK; 0 of 21625 pins over
  clocks pending/slew/*/TT fail nothing fails under the pending row fcrsp_sched:clocks:slew/*/TT: remove the row

``slack`` failed on setup at SS and, new, on hold in ``shift`` at FF::

  slack setup/func/SS fail -0.037636 ns (at least 0), u_cpl_intake.stage_row[0][37]$_DFF_P_/QN to g_bank[1].u_xt_bank.request_valid$_SDFF_PN0_/D; 115 of 45760 endpoints miss
  slack hold/shift/FF fail -9.6e-05 ns (at least 0), presetn to u_reset_apb.u_sync.stage1$_DFF_P_/D; 1 of 45754 endpoints miss

=============================== ===================== ========================
Figure (``signoff``)            r7 (``noeco``)        r8 (``noeco``)
=============================== ===================== ========================
Setup, ``func``, SS             -12.8 ps (6)          -37.6 ps (115)
Setup, ``func``, TT / FF        +178.1 / +276.4       +251.9 / +310.9
Hold, ``func``, SS / TT / FF    +6.4 / +8.0 / +3.4    +17.7 / +9.9 / +5.0
Hold, ``shift``, FF             +3.4 ps               -0.1 ps (1)
Setup, ``shift``, SS            +846 ps               +767 ps
Clock pins over 60 ps at TT     6 (110.7 ps)          0 (59.2 ps)
Worst data slew                 under 150 ps          132.9 ps at SS
Static IR drop                  2.36%                 2.48% (VSS), 2.07% (VDD)
Power, bench workload, TT       81.4 mW               81.4 mW
DRC                             0                     0
Cell area                       18,785 um2            18,809 um2
Placed cells                    121,111               121,521
=============================== ===================== ========================

Every other check passed: drc, lvs, equiv, rtl, gatesim, structure,
crossings, routing, ir, power, grid, electrical, bench, coverage, mutants,
goals and the rest. Project checks on the same database (``make checks
checks-fail-cases FLOW_VARIANT=noeco``): scan shift through 16 chains PASS,
reset check PASS (9 control outputs known, 4 data outputs not exercised),
targets 5 pass (SLVT 4.41%, hold buffers 5.26% of the area, instances 1.01
of the estimate, B0 projection 782 touches or 0.64%, no pin off its edge),
and each failure case fails as it should. Power and timing rest on the
typical-only SRAM views and are estimates.
