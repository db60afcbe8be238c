r9 to global route
==================

Run r9 takes the frozen RTL (216772a) from synthesis through placement, the
tree stage and global route with three changes at the causes that r8 left
(``runs/r8_route.rst``). ``make grt``, 8 threads, variant ``base``. Synthesis
and the floorplan ran with the flow of 8158a06, and after a first start was
stopped in the tree stage (below) the run went again from the floorplan with
the flow of bf11ff3 (the tree stage's and global route's hooks as in
bf11ff3, which holds 407cff1's padding).

Changes
-------

* Wire estimate (``flow/rc.tcl``): the capacitance of M2 to M7 on global
  routes is 20% over the platform's values, because r8's extraction gave
  signal nets 8 to 35% more than the global-route estimate and its worst
  bank-bus path 52 ps more delay.
* Hold from ``presetn`` is checked and repaired in the flow as in scan shift
  (``flow/synth_free_test_inputs.tcl``): r8 missed it in ``shift`` at FF by
  0.1 ps on a path the flow never checked.
* Clock gates and clock buffers get one empty site on each side at every
  legalization from the tree stage on (``pad_clock_cells``), because r8's
  last router markers sat in two heaps of split clock gates.

First start, stopped
--------------------

The first start also took the placement estimate's average signal wire 20%
higher. Its tree stage's setup repair stood at -36.2 ps on 907 endpoints,
TNS -59.4 ns, after 1,433 moves, where r8 met there (+3.6 ps) on the
platform's value, which had not been compared with extraction. It was
stopped; the placement estimate keeps the platform's value (bf11ff3) and the
run went again from the floorplan.

Placement and tree stage
------------------------

Placement repair inserted 2,294 buffers in 1,084 nets. The tree stage split
123 clock gates into 633 more copies, padded 1,364 gates before the tree
and 6,150 gates and buffers after it, split 24 wide leaves and inserted
5,365 hold buffers (r8: 5,950), placement estimates, flow SDC::

  [INFO FLW-0956] 6150 clock gates and clock buffers padded by one site on each side
  After repair
  worst slack max 3.84
  worst slack min 5.83
  tns max 0.00

Global route
------------

The hook (``flow/grt_repair.tcl``) on global-route estimates, flow SDC::

  Before repair on global routes
  worst slack max -128.16
  worst slack min -12.84
  [INFO RSZ-0034] Found 4017 slew violations.
  [INFO RSZ-0038] Inserted 6161 buffers in 3267 nets.
  Took 3595 seconds: repair_design -verbose -slew_margin 40
  [INFO RSZ-0094] Found 3877 endpoints with setup violations.
  Took 1533 seconds: repair_timing -setup_margin 25 ... -setup -verbose
  [INFO RSZ-0046] Found 1255 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  Took 2990 seconds: repair_timing -setup_margin 25 ... -hold -verbose
  [WARNING GRT-0115] Global routing finished with congestion.
  After repair on global routes
  worst slack max -24.97
  worst slack min -12.24
  tns max -24.97

The setup repair ended at +25.3 ps, its margin. After the hold repair,
legalization and the last incremental route, one endpoint misses setup and
one misses hold:

* Setup, -25.0 ps at SS: ``u_rsp_pool.queue_read[1]`` to the write data
  ``wd_in[45]`` of ``u_rsp_pool.g_group[1].g_column[1].u_ram.u_macro``:
  1,078 ps of data through a chain of 13 buffers that fans the read pointer
  out (39 loads on its last), three gates, and ten more buffers to the
  macro; the step from ``load_slew40395`` to ``place31008`` takes 100.8 ps
  over a net of 27.7 fF, a long wire.
  The macro's clock arrives through ``sram_clock_buffer_14`` (101.8 ps).
* Hold, -12.2 ps at FF: the scan link ``u_dwrr_pick.g_login[33].head_ptr[1]``
  to ``g_login[35].head_ptr[1]/SI`` (39 ps of data); the capture leaf
  ``clkbuf_leaf_64_clk_regs`` takes 65.3 ps where the launch leaf takes
  36.9 ps. The hold repair worked on it for its whole run (50 minutes)
  without a change in slack; why it could not place a buffer there was not
  found.
* 16 data pins over 150 ps (worst ``place38707/A``, 187.0 ps), made by the
  timing repair after the slew repair, as on r8; the last repair before
  detailed routing repairs them.
* Hold from ``presetn`` to ``u_reset_apb.u_sync.stage1`` at FF: +28.0 ps
  (a scratch session on ``5_1_grt.odb``, fast libraries).

=============================== =========== =========== ===========
Figure (flow SDC, estimates)    r8 after    r9 before   r9 after
=============================== =========== =========== ===========
Setup WNS at SS                 +17.0 ps    -128.2 ps   -25.0 ps
Setup TNS at SS                 0           n/a         -25.0 ps
Hold WNS                        +9.2 ps     -12.8 ps    -12.2 ps
Slew buffers inserted           3,334       n/a         6,161
Slew repair                     25 min      n/a         60 min
Setup repair                    n/a         n/a         26 min
Hold repair                     22 min      n/a         50 min
Global-route stage              72 min      n/a         151 min
=============================== =========== =========== ===========

The r8 and r9 figures are not on the same estimate: r9's layer
capacitances are 20% higher, so r9's repair saw paths that r8's estimate read
as met. Whether 20% is right is judged only against the extraction of a
routed r9 (``make rc-compare``), which this session did not reach. The
overflow left by the last incremental route was not written (no congestion
report was found for it).

Last repair before detailed routing
-----------------------------------

The detailed-route stage was started (ORFS ``route``, 14 threads) for its
first step, the last repair on global routes (``flow/drt_prepare.tcl``, true
leaves only since ae5836a; first run of that rule), on global-route
estimates, flow SDC::

  [INFO FLW-0951] Before the last repair: setup WNS -25.0 ps, hold WNS -12.2 ps, 16 slew and 0 capacitance violations
  [INFO FLW-0950] Before the last repair: 353 clock pins over 70 ps at SS, worst 172.3 ps at clock_gate_split_531/CLK
  [INFO FLW-0952] clkbuf_4_3_0_pclk moved 55.8 um to its registers
  [INFO FLW-0954] 19 clock leaves over 70.0 ps at SS, 1 moved or parted
  [INFO FLW-0955] 17 leaf buffers over 70.0 ps at SS resized from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  [INFO FLW-0955] 1 leaf buffers over 70.0 ps at SS resized from BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L
  [INFO RSZ-0038] Inserted 462 buffers in 263 nets.
  [INFO RSZ-0094] Found 82 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 221 hold buffers.
  [INFO FLW-0951] After the last repair: setup WNS 9.3 ps, hold WNS 4.1 ps, 3 slew and 0 capacitance violations
  [INFO FLW-0950] After the last repair: 11 clock pins over 70 ps at SS, worst 172.3 ps at clock_gate_split_531/CLK
  Took 372 seconds: source /work/main/flow/drt_prepare.tcl

Setup and the data slew are near met on the estimate (+9.3 ps; 3 pins over),
hold is short of its 10 ps margin (+4.1 ps). The clock pins are not: 11
stay over 70 ps at SS, worst 172.3 ps at a split clock gate's clock pin (on
r8 the same pin read 141.9 ps before and 69.7 ps after this step). Its
driver, ``clkbuf_leaf_48_clk`` (BUFx12 at 64.9, 69.8 um), drives three
clock gates from x = 20.5 to 167.6 um, two of the macros' clock buffers
(``sram_clock_buffer_0`` and ``_8``, hung there by the tree stage) and a
delay buffer of the tree, so the true-leaf rule of ae5836a no longer moves,
parts or upsizes it; only 1 of 19 slow leaves was changed. The rule that
stopped r8's parting of tree nodes (4 of 115 setup misses behind their
copies) thus leaves the clock gates that hang on those nodes unrepaired, and
sign-off's clock-pin limit at TT would miss again. A fix needs the slow
sinks judged pin by pin, and a node that drives buffers and sinks either
given a leaf buffer of its own for its sinks or upsized; not written.

