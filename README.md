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

![layout of run r13: the macro row along the north edge and each unit's cells](runs/r13_final.png)

The picture shows the final database of run r13 (RTL 9ccbccc, routed repair
and finish of c676a6f), drawn by `make layout-image` (`LAYOUT_IMAGE_DB` set
to that database): the sixteen macros in their row along the north edge with
the channels between them, and the standard cells coloured by unit. Gates
that synthesis renamed take the unit of most of their neighbours.

**Status: release 1.0's A0 and B0 databases of the current RTL were
signed off and pass the release bars. B0 is open on a report from two other
machines: `make signoff` from a clean checkout of 771873b failed B0's
sign-off there on one pin's slew (100.3 ps at SS), one short between a
kept clock wire and a signal net, and the touched share's record (1.137%
against 1.0959%), listed in `signoff/pending` with their figures. The same
build from a clean checkout on this machine gave release 1.0's B0, whose
sign-off passed with every recorded figure under 771873b's empty pending
list, and fails on the six rows alone under this commit's (record
`runs/r13_rebuild.rst`); why the two builds differ is not known.** Run r13
laid out the RTL of 9ccbccc, in which five faults seen at the block's ports
were mended, each with a bench test that failed before (d3ed91c). The whole
`signoff run signoff/fcrsp_sched.toml --record` on r13's final database
(signoff 1.6d, run at c676a6f in a clean clone, recorded in `runs/signoff.csv`) gave
`SIGNOFF PASS fcrsp_sched: 28 passed` (not applicable: frozen, antenna,
rebuilt, levels, faults, record), with `signoff/pending` empty, and
`signoff run --release` on the same database (run at 70457ff) gave
`SIGNOFF PASS fcrsp_sched: 29 passed`. The project's own checks passed on
it (`make checks checks-fail-cases`: scan shift through 16 chains,
four-state reset check, targets 5 pass, and each failure case rejected).
The routed repair parts slow nets of the clock tree and moves a slow
port's buffer toward its pin (36752ff, c676a6f), which r13's first
sign-off had failed on (record `runs/r13_route.rst`).

B0 from r13 keeps every clock net's A0 wires (all 2,633 compared by
`b0-touched`). After its whole-die route, a routed ECO gives slow output
ports a second buffer and routes the nets of the router's spacing markers
again (86cffbd, 928c096), and a pin-access ECO routes again the nets of
the cells at a marker between a signal wire and a kept clock wire
(b4f32a9), which removed the one short that the routed ECO had laid at a
pin under a kept clock wire. The whole `signoff run
signoff/fcrsp_sched_b0.toml --record` on B0's final database (run at
2ffee14 in the clean clone, recorded) gave `SIGNOFF PASS fcrsp_sched_b0:
29 passed`, `signoff run --release` on it (run at 540afbe) gave `SIGNOFF
PASS fcrsp_sched_b0: 30 passed`, and `make b0-checks
b0-checks-fail-cases` passed (record `runs/b0_r13.rst`). Every timing,
power and IR figure rests on the typical-only SRAM views and is an
estimate.

Release 1.0 is made of these two layouts:

| Item | A0 | B0 |
|---|---|---|
| RTL | 9ccbccc | 9ccbccc |
| Final database | r13, `build/flow/results/asap7/fcrsp_sched/base/6_final.odb`, sha256 `7904389f5df9d192b515d47a789a5c920deb697692ea771d96cd1284e1a2bbf9` | `.../b0/6_final.odb`, sha256 `8743694f53e049d0418337981dcfa9c67e77256be185db96a09811a0ac03b30c` |
| Recorded sign-off | `SIGNOFF PASS`, 28 passed, at c676a6f | `SIGNOFF PASS`, 29 passed, at 2ffee14 |
| Release bars | `SIGNOFF PASS`, 29 passed, at 70457ff | `SIGNOFF PASS`, 30 passed, at 540afbe |
| Own checks | `make checks checks-fail-cases` | `make b0-checks b0-checks-fail-cases` |
| Hand-off views | `make views`, 31 files | `make b0-views`, 31 files |

