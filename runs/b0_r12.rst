B0 on r12
=========

B0 starts from r12's signed-off final database (``make b0 A0_VARIANT=r12``,
variant ``b0``, 14 route threads) and is judged by ``make b0-signoff
A0_VARIANT=r12`` with ``signoff/fcrsp_sched_b0.toml``. Under the B0
constraints hold uncertainty is 10 ps and data nets may reach 100 ps. Every
figure rests on the typical-only SRAM views and is an estimate. The B0
script's own figures (``FLW-0970``) are setup at SS and hold at each corner
in functional mode with the scan inputs free, as the flow SDC has them.

First run: repair to 95 ps (flow of 53fe4cc)
--------------------------------------------

The repair, on r12's routed extraction with estimates for the changed nets::

  [INFO FLW-0970] A0 at SS: setup WNS 26.6 ps, hold WNS 19.0 ps, 84 data pins and 0 clock pins over the slew limit, worst 113.9 ps
  [INFO FLW-0970] A0 at FF: setup WNS 310.0 ps, hold WNS 3.7 ps, 12 data pins and 0 clock pins over the slew limit, worst 101.2 ps
  [INFO RSZ-0038] Inserted 124 buffers in 125 nets.
  [INFO FLW-0974] 2 drivers resized for slew
  [INFO RSZ-0032] Inserted 13 hold buffers.
  [INFO FLW-0975] 0 cells resized for hold
  [INFO FLW-0976] 139 cells added, resized or moved, 275 nets to route (138 stripped here)
  [INFO FLW-0970] After legalization, estimated at SS: setup WNS 26.6 ps, hold WNS 19.0 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0970] After legalization, estimated at FF: setup WNS 310.0 ps, hold WNS 5.1 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0982] B0_ROUTE_ALL: 113643 more nets lose their wires, and the whole die is routed on its guides

The whole-die route ended by itself at 0 markers after 11 passes (1 h 9
min, beside the clean checkout's global route); the stage took 1 h 21 min.
On its own extraction::

  [INFO FLW-0970] B0 at SS: setup WNS 18.7 ps, hold WNS 20.1 ps, 24 data pins and 0 clock pins over the slew limit, worst 105.0 ps
  [INFO FLW-0970] B0 at FF: setup WNS 309.0 ps, hold WNS 3.4 ps, 4 data pins and 0 clock pins over the slew limit, worst 101.5 ps

Its sign-off run (``make b0-signoff``, without ``--record``) gave
``SIGNOFF FAIL fcrsp_sched_b0 (not signed off): 28 passed; failed:
electrical``::

  fail slew/func/SS: 24 pins over; worst place38612/A 0.105 ns (at most 0.1), clock_gate_split_726/SE 0.1039 ns (at most 0.1)
  fail slew/func/FF: 4 pins over; worst _129941_/A2 0.1015 ns (at most 0.1), _129887_/A2 0.101 ns (at most 0.1)

and the same pins in ``shift``. Everything else passed, among it
``frozen`` (6 of 6), ``equiv`` (6 of 6), ``slack`` (36 of 36: hold at FF
+3.4 ps with the 10 ps uncertainty), ``drc``, ``lvs`` and ``ir`` (2.36%).
``scripts/touched.tcl`` counted 137 added and 2 resized, 139 of 112,631 A0
instances (0.12%).

Cause. Every net lost its wires and was routed again, so the pins that the
repair left under 95 ps moved with their new wires. A diagnostic session
(data pins over 80 ps at SS, A0 final database and this run's final
database, both with the B0 SDC) found 11,639 pins over 80 ps in both, which
moved by +0.3 ps on average (standard deviation 2.6 ps, -14 to +14 ps).
Pins at 87 to 91 ps reached 101 to 103 ps. A scan-enable net of 37
clock-gate ``SE`` pins (``net42367``, driven by ``load_slew42368``, a
``BUFx10_ASAP7_75t_L``) went from 78.2 to 103.9 ps with the same driver, the
same loads, the same input slew (35.7 and 35.3 ps) and 8% more wire
capacitance (10.5 to 11.4 fF), so its new wire has more resistance on the
way to its far pins. A margin of 5 ps cannot hold such changes.

Trial of the fix on this run's routed database (diagnostic session, not
recorded): the drivers of the 24 pins, six cells, swapped to the SLVT twin
of the same size left 0 pins over at SS with setup and hold unchanged
(+18.7 and +20.1 ps); at FF one pin stayed at 100.2 ps
(``_129941_/A2``, whose driver was then SLVT and whose own driver's swap
did not lower it). The swap keeps the cell's footprint, place and pin
shapes, so the wires stay as routed: ``replace_cell`` left both nets of a
swapped ``BUFx3_ASAP7_75t_L`` with their wires, at the same place and width.

