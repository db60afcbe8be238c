Implementation notes
====================

The block is implemented flat in OpenROAD-flow-scripts on the ASAP7 kit, with
the project's own Tcl for the pins, the macro row, the power grid and scan. The flow
configuration is ``flow/config.mk``, and ``flow/flow.mk`` holds the make
targets. Every output goes under ``build/flow``.

Outline
-------

The core is sized from the synthesis of the full RTL at ``LOGINS`` = 48, the
smallest size that the architects accept, at 53% utilization of cells and
macros and an aspect ratio of 4.5:1. The cell area is taken from the floorplan
database, after every flop has become a scan flop, because scan adds about a
tenth to the area and is part of the design from that point on.

========================================== ====================
Item                                       Value
========================================== ====================
Cells after synthesis                      91,177 (7,320 buffers)
Flops, all DFFHQNx1                        21,624
Clock gates (ICGx2)                        779
Standard-cell area after synthesis         13,002 um2
Scan flops (SDFHx1 over DFFHQNx1)          +1,575 um2
Standard-cell area at the floorplan        14,577 um2
Macro area, from the LEF footprints         10,554 um2
Core area at 53%                           47,416 um2
========================================== ====================

At 4.5:1 that is 459.3 by 102.6 um. The core height is then rounded down to a
multiple of 2.16 um, which is eight rows and also 45 M4 tracks. With the core
starting at 2.16 um, its top edge then lies on an M4 track, so that the macros,
flush with it, keep their M4 pins on track. The core is 456.84 by 101.52 um
(8,460 sites by 376 rows), 4.50:1 at 54.2%, inside a die of 461.16 by 105.84 um.

The plan's estimate was 9,500 um2 of cells and 48,000 placed instances. At 64
logins the RTL was 1.6 times that area and, once placed, 2.2 times that count.
The first synthesis at 64 logins had 23,707 flops, and this one has 21,624,
so the placed count stays near twice the plan's.

Macro row
---------

The sixteen macros stand in one row along the north edge, flush with the
core's top, in two wings. Each macro takes a slot of 310 sites (16.74 um, the
LEF's 16.72 um rounded up to the site grid). Neighbours are paired, the west
one mirrored (MY) and the east one upright (R0), so that their pin edges face a
common channel of 130 sites. No macro is rotated, because the fakeram pins are
all on one edge, on M4.

==================== ========================================================
Wing                 Macros from the west (orientation)
==================== ========================================================
West, from 2.16 um   bank 0 (MY), bank 1 (R0), bank 2 (MY), bank 3 (R0),
                     pool 0 A (MY), pool 0 B (R0), pool 0 C (MY), context 0 (R0)
East, to 459.00 um   context 1 (MY), pool 1 A (R0), pool 1 B (MY), pool 1 C (R0),
                     bank 4 (MY), bank 5 (R0), bank 6 (MY), bank 7 (R0)
==================== ========================================================

A wing is 3,000 sites (162.0 um) wide, so the central gap between the two
login context macros is 132.9 um. It is wider than the plan's 90 um because the
outline grew with the cell area while the row did not. The channels between
facing pins are 7.04 um wide. A row halo of 1.08 um leaves 4.86 um of rows in
each channel, where a soft placement blockage keeps out all logic but what
repair and legalization add (hold buffers and pin escapes). Rows under the
macros start 1.08 um below them.

Pins
----

Pins are placed by ``flow/pins.tcl``, which finds the ports of each interface
by name, orders bus bits by index and spreads them evenly on the 48 nm tracks
of M4 (west and east) or M5 (north and south). The side pins stay below the
macro row.

======== ===================================================== =================
Edge     Ports                                                 Span
======== ===================================================== =================
West     ``rst_n``, ``clk``, ``pclk``, ``presetn``, APB         4.2 to 60.8 um
North    MAC stream and ``mac_rrdy``, over the central gap     centre ±36 um
South    ``cpl_*`` in the centre, ``xo_*`` west of them,       centre −76 to
         ``xc_*`` east of them                                 +52 um
East     ``scan_en``, ``test_mode``, then ``scan_in[i]`` and   4.2 to 60.8 um
         ``scan_out[i]`` side by side, chain 0 lowest
======== ===================================================== =================

Power grid
----------

