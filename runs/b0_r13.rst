B0 from r13: clock wires kept, and the routed ECO after the route
=================================================================

B0 ran on r13's signed-off final database (the routed repair of c676a6f) in
the same clean clone: ``make b0`` at c676a6f, with B0's flow that keeps
A0's clock wires (a3adf88) and leaves clock gates free of dont-touch
(36752ff). Figures are the B0 script's, with the B0 constraints (data slew
limit 100 ps, hold uncertainty 10 ps), and rest on the typical-only SRAM
views: estimates.

Repair
------

A first start from r13's earlier final database stopped in the repair:
with every driver of a clock net dont-touch, the slew repair could not put a
buffer before a clock gate's scan-enable pin::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clock_gate_split_263/SE' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net41872

From 36752ff only the tree's buffers and inverters are dont-touch;
registers and clock gates keep their masters through the dont-use list. On
the signed-off r13::

  [INFO FLW-0970] A0 at SS: setup WNS 13.3 ps, hold WNS 2.9 ps, 111 data pins and 0 clock pins over the slew limit, worst 131.4 ps
  [INFO FLW-0970] A0 at FF: setup WNS 323.8 ps, hold WNS -4.7 ps, 38 data pins and 0 clock pins over the slew limit, worst 111.6 ps
  [INFO FLW-0997] 2633 clock nets and their buffers are dont-touch, registers and clock gates dont-use
  [INFO RSZ-0038] Inserted 1178 buffers in 918 nets.
  [INFO FLW-0974] 5 drivers resized for slew
  [INFO RSZ-0032] Inserted 30 hold buffers.
  [INFO FLW-0976] 1234 cells added, resized or moved, 2193 nets to route (985 stripped here)
  [INFO FLW-0970] After legalization, estimated at SS: setup WNS 11.8 ps, hold WNS 20.8 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0970] After legalization, estimated at FF: setup WNS 323.8 ps, hold WNS 5.0 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps

No clock pin of the tree reads over 100 ps, which the tree parting of the
A0 routed repair was made for (r13's earlier final database had 18).

Route
-----

Every signal net outside the tree lost its wires; the 2,633 clock nets kept
theirs, typed FIXED for the detailed route. Eight passes to no marker
(``65963 7480 5128 317 22 8 8 0``), then::

  [INFO FLW-0999] 2633 clock nets keep their A0 wires
  [INFO FLW-0970] B0 at SS: setup WNS 10.8 ps, hold WNS 20.0 ps, 6 data pins and 0 clock pins over the slew limit, worst 112.9 ps
  [INFO FLW-0970] B0 at FF: setup WNS 323.5 ps, hold WNS 3.4 ps, 2 data pins and 0 clock pins over the slew limit, worst 103.6 ps

The stage took 1 h 55 min (peak 27.1 GB), on a machine shared with the A0
sign-off and checks in its first half hour and with the bench, the A0 views
and a release run later. This is the first B0 route on the block that keeps
the clock wires; every clock net's wire sequence equals A0's after it.

Swaps
-----

The swaps stage first stopped on ``get_nets -of_objects`` of an output port
(``STA-0100``), a branch that r12's B0 never reached, and ran again with the
port's net found by name (2a19a15)::

  [INFO FLW-0970] After SLVT swaps, round 1, at SS: setup WNS 10.8 ps, hold WNS 20.0 ps, 2 data pins and 0 clock pins over the slew limit, worst 112.8 ps
  [WARNING FLW-0989] xc_xid[5] at slow: output388 and the cells that drive it have no SLVT twin of their size
  [WARNING FLW-0989] xc_xid[10] at slow: output383 and the cells that drive it have no SLVT twin of their size

Two output ports stay over B0's 100 ps at SS: ``xc_xid[5]`` (112.8 ps) and
``xc_xid[10]`` (105.7 ps). Their buffers stand about 80 um from their pins,
as the placer left every ``xc_`` port buffer; B0's repair had already made
them SLVT and larger (BUFx8 and BUFx16f), which its placement estimate read
under the target, and the route's wire read more. B0 may add cells but
moves none, so the mend belongs either to B0's repair (a new buffer on such
a long port net) or to A0's routed repair, whose port step moves buffers
only over 120 ps.

Sign-off
--------

