# Guadalope-SCH

Guadalope-SCH is the cell scheduler of the fabric element chip. It keeps a
virtual output queue for every input, output and class of a 16 x 16 crossbar
(1,536 queues, six classes), finds a maximal matching in eight
request-grant-accept iterations per eight-cycle slot, picks one class for each
matched input by credit first and then by saturated age, and sends one
dequeue command per matched input and one input index per output. It is built
in ASAP7 at 850 MHz with 13 SRAM macros. Inputs 8 to 15 sit in their own
hardened block (`u_group_hi`) on a switched rail, so that an eight-port part
can be sold from the same die.

<img src="runs/guadalope_sch_route.png" alt="Routed top level" width="460">

The picture shows the routed top level of run 20 on M3 to M5, on the
216.0 x 179.82 um outline: the two copies of `sch_input_group`
(`u_group_hi` above, `u_group_lo` mirrored below), the band between them
with the credit meters, the matcher in the east column, the rate table in
its southeast corner and the empty northeast notch left to the
configuration and telemetry block. Run 25 has the same placement.
`runs/guadalope_sch_place.png` shows the same top placed, and
`runs/sch_input_group_route.png` the routed group.

## Status

The design is **not signed off**. The specification's limits count every
macro at its Liberty power, and `signoff` runs the power and drop checks at
both levels. On the current grids (`runs/26-signoff-liberty-grids.rst`):

