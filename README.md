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

The picture shows the placed cells of the routed block of base C (release
1.6, the layout of cabd7f2), coloured by unit: the row of eight SRAMs along
the south edge, two for each site, the four site lanes above them from west
to east, each site's bank logic beside and between its SRAM pair, the rotation
loop and the APB registers in the north-west corner, the phasor generator
north of site 0's lane, and the rotator along the north edge between the
lanes of sites 1 to 3. The pass-through registers of the uplink bus run
between the east SRAM pairs. The framed white squares are the 51 islands of
spare cells, on a 25 um grid over the logic and in the channels and beside
nine units, and the red squares near the registers are the four metal
revision pairs (both enlarged). It is drawn from the routed DEF by
`scripts/floorplan_picture.py` (`make picture`). The routed metals are drawn
in `doc/images/layout.png` by `scripts/layout_picture.py`.

## Targets and results

The block has two speed grades (configurations) with the same ports, pins,
outline, functions, modes and bench: `jtx`, the 1.0 GHz block of the
requirements, and `jtx_1g2`, the same block at 1.2 GHz (section Speed grade
1.2 GHz below). From release 1.3 both carry spare cells and a metal revision
field in their base (section Spare cells and the metal revision below).
The figures below are release 1.6's (base C), from the run of record on a
fresh clone of 00dadd5: r16-jtx and r16-jtx_1g2 are its two whole sign-off
runs, and checks its own checks (`runs/29-run-of-record-1.6.rst`). Release
1.5's figure stands in parentheses where base C moved it.

