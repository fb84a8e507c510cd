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

<img src="runs/guadalope_sch_route_40.png" alt="Routed top level" width="460">

The picture shows the routed top level of run 40 on M3 to M5, from its
final GDS, on the 216.0 x 179.82 um outline: the two copies of
`sch_input_group` (`u_group_hi` above, `u_group_lo` mirrored below), the
band between them with the credit meters, the matcher in the east column,
the rate table in its southeast corner and the empty northeast notch left
to the configuration and telemetry block. `runs/guadalope_sch_place.png`
shows the top of run 20 placed, and `runs/sch_input_group_route_38.png`
the routed group.

## Status

Both levels have SIGNOFF PASS on the current RTL (commit `0a4eb59`,
sign-off run 42, `runs/31-test-mode-assertions.rst`), on the group's
layout of runs 37 and 38 and the top's of run 40. Synthesis of this RTL
gives those runs' netlists, since its changes since commit `b92c556` are
in assertions alone. The RTL
clears an outstanding entry only on its own command's acknowledgment,
keeps the register handshake through a core reset alone and never makes
an acknowledged access again, builds a maximal match in every slot by
sweeping the request matrix's diagonals in iterations 2 to 8, registers
the matcher's slot-boundary enable as one copy per port, and drives
`match_valid` from a register. The credit meter reads each refilled bucket
a cycle ahead of its update and registers each output's consumed class
ahead of E6. The two assertions that rest on the functional clock-gate
enables are judged only while `test_mode` is 0. `reg_rst_n` is
constrained as an asynchronous reset.

- The group's layout is that of runs 37 and 38 (commit `74a6ffe`), and
  its sign-off on commit `0a4eb59` gives SIGNOFF PASS: setup +13.89 ps at
  SS, hold +2.12 ps at FF.
- The top's layout is that of run 40 (commit `b92c556`, on the group's
  final views), and its sign-off on commit `0a4eb59` gives SIGNOFF PASS:
  setup +2.28 ps at SS, hold +12.07 ps at FF, on 16,704 timed endpoints.
- Throughput is 16.00 cells per slot in the testbench's `workload`, and
  every queue backlogged gives 16 pairs in 320 of 320 slots (`fullload`).

The project's own checks on these layouts pass from commit `72c87d6`,
whose scripts and inputs to them are those of commit `0a4eb59`: flat
timing (setup +2.3 ps at SS, hold +5.3 ps at FF), the drop check (top
1.078% on `VDD_SW` at 1.25 times full load, group 0.306%), the target
check (52.0% over the L, SLVT 25.7% of the top's cells, both group blocks
at 68.7%), and the scan, clamp, power-up and BIST simulations of the final
netlists. They read the sign-off exports of run 40, which run 42 wrote
again unchanged but for the parasitics' date line. The sign-off runs and
own checks were run as separate steps on one build, not as one
`make signoff`.

The hand-off package was made from these databases on commit `0a4eb59`
(`make handoff`, manifest in `runs/handoff_manifest_42.txt`). The top's
sign-off on the package's views ends as the top's own run in all 34
compared checks (`make handoff-verdict`), and the top's LEF and Liberty
agree with its layout at SS, TT and FF (`make check-handoff-views`).