- The group has SIGNOFF PASS from `make signoff` in an empty folder at
  eight threads (run 35, commit `70efb74`): setup +8.89 ps at SS, hold
  +3.47 ps at FF, drop 0.296% on VDD and 0.286% on VSS against 0.4%, and
  power 33.23 mW, of which the six register files take 28.26 mW. Run 34 (the
  same commit at seven threads, from the group's ECO stage) gave the same
  figures.
- The top on that group (run 34) passes power and drop (VDD 1.417%,
  VDD_SW 1.653%, VSS 1.604% against 2.0%), setup (+3.37 ps), hold
  (+12.00 ps) and the levels check, and gives SIGNOFF FAIL on one clock pin
  (slew 61.35 ps at TT against 60 ps, `u_mbist.done`, on a leaf that the
  tree builder stretched 78 um east) and on its record check, whose power
  figure has been recorded since. Flat timing on both levels of run 34
  passes in both modes at every corner (setup +3.4 ps at SS, hold +1.4 ps
  at FF).
- The ECO rounds' router stopped on `DRT-1231` in runs 30 and 31; the route
  session now repeats with the named pin's net cleared
  (`runs/25-eco-access-point.rst`).

No single `make signoff` has yet given MAKE SIGNOFF PASS on these grids, and
release 1.1 has not been made.

Release 1.0 is made from the routed databases of runs 23 and 25, with those
items open. Its release runs (`signoff run --release`, commit `837893a` for
the group and `e71a678` for the top) give SIGNOFF FAIL at both levels on
exactly these items: power and drop at both levels (26 other checks pass
at the group, 27 at the top) and the top's levels check.

Both levels were built again from the checkout (`runs/19-signoff-runs.rst`).
The group of run 23 routed with no violation, and its ECO rounds took setup
at SS from -7.26 ps to +7.62 ps and shift-mode hold at FF from -43.2 ps to
+0.70 ps (sign-off figures). With the bench's new checks of the dequeue
fields and of a group reset in mid-traffic, 27 of 30 mutants are caught.
The top of run 25 routed with no violation on the group's views. Its ECO
rounds repair slew at FF, setup at SS and hold at FF in both modes, and its
sign-off reads setup of +6.33 ps and hold of +11.62 ps, with no
slew miss, every scan input buffered and no VDD to VDD_SW short.

The hand-off package of runs 23 and 25 is made by `make handoff` from
sign-off runs of commit `3093f9b`, and the top's sign-off on the package's
views ends exactly as the top's own run, SIGNOFF OPEN with all 34 checks
alike (`runs/20-handoff.rst`).

`make signoff` has run from an empty build folder, and again after a fix
of the top's slew repair, with the result given under open items.

The project's own checks stand in where `signoff` cannot judge.
On both routed levels, flat timing passes in both modes at every corner
(setup +6.3 ps at SS, hold +2.6 ps at FF), as do the target check, the
drop check with every macro at the specification's power, and the scan,
clamp, power-up and BIST simulations of the final netlists.

The RTL was frozen at commit `5785223`, and the one later change (commit
`8d9df6e`, the matcher's start and free-column registers) answers run 09's
report lines.

## Targets and results

The following table compares the targets of the specification with what has
been measured. Runs are numbered as in `runs/README.rst`, and the commit is
the one that the run's sign-off judged, or with which its record first
landed. Timing is at SS (0.63 V, 100 C)
for setup and FF for hold, with 5% derates and the SDC's uncertainty. The
figures of runs 23 and 25 are on the 39,000 um2 outline. Figures that involve a macro rest on
its typical-only timing view and are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.176 ns (850 MHz) | current grids: group +8.89 ps (sign-off, runs 34 and 35), top +3.37 ps (sign-off, run 34); release 1.0: group +7.62 ps (run 23), top +6.33 ps (run 25), flat +6.3 ps (run 25 on run 23) | 34, 35; 23, 25 | 70efb74; 056741b, 837893a |
| Hold at FF | 8 ps uncertainty | current grids: group +3.47 ps (sign-off, runs 34 and 35), top +12.00 ps (sign-off, run 34); release 1.0: group +0.70 ps, worst in shift mode (run 23), top +11.62 ps (run 25), flat +2.6 ps | 34, 35; 23, 25 | 70efb74; 056741b, 837893a |
| Register clock | 10 ns, asynchronous | constrained; crossings pass (sign-off, run 25) | 25 | 3093f9b |
| Scan shift | 100 MHz | setup in `shift` at SS +4.94 ns in the group (run 23) and +4.50 ns in the top (run 25), hold at FF +0.70 ps and +11.62 ps (sign-off) | 23, 25 | 3093f9b |
| Port budgets | ingress 590 ps, crossbar 470 ps, register port 4 ns | in the SDC against the mean clock arrival; port skew at SS 23.3 ps in the group (run 23), 12.5 ps in the top (run 25), against 58.8 ps (sign-off) | 23, 25 | 3093f9b |
| Throughput | 16 cells per slot (217.6 Gb/s per port) | 16.00 cells per slot | testbench `workload` | CI |
| Outline | L, box about 1.2:1, notch 1/3 x 2/5, at most 39,000 um2 | 216.0 x 179.82 um (1.20:1, 38,841 um2), notch 71.9 x 71.8 um; goal passes (sign-off, run 25) | 25 | 837893a |
| Utilization | 50% | 50.2% over the L, group block 68.4%, band 34.3%, east column 28.1% (target check, routed run 25) | 25 | 837893a |
| Signal layers | M1 to M7, M8 and M9 power only | no signal net above M6 in the group or above M7 in the top; M8 and M9 carry only the top's supplies (target check, routed runs 23 and 25) | 23, 25 | 837893a |
| SLVT share | at most 35% of cells | 9.2% over both levels, 29.9% of the top's cells, 0.4% of the group's (target check, routed run 25) | 25 | 837893a |
| Static drop | 3% at 1.25 x full load (2.0% top, 0.4% group) | sign-off at the macros' Liberty power on the current grids: group 0.286% VSS, 0.296% VDD (runs 34 and 35); top 1.417% VDD, 1.653% VDD_SW, 1.604% VSS (run 34); own check at the specification's macro power on the earlier grids: group 0.244% VSS (run 23), top 1.009% VSS (run 25) | 34, 35 | 70efb74 |
| DRC, LVS | no error beyond a stock block's | DRC, LVS, routing and grid pass at both levels (sign-off, runs 23 and 25) | 23, 25 | 056741b, 837893a |
| Size | about 48,000 placed cells (first estimate) | 32,715 cells in the group, 27,793 in the top (target check, routed runs 23 and 25); limits 62,000 and 52,000 | 23, 25 | 837893a |
| Coverage | 90% of lines and branches | 100% and 100% in both configurations | CI | 980801b |
| Mutants | 85% of 30, 70% of 20 in control logic | group 90% and 90% (27 and 18), top passes (sign-off, runs 23 and 25) | 23, 25 | 056741b, 837893a |
| Gate simulation | every run on both netlists | group 24 of 24 (run 23), top 24 of 24 (run 25) | 23, 25 | 056741b, 837893a |
| Scan shift, clamp, power-up, BIST on the netlist | pass | all four pass on the final netlists of runs 23 and 25 | 23, 25 | 837893a |

## Building

The project needs these tools, all installed on the build machine:
`signoff` (the project's sign-off command, which judges every result),
OpenROAD-flow-scripts with OpenROAD and Yosys (with its `read_slang`
frontend), Verilator, Icarus Verilog, KLayout with its Python module, Tcl
with tcllib, GNU make and jq. The PDK is the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

The test command is `make ci`, which `.ci/run` calls from a clean checkout.
It runs the function checks of both configurations (`signoff run --only
lock,design,bench,coverage,mutants`), the flow of `sch_input_group` through
global placement with its constraint, macro and supply checks, the early
sign-off of both levels, the floorplan check (`scripts/check_floorplan.tcl`)
on the placed group and on the top's floorplan stage, and the self-test of
the top's scan hooks. The top's floorplan stage and its check run beside the
early check of the top's netlist and do not lengthen the landing check; the
top's own chains are stitched at placement, which CI does not reach, so the
check reports them as not judged.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff`
on each and then the project's own checks, and prints one line a step. It
takes several hours, most of them in detailed routing. The main targets are
given in the following table.

| Target | Result |
|---|---|
| `make place-group`, `views-group` | the group placed, and its LEF and Liberty views in `build/views` |
| `make route-group`, `final-group`, `views-final-group` | the group routed (behind a gate on overflow and timing), its GDS and hand-off views in `build/views_final` |
| `make eco-group`, `eco-top` | timing ECO rounds on the routed database (setup at SS, hold at FF in both modes, each on its own extraction with one corner loaded), which the final stage takes |
| `make place-top`, `cts-top`, `global-route-top`, `route-top`, `final-top` | the top on the group's views (`TOP_VIEWS=DIR`), or through detailed routing on the group's global-route views (`TOP_BUILD_VIEWS=DIR`) and then on its final ones |
| `make flat-timing` | both levels timed flat, every corner and mode |
| `make check-targets` | utilization over the L and per region, SLVT share, routing layers |
| `make sim-scan`, `sim-clamp`, `sim-powerup`, `sim-bist` | the final netlist's scan shift, four-state clamp, power-up and BIST simulations |
| `make ir-drop` | the drop of both levels with every macro at the specification's power and 1.25 times full load |
| `make ir-drop-place-group`, `ir-drop-place-top` | the drop of the placed levels with every macro at its Liberty power, to judge a grid before routing |
| `make powerup-random` | the testbench's power-on from 30 random starts with `test_mode` low |
| `make power-sources`, `check-power-sources` | the sign-off's feed points written from the floorplan's bump map into `signoff/guadalope_sch.sources.toml`, and compared with it |
| `make handoff`, `handoff-verdict`, `check-handoff-views` | the hand-off package of both levels from the signed-off databases, the top's sign-off on the package's views, and the top's LEF and Liberty held to its layout |
| `make signoff` | all of the above and both sign-off runs |
| `make ci` | the landing check |

Each own check has a `-bad-input` target (or `check-floorplan-selftest` and
`scan-selftest`) that shows it failing on an input in `tests/cases`. A stage
is redone only when the content of its inputs changes. `build/` may be a link
to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | slot-level reference model, self-checking top testbench, macro models |
| `doc/` | specification, interface, integration notes, design review |
| `constraints/` | SDC of each level in the modes `func` and `shift` |
| `flow/` | flow scripts of each level and the shared flow library |
| `upf/` | power intent of PD_AON and PD_HI |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits, open items |
| `scripts/`, `tests/cases/` | landing check, own checks and their bad inputs |
| `runs/` | run table, run records, pictures and report excerpts |

## Open items

- The top's clock slew at one pin (run 34): the register tree's leaf
  `clknet_leaf_47_core_clk_regs` drives four `u_credit_meter` flip-flops at
  x = 37 to 43 um and `u_mbist.done` at x = 136.6 um, and reads 61.35 ps at
  TT against 60 ps. Not yet repaired; the top's sign-off fails on it.
- The ECO rounds' router stops on `DRT-1231` at the SE pin of
  `u_occupancy/ge1[245]` in the group's first round on the current grid, in
  any new router session on the routed database. The cause inside the
  router is not known; the route session's repeat with that pin's net
  cleared routes it (runs 32 to 35).
- Group mutants 27 of 30. Survivors 11 and 18 change `grp_avail3` only in
  the cycle after a group reset's first edge and keep the availability bits
  ordered, and survivor 20 adds head reads whose data the next read
  overwrites, so no port of the top shows them.
- Power-on from random starts with `test_mode` low, as on the board: the
  runs whose reset pins fall in the deposit's own time step stop in 5 of 30
  starts, and 2 of 30 with the pins falling at 0.25 ns
  (`make powerup-random-edge`, `powerup-random-late`). The simulated
  synchronizers clear on the edge of their clear, and `u_group_hi`'s clear
  starts low where `CTRL.hi_reset` starts at 1. With every clear held high
  from time zero and released before the first clock edge, as silicon's
  level-acting clear behaves, all 30 pass (`make powerup-random`,
  `runs/22-powerup-random.rst`).
- The design is about 97,000 placed cells against the specification's first
  estimate of 48,000; `sch_occupancy` is half of each group.
- `make signoff` from an empty build folder on the current grids: run 33
  (commit `51e0358`) failed the group's shift-mode hold by 0.91 ps, which
  the shift round's higher margin fixed; run 35 (commit `70efb74`, eight
  threads) built and signed off the group in 2 h 21 min and was stopped in
  the top's build, since the top's power figure was not yet recorded in
  `runs/signoff.csv` when it started (`runs/26-signoff-liberty-grids.rst`).
  A single invocation that passes every step has not been run on these
  grids.