========= ========== ========== ========= ==========================================
Layer     Width      Spacing    Pitch     Role
========= ========== ========== ========= ==========================================
M1, M2    0.018 um   rows       0.54 um   Rails along the rows
M5        0.12 um    0.072 um   5.4 um    Straps over rows and macros, to the macros' M4 pins
M6        0.288 um   0.096 um   5.4 um    Straps
M7        0.544 um   0.544 um   10.8 um   Straps up to the mesh
M8        1.6 um     1.6 um     10.8 um   Mesh, along the macro row
M9        1.6 um     1.6 um     10.8 um   Mesh and the block's supply pins
========= ========== ========== ========= ==========================================

The via arrays from M6 to M7 and from M7 to M8 use a cut pitch of 0.078 um and
those from M8 to M9 one of 0.114 um, because the deck spaces V6 and V7 cuts by
45 nm and V8 cuts by 57 nm, more than the technology LEF that pdngen follows.
The platform gives M8 and M9 no resistance, so ``flow/rc.tcl`` sets them from
the extraction rules for the flow's own grid analysis.

On r6, with M8 and M9 at 21.6 um, the static drop peaked at the macros at both
ends of the row (VSS 2.96% at ``g_bank[0]``, VDD 2.61% at ``g_bank[7]``),
which lie 31 to 39 um beyond the last bump. About 17 of the 20.7 mV was lost in
the M8 and M9 mesh. With both layers at 10.8 um the same placement reads 2.35%
and 2.06% (``runs/r7_global_route.rst``). Both layers carry no signals, so the
denser mesh costs no routing track.

Scan
----

After synthesis every DFFHQNxN is replaced in the database by the SDFHxN of
the same Vt, with its name and nets, and its SE pin joins ``scan_en``
(``flow/scan_insert.tcl``). OpenROAD's own scan insertion does not handle
ASAP7. DFFHQx4, which has no scan twin, is kept out of synthesis. After global
placement ``flow/scan_stitch.tcl`` stitches 16 chains:

* Chains 0 to 14 take the ``clk`` flops in 15 horizontal bands of equal count,
  chain 0 lowest. Each runs west through the lower half of its band and back
  east through the upper half, so both ends lie near its pins.
* Chain 15 takes the ``pclk`` flops, so no chain mixes domains and none needs a
  lockup latch.
* No chain ends on a synchronizer stage, which would give that stage a second
  load.
* A buffer beside each scan input drives the chain's first SI. Beside each
  scan output, an AND gate with ``scan_en`` takes the place of the RTL's tie
  cell, so that ``scan_out`` stays low in functional mode as the interface
  states, and a buffer drives the pin from the gate, as at every other port.
  SDFH has only QN, so every link inverts.

At 48 logins the clk chains hold 1,429 or 1,430 flops and the pclk chain
181. ``reports/.../scan_chains.txt`` under the build folder lists each
chain in order as stitched at placement.

