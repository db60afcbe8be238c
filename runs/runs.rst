Runs
====

Every run is flat, on 8 cores, in ``build/flow`` (variant ``base``). Slack is
in ps at SS (hold at the worse of SS and FF), with the flow's own SDC during
the run and the functional SDC in the figures. Every figure rests on the
typical-only SRAM views and is an estimate.

==== ============ ======= ===== ========= ======== ===== ======== ======== ===========================
Run  Stage        WNS     TNS   Hold WNS  Overflow DRC   Area um2 Cells    RTL
==== ============ ======= ===== ========= ======== ===== ======== ======== ===========================
r1   placement    +6.9    0     n/a       0 (est.) n/a   16,313   101,394  ``LOGINS`` 64, before 202f300
r2   floorplan    n/a     n/a   n/a       n/a      n/a   14,374   89,416   202f300 with later edits
r4   placement    +60.6   0     n/a       n/a      n/a   15,595   102,993* 5906046 and working tree of 06:39
r4   clock tree   +3.2    0     -104.8    n/a      n/a   17,787   116,291  same
r4   global route n/a     n/a   n/a       0        n/a   17,787   116,291  same
r5   placement    +18.5   0     n/a       n/a      n/a   15,657   103,778* 12490ea
r5   clock tree   +6.3    0     -20.2     n/a      n/a   18,119   116,193  12490ea, tree hooks of 01f79ac
r5   global route n/a     n/a   n/a       0        n/a   n/a      115,955  same
r6   placement    +19.9   0     n/a       n/a      n/a   15,657   103,780* 01f79ac (scan outputs gated)
==== ============ ======= ===== ========= ======== ===== ======== ======== ===========================

r2 and a first synthesis of r4 were stopped when the RTL changed under them.
The starred count is every instance, with taps and macros, from the ORFS
metrics. The others are standard cells without taps or fill.
Detailed routing, fill, GDS and the final report have not been run.
