# Merapi-JTX

`jtx` is the coherent joint-transmission expander of a distributed massive-MIMO
radio unit. For every subcarrier it applies the precoding weights of each
cooperating site to a four-layer vector for two antenna ports, rotates each port
sum by the site's phase and timing correction, and sends the samples out one per
cycle with a fixed latency. It also carries the 256-bit uplink bus across the
block. It is a flat ASAP7 block at 1.0 GHz with four sites and eight
`fakeram_256x128` SRAMs (two per site, ping-ponged by slot), handed to the SoC
top as GDS, LEF, Liberty, netlist, SPEF and SDC.

![floorplan](doc/images/floorplan.png)

The picture shows the placed cells of the routed block of release 1.1
(commit b2df6ba), coloured by unit: the row of eight SRAMs along the south
edge, two for each site, the four site lanes above them from west to east,
each site's bank logic beside its SRAM pair, the rotation loop and the phasor
generator between the lanes of sites 0 to 2, and the rotator along the north
edge above site 2. The pass-through registers of the uplink bus run between
the east SRAM pairs. It is drawn from the routed DEF by
`scripts/floorplan_picture.py` (`make picture`). The routed metals are drawn
in `doc/images/layout.png` by `scripts/layout_picture.py`.

## Targets and results

The block has two speed grades (configurations) with the same ports, pins,
outline, functions, modes and bench: `jtx`, the 1.0 GHz block of the
requirements, and `jtx_1g2`, the same block at 1.2 GHz (section Speed grade
1.2 GHz below). Figures come from the run of record of release 1.2:
`make signoff` on a fresh clone of commit e1dbdaa with an empty build
folder, which rebuilt both layouts and signed off `jtx` as full11 and
`jtx_1g2` as g-full2, one after the other (`runs/15-run-of-record-1.2.rst`).
Their figures equal those of full10 (release 1.1, whose layout `jtx` keeps
byte for byte) and of g-full1 (the grade's first whole run,
`runs/14-signoff-1g2.rst`). "checks" are
the own checks on the same layout (`make check-routed check-fanout-placed
scan-shift check-routed-faults reset-check check-floorplan equiv-final
feed-check`, and `check-dropin` for `jtx_1g2`), "bench" the testbench runs
inside sign-off. Limits are those of both grades unless a row says
otherwise.

| target | limit | `jtx` (1.0 GHz) | run | `jtx_1g2` (1.2 GHz) | run |
|---|---|---|---|---|---|
| verdict of the whole sign-off | SIGNOFF PASS | SIGNOFF PASS, nothing pending | full11 | SIGNOFF PASS, nothing pending | g-full2 |
| functional clock, setup slack at SS | 1.0 GHz (`jtx`), 1.2 GHz (`jtx_1g2`), slack >= 0 | +31.3 ps | full11 | +11.0 ps | g-full2 |
| hold slack at FF | >= 0 | +10.2 ps | full11 | +8.3 ps | g-full2 |
| scan shift clock, setup slack at SS | 100 MHz, slack >= 0 | +5.64 ns | full11 | +5.67 ns | g-full2 |
| latency, `lyr_valid` to last `smp_valid` | at most 24 cycles | 20 cycles | bench | 20 cycles | bench |
| subcarrier rate | one every 10 cycles | 10 cycles | bench | 10 cycles | bench |
| die area (goal) | at most 42,500 um2 | 39,616 um2 (243.8 x 162.5 um) | full11 | 39,616 um2, the same outline | g-full2 |
| outline and pins of the 1.0 GHz block (drop-in) | `jtx_1g2` only | - | - | equal, 1,018 of 1,018 pins | checks |
| static IR drop, block's share | at most 1.5% (10.5 mV) | 0.92% (6.45 mV) | full11 | 1.10% (7.72 mV) | g-full2 |
| clock pin slew at TT | at most 60 ps | 31.2 ps | full11 | 34.0 ps | g-full2 |
| port register skew | at most 30 ps | 10.6 ps | full11 | 15.4 ps | g-full2 |
| clock skew, latency | none given | 21.5 ps, 315 ps | full11 | 33.6 ps, 314 ps | g-full2 |
| cells after synthesis | at most 104,000 (about 52,000 planned) | 60,881 | full11 | 61,169 | g-full2 |
| SLVT share | at most 32% | 7.8% | checks | 5.6% | checks |
| datapath register fanout after placement | at most 24 loads, copies from placement | 21, from the copy stage | checks | 22 placed, 21 routed | checks |
| lane and rotator worst stages | within 200 ps | 865.3 to 905.2 ps, 39.9 apart | checks | 717.7 to 722.9 ps, 5.1 apart | checks |
| scan chains | at most 400 flops, one clock | 34 chains, 47 to 288 flops | checks | 34 chains, 47 to 338 flops | checks |
| scan shift through every chain | passes | passes | checks | passes | checks |
| routed netlist equal to the RTL | proved | proved, copies starting as their sources | checks | proved, the same way | checks |
| routing layers | signals M2-M7, clocks M4-M7, supplies M8-M9 | as limited | checks, full11 | as limited | checks, g-full2 |
| outline, utilization at floorplan | 1.5:1, 52% | 1.500, 52% (58.5% routed) | checks, full11 | 1.500, 52% (58.3% placed, 60.2% routed) | checks, g-full2 |
| DRC beyond a stock block, router violations | 0 | 0, 0 (85 of 425 windows a run) | full11 | 0, 0 (85 of 425 windows a run) | g-full2 |
| line and branch coverage | at least 90% | 100%, 99.0% | full11 | 100%, 99.0% | g-full2 |
| mutants caught | all | 100% | full11 | 100% | g-full2 |
| power (workload, TT), leakage | none given | 49.2 mW, 1.09 mW | full11 | 57.4 mW, 1.08 mW | g-full2 |