Once the clock tree is built, and before its repair, the tree stage stitches
the chains again by clock leaf (``flow/scan_reorder.tcl``, from b4f9014).
At placement no leaf exists yet, so neighbours in a band sit under different
leaves, and each such link is a hold path with the leaves' skew and only a
wire of data delay: on r9, 8,437 of 9,881 hold cells sat on scan-input
paths. The clk leaves (the nets on the flops' clock pins) are dealt whole to
chains 0 to 14 by the height of their centre, in bands of about equal
count, and run west along the lower half of each band and back east along
the upper half, each leaf's flops together. Chain 15 keeps the pclk flops,
each chain keeps its scan input, its output gate and a last flop that is no
synchronizer stage, and buffers and hold cells that fed only scan inputs
left behind are removed. On r10 the links between leaves fell from 16,196
to 2,967, the chains hold 181 and 1,419 to 1,439 flops, and the tree stage
placed 1,851 hold buffers (r9: 5,365). The placement stage's chain list is
then out of date; the scan shift check walks the final database.

Constraints
-----------

There is one SDC for each mode, in ps and fF. Both set the clocks,
uncertainties of 34 ps (setup) and 5 ps (hold), 150 ps on data nets and 100 ps
on clock nets, ``BUFx4_ASAP7_75t_L`` on every input and 5 fF on every output,
and derates of 5% on cells and nets and 10% on the macros, whose views are
typical only. Port delays count from ``at_mean_arrival`` of their clock.

============================ =================== ===========
Item                         ``func``            ``shift``
============================ =================== ===========
``clk`` period               1,136 ps            10,000 ps
``pclk`` period              10,000 ps           10,000 ps
``scan_en``, ``test_mode``   0, 0                1, 1
MAC ports                    400 ps              4,000 ps
``xo_*``, ``xc_*``           450 ps              4,000 ps
``cpl_*``                    600 ps              4,000 ps
APB ports                    4,000 ps            4,000 ps
Scan ports                   40% of the clock    4,000 ps
``rst_n``                    bound of 1,136 ps   held high
``presetn``                  bound of 1,136 ps   4,000 ps
============================ =================== ===========

The exceptions are the same in both modes, apart from the resets:

* ``clk`` to ``pclk`` and back: ``set_max_delay -ignore_clock_latency`` of one
  core period and ``set_false_path -hold``, because every such path ends in a
  ``sync_2ff`` or in held data that one qualifies.
* ``rst_n`` and ``presetn`` in ``func``: a zero input delay, the same bound and
  no hold check, because they only reach the first stage of their
  ``reset_sync``. In ``shift``, ``test_mode`` hands them straight to the logic.
  ``presetn`` is then an ordinary input. ``rst_n`` is held high by case
  analysis, because every flop takes its scan input and every reset is
  synchronous, so it is captured nowhere. Left free, its path into the APB
  side's status synchronizer failed the crossing bound by 3.7 ns, which was
  only the 4 ns port budget.

The flow itself reads the functional SDC with ``scan_en`` and ``test_mode``
released (``flow/synth_free_test_inputs.tcl``), so that the shift paths and the
reset bypass are timed at the functional clock and get hold repair. It also
drops the functional mode's hold exception on ``presetn``, because in
``shift`` that pin is an ordinary input driven with no input delay against
``pclk``: on r8 the path from it to the first stage of the APB reset
synchronizer missed hold in ``shift`` at FF by 0.1 ps, a path that the flow
had never checked.

Flow settings
-------------

* Synthesis: slow corner (``CORNER = WC``), LVT first with SLVT allowed, the
  slang front end (the RTL carries assertions), and no adder map, because the
  stock map builds ripple chains of FAx1 and HAxp5.
* Repair: both corners (``CORNERS = slow fast``, the macros' typical view in
  each), and a hold margin of 10 ps so that the B0 uncertainty still leaves
  margin.
* Placement: timing-driven and routability-driven global placement at a
  density of 0.62. New cells join the supply nets after global placement and
  after repair.
* Routing layers: signals on M2 to M7, clocks on M4 to M7. M8 and M9 carry only
  the grid. Clock wires are estimated from placement with M5's resistance and
  capacitance.
* Wire estimates (``flow/rc.tcl``): the capacitance of M2 to M7 on global
  routes is taken 20% over the platform's values. On the routed r8 the
  extraction gave signal nets 8 to 35% more capacitance than the global-route
  estimate, and the worst bank-bus path 52 ps more delay, so setup met at
  global route and missed after routing. The estimate from placement keeps the
  platform's average wire: with the same 20% on it, the tree stage's setup
  repair of r9's first start stood at -36 ps on 907 endpoints (r8 met there on
  the platform's value). Run r9 is the first with it; ``make rc-compare``
  holds its estimate against the extraction.
* HB delay cells serve hold repair only. Slew and setup repair never use
  them, at any stage: on r6 two of them, used as wire buffers, cost 155 ps on
  the worst setup path.
* Repair on global routes: the flow's own repair at this stage is skipped and
  ``flow/grt_repair.tcl`` repairs slew at the 40% margin, setup with a margin
  of 25 ps (r6 lost 58 ps from this estimate to the routed extraction) and
  hold, and routes the changed nets incrementally with ``-allow_congestion``.
  The flow's incremental route stops on any overflow, and on r7 the slew
  buffers left five gcells one track over.
* Routed repair: before the fill cells (``PRE_FILLCELL_TCL``,
  ``flow/eco.tcl``) the routed database is extracted in a separate OpenROAD
  session and read at both corners. Only where setup, hold, slew or
  capacitance misses, it is repaired: slew to 120 ps (20% margin, so that the
  nets between 90 and 120 ps stay untouched and the incremental route stays
  small), setup and hold with the flow's margins. Nets that the repair edits
  are timed on estimates from placement, since on r8 a global-route estimate
  stopped the repair on a net whose route in the routed database reached one
  of its two pins (``RSZ-0074``). The new and resized cells
  are legalized with the rest locked. From 7dfd8f3 every signal net then
  loses its wires and the whole die is routed again on the global-route
  guides (``ECO_ROUTE_ALL``), since the incremental route of the changed
  nets stopped on pins of untouched cells without an access point
  (``DRT-1231``) on r7 and at each of four starts on r11.
  From 36752ff the routed repair also parts any net of the clock tree whose
  buffer inputs read over 85 ps at SS on the extraction, and it runs for
  such a net even when nothing else misses. The sinks are grouped within
  40 um, and every group beyond the one nearest the buffer gets a copy of the
  buffer, fed from its input and placed halfway to the group. The last
  repair before detailed routing places its leaf copies at their groups and
  never judges the net that feeds them, and on r13 such a net read 210 ps at
  a copy 144 um from its buffer. The 85 ps keeps 15 ps under B0's data limit,
  which the tree must meet as A0 leaves it.
  An output port that reads over the slew repair's target (120 ps) also has
  its buffer moved halfway to its pin, and the moved and new cells are
  legalized with the rest locked. The placer had stood the buffers of the
  ``xc_`` outputs about 80 um from their pins, and on r13 ``xc_xid[6]`` read
  166 ps at SS on a wire that a larger buffer barely shortened and that
  ``repair_design`` left as it was.
* Last repair before detailed routing (``PRE_DETAIL_ROUTE_TCL``,
  ``flow/drt_prepare.tcl``), on global-route estimates: first the clock
  gates, since a larger gate or a gate's copy loads the leaf that feeds it.
  A gate whose registers see over 65 ps at SS is raised one size a round
  (up to ICGx5), each round in an incremental window of its own and judged
  on the global routes, and a gate still over at ICGx5 is parted in two, its
  farther half of registers given a copy of the gate on the same enable
  (from 172ab86; judged on the placement estimate, r11's first start left
  1,616 clock pins over 65 ps, ``runs/r11_route.rst``). Then clock leaves
  over 65 ps are moved to their sinks and parted at their widest gap until
  each group spans at most 40 um, a tree node that also drives registers or
  clock gates gives each far group of them a copy of itself, and leaves and
  such nodes still slow are upsized; then data slew, and setup and hold
  where they fell short. The 65 ps keeps about 5 ps inside sign-off's 60 ps at TT:
  at 70 ps r8's worst pin read 59.2 ps there. Its setup repair removes no
  buffers (from 79d9847), as the routed repair and B0 do not: it runs inside
  an incremental global route, and on r10 a removed buffer before a pool
  macro's data input stopped that route on an edge whose usage had run below
  zero (``GRT-0228``).
* Clock gates and clock buffers get one empty site on each side at every
  legalization from the tree stage to the last repair before detailed
  routing (``pad_clock_cells`` in ``flow/clock_procs.tcl``). On r8 the
  detailed router's last markers sat in two heaps of split clock gates beside
  their BUFx12 tree buffers, and its passes from 51 markers to 0 took about
  an hour. Run r9 is the first with it.
* Detailed routing runs on 14 threads, because it takes most of the flow's
  time and runs alone.
* B0 (``eco/b0.mk``): the A0 final database without fill, timed on its
  routed extraction with the B0 constraints; data slew repaired to 85 ps of
  the 100 ps limit (``B0_SLEW_MARGIN`` 15: the whole-die route moved
  unrepaired pins by up to 14 ps on r12), setup back to 2 ps, hold with
  delay cells to 5 ps beyond the 10 ps uncertainty, then resizing where a
  delay cell would cost setup; only new and resized cells legalized; every
  signal net outside the clock tree routed again on its guides
  (``flow/b0_eco.tcl``). The clock nets keep their A0 wires. The detailed
  router neither rips up nor rewrites a FIXED wire, so their wires are FIXED
  for the route and ROUTED again after it. Through the repair the clock nets
  and their buffers and inverters are dont-touch, and registers and clock
  gates dont-use, so that no pin of the tree changes. A clock gate itself is
  not dont-touch, because the repair could then not buffer its enable or
  scan-enable net (``RSZ-3006`` on r13). After the fill stage, the routed
  ECO (``flow/b0_route_eco.tcl``) mends two things that only the route
  shows: an output port over the slew repair's target whose buffer stands
  more than 30 um from its pin gets a second buffer of the same cell
  halfway to the pin (on r13's B0 the resized buffers of ``xc_xid[5]`` and
  ``xc_xid[10]``, about 80 um from their pins, read 112.8 and 105.7 ps at
  SS on the route); and the signal nets of every marker that the detailed
  router's own check (``flow/b0_markers.tcl``, in a session of its own,
  about 23 GB) finds between two nets on the finished database lose their
  wires and are routed again around a routing blockage on each marker's box,
  with the clock wires FIXED, in at most two rounds (on r13's B0 the route
  ended at 0 markers, and sign-off found four corner spacings, three of them
  beside a kept clock wire; without the blockages a trial laid 25 of the 109
  markers again as before). The detailed router stopped there once on a
  register's pin without an access point (``DRT-1231``), an M2 strap under
  M3 wires of other nets, so its access retry also strips every signal net
  with a wire on M1 to M3 over the failing cell, and never a kept clock
  wire. Then the pin-access ECO (``flow/b0_pin_eco.tcl``) mends the router's
  markers between a signal wire and a kept clock wire: every signal net of a
  cell whose outline meets such a marker, every signal net with a wire on
  M1 to M3 over that cell and the marker's own signal nets lose their wires
  and are routed again, with the clock wires FIXED, around a blockage on the
  marker; a second round takes the cells within ``B0_PIN_ECO_REACH`` (1 um)
  of a marker left. The routed ECO on r13's B0 had made an M2 short between
  a rerouted net and a kept clock wire at a pin: the via on the pin's top
  track lay under the clock wire, and two rounds that routed the net alone
  laid it there again, while the cell's other pins under that wire kept
  their nets' wires. A pin's access points are computed for the cell alone,
  so a FIXED wire over a pin does not keep the router's via off it. Then
  ``flow/b0_routed.tcl`` swaps cells to their SLVT twin of the same
  footprint on the routed database, so no wire changes: the cells of
  paths under 5 ps of setup slack (leaving alone cells with a pin under
  10 ps of hold slack) and the drivers of pins still over the slew limit;
  a round that makes setup or hold worse and below zero is undone
  (``runs/b0_r12.rst``).

