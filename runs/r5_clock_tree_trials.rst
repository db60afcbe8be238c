r5 clock-tree trials
====================

The r5 placement (RTL of 12490ea, ``LOGINS`` 48) was taken through the tree
builder alone, without repair, in five trial sessions of four threads each, to
choose the tree's structure before the ``make cts`` run. Each trial read the
placed database, ran ``flow/cts_prepare.tcl``, the tree builder with the
arguments below and the macro hook-up of ``flow/cts_repair.tcl``, then timed
the result at SS and FF with placement parasitics and the flow's SDC (test
inputs free). The trial script was a scratch script and is not kept.

Cause
-----

The tree builder gives every gated net a subtree of its own and then delays
the other branches to match the slowest one. The gated nets held from 9 to 292
registers (the bank queues 292, the intake's skid 224, the frame slots 198,
the pool's queue slots 178, the scheduler's login groups 112), so a few deep
subtrees set the delay of all the others. In r4 that gave register arrivals
from 618 to 748 ps at SS before repair and 12,396 hold misses down to
-188 ps.

Every gate that drives more than 20 registers is now copied, with its copies
sharing the enable, until each copy drives at most 20 registers placed
together (``flow/clock_gate_split.tcl``, by halving the register group along
its longer side). The 171 large gates became 948. The macros' clock pins are
hung beside the nearest register on the same clock, from the ungated net above
its leaf, because the earlier choice by net name fed the east macros from an
early net (r4).

==== ============================================ ========= ========== ============= =========
Run  Tree builder arguments, beyond the base set  Setup WNS Hold WNS   Hold misses   Hold TNS
==== ============================================ ========= ========== ============= =========
A    none, gates not split                        stopped by an error of the trial script
---- -------------------------------------------- --------------------------------------------
B    ``-no_insertion_delay``, gates not split     stopped: no macro leaf found by net name
---- -------------------------------------------- --------------------------------------------
C    ``-no_insertion_delay -balance_levels``      stopped: no macro leaf found by net name
---- -------------------------------------------- --------------------------------------------
D    none, gates split                            -430.3    -82.7      3,780         -45.8 ns
E    ``-no_insertion_delay``, gates split         -325.1    -112.0     6,740         -73.3 ns
==== ============================================ ========= ========== ============= =========

Slack is in ps over both corners, before any repair. The base set is the
``CTS_ARGS`` of ``flow/config.mk``.

In D, 2,897 of the 3,780 hold misses are scan links (``SI`` pins), about 750
are data pins and about 150 are macro data inputs. Without the delay that the
builder adds to match the gates (E), the ungated registers are clocked about
170 ps ahead of the gated ones, and the hold misses nearly double. D is kept.

The setup misses of D are clock-gating checks. The gates sit one level above
their registers, so they are clocked about 150 ps early, and an enable that
now fans out to several copies of a gate is still unbuffered before repair::

   201.06 1698.02 v _116119_/Y (AND3x1_ASAP7_75t_L)
   131.52 1829.54 v clock_gate_split_714/ENA (ICGx2_ASAP7_75t_L)
  -430.26   slack (VIOLATED)

The copies add 777 gates, and the builder still puts a buffer below nearly
every gate, so the trees hold about 5,200 buffers. What this costs in area and
power is not measured here.
