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

The picture shows the routed top level of run 11 on M3 to M5, on the
outline before the 39,000 um2 limit: the two copies of `sch_input_group`
(`u_group_hi` above, `u_group_lo` mirrored below), the matcher band between
them, the matcher and credit meters in the east column, the rate table in its
southeast corner and the empty northeast notch left to the configuration and
telemetry block. `runs/guadalope_sch_place.png` shows the top of run 14
placed on the 216.0 x 179.82 um outline, with the credit meters in the band
and the matcher in the east column, and
`runs/sch_input_group_route.png` the routed group of run 07.

## Status

The design is **not signed off**. Release 1.0 has not been made.

The outline is now held to 39,000 um2 (specification, section 14.8). Run 13
placed the top on the 216.0 x 179.82 um box with a designed clock tree, SLVT
on the matcher loop and buffered `test_mode` and `scan_en` trees, but its
global route did not converge: every group wire to the matcher and the east
column leaves the band through its east mouth. Run 14 lowered the group
block to 69.12 um (68.2% planned), which gives a band of 39.4 um and a mouth
of 36.7 um, and closed M6 to the group's own signals in a 20 um stripe along
its band edge. The band still overflowed where the groups' 768 request wires
passed the credit meters' rows (run 15). Run 15c packs the request pins at
the band edge's east end, beyond the meters, and the top's overflow fell
from 23,000 to 33,000 to 131; with the clock tree's root nets at single
spacing it was 115 after the router's 30 rounds (run 15d), and 41 after 60
rounds (run 15e), one track over in each of 33 gcells at the meters' east
end. With a smaller global-route reserve on M4 and M6, which carry no cell
pin in the band, run 15g routed globally with no overflow, but only by
sending 156 of the meters' nets round the die, and setup stood at -2.3 ns
in their buckets. A longer guide for the meters did not spread them (run
15h, `runs/15-request-pins.rst`). Run 16 routed the group on the new
floorplan with no violation and judged it with `signoff`, which failed on
an illegal netlist (a net and a buffer of one name, since fixed in the
flow) and on small slew and shift-mode hold misses, while its clock slew,
DRC, LVS and routing passed (`runs/16-group-route-39000.rst`). Run 17
built the group again with the fixes that followed, to a global route with
no overflow at +6.7 ps and +6.0 ps. Its detailed routing has not been run.