``make b0-signoff JOBS=12`` at 2a19a15 in the clone, without ``--record``,
since the run was known to fail on the two ports::

  FAIL  electrical   7 of 13 items passed, 686 s
        fail slew/func/SS: 2 pins over; worst xc_xid[5] 0.1128 ns (at most 0.1), xc_xid[10] 0.1057 ns (at most 0.1)
  FAIL  drc          3 of 4 items passed, 1491 s
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (134.70, 40.02) in fcrsp_sched; stock blocks have none
  FAIL  routing      5 of 7 items passed, 1594 s
        fail rules/Corner_Spacing/M3: 1 in build/signoff_b0/routing/violations.txt: _079285_ and clknet_4_8_0_pclk at 134.703 40.022 um
        fail rules/Corner_Spacing/M4: 3 in build/signoff_b0/routing/violations.txt: _014074_ and clock_gate_split_net_765 at 78.883 23.220 um, _051403_ and u_frame_builder.g_rsn[17].u_clock_gate.u_icg_part_net at 78.743 22.260 um, net41834 and net41930 at 163.471 42.036 um
  FAIL  record       20 of 21 items passed, 0 s
        fail wire_length_um: 1.0409e+06, recorded as 1.0058e+06 (within 2.01e+04)
  SIGNOFF FAIL fcrsp_sched_b0 (not signed off): 26 passed; failed: routing, drc, electrical, record

Besides the two ports, four corner-to-corner spacing violations remain
that the detailed router did not count (it ended with no marker). Three
of them are between a new signal wire and a kept clock wire, which the
router took as FIXED, so the router's spacing check against FIXED wires
is the first suspect; not yet traced. The fourth is between two signal
nets. The ``record`` item compares with the figures recorded for the
earlier B0 (r12) and fails on the new design's wire length. ``frozen``,
``slack``, ``lvs``, ``power``, ``gatesim`` and the other classes pass.

``make b0-touched`` (part of ``b0-signoff``) on the same database::

  TOUCHED 1208 added, 32 resized, 0 moved, 0 removed
  TOUCHED 1240 of 113497 A0 instances without fill and taps, 1.09% (at most 3%)
  TOUCHED 2633 clock nets compared, 0 with wires that differ from A0, 0 missing in B0
  TOUCHED: PASS

The rest of the B0 checks had not ended when this was written. B0 from
r13 is not signed off.

Routed ECO
----------

``flow/b0_route_eco.tcl`` (86cffbd) runs between B0's route and its
swaps, on the fill stage's database and its extraction. It was run in the
clone on the same B0 route, ``make b0-route-eco``.

Its check of the routed database with the detailed router's own check
(``flow/b0_markers.tcl``: four strips, 205 s for the whole die in one piece
and 23 GB in strips) found 728 markers, 109 of them between two nets,
among them all four that sign-off had named. Sign-off judges the rest as
stock; the stage cannot tell them apart and takes every marker between two
nets. Fourteen output ports read over the 85 ps target with their buffer
more than 30 um from the pin (``xc_xid[0-3,5,7,9,10]``, ``xc_valid``,
``mac_data[23,42,48,59,60]``, 85.3 to 112.9 ps) and got a second buffer.

The stage was started five times. The first judged the ports by the
timer's port slew property, which read 3 of them over the target, and was
stopped for the worst slew of the timing report, which the repair uses.
The second, with the fill cells placed again before the route, met in the
route::

  [ERROR DRT-1231] Pin u_rsp_linker.app_len\[4\]$_DFF_P_/SE does not have access point

and was stopped, since the access retry would have stripped that
register's clock net too; the third, with the fill cells placed after the
route, met the same pin and was stopped. None of that register's nets had
lost its wires. The pin is an M2 strap under six M3 wires of other nets;
the whole-die route, with no signal wire present, had found its access.
The fourth, with the access retry stripping the nets over the cell (11
nets) and never a clock wire, routed on its second attempt. That trial, without blockages, took the markers between two nets from 109
to 33: 84 went, 8 were new, and 25 stayed in place, among them the corner
spacing between ``_079285_`` and ``clknet_4_8_0_pclk`` (M3, 134.694
40.019) that sign-off had named. The rerouted nets were laid as before
where the router's check during routing did not see the marker. From
86cffbd each marker's box carries a routing blockage while its nets are
routed again. The fourth start's second round was stopped. The fifth
start, with the blockages, was stopped in its first round's route at the
19th pass, which had held 439 markers from the fifth; from 928c096 each
route of the stage ends after 8 passes.