Fix (f638bc9): the repair targets 85 ps (``B0_SLEW_MARGIN`` 15, was 5), so
that drift of up to 14 ps stays under the limit, and a new last step swaps
the drivers of any pin still over the limit on B0's own extraction to
their SLVT twin (or, where the driver is SLVT already, the cells that drive
its inputs), reads the SPEF again and repeats up to three rounds; a round
that puts setup or hold below zero at any corner is undone.

Second run: repair to 85 ps and threshold swaps on the routed database
----------------------------------------------------------------------

``make b0 A0_VARIANT=r12``: the repair and the whole-die route at f638bc9
(``B0_SLEW_MARGIN`` 15), then ``make b0-swaps A0_VARIANT=r12`` at 3258e46 on
the fill stage's database. The repair::

  [INFO RSZ-0034] Found 891 slew violations.
  [INFO RSZ-0038] Inserted 1122 buffers in 869 nets.
  [INFO FLW-0974] 0 drivers resized for slew
  [INFO FLW-0970] After transition repair at SS: setup WNS 19.9 ps, hold WNS 15.9 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0970] After transition repair at FF: setup WNS 310.0 ps, hold WNS -6.1 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO RSZ-0032] Inserted 18 hold buffers.
  [INFO FLW-0975] 0 cells resized for hold
  [INFO FLW-0976] 1170 cells added, resized or moved, 2080 nets to route (940 stripped here)
  [INFO FLW-0970] After legalization, estimated at SS: setup WNS 19.9 ps, hold WNS 19.0 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0970] After legalization, estimated at FF: setup WNS 310.0 ps, hold WNS 5.1 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps

The whole-die route ended by itself at 0 markers after 10 passes (1 h 1
min, with the clean checkout's detailed route paused); the stage took 1 h
16 min. On its own extraction::

  [INFO FLW-0970] B0 at SS: setup WNS -26.3 ps, hold WNS 18.4 ps, 3 data pins and 0 clock pins over the slew limit, worst 105.3 ps
  [INFO FLW-0970] B0 at FF: setup WNS 308.2 ps, hold WNS 2.8 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps

The slew target worked (3 pins over, from 24), but setup at SS lost 46 ps
from the repair's estimate. The worst of 11 endpoints below zero ran from
``u_cpl_intake.stage_row[0][37]`` to ``g_bank[3].u_xt_bank.request_valid``
(-26.3 ps) through 24 cells, 16 of them buffers on long nets, three of
them added by this repair as wire buffers (``wire53620``, ``wire53531``,
``wire52896``); the other ten endpoints are in ``u_cpl_intake`` (queue
full, count and used flags), on paths that share its first buffers. The
repair times the nets it changes on placement estimates, and these long
buffered nets came out slower once routed.

The swap round inside the fill stage (f638bc9) swapped the drivers of the
three pins and cleared them, then undid itself, because it compared setup
with zero rather than with its value before the round, and setup was
already below zero. 3258e46 moves the swaps into a stage of their own on
the routed database with fill, adds the cells of the failing setup paths
(paths named before any swap), leaves alone cells with a pin under 10 ps of
hold slack, and undoes a round only where it makes setup or hold worse and
below zero. ``make b0-swaps``::

  [INFO FLW-0970] Routed B0 at SS: setup WNS -26.3 ps, hold WNS 18.4 ps, 3 data pins and 0 clock pins over the slew limit, worst 105.3 ps
  [INFO FLW-0970] Routed B0 at FF: setup WNS 308.2 ps, hold WNS 2.8 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0970] After SLVT swaps, round 1, at SS: setup WNS 5.5 ps, hold WNS 18.4 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0970] After SLVT swaps, round 1, at FF: setup WNS 308.2 ps, hold WNS 2.8 ps, 0 data pins and 0 clock pins over the slew limit, worst 0.0 ps
  [INFO FLW-0993] 51 cells swapped to SLVT on the routed database

