===========================================================
Runs 33 to 35: sign-off of both levels on the Liberty grids
===========================================================

Runs 33 and 34 are ``make signoff`` in one build folder, at eight and
then seven threads; run 35 is ``make signoff`` from an empty folder at
eight threads. Every figure below is ``signoff``'s unless said otherwise.
The macros count at their Liberty power (locked limits), and the grids are
those of runs 29b and 29e (``runs/23-liberty-drop-grids.rst``).

1 Run 33: group on commit 51e0358
=================================

``make NUM_CORES=8 TOP_THREADS=8 signoff`` from an empty folder. The group
routed with no violation (1 h 12 min of detailed routing) and its first ECO
round met DRT-1231 at the same pin as runs 30 and 31. The route session's
repeat (``runs/25-eco-access-point.rst``) listed the pin, cleared net4747
and routed on the second attempt; the later rounds routed on their first::

   ci: group-build PASS in 6705 s
   fail hold/shift/FF: -0.000911 ns (at least 0), top_match_output[10] to match_output[10]$_SDFFE_PN0P_/D; 1 of 11123 endpoints miss
   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL sch_input_group (not signed off): 26 passed; failed: slack, record

Power and drop passed, the drop at 0.286% on VSS and 0.296% on VDD. The
shift round had repaired that endpoint to +2.09 ps on global routes, and its
own timing read +0.55 ps after routing. Sign-off launches the port from the
clock arrival at a register (148.6 ps), where the round's SDC session counts
150.0 ps. The shift round's margin was raised from 2 to 5 ps (commit
``48c3fb6``), and the power figure was recorded from this layout
(``signoff run ... --only power --record``, 33.233 mW, commit ``70efb74``).
The run was stopped in the top's build.

2 Run 34: the same folder from the group's ECO stage, commit 70efb74
====================================================================

``make NUM_CORES=7 TOP_THREADS=7 signoff`` in run 33's folder redid the
group from its ECO stage (the stamps of the earlier stages were unchanged)
and then the whole top. The shift round reached +5.02 ps on global routes
with 61 buffers.

Group, SIGNOFF PASS::

   ci: group-signoff PASS in 854 s
   SIGNOFF PASS sch_input_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

===========================  =====================================================
Figure                       Run 34, group
===========================  =====================================================
setup at SS                  +8.89 ps (func)
hold at FF                   +3.47 ps (func and shift), top_slot_next[12] to slot[12]
cell and macro area          4,742.3 um2
power at TT, workload        33.23 mW; the six register files 4.706 to 4.719 mW each
drop                         VSS 0.286%, VDD 0.296% (at most 0.4%), 2.07 mV at
                             g_head[0].u_bank/u_ram/u_macro
===========================  =====================================================

The drop equals the placed estimate of run 29b and leaves 26% of the
group's share.

Top, SIGNOFF FAIL on two checks::

   ci: top-build PASS in 3571 s
   fail slew/func/TT: 61.351 ps (at most 60), u_mbist.done$_SDFFE_PN0P_/CLK; 1 of 3343 pins over
   fail slew/shift/TT: 61.351 ps (at most 60), u_mbist.done$_SDFFE_PN0P_/CLK; 1 of 3343 pins over
   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL guadalope_sch (not signed off): 28 passed; failed: clocks, record

===========================  =====================================================
Figure                       Run 34, top
===========================  =====================================================
setup at SS                  +3.37 ps (func)
hold at FF                   +12.00 ps (func and shift)
cell area                    3,658.9 um2 (top's own cells)
power at TT, workload        74.68 mW, each group at its own run's 33.23 mW
drop                         VDD 1.417%, VDD_SW 1.653%, VSS 1.604% (at most 2.0%),
                             worst at the groups' middles (x = 74.16 um)
levels                       pass (the group's own SIGNOFF PASS)
===========================  =====================================================

The drop equals the placed estimates of run 29e within 0.02 points; VDD_SW
leaves 17% of the top's share. The top's ECO rounds met no DRT-1231.

The clock slew miss: the register tree's leaf ``clknet_leaf_47_core_clk_regs``
(BUFx12 at x = 58.8 um) drives four ``u_credit_meter`` flip-flops at x = 37
to 43 um and ``u_mbist.done`` at x = 136.6 um, 78 um east. The tree builder
made that cluster: the flip-flop already sits there in the placed database
and in the tree's own database. It did not occur in run 25, whose top grid
was the earlier one. Not yet repaired.

Run 34 then went on with the later steps of ``make signoff``. Flat timing
of both levels passed in both modes at every corner (``FLAT TIMING PASS (6
sessions)``): setup +3.4 ps at SS, hold +1.4 ps at FF, both in func and
shift. The hand-off step built the package, and the top's sign-off on the
package's views ended as the top's own run on every check but one::

   FAIL  record: fail and pass, items changed: listed power_mw
   RUN CHECK FAIL (1 differences)

That difference comes from the record file, not the views: the top's power
figure was recorded into the run's own checkout while the hand-off step
ran, so the package's sign-off found it and the top's own had not.

The own checks then passed on run 34's databases: the drop check at the
specification's macro power (``ir-drop``), the target check, and the scan
shift, clamp, power-up and BIST simulations of the final netlists. The
hand-off views check comes after the hand-off verdict and was not reached.
The run ended ``MAKE SIGNOFF FAIL`` on the top's sign-off and the hand-off
step.

The top's power figure was recorded from this layout with ``signoff run ...
--only power --record`` (74.681 mW), committed with this record.

3 Run 35: from an empty folder, commit 70efb74
==============================================

``make NUM_CORES=8 TOP_THREADS=8 signoff`` from an empty folder. Its group
met DRT-1231 in the first round as run 33 and routed on the second attempt,
and signed off with the figures of run 34's group to the last digit,
although run 34's rounds ran at seven threads::

   ci: group-build PASS in 7870 s
   ci: group-signoff PASS in 615 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sch_input_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run started before the top's power figure was recorded, so the top's
record check could not pass in it. It was stopped in the top's build.

4 Open
======

* The top's clock slew at one leaf (run 34).
* One ``make signoff`` from an empty folder giving MAKE SIGNOFF PASS, and
  release 1.1 from it.
