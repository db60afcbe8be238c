Project checks
==============

Sign-off judges the block, but three things that the requirements ask for are
outside it: a scan shift through every chain, a four-state simulation in which
no control output is unknown after reset, and the targets that sign-off does
not measure. Each runs on one database of the flow, by default
``6_final.odb``, so the same scripts serve the placed database now and the
routed one later. The make fragment is ``scripts/checks.mk``.

=========================== ==================================================
Make target                 What it runs
=========================== ==================================================
``scan-shift``              Netlist, cell models, chain trace and the shift simulation
``xcheck``                  Netlist, cell models and the reset simulation
``targets``                 One timing session at SS, one at FF, then the database figures
``checks``                  All three
``scan-shift-fails``        The shift check on a netlist with broken chains, which must fail
``xcheck-fails``            The reset check on a netlist with an unknown ``xc_valid``, which must fail
``targets-fails``           The database figures on a misplaced pin and on too much SLVT, which must read MISS
``checks-fail-cases``       All three failure cases
=========================== ==================================================

=================== ============================================ ===========================
Variable            Meaning                                      Default
=================== ============================================ ===========================
``CHECKS_DB``       Database under check                         ``6_final.odb`` of the flow
``CHECKS_SPEF``     Parasitics for timing                        ``6_final.spef`` with the final database, otherwise placement estimates
``CHECKS_VARS``     Flow settings written by ORFS ``vars``       ``vars.tcl`` of the flow
``CHECKS_OUT``      Folder of every output                       ``build/checks``
=================== ============================================ ===========================

Gate-level models
-----------------

Both simulations run the netlist that OpenROAD writes from the database, less
taps, fill and decaps, which have no signal pins. The cell models are written
into the build folder by Yosys from the Liberty files that the flow reads at
SS (``scripts/cell_models.tcl``), so each cell behaves as its Liberty function
says and nothing of the kit is kept in the repository. Every flop model is a
plain edge-triggered register without an initial value, so it starts unknown
in Icarus.

The clock gates have a state table rather than a function, and Yosys skips
them. ``scripts/icg_models.v`` models every ICG cell of both Vt flavours as a
latch that is open while CLK is low and holds ENA or SE, ANDed with CLK. A cell
that has no model stops elaboration, so the check fails rather than leaving it
out. The SRAM macros use the project's models in ``models/``, whose read data
is unknown after a cycle without an access.

Note that SDFH has only an inverted output (QN = !(SE ? SI : D)), so every
chain inverts once per flop.

Scan shift
----------

``scripts/scan_shift.tcl`` traces each chain in the database from
``scan_in[i]`` through buffers and inverters to SI pins, from each flop's QN to
the next SI, and on to ``scan_out[i]``. It counts the flops and the inversions
and fails on a net that reaches no SI or more than one, a chain that ends on
another port, a loop, or a scan flop that is on no chain.

The testbench ``scripts/scan_shift.sv`` then holds ``test_mode`` and
``scan_en`` at 1 as the shift mode's case analysis does, keeps ``rst_n`` and
``presetn`` released (in shift they are ordinary inputs) and all functional
inputs low, and runs ``clk`` and ``pclk`` in phase at 10 ns. It shifts a
pattern 256 bits longer than the longest chain into all 16 chains, a one that
walks across the chains in the first 16 cycles and random bits after it.

Pass rule: once the first bit can have reached the end of chain i, the value
of ``scan_out[i]`` after each rising edge equals the bit that was shifted in
``length`` edges before it, inverted when the chain's inversion count is odd,
and is never unknown. Each chain is reported by number with its length, its
inversion count, the bits compared and the bits that were wrong or unknown.

Failure case: ``tests/cases/scan_chain_break.tcl`` swaps the SI pins of the
100th flops of chains 3 and 4 and opens the SI pin of the 200th flop of chain
11 in a copy of the database. The netlist written from that copy is checked
against the chains of the intact database, and ``scan-shift-fails`` passes
only if exactly chains 3 and 4 read wrong bits and chain 11 reads unknown
bits.

Reset with unknowns
-------------------

The testbench ``scripts/xcheck.sv`` runs the same netlist and models in
Icarus. Every input is idle (no valid offered, ``mac_ready`` and ``xc_ready``
high, no APB access, ``scan_en`` and ``test_mode`` low), ``clk`` runs at
1.136 ns and ``pclk`` at 10 ns. ``rst_n`` and ``presetn`` are low from time
zero. Sampling starts after eight ``pclk`` cycles, when both synchronizers and
the registers behind them have taken the reset, and goes on for 200 ``clk``
cycles of reset and 3,000 after both resets are released together, which
covers the 256-cycle sweep and the reload.

