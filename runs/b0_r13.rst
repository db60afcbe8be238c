B0 from r13: clock wires kept, two ports over the B0 slew limit
===============================================================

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