The sixth start ran at 928c096. Its first round met ``DRT-1231`` on the same
pin, stripped the 11 nets over the cell and routed on its second attempt
(passes ``1745 504 496 441 439 439 439 439``), and every clock net kept its
A0 wires. The router's check of the result found 9 markers between two
nets where there had been 109: 108 of the 109 were gone, among them all
four that sign-off had named; the one left is between two clock nets
(``u_frame_builder.g_rsn[17].rsn_clk`` and ``g_rsn[30].rsn_clk``, M4, A0's
own wires, which sign-off of A0 and of B0 passed), and 8 were new: four
corner spacings, three end-of-line keep-outs of one pair of nets, and one
short on M2 between ``_050726_`` and the kept clock wire of
``clock_gate_split_net_816``. The second round routed the 10 signal nets
of the 9 markers again around blockages (passes ``477 449 446 445 445 445
445 445``), and the clock wires were kept again. The router's check then
left 6 markers between two nets::

  [INFO FLW-0924] Round 3: Short on M2 between _050726_ and clock_gate_split_net_816 at 69.7810 19.9260 69.8270 19.9440
  [INFO FLW-0924] Round 3: Short on M2 between _050726_ and clock_gate_split_net_816 at 69.7860 19.9260 69.8270 19.9440
  [INFO FLW-0924] Round 3: Corner Spacing on M4 between net31960 and net43291 at 88.2290 37.8960 88.2610 37.9200
  [INFO FLW-0924] Round 3: Corner Spacing on M4 between net31960 and net43291 at 90.1730 37.8960 90.1810 37.9200
  [INFO FLW-0924] Round 3: Corner Spacing on M4 between net50230 and u_frame_builder.g_rsn\[39\].rsn_clk at 75.8750 5.9760 75.9130 6.0000
  [INFO FLW-0924] Round 3: Corner Spacing on M4 between u_frame_builder.g_rsn\[17\].rsn_clk and u_frame_builder.g_rsn\[30\].rsn_clk at 73.4330 9.9600 73.4360 9.9840
  [WARNING FLW-0926] 6 markers between two nets are left after the B0 routed ECO
  [INFO FLW-0970] After the B0 routed ECO at SS: setup WNS 10.9 ps, hold WNS 20.0 ps, 2 data pins and 0 clock pins over the slew limit, worst 101.8 ps
  [INFO FLW-0970] After the B0 routed ECO at FF: setup WNS 323.3 ps, hold WNS 3.3 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps

The stage took 1 h 12 min. No output port is over 100 ps any more; the two
pins left (``_098405_/B`` 101.8 ps, ``_101203_/B`` 101.0 ps) are the ones
that the swaps had mended before. The short is the stage's own: the
rerouted net ``_050726_`` reaches pin ``_110398_/B`` (AND4x1) through a
via from M1 and an M2 segment (69.786 to 69.822 um, y 19.926 to 19.944)
that lies on the M2 wire of ``clock_gate_split_net_816`` (68.256 to 69.930
um on the same track), which is FIXED. The blockage on the marker's box did
not move it, so the router takes that pin's access as given, without
regard to a FIXED wire over it, and cannot mend what it then lays. The
same blindness to FIXED wires beside a pin's access is the first suspect
for the markers beside clock wires that the whole-die route left; it is
not proved. A B0 route that keeps A0's clock wires needs the router to see
them at pin access, or the pins under kept clock wires to be reached
another way; neither is done.


After the ECO, ``make b0-swaps`` (at 928c096) swapped the two drivers
left over the limit to their SLVT twins::

  [INFO FLW-0970] After SLVT swaps, round 1, at SS: setup WNS 10.9 ps, hold WNS 20.0 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0970] After SLVT swaps, round 1, at FF: setup WNS 323.3 ps, hold WNS 3.3 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps

