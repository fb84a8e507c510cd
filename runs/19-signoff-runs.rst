==================================================
Runs 23 to 25: both levels rebuilt and signed off
==================================================

The build folder of runs 17 to 22 was lost with the build machine, so both
levels were built again from the checkout with the ECO rounds of
``runs/18-eco-rounds.rst``. Run 23 is the group (``make NUM_CORES=8
views-group views-grt-group views-final-group``), run 24 the top on the
group's views, and run 25 the top again after the fixes that run 24's
sign-off asked for. Each sign-off ran on a clean clone of the commit named
in the run table, with ``-D build=`` pointing at the run's folder.

1 Group, run 23
===============

At eight threads the group repeats run 17 exactly up to detailed routing::

   route gate: overflow 0, setup 6.7 ps, hold 6.0 ps
   ROUTE GATE PASS

   pass          0       1       2       3       4       5       6       7
   violations    17,202  3,698   2,927   159     20      3       3       0

The router took 1 h 16 min (peak 13.5 GB), against 3 h 17 min for the same
passes in run 17, which shared the machine with a top run. The ECO rounds
then read, each on its own extraction:

==========================  ==============  ==============  ===================
Round                       Before          After           Change
==========================  ==============  ==============  ===================
setup, SS, func             -7.26 ps        +7.66 ps        1 INVx1 LVT to SLVT
hold, FF, func              +2.18 ps        +2.18 ps        none
hold, FF, shift             -46.89 ps       -2.50 ps        61 hold buffers
==========================  ==============  ==============  ===================

The shift round's repair read +2.18 ps on the global routes of its new
buffers, and its own extraction -2.50 ps on ``top_match_valid[0]`` into
``g_head[0].u_bank/u_ram/u_macro/ren_in``. The router moved 12 kept nets
beside the buffers (FLW-9305). ``signoff`` judges the final database::

   PASS  slack        47 of 47 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN sch_input_group (not signed off): 25 passed; open: power, ir

The following table compares the sign-off figures with run 17.

===================================  ===============  ===============
Figure                               Run 17           Run 23
===================================  ===============  ===============
setup, SS                            -7.26 ps         +7.62 ps
hold, worst mode and corner          -43.2 ps (shift  +0.70 ps (shift
                                     FF)              FF)
mutants, all / control               25 / 17 of 30 /  27 / 18 of 30 /
                                     20               20
cell area                            4,730.2 um2      4,734.7 um2
wire length                          226,209 um       226,305 um
===================================  ===============  ===============

The first sign-off run (commit d49eba8) failed only on the pending rows of
run 17's setup and shift hold, under which nothing failed, and stayed open
on mutants at 25 of 30. The bench of commit 056741b checks that a channel's
dequeue fields hold between commands, and resets ``u_group_hi`` alone as an
enqueue count write lands, where the matcher's order check of the
availability bits catches survivors 10 and 12. Survivors 11, 18 and 20
remain: 11 and 18 change ``grp_avail3`` only in the cycle after a group
reset's first edge and keep the bits ordered, and 20 adds head reads whose
data the next read overwrites. The second run (commit 056741b) is the one
recorded. Power and drop stay open on the ``tool:`` rows, with the same
message as before::

   error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

2 Top, run 24
=============

The first clock tree ran on the group's placement views, because the
flow's late stages read ``TOP_VIEWS`` while their stage inputs named
``TOP_BUILD_VIEWS``. With no group latency in those views, hold repair
stopped::

   final |  0 |  5918 |  0 | +1.9% | -134.081 | -49425.816 | u_group_hi/ing_ack_slot[59]
   [ERROR RSZ-0060] Max buffer count reached.

The tree, global and detailed routing now read ``TOP_BUILD_VIEWS`` (commit
d49eba8). Built again on the group's global-route views, run 24 repeats run
22: +0.4 / +5.9 ps after the tree, -7.0 / +5.5 ps at global route with no
overflow, and a detailed route of 13.5 min at seven threads with the same
passes (10,995, 2,005, 1,719, 41, 3, 3, 0). The ECO rounds on the group's
final views took 27 min:

==========================  ==============  ==============  ===================
Round                       Before          After           Change
==========================  ==============  ==============  ===================
setup, SS, func             -34.95 ps       +6.36 ps        8 VT swaps, 2 clones
hold, FF, func              -6.71 ps        +11.96 ps       106 hold buffers
hold, FF, shift             +11.96 ps       +12.03 ps       1 hold buffer
==========================  ==============  ==============  ===================

``signoff`` passed every slack item (setup +6.25 ps at SS, hold +11.6 ps at
FF), the scan input buffers and DRC, and found no VDD to VDD_SW short any
more. Its run failed on the stale pending rows of run 20 and on two items::

   fail connected/VDD_SW: 1 pins and shapes are cut off: M8 (5.872um, 110.032um) - (142.448um, 111.080um)
   fail slew/func/FF: 33 pins over; worst u_matcher/_21173_/A2 0.3869 ns (at most 0.32)

The M8 strap lies inside ``u_group_hi`` next to its south edge. The switched
grid moves only vias that lie wholly inside the block, less a 0.4 um gap, so
the strap kept its metal and lost every via. A switched strap left without
a via is now removed (``pdn_switched.tcl``, one strap in run 25).

