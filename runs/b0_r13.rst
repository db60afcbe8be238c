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
since the run was known to fail on the two ports. The classes that had ended
when this was written::

  PASS  frozen       6 of 6 items passed, 545 s
  FAIL  electrical   7 of 13 items passed, 686 s
        fail slew/func/SS: 2 pins over; worst xc_xid[5] 0.1128 ns (at most 0.1), xc_xid[10] 0.1057 ns (at most 0.1)
        fail slew/func/FF: 2 pins over; worst xc_xid[5] 0.1036 ns (at most 0.1), xc_xid[10] 0.1014 ns (at most 0.1)
  PASS  slack        36 of 36 items passed, 704 s
  PASS  lvs          7 of 7 items passed, 756 s

Also passed by then: lock, size, design, placement, structure, grid, bench,
coverage, crossings, equiv, macros, parasitics, corners. The rest of the
run and B0's own checks (``b0-checks``, ``b0-checks-fail-cases``) had not
ended, so B0 from r13 has no verdict, and it is not signed off.
