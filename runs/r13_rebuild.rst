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

That run was on other machines of this kind; its databases and logs are
not here. Release 1.0's layouts were built in stages (A0 with the flows of
eac0c99 and c676a6f, B0 with those of c676a6f, 928c096 and b4f32a9; see
``runs/r13_route.rst`` and ``runs/b0_r13.rst``), so the flow as committed
had not built B0 in one run before.

Rebuild here
------------

``make signoff`` in a fresh clone of 771873b with an empty build folder,
started at 10:22 on this machine. When this record was written at 15:56 it
was in A0's finish stage (report step, after the fill), and it ends with
the working session, so B0 was not reached.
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
far as these lines show; the finish and A0's sign-off were not compared.
The code that the B0 stages run was read against the code of the stages
that built release 1.0's B0 (``git diff c676a6f 771873b`` on
``flow/b0_eco.tcl``, ``flow/b0_procs.tcl``, ``flow/eco_procs.tcl``,
``flow/b0_route_eco.tcl`` and ``eco/b0.mk``): the changes there move
procedures and add the routed and pin-access ECOs, and no change of what
the repair or the whole-die route does was found by that reading. The
stages after the whole-die route were run again at 18a9d5a from the fill
stage's database and gave the same layout (``runs/b0_r13.rst``). Why the
clean build's B0 differs (1.137% touched against 1.096%, a short and a
slew that release 1.0's B0 does not have) is not known yet; it needs B0
built from this A0 and its stage logs read against ``runs/b0_r13.rst``.