and the finish wrote the final database. ``signoff run
signoff/fcrsp_sched_b0.toml -D variant=b0 -D a0=base --only
electrical,routing,drc -j 12`` on it, with an output folder of its own (no
sign-off, since ``--only``)::

  PASS  electrical   13 of 13 items passed, 530 s
  PASS  drc          3 of 3 items passed, 720 s
        note: the deck ran on 104 of the die's 517 windows; --seed draws others
  FAIL  routing      4 of 6 items passed, 1038 s
        fail rules/Short/M2: 1 in build/signoff_b0_eco/routing/violations.txt: _050726_ and clock_gate_split_net_816 at 69.804 19.935 um
        fail shorts: 1 shorts: _050726_ to clock_gate_split_net_816 on M2 at 69.795 19.935 um

The two ports and the four corner spacings of the first B0 sign-off are
gone, and of the stage's six markers only the short is one that sign-off
counts. The whole B0 sign-off was not run on this database; B0 from r13
is not signed off.

Pin-access ECO
--------------

The short sat on the via of a pin's access point. ``_110398_`` (AND4x1,
flipped) has its pins B, C and D reaching the top M2 track of its row, and
the FIXED M2 wire of ``clock_gate_split_net_816`` runs on that track over
the cell (68.265 to 69.921 um). The router's own report after the routed
ECO's last pass still listed the short, so it saw it and could not leave
the track. A pin's access points are computed for the cell alone, and the
router's maze setup lifts the shape cost of the via at a pin's access point
(read in OpenROAD's public source, not in the installed build), so a kept
wire over a pin does not keep the via off it. Both rounds of the routed ECO
had routed ``_050726_`` alone, with the nets on pins C and D and the wires
over the cell left in place.

``flow/b0_pin_eco.tcl`` (b4f32a9), ``make b0-pin-eco``, runs between the
routed ECO and the swaps. For every router's marker between a signal net
and a kept clock net, the signal nets of the cells at the marker, the
signal nets with a wire on M1 to M3 over those cells and the marker's own
signal nets lose their wires and are routed again with the clock wires
FIXED, around a blockage on the marker. It ran in the clone on the routed
ECO's database::

  [INFO FLW-0904] Round 1: Short on M2 between _050726_ and clock_gate_split_net_816 at 69.7810 19.9260 69.8270 19.9440, 1 cells at it
  [INFO FLW-0904] Round 1: Short on M2 between _050726_ and clock_gate_split_net_816 at 69.7860 19.9260 69.8270 19.9440, 1 cells at it
  [INFO FLW-0904] Round 1: Corner Spacing on M4 between net50230 and u_frame_builder.g_rsn\[39\].rsn_clk at 75.8750 5.9760 75.9130 6.0000, 0 cells at it
  [INFO FLW-0905] Round 1: 3 markers to mend, 1 cells at them, 10 signal nets routed again
  [INFO FLW-0999] 2633 clock nets keep their A0 wires through 5_3_b0_pin, round 1
  [INFO FLW-0905] Round 2: 0 markers to mend, 0 cells at them, 0 signal nets routed again
  [INFO FLW-0970] After the B0 pin-access ECO at SS: setup WNS 10.9 ps, hold WNS 20.0 ps, 2 data pins and 0 clock pins over the slew limit, worst 101.8 ps
  [INFO FLW-0970] After the B0 pin-access ECO at FF: setup WNS 323.3 ps, hold WNS 3.3 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps

The route ended by itself after two passes (20 markers, then 0), and the
stage took about 32 minutes. The router's check of the result found 618
markers, 3 of them between two nets: the pair of A0 clock nets
``g_rsn[17].rsn_clk`` and ``g_rsn[30].rsn_clk``, and the two corner
spacings between ``net31960`` and ``net43291`` that the routed ECO had
left and sign-off did not count. None is at a kept clock wire. ``make
b0-swaps`` (b4f32a9) then swapped ``_098405_`` and ``_101203_`` to their
SLVT twins as before::

  [INFO FLW-0970] After SLVT swaps, round 1, at SS: setup WNS 10.9 ps, hold WNS 20.0 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0970] After SLVT swaps, round 1, at FF: setup WNS 323.3 ps, hold WNS 3.3 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps


Sign-off
--------