Release 1.0 stands, made from the routed databases of runs 23 and 25 on the
earlier RTL, and release 1.1 has not been made.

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
| Core clock, setup at SS | 1.176 ns (850 MHz) | current RTL: group +13.89 ps (sign-off, runs 37 to 42), top +2.28 ps (sign-off, runs 40 and 42), flat +2.3 ps (runs 40 and 42); release 1.0: group +7.62 ps (run 23), top +6.33 ps (run 25) | 37, 40, 42; 23, 25 | 74a6ffe, b92c556, 0a4eb59; 056741b, 837893a |
| Hold at FF | 8 ps uncertainty | current RTL: group +2.12 ps (sign-off, runs 37 to 42), top +12.07 ps (sign-off, runs 40 and 42), flat +5.3 ps (runs 40 and 42); release 1.0: group +0.70 ps (run 23), top +11.62 ps (run 25) | 37, 40, 42; 23, 25 | 74a6ffe, b92c556, 0a4eb59; 056741b, 837893a |
| Register clock | 10 ns, asynchronous | constrained, `reg_rst_n` as an asynchronous reset; crossings pass at both levels (sign-off, run 42) | 42 | 0a4eb59 |
| Scan shift | 100 MHz | setup in `shift` at SS +1.62 ns in the group and +1.50 ns in the top, hold at FF +2.12 ps and +12.07 ps (sign-off, runs 40 and 42) | 40, 42 | b92c556, 0a4eb59 |
| Port budgets | ingress 590 ps, crossbar 470 ps, register port 4 ns | in the SDC against the mean clock arrival; port skew at SS 23.3 ps in the group (run 23), 12.5 ps in the top (run 25), against 58.8 ps (sign-off) | 23, 25 | 3093f9b |
| Throughput | 16 cells per slot (217.6 Gb/s per port) | 16.00 cells per slot (`workload`); 16 pairs in 320 of 320 slots with every queue backlogged (`fullload`) | testbench | CI |
| Outline | L, box about 1.2:1, notch 1/3 x 2/5, at most 39,000 um2 | 216.0 x 179.82 um (1.20:1, 38,841 um2), notch 71.9 x 71.8 um; goal passes (sign-off, run 25) | 25 | 837893a |
| Utilization | 50% | 52.0% over the L, group blocks 68.7%, band 34.1%, east column 35.1% (target check on run 40's layout, runs 40 and 42); release 1.0: 50.2% (run 25) | 40, 42; 25 | b92c556, 72c87d6; 837893a |
| Signal layers | M1 to M7, M8 and M9 power only | no signal net above M6 in the group or above M7 in the top; M8 and M9 carry only the top's supplies (target check, routed runs 23 and 25) | 23, 25 | 837893a |
| SLVT share | at most 35% of cells | 8.7% over both levels, 25.7% of the top's cells, 0.4% of the group's (target check on run 40's layout, runs 40 and 42); release 1.0: 9.2% (run 25) | 40, 42; 25 | b92c556, 72c87d6; 837893a |
| Static drop | 3% at 1.25 x full load (2.0% top, 0.4% group) | sign-off at the macros' Liberty power: group 0.297%, top 1.673% `VDD_SW` (runs 40 and 42); own check at the specification's power and 1.25 times full load: top 1.078%, group 0.306% (runs 40 and 42) | 40, 42 | b92c556, 0a4eb59 |
| DRC, LVS | no error beyond a stock block's | DRC, LVS, routing and grid pass at both levels (sign-off, runs 40 and 42) | 40, 42 | b92c556, 0a4eb59 |
| Size | about 48,000 placed cells (first estimate) | 32,812 cells in the group, 32,441 in the top (target check on run 40's layout, runs 40 and 42); limits 62,000 and 52,000 | 40, 42 | b92c556, 72c87d6 |
| Coverage | 90% of lines and branches | 100% and 100% in both configurations (CI; sign-off, run 42) | CI, 42 | 980801b, 0a4eb59 |
| Mutants | 85% of 30, 70% of 20 in control logic | group 90% and 90% (27 and 18), top passes (sign-off, runs 23 and 25); on the current RTL group 90% and 90% (27 and 18), top 93.3% and 95% (28 and 19) (sign-off, runs 40 and 42) | 23, 25; 40, 42 | 056741b, 837893a; b92c556, 0a4eb59 |
| Gate simulation | every run on both netlists | group 24 of 24 (runs 23 and 42), top 24 of 24 (runs 25, 40 and 42) | 23, 25, 40, 42 | 056741b, 837893a, b92c556, 0a4eb59 |
| Scan shift, clamp, power-up, BIST on the netlist | pass | all four pass on the final netlists of runs 23 and 25, and of run 40 on the group of run 37 (runs 40 and 42) | 23, 25; 40, 42 | 837893a; b92c556, 72c87d6 |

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
takes several hours, most of them in detailed routing. `SIGNOFF_JOBS=2`
runs the group's sign-off beside the top's build and the top's sign-off
beside the own checks; `SIGNOFF_CORES=N` sets each sign-off run's cores.
The main targets are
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

- Top setup at SS has 2.3 ps of margin on the matcher's loop in run 40
  (`runs/30-credit-meter-read-ahead.rst`), closed by the placement's SLVT
  swap and the ECO's setup round. The same matcher RTL placed 158 ps worse
  in run 40 than in run 39 before the swap, so a new top layout may not
  meet setup without another round. The register read of a credit level
  from `refill_valid` has 8.1 ps.
- No single `make signoff` has finished on the current RTL. Run 40 built
  the top, and runs 40 and 42 ran both sign-off runs, the own checks and
  the hand-off as separate steps from the same build. The stage stamps hash the RTL, so
  `make` on commit `0a4eb59` redoes both layouts from synthesis, although
  synthesis of that commit gives the netlists of runs 37 and 40
  (`runs/31-test-mode-assertions.rst`).
- While `test_mode` is 1, the matcher's check of the availability order
  and the credit meter's check that a credit choice names class 0 to 4
  stay on. They rest on a reading of the RTL (every threshold register
  loads a thermometer code, and `choice_class` is loaded with
  `choice_credit`), not on a proof. Neither fired in `test_mode_traffic`.
- A host must hold `reg_req` low over at least one rising edge of
  `reg_clk` between two accesses (*Guadalope-SCH Interface*, section 4). A
  low pulse between two edges is not seen, and after a core reset the
  port then takes the new request for the held one and answers it with the
  completed access's data. A host timed on `reg_clk` within the port budget
  always meets the rule.
- Top mutants: survivors 1, 23 and 105 of the top's sign-off on commits
  `b92c556` and `0a4eb59` (93.3%, 28 of 30, and 95% in control logic, 19
  of 20).
  Survivor 105 (the reset value of `grant_upper`) and survivor 23 (the
  reset value of one `last_out_input` entry) cannot be seen at the ports: the
  first is read only in cycle 0 of slot 0 after a core reset, when every
  request is 0, and the second only while `xbar_valid` is 0. Survivor 1
  (`held_slot[14]` of input 12) changes the aged flag only for a stamp with
  bit 14 set, which needs 16,384 slots after a reset, too long for the
  bench's runs.
- Group mutants: survivors 11, 18 and 20 of all and 101 and 102 of control
  logic (sign-off, runs 40 and 42; 90% and 90%). Survivors 11 and 18
  change `grp_avail3` only in the cycle after a group reset's first edge
  and keep the availability bits ordered, so no port of the top shows them.
  Survivor 20 reads the head macro in cycles 1 to 3 without a match, and
  by a reading of the RTL no output uses such a read. Survivor 102 loads
  `choice_class` of position 3 while `grp_choice_valid` is 0, when the
  interface leaves it free. Survivor 101 (the stale flag of a head whose
  low wait bits are all ones) has not been analysed.
- The ECO rounds' router can stop on `DRT-1231` (a pin without access
  point) in any new session on a routed database; the route session's
  repeat with that pin's net cleared routes it (runs 32 to 37).
- Power-on from random starts with `test_mode` low, as on the board: the
  runs whose reset pins fall in the deposit's own time step stop in 5 of 30
  starts, and 2 of 30 with the pins falling at 0.25 ns
  (`make powerup-random-edge`, `powerup-random-late`). The simulated
  synchronizers clear on the edge of their clear, and `u_group_hi`'s clear
  starts low where `CTRL.hi_reset` starts at 1. With every clear held high
  from time zero and released before the first clock edge, as silicon's
  level-acting clear behaves, all 30 pass (`make powerup-random`,
  `runs/22-powerup-random.rst`). This was not run again on the current RTL.
- The design is about 98,000 placed cells against the specification's first
  estimate of 48,000; `sch_occupancy` is half of each group.
- The layout pictures under `runs/` show runs 20 and 25, the routed group
  of run 38 (`runs/sch_input_group_route_38.png`) and the routed tops of
  runs 39 and 40 (`runs/guadalope_sch_route_39.png`,
  `runs/guadalope_sch_route_40.png`); none was made of runs 36 and 37.