Every output is sampled at each falling edge of ``clk``:

=================== =============================== ==========================================
Output              Class                           May be unknown
=================== =============================== ==========================================
``mac_valid``       control                         never
``mac_sof``         control                         never
``mac_eof``         control                         never
``cpl_ready``       control                         never
``xo_ready``        control                         never
``xc_valid``        control                         never
``apb_pready``      control                         never
``apb_pslverr``     control                         never
``scan_out``        0 in functional mode            never
``mac_data``        data of the MAC link            while ``mac_valid`` is low
``mac_empty``       data of the MAC link            while ``mac_valid`` is low
``xc_xid``          data of the close link          while ``xc_valid`` is low
``apb_prdata``      APB read data                   while ``apb_pready`` is low, sampled at ``pclk``
=================== =============================== ==========================================

A data output may be unknown only where the interface ties it to a valid or
ready, because a transfer takes place only at an edge where both are high.
Pass rule: no unknown or floating value in any sample that the table does not
allow, and every control output sampled at least once. The testbench prints
each output with its samples and unknown samples, and marks a data output that
was never qualified as not exercised rather than passed.

Failure case: ``tests/cases/xcheck_lost_reset.tcl`` finds the frame
builder's ``return_valid`` register, which drives ``xc_valid`` through a gate
with the internal core reset, by its name and opens its D pin in a copy of
the database, so the register never leaves the unknown state.
``xcheck-fails`` passes only if ``xc_valid`` is reported unknown. It looks for
``xc_valid`` by name, so that the case passes only on the fault that it puts
in and not on an unknown output from another cause.

Targets
-------

``scripts/targets.tcl`` runs three times. The ``slow`` and ``fast`` sessions
each load one corner's Liberty, the database, the flow's layer parasitics and
either the SPEF or placement estimates, and the functional SDC. The third reads
the database alone, takes the lists that the timing sessions left, and prints
every target and the total. Each target is one line
``TARGET name value limit verdict``, and the last line is ``TARGETS: n pass,
m miss, k reported``. A figure that cannot be measured (a missing file or
report line, an unread line of the slew report, a crash) ends the script with
an error, while a miss alone does not.

Logic cells below are the standard cells other than taps, fill and decaps.
Taps count in the standard-cell area, and fill and decaps count nowhere.

=========================== =================================================== ======================
Target                      Measure                                             Rule
=========================== =================================================== ======================
``slvt_share_pct``          Logic cells whose master ends in ``_SL``            at most 35%
``utilization_pct``         Standard-cell and macro area over the core          reported, 53% at the floorplan
``cell_utilization_pct``    Standard-cell area over the core less the macros    reported
``hold_buffer_area_pct``    Cells named ``hold*`` by repair and HB cells, over  at most 10%
                            the standard-cell area
``instances_per_estimate``  Logic cells over the specification's corrected      0.75 to 1.25
                            estimate of 120,000 (Size)
``b0_touched_pct``          B0 hold endpoints and data pins over 100 ps, over   at most 3%
                            logic cells and macros
``pins_off_edge``           Ports off their edge (north ``mac_*``, south        0
                            ``cpl_*``, ``xo_*``, ``xc_*``, west APB, clocks
                            and resets, east ``scan_*`` and ``test_mode``)
``clk_insertion_*_ps``      Shortest and longest latency of ``clk`` per corner  reported
``clk_skew_*_ps``           Their difference                                    reported
=========================== =================================================== ======================

The B0 projection raises hold uncertainty to 15 ps (B0's 10 ps and 5 ps of
margin for extraction) and collects every endpoint with negative hold slack,
first with ``scan_en`` and ``test_mode`` held by the SDC and then with both
free, at SS and at FF. It adds every pin over 100 ps of slew at either corner,
leaving out pins on clock nets, whose limit does not change in B0 and whose
tree is frozen. The utilization is reported rather than judged, because repair
adds cells after the floorplan, where the floorplan check holds the 53%.

Until the tree is built the ``clk`` port drives the sinks directly, and a
propagated clock on that one net would put every sink several nanoseconds
late. On such a database the clocks stay ideal, as in the flow's placement
repair, and the clock lines read ``ideal``. Once the port drives only buffers
or inverters, the clocks are propagated.