Checks
------

``make place`` stops on either of two checks.

``flow/check_placement.tcl`` runs on the globally placed database, once with
each mode's SDC and once with the flow's own. It fails on any warning while
the SDC is read (a name or an exception that matches nothing), on an
unconstrained endpoint, an unclocked register, a loop or a port without a
delay (clocks aside), on a macro that is not fixed, rotated, outside the core,
off the site grid or overlapping another, and on an unconnected supply pin or
a grid that ``check_power_grid`` rejects. In ``shift`` the endpoint checks are
skipped, because OpenSTA passes no edge through a clock gate whose test enable
is held at 1. The flow's SDC covers the same shift paths.

``scripts/check_floorplan.tcl`` runs on the placed database (in CI on the
globally placed one, where the chains are already stitched but the resizer
has not yet run) and fails on any miss of these targets:

===================================== =====================================
Target                                Tolerance
===================================== =====================================
Utilization at the floorplan          53% ± 3 points
Core aspect ratio                     4.5 ± 0.25
Macro row                             the order above, flush north (within a row), R0 and MY as above
Channels                              6 to 8 um, each under a soft blockage
Central gap                           at least 90 um
Pins                                  every port on its edge
Scan                                  16 chains from ``scan_in[i]`` to ``scan_out[i]``, one domain each, every scan flop on a chain, no other flop, no chain ending on a synchronizer
Routing layers                        signals up to M7, M8 and M9 straps on both supplies, supply pins on M9
===================================== =====================================

