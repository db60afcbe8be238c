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

![placement of run r9: the macro row along the north edge and each unit's cells](runs/placed.png)

The picture shows run r9 after placement (RTL 216772a, flow of bf11ff3;
r10 starts from the same placed database), drawn by `make layout-image`
(`LAYOUT_IMAGE_DB` set to that database): the sixteen
macros in their row along the north edge with the channels between them, and
the standard cells coloured by unit. Gates that synthesis renamed take the
unit of most of their neighbours.

**Status: neither stepping is signed off.** The last whole `signoff` run is
that of r8 (RTL 216772a, detailed route stage of 3b46bfb, finished without
the routed repair stage as variant `noeco`, run at ae5836a), recorded in
`runs/signoff.csv`: `SIGNOFF FAIL`, open on `slack`: setup at SS -37.6 ps on
115 endpoints, almost all on the intake's bank buses, and hold in `shift` at
FF -0.1 ps on one endpoint (`presetn` to the APB reset synchronizer). The
clock-pin miss at TT is closed (59.2 ps against 60, r7: 110.7 ps) and its
pending row removed; `clocks` failed only on that row. Every other check
passed, `rtl` included. The global route read r8's bank-bus paths about
50 ps better than extraction did, so setup met there (+5.9 ps) and missed
after routing; the routed repair stage stopped on `RSZ-0074` and has never
finished (`runs/r8_route.rst`). B0 ran on r7's final database up to its
incremental route only. A later whole run, made for diagnosis and not
recorded, read r11's route without the routed repair (below). Every timing
and power figure rests on the typical-only SRAM views and is an estimate.

Run r9 (flow of bf11ff3, same RTL) carries a fix at each of r8's causes
(global-route layer capacitances 20% higher, hold from `presetn` in the
flow, padding around clock gates and clock buffers) and reached the end of
global route and the last repair before detailed routing: setup +9.3 ps and
hold +4.1 ps on the estimate, but 11 clock pins over 70 ps at SS (worst
172.3 ps), and its global-route stage took 2 h 31 min (`runs/r9_global_route.rst`).
Its detailed-route stage then ran from the same global route with the last
repair of d202d80 (clock pins judged at 65 ps at SS, slow tree nodes
upsized): no clock pin over 70 ps at SS (worst 66.9 ps), setup +9.5 ps, hold
+4.3 ps on the estimate. The router's markers stayed in one heap of frame
builder counters (860 of 899 after the sixth pass), where 740 hold cells
feed scan inputs. It was stopped in its tenth pass after 3 h 51 min (669
markers after the ninth; r8: 0 after its twelfth), since it could not end
within the session. No figure of r9 is routed or signed off
(`runs/r9_route.rst`).

The heap's cause is the scan stitch: chains are stitched by location at
placement, before the tree, so 16,196 of 21,609 links join flops of
different clock leaves, and 8,437 of r9's 9,881 hold cells sit on scan-input
paths. The tree stage now stitches the chains again by clock leaf before its
repair (b4f9014). Run r10 (r9's placed database, tree stage of b4f9014):
links between leaves 2,967, hold buffers 1,851 (r9: 5,365), setup +3.6 ps
and hold +8.9 ps after the tree stage (r9: +3.8 and +5.8 ps); the project's scan
shift check passes through all 16 chains on that database. r10's second
global route (2 h 16 min) ended with setup -20.3 ps on one endpoint and hold
+0.2 ps on the estimate, with 2,209 hold cells (r9: 9,881) and 17 in r9's
heap (r9: 771). Its last repair before detailed routing first stopped on
`GRT-0228` after its setup repair removed a buffer inside the incremental
route; from 79d9847 it removes none, and it then left setup -0.02 ps, hold
+8.9 ps, no data pin over slew and no clock pin over 65 ps at SS (worst
64.9 ps). Its detailed route (14 threads), started again from that global route,
repeated the first two counts (69,898 and 14,428) and went down to 55
markers after its 14th pass (r9: 669 after its ninth, r10 316); its tail
passes keep fewer than two of the 14 threads busy, and it did not end
within the working time, so r10 has no routed database (`runs/r10_route.rst`).

The markers that stay sit along the south edge, on the clock nets of split
clock gates and of the frame builder's counter gates. The tree builder,
finding every clock net by itself, had built a tree below each of the 1,368
gates and gate copies (a BUFx12 root and two BUFx12 for about 12 registers:
5,391 buffers, 1,100 um2). From f14619b the tree is
built from the two clock ports only, each gate drives its registers itself,
split also by span (40 um) and placed at their centre, and is sized up to
ICGx5 where its registers see a slow clock. Run r11, the tree stage on r9's
placed database with this change, is in `runs/r11_clock_tree.rst`. Its
global route (flow of e45a68b, 8 threads) took 1 h 46 min and ended with
setup +23.1 ps and hold +9.9 ps on the estimate (r10: -20.3 and +0.2 ps).
The last repair before detailed routing sized the gates in one window, with
rounds judged on the placement estimate, and left 1,616 clock pins over
65 ps at SS; from 172ab86 it sizes the gates round by round on the global
routes, parts a gate still slow at ICGx5 in two, and then mends the leaves
that feed them: 4 clock pins over 65 ps at SS (worst 66.0 ps), setup
+10.9 ps, hold +9.9 ps, no data pin over slew (`runs/r11_route.rst`). Its
detailed route (14 threads, ended after seven passes so that its database is
written within the working time) ran the seven passes in 59 minutes (r10:
2 h 39 min) down to 15 markers: the tail of r10 is gone.

A diagnostic `signoff` run on r11's route finished without the routed
repair (variant `r11n`, not recorded, so no sign-off of A0) met setup at SS
for the first time on a routed database: func setup +29.8 / +250.0 /
+306.4 ps at SS / TT / FF, hold +6.5 / +3.1 / -1.4 ps, shift hold at FF
-1.4 ps on one scan input, `clocks` and `electrical` passing. It failed on a
fault of the tree stage: the tree builder had left two clock-gate copies on
no clock net, so 25 registers had no clock (`structure`, `crossings`,
`equiv`, `constrained`, `rtl`, `gatesim`, `power`, `ir`), and on 3 of the
route's 15 markers (`routing`, `lvs`). From ac7ed08 the tree stage connects
such a pin to its nearest clock net (0 of 23,304 clock pins left on no net
when run again on r9's placement). The routed repair stage on r11 inserted
22 hold buffers and then restarted its route on pins without access points
(`DRT-1231`), as on r7; from 7dfd8f3 it routes the whole die after its
repair, which on r11 had not ended when the work was landed.

**RTL freeze** was declared at the RTL of 12490ea. Two changes followed. The first, with
its reason from the r6 sign-off setup report at SS: the scheduler's head
fields take a load enable instead of a clock gate (c2af1df), because the
gate's enable, settled late by the append condition, failed setup against the
gate's early clock pin on 22 gates and at least 29 of their split copies. Behaviour is
unchanged and the bench passes. The second, with its reason from r7's
routed setup report: the frame builder's statistics counters count one cycle
after the frame end, from a register (216772a), since synthesis folded the
late count enable from `mac_ready` into their carry chain; an APB read in the
cycle after a frame end sees the old count, and the bench passes. The frozen
RTL is now that of 216772a; a later change needs a reason from a report, a
review or a failing test.

The block is flat, so `signoff` judges one level and no flat-timing script
across levels is needed.

## Targets and results

A0 figures are from the whole `signoff` run on r8 (`noeco`, run at
ae5836a, recorded) unless the cell names another run; r7 figures are given
where they show the change. B0 figures are from the trial of `make b0-repair`
on r7's final database (at 216772a; flow/b0_eco.tcl of d5378f2), after its
repair and before its detailed route, on estimated parasitics for the changed
nets; B0 has no routed database yet. Records: `runs/r8_route.rst`,
`runs/r7_routed_repair.rst`.

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 880 MHz (1.136 ns), setup uncertainty 34 ps | `func`: -37.6 ps (115 endpoints, TNS -936 ps, the intake's bank buses), **miss** (r7: -12.8 ps on 6); +251.9 ps at TT, +310.9 ps at FF | -9.9 ps (estimate, on r7) | r8 sign-off; B0 trial on r7 |
| Hold | 0 or better; uncertainty 5 ps (A0), 10 ps (B0) | `func`: +17.7 ps SS, +9.9 ps TT, +5.0 ps FF; `shift` at FF -0.1 ps on one endpoint, **miss** | +7.2 ps SS, +5.0 ps FF (estimate, on r7) | r8 sign-off; B0 trial on r7 |
| Scan shift timing | 100 MHz, 40% port budgets | setup met by 767 ps or more at every corner; hold as above | shift paths are held in the hold figures above | r8 sign-off; B0 trial on r7 |
| Transition | data 150 ps (A0), 100 ps (B0); clock 100 ps | no data pin over (worst 132.9 ps at SS) | 0 data pins over 100 ps (753 at SS before); 2 clock pins over 100 ps at SS (119.7 ps) on r7's frozen tree | r8 sign-off; B0 trial on r7 |
| Clock pins at TT | 60 ps | 59.2 ps worst of 21,625 pins, none over (r7: 110.7 ps on 6) | frozen | r8 sign-off |
| Port buffers | a buffer at every switching port | every port has one | frozen | r8 sign-off |
| DRC, LVS | clean | 0 violations; LVS passes (metal traced to cell pins, no device deck for ASAP7) | not run | r8 sign-off |
| Static IR drop | at most 3% per rail, 1.5 mW per macro | 2.48% on VSS (17.4 mV), 2.07% on VDD (r7: 2.36%) | not run | r8 sign-off |
| Power | reported | 81.4 mW in the bench workload at TT | not run | r8 sign-off |
| SLVT share | at most 35% of instances | 4.41% | 3.85% on the r6 trial | r8 `make checks` (`targets`); B0 trial on r6 |
| Utilization | 53% at the start | 52% at the floorplan, 63.7% routed | frozen outline | r8 |
| Outline | about 4.5:1, die 48,000 to 49,900 um2 | die 461.16 by 105.84 um (48,809 um2), core 4.50:1 | frozen | r7 sign-off |
| Pins | MAC north, completion and command receiver south, APB, clocks and resets west, scan east | every port on its edge | frozen | r7 `targets` |
| Layers | signals M1 to M7, M8 and M9 power | no signal wire on M8 or M9 (`routing` passes) | guides on M1 to M7 only | r7 sign-off |
| Hold-cell share | at most 10% of cell area after B0 | 5.26% | 5.65% on the r6 trial | r8 `targets`; B0 trial on r6 |
| B0 disturbance | at most 3% of instances | 782 projected touches, 0.64% | 952 touched on r7 (931 added, 21 resized), 0.79% | r8 `targets`; B0 trial on r7, `b0-touched` |
| Zero FCP_RSP rate | 5 cycles a frame | 5 | same RTL | bench `workload` |
| ERSP rate | 7 cycles a frame | 7 | same RTL | bench `workload` |
| Idle latency | at most 12 cycles | 10 | same RTL | bench `workload` |
| Placed instances | about 48,000 in the requirements; 120,000 at `LOGINS` = 48 as specified (within a quarter) | 121,521 without taps and fill, 1.01 times the corrected estimate | 952 cells more on r7 | r8 sign-off; B0 trial on r7 |
| Synthesized cells | at most 184,000 | 95,162 (r7: 94,670) | same netlist | r8 synthesis (`runs/r8_global_route.rst`) |
| Function | bench, coverage, mutants | 16 of 16 bench items, coverage and mutants pass | same RTL | r8 sign-off |
| Netlist checks | `equiv`, `rtl`, `gatesim`, `lvs`, `structure`, `crossings` | all pass on the final netlist | not run | r8 sign-off |
| Project checks | scan shift, reset check, targets | shift through 16 chains PASS, reset check PASS (9 control outputs; 4 data outputs not exercised), targets 5 pass | touch count on the r7 trial | r8 `make checks FLOW_VARIANT=noeco`; B0 trial on r7 |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: open `slack` (setup at SS, hold in `shift` at FF); `clocks` failed only on its stale pending row, now removed | not run | r8 sign-off |

## Open items

* A0 setup at SS: -37.6 ps on r8, 115 endpoints on the intake's bank buses.
  The global-route estimate reads signal nets 8 to 35% under their extracted
  capacitance and clock nets over it, so these paths met by +5.9 ps before
  routing and lost about 50 ps after it. From r9 the global-route layer
  capacitances are 20% higher (`flow/rc.tcl`): r9 read -128 ps before its
  global-route repair and +9.3 ps after the last repair; r10 -0.02 ps after
  its last repair. r11, routed, met it by +29.8 ps at SS in a diagnostic
  sign-off run without the routed repair (25 registers untimed, see
  above); no recorded run has met it yet. Whether 20% is right waits for
  `make rc-compare`, which needs the routed repair stage's extraction. The same
  20% on the placement estimate stopped r9's first start in the tree stage
  (-36 ps on 907 endpoints) and was taken back. r7's counter miss is gone
  with the RTL of 216772a.
* A0 hold in `shift` at FF: -0.1 ps on `presetn` to the APB reset
  synchronizer's first stage. Cause: the flow never checked hold from
  `presetn`, because the functional mode has none; from r9 it checks it as
  in shift (+28.0 ps at FF on r9's global route), not yet routed. On r9's
  global route one scan link (`g_login[33]` to `g_login[35]` `head_ptr[1]`)
  stayed at -12.2 ps through 50 minutes of hold repair; the last repair
  before detailed routing left hold at +4.1 ps.
* Clock pins: the last repair before detailed routing moved, parted and
  upsized clock leaves on r8 (clock pins at TT 110.7 -> 59.2 ps) but also
  parted three tree nodes. It now takes true leaves only (ae5836a), and on
  r9 this left 11 clock pins over 70 ps at SS (worst 172.3 ps at
  `clock_gate_split_531/CLK`, behind `clkbuf_leaf_48_clk`, which drives
  three clock gates over 147 um, two macro clock buffers and a delay buffer
  and so is no true leaf); sign-off's clock-pin class would miss again. The
  script now also gives far groups of such a node's own sinks a copy of it
  and parts leaves over 40 um (was 60): 10 pins over 70 ps at SS, worst
  81.3 ps, three clock gates beside a BUFx4 node. From d202d80 the last
  repair judges at 65 ps (r8's 70 ps left 0.8 ps inside sign-off's 60 ps at
  TT) and upsizes such nodes too: on r9, worst 66.9 ps at SS before routing,
  on r10 64.9 ps. Not yet routed or read at TT. From r11 each clock gate
  drives its registers itself; the tree stage sizes slow gates up to ICGx5,
  and the last repair (172ab86) sizes them on the global routes and parts a
  gate still slow at ICGx5 in two: on r11, 4 clock pins over 65 ps at SS
  before routing (worst 66.0 ps), and `clocks` passed on r11's route in the
  diagnostic sign-off run (r11n). The tree
  stage's own leaf split parts a leaf once at its middle sink, which can
  leave a half as wide as before.
* The routed repair stage never finished. On r7 this router routed the whole
  die again after any change (15 to 20 minutes a pass at 14 threads) and
  stopped on pins of untouched nets that had lost their access points
  (`DRT-1231`); on r8 the stage stopped in its slew repair on `RSZ-0074` (a
  net whose global route reaches one of its two pins). Neither cause is
  found; from r9 the stage times the nets it edits on placement estimates,
  which need no global route. On r11 it ran for the first time past its
  repair (22 hold buffers, no setup repair needed) and then restarted its
  route twice on pins of untouched cells without an access point
  (`DRT-1231`), each start a pass over the whole die; it had not ended when
  the work was landed. From 7dfd8f3 it strips every signal wire after its
  repair and routes the whole die on the guides, as B0 does; on r11 its
  first pass ended with no `DRT-1231` (65,023 markers in 17 minutes, as the
  detailed-route stage's first), and it was stopped in its second pass
  when the work was landed. Its count of nets whose wires it removed read 0
  after inserting 22 buffers, since the 22 nets they split had already
  lost their wires (they are routed again). The stage
  returns at once when the routed database needs no repair, which would
  also leave markers of a route ended early in place.
  B0's ECO now strips every signal wire after its repair and routes the
  whole die on the guides (`B0_ROUTE_ALL`, 09b0b2b), not yet run; it first
  checks that every signal net has a guide (`make b0-guides`: 0 of 123,991
  without on r9's global route; the failure case passes). Whether a final
  A0 database keeps every guide is not yet known.
* Hold margin for B0: r8's routed hold is +5.0 ps at FF in `func`, short of
  the 10 ps margin that the routed repair was to restore; the B0 trial on r7
  reached +5.0 ps at FF with B0's 10 ps uncertainty.
* `make signoff` from a clean checkout takes longer than a working session:
  about six hours for A0 on r8 (global route 72 minutes, detailed route 3 h
  28 min at 14 threads), and r9's global route took 2 h 31 min (slew repair
  60 minutes for 6,161 buffers and hold repair 50 minutes on the higher
  estimate), before B0's ECO and its route. Release 1.0 needs it shorter.
  Most of r9's hold cells sat on scan links between clock leaves; with the
  chains stitched by leaf (b4f9014) the tree stage of r10 placed 1,851 hold
  buffers instead of 5,365, and r10's global route took 2 h 16 min (hold
  repair 20 minutes, slew repair 72 minutes for 6,205 buffers). r10's
  detailed route still had 55 markers after 14 passes and over 5 hours,
  its last markers beside the trees that the builder put below the clock
  gates; r11 builds none, and its global route took 1 h 46 min (slew
  repair 61 minutes for 6,099 buffers, hold repair 12 minutes for 153);
  its detailed-route stage took 72 minutes (seven passes, ended by a set
  end with 15 markers; r8: 3 h 28 min to 0 markers). The whole A0 flow from
  the tree stage to sign-off would now fit a working session, if the
  routed repair stage ends.
* B0: the limits of the lock are A0's; the B0 configuration cannot tighten
  the data transition or the hold uncertainty, so both come from the B0
  constraints (`eco/b0_constraints.patch`), which `signoff` times with. B0 has
  no routed database, views or sign-off run yet.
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
| `make b0` | The B0 ECO on the A0 final database (variant `b0`); `b0-signoff` runs `signoff` on it with `signoff/fcrsp_sched_b0.toml` and the B0 checks |
| `make layout-image` | The placement picture by unit |
| `make rc-compare` | The global-route estimate of the detailed router's start database against the routed extraction, net by net |
| `make b0-guides`, `b0-guides-fails` | Every signal net of the A0 database has a global-route guide (needed by B0's whole-die route), and its failure case |
| `make figures FIGURES_STAGE=cts` or `final` | Slack, clock, hold-cell and B0 figures of a stage at each corner |
| `make checks`, `make checks-fail-cases` | The project's own checks on the final database, and their failure cases |
| `make views`, `make b0-views` | Hand-off views of A0 (`build/views/a0`) or B0 (`build/views/b0`) from the final database: GDS, LEF, netlist, SPEF, both SDCs and their resolved copies, a Liberty model per corner, setup, hold and transition reports per mode and corner, and the verdict of the configuration's last whole `signoff` run on that database (the target fails without one) |
| `make signoff` | Everything from a clean checkout: A0 to GDS, `signoff` and the project's own checks, then B0 and the same on it |

Outputs go to `build/`.
