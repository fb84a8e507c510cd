====================================================
Runs 18 and 19: the credit meters' density and routes
====================================================

Run 15g routed the top globally with no overflow, but only by sending 156
of the credit meters' nets round the die, and its repair started from
-2,291 ps in their buckets (``runs/15-request-pins.rst``, section 14). Both
runs here start from the group of run 17 (``build/views19`` for placement,
``build/views19g`` from the clock tree on) and from the committed flow of
that run, with the top's tree aiming at the group latency that
``make group-latency`` measured on run 17's global route::

   [INFO FLW-9175] group latency: 5269 clock pins, mean 271.2 ps (169.6 to 296.3)

against 265.5 ps from run 14's group before.

1 What fills the band's horizontal tracks
=========================================

The guides of run 15g's global route were read net by net in the band's
window from x = 60 to 100 um (``guide length`` counts each horizontal
guide's extent on M2, M4 and M6 in the window). Nets with every pin in
the meters take 74,272 um over 7,851 nets. By the span of their pins::

   x span      nets    guide length
   < 5 um      5,096   11,905 um
   5 to 10       760    7,395 um
   10 to 20      813   13,534 um
   20 to 40      723   21,780 um
   > 40 um       459   19,658 um

More than half of the length is in 1,182 nets that span 20 um or more,
most of them buffered nets of 10 to 40 pins. They are the meters' shared
level read and its result: every bucket feeds one 80-way multiplexer, and
the refilled level goes back to all 80 buckets (``sch_credit_meter``,
shared level read). Such nets span the meters' row wherever they stand,
so spreading the meters lowers the cells in a window more than it lowers
the wiring through it.

2 Run 18: the meters spread by spacers
======================================

The meters' guide was sized for 45% (17.17 to 99.85 um) and held fixed
DECAPx2 spacers on 18.2% of its sites during global placement, put in the
meters' group so that the placer counted them in that region only and
removed after it. With the spacers the placer's -density of 0.65 allows
the meters at most 46.8% in any bin::

   [INFO FLW-0925] meter region: 1386 um2 of cells in 3080 um2 from (17.17 71.28) to (99.85 108.54) um
   [INFO FLW-0928] meter spacers: 6417 of 0.324 um every 1.782 um, 561 um2 (18.2% of the guide), ...
   [INFO FLW-0930] removed 6417 meter spacers

Cell area in the band by 10 um of x, over the band's 39.4 um (run 15f's
placement against run 18's)::

   x (um)        20     30     40     50     60     70     80     90
   run 15f       0.6%   35.9%  47.9%  52.5%  52.7%  56.0%  55.0%  53.8%
   run 18        26.4%  38.7%  48.7%  48.4%  48.2%  48.3%  43.6%  45.6%

The peak fell from 56.0% to 48.7%, and the meters' buckets lost the
timing they need. Repair after placement ended at -174.2 ps (1,280
endpoints) against -43.6 ps in run 15f and +0.004 ps in run 19, which
places the meters as run 15f does, and the tree's repair
started at -212.0 ps and stood at -167.7 ps after 540 rounds, all in
``bucket_level`` registers::

   0* | ... | -212.026 | -21669.8 | -191514.9 | 1281 | u_credit_meter/g_output\[13\].g_class\[1\].bucket_level\[5\]$_D
 540* | ... | -167.695 | -18422.0 | -164709.5 | 1281 | u_credit_meter/g_output\[0\].g_class\[4\].bucket_level\[12\]$_D

The run was stopped in the tree stage, and the spacers were taken out of
the flow. The meters' loop from the buckets through the shared read and
back is as long as the meters' row, so they must stay compact; the band's
tracks have to come from elsewhere.

3 Run 19: the compact meters with more M2 and protected critical nets
=====================================================================

Run 19 places the meters as run 15f did (guide at 55%), and its global
route keeps a reserve of 0.20 on M2 in place of 0.25 and gives the worst
tenth of the nets by slack their routes in the rip-up rounds
(``-critical_nets_percentage 10``). Placement repair ended at +0.004 ps,
and the tree stage at +0.15 ps in the flow's own view. The global route
reached no overflow after about 36 rounds, with 417,613 um of wire against
442,542 um in run 15g::

   round         5      10     15     20     25     30     35
   run 15g       471    300    202    167    28     2      \-
   run 19        582    341    207    166    31     8      1

Repair after it started from -1,300.0 ps (run 15g: -2,291.2 ps) in the
meters' buckets and stood at -962.5 ps after 500 rounds, when the run was
stopped::

   0* | ... | -1300.000 | -47023.1 | -1148082.6 | 1453 | u_credit_meter/g_output\[15\].g_class\[2\].bucket_level\[13\]$_DFF_P_/D

4 Buffers outside the regions
=============================

Run 19's placed database showed meter nets that span more than 100 um
although the meters' guide is 70 um long. ``u_credit_meter/_05054_``
(an INVx8 at x = 100.1 um with 30 loads) drives meter cells from x = 43.6
to 72.1 um and also twelve buffers from x = 27.7 to 204.7 um, and
``u_credit_meter/place3734``, a BUFx12f at x = 191.3 um, drives four
OAI21 cells at x = 55.9 to 61.3 um. Every such buffer was already there
after global placement::

   3_3_place_gp.odb   meter buffers 1,490, east of x = 101 um: 994
   3_place.odb        meter buffers 1,493, east of x = 101 um: 700

The three earlier top placements still in the build cache, run 15f's among
them, had 927 to 994 such buffers east of x = 101 um after global
placement.

Timing-driven global placement inserts buffers and keeps them. A new
buffer belongs to no region, and the placer keeps cells of no region off
every region's rows, so the meters' buffers (and the matcher's) were
placed round the regions, in the band's mouth and the east column. Their
nets run from the meters to the column and back, which explains the
meters' long bucket paths and much of the band's demand at the guide's
east end, where runs 15d to 19 all left their overflow. The top's
placement now discards the placer's buffers (``GPL_KEEP_OVERFLOW = 0``),
and repair buffers those nets after the regions are released.

5 Run 20: no placer buffers
===========================

Run 20 is run 19 with the placer's buffers dropped. Repair after
placement added 143 buffers to the meters' nets in place of 1,490, and the
meters' internal nets span half the length they did (x span summed over
nets with every pin in the meters, placed databases)::

   x span        run 19 nets   run 19 length   run 20 nets   run 20 length
   < 5 um        7,481         7,716 um        7,481         6,777 um
   5 to 10       1,096         7,937 um        931           6,778 um
   10 to 20      1,045         14,850 um       826           11,692 um
   20 to 40      802           22,705 um       408           11,005 um
   > 40 um       495           31,816 um       100           5,826 um
   total         10,919        85,025 um       9,746         42,077 um

The band's mouth (x = 100 to 120 um) now holds 6 to 8% of cell area, against
10 to 34% before. Its global route needed no rip-up round at all::

   Total          2295850        430533           18.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 299987 um

The table below compares the runs that reached the global route on this
outline. The repair lines are the flow's own, and the setup and hold lines
come from ``stage_timing.tcl`` with one corner a session.

========================  ==========  ==========  ==========
Figure                    Run 15g     Run 19      Run 20
========================  ==========  ==========  ==========
Placement repair, end     -43.6 ps    +0.004 ps   +0.54 ps
Tree, SS setup            -0.1 ps     -0.6 ps     -0.3 ps
Tree, FF hold             -9.1 ps     -11.4 ps    +6.0 ps
Global route overflow     0           0           0
Rip-up rounds             37          36          none
Global route wire length  442,542 um  417,613 um  299,987 um
Repair after it, start    -2,291 ps   -1,300 ps   -145.3 ps
Repair after it, end      stopped     stopped     +0.19 ps
SS setup after it         \-          \-          -29.5 ps
FF hold after it          \-          \-          +6.1 ps
========================  ==========  ==========  ==========

The flow's repair reads both corners in one session and ended at +0.19 ps,
and the one-corner report found -29.5 ps on a path from
``u_xbar_port.xbar_input[16]`` into a meter bucket, whose clock arrives
75.2 ps before the launching register's (343.6 against 418.8 ps). The route
gate's setup floor (-25 ps) was set to -30 ps for this run only, since
detailed routing has gained 20 ps and more at this level, and the top
was routed in detail from this database.

Global placement now has the matcher loop's threshold-voltage plan run on
unbuffered nets. It finds every loop cell within 59 ps of failing and
swaps all 7,461 of them to SLVT (6,576 in run 15d), and the top's SLVT
share is 30.0% at global route against the ceiling of 35%.

6 Run 20: detailed routing and sign-off
=======================================

Detailed routing of run 20 ended with no violation after eight passes, in
35 min at six threads (peak 7.7 GB)::

   pass          0       1       2       3       4       5       6       7
   violations    11,357  2,207   1,715   57      4       3       3       0

The final stage read the group's final views of run 17, whose abstract is
equal to the one the top was built on (``cmp`` passed). Its report gave
-16.2 ps of setup at SS and -14.1 ps of hold at FF. ``signoff`` 1.6d
(``-D build=build/t24 -D views=build/views19f``) passed placement, size,
grid, design, structure, crossings, macros, equiv, parasitics, corners,
bench, coverage, gatesim, clocks, constrained, exceptions, sdc, rtl, drc
and mutants. The misses::

   FAIL  electrical   6 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
           fail slew/func/SS: 89 pins over; worst u_matcher/_20129_/A 0.4073 ns (at most 0.32)
   FAIL  slack        43 of 48 items passed
           fail hold/func/FF: -0.00673 ns (at least 0), xbar_bp[11] to u_matcher/column_free[11]$_SDFF_PN1_/D;
                3 of 7639 endpoints miss
           fail setup/func/SS: -0.016152 ns (at least 0), u_xbar_port.xbar_input[16]$_SDFFE_PN0P_/QN to
                u_credit_meter/g_output[4].g_class[0].bucket_level[6]$_DFF_P_/D; 49 of 7644 endpoints miss
   OPEN  routing      5 of 6 items passed
           fail shorts: 1 shorts: VDD to VDD_SW on M7 at 7.480 109.160 um
   FAIL  lvs          6 of 8 items passed
           fail pending/wells: nothing fails under the pending row guadalope_sch:lvs:wells: remove the row
   FAIL  levels       0 of 1 items passed
           fail sch_input_group: no run of its own has judged this GDS
   FAIL  goals        2 of 3 items passed
           fail pending/die_area_um2: nothing fails under the pending row guadalope_sch:goals:die_area_um2: remove the row

The outline (38,841 um2) and the merged groups' wells now pass, and their
rows were taken out. The record rows still held run 11's figures, and
the top was run again with ``--record`` once the misses below were listed::

   SIGNOFF OPEN guadalope_sch (not signed off): 22 passed; open: routing, power, ir, lvs, slack,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The levels check stays open while the group's own run is OPEN.

* Setup: the meters' buckets read the crossbar port's registers, whose
  clock arrives 59 ps after the buckets' gated clocks in the final
  database (409.2 against 349.8 ps at SS). The loop through the shared level read fills the rest
  of the period. This needs the tree to clock the crossbar port's
  registers no later than the meters, or the ECO stage.
* Hold: the flow read +6.1 ps on these inputs with both corners in one
  session, where the reference register of the port budgets differs from
  the one that one corner picks.
* Slew: the top's repair aimed at the limit itself. It now aims a fifth
  under it (``SLEW_MARGIN``), as the group's does.
* ``scan_in[3]``: chain 3's input had no load before stitching and so no
  buffer, and the stitch put its first flop straight on the port. The
  stitch now buffers such an input (``flow/lib/scan_domains.tcl``), which
  the scan self-test shows on its small netlists.
* Short: pdngen's via arrays on the 2 um M8 straps reach 1 um past their
  centre. One whose centre lay inside ``u_group_hi``'s 0.4 um edge gap
  moved to VDD_SW and reached a VDD M7 strap. Switched straps and vias now
  stay wholly inside the block. The floorplan of a copy (``build/t25``)
  holds no VDD_SW shape in the gap, against 49 in run 20.

The last three are in the flow and have not been shown on a routed top.

7 Own checks on runs 17 and 20
==============================

The project's own checks were run on the final databases of both levels
and on the sign-off's netlists and extraction::

   make sim-netlist      NETLIST SCAN PASS (chains ff, 2758 cycles)
                         NETLIST SIM clamp PASS, powerup PASS, bist PASS
   make check-targets    TARGETS CHECK PASS (10 items): L 50.1%, SLVT 9.2% over
                         both levels and 30.0% in the top, no signal above M7
                         (top) or M6 (group)
   make ir-drop          group IR DROP PASS: VSS 0.244%, VDD 0.227% at full load (0.4%)
                         top IR DROP PASS: VSS 1.009%, VDD_SW 0.993%, VDD 0.877% (2.0%)
   make flat-timing      FLAT TIMING FAIL (7 findings)

Flat timing, slack in ps::

   mode   corner  setup_wns  setup_tns  setup_fail  hold_wns  hold_tns  hold_fail
   func   ss      -16.2      -347.1     51          -4.4      -5.2      2
   func   tt      154.5      0.0        0           -17.9     -82.6     9
   func   ff      211.9      0.0        0           -23.5     -178.7    14
   shift  ss      975.3      0.0        0           -4.4      -5.2      2
   shift  tt      1242.7     0.0        0           -17.9     -82.6     9
   shift  ff      1393.0     0.0        0           -23.5     -178.7    14

The setup misses are the top's meter buckets, as in its sign-off. The
worst hold misses are the crossbar backpressure inputs into
``u_matcher/column_free``, which flat timing refers to the mean of both
levels' registers. Against run 11 (-68.9 ps and -39.0 ps), the misses into
the groups' head register files are gone. The hand-off package was not
built in this session.