The last whole sign-off runs are those of the earlier outline: the group of
run 10 (SIGNOFF OPEN, 25 checks passed) and the top of run 11 (SIGNOFF OPEN,
23 checks passed). With the limits now locked, neither level's power and
drop checks can run, because `signoff` rejects a negative `power.macro_mw`,
which the locked limits use to count each macro at the specification's
figure. Those four checks stand as `tool:` rows in `signoff/pending`, and the
project's own drop check (`make ir-drop`) stands in for them. The RTL was
frozen at commit `5785223`, and the one later change (commit `8d9df6e`, the
matcher's start and free-column registers) answers run 09's report lines.

## Targets and results

The following table compares the targets of the specification with what has
been measured. Runs are numbered as in `runs/README.rst`, and the commit is
the one with which the run's record first landed. Timing is at SS (0.63 V, 100 C)
for setup and FF for hold, with 5% derates and the SDC's uncertainty. The
routed and signed-off figures are those of runs 10 and 11 on the earlier
outline. Runs 13 to 15 have not been routed at the top, so their figures
come from placement, the clock tree and global routing (estimates).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, setup at SS | 1.176 ns (850 MHz) | group -0.02 ps on one clock gate's enable (sign-off on the new floorplan, run 16), +3.1 ps (sign-off, run 10); top -9.95 ps on 9 matcher endpoints (sign-off, run 11), -1.1 ps after the tree (run 15c), -0.1 ps (run 15f); flat -68.9 ps (run 11) | 10, 11, 15c, 15f, 16 | 7be58a5, 43959c1, 9499f68, 3c32e6e, 5252e68 |
| Hold at FF | 8 ps uncertainty | group met in func and -41.4 ps in shift from `top_match_valid[0]` (sign-off, run 16); group +1.7 ps, top +0.8 ps (sign-off, runs 10 and 11); top -9.2 ps after the tree at `scan_in[0]` into the BIST's first scan flop (run 15c); flat -39.0 ps at the crossbar backpressure inputs, timed from the mean of both levels' registers | 10, 11, 15c, 16 | 7be58a5, 43959c1, 9499f68, 5252e68 |
| Register clock | 10 ns, asynchronous | constrained; crossings pass (sign-off) | 11 | 43959c1 |
| Scan shift | 100 MHz | group +1,647.8 ps setup in `shift`; top passes setup, hold and removal in `shift` (sign-off) | 10, 11 | 7be58a5, 43959c1 |
| Port budgets | ingress 590 ps, crossbar 470 ps, register port 4 ns | in the SDC against the mean clock arrival; group port skew 36.1 ps (sign-off) | 10 | 7be58a5 |
| Throughput | 16 cells per slot (217.6 Gb/s per port) | 16.00 cells per slot | testbench `workload` | CI |
| Outline | L, box about 1.2:1, notch 1/3 x 2/5, at most 39,000 um2 | 216.0 x 179.82 um (1.20:1, 38,841 um2), notch 71.9 x 71.8 um; the top routes globally on it with no overflow only by detours of 156 nets (run 15g), not yet in detail | 13, 15g | 2938f17, ac33625 |
| Utilization | 50% | 50.4% over the L after the tree (49.8% at placement in run 15c), group block 68.4%, band 35.1%, east column 28.3% (run 15f, target check on the tree's database and the group's global route) | 15c, 15f | 9499f68, 3c32e6e |
| Signal layers | M1 to M7, M8 and M9 power only | group M2 to M6, top M2 to M7 (routed); grid to M9 from the bump map | 10, 11 | 7be58a5, 43959c1 |
| SLVT share | at most 35% of cells | 7.8% over both levels, 24.3% of the top's cells after the tree (run 15f); 33.7% of the top's cells after the tree in run 13b | 13, 15f | 2938f17, 3c32e6e |
| Static drop | 3% at 1.25 x full load (2.0% top, 0.4% group) | sign-off cannot run (negative macro power, `tool:` rows); own check with the specification's macro power: group 0.443% VDD, 0.441% VSS (open); top 0.76% VDD, 0.76% VDD_SW, 1.09% VSS | 10, 11 | 7be58a5, 43959c1 |
| DRC, LVS | no error beyond a stock block's | group 0 violations, DRC and LVS pass on the new floorplan (run 16); top DRC passes on 105 of 525 windows, LVS fails on one VDD/VDD_SW short and on the tap count of the merged groups (both fixed in the flow, not yet in a routed top) | 10, 11, 16 | 7be58a5, 43959c1, 5252e68 |
| Size | about 48,000 placed cells (first estimate) | 33,798 placed in the group, 28,801 in the top (routed); limits 62,000 and 52,000 | 10, 11 | 7be58a5, 43959c1 |
| Coverage | 90% of lines and branches | 100% and 100% in both configurations | CI | 980801b |
| Mutants | 85% of 30, 70% of 20 in control logic | top 90% and 100%; group 83% and 85% (open; every survivor changes only values that the interface leaves free) | CI | 980801b |
| Gate simulation | every run on both netlists | group 24 of 24, top 24 of 24 | 10, 11 | 7be58a5, 43959c1 |
| Scan shift, clamp, power-up, BIST on the netlist | pass | all four pass on the routed netlists of runs 10 and 11 | 11 | 43959c1 |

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
| `make eco-group`, `eco-top` | the clock ECO of the group and the timing ECO of the top on their routed databases, each into a database of its own |
| `make place-top`, `cts-top`, `global-route-top`, `route-top`, `final-top` | the top on the group's views (`TOP_VIEWS=DIR`) |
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

- The top does not yet route on the 39,000 um2 outline. With the group's
  M6 stripe (runs 14s and 14t), its request pins packed at the east end of
  its band edge (run 15c) and a smaller global-route reserve on M4 and M6,
  the top routed globally with no overflow (run 15g), but 156 of the credit
  meters' nets were sent round the die and setup stood at -2.3 ns. The
  band is short of horizontal tracks under the meters at their density of
  55%. A guide sized for 45% left them as dense (run 15h), so their density
  must be set in the placer, or their bucket paths given a register stage. The stage's repair also stopped once on
  two buffers over `u_group_lo`'s corner (DPL-0036), and it now resumes
  after legalizing them with a longer reach (`runs/15-request-pins.rst`).
- `signoff` rejects the locked negative macro power, so power and drop do not
  run at either level (`tool:` rows; tried again with signoff 1.6d, which
  still rejects it). The own drop check reads 0.443% and 0.441% in the group
  against 0.4% (run 10's database); M5 straps at 2.7 um gave 0.27% on a
  copy and are in the group's flow from run 14, whose routed database has
  not been measured yet; the top passes with the corrected power.
- Group mutants 25 of 30 against 26. Every survivor changes only values that
  the interface leaves free (*Guadalope-SCH Interface*, section 7).
- Flat timing (run 11): -68.9 ps from the slot timer into the groups' head
  register files. The group's timing view carries no derates and no input
  slew, so the top's sign-off read +17.2 ps on the same path, and the
  group's 210 ps budget on `top_match_*` was short of the 457 to 702 ps that
  the top delivers. From run 14 the group's budgets are 480 and 725 ps (100
  ps at the earliest) and the top's SDC derates the group view's setup
  values by 1.05; flat timing has not been run on them. The input edge at
  the grant pins is not limited yet (an SDC limit on a block's pins is not
  accepted by the flow's reader). The 19 hold misses are the crossbar backpressure
  inputs timed from the mean of both levels' registers, +1.3 ps against the
  top's own mean, which its sign-off uses.
- Top setup of run 11 (-9.95 ps), its `test_mode` net, its M6 strap short and
  the tap count of its merged groups are fixed in the flow (designed clock
  tree, SLVT on the matcher loop, test trees, strap cut-back, the groups' tap
  master) but no routed top has shown it yet.
- The group of run 16 is routed but not signed off. Its netlist held three
  buffers and nets of one name (`clkmacro_0` to `2`), which the tree scripts
  of both levels now avoid, so the group must be built again from its tree
  stage. Its other misses are 11 to 29 pins in `u_occupancy` at up to
  0.352 ns of slew against 0.32 ns, an unbuffered `scan_out[0]`, -0.02 ps of
  setup on one clock gate's enable and -41.4 ps of shift-mode hold at FF
  from `top_match_valid[0]` into the head macros, timed through a clock
  buffer whose net had no parasitics. The flow now repairs slew a fifth
  under the limit and buffers every chain's output port, which no routed
  group has shown yet. Its clock slew now passes
  (150.2 ps in run 10), without the clock ECO.
- The bench holds `test_mode` high for the first cycles of the power-on
  reset. With `+board_reset` (test_mode low, as on the board) the power-on
  run passes from zero and all-ones starts, but 5 of 30 random starts stop on
  a group assertion at the first edge, because the simulated reset
  synchronizer starts at its power-on value.
- The design is about 97,000 placed cells against the specification's first
  estimate of 48,000; `sch_occupancy` is half of each group.
- `make signoff` has not yet been run as one invocation from a clean checkout.
