r13 rebuilt from a clean checkout of 771873b
============================================

A ``make signoff`` from a clean checkout of 771873b fails B0's sign-off on
items that release 1.0's B0 database passes::

  fcrsp_sched_b0:electrical:slew/func/SS: 1 pins over; worst _101163_/A2 0.1003 ns (at most 0.1)
  fcrsp_sched_b0:electrical:slew/shift/SS: 1 pins over; worst _101163_/A2 0.1003 ns (at most 0.1)
  fcrsp_sched_b0:record:b0_touched_pct: 1.137, recorded as 1.0959 (within 0.0219)
  fcrsp_sched_b0:lvs:shorts: 1 shorts: clock_gate_split_net_514 to net52304
  fcrsp_sched_b0:routing:rules/Short/M2: 1 in build/signoff_b0/routing/violations.txt: clock_gate_split_net_514 and net52304 at 318.289 27.315 um
  fcrsp_sched_b0:routing:shorts: 1 shorts: clock_gate_split_net_514 to net52304 on M2 at 318.296 27.315 um

That run was on two other machines; its databases and logs are not
here. Release 1.0's layouts were built in stages (A0 with the flows of
eac0c99 and c676a6f, B0 with those of c676a6f, 928c096 and b4f32a9; see
``runs/r13_route.rst`` and ``runs/b0_r13.rst``); the rebuild below is the
first B0 that the committed flow built in one run.

Rebuild here
------------

``make signoff`` in a fresh clone of 771873b with an empty build folder,
started at 10:22 on this machine, ran A0's stages to the final database
(about 5 h 25 min); A0's sign-off had begun when the working session ended
it. In the same clone, with that A0 database, the rest of the target's
steps then ran one by one: ``make b0`` (16:30 to 19:58, 3 h 28 min),
``make b0-signoff JOBS=12`` (B0's sign-off and checks), and A0's
``signoff run signoff/fcrsp_sched.toml -j 12`` and ``make checks
checks-fail-cases``.

A0
~~

Every figure below is the flow's own log line and equals the one recorded
for r13 (``runs/r13_route.rst``):

============================ ======================================= =====================
Stage                        Line read                               r13
============================ ======================================= =====================
Synthesis                    95,957 cells                            same
Floorplan                    utilization 55.3%                       same
Clock tree                   1,273 hold buffers; slack 16.63 / 9.20  same
Global route                 6,239 buffers in 3,307 nets;            same
                             231 hold buffers; slack 24.24 / 9.41
Last repair                  782 clock gate sizes raised, 36 over    same
                             65.0 ps, worst 81.9 ps
Detailed route               66450 12848 9827 558 64 17 16 11 11 0   same
Routed repair                4 tree buffers, 13 copies; xc_xid[6]    same
                             buffer moved; 116 hold buffers; 127
                             nets routed again
Routed repair's route        65356 12363 9583 499 27 3 3 0           same
After routed repair          setup 13.3 ps, hold -1.8 ps (flow SDC)  same
============================ ======================================= =====================

So the A0 stages of 771873b give r13's A0 through the routed repair, as
far as these lines show. The finish was not compared line by line. A0's
sign-off on the final database (clone at 771873b, empty pending list)::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS fcrsp_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and each of the 18 figures recorded for A0 in ``runs/signoff.csv`` equals
the run's figure to the digits recorded. ``make checks checks-fail-cases``
on it: ``scan_shift: PASS, 16 chains, 1701 shift cycles``, ``xcheck:
PASS``, ``TARGETS: 5 pass, 0 miss``, and each failure case rejected.

B0
~~

Every line below is the B0 stage's own log line and equals the one
recorded for B0 from r13 (``runs/b0_r13.rst``):

=================== ============================================= ======
Stage               Line read                                     r13
=================== ============================================= ======
Start               A0 at SS: setup 13.3 ps, hold 2.9 ps, 111     same
                    data pins over the slew limit, worst 131.4 ps
Repair              1178 buffers in 918 nets, 5 drivers resized,  same
                    30 hold buffers; FLW-0976: 1234 cells added,
                    resized or moved, 2193 nets to route
Whole-die route     65963 7480 5128 317 22 8 8 0; B0 at SS: setup same
                    10.8 ps, hold 20.0 ps, 6 data pins over,
                    worst 112.9 ps
Routed ECO          14 port buffers; 109 markers between two      same
                    nets, then 9, then 6; DRT-1231 on
                    ``u_rsp_linker.app_len[4]`` and its retry;
                    passes 1745 504 496 441 439 439 439 439 439
                    and 477 449 446 445 445 445 445 445 445 (*);
                    2 pins over, worst 101.8 ps
Pin-access ECO      3 markers to mend, 1 cell, 10 nets; passes    same
                    20 0; no marker to mend in round 2
Swaps               2 cells swapped to SLVT, the drivers of       same
                    ``_098405_/B`` and ``_101203_/B``; 0 pins
                    over 100 ps
=================== ============================================= ======

(*) Each of the routed ECO's two routes ran nine passes here, the ninth
equal to the eighth; ``runs/b0_r13.rst`` lists the first eight of each.

The whole-die route took 1 h 15 min with the repair (release 1.0's took
1 h 55 min on a shared machine), the routed ECO 1 h 22 min and the
pin-access ECO 34 min.

``make b0-signoff JOBS=12`` in the clone at 771873b, whose pending list
is empty::

  PASS  electrical   13 of 13 items passed, 476 s
  PASS  lvs          7 of 7 items passed, 585 s
  PASS  routing      6 of 6 items passed, 1141 s
  PASS  drc          3 of 3 items passed, 1156 s
        note: the deck ran on 104 of the die's 517 windows; --seed draws others
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS fcrsp_sched_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each of the 19 figures recorded for B0 in ``runs/signoff.csv`` equals the
run's figure to the digits recorded (``b0_touched_pct`` 1.09587, setup
+10.858 ps, hold +3.341 ps, wire length 1.0409e+06 um, power 81.7054 mW);
the worst data pin at SS is ``place33965/A`` at 98.71 ps, as in release
1.0's B0. ``make b0-checks b0-checks-fail-cases``, part of the target::

  TOUCHED 1222 added, 28 resized, 0 moved, 0 removed
  TOUCHED 1250 of 113497 A0 instances without fill and taps, 1.10% (at most 3%)
  TOUCHED 2633 clock nets compared, 0 with wires that differ from A0, 0 missing in B0
  TOUCHED: PASS
  TARGETS: 5 pass, 0 miss, 6 reported on 6_final.odb

