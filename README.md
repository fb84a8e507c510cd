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
configuration and telemetry block. `runs/guadalope_sch_place.png` shows the
same top placed, and `runs/sch_input_group_route.png` the routed group of
run 17.

## Status

The design is **not signed off**. Release 1.0 has not been made.

Both levels are routed on the 39,000 um2 outline (specification, section
14.8). The group of run 17 routed with no violation and `signoff` judges it
SIGNOFF OPEN: every miss is a listed one. They are -7.26 ps of setup on one
class-select path, shift-mode hold of up to -43.2 ps at FF from
`top_match_valid` into the head macros' read enables, 25 of 30 mutants
caught against 26, and the power and drop checks, which `signoff` cannot
run on the locked negative macro power (`runs/16-group-route-39000.rst`).

The top of run 20 is the first routed on this outline. Every earlier top
had overflowed in the band under the credit meters, because timing-driven
placement kept about 1,500 buffers of the meters' nets and placed them
outside the meters' guide, up to 100 um east of it. With the placer's
buffers dropped, the meters' nets are half as long, the global route needs
no rip-up round, and detailed routing ended with no violation in 35 min
(`runs/17-meter-density.rst`). `signoff` judges it SIGNOFF OPEN, with DRC,
mutants and 20 other checks passing. It leaves setup of -16.2 ps on 49
meter endpoints, hold of -6.7 ps at FF on three crossbar backpressure
inputs, slew over the limit on 89 matcher pins, one unbuffered scan input
and one VDD to VDD_SW short at `u_group_hi`'s corner. The last three are
fixed in the flow since, which no routed top has shown yet.

The project's own checks pass on both routed levels, apart from flat
timing: the four netlist simulations, the target check and the drop check
with every macro at the specification's power. Flat timing reads -16.2 ps
of setup and -23.5 ps of hold (against -68.9 ps and -39.0 ps in run 11).
`make handoff` builds the hand-off package from these databases, and the
top's `signoff` on the package's views gives the same verdict (SIGNOFF
OPEN). The package check still reports one difference, because the record
check was N/A in the sign-off run, made with `--record`, and passes on the
package.

With the limits now locked, neither level's power and drop checks can run,
because `signoff` rejects a negative `power.macro_mw`, which the locked
limits use to count each macro at the specification's figure. Those four
checks stand as `tool:` rows in `signoff/pending`, and the project's own
drop check (`make ir-drop`) stands in for them. The RTL was frozen at commit
`5785223`, and the one later change (commit `8d9df6e`, the matcher's start
and free-column registers) answers run 09's report lines.

## Targets and results