## Status

Both grades are signed off in release 1.2 (commit e1dbdaa). Its run of
record, `make signoff` on a fresh clone, ended SIGNOFF PASS for `jtx`
(full11) and for `jtx_1g2` (g-full2) with `signoff/pending` empty, and every
own check of both grades passed, the drop-in comparison of `jtx_1g2` with
the 1.0 GHz block's LEF among them; the release runs on the same clone
(`--release`) ended SIGNOFF PASS for `jtx` (release3) and `jtx_1g2`
(g-release1) (`runs/15-run-of-record-1.2.rst`). The RTL was frozen at commit f82d5ec and
changed twice since: at eb3e856, where the register copies left the RTL for
the copy stage of the flow (review case D1), and at a62cee6, where the
grade's stage cuts came in behind the define `JTX_1G2` for the stages that
the placed trial found over 833 ps (`runs/13-trial-1g2.rst`), leaving the
1.0 GHz netlist unchanged. An RTL change needs a reason from a report, a
review finding or a failing test.

Closed: the RTL at full size with its testbench, mutants and coverage, at
both grades; the routed layouts and the hand-off packages (`make handoff`,
read back in a fresh timing session); every sign-off check and every own
check of both grades; the register copies from the placement
(`runs/11-copies-from-placement.rst`); the findings of the reviews, listed
in `doc/design_review.rst`.

Open or partial, although sign-off passes:

- Sign-off's DRC draws 85 of the 425 windows of the die at each run. On the
  layout of `jtx` (release 1.1), draws of 45 further seeds together checked 347
  windows with no marker beyond the stock rules (`runs/08-drc-coverage.rst`).
  The 78 windows never drawn, 72 of them over the SRAM row, are listed there
  and have not been checked by the deck; the last draws added up to four
  windows each, three of them none. On the layout of `jtx_1g2`, the same
  45 seeds and the default draw of g-full1 together checked 351 windows with
  no marker beyond the stock rules (`runs/16-drc-coverage-1g2.rst`). The 74
  windows never drawn, 66 of them over the SRAM row, are listed there and
  have not been checked by the deck; the last draws added about 1.7 windows
  each, four of them none.
- The placed and routed netlists are proved equal to the RTL for power-up
  states in which each register copy starts as its source. A copy of a
  register without a reset may power up otherwise, and then differs from its
  source until the register is first loaded, where the RTL's value is unknown
  too. Sign-off's gate-level runs of the bench on the routed netlist start
  from three random states, in which copies start unlike their sources, and
  pass (full10). Sign-off compares the netlists with `scan_en` at 0 and leaves
  `scan_out` out; the scan shift simulation covers the chains. Sign-off's own
  RTL check rests 20 of 31,370 compare points (the phasor terms) on random
  cycles.
- SRAM timing and power are estimates: the SRAM has a typical-only timing
  view, and sign-off counts each SRAM at its Liberty power plus 1.5 mW.
