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

![placed layout, run r6](runs/placed.png)

**Status: not signed off.** The block is placed, clock-tree synthesized and
globally routed (run r6, commit 7f2568c). Detailed routing of r6, fill, GDS
and a whole `signoff` run on the routed database are open. The figures below
come from the runs named in each row. Every timing figure rests on the
typical-only SRAM views and is an estimate.

**RTL freeze** is declared at the RTL of 12490ea. On the globally routed r6
netlist, `signoff`'s `equiv`, `rtl`, `gatesim`, `structure` and `crossings`
checks pass, and setup and hold close in the flow, so no run calls for an RTL
change. A later RTL change needs a reason from a report, a review or a failing
test. The remaining miss that the RTL sets, the instance count, follows from
the flops that the specification needs and stays listed.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 880 MHz (1.136 ns), setup uncertainty 34 ps | Setup WNS +3.8 ps, TNS 0 at global route (flow SDC) | r6 global route |
| Hold, A0 | 0 or better at SS and FF, uncertainty 5 ps | Hold WNS -0.6 ps at global route, before detailed routing | r6 global route |
| Placed timing at SS | within about 5% of the period | WNS +19.9 ps, TNS 0 (`func`, ideal clocks) | r6 placement |
| Transition | 150 ps data, 100 ps clock | No slew miss after repair at global route; clock pins over 75 ps at SS resized | r6 global route |
| Clock pins at TT | 60 ps (sign-off) | 97.8 ps before leaf sizing, not yet measured after | r5 clock tree |
| SLVT share | at most 35% of instances | 3.81% | r6 global route, `make targets` |
| Outline | about 4.5:1 | core 456.84 by 101.52 um, 4.50:1 | r6 |
| Utilization | 53% at the start | 54.2% at the floorplan (sizing), 56.5% placed, 63.0% after repair at global route | r6 |
| Pins | MAC north, completion and command receiver south, APB, clocks and resets west, scan east | every port on its edge (`check_floorplan`) | r6 placement |
| Layers | signals M1 to M7, M8 and M9 power | `MAX_ROUTING_LAYER` M7, grid on M8 and M9 | r6 |
| Static IR drop | at most 3% per rail, 1.5 mW per macro | not yet measured (needs the routed database) | |
| Hold buffers after B0 | at most 10% of cell area | 5.57% at global route (A0, before B0) | r6 global route, `make targets` |
| B0 disturbance | at most 3% of instances | 41 projected touches, 0.03%, placement parasitics | r6 global route, `make targets` |
| Zero FCP_RSP rate | 5 cycles a frame | 5 | bench `workload` |
| ERSP rate | 7 cycles a frame | 7 | bench `workload` |
| Idle latency | at most 12 cycles | 10 | bench `workload` |
| Placed instances | about 48,000 | 103,780 (2.16 times), **miss** | r6 placement |
| Synthesized cells | at most 96,000 | 92,139 | r6 synthesis |
| Function | bench, coverage, mutants | 16 of 16 bench items, 99.6% lines and branches, 28 of 30 and 20 of 20 mutants | CI on a clean checkout of f7ff8c2 |
| Netlist checks | `equiv`, `rtl`, `gatesim`, `structure`, `crossings` | all pass on the globally routed netlist in place of the final one | r6 global route |
| Sign-off | `SIGNOFF PASS` | not yet run on a routed database | |

## Open items

* Detailed routing, fill, GDS and the whole `signoff` run of r6 (the r5
  detailed route was stopped after its first pass to free its cores).
* The placed instance count is 2.16 times the plan's 48,000 at the least
  `LOGINS` (48). The flops that the specification needs set it: the pool's
  free-list ring (4,608), the scheduler's per-login state (5,084) and the
  intake queues (4,557). It stands in `signoff/pending`.
* Clock-pin slew at TT after the leaf sizing, IR drop, power and the routed
  B0 projection are not yet measured.
* The project's own checks ran on the globally routed r6 database in place of
  the final one: the scan shift through all 16 chains and the four-state reset
  check pass, and the targets read as in the table. They have not run on a
  final database.
* Detailed routing of r6 reached 57,911 markers after its first pass and did
  not finish in its session. Whether the trunk's spacing rule on M2 and M3
  slows it has not been checked.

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
| `make ci` | The test command, run by `.ci/run` at every landing: `signoff run signoff/fcrsp_sched.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its checks and their failure cases, and `signoff run --early` on the placed database |
| `make bench` | The testbench under `signoff` |
| `make model` | Both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, each from the database of the one before |
| `make figures FIGURES_STAGE=cts` or `final` | Slack, clock, hold-cell and B0 figures of a stage at each corner |
| `make checks`, `make checks-fail-cases` | The project's own checks on the final database, and their failure cases |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff` and the project's own checks |

Outputs go to `build/`.