The following table compares the targets of the specification with what has
been measured. Runs are numbered as in `runs/README.rst`, and the commit is
the one with which the run's record first landed. Timing is at SS (0.63 V, 100 C)
for setup and FF for hold, with 5% derates and the SDC's uncertainty. The
signed-off figures of runs 17 and 20 are on the 39,000 um2 outline, and those
of runs 10 and 11 on the earlier one. Figures that involve a macro rest on
its typical-only timing view and are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.176 ns (850 MHz) | group -7.26 ps on one class-select path (sign-off, run 17), +3.1 ps (sign-off, run 10, earlier outline); top -16.2 ps on 49 meter endpoints from the crossbar port (sign-off, run 20), -9.95 ps (sign-off, run 11, earlier outline) | 10, 11, 17, 20 | 7be58a5, 43959c1, fca9247, 760898b |
| Hold at FF | 8 ps uncertainty | group met in func and -43.2 ps in shift from `top_match_valid[0]` into the head macros (sign-off, run 17); top -6.7 ps on three crossbar backpressure inputs (sign-off, run 20); group +1.7 ps, top +0.8 ps (sign-off, runs 10 and 11, earlier outline) | 10, 11, 17, 20 | 7be58a5, 43959c1, fca9247, 760898b |
| Register clock | 10 ns, asynchronous | constrained; crossings pass (sign-off) | 11 | 43959c1 |
| Scan shift | 100 MHz | group +1,647.8 ps setup in `shift`; top passes setup, hold and removal in `shift` (sign-off) | 10, 11 | 7be58a5, 43959c1 |
| Port budgets | ingress 590 ps, crossbar 470 ps, register port 4 ns | in the SDC against the mean clock arrival; group port skew 36.1 ps (sign-off) | 10 | 7be58a5 |
| Throughput | 16 cells per slot (217.6 Gb/s per port) | 16.00 cells per slot | testbench `workload` | CI |
| Outline | L, box about 1.2:1, notch 1/3 x 2/5, at most 39,000 um2 | 216.0 x 179.82 um (1.20:1, 38,841 um2), notch 71.9 x 71.8 um; both levels routed on it with no violation (runs 17 and 20), goal passes (sign-off, run 20) | 13, 17, 20 | 2938f17, fca9247, 760898b |
| Utilization | 50% | 50.1% over the L, group block 68.3%, band 34.2%, east column 28.0% (run 20, target check at global route) | 20 | 760898b |
| Signal layers | M1 to M7, M8 and M9 power only | group M2 to M6, top M2 to M7 (routed); grid to M9 from the bump map | 10, 11 | 7be58a5, 43959c1 |
| SLVT share | at most 35% of cells | 9.2% over both levels, 30.0% of the top's cells, 0.4% of the group's (run 20, target check at global route) | 20 | 760898b |
| Static drop | 3% at 1.25 x full load (2.0% top, 0.4% group) | sign-off cannot run (negative macro power, `tool:` rows); own check with the specification's macro power: group 0.227% VDD, 0.244% VSS (run 17); top 0.877% VDD, 0.993% VDD_SW, 1.009% VSS (run 20), all at full load | 17, 20 | fca9247, 760898b |
| DRC, LVS | no error beyond a stock block's | group DRC, LVS and routing pass (sign-off, run 17); top DRC passes, LVS and routing fail on one VDD to VDD_SW via at `u_group_hi`'s corner, fixed in the flow and not yet in a routed top (sign-off, run 20) | 17, 20 | fca9247, 760898b |
| Size | about 48,000 placed cells (first estimate) | 33,798 placed in the group, 28,801 in the top (routed); limits 62,000 and 52,000 | 10, 11 | 7be58a5, 43959c1 |
| Coverage | 90% of lines and branches | 100% and 100% in both configurations | CI | 980801b |
| Mutants | 85% of 30, 70% of 20 in control logic | top passes (sign-off, run 20); group 83% and 85% (open; every survivor changes only values that the interface leaves free) | CI, 20 | 980801b, 760898b |
| Gate simulation | every run on both netlists | group 24 of 24 (run 17), top 24 of 24 (run 20) | 17, 20 | fca9247, 760898b |
| Scan shift, clamp, power-up, BIST on the netlist | pass | all four pass on the routed netlists of runs 17 and 20 (`make sim-netlist` on the sign-off's netlists) | 17, 20 | fca9247, 760898b |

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
| `make ir-drop` | the drop of both levels with every macro at the specification's power, which stands in for the sign-off's drop check |
| `make power-sources`, `check-power-sources` | the sign-off's feed points written from the floorplan's bump map into `signoff/guadalope_sch.sources.toml`, and compared with it |
| `make handoff`, `handoff-verdict` | the hand-off package of both levels from the signed-off databases, and the top's sign-off on the package's views |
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

- Top timing of run 20: -16.2 ps of setup on 49 meter buckets read from the
  crossbar port's registers, whose clock arrives about 60 ps after the
  buckets' gated clocks, and -6.7 ps of hold at FF on three crossbar
  backpressure inputs, which the flow's two-corner repair reads as +6.1 ps.
  The ECO rounds on run 22, the top built again from placement, took setup
  at SS from -34.95 ps to +6.36 ps after routing, and its functional hold
  round at FF (-6.71 ps before repair) inserted 106 hold buffers; that round
  and the ones after it did not finish, since the build folder was lost with
  the build machine (`runs/18-eco-rounds.rst`).
- Top electrical and layout of run 20: 89 matcher pins over the slew limit
  (worst 0.438 ns at FF), `scan_in[3]` without a buffer, and one VDD to
  VDD_SW via at `u_group_hi`'s corner. All three are fixed in the flow
  (slew margin, stitch buffer, switched grid kept inside the block) and
  need a routed top to show it.
- Group timing of run 17: -7.26 ps of setup on one class-select path, and
  shift-mode hold of -43.2 ps at FF from `top_match_valid` into the head
  macros' read enables, which the flow's functional-mode hold repair does
  not see. The ECO setup round on run 17's database (run 21) took setup to
  +7.66 ps with one threshold-voltage swap, routed with no violation; the
  shift-mode hold round on the committed shift constraints has not run to
  a result.
- The ECO round's own route checks (a violation left, a touched net
  without wires) have not been seen to fail on a bad input.
- `signoff` rejects the locked negative macro power, so power and drop do not
  run at either level (`tool:` rows; tried again with signoff 1.6d on runs
  17 and 20, which still rejects it). The own drop check, with every macro
  at the specification's power, passes on the group of run 17 (0.244% on
  VSS and 0.227% on VDD at full load, against 0.4%) and on the top of run
  20 (1.009% on VSS, 0.993% on VDD_SW and 0.877% on VDD, against 2.0%).
- Group mutants 25 of 30 against 26. Every survivor changes only values that
  the interface leaves free (*Guadalope-SCH Interface*, section 7).
- Flat timing of runs 17 and 20 (`make flat-timing`): setup -16.2 ps at SS
  on 51 endpoints, the top's meter buckets as in its sign-off, and hold
  -23.5 ps at FF on 14 endpoints, the worst being the crossbar backpressure
  inputs into the matcher's free-column registers, timed from the mean of
  both levels' registers. Every driver is annotated except 633 outputs on
  no net (the tree's dummy loads), which are listed. Run 11 read -68.9 ps
  and -39.0 ps. The input edge at the grant pins is not limited yet (an SDC
  limit on a block's pins is not accepted by the flow's reader).
- The bench holds `test_mode` high for the first cycles of the power-on
  reset. With `+board_reset` (test_mode low, as on the board) the power-on
  run passes from zero and all-ones starts, but 5 of 30 random starts stop on
  a group assertion at the first edge, because the simulated reset
  synchronizer starts at its power-on value.
- The design is about 97,000 placed cells against the specification's first
  estimate of 48,000; `sch_occupancy` is half of each group.
- `make signoff` has not yet been run as one invocation from a clean checkout.