``make check-floorplan-fails`` turns bank 3 to R90 and moves ``mac_valid`` to
the south edge (``tests/cases/floorplan_rotated_macro.tcl``), and
``make check-placement-fails`` adds an exception to a missing pin
(``tests/cases/unmatched_constraint.sdc``). Each passes only if its check
fails and names the fault.

Placement
---------

The placement at 48 logins (run r6, RTL of 12490ea, flow of 01f79ac), on 8
cores:

==================================== =======================
Figure                               Value
==================================== =======================
Placed instances                     103,780 with taps and macros
Standard-cell area                   15,657 um2
Utilization (cells, taps, macros)    56.5%
SLVT share                           4.2% of instances
Setup WNS / TNS at SS, ``func``      +19.9 ps / 0 ps
==================================== =======================

The timing is an estimate: clocks are ideal, parasitics are placement
estimates, and the macros have a typical view only. The worst paths run from
``mac_ready`` through the 32-bit increments of the frame builder's
``frames_sent`` and ``ersps_sent`` counters (+19.9 ps), and from the pool's
read queue to the scheduler's deficits (+76 ps). Both are limited by logic
depth in the RTL, not by the floorplan.

Clock tree
----------

Most registers sit behind a clock gate: 779 in the synthesis of 12490ea,
driving from 9 to 292 registers each, and 731 in that of 216772a (the head
gates of c2af1df gave way to load enables). The gate split below adds
copies before the tree: 633 on r10 (by count) and 932 on r11 (by count and
span). Left alone, the tree builder gives every gated net a subtree and then
delays the other branches to match the deepest one, so before any change the
register arrivals spread by 130 ps and hold repair could not finish (run r4).
The tree is shaped in three steps around the stock builder:

