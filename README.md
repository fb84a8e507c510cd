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
telemetry block. `runs/guadalope_sch_place.png` shows the top of run 13
placed on the 216.0 x 179.82 um outline, and
`runs/sch_input_group_route.png` the routed group of run 07.

## Status

The design is **not signed off**. Release 1.0 has not been made.

The outline is now held to 39,000 um2 (specification, section 14.8). Run 13
rebuilt the group on its new 137.4 x 73.4 um block and placed the top on the
216.0 x 179.82 um box with a designed clock tree, SLVT on the matcher loop and
buffered `test_mode` and `scan_en` trees. The group passed global routing
with no overflow; the top's first global route did not converge, because the
credit meters filled the band, and a second placement guides them into the
east column (`runs/13-outline-39000.rst` gives how far each level got).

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
been measured. Runs are numbered as in `runs/README.rst`. Timing is at SS
(0.63 V, 100 C) for setup and FF for hold, with 5% derates and the SDC's
uncertainty. Figures of the top come from its routed database (run 11), timed
on the routed group's views.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.176 ns (850 MHz) | group +3.1 ps (sign-off); top -9.95 ps on 9 matcher endpoints (sign-off, open); flat -68.9 ps (open) | 10, 11 |
| Hold at FF | 8 ps uncertainty | group +1.7 ps, top +0.8 ps (sign-off); flat -39.0 ps at the high group's reset input (open) | 10, 11 |
| Register clock | 10 ns, asynchronous | constrained; crossings pass (sign-off) | 11 |
| Scan shift | 100 MHz | group +1,647.8 ps setup in `shift`; top passes setup, hold and removal in `shift` (sign-off) | 10, 11 |
| Port budgets | ingress 590 ps, crossbar 470 ps, register port 4 ns | in the SDC against the mean clock arrival; group port skew 36.1 ps (sign-off) | 10 |
| Throughput | 16 cells per slot (217.6 Gb/s per port) | 16.00 cells per slot | testbench `workload` |
| Outline | L, box about 1.2:1, notch 1/3 x 2/5 | 248.4 x 206.8 um (1.20:1), notch 82.8 x 82.7 um | 11 |
| Utilization | 50% | 55.9% in each group; 38.4% over the L (open) | 11 |
| Signal layers | M1 to M7, M8 and M9 power only | group M2 to M6, top M2 to M7 (routed); grid to M9 from 16 bump sites | 07, 11 |
| SLVT share | at most 35% of cells | 0.3% over both levels (routed) | 11 |
| Static drop | 3% at 1.25 x full load (2.0% top, 0.4% group) | group 0.60% VDD, 0.62% VSS; top 2.007% VDD, 2.025% VDD_SW, 2.889% VSS (sign-off, open) | 10, 11 |
| DRC, LVS | no error beyond a stock block's | group 0 violations, LVS passes; top DRC passes on 105 of 525 windows, LVS fails on one VDD/VDD_SW short and untapped wells (open) | 10, 11 |
| Size | about 48,000 placed cells | 33,798 placed in the group, 28,801 in the top, 96,397 in all | 10, 11 |
| Coverage | 90% of lines and branches | 100% and 100% in both configurations | CI |
| Mutants | 85% of 30, 70% of 20 in control logic | top 90% and 100%; group 83% and 85% (open) | CI, 11 |
| Gate simulation | every run on both netlists | group 24 of 24, top 24 of 24 | 10, 11 |
| Scan shift, clamp, power-up, BIST on the netlist | pass | all four pass on the routed netlists of both levels | 11 |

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
and the self-test of the top's scan hooks.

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

- Top setup at SS misses by 9.95 ps on nine matcher endpoints after
  extraction. The ECO stage `eco-top` repairs it before routing, but its
  reroute of the first trial failed (517,424 violations in the router's
  first pass, run 11), so the final stage takes the router's database.
- `test_mode` reaches every clock gate's test enable without a buffer (698
  pins over the slew limit). The flow holds it by case analysis, so the next
  placement must buffer its net.
- A top VDD strap on M6 enters `u_group_hi`'s outline by 0.8 um and shorts to
  VDD_SW. The top's grid must keep its straps out of the block.
- LVS finds 564 n-wells without a tap, all at x = 76.92 um inside both groups,
  whose own LVS run finds none.
- Drop at the top: 2.007% VDD, 2.025% VDD_SW and 2.889% VSS against 2%.
  In the group, 0.60% and 0.62% against 0.4%, where a denser grid is the fix.
- Flat timing over both levels reads -68.9 ps from the slot timer into the
  groups' head register files and -39.0 to -62.4 ps of hold into the high
  group's reset synchronizer, and 654 drivers without parasitics. The group's
  own exception on its reset input is not in the top's SDC.
- Group clock slew at TT (150.2 ps against 60 ps on one leaf). The clock ECO
  now routes clean (run 12) but costs 3.2 ps of setup and 4.8 ps of hold, so
  the final stage does not take it.
- Group mutants 25 of 30 against 26; the five survivors change no port of
  the top under its cycle schedule.
- Utilization over the L is below the 50% target, because the band and the
  1.2:1 box are set by the group block.
- The design is about 97,000 placed cells against the specification's first estimate of 48,000.
  `sch_occupancy` is half of each group.
- The bench holds `test_mode` high for the first cycles of the power-on
  reset, so that the switched group's reset reaches its flip-flops from an
  all-ones start.