The finish wrote the final database, and ``signoff run
signoff/fcrsp_sched_b0.toml -D variant=b0 -D a0=base --record -j 10`` ran
on it in the clone at 2ffee14 (the pin-access ECO and swaps had run with
b4f32a9's flow; 2ffee14 changed the stage's procedures, not its result)::

  PASS  frozen       6 of 6 items passed, 384 s
  PASS  electrical   13 of 13 items passed, 537 s
  PASS  slack        36 of 36 items passed, 552 s
  PASS  routing      6 of 6 items passed, 1142 s
  PASS  drc          3 of 3 items passed, 1387 s
        note: the deck ran on 104 of the die's 517 windows; --seed draws others
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS fcrsp_sched_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 23 minutes. Its figures, with A0's recorded run beside them:

===================================== ================ ================
Figure                                A0 (r13)         B0 (r13)
===================================== ================ ================
Setup at SS, ``func``                 +13.3 ps         +10.9 ps
Hold at SS / TT / FF                  +9.4/+5.0/+0.6   +20.0/+9.9/+3.3
Hold uncertainty                      5 ps             10 ps
Worst data pin slew at SS             131.4 ps         98.7 ps
Worst clock pin slew at TT            48.3 ps          47.3 ps
Mean ``clk`` insertion at SS          431.1 ps         432.2 ps
Port skew at SS on ``clk``            24.6 ps          24.7 ps
Placed cells                          113,481          114,703
Cell area                             17,574 um2       17,723 um2
Wire length                           1,035,075 um     1,040,897 um
Power in the bench workload at TT     81.6 mW          81.7 mW
Static IR drop, VSS                   2.36%            2.36%
===================================== ================ ================

Every clock net keeps its A0 wires, so the clock figures move only through
the extraction of the signal wires beside them (1.1 ps on the mean
insertion delay). ``frozen`` counts 1,222 cells added, 28 resized and 7
moved; the 7 are resized cells that legalization shifted, which
``b0-touched`` counts as resized alone. ``make b0-checks
b0-checks-fail-cases`` on the same database::

  TOUCHED 1222 added, 28 resized, 0 moved, 0 removed
  TOUCHED 1250 of 113497 A0 instances without fill and taps, 1.10% (at most 3%)
  TOUCHED 2633 clock nets compared, 0 with wires that differ from A0, 0 missing in B0
  TOUCHED: PASS
  TARGETS: 5 pass, 0 miss, 6 reported on 6_final.odb
  touched rejects 4% of the cells resized, the moved macro and the changed clock wire

``signoff run signoff/fcrsp_sched_b0.toml -D variant=b0 -D a0=base
--release -j 10`` on the same database (clone at 540afbe, with the record
just written)::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fcrsp_sched_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 26 minutes. ``make b0-views VIEWS_THREADS=4`` then wrote the 31
hand-off files beside the recorded run's PASS verdict in 16 minutes; its
timing summary repeats the sign-off's slacks (``func`` setup +10.9 / +271.7
/ +323.2 ps and hold +20.0 / +9.9 / +3.3 ps at SS / TT / FF). B0 from r13
is signed off. Not checked here: the deck's windows beyond the 104 drawn,
and a rebuild of B0 from a clean checkout in one ``make b0``.

Run again at 18a9d5a
--------------------

To show that the committed flow gives the signed-off database, a second
clean clone at 18a9d5a took the fill stage's database and extraction of
the same B0 route and ran ``make b0-route-eco``, ``make b0-pin-eco`` and
``make b0-swaps`` one after another (2 h, 14 routing threads). The stages
printed the same lines as before (``DRT-1231`` on the same pin and its
retry, rounds of 109, 9 and 6 markers, then 3 markers to mend and 10 nets
in the pin-access ECO, 2 SLVT swaps). Against the signed-off results:

===================== =====================================================
File                  Comparison
===================== =====================================================
``5_3_b0_eco.spef``   equal but for its ``*DATE`` line
``5_3_b0_pin.spef``   equal but for its ``*DATE`` line
``6_final.def``       byte for byte equal
``6_final.v``         byte for byte equal
``6_final.sdc``       byte for byte equal
``6_final.spef``      equal but for its ``*DATE`` line
``6_final.gds``       equal in KLayout's layout comparison (197 cells); the
                      bytes differ in 1,176 places
``6_final.odb``       the bytes differ; not traced further, since the DEF
                      written from it is equal
===================== =====================================================

The B0 stages before the fill stage's database (``make b0`` to the
whole-die route) were not run again.
