r11 clock tree: no tree below the clock gates
=============================================

The detailed router's last markers on r9 and r10 lay in heaps of split clock
gates and their BUFx12 tree buffers along the south edge
(``runs/r10_route.rst``). The cause: the tree builder, left to find every
clock net, built a tree below each of the 1,368 gates and gate copies of
r10, a BUFx12 root and two BUFx12 under it for about 12 registers. r10's
tree stage logged ``Created 3 clock buffers`` for 998 gated nets before its
message limit. These buffers add nothing that a gate sized for its cluster
cannot do: the split (``flow/clock_gate_split.tcl``) already gives each
copy at most 20 registers placed together.

Run r11 takes r10's placed database (r9's ``3_place.odb``, RTL 216772a)
through the tree stage (ORFS ``do-4_1_cts``, 1 thread, beside r10's
detailed route) with three changes, tried in turn. Figures are the flow's
(setup at SS, flow SDC, placement estimates) and ``make figures
FIGURES_STAGE=cts`` (functional SDC, one session a corner); all rest on the
typical-only SRAM views and are estimates.

1. ``-clk_nets {clk pclk}`` in ``CTS_ARGS``: the builder builds three trees
   (the gates' clock pins, the ungated registers, pclk) and none below a
   gate; 655 clock buffers in all (r10: 3,631 logged, more beyond the
   message limit). The gates, ICGx2 as the RTL has them, then drove their
   registers at up to 441.3 ps at SS.
2. ``size_gates`` (``flow/clock_procs.tcl``) in the tree stage, after the
   leaf sizing: a gate over 75 ps at SS goes one size up a round, up to
   ICGx5. 957 sizes raised; 23 gates stayed over, worst 279.9 ps: four copies
   of the bank capture gates held 16 registers each spread over 228 to
   273 um, which the split by count alone had left together.
3. The split also by span: a copy takes at most 20 registers within 40 um
   (width plus height). 175 gates gain 932 copies (was 123 and 633). 604
   sizes raised; 2 gates stayed over, worst 89.0 ps at SS: an unsplit
   scheduler config gate (``u_dwrr_pick.g_login[16].u_config_gate``, 19
   registers within 16.7 by 5.9 um, ICGx5), which stands where placement put
   it, since only copies were moved to their registers.

4. Every gate, split or not, stands at the centre of its registers: 581
   sizes raised, no gate over 75 ps at SS (worst 75.0 ps), and the worst
   clock pin is again an APB register behind a pclk leaf, as on r10.

================================ =========== =========== =========== =========== ===========
Tree stage (r9's placement)      r10         r11, 1      r11, 1-2    r11, 1-3    r11, 1-4
================================ =========== =========== =========== =========== ===========
Setup WNS at SS, flow SDC        +3.6 ps     +5.2 ps     +4.9 ps     +5.2 ps     +5.8 ps
Hold WNS at FF (figures)         +8.9 ps     +9.2 ps     +9.0 ps     +6.2 ps     +7.7 ps
Worst clock pin at SS            77.7 ps     441.3 ps    279.9 ps    89.0 ps     77.7 ps
Worst clock pin at TT            73.7 ps     343.8 ps    253.6 ps    78.1 ps     73.7 ps
Setup skew, clk, before repair   220.3 ps    265.4 ps    190.6 ps    162.9 ps    147.1 ps
Slew buffers (tree stage)        1,296       2,336       2,328       1,685       1,718
Hold buffers                     1,851       1,480       1,464       1,642       1,762
Cells                            110,293     105,492     105,463     105,389     105,540
Cell area                        17,464 um2  16,381 um2  16,392 um2  16,458 um2  16,474 um2
Links between clock leaves       2,967       1,589       1,589       1,888       1,888
================================ =========== =========== =========== =========== ===========

The setup skew is the flow's ``report_clock_skew`` before the repair. The
hold figure at FF is the figures script's, on the functional SDC; the
stage's own hold repair ended at +7.7 ps on the flow SDC (r10: +8.9 ps),
short of its 10 ps margin. The clock pins over the limit at the tree stage
are the last repair's to mend on global routes (r10: 77.7 ps here, 64.9 ps
after that repair); it sizes gates as well now, but cannot part them.

The fourth column's flow is that of f14619b. Against
r10 it has 4,753 fewer cells and 990 um2 less cell area, 89 fewer hold
buffers, 73 ps less skew before the repair, the same worst clock pin, and
1.2 ps less hold at FF. It has not yet reached global route: its global
route and detailed route are the next runs, which decide whether the
router's tail is gone.
