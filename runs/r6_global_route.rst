r6 clock tree and global route
==============================

Run r6 is the RTL of 12490ea with the flow of 7f2568c: the scan outputs gated
by ``scan_en``, the clock gates split, the leaf buffers sized and the trunk's
spacing rule given before global routing.

Clock tree
----------

The leaf sizing found 12 leaves over 75 ps at SS and 3 still over after the
first step::

  [INFO FLW-0938] 12 leaf buffers over 75 ps at SS resized from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  [INFO FLW-0938] 3 leaf buffers over 75 ps at SS resized from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
  [INFO RSZ-0046] Found 9734 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7182 hold buffers.

Repair closed both setup and hold, which r5 had not:

=========================== ========== ==========
Figure (flow SDC)           r5         r6
=========================== ========== ==========
Setup WNS after repair      +6.3 ps    +3.5 ps
Hold WNS after repair       -20.2 ps   +7.0 ps
Hold cells inserted         9,390      7,182
RSZ-0064 (hold not closed)  yes        no
=========================== ========== ==========

The first try of the trunk's spacing rule (``create_ndr -spacing
{M2:2X ...}``) was rejected with ODB-1009 on every layer, so no clock net of r4
or r5 had the rule. The rule is now ``-spacing {M2:M7 *2} -width {M2:M7 *1}``,
given to 3,662 trunk and branch nets before global routing.

Global route
------------

Global routing had no overflow (28.7% usage). Repair at global route then
found 2,172 slew misses against the 40% margin and 1,016 hold misses::

  [INFO RSZ-0038] Inserted 3380 buffers in 1866 nets.
  Took 1608 seconds: repair_design -verbose -slew_margin 40
  [INFO RSZ-0032] Inserted 861 hold buffers.

The flow's setup WNS at global route is +3.8 ps and its hold WNS -0.6 ps,
with 125,681 instances and 63.0% utilization. The slew repair took 27
minutes, most of the stage.

Checks on this database
-----------------------

The globally routed database stood in for the final one in a trial of the
``crossings`` and ``structure`` checks (``-D variant=pre``, a copy named
``6_final.odb``). The first trial failed on unlisted constant outputs
(``mac_empty[1:0]``), 47 unread input bits and a crossing entry that named
``presetn`` in shift mode. With those listed, both checks passed. The
project's own checks on the same database (``make xcheck targets``) gave:

============================ ==============================
Check                        Result
============================ ==============================
Four-state reset check       PASS, 13 control outputs known
SLVT share                   3.81%
Hold-cell area               5.57% of cell area
B0 projected touches         41 (0.03%), placement parasitics
Instances against the plan   2.50 times (120,212 cells), MISS
Pins off their edge          0
============================ ==============================

The four-state check failed on the r5 placement because ``scan_out`` followed
flops without reset. It passes now that each chain's output is gated.

The same copy also went through the ``gatesim``, ``equiv`` and ``rtl``
checks (``-D variant=pre``): the bench passed on it from three random starts
and from all ones (24 items, 387 s), and it was proved equal to the
synthesized netlist (103 s) and to the RTL (490 s), with the split clock
gates, in functional mode. ``scan_out`` is compared in neither proof, because
the RTL ties it low and the layout gates the chains onto it.

Detailed routing
----------------

The first pass of detailed routing ended at 57,911 markers, against 45,247 for
r5 without the trunk rule, and the second pass was on course to take about 45
minutes, so detailed routing did not finish within the session that started
it. Whether
the trunk rule on M2 and M3 is the cause has not been checked. The stage
restarts from ``5_1_grt.odb``.