Failure cases: ``tests/cases/pin_wrong_edge.tcl`` moves ``mac_valid`` to the
south edge and ``tests/cases/slvt_swap.tcl`` swaps every second LVT cell to its
SLVT twin, each in a copy of the database. ``targets-fails`` runs the database
session on each copy with the timing lists of the intact database, and passes
only if ``pins_off_edge`` reads 1 and MISS with ``mac_valid`` named, and
``slvt_share_pct`` reads MISS.

B0 disturbance
--------------

``scripts/touched.tcl`` (``make b0-touched`` in ``eco/b0.mk``) compares the
A0 final database with B0's. It counts the instances added, resized, moved
and removed, fill and taps aside, against the requirements' 3%, and fails on
a macro that changed. It also fails when a clock net of A0 is missing in B0
or its wire in B0 is not exactly its A0 sequence of paths, points, vias and
patches, and it prints how many clock nets were compared and how many
differ. The clock nets are those of type CLOCK, those on a register or
clock-gate clock pin, and those that feed them through buffers, inverters
and gate clock pins.

``make b0-touched-fails`` runs the check on three copies of A0, each of which
must fail: every 25th logic cell swapped to its other Vt
(``tests/cases/b0_touched_excess.tcl``), bank 3 moved by a site
(``tests/cases/b0_macro_moved.tcl``), and a stub of four tracks added to the
first clock net's wire (``tests/cases/b0_clock_wire_changed.tcl``), which
must be the one net named.

B0 marker report
----------------

The routed and pin-access ECOs of B0 read the detailed router's marker
report block by block. Text before the first marker, a block that does not
read as a type, its sources and a box, or a count that differs from the
one the router's check printed stops the stage. ``make
b0-marker-report-fails`` (part of ``b0-checks-fail-cases``) writes five
reports in the router's format with ``tests/cases/b0_marker_report.tcl``:
two that must read (three markers, and none) and three that must stop
with their message. With the guard on text before the first marker taken
out of the reader, the case script failed on that report.

Run on the placed database
--------------------------

Every target was run on a copy of the ``base`` variant's ``3_place.odb`` as
the flow wrote it at 15:58 UTC, in the checkout at commit 12490ea, with
OpenROAD on 4 threads.

========================= ================================================== ======== ======
Make target               Result                                             Time     Exit
========================= ================================================== ======== ======
``targets``               4 pass, 1 miss, 6 reported                         75 s     0
``scan-shift``            16 chains pass, 1,686 shift cycles                 302 s    0
``xcheck``                ``scan_out`` unknown, FAIL                         40 s     2
``scan-shift-fails``      chains 3 and 4 wrong, chain 11 unknown, as meant   282 s    0
``xcheck-fails``          ``xc_valid`` unknown, as meant                     43 s     0
``targets-fails``         ``mac_valid`` off its edge, SLVT 52.23%, both MISS 108 s    0
========================= ================================================== ======== ======

The times include the netlist and the cell models for each target, and
``targets-fails`` includes a run of ``targets``. Other flow runs shared the
machine. Most of the shift check is the Icarus simulation itself, 4.6 minutes
for 1,686 cycles.

The chains hold 1,429 or 1,430 flops (chains 0 to 14, ``clk``) and 181 flops
(chain 15, ``pclk``), 21,624 in all on r6 (21,625 on r10, at the RTL of
216772a), with no buffer or inverter between flops, so each inverts once per
flop. From b4f9014 the tree stage stitches the
chains again by clock leaf; on r10's tree-stage database the check passed
through chains of 181 and 1,419 to 1,439 flops.

=========================== =============== ============ ========
Target                      Value           Limit        Verdict
=========================== =============== ============ ========
``slvt_share_pct``          4.46            35           PASS
``utilization_pct``         56.5            53 at start  reported
``cell_utilization_pct``    43.7                         reported
``hold_buffer_area_pct``    0.00            10           PASS
``instances_per_plan``      2.05 (98,309)   0.75 to 1.25 MISS
``b0_touched_pct``          0.22 (221)      3            PASS
``pins_off_edge``           0               0            PASS
``clk`` insertion and skew  ideal                        reported
=========================== =============== ============ ========

The B0 figure on this database rests on ideal clocks and comes before hold
repair, which the flow runs after the tree. All 219 hold endpoints are at FF:
96 in ``u_cpl_intake``, 51 in ``u_xo_port``, 51 macro inputs on the login
context and 21 on the exchange banks. The two pins over 100 ps are at SS.

The instance count is twice the plan's estimate, as "Implementation notes"
explains in its section "Outline", so that target stays a miss.

