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

Figures come from the run of record, full8: `make signoff SIGNOFF_FLAGS=--record`
on a fresh clone of commit e59ab5d with an empty build folder, so that the
layout, the whole sign-off run and the project's own checks were all rebuilt
from committed files (`runs/09-run-of-record.rst`). The RTL is that of commit
f82d5ec, where it was frozen. "checks" are the own checks inside that run
(`make check-routed check-fanout-placed scan-shift check-routed-faults
reset-check check-floorplan feed-check`), "bench" the testbench runs inside
sign-off.

| target | limit | measured | run |
|---|---|---|---|
| verdict of the whole sign-off | SIGNOFF PASS | SIGNOFF PASS, nothing pending | full8 |
| functional clock, setup slack at SS | 1.0 GHz, slack >= 0 | +32.5 ps | full8 |
| hold slack at FF | >= 0 | +5.8 ps | full8 |
| scan shift clock, setup slack at SS | 100 MHz, slack >= 0 | +5.65 ns | full8 |
| latency, `lyr_valid` to last `smp_valid` | at most 24 cycles | 20 cycles | bench |
| subcarrier rate | one every 10 cycles | 10 cycles | bench |
| die area (goal) | at most 42,500 um2 | 42,438 um2 (252.3 x 168.2 um) | full8 |
| static IR drop, block's share | at most 1.5% (10.5 mV) | 0.99% (6.96 mV) | full8 |
| clock pin slew at TT | at most 60 ps | 27.1 ps | full8 |
| port register skew | at most 30 ps | 14.4 ps | full8 |
| clock skew, latency | none given | 28.0 ps, 299 ps | full8 |
| cells after synthesis | at most 104,000 (about 52,000 planned) | 68,106 | full8 |
| SLVT share | at most 32% | 3.2% | checks |
| datapath register fanout after placement | at most 24 loads | 23 | checks |
| lane and rotator worst stages | within 200 ps | 853.5 to 889.8 ps, 36.2 apart | checks |
| scan chains | at most 400 flops, one clock | 34 chains, 47 to 373 flops | checks |
| scan shift through every chain | passes | passes | checks |
| routing layers | signals M2-M7, clocks M4-M7, supplies M8-M9 | as limited | checks, full8 |
| outline, utilization at floorplan | 1.5:1, 52% | 1.500, 52% (57.4% routed) | checks, full8 |
| DRC beyond a stock block, router violations | 0 | 0, 0 (89 of 442 windows a run) | full8 |
| line and branch coverage | at least 90% | 100%, 99.0% | full8 |
| mutants caught | all | 100% | full8 |
| power (workload, TT), leakage | none given | 50.0 mW, 1.06 mW | full8 |

## Status

The block is signed off: full8 ended SIGNOFF PASS with `signoff/pending`
empty, the release run on the same commit (`--release`) ended SIGNOFF PASS,
and every own check passed. RTL freeze is declared at commit f82d5ec. From
there, an RTL change needs a reason from a report, a review finding or a
failing test.

Closed: the RTL at full size with its testbench, mutants and coverage; the
routed layout and the hand-off package (`make handoff`, read back in a fresh
timing session); every sign-off check and every own check; the findings of
the reviews, listed in `doc/design_review.rst`.

Open or partial, although sign-off passes:

- Sign-off's DRC draws 89 of the 442 windows at each run. Twenty-three draws
  (seeds 1 to 23) together checked 321 windows with no marker beyond the
  stock rules. The 121 windows never drawn, 103 of them over the SRAM row,
  are listed in `runs/08-drc-coverage.rst` and have not been checked by the
  deck; the count still rose by about three windows a draw when the draws
  were stopped.
- Sign-off compares the netlists with `scan_en` at 0 and leaves `scan_out`
  out. The scan shift simulation covers the chains. Sign-off's own RTL check
  rests 20 of 38,561 compare points (the phasor terms) on random cycles; the
  project's equivalence check in CI proves the placed netlist equal to the RTL.
- SRAM timing and power are estimates: the SRAM has a typical-only timing
  view, and sign-off counts each SRAM at its Liberty power plus 1.5 mW.
- The hand-off SDCs name register clock pins as the budgets' reference, so
  they serve a top that times the block from its netlist and SPEF; a top that
  uses the Liberty views sets its own port constraints. The pins are chosen
  with the slow and fast corners loaded together, where sign-off chooses them
  a corner at a time; read against the SDC of the design, slack moved by up
  to 4.6 ps (hold in `shift`, `runs/09-run-of-record.rst`). The read-back of
  `make handoff` judges reading, linking and constraint coverage at the slow
  corner only, and its slack (+23.9 ps setup in `func`) uses the flow's SPEF,
  not sign-off's extraction.

Departures from the plan:

- Four sites give 60,881 cells after synthesis, against the planned 52,000.
  The requirements fix eight SRAMs, so `SITES` stays 4, though three sites
  came nearer the cell count at the trial (`runs/01-trial-sites.rst`).
- The chain count is 34, not the 23 fixed at the trial. Release 1.0 wrote the
  register copies into the RTL, which raised the register count, and the
  count stays at 34 so that the block's ports do not change.
- The grid has no M8 mesh over the logic. The M9 straps reach the rails by
  via stacks, and M8 runs only over the SRAM row.

## Release 1.0

Release 1.0 is commit e59ab5d (tag `v1.0`). Its `make signoff` from a fresh
clone is the run of record full8, and `signoff run signoff/jtx.toml
--release` on the same clone gave SIGNOFF PASS with nothing pending (run
release1, `runs/excerpts/signoff-release1.txt`). The hand-off package is
built by `make handoff` from that layout: GDS, LEF, Liberty at SS, TT and FF,
the flat netlist, SPEF, and an SDC for `func` and `shift`, with a MANIFEST of
checksums. `doc/integration.rst` describes each view and what it leaves to
the SoC top.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: schedule, arithmetic, banks, loop, floorplan, clocking, grid, scan, fanout |
| `doc/interface.rst` | ports, registers, outcomes where requests meet, resets |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/verification.rst` | reference model, bench cases and runs |
| `doc/integration.rst` | hand-off views, pins, budgets, clocks, resets, supply, scan and power for the SoC top |
| `runs/` | the runs table and a record of each run that decided something |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, regenerates the bench cases and compares them with
the committed ones, checks the generated phasor table, runs every bench run and
the four-state reset check in the simulator, checks that no file outside
`tools/` names one of its programs, runs sign-off's lock, design,
bench, mutant and coverage checks, synthesizes and places the block, checks the
placed design's constraints, macros and supplies, proves the placed netlist
equal to the RTL, runs sign-off's early checks on the placed DEF, and checks the
floorplan (and that this check fails on a broken DEF). On a clean checkout of
commit 285e562, with an empty `HOME`, `.ci/run` passed in 6.1 minutes on eight
threads.

Other targets: `make sim` (bench runs), `make place`, `make final` (routed
layout and GDS), `make views` (LEF and Liberty), `make signoff` (the layout,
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