- The Liberty views agree with flat timing of the routed block within 3.7 ps
  in `func`, but for `scan_in` (12.7 ps at SS, the port wire behind the pin,
  which the view holds as a lumped capacitance) and the resets (up to
  87.9 ps looser, since their bound ignores clock latency). In `shift` the
  views were not compared where flat timing stops at clock gates held open
  (run views2, `runs/10-view-comparison.rst`). The views of `jtx_1g2` agree
  within 4.8 ps in `func`, but for `lyr_data[75]` (10.5 ps tighter at SS)
  and `scan_in` (12.0 ps), the longest port nets, and the resets (54.0 ps
  looser), with `shift` compared as far as for `jtx`
  (`runs/14-signoff-1g2.rst`); `make views-compare` ends FAIL on these lines
  in both grades.
- The hand-off SDCs name register clock pins as the budgets' reference, so
  they serve a top that times the block from its netlist and SPEF; a top that
  uses the Liberty views sets its own port constraints. The pins are chosen
  with the slow and fast corners loaded together, where sign-off chooses them
  a corner at a time; read against the SDC of the design, slack moved by up
  to 4.6 ps in release 1.0 (hold in `shift`, `runs/09-run-of-record.rst`). The
  read-back of `make handoff` judges reading, linking and constraint coverage
  at the slow corner only, and its slack uses the flow's SPEF, not sign-off's
  extraction.

Departures from the plan:

- Four sites give 60,881 cells after synthesis, against the planned 52,000.
  The requirements fix eight SRAMs, so `SITES` stays 4, though three sites
  came nearer the cell count at the trial (`runs/01-trial-sites.rst`).
- The chain count is 34, not the 23 fixed at the trial. Release 1.0 wrote the
  register copies into the RTL, which raised the register count, and the
  count stays at 34 so that the block's ports do not change.
- The grid has no M8 mesh over the logic. The M9 straps reach the rails by
  via stacks, and M8 runs only over the SRAM row.

## Speed grade 1.2 GHz (`jtx_1g2`)

The project has a second configuration, the speed grade `jtx_1g2`: the same
block at `clk_core` 833 ps (1.2 GHz), with the same ports, functions, modes
and bench, in the 1.0 GHz block's outline and pin places
(`signoff/jtx_1g2.toml`, `designs/jtx_1g2.json`, limits
`signoff/jtx_1g2.limits.toml`). Its define `JTX_1G2` turns on the changed
stages (specification, section Speed grade 1.2 GHz); without it the RTL
gives release 1.1's netlist byte for byte, so `jtx` keeps release 1.1's
layout. Every make target takes `GRADE=jtx` (the default) or
`GRADE=jtx_1g2`, with a build folder of its own.

![floorplan of jtx_1g2](doc/images/floorplan_jtx_1g2.png)

The picture shows the placed cells of the grade's routed block (the layout
of g-full1 and of release 1.2), drawn as the 1.0 GHz block's picture is
(`make picture GRADE=jtx_1g2`). The floorplan is that of `jtx`: the lanes
are larger (43.2% of each lane region against 39.5%), since the vector copy
holds the Booth digits and stage 1 holds a third row.

Status of the grade:

- Closed: the placed trial (`runs/13-trial-1g2.rst`). The grade keeps the
  1.0 GHz schedule at the ports (last sample in cycle 20), since the locked
  bench reads the same cycle-by-cycle case files for both grades (review
  case E6); it moves work between the lane's stages, takes the Booth digits
  into the lanes' vector copies, adds a split stage to the rotator with the
  rounding in its output register, and takes the phasor generator's terms in
  two stages. Every bench run passes at 833 ps with latency 20.
- Closed: the grade's layout and sign-off (`runs/14-signoff-1g2.rst`). The
  layout of trial 4 signs off at 833 ps in g-full1 and, rebuilt from a
  fresh clone, in g-full2 and g-release1 (setup +11.0 ps at SS, hold
  +8.3 ps at FF), in the 1.0 GHz block's outline with 1,018 of 1,018 pins
  equal to release 1.1's LEF, and passes every own check; its hand-off
  package reads back (`runs/15-run-of-record-1.2.rst`). The grade's own checks found the routed check's stage
  bound blind to the grade's rounding stage, which now counts.
- Missed: the aim of placed setup within 5% of the period (-42 ps) before
  the clock tree. The adopted trial placed at -73.3 ps before repair and
  -55.3 ps after the placement's repair (3 endpoints of the lane's stage 2,
  a chain of five FAx1 full adders); the tree's repair took it to +14.9 ps,
  and the routed block signs off. Barring the full adder met the aim
  (-3.7 ps) but gave 80,675 cells and a placed core of 64.4%, over the
  floorplan check's 62%, and was not adopted.
- Open: 74 windows of the grade's layout not reached by the 45 further DRC
  draws (Open or partial, above).

## Releases