* Before the tree, every gate that drives more than 20 registers, or
  registers that span more than 40 um (width plus height), is copied until
  each copy drives at most 20 registers within 40 um
  (``flow/clock_gate_split.tcl``), so that every gate sits at leaf level. The
  copies share the enable. Every gate and copy stands at the centre of its
  registers. On r11's placement, 175 gates gain 932 copies.
* The tree is built from the two clock ports only (``-clk_nets {clk pclk}``
  in ``CTS_ARGS``), so that each gate drives its registers itself. Left to
  find every clock net, the builder built a tree below each gate as well: on
  r10 a BUFx12 root and two BUFx12 below it for about 12 registers, 5,391
  buffers and 1,100 um2 under 1,368 gates, and the detailed router's last
  markers lay in their heaps (``runs/r10_route.rst``). After the tree, and
  again in the last repair before detailed routing, a gate whose registers
  see a slow clock is made larger, one size a round up to ICGx5
  (``size_gates`` and ``raise_slow_gates`` in ``flow/clock_procs.tcl``;
  ``runs/r11_clock_tree.rst``), and the last repair parts a gate still slow
  at ICGx5.
* The builder takes the clock gates on ``clk`` for macro sinks and clusters
  them by four, and on r11 it left two of the 1,663 on no net, so that 25
  registers had no clock. The tree stage records every clock pin on the two
  port nets before the tree and connects one left on no net to the net of
  the nearest pin of the same port clock (from ac7ed08; FLW 985 and 986).
* The sixteen macro clock pins are taken off the net before the tree and
  hung afterwards on a BUFx4 of their own at the pin edge, fed from the ungated
  net above the leaf of the nearest register on the same clock.
* After the tree, a leaf buffer whose sinks see more than 75 ps at SS is made a
  BUFx8, and a BUFx12 if needed, for sign-off's 60 ps at TT. A leaf whose
  sinks span more than 60 um (width plus height) is then split across its
  longer side, and a copy of its buffer on the same input net drives the far
  half. The placement estimate hides the slew of such a leaf: on the routed
  r6 they reached 110 ps at TT.

Clock wires are estimated on M5. The tree builder gets no routing rule,
because with one the repair after the tree stops (ODB-0445). The trunk and
branch nets get double spacing before global routing
(``flow/route_prepare.tcl``). The SDC is read again after the tree, because the
port delays count from the mean register arrival, and setup and hold are then
repaired: slew and setup without the HB delay cells, then hold at SS and FF
with them.

The r6 tree, after repair, with placement parasitics:

==================================== =======================
Figure                               Value
==================================== =======================
Setup WNS at SS, flow SDC            +3.5 ps
Hold WNS, flow SDC                   +7.0 ps
Hold cells inserted                  7,182
==================================== =======================

The routed figures are in the run records and the README.