The second round found no path under 5 ps and no pin over the limit.

Where the cells went (second run)
---------------------------------

A diagnostic session compared the second run's final database with A0's
(r12) and, for each cell that B0 added or changed, walked forward from its
output through cells with synthesized names to the first instance named by
its unit; the unit and pin are those of that instance. It is not a project
check, and the attribution of buffers deep in unnamed logic is rough.

* Hold (18 delay cells; 0 cells resized for hold, since the delay cells
  met the hold margin with setup kept everywhere, and the resize step only
  takes endpoints that they leave short): 8 on scan inputs (``SI``: intake 4, pick 2,
  pool 1, bank 6 1), 4 on write-data inputs of the pool's SRAMs
  (``wd_in[14]``, ``wd_in[15]``), 5 on functional register inputs (pool 2,
  frame builder, pick, intake), 1 on logic with synthesized names only.
  None is on an APB-side path, and none on an SRAM output: the
  specification's risk areas for hold did not need B0 here, the scan links
  and SRAM inputs did.
* Slew (about 1,120 buffers): the scheduler's pick 301, frame builder 117,
  pool 113, exchange return 106, intake 101, the eight exchange banks 291
  between them (20 to 62 each); by pin, 817 reach register data inputs
  first, 95 SRAM write data, 38 SRAM addresses, 60 scan inputs, 26 scan
  enables of clock gates and 24 gate enables.
* Resized (78): 51 SLVT swaps of the last stage (41 of the changed cells
  lead into the intake), 27 by the repair's setup step (18 ``BUFx2`` to
  ``BUFx3``, 4 A0 hold cells ``HB4xp67`` to ``BUFx2``, drive raises).

Sign-off of the second run
--------------------------

``make b0-signoff A0_VARIANT=r12 JOBS=12 SIGNOFF_FLAGS=--record`` at
3258e46 (signoff 1.6d), recorded in ``runs/signoff.csv``::

  SIGNOFF PASS fcrsp_sched_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A run just before it, without ``--record``, had passed the same 29 checks
and failed ``record`` alone (``runs/signoff.csv has no row for
fcrsp_sched_b0``). ``make b0-checks`` after each of the two runs, on the same database:
``TOUCHED 1140 added, 78 resized, 0 moved, 0 removed``, ``TOUCHED 1218 of
112631 A0 instances without fill and taps, 1.08% (at most 3%)``, PASS; its
failure cases fail as they must; targets 5 pass (SLVT 5.47%, hold cells
1.21% of cell area, 113,755 instances, 0 pins off their edge).
``signoff`` itself counts 1,140 added, 78 resized, 12 moved and 0 removed
(``b0_touched_pct`` 1.08); why it finds 12 moved where the project's
script finds none was not traced.

===================== ================ ================ ==================
B0 limits             A0 (r12)         first B0 run     B0 (signed off)
===================== ================ ================ ==================
setup WNS at SS       +26.6 ps         +18.7 ps         +5.5 ps
setup at TT / FF      n/a              +250.9 / +309.1  +251.0 / +309.1 ps
hold WNS at SS        +19.0 ps         +20.1 ps         +18.4 ps
hold WNS at TT        n/a              +11.8 ps         +11.2 ps
hold WNS at FF        +3.7 ps          +3.4 ps          +2.8 ps
data pins over 100 ps 84 SS, 12 FF     24 SS, 4 FF      0
cells touched         n/a              139 (0.12%)      1,218 (1.08%)
sign-off              n/a              FAIL electrical  PASS
===================== ================ ================ ==================

The A0 column is the B0 script's reading of r12 under B0's constraints;
the B0 columns are ``signoff``'s figures (hold in ``func`` and ``shift``
alike), and the touched counts are ``scripts/touched.tcl``'s.