The earlier sign-offs, of RTL 216772a, are the record of that design and
not of this commit: A0 run r12 (`SIGNOFF PASS fcrsp_sched: 28 passed`, run
at 5f7e3a3, `runs/r12_route.rst`) and B0 from it (`SIGNOFF PASS
fcrsp_sched_b0: 29 passed`, run at 3258e46, `runs/b0_r12.rst`). That B0
routed every clock net again, so its clock insertion delays were not A0's
(clock pins at TT 48.5 ps against 47.5 ps, port skew 27.2 against 26.8 ps),
which the frozen tree does not allow and which the sign-off's `frozen` table,
comparing the tree's cells and sinks, did not show.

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

A0 figures are from the recorded whole `signoff` run on r13's final
database (run at c676a6f, `SIGNOFF PASS`) unless the cell names another
source; the figures of `make checks` are from the same database. The bench
rows are of the current RTL and bench. B0 figures are from the recorded
whole `signoff` run on B0's final database from r13 (run at 2ffee14,
`SIGNOFF PASS`), and those of `targets` and `b0-touched` from `make
b0-checks` on the same database; the Run column names A0's source, and
B0's is the same kind. Records: `runs/r13_route.rst`, `runs/b0_r13.rst`,
`runs/runs.rst`.

| Target | Limit | A0 (r13, RTL 9ccbccc) | B0 (from r13) | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 880 MHz (1.136 ns), setup uncertainty 34 ps | `func`: +13.3 ps at SS (`g_bank[7].u_xt_bank.capture_valid` to `u_xt_return.return_data[9]`), +273.7 ps TT, +324.0 ps FF | `func`: +10.9 ps at SS (`u_frame_builder.sent_count[0]` to `g_bank[2].u_xt_bank.queue_data[0][44]`), +271.7 ps TT, +323.2 ps FF | r13 sign-off |
| Hold | 0 or better; uncertainty 5 ps (A0), 10 ps (B0) | `func` and `shift`: +9.4 ps SS, +5.0 ps TT, +0.6 ps FF (`xc_ready` to `u_cpl_intake.returned_valid`) | `func` and `shift`: +20.0 ps SS, +9.9 ps TT, +3.3 ps FF (`u_cpl_intake.link_data[55]` to `u_rsp_linker.app_dw2[23]`) | r13 sign-off |
| Scan shift timing | 100 MHz, 40% port budgets | setup +687.8 / +826.4 / +903.0 ps at SS / TT / FF; hold as above | setup +689.5 / +827.8 / +904.2 ps at SS / TT / FF; hold as above | r13 sign-off |
| Transition | data 150 ps (A0), 100 ps (B0); clock 100 ps | no pin over; worst data pin 131.4 ps at SS (`xc_xid[5]`) | no pin over; worst data pin 98.7 ps at SS (`place33965/A`) | r13 sign-off |
| Clock pins at TT | 60 ps | 48.3 ps worst of 21,671 pins | 47.3 ps worst of 21,671 pins (A0's wires; extraction beside new signal wires) | r13 sign-off |
| Port skew | port budgets | 24.6 ps at SS on `clk` (limit 56.8 ps) | 24.7 ps at SS on `clk` | r13 sign-off |
| Port buffers | a buffer at every switching port | every port has one | every port has one | r13 sign-off |
| DRC, LVS | clean | 0 violations (258 rules); LVS passes (metal traced to cell pins, no device deck for ASAP7) | 0 violations (258 rules); LVS passes | r13 sign-off |
| Static IR drop | at most 3% per rail | 2.36% on VSS (16.5 mV at `g_bank[0]`'s macro), 2.07% on VDD | 2.36% on VSS, 2.07% on VDD | r13 sign-off |
| Power | reported | 81.6 mW in the bench workload at TT | 81.7 mW | r13 sign-off |
| SLVT share | at most 35% of instances | 8.26% | 8.26% | r13 `make checks` (`targets`) |
| Utilization | 53% at the start | 55.3% at the floorplan, 61.0% routed | 61.3% routed | r13 floorplan check; `targets` |
| Outline | about 4.5:1, die 48,000 to 49,900 um2 | die 461.16 by 105.84 um (48,809 um2), core 4.50:1 | the same as A0 (`frozen`) | r13 sign-off |
| Pins | MAC north, completion and command receiver south, APB, clocks and resets west, scan east | every port on its edge | the same as A0 (`frozen`) | r13 `targets` |
| Layers | signals M1 to M7, M8 and M9 power | no signal wire on M8 or M9 (`routing` passes) | no signal wire on M8 or M9 | r13 sign-off |
| Hold-cell share | at most 10% of cell area after B0 | 1.03% | 1.04% | r13 `targets` |
| B0 disturbance | at most 3% of instances | 136 projected touches, 0.12% | 1,250 of 113,497 A0 instances touched, 1.10%; 2,633 clock nets with A0's wires | r13 `targets` |
| Zero FCP_RSP rate | 5 cycles a frame | 5 | 5 | bench `workload` |
| ERSP rate | 7 cycles a frame | 7 | 7 | bench `workload` |
| Idle latency | at most 12 cycles | 10 | 10 | bench `workload` |
| Placed instances | about 48,000 in the requirements; 120,000 at `LOGINS` = 48 as specified (within a quarter) | 113,481 without taps and fill, 0.95 times the corrected estimate | 114,703, 0.96 times the corrected estimate | r13 `targets` |
| Synthesized cells | at most 184,000 | 95,941 | 95,941 | r13 sign-off (`size`) |
| Function | bench, coverage, mutants | 16 of 16 bench items, coverage and mutants pass | 16 of 16 bench items, coverage and mutants pass | r13 sign-off (bench of d9dba74); `make function` on the bench of this commit |
| Netlist checks | `equiv`, `rtl`, `gatesim`, `lvs`, `structure`, `crossings` | all pass on the final netlist | all pass on the final netlist | r13 sign-off |
| Project checks | scan shift, reset check, targets | shift through 16 chains PASS, reset check PASS (9 control outputs; 4 data outputs not exercised), targets 5 pass, failure cases rejected | `b0-touched` PASS, targets 5 pass, failure cases rejected | r13 `make checks checks-fail-cases` |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 passed; with `--release`, 29 passed | `SIGNOFF PASS`, 29 passed; with `--release`, 30 passed | A0: r13 sign-off at c676a6f, release run at 70457ff; B0: sign-off at 2ffee14, release run at 540afbe |

## Open items

* B0 built by the committed flow from a clean checkout (`make signoff` at
  771873b) failed its sign-off on two other machines: a slew of 100.3 ps at
  SS at `_101163_/A2`, an M2 short between the kept clock wire of
  `clock_gate_split_net_514` and `net52304`, and 1.137% of A0's instances
  touched against the recorded 1.0959%. On this machine the same build,
  `make signoff` in a clean clone to A0's final database and then its
  remaining steps one by one, gave r13's A0 log lines through the routed
  repair and release 1.0's B0 log line for line, `SIGNOFF PASS fcrsp_sched:
  29 passed` and `SIGNOFF PASS fcrsp_sched_b0: 30 passed` under 771873b's
  empty pending list with every recorded figure equal, and passed the project's checks of both
  (`runs/r13_rebuild.rst`). `net52304` and `net53059`, the net on
  `_101163_/A2` here, are nets that B0's repair makes, and here they lie
  elsewhere, so the reporting machines' build differs from this one in B0's
  repair or before it. Their logs are not here, and the cause is not known;
  the six items stay in `signoff/pending`. With those rows, B0's sign-off of
  this machine's build reads `SIGNOFF FAIL` on the six rows alone ("nothing
  fails under the pending row"), so `make signoff` fails B0 both here and
  on the reporting machines until the builds agree. The routed swaps leave a pin over the
  slew limit with a warning (FLW-0991), and the pin-access ECO a short at a
  kept clock wire with a warning (FLW-0906), so the flow ends and sign-off
  is the first to fail on them.
* Release 1.0 was built in stages and not by one `make signoff
  SIGNOFF_FLAGS=--record` from a clean checkout, which does all of it: A0's
  stages took about 5 h 30 min on r13 (about 5 h 25 min in the rebuild),
  B0's about 3 h 30 min in the rebuild (about 4 h in stages), and the
  sign-off runs and checks about 2 h, so it does not fit in one working
  session unless the build folder survives between sessions. Its recorded
  B0 figures come from the stage-built database; the rebuild here gave the
  same figures.
* The hand-off views of release 1.0 were made in the clean clone (`make
  views` at c676a6f and `make b0-views` at 540afbe, 31 files each beside
  the PASS verdict of the stepping's recorded sign-off); views are not kept
  in the repository.
* B0's stages ran with the flows of several commits: `make b0` at c676a6f
  to the whole-die route, the routed ECO at 928c096, the pin-access ECO,
  swaps and finish at b4f32a9. From the fill stage's database on, the
  stages were run again at 18a9d5a in one chain and gave the same layout
  (DEF and netlist byte for byte, SPEF but for its date, GDS by KLayout's
  comparison; `runs/b0_r13.rst`). All of B0's stages were run again at
  771873b from A0's database in one `make b0` on this machine, and gave
  the same log lines and sign-off figures (`runs/r13_rebuild.rst`).
* Routed hold at FF on r13 is +0.6 ps, far under the 10 ps margin that the
  routed repair works to. The repair met hold on placement estimates for
  the 127 nets that it changed, and its whole-die route moved it (r12:
  +8.7 ps). With B0's constraints A0 reads -4.7 ps at FF (B0 start), which B0's
  hold repair must recover.
* The last repair before detailed routing still places its leaf copies
  without judging the net that feeds them; the routed repair mends such
  nets afterwards. The estimate from placement read r13's worst tree net at
  0.6 of its extracted slew, so tree nets are judged only on the extraction.
* The tree stage's hold repair ended at +7.7 ps on r12 and +9.2 ps on r13
  (margin 10 ps), and the tree builder's dropping of clock-gate sinks is
  mended, not traced.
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
| `make b0` | The B0 ECO on the A0 final database (variant `b0`, `A0_VARIANT` names the A0 build): repair, whole-die route, then `b0-route-eco` (second buffers on slow output ports, and the nets of the router's spacing markers routed again around blockages), `b0-pin-eco` (the nets of cells at markers between a signal wire and a kept clock wire routed again), `b0-swaps` (threshold swaps on the routed database) and the finish; `b0-signoff` runs `signoff` on it with `signoff/fcrsp_sched_b0.toml` and the B0 checks |
| `make layout-image` | The placement picture by unit |
| `make rc-compare` | The global-route estimate of the detailed router's start database against the routed extraction, net by net |
| `make b0-guides`, `b0-guides-fails` | Every signal net of the A0 database has a global-route guide (needed by B0's whole-die route), and its failure case |
| `make figures FIGURES_STAGE=cts` or `final` | Slack, clock, hold-cell and B0 figures of a stage at each corner |
| `make checks`, `make checks-fail-cases` | The project's own checks on the final database, and their failure cases |
| `make b0-checks`, `make b0-checks-fail-cases` | B0's own checks on its final database (`b0-touched`: A0 instances touched and every clock net's wires against A0; `targets`), and their failure cases, with the ECO stages' reader of the router's marker report |
| `make views`, `make b0-views` | Hand-off views of A0 (`build/views/a0`) or B0 (`build/views/b0`) from the final database: GDS, LEF, netlist, SPEF, both SDCs and their resolved copies, a Liberty model per corner, setup, hold and transition reports per mode and corner, and the verdict of the configuration's last whole `signoff` run on that database (the target fails without one) |
| `make signoff` | Everything from a clean checkout: A0 to GDS, `signoff` and the project's own checks, then B0 and the same on it; `SIGNOFF_FLAGS=--record` records both runs in `runs/signoff.csv` |

Outputs go to `build/`.