The slew misses sit on two nets of the matcher, the worst
``u_matcher/net8173`` with 57 loads behind a BUFx24, whose extracted wire
gives 0.387 ns at the far loads at FF. A trial ECO round with
``repair_design`` on run 24's final database repaired four other nets and
left these two. The design round now gives the loads still over the limit
on each net a buffer of their own at their centre, and runs first among the
top's ECO rounds, at FF with a 20% margin.

3 Top, run 25
=============

Run 25 builds the top from synthesis with both fixes (commit 74b205e). At
seven threads it repeats run 24 up to detailed routing: +0.4 / +5.9 ps after
the tree, -7.0 / +5.5 ps at global route, and the same router passes in
13.5 min. The floorplan removes the strap of section 2::

   pdn_switched: 61 straps and 853 vias moved to VDD_SW
   pdn_switched: 1 switched straps without a via removed

The ECO rounds took 36 min on the group's final views:

==========================  ==============  ==============  =======================
Round                       Before          After           Change
==========================  ==============  ==============  =======================
design, FF, func            32 slew pins    0 slew pins     2 + 2 buffers
setup, SS, func             -29.14 ps       +6.38 ps        8 VT swaps, 2 clones
hold, FF, func              -6.96 ps        +11.88 ps       107 hold buffers
hold, FF, shift             +11.88 ps       +12.04 ps       1 hold buffer
==========================  ==============  ==============  =======================

``repair_design`` buffered four nets, and the round gave the far loads of
the two matcher nets that it left a buffer each (FLW-9312). The router moved
2 kept nets in the design round and 22 in the functional hold round
(FLW-9305). ``signoff`` judges the final database (commit 837893a)::

   SIGNOFF OPEN guadalope_sch (not signed off): 26 passed; open: power, ir, levels

The following table compares the sign-off figures with runs 20 and 24.

=================================  =============  =============  =============
Figure                             Run 20         Run 24         Run 25
=================================  =============  =============  =============
setup, SS                          -16.15 ps      +6.25 ps       +6.33 ps
hold, FF                           -6.73 ps       +11.62 ps      +11.62 ps
slew pins over, SS / TT / FF       89 / 19 / 24   17 / 20 / 33   0 / 0 / 0
scan inputs without a buffer       1              0              0
VDD to VDD_SW shorts               1              0              0
VDD_SW shapes cut off              0              1              0
cell area                          3,647.3 um2    3,660.3 um2    3,661.4 um2
=================================  =============  =============  =============

The levels check stays open, because the group's own run is OPEN on its
power and drop rows.

4 Own checks
============

The project's checks ran on the databases of runs 23 and 25 and on the
netlists and parasitics that their sign-off runs wrote.

=============================  ====================================================
Check                          Result
=============================  ====================================================
``make check-targets``         PASS: 50.2% over the L, SLVT 9.2% of both levels
                               (29.9% of the top's cells), regions within range
``make ir-drop``               PASS at full load: group 0.244% VSS, 0.227% VDD;
                               top 1.009% VSS, 0.997% VDD_SW, 0.877% VDD
``make eco-bad-input``         PASS: FLW-9307 on a touched net without guides,
                               FLW-9306 on a pin shorted to VSS on M2 (run 24's
                               routed database)
``make flat-timing``           PASS in both modes at every corner: setup +6.3 ps
                               at SS, hold +2.6 ps at FF; 633 outputs on no net
                               (the tree's dummy loads) listed without
                               parasitics
``make sim-scan`` and others   PASS: scan shift through all eight chains (2,758
                               cycles), four-state clamp, power-up and BIST on
                               the final netlists
=============================  ====================================================

The first short case put the VSS shape on M1 over the pin. The router
reported no violation there and routed the net onto it, so that case did
not exercise the check, and the shape moved to M2.

5 What was not done
===================

* Neither level is signed off. ``signoff`` rejects the locked negative
  macro power at both levels (``tool:`` rows), so power, drop and the top's
  levels check stay open.
* A single ``make signoff`` from an empty build folder has not run. Run 23
  and run 25 were built by stage targets, and the top's placement read the
  group's placement views while ``make signoff`` builds the top on the
  group's final views from the start.
* The group's shift round read -2.50 ps in its own extraction, against
  +0.70 ps at sign-off, whose port budgets count from another reference
  register. The round's own figure is not a sign-off figure.
* ``make handoff`` was not completed on runs 23 and 25. Their sign-off runs
  were given the build folders by absolute path, and their reports then
  list no database among their inputs::

     FAIL  build/sch_input_group/results/asap7/sch_input_group/base/6_final.odb: not among the inputs of build/signoff/sch_input_group/report.json
     RUN CHECK FAIL (3 of 5 files)

6 Release 1.0
=============

The release runs judge the same databases with ``--release``, under which
an open item fails::

   SIGNOFF FAIL sch_input_group (not signed off): 26 passed; failed: power, ir
   SIGNOFF FAIL guadalope_sch (not signed off): 27 passed; failed: power, ir, levels

The group's run used commit 837893a and the top's commit e71a678, the first
commits whose recorded figures match the runs (``record`` passes). The
top's levels item reads::

   fail sch_input_group: no run of its own has judged this GDS
