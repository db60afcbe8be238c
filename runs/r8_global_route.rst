r8 to global route
==================

Run r8 takes the frame builder's counter change (RTL 216772a: the
statistics counters count one cycle after the frame end, from a register)
through synthesis, placement, the clock tree and global route, with the flow
of 1972297 (unchanged from r7's apart from the routed repair and B0 scripts,
which this run did not reach). ``make grt``, 8 threads, 1 h 47 min in all
(synthesis 3 min, global placement 7 min, tree stage 15 min, global route
72 min, of which slew repair 25 min and hold repair 22 min).

Synthesis has 95,162 cells (r7: 94,686). The tree stage split 24 wide leaves
(r7: 14) and inserted 5,950 hold buffers (r7: 8,637)::

  [INFO FLW-0944] 24 wide leaves split
  After repair
  worst slack max 3.59
  worst slack min 3.47

Global route, with the flow's SDC on global-route estimates::

  Before repair on global routes
  worst slack max -66.36
  worst slack min -0.41
  [INFO RSZ-0038] Inserted 3334 buffers in 1800 nets.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  After repair on global routes
  worst slack max 16.98
  worst slack min 9.15
  tns max 0.00

=============================== =========== =========== ===========
Figure (flow SDC, SS)           r7 after    r8 before   r8 after
=============================== =========== =========== ===========
Setup WNS                       -34.7 ps    -66.4 ps    +17.0 ps
Setup TNS                       -141 ps     n/a         0
Hold WNS                        +1.7 ps     -0.4 ps     +9.2 ps
=============================== =========== =========== ===========

Setup now meets the 25 ps repair margin before the last incremental route
(+25.0 ps at the end of setup repair) and +17.0 ps after it, so the counters'
miss is gone at this stage. Hold repair, no longer held back by setup, came
to +9.3 ps of its 10 ps margin with one buffer; it took 22 minutes.

Left at this stage: 19 pins over the 150 ps slew limit after the last
incremental route (worst ``_094879_/A2`` at 210 ps, and a clock gate's SE),
which the slew repair, run before the setup and hold repair, did not see.
The routed repair stage would take them up and then route the whole die
again (``runs/r7_routed_repair.rst``); they are better repaired in the hook
after timing repair, before detailed routing. Detailed routing of r8 has not
started; the amount of overflow left by the incremental routes was not
written.
