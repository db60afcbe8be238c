r7 routed repair
================

The routed repair stage (``flow/eco.tcl``, the flow's ``PRE_FILLCELL_TCL``)
was run twice on r7's routed database (``5_2_route.odb``, RTL c2af1df, 14
threads). Neither try finished, and the stage's result does not exist.

Routed figures
--------------

The stage's own extraction (OpenRCX, one extraction corner read for both
timing corners) with the flow's SDC gave, before any repair::

  tns max -68.58
  [INFO FLW-0940] After detailed routing: setup WNS -18.1 ps, hold WNS 3.4 ps, 0 slew and 0 capacitance violations

Seven endpoints miss setup, all on the frame builder's statistics counters
(``frames_sent`` and ``ersps_sent``) from ``mac_ready``, as at global route
(-34.7 ps there). Hold is met at both corners but 6.6 ps short of the 10 ps
margin for B0. No pin is over its slew or capacitance limit.

First try (commit c3ae4c7)
--------------------------

Repair inserted 22 slew buffers in 23 nets (120 ps goal), resized 5 cells and
swapped pins on 11 for setup (-18.1 to +2.2 ps, five endpoints left inside
the 5 ps margin), and inserted 210 hold buffers; 267 nets lost their wires.
New nets were timed on wire-load models (``EST-0027``), because the stage had
not estimated them. The detailed route then stopped 17 minutes in, in its
first pass, on a pin of a net that the repair had not touched::

  Completing 30% with 2278 violations.
  [ERROR DRT-1231] Pin u_frame_builder.rsn_base\[27\]$_DFF_P_/SE does not have access point

Second try (commit 9a18561)
---------------------------

Changes: new nets take global-route estimates over the extracted parasitics;
the unrouted repair is saved (``5_3_eco_unrouted.odb``); on ``DRT-1231`` the
nets of the named pin's cell lose their wires and the route starts again, at
most five times.