The reset check fails on ``scan_out``. "Interface of fcrsp_sched" gives it
as 0 in functional mode (section "Ports"), but after stitching each ``scan_out[i]`` is the buffered QN of
the last flop of chain i, and 15 of the 16 last flops are data registers
without reset (for example ``u_rsp_pool.g_ring[216].entry[8]`` at the end of
chain 0). Only chain 13 ends on a register with reset. Every other output is
known throughout::

  scan_out     0 in functional mode    3200 samples,  3200 unknown, first at cycle 0, FAIL
  final values: ... scan_out xx1xxxxxxxxxxxxx

Either the interface must allow an unknown ``scan_out`` outside scan test, or
the outputs must be gated in functional mode. The check stays as it is until
one of the two is decided.

Run on a trial clock tree
-------------------------

No ``4_cts.odb`` had been written when these runs were made. To run the
propagated-clock branch of ``targets`` and to simulate through clock buffers,
``targets``, ``scan-shift`` and ``xcheck`` were run once more on a copy of a
trial clock tree built on the same placement outside the flow, before any hold
repair. Its figures describe that trial only.

=========================== ======================= =========================
Figure                      SS                      FF
=========================== ======================= =========================
``clk`` insertion           444.4 to 616.2 ps       273.6 to 371.6 ps
``clk`` skew                171.8 ps                98.0 ps
B0 hold endpoints           3,257                   10,143
Data pins over 100 ps       3,465                   1,572
=========================== ======================= =========================

``b0_touched_pct`` read 12.84% (13,608) and MISS, as it must before hold
repair, and most of the pins over 100 ps are SE pins on ``scan_en`` and the
clock gates' ENA pins. The shift passed on all 16 chains, and the reset check
failed on ``scan_out`` alone, as on the placed database. The three targets
took 162, 370 and 63 s.

Run on the r6 global route
--------------------------

The three checks then ran on ``5_1_grt.odb`` of run r6, in which each chain's
output is gated by ``scan_en``. The shift passed on all 16 chains in 1,686
cycles, and the reset check passed with the 9 control outputs known over
3,200 cycles (the 4 data outputs were not exercised, see below). The targets read 3.81% SLVT, 5.57% hold-cell area, 41 projected
B0 touches (0.03%), no pin off its edge and 2.50 times the planned count
(120,212 cells, MISS). The clock lines there are the spread of every clock
pin's arrival, gates included, at 416.5 to 583.1 ps (SS), which is wider than
the register skew that ``make figures`` reports from ``report_clock_latency``.

Run on the r6 routed database
-----------------------------

``make checks checks-fail-cases`` then ran on the final database of r6 as it
came from the router, without the routed repair (variant ``noeco``, with
``CHECKS_DB`` and ``CHECKS_OUT`` pointed at it). The shift passed on all 16
chains in 1,686 cycles, the reset check passed with the 9 control outputs
known over 3,200 cycles, and each failure case failed as it must.

=============================== ===================== =====================
Target                          Global route          Routed
=============================== ===================== =====================
SLVT share                      3.81%                 3.81%
Hold-cell area                  5.57%                 5.57%
B0 hold endpoints at SS or FF   not recorded          225
B0 data pins over 100 ps        not recorded          728
B0 projected touches            41 (0.03%)            953 (0.79%)
Instances against the plan      2.50, MISS            2.50, MISS
Pins off their edge             0                     0
=============================== ===================== =====================

The B0 projection grows on the routed database because the extracted wires
are slower than the global route's estimate, so more data pins cross 100 ps.

What the checks leave out
-------------------------

* Both simulations are zero-delay. Shift timing and hold on the chains are
  left to sign-off's timing in the shift mode.
* The chain expectation comes from the same database as the netlist, so the
  shift proves that the written netlist and the cell functions carry every
  chain as traced, with scan enable, test mode and the clock gates working, not
  that the chain order is the intended one. The floorplan check holds the
  chain structure.
* ``clk`` and ``pclk`` are in phase in the shift simulation, and the two
  resets are asserted and released together in the reset check. Each reset
  alone is the testbench's subject.
* With idle inputs no valid and no ``apb_pready`` rises, so the rules for
  ``mac_data``, ``mac_empty``, ``xc_xid`` and ``apb_prdata`` were never
  exercised in the run above. The SRAM content after power-up stays unknown,
  as the interface states.
* The B0 projection counts endpoints and pins, not the cells that would fix
  them. One instance can be counted twice, and one endpoint can need several
  cells.
* The band of 0.75 to 1.25 around the planned count is the project's own choice, since
  the plan gives only an estimate.
* The failure cases of ``targets`` reuse the timing lists of the intact
  database, because neither fault changes timing.