| target | limit | `jtx` (1.0 GHz) | run | `jtx_1g2` (1.2 GHz) | run |
|---|---|---|---|---|---|
| verdict of the whole sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars | r16-jtx | SIGNOFF PASS, release bars | r16-jtx_1g2 |
| functional clock, setup slack at SS | 1.0 GHz (`jtx`), 1.2 GHz (`jtx_1g2`), slack >= 0 | +38.2 ps (release 1.5: +37.2) | r16-jtx | +2.2 ps (+17.5) | r16-jtx_1g2 |
| hold slack at FF | >= 0 | +8.8 ps (release 1.5: +7.6) | r16-jtx | +9.1 ps (+3.6) | r16-jtx_1g2 |
| scan shift clock, setup slack at SS | 100 MHz, slack >= 0 | +5.68 ns | r16-jtx | +5.68 ns | r16-jtx_1g2 |
| latency, `lyr_valid` to last `smp_valid` | at most 24 cycles | 20 cycles | bench | 20 cycles | bench |
| subcarrier rate | one every 10 cycles | 10 cycles | bench | 10 cycles | bench |
| die area (goal) | at most 42,500 um2 | 39,616 um2 (243.8 x 162.5 um) | r16-jtx | 39,616 um2, the same outline | r16-jtx_1g2 |
| outline and signal pins of release 1.2 | kept | outline, 1,018 pins, supply straps, M8 and M9 as in base B (their lines of the base digest did not change, 667aa63) | `make base-check` | equal to `jtx`'s, 1,018 of 1,018 pins (drop-in); the same against base B | checks |
| static IR drop, block's share | at most 1.5% (10.5 mV) | 0.71% (4.99 mV; release 1.5: 4.32) | r16-jtx | 0.67% (4.69 mV; 4.79) | r16-jtx_1g2 |
| clock pin slew at TT | at most 60 ps | 35.8 ps (36.2) | r16-jtx | 42.9 ps (26.6) | r16-jtx_1g2 |
| port register skew | at most 30 ps (plan); sign-off's window 5% of the period | 44.9 ps, over the plan's 30 ps, within sign-off's 50 ps (release 1.5: 36.3) | r16-jtx | 29.3 ps (25.8), sign-off's window 41.65 ps | r16-jtx_1g2 |
| clock skew, latency | none given | 70.6 ps, 294 ps | r16-jtx | 58.6 ps, 311 ps | r16-jtx_1g2 |
| cells after synthesis | at most 104,000 (about 52,000 planned) | 60,836 | r16-jtx | 61,332 | r16-jtx_1g2 |
| spare cells, revision pairs | about 50 islands, 750 cells, under 0.5% of the core | 51 islands, 765 cells, all unused, each tie a site from its neighbours; 4 pairs, revision 0 | checks | the same | checks |
| SLVT share | at most 32% | 4.4% | checks | 15.8% (5.7%) | checks |
| datapath register fanout after placement | at most 24 loads, copies from placement | 21, from the copy stage | checks | 21 | checks |
| lane and rotator worst stages | within 200 ps | 871.1 to 881.5 ps, 10.4 apart | checks | 653.5 to 710.4 ps, 56.9 apart | checks |
| scan chains | at most 400 flops, one clock | 34 chains, 47 to 288 flops, 9,544 scan flops, `seen_start` among them; no functional register off them | checks | 34 chains, 47 to 338 flops, 11,191; the same | checks |
| scan shift through every chain | passes | passes | checks | passes | checks |
| routed netlist equal to the RTL | proved | proved, copies starting as their sources; sign-off's rtl check passes | checks, r16-jtx | the same | checks, r16-jtx_1g2 |
| routing layers | signals M2-M7, clocks M4-M7, supplies M8-M9 | as limited | checks, r16-jtx | as limited | checks, r16-jtx_1g2 |
| outline, utilization | 1.5:1, 52% at floorplan (release 1.1's outline) | 1.500, 59.1% routed | checks, r16-jtx | 1.500, 60.7% routed | checks, r16-jtx_1g2 |
| DRC beyond a stock block, router violations | 0 | 0, 0 (85 of 425 windows a run; 285 windows in 15 draws) | r16-jtx, draws | 0, 0 (290 windows in 15 draws) | r16-jtx_1g2, draws |
| line and branch coverage | at least 90% | 100%, 99.0% | r16-jtx | 100%, 99.0% | r16-jtx_1g2 |
| mutants caught | all | 100% | r16-jtx | 100% | r16-jtx_1g2 |
| power (workload, TT), leakage | none given | 49.5 mW, 1.08 mW (release 1.5: 49.2) | r16-jtx | 57.9 mW, 1.14 mW (57.4) | r16-jtx_1g2 |

## Status

Release 1.6 is base C, a new base of both grades made from all layers
(section Base C below), signed off at commit 00dadd5. Its RTL keeps the
bridge's core-in-reset status synchronized to `clk_apb` in test mode, where
releases 1.3 to 1.5 bypassed it, so that an APB transfer that meets a core
reset with `test_mode` high ends with `apb_pslverr` as in function mode
instead of waiting for `apb_pready`; `INFO` reads 0x204 at four sites. It
keeps base B's rules: `seen_start` is a scan flop, each island tie stands a
site from its logic cells (review case H1), the M9 pairs stand at 5.76 um
with a stack on every rail under each strap of its net (H2, L3), and no
clock buffer above the leaf level stands in a channel of the SRAM row (L2).
The RTL was frozen at commit f82d5ec and changed five times since: at
eb3e856 (register copies to the flow, review case D1), at a62cee6 (the
grade's stage cuts behind `JTX_1G2`), at 81f792b (`INFO[7:4]` from the tie
pairs, G1), at e5b1e87 (`seen_start` and `INFO[11:8]`, K2), and at 486697d
(the status synchronizer in test mode, for the failing bench cases
`test_mode_core_pulse` and `test_mode_first_transfer`, and base revision 2).
An RTL change needs a reason from a report, a review finding or a failing
test. Releases 1.4 (798968a) and 1.5 (a6af2e0) stay buildable from their
commits.

Closed: the RTL at full size with its testbench, mutants and coverage, at
both grades, with the two test-mode cases of a core reset against an APB
transfer, which fail on release 1.5's RTL (`runs/28-base-c.rst`); the run
of record of both grades with the release bars and every own check
(`runs/29-run-of-record-1.6.rst`); the grid's stack rule, the channel clock
keep-out and the islands' gap, each with its own check and the check's bad
input (`runs/26-base-b.rst`); the register copies from the placement
(`runs/11-copies-from-placement.rst`); the base digests of base C; the
hand-off packages of both grades and their read-back, with a LEF byte for
byte release 1.5's (`runs/excerpts/handoff-00dadd5.txt`); the findings of
the reviews, listed in `doc/design_review.rst`; in test mode, a core reset
that no `clk_core` edge samples, documented in `doc/interface.rst`, section
Resets (the bench's test-mode pulses last three `clk_core` cycles, so it
does not drive this case).

Open or partial:

- DRC draws of base C: every signal wire moved, and 218 windows of `jtx`
  and 235 of `jtx_1g2` hold a clock buffer new or moved against base B
  (`make drc-coverage DRC_START=...`, review cases L1 and K1). Fifteen
  draws of each grade reached 285 of 425 windows in `jtx` and 290 in
  `jtx_1g2`, with no marker beyond the stock rules; 14 and 12 of the changed
  windows, and 140 and 135 windows in all, were never drawn
  (`runs/29-run-of-record-1.6.rst`, `runs/excerpts/drc-base-c.txt`).
- `jtx_1g2` meets setup by 2.2 ps (release 1.5: 17.5 ps), at a weight-port
  input (`wgt_data[120]`) whose path carries three hold buffers. On the
  layout with the stronger channel buffers the same kind of path missed by
  3.0 ps while it met hold at FF by 33.4 ps, so hold padding on the weight
  inputs overshoots what sign-off needs (`runs/28-base-c.rst`). A step on
  the routed database that takes surplus hold buffers off such paths was
  not written. SLVT rose to 15.8% in this layout (5.7% in base B). The
  hand-off read-back, with the flow's SPEF, gives this grade's `func` setup
  as -0.12 ps, so a top that times it from the hand-off netlist, SPEF and
  SDC sees that input 0.12 ps short (`runs/29-run-of-record-1.6.rst`).
- The port register skew of `jtx` is 44.9 ps, over the plan's 30 ps
  (release 1.5: 36.3 ps) though inside sign-off's window of 50 ps. The
  channel clock keep-out lengthens the clock wires of the pass-through
  registers in the SRAM row's channels; without the stronger channel buffers
  of `flow/cts_post.tcl` base C's `jtx` was at 57.3 ps and failed
  (rec16-jtx).
- The ECO stage's trial lists (`eco/jtx_trial.eco`, `eco/jtx_1g2_trial.eco`)
  name the nets and port buffers of base B and run at release 1.5's commit
  a6af2e0 (t15-jtx, t15-jtx_1g2, `runs/25-eco-trial-base-b.rst`). Applied
  to base C they pass the stage (11 and 10 nets rerouted, no worst slack
  negative), but their port buffers there drive other `smp_data` bits than
  their comments give, and no sign-off run was made on the result.
- CI fails on the release commit 00dadd5, at the placed layout's spare
  check, where a logic cell lies over a tie gap before legalization; e80ea30
  mends the check, and the layouts and sign-off are the same at both.
- `make bench-compare` (base B's bench against revision 1's) runs at
  a6af2e0; base C's bench expects `INFO` 0x204 and has the test-mode cases,
  which revision 1's RTL fails. CI does not run it.
- Sign-off's rtl check did not pair one register copy of a snapshot in
  `jtx_1g2` with its source in base B, though the netlist was proved equal
  to the RTL from reset; the flow leaves the snapshots single while within
  the fanout limit (`REGISTER_COPY_SINGLE`, `runs/26-base-b.rst`).
- The chains' lengths are not those of release 1.2: the copy stage works on
  the first placement and makes a few more copies in each base. The chain
  count and scan ports are unchanged.
- The placed and routed netlists are proved equal to the RTL for power-up
  states in which each register copy starts as its source. A copy of a
  register without a reset may power up otherwise, and then differs from its
  source until the register is first loaded, where the RTL's value is unknown
  too. Sign-off's gate-level runs of the bench on the routed netlist start
  from three random states, in which copies start unlike their sources, and
  pass. Sign-off compares the netlists with `scan_en` at 0 and leaves
  `scan_out` out; the scan shift simulation covers the chains. Sign-off's own
  RTL check rests the phasor terms on random cycles.
- SRAM timing and power are estimates: the SRAM has a typical-only timing
  view, and sign-off counts each SRAM at its Liberty power plus 1.5 mW.
- The Liberty views agree with flat timing of the routed block in `func`
  but for `scan_in`, the longest port nets and the resets, and in `shift`
  they were not compared where flat timing stops at clock gates held open,
  so `make views-compare` ends FAIL on these lines, 17 in `jtx` and 18 in
  `jtx_1g2` on base C (`runs/10-view-comparison.rst`,
  `runs/29-run-of-record-1.6.rst`). The eighteenth, new in base C, is
  `jtx_1g2`'s `clk_core` insertion in `shift` at SS, 17.5 ps earlier in the
  view than in flat timing (early insertion), and was not traced.
- The hand-off SDCs name register clock pins as the budgets' reference, so
  they serve a top that times the block from its netlist and SPEF; a top that
  uses the Liberty views sets its own port constraints. The pins are chosen
  with the slow and fast corners loaded together, where sign-off chooses them
  a corner at a time. The read-back of `make handoff` judges reading, linking
  and constraint coverage at the slow corner only, and its slack uses the
  flow's SPEF, not sign-off's extraction.

Departures from the plan:

- Four sites give 60,864 cells after synthesis, against the planned 52,000.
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
gives the 1.0 GHz block. Every make target takes `GRADE=jtx` (the default) or
`GRADE=jtx_1g2`, with a build folder of its own.

![floorplan of jtx_1g2](doc/images/floorplan_jtx_1g2.png)

The picture shows the placed cells of the grade's routed block of base C
(the layout of 486697d), drawn as the 1.0 GHz block's picture is
(`make picture GRADE=jtx_1g2`). The floorplan is that of `jtx`: the lanes
are larger (43.2% of each lane region against 39.6%), since the vector copy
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
- Open: the windows of base C's layout that no DRC draw reached, and the
  setup margin of 2.2 ps at a weight-port input (Open or partial, above).

## Spare cells and the metal revision

From release 1.3 the base of both grades can take a functional change of up
to about 30 gates and 4 flops in metal alone (M2 to M7 and V1 to V7), with
the cells, their places, the fill, M1, M8 and M9 as released. Each of 51
islands holds 15 LVT spare cells (two inverters, a buffer, two NAND2, two
NOR2, an AOI22, an OAI22, an XOR2, an AO22 and an inverter for a 2:1 mux, a
flip-flop without scan, a tie-high and a tie-low), with every input tied and
every output open; 42 islands lie on a 25 um grid and 9 beside units. They
are made after the main global placement and FIXED (`flow/spares.tcl`), and
`make check-spares` checks them. From base B an empty site parts each tie
from the logic cells beside it, so all 15 cells can take a net. `INFO[7:4]`
reads the metal revision, 0 in base B, from four tie-low cells with a
tie-high beside each (`rtl/jtx_metal_rev.v`). `make eco-trial` rebuilds a
grade's base, checks it against the digest committed in `flow/base/`, and
applies a change list from `eco/` by the ECO stage, which routes only the
touched nets and fails where any other net's wiring changed
(`eco/README.rst`). The trials of base B (`eco/jtx_trial.eco`,
`eco/jtx_1g2_trial.eco`, run at a6af2e0) use `inv0` in two islands of each
grade. The
specification, section Spare cells and the metal revision, gives the rules.

## Metal revision 1

Release 1.4 (commit 798968a) is the first functional change made in metal
alone, on release 1.3's base of both grades: `VEC_DROPS` no longer counts
the layer vectors that arrive before the first symbol or slot start after a
core reset, and `INFO[7:4]` reads 1 (`INFO` reads 0x014). Its RTL, model,
cases and bench were patches in `eco/rev1/` of that commit, applied to a copy
of release 1.3's sources, with one change list a grade. They left the main
flow with base B, which holds the rule in its RTL. Release 1.4 is built from
its own commit: on a clone checked out at 798968a, `make signoff` rebuilds
both bases of release 1.3 to their digests, applies the patches and change
lists, and signs off the revision-1 layouts (`runs/24-run-of-record-1.4.rst`).

## Base B

Base B (release 1.5) is the next tape-out of all layers in both grades. Its
RTL, model, cases and bench take revision 1's rule, `INFO[11:8]` reads 1,
and the bench compares `INFO` as one check a read. Three layout changes mend
what no metal change could (`runs/26-base-b.rst`):

- Grid: the M9 pairs stand at 5.76 um, centred on the SRAM channels, and the
  SRAM grid reaches 1 um beyond each SRAM, so every rail has a stack under
  each strap of its net and a wide channel has two straps of each net over
  its rows. Release 1.3's SRAM grid reached 2 um, into the rows' ends, and
  the grid builder dropped 102 stacks there. The floorplan check counts each
  rail's stacks and fails on release 1.3's grid, made again by the same
  script (`make check-floorplan-selftest`).
- Clock tree: fan-out buffers leave the channels of the SRAM row for a row
  north of it, and leaf and SRAM clock buffers there stand in a strap pair's
  gap, within 1 um of a stack of each net (`make check-channel-clock`).
- Islands: an empty site beside each tie (`make check-spares`).

Two flow rules came with the final layouts (21eafce): the angle snapshots
stay single while within the fanout limit, since sign-off's rtl check did not
pair a copy of one, and an island's unit point is taken among cells outside
the SRAMs' blockages.

The supply pins moved with the grid (42 straps of each net, 168 feed points
a net); signal pins, their order and the outline are release 1.4's. Scan
patterns must be made anew from base B's netlist.

## Base C

Base C (release 1.6) is the next tape-out of all layers in both grades. Its
RTL ties the bypass select of the bridge's core-in-reset status synchronizer
low (486697d): in test mode the raw status reached a bridge that samples it
only at `clk_apb` edges, and an APB transfer met by a short core reset, or
set up just as a core reset ended, waited for `apb_pready` until `rst_apb_n`
(`runs/28-base-c.rst`). `INFO[11:8]` reads 2. The flow gives the clock
buffers that the channel keep-out moves in `jtx` twice the drive, which
brought `jtx`'s port register skew from 57.3 to 44.9 ps (cabd7f2). Outline,
pins, grid, islands and revision pairs are base B's, so base C drops into
the same slot with the same feed points; scan patterns must be made anew
from its netlist.

## Releases

A release is named by its commit. Its run of record is `make signoff` on a
fresh clone of that commit with an empty build folder, and its release run is
`signoff run signoff/jtx.toml --release` on the same clone (from release
1.2, also `signoff run signoff/jtx_1g2.toml --release`). The hand-off
package is built by `make handoff` (and `make handoff GRADE=jtx_1g2`) from
that layout (release 1.4: `make rev1-handoff` on its commit): GDS, LEF,
Liberty at SS,
TT and FF, the flat netlist, SPEF, and an SDC for `func` and `shift`, with a
MANIFEST of checksums. `doc/integration.rst` describes each view and what it
leaves to the SoC top.

| release | commit | run of record | release run | what changed |
|---|---|---|---|---|
| 1.0 | e59ab5d | full8, SIGNOFF PASS (`runs/09-run-of-record.rst`) | release1, SIGNOFF PASS, nothing pending | first release |
| 1.1 | 78ef64f | full10, SIGNOFF PASS (`runs/12-run-of-record-1.1.rst`) | release2, SIGNOFF PASS, nothing pending | register copies from the placement, not the RTL (7,826 registers and 1,736 copies, was 12,373); die 39,616 um2 (was 42,438); views written with the tree built and compared with flat timing; DRC windows drawn on the new layout |
| 1.2 | e1dbdaa | full11 (`jtx`) and g-full2 (`jtx_1g2`), both SIGNOFF PASS (`runs/15-run-of-record-1.2.rst`) | release3 (`jtx`) and g-release1 (`jtx_1g2`), SIGNOFF PASS, nothing pending | the speed grade `jtx_1g2` at 833 ps beside `jtx`, a drop-in with the same outline, pins, latency and chains (stage cuts behind `JTX_1G2`, `runs/13-trial-1g2.rst`); `jtx` unchanged, its layout byte for byte release 1.1's; the routed check bounds the grade's rounding stage |
| 1.3 | f0d3904 | full13 (`jtx`) and g-full4 (`jtx_1g2`), both SIGNOFF PASS with the release bars (`runs/19-run-of-record-1.3.rst`) | the same runs, made with `--release` | 51 islands of spare cells and four metal revision pairs in both bases, `INFO[7:4]` reads the revision (0); the outline fixed by DIE_AREA for both grades; the ECO stage and the committed base digests; the own checks know the spares |
| 1.4 | 798968a | jtx_rev1 (`jtx`) and jtx_1g2_rev1 (`jtx_1g2`), both SIGNOFF PASS with the release bars (`runs/24-run-of-record-1.4.rst`) | the same runs, made with `--release` | metal revision 1, in metal layers only on release 1.3's base of both grades: `VEC_DROPS` leaves out the drops before the first start after a core reset, `INFO[7:4]` reads 1; patches in `eco/rev1/` and one change list a grade, five and six spare cells |
| 1.5 | a6af2e0 | r15-jtx (`jtx`) and r15-jtx_1g2 (`jtx_1g2`), both SIGNOFF PASS with the release bars (`runs/27-run-of-record-1.5.rst`) | the same runs, made with `--release` | base B of both grades: revision 1's rule in the RTL with `seen_start` on a chain, `INFO` 0x104; a stack on every rail under each strap of its net (M9 pairs at 5.76 um, 42 straps a net), no clock buffer above the leaf level in the SRAM row's channels, an empty site beside each island tie; static drop 4.32 and 4.79 mV (was 5.72 and 10.13) |
| 1.6 | 00dadd5 | r16-jtx (`jtx`) and r16-jtx_1g2 (`jtx_1g2`), both SIGNOFF PASS with the release bars (`runs/29-run-of-record-1.6.rst`) | the same runs, made with `--release` | base C of both grades: the bridge's core-in-reset status keeps its synchronizer in test mode, so an APB transfer that meets a core reset there ends with `apb_pslverr`; `INFO` 0x204; stronger channel clock buffers in `jtx` (port skew 44.9 ps) |

From release 1.3 the run of record is `make signoff SIGNOFF_FLAGS=--release`,
so each grade's whole run is its release run; in release 1.4 it signed off
the revision-1 layouts, in release 1.5 base B, and from release 1.6 base C. Releases
1.0 to 1.5 stay buildable from their commits. Of the older releases only
release 1.1 has been built again: its layout, from a clone of 78ef64f on the
machine of release 1.2, came out with the routed DEF and netlist of its
hand-off (`runs/14-signoff-1g2.rst`), and release 1.0 has not been rebuilt
since it was released.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: schedule, arithmetic, banks, loop, floorplan, clocking, grid, scan, fanout |
| `doc/interface.rst` | ports, registers, outcomes where requests meet, resets |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/verification.rst` | reference model, bench cases and runs |
| `doc/integration.rst` | the speed grades side by side; hand-off views, pins, budgets, clocks, resets, supply, scan and power for the SoC top |
| `runs/` | the runs table and a record of each run that decided something (`13-trial-1g2.rst`: the 1.2 GHz grade's placed trials; `14-signoff-1g2.rst`: its layout and sign-off; `15-run-of-record-1.2.rst`: release 1.2; `16-drc-coverage-1g2.rst`: its DRC draws; `17-spares-base.rst`: the bases with spares; `18-eco-trial.rst`: the ECO trials; `19-run-of-record-1.3.rst`: release 1.3; `20-layouts-1.3.rst`: its DRC draws, views and drop map; `21-rev1-change-lists.rst`: metal revision 1's change lists, stage and bench comparison; `22-ir-channel.rst`: the drop of `jtx_1g2`; `23-handoff-rev1.rst`: revision 1's hand-off and views; `24-run-of-record-1.4.rst`: release 1.4 and its DRC draws; `25-eco-trial-base-b.rst`: the ECO trials on base B; `26-base-b.rst`: base B's grid, clock keep-out, islands and bench comparison; `27-run-of-record-1.5.rst`: release 1.5 and its DRC draws; `28-base-c.rst`: the test-mode status synchronizer, its bench cases and base C's layouts; `29-run-of-record-1.6.rst`: release 1.6 and its DRC draws) |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

A clean checkout of e80ea30 (base C's release commit 00dadd5 with the spare
check's mend) passed `.ci/run` in 14.3 minutes (856 s) with an empty `HOME`
on the project's machine (15 cores, 47 GB), at a lower priority beside the
run of record. Earlier times are in
`runs/README.rst`, section Continuous integration.

It runs the model's tests, regenerates the bench cases and compares them with
the committed ones, checks the generated phasor table and checks that no file
outside `tools/` names one of its programs. Then, for each grade (`jtx`, then
`jtx_1g2`), it runs every bench run and the four-state reset check in the
simulator, runs sign-off's lock, design, bench, mutant and coverage checks,
synthesizes and places the block, checks the placed design's constraints,
macros and supplies, checks that the register copy stage fails on a register
that it leaves over the limit, proves the placed netlist equal to the RTL,
runs sign-off's early checks on the placed DEF, checks the floorplan with
every rail's stacks (and sees this check fail on a broken DEF and on release
1.3's grid), checks the spare islands, their gaps and the revision pairs of
the placed design (and sees the gap check fail on a moved `inv0`), and sees
the placed-design check fail on a register whose clock is tied low like a
spare flop's and on a missing spare flop; for `jtx_1g2` it also compares the
placed outline and pins with those of `jtx` (and sees that comparison fail
on a moved pin).

Other targets: `make sim` (bench runs), `make place`, `make final` (routed
layout and GDS), `make equiv-final` (the routed netlist against the RTL),
`make views` (LEF and Liberty), `make signoff` (both grades' layouts, the
whole sign-off run of each and the own checks), `make own-checks` (one
grade's own checks on its routed layout), `make check-spares`, `make
check-channel-clock` (clock buffers in the SRAM row's channels), `make
bench-compare` (base B's bench against revision 1's, at RTL, both ways, on
a6af2e0),
`make eco-trial` (the ECO stage's trial of a grade), `make base-check` (the
routed base against its committed digest), `make handoff` (the hand-off
package and its read-back), `make views-compare` (the Liberty views against
flat timing of the routed block), `make drc-coverage` (the windows that
sign-off's DRC draws have checked, and with `DRC_START` the changed windows
left), `make picture` and `make pin-table` (the README's picture and the
integration notes' pin table, from the routed layout). The build folder
`build/` should be a link to a folder outside the checkout, such as one
under `/var/cache`.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
machine's synthesis, layout, simulation and equivalence programs, which are
named only in `tools/` (see `tools/README.rst` for versions and the step each
runs). OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD,
Verilator, KLayout and Python 3 are used as installed.
