==========================================================
Runs 29a to 29e: the grids at the macros' Liberty power
==========================================================

The specification's limits no longer add a figure to the macros' power, so
sign-off counts each ``fakeregfile_64x64`` at its Liberty figure (4.712 mW
in the workload) and the rate table at its own (about 2.3 mW). With the
group's logic at 4.98 mW, that is 33.2 mW for each group against 17 mW at
the specification's figures. Both grids were judged at that power on placed
databases before a full build, with ``make ir-drop-place-group`` and
``make ir-drop-place-top``. These give each macro its Liberty figure and
spread the logic's total over the placed cells by area (the top's logic at
an assumed 8 mW). The same analysis gives exactly sign-off's group figures
on the routed group of the unchanged flow (0.433% on VSS and 0.439% on VDD),
so the estimate is close for the macro feeds. All runs used four to six
threads on commit ``412a642`` with the grid changes below.

1 Group
=======

The placed group of the unchanged flow (run 29a) is over its 0.4% share.
Every register file sits at 3.0 mV while the worst standard cell is at about
1.7 mV, wherever the macro lies along the block::

   VSS      all     33.25     3.03     0.433  ...  g_head[1].u_bank/u_ram/u_macro at (132.1160, 53.9520) um
   VDD      all     33.25     3.07     0.439  ...  g_head[1].u_bank/u_ram/u_macro at (132.1160, 53.9520) um

The M6 pins are ideal in this analysis, so the drop lies in the macro's own
feed. Over each 8.36 um wide macro the macro grid had three M5 straps of
each rail at a 2.7 um pitch, each with one M4 to M5 via on each of the 19
M4 bars and one M5 to M6 via array under each of five M6 straps. At 11.8 ohm
a cut for V4 and V5, these vias account for most of the 0.45 ohm between a
macro and the pins. Two grids were placed with denser straps.

=====  ==========================================  ==========  ==========
Run    Macro grid M5 straps                        VSS drop    VDD drop
=====  ==========================================  ==========  ==========
29a    0.12 um at 2.7 um (flow before)             0.433%      0.439%
29b    0.12 um at 1.35 um                          0.286%      0.296%
29c    0.216 um at 1.35 um                         0.177%      0.132%
=====  ==========================================  ==========  ==========

Run 29c has the lower drop but takes 37% of M5 over the macros, where the
signals to the macros' pins cross. Run 29b keeps the core grid's strap
width, leaves 26% margin to the share and was taken through the tree and
global routing. It routed globally with no overflow (M5 at 16.8% and M6 at
26.1% of the derated capacity), with setup +5.1 ps at SS and hold +6.0 ps
at FF. The flow now uses run 29b's grid.

2 Top
=====

The top was placed on the views of the placed group (run 29d, on run 29a's
group). VDD_SW and VSS were within 5% of the top's 2.0% share::

   VDD      all     43.55    12.07     1.724  ...  u_group_lo at (74.1600, 35.8230) um
   VDD_SW   all     33.25    13.71     1.959  ...  u_group_hi at (74.1600, 144.0090) um
   VSS      all     76.80    13.86     1.980  ...  u_group_lo at (74.1600, 36.2070) um

Each worst point is a group. The analysis feeds a group's whole current
into the middle of each of its 13 M6 pin straps (x = 74.16 um) through
1 mOhm links, as its SPICE deck shows::

   R6 ITermNode_M1_74160_144009 Node_M6_74160_144009 R=1.000000e-03
   R337 Node_M6_72280_144009 Node_M6_74160_144009 R=2.477819e+00
   R338 Node_M6_72280_144009 Node_M7_72280_144009 R=1.366667e+00
   R357 Node_M6_74160_144009 Node_M6_77680_144009 R=4.639321e+00

From there the current runs along the 0.288 um M6 pin (1.32 ohm per um) to
the M7 straps' vias. The nearest VDD_SW strap lay 1.88 um away, the VSS strap
0.82 um away. Taking each layer in turn as ideal located the drop:

==========================  ==========  ==========  ==========
Ideal in the analysis       VDD         VDD_SW      VSS
==========================  ==========  ==========  ==========
nothing (run 29d)           1.724%      1.959%      1.980%
M6                          0.391%      0.232%      0.405%
M7                          1.315%      1.391%      1.209%
V6 (M6 to M7)               1.416%      1.651%      1.590%
V7 (M7 to M8)               1.676%      1.898%      1.869%
V8 (M8 to M9)               1.647%      1.858%      1.838%
==========================  ==========  ==========  ==========

M8 and M9 already carry a third of their layer for each rail at the widest
strap, and they account for less than 0.1% each. The top's M7 pair was
2.7 um apart at a 5.4 um pitch. It now sits on the groups' middle, 0.84 um
apart, VSS at x = 74.16 um and VDD 0.84 um west of it (run 29e, on run 29b's
group)::

   VDD      all     43.55    10.03     1.433  ...  u_group_lo at (74.1600, 35.8230) um
   VDD_SW   all     33.25    11.57     1.652  ...  u_group_hi at (74.1600, 144.0090) um
   VSS      all     76.80    11.27     1.609  ...  u_group_lo at (74.1600, 36.2070) um

The pair keeps the strap width and the via pattern, and the M7 tracks it
takes are the same. The bump map and the feed points are unchanged. Putting
VDD on the middle instead would leave VSS at 0.84 um and about 1.8%. The
placement repair reached the same slack as run 29d's (-363 ps before repair
in both).

3 Not checked
=============

These are estimates on placed databases, with the logic spread by area and
the top's logic at an assumed 8 mW (12 mW moves VSS by 0.008%). The routed
figures are those of ``make signoff`` on this flow. A wider group M6 pin (0.544 um) would
halve the M6 run's resistance and double the cuts, but it takes M6 from the
20 um stripe over ``u_group_lo`` that the top's eastbound wires need
(run 15), so it was not tried.
