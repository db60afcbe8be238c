# fcrsp_sched: FC-NVMe target response scheduler

`fcrsp_sched` sends the FC-NVMe responses of one 64GFC port. It takes NVMe
completions from the back-end, finds each one's exchange in an eight-bank
exchange table, queues the response on its host login, picks logins by
deficit-weighted round robin under the port's buffer-to-buffer credit, and
streams a zero FCP_RSP (5 beats) or a full ERSP IU (7 beats) to the MAC. It
then closes the exchange and returns its ID to the command receiver. It is
built flat in ASAP7 at 880 MHz with 16 SRAM macros (fakeram), from
SystemVerilog through OpenROAD-flow-scripts with the project's own Tcl. The
block is flat, so it has one level, and no flat-timing script across levels
is needed.

![layout of run r12: the macro row along the north edge and each unit's cells](runs/r12_final.png)

The picture shows the final database of run r12 (RTL 216772a, placement of
r9, tree stage of ac7ed08, later stages of 4cdd0f5), drawn by `make
layout-image` (`LAYOUT_IMAGE_DB` set to that database): the sixteen macros in
their row along the north edge with the channels between them, and the
standard cells coloured by unit. Gates that synthesis renamed take the unit
of most of their neighbours. The same picture of r13, the current RTL's
unsigned final database, is `runs/r13_final.png`.

**Status: the current RTL has no signed-off layout; release 1.0 is not
marked.** Five faults seen at the block's ports were mended in the RTL of
9ccbccc, each with a bench test that failed before (d3ed91c): a completion
lost when its open waited behind another open, the ERSP completion entry in
the wrong byte order, the credit count not taking `CREDIT_INIT` after
power-up, one idle cycle after each frame when every exchange ID falls in
one bank, and `mac_valid`, `xc_valid` and `apb_pready` still high for one
edge after their reset took effect. `make function` at eac0c99 passes
(bench 16 of 16, coverage, mutants). B0's flow now keeps A0's clock wires
through its route (a3adf88). The signed-off layouts described below, A0 run
r12 and B0 from it, are of the earlier RTL (216772a) and of B0's earlier
flow, which routed the clock nets again. They are kept as the record of that
design and are not the design of this commit.

The current RTL was laid out as run r13 (`make final` in a clean clone with
the A0 flow as at eac0c99) to its final database; `signoff` has not run on
it yet (see Open items).

The earlier sign-offs, of RTL 216772a: the whole `signoff` run on r12's
final database (signoff 1.6d, run at 5f7e3a3, recorded in
`runs/signoff.csv`) gave `SIGNOFF PASS fcrsp_sched: 28 passed` (not
applicable: frozen, antenna, rebuilt, levels, faults, record), with
`signoff/pending` empty. The database was built stage by stage in the build
variant r12: placement from the flow of bf11ff3, the tree stage of ac7ed08,
global route, detailed route and the routed repair stage with the flow of
4cdd0f5. The project's own checks passed on it (`make checks`: scan shift
through 16 chains, four-state reset check, targets 5 pass). B0 ran on r12's
final database (`make b0 A0_VARIANT=r12`: repair and route at f638bc9, swaps
at 3258e46; record `runs/b0_r12.rst`), and the whole `signoff` run with
`signoff/fcrsp_sched_b0.toml` on it (run at 3258e46, recorded in
`runs/signoff.csv`) gave `SIGNOFF PASS fcrsp_sched_b0: 29 passed` (not
applicable: antenna, rebuilt, levels, faults, record). That B0 routed every
signal and clock net again, so its clock insertion delays were not A0's
(clock pins at TT 48.5 ps against 47.5 ps, port skew 27.2 against 26.8 ps),
which the frozen tree does not allow and the sign-off's `frozen` table,
which compares the tree's cells and sinks, did not show. Every timing, power
and IR figure rests on the typical-only SRAM views and is an estimate.
Records: `runs/r12_route.rst`, `runs/b0_r12.rst`, `runs/r11_route.rst` and
earlier records for the causes fixed on the way.

**RTL freeze** was declared at the RTL of 12490ea. Two changes followed. The first, with
its reason from the r6 sign-off setup report at SS: the scheduler's head
fields take a load enable instead of a clock gate (c2af1df), because the
gate's enable, settled late by the append condition, failed setup against the
gate's early clock pin on 22 gates and at least 29 of their split copies. Behaviour is
unchanged and the bench passes. The second, with its reason from r7's
routed setup report: the frame builder's statistics counters count one cycle
after the frame end, from a register (216772a), since synthesis folded the
late count enable from `mac_ready` into their carry chain; an APB read in the
cycle after a frame end sees the old count, and the bench passes. The third
(9ccbccc) mends the five port faults named in the status above, each named by
the bench test that failed before it. The frozen RTL is now that of 9ccbccc;
a later change needs a reason from a report, a review or a failing test.