With estimates, repair inserted 23 slew buffers, resized 7 cells (5 to SLVT),
swapped pins on 14, and inserted 137 hold buffers. The resizer had already
taken the wires off the nets it changed (543 nets without wires, none left
for the script to strip). The router's pin access reported no pin without an
access point (``#stdCellPinNoAp = 0``), and still:

========= =============================================================== ====================================
Attempt   Stopped on (``DRT-1231``)                                         Markers when stopped
========= =============================================================== ====================================
1         ``u_frame_builder.rsn_base[27]`` SE                              2,370, first pass at 30%
2         ``u_frame_builder.g_slot[0].data_a[2]`` SE                       7,820, first pass at 80%
3         ``u_cpl_intake.g_queue[1].g_slot[2].slot_data[23]`` D            13,131, after two whole passes
4         the same pin as attempt 3, although its nets had been stripped   13,131, third pass at 10%
========= =============================================================== ====================================

Each attempt carried the markers of the one before, and each whole pass took
20 minutes (14,254 to 13,131 markers in the one complete pass after the first).
None of the three cells had a new or moved cell within 30 um in its row, so
the lost access does not come from a legalized neighbour; the cause is not
found. The try was stopped after 90 minutes, at attempt 4, since it could not
end in time for a sign-off run in this session.

What the two tries show
-----------------------

* This router routes the whole die again after any change to a routed
  database: its first pass takes 15 to 20 minutes at 14 threads whatever
  the number of changed nets, and untouched pins lose their access points.
  A routed repair that adds cells therefore costs about as much as a new
  detailed route, and the stripping of a failing pin's nets does not mend it.
* The counters' miss is not closed by cells that need no new wires. On the
  same routed database, ``repair_timing -setup -sequence vt_swap`` (SS and
  FF loaded, flow SDC) swapped five cells to SLVT and left WNS at -18.1 ps
  (TNS -68.6 to -53.7 ps); the pin swaps that brought it to +2.2 ps change
  wires.
* Their cause is in the RTL (the count enable folded into the incrementer's
  carry chain); the counter change kept as a patch takes the port off the
  chain.

Sign-off without the repair stage
---------------------------------

The routed database was filled and finished without the repair stage
(``FLOW_VARIANT=noeco PRE_FILLCELL_TCL=``, with the flow's own final report),
and ``signoff run signoff/fcrsp_sched.toml -D variant=noeco -j 4 --record``
ran whole on it (40 min 48 s)::

  FAIL  electrical   13 of 15 items passed
        fail pending/slew/*/SS: nothing fails under the pending row ...: remove the row
        fail pending/port_buffers: nothing fails under the pending row ...: remove the row
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.01279 ns (at least 0), mac_ready to u_frame_builder.frames_sent[31]$_SDFFE_PN0P_/D; 6 of 45758 endpoints miss, by 0.04584 ns in all
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 110.66 ps (at most 60), u_frame_builder.g_slot[0].ptr[8]$_DFF_P_/CLK; 6 of 21624 pins over
  FAIL  rtl          4 of 6 items passed
        fail registers: 2821 of 21310 registers' next states differ from the RTL: ...
  SIGNOFF FAIL fcrsp_sched (not signed off): 24 passed; failed: rtl, electrical; open: slack, clocks

The ``rtl`` failure is of this run's making: the counter change (216772a) was
committed while the run was going, and the check read the new RTL against
r7's netlist, made from c2af1df. The same check on a checkout of 9a18561
(RTL of c2af1df) against the same database passed
(``signoff run ... -D variant=noeco --only rtl``, 6 of 6 items, 3 min 57 s).
The two ``electrical`` failures are pending rows whose misses r7 removed (the
data pins over 150 ps and the ``scan_out`` ports without a buffer); both rows
are now out of ``signoff/pending``. ``drc`` (0 violations on the new grid),
``lvs``, ``equiv``, ``gatesim``, ``crossings``, ``ir``, ``power``,
``routing``, ``sdc`` and the function checks passed.

============================= ========================== ==========================
Figure (``signoff``)          r6 (``noeco``)             r7 (``noeco``)
============================= ========================== ==========================
Setup ``func`` SS / TT / FF   -54.7 / +212.0 / +279.0 ps -12.8 / +178.1 / +276.4 ps
Setup endpoints missing at SS 79                         6
Hold ``func`` SS / TT / FF    +14.9 / +6.0 / +0.2 ps     +6.4 / +8.0 / +3.4 ps
Setup ``shift`` SS / TT / FF  +854 / +942 / +989 ps      +846 / +933 / +981 ps
Hold ``shift``                as ``func``                as ``func``
Clock pins over 60 ps at TT   21 (110.2 ps)              6 (110.7 ps)
Data pins over 150 ps at SS   3 (150.1 ps)               0
``scan_out`` without buffer   16                         0
Static IR drop                2.96 %                     2.36 % (16.5 mV)
Power (bench workload, TT)    77.7 mW                    81.4 mW
Cell area, placed cells       18,516 um2, 120,212        18,785 um2, 121,111
Utilization                   63.0 %                     63.6 %
DRC (kit deck)                0                          0
============================= ========================== ==========================

Every timing and power figure rests on the typical-only SRAM views and is an
estimate.

B0 trial on this database
-------------------------

``make b0-repair A0_VARIANT=noeco`` (the B0 ECO up to its incremental global
route, 8 threads) on r7's final database, with B0's 10 ps hold uncertainty
and 100 ps transition, on estimated parasitics for the changed nets::

  [INFO FLW-0970] A0 at SS: setup WNS -12.5 ps, hold WNS 1.4 ps, 753 data pins and 2 clock pins over the slew limit, worst 142.3 ps
  [INFO FLW-0970] A0 at FF: setup WNS 276.0 ps, hold WNS -1.6 ps, 70 data pins and 1 clock pins over the slew limit, worst 126.5 ps
  [INFO FLW-0970] After legalization, estimated at SS: setup WNS -9.9 ps, hold WNS 7.2 ps, 0 data pins and 2 clock pins over the slew limit, worst 119.7 ps
  [INFO FLW-0970] After legalization, estimated at FF: setup WNS 279.2 ps, hold WNS 5.0 ps, 0 data pins and 1 clock pins over the slew limit, worst 106.5 ps
  TOUCHED 931 added, 21 resized, 0 moved, 0 removed
  TOUCHED 952 of 121127 A0 instances without fill and taps, 0.79% (at most 3%)

716 slew buffers, 139 hold buffers, no resizing for hold. The setup miss
left is the counters'; the clock pins over 100 ps sit on the frozen tree.
The trial stops before B0's detailed route, which on this router would route
the whole die again (see above).