Detailed route, stopped
-----------------------

After the last repair the detailed route ran at 14 threads: first pass
67,046 markers in 24 min (r8: 61,449 in 21 min), second pass 13,231 in 32 min
(r8: 11,235 in 27 min). The padding of clock cells therefore did not lower the early
marker counts. The route was stopped in its third pass, because it could not
finish within the session; no routed r9 database exists.

Tree nodes with end sinks, tried on r9's global route
-----------------------------------------------------

``flow/drt_prepare.tcl`` now also takes tree nodes that drive end sinks
(registers and clock gates) besides buffers: their end sinks are grouped as
a leaf's are, and each group farther than 20 um from the node gets a copy of
it at its centre, fed from the node's input; the node and its buffer sinks
stay. A first try in a scratch session on ``5_1_grt.odb`` (two threads,
beside the detailed route; the run's own database untouched) left 6 clock
pins over 70 ps at SS, worst 95.9 ps behind ``clkbuf_leaf_81_clk_regs``, a
BUFx12 leaf beside seven of its registers and 48 um from the other three
(span 58.5 um, under the 60 um parting limit). With the limit at 40 um, the
second try::

  [INFO FLW-0954] 19 clock leaves over 70.0 ps at SS, 10 moved or parted
  [INFO FLW-0957] clkbuf_leaf_48_clk: 2 groups of its 3 end sinks given a copy of it
  [INFO FLW-0958] 4 tree nodes with end sinks over 70.0 ps at SS, 6 copies for their far sinks
  [INFO FLW-0955] 9 leaf buffers over 70.0 ps at SS resized from BUFx4_ASAP7_75t_L to BUFx8_ASAP7_75t_L
  [INFO FLW-0950] After resizing leaves: 10 clock pins over 70 ps at SS, worst 81.3 ps at clock_gate_split_128/CLK
  [INFO FLW-0951] After the last repair: setup WNS 9.3 ps, hold WNS 4.1 ps, 1 slew and 0 capacitance violations

================================ ============ ============ ============
Clock pins at SS, estimates      run (r9)     first try    second try
================================ ============ ============ ============
Over 70 ps after the clock steps 11           6            10
Worst                            172.3 ps     95.9 ps      81.3 ps
================================ ============ ============ ============

Setup and hold after the last repair are as in the run (+9.3 ps, +4.1 ps).
The script is committed with the second try's settings; neither try has been
routed, and 10 pins still read over 70 ps at SS (worst 81.3 ps at a split
clock gate's clock pin, not yet traced).

Guide check
-----------

The check of B0's whole-die route, run on this database, and its failure
case (one net's guides cleared)::

  make b0-guides A0_DB=.../5_1_grt.odb
  GUIDES 0 of 123991 signal nets without a guide
  make b0-guides-fails A0_DB=.../5_1_grt.odb
  GUIDES 1 of 123991 signal nets without a guide in .../b0_unguided_net.odb
  GUIDES no guide: _000000_
  guides rejects the net without a guide

Whether A0's final database, after detailed routing and the finish stage,
still holds every guide is not yet known.

Cost
----

The global-route stage took 2 h 31 min (r8: 72 min), and the run to the end
of global route 3 h 2 min. With a detailed route of 2 to 3.5 hours, the A0
flow alone no longer fits a working session, and r9's detailed route did not
finish in this one.