So on this machine the committed flow of 771873b rebuilds release 1.0's
A0 and B0 from a clean checkout, and both sign-offs pass with the recorded
figures.

The reported failures
---------------------

The names in the report do not fit this build. Read from the final
databases of the clone:

- ``net52304`` is not in A0, whose numbered nets end at ``net52014``;
  B0's repair made it. Here it joins ``wire52305/Y`` (BUFx3, placed at
  61.0 62.6 um) to ``wire52304/A`` (placed at 60.6 88.3 um), about 257 um
  in x from the reported short at 318.3 27.3 um.
- ``clock_gate_split_net_514`` is A0's, driven by ``clock_gate_split_514``
  (ICGx4, placed at 326.8 23.2 um), beside the reported short.
- ``_101163_`` is A0's AO21x1, placed at 219.9 70.2 um, whose A2 is on
  ``net53059``, also a net of B0's repair; no pin of this build reads over
  100 ps.

So the reporting machines' B0 repair numbered its new nets otherwise:
their build differs from this one in B0's repair or before it. Which
stage first differs there is not known, since their logs are not here;
their A0 passed its sign-off, whose record allows 2% on each figure, so
it may differ from r13's A0 within that. The thread counts of the flow's
stages are fixed in the make files (8, and 14 for the detailed routes), so
they are not the cause unless a tool takes another count from the machine;
that was not looked into. The first line that differs between their stage
logs and the tables above would name the stage.

With the six pending rows
-------------------------

``signoff/pending`` lists the six reported items with their figures. With
that list in the clone's checkout, ``signoff run
signoff/fcrsp_sched_b0.toml -D variant=b0 -D a0=base -j 12`` on the same
B0 database failed on the rows alone::

  fail pending/slew/func/SS: nothing fails under the pending row fcrsp_sched_b0:electrical:slew/func/SS: remove the row
  fail pending/slew/shift/SS: nothing fails under the pending row fcrsp_sched_b0:electrical:slew/shift/SS: remove the row
  fail pending/shorts: nothing fails under the pending row fcrsp_sched_b0:lvs:shorts: remove the row
  fail pending/rules/Short/M2: nothing fails under the pending row fcrsp_sched_b0:routing:rules/Short/M2: remove the row
  fail pending/shorts: nothing fails under the pending row fcrsp_sched_b0:routing:shorts: remove the row
  fail pending/b0_touched_pct: nothing fails under the pending row fcrsp_sched_b0:record:b0_touched_pct: remove the row
  SIGNOFF FAIL fcrsp_sched_b0 (not signed off): 26 passed; failed: routing, lvs, electrical, record; not applicable: antenna, rebuilt, levels, faults

So ``make signoff`` from a clean checkout fails B0's sign-off both here
and on the reporting machines while the builds differ: there on the six
items, and here on the six rows. The rows stay, since the items are
not met on those machines and their cause is not known.