The block is flat, so `signoff` judges one level and no flat-timing script
across levels is needed.

## Targets and results

The A0 and B0 columns are of the earlier RTL (216772a) and B0's earlier
flow; the current RTL's layout (r13) has no figures here yet. The bench rows
(rates, latency, function) are of the current RTL (`make function` at
eac0c99). A0 figures are from the recorded whole `signoff` run on r12 (run at
5f7e3a3, `SIGNOFF PASS`) unless the cell names another source; the figures
of `make checks FLOW_VARIANT=r12` and `make figures FLOW_VARIANT=r12` are
from the same database. B0 figures are from the recorded whole `signoff`
run of `signoff/fcrsp_sched_b0.toml` on B0's final database from r12 (run
at 3258e46, `SIGNOFF PASS`), with B0's constraints, and from `make b0-checks
A0_VARIANT=r12` on that database. Records: `runs/r12_route.rst`,
`runs/b0_r12.rst`, `runs/runs.rst`.

| Target | Limit | A0 (r12, RTL 216772a) | B0 (from r12, earlier flow) | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 880 MHz (1.136 ns), setup uncertainty 34 ps | `func`: +26.6 ps at SS (`u_rsp_pool.appq_free[2]` to `clock_gate_split_898/ENA`), +252.0 ps TT, +310.2 ps FF | `func`: +5.5 ps at SS, +251.0 ps TT, +309.1 ps FF | r12 sign-off; B0 sign-off |
| Hold | 0 or better; uncertainty 5 ps (A0), 10 ps (B0) | `func` and `shift`: +24.0 ps SS, +16.4 ps TT, +8.7 ps FF | `func` and `shift` with 10 ps uncertainty: +18.4 ps SS, +11.2 ps TT, +2.8 ps FF | r12 sign-off; B0 sign-off |
| Scan shift timing | 100 MHz, 40% port budgets | setup +821.0 / +915.8 / +968.4 ps at SS / TT / FF; hold as above | setup +822.1 / +916.4 / +969.2 ps; hold as above | r12 sign-off; B0 sign-off |
| Transition | data 150 ps (A0), 100 ps (B0); clock 100 ps | no pin over; worst data pin 113.9 ps at SS (a pool SRAM address input) | no pin over 100 ps; worst data pin 98.7 ps at SS | r12 sign-off; B0 sign-off and `b0-views` |
| Clock pins at TT | 60 ps | 47.5 ps worst of 21,625 pins | 48.5 ps worst (tree frozen, wires routed again) | r12 sign-off; B0 sign-off |
| Port skew | port budgets | 26.8 ps at SS on `clk` (limit 56.8 ps) | 27.2 ps at SS on `clk` | r12 sign-off; B0 sign-off |
| Port buffers | a buffer at every switching port | every port has one | every port has one | r12 sign-off; B0 sign-off |
| DRC, LVS | clean | 0 violations; LVS passes (metal traced to cell pins, no device deck for ASAP7) | 0 violations; LVS passes | r12 sign-off; B0 sign-off |
| Static IR drop | at most 3% per rail | 2.36% on VSS (16.5 mV at `g_bank[0]`'s macro), 2.06% on VDD | 2.36% | r12 sign-off; B0 sign-off |
| Power | reported | 81.4 mW in the bench workload at TT (macros 64.1 mW) | 81.5 mW at TT | r12 sign-off; B0 sign-off |
| SLVT share | at most 35% of instances | 5.41% | 5.47% | r12 `make checks` (`targets`); B0 `b0-checks` |
| Utilization | 53% at the start | 52% at the floorplan (r8's record), 60.8% routed | frozen outline, 61.1% routed | r8; r12 `targets`; B0 `b0-checks` |
| Outline | about 4.5:1, die 48,000 to 49,900 um2 | die 461.16 by 105.84 um (48,809 um2), core 4.50:1 | frozen | r12 sign-off |
| Pins | MAC north, completion and command receiver south, APB, clocks and resets west, scan east | every port on its edge | frozen | r12 `targets` |
| Layers | signals M1 to M7, M8 and M9 power | no signal wire on M8 or M9 (`routing` passes) | no signal wire on M8 or M9 (`routing` passes) | r12 sign-off; B0 sign-off |
| Hold-cell share | at most 10% of cell area after B0 | 1.21% | 1.21% | r12 `targets`; B0 `b0-checks` |
| B0 disturbance | at most 3% of instances | 93 projected touches, 0.08% | 1,218 of 112,631 A0 instances touched, 1.08% (1,140 added, 78 resized, 0 moved by `scripts/touched.tcl`; `signoff` counts 12 moved) | r12 `targets`; B0 `b0-checks`, B0 sign-off |
| Zero FCP_RSP rate | 5 cycles a frame | 5 (also 5 on the RTL of 9ccbccc) | same RTL | bench `workload` |
| ERSP rate | 7 cycles a frame | 7 (also 7 on the RTL of 9ccbccc) | same RTL | bench `workload` |
| Idle latency | at most 12 cycles | 10 (also 10 on the RTL of 9ccbccc) | same RTL | bench `workload` |
| Placed instances | about 48,000 in the requirements; 120,000 at `LOGINS` = 48 as specified (within a quarter) | 112,615 without taps and fill, 0.94 times the corrected estimate | 113,755 without taps and fill (1,140 more), 0.95 times the corrected estimate | r12 `targets`; B0 `b0-checks` |
| Synthesized cells | at most 184,000 | 95,146 | same netlist | r12 sign-off (`size`) |
| Function | bench, coverage, mutants | 16 of 16 bench items, coverage and mutants pass (and on the RTL and bench of eac0c99) | bench, coverage and mutants pass | r12 sign-off; B0 sign-off; `make function` at eac0c99 |
| Netlist checks | `equiv`, `rtl`, `gatesim`, `lvs`, `structure`, `crossings` | all pass on the final netlist | all pass, `equiv` against A0's synthesized netlist, `frozen` against A0's final database | r12 sign-off; B0 sign-off |
| Project checks | scan shift, reset check, targets | shift through 16 chains PASS, reset check PASS (9 control outputs; 4 data outputs not exercised), targets 5 pass | `touched` PASS, targets 5 pass, their failure cases pass | r12 `make checks`; B0 `b0-checks` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 passed | `SIGNOFF PASS`, 29 passed | r12 sign-off at 5f7e3a3; B0 sign-off at 3258e46 |

## Open items

* The current RTL (9ccbccc) has no signed-off layout. Run r13 (record
  `runs/r13_route.rst`) built it in a clean clone with the flow as at
  eac0c99: synthesis (95,957 cells), placement, tree stage, global route,
  detailed route (10 passes to no marker), the routed repair (whole die
  routed again, 8 passes to no marker) and the finish, about 5 h 30 min.
  The flow's own figures on its final database (functional SDC, extracted,
  estimates): setup +6.7 ps at SS and +321.8 ps at FF, hold +17.7 ps at SS
  and +8.4 ps at FF, clock pins at SS 65.5 ps worst, 113,386 cells, hold
  cells 1.02% of cell area. `signoff` has not run on it, nor the project's
  checks, so r13 is not signed off.
  Next: `signoff` on r13's final database with `--record` and the project's
  checks, then B0 from it with the flow that keeps A0's clock wires (not yet
  run on the block), B0's sign-off and checks, the hand-off views of both,
  and `signoff run --release` on each configuration. `make signoff
  SIGNOFF_FLAGS=--record` does all of it from a clean checkout; its A0
  stages took about 5 h 30 min on r13, and `signoff` and B0 add about
  3 h, so it does not fit in one working session unless the build folder
  survives between sessions.
* Release 1.0 is not marked.
* Hand-off views exist only of the earlier RTL (A0 r12 and B0 from it,
  `make views FLOW_VARIANT=r12` and `make b0-views A0_VARIANT=r12`, 31 files
  each, beside each configuration's PASS verdict); they are not of the
  current design.
* On r12, routed hold at FF is +8.7 ps, under the 10 ps margin that the routed
  repair works to (the repair reached +10.2 ps on its first extraction;
  the whole-die route after it read it again). With B0's 10 ps uncertainty
  A0 reads +3.7 ps at FF, and B0 ends at +2.8 ps there after its 18 hold
  delay cells and its own whole-die route (repaired to +5.1 ps on
  estimates).
* The tree stage's hold repair ends at +7.7 ps on r12 (margin 10 ps), and
  the tree builder's dropping of clock-gate sinks is mended, not traced.
* B0: the limits of the lock are A0's; the B0 configuration cannot tighten
  the data transition or the hold uncertainty, so both come from the B0
  constraints (`eco/b0_constraints.patch`), which `signoff` times with.
* `scan_en` is timed in neither mode (it is a constant in each). On r6 at SS
  it reached its last loads 6.7 ns after the pin through a chain of buffers,
  so driven 4 ns into a 100 MHz shift cycle it would be 0.84 ns late; the
  integration notes ask the tester to switch it a cycle early until a
  constraint or the tree covers it.
* The hand-off SDCs source the sign-off command's port-budget helper
  (`/opt/signoff/sdc.tcl`), which a chip team without it cannot read. `make
  views` also writes a resolved copy of each
  (`fcrsp_sched_MODE_resolved.sdc`) that names the chosen reference register
  pin instead (run on r11n; see the integration notes). The chip times the
  block through the Liberty models.
* The fourth slot of each bank write queue is never filled (admission holds
  at most three entries); two surviving mutants change only that slot.
* The requirements estimate about 48,000 placed instances. At the least
  `LOGINS` (48) the design as specified places about 120,000 cells, set by its
  21,624 flops: the pool's free-list ring (4,608), the scheduler's per-login
  state (5,084) and the intake queues (4,557), at about 5.6 placed cells a
  flop. The specification (Size) gives this corrected estimate, and the
  targets script holds the count to it.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | The specification: units, memories and word layouts, exchange states, pipeline and latency, list update stage, pick and credit, clocks, resets and modes, size |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, frame formats and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the tests that cover them |
| [doc/implementation.rst](doc/implementation.rst) | Outline derivation, macro row, pins, power grid, scan, clock tree and flow settings |
| [doc/integration.rst](doc/integration.rst) | What the chip must do around the block, bump grid for the drop analysis |
| [doc/verification.rst](doc/verification.rst) | Testbench, reference model, runs, mutants, coverage and gate-level runs |
| [doc/checks.rst](doc/checks.rst) | The project's own checks: scan shift, four-state reset check, targets |
| [doc/models.rst](doc/models.rst) | Murphi models of the exchange lifecycle and the list pipeline |
| [doc/rtl_notes_exchange.rst](doc/rtl_notes_exchange.rst), [doc/rtl_notes_response.rst](doc/rtl_notes_response.rst) | Cycle-level design notes of the RTL |
| [runs/](runs/) | Run table and records |

## Tools

The project needs the machine's installed tools: Yosys (with read_slang),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, and `signoff`, the sign-off command, which
judges every result. Only `SIGNOFF PASS` from `signoff` is signed off. `make
model` also needs rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run` at every landing: `signoff run signoff/fcrsp_sched.toml --only lock,design,bench,mutants,coverage`, the flow through global placement (scan chains stitched) with the placement, floorplan and scan checks and their failure cases, and `signoff run --early` on that database |
| `make bench` | The testbench under `signoff` |
| `make model` | Both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | A0 flow stages, each from the database of the one before |
| `make global-place` | The flow through global placement with its checks, as CI runs it |
| `make b0` | The B0 ECO on the A0 final database (variant `b0`, `A0_VARIANT` names the A0 build): repair, whole-die route, then `b0-swaps` (threshold swaps on the routed database) and the finish; `b0-signoff` runs `signoff` on it with `signoff/fcrsp_sched_b0.toml` and the B0 checks |
| `make layout-image` | The placement picture by unit |
| `make rc-compare` | The global-route estimate of the detailed router's start database against the routed extraction, net by net |
| `make b0-guides`, `b0-guides-fails` | Every signal net of the A0 database has a global-route guide (needed by B0's whole-die route), and its failure case |
| `make figures FIGURES_STAGE=cts` or `final` | Slack, clock, hold-cell and B0 figures of a stage at each corner |
| `make checks`, `make checks-fail-cases` | The project's own checks on the final database, and their failure cases |
| `make views`, `make b0-views` | Hand-off views of A0 (`build/views/a0`) or B0 (`build/views/b0`) from the final database: GDS, LEF, netlist, SPEF, both SDCs and their resolved copies, a Liberty model per corner, setup, hold and transition reports per mode and corner, and the verdict of the configuration's last whole `signoff` run on that database (the target fails without one) |
| `make signoff` | Everything from a clean checkout: A0 to GDS, `signoff` and the project's own checks, then B0 and the same on it; `SIGNOFF_FLAGS=--record` records both runs in `runs/signoff.csv` |

Outputs go to `build/`.