A release is named by its commit. Its run of record is `make signoff` on a
fresh clone of that commit with an empty build folder, and its release run is
`signoff run signoff/jtx.toml --release` on the same clone (from release
1.2, also `signoff run signoff/jtx_1g2.toml --release`). The hand-off
package is built by `make handoff` (and `make handoff GRADE=jtx_1g2`) from
that layout: GDS, LEF, Liberty at SS,
TT and FF, the flat netlist, SPEF, and an SDC for `func` and `shift`, with a
MANIFEST of checksums. `doc/integration.rst` describes each view and what it
leaves to the SoC top.

| release | commit | run of record | release run | what changed |
|---|---|---|---|---|
| 1.0 | e59ab5d | full8, SIGNOFF PASS (`runs/09-run-of-record.rst`) | release1, SIGNOFF PASS, nothing pending | first release |
| 1.1 | 78ef64f | full10, SIGNOFF PASS (`runs/12-run-of-record-1.1.rst`) | release2, SIGNOFF PASS, nothing pending | register copies from the placement, not the RTL (7,826 registers and 1,736 copies, was 12,373); die 39,616 um2 (was 42,438); views written with the tree built and compared with flat timing; DRC windows drawn on the new layout |
| 1.2 | e1dbdaa | full11 (`jtx`) and g-full2 (`jtx_1g2`), both SIGNOFF PASS (`runs/15-run-of-record-1.2.rst`) | release3 (`jtx`) and g-release1 (`jtx_1g2`), SIGNOFF PASS, nothing pending | the speed grade `jtx_1g2` at 833 ps beside `jtx`, a drop-in with the same outline, pins, latency and chains (stage cuts behind `JTX_1G2`, `runs/13-trial-1g2.rst`); `jtx` unchanged, its layout byte for byte release 1.1's; the routed check bounds the grade's rounding stage |

Releases 1.0 and 1.1 stay buildable from their commits (release 1.1 was
built again from 78ef64f on this release's machine, `runs/14-signoff-1g2.rst`).

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: schedule, arithmetic, banks, loop, floorplan, clocking, grid, scan, fanout |
| `doc/interface.rst` | ports, registers, outcomes where requests meet, resets |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/verification.rst` | reference model, bench cases and runs |
| `doc/integration.rst` | the speed grades side by side; hand-off views, pins, budgets, clocks, resets, supply, scan and power for the SoC top |
| `runs/` | the runs table and a record of each run that decided something (`13-trial-1g2.rst`: the 1.2 GHz grade's placed trials; `14-signoff-1g2.rst`: its layout and sign-off; `15-run-of-record-1.2.rst`: release 1.2; `16-drc-coverage-1g2.rst`: its DRC draws) |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, regenerates the bench cases and compares them with
the committed ones, checks the generated phasor table and checks that no file
outside `tools/` names one of its programs. Then, for each grade (`jtx`, then
`jtx_1g2`), it runs every bench run and the four-state reset check in the
simulator, runs sign-off's lock, design, bench, mutant and coverage checks,
synthesizes and places the block, checks the placed design's constraints,
macros and supplies, checks that the register copy stage fails on a register
that it leaves over the limit, proves the placed netlist equal to the RTL,
runs sign-off's early checks on the placed DEF, and checks the floorplan (and
that this check fails on a broken DEF); for `jtx_1g2` it also compares the
placed outline and pins with those of `jtx` (and sees that comparison fail on a moved pin). On a clean
checkout of commit 1675653, with an empty `HOME`, `.ci/run` passed in 13.9
minutes on eight threads for both grades, with nothing else running on the
machine but a DRC coverage count in its first two minutes (commit 95e9861,
one grade: 4.8 minutes). On the machine that replaced it (15 cores, 47 GB), a clean
checkout of commit 7edf57e passed `.ci/run` in 24.0 minutes with an empty
`HOME` and nothing else running.

Other targets: `make sim` (bench runs), `make place`, `make final` (routed
layout and GDS), `make equiv-final` (the routed netlist against the RTL), `make views` (LEF and Liberty), `make signoff` (the layout,
the whole sign-off run and the own checks), `make handoff` (the hand-off
package and its read-back), `make views-compare` (the Liberty views against
flat timing of the routed block), `make picture` and `make pin-table` (the README's
picture and the integration notes' pin table, from the routed layout). The build folder `build/` should
be a link to a folder outside the checkout, such as one under `/var/cache`.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
machine's synthesis, layout, simulation and equivalence programs, which are
named only in `tools/` (see `tools/README.rst` for versions and the step each
runs). OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD,
Verilator, KLayout and Python 3 are used as installed.
