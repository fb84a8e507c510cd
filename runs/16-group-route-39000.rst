=======================================================
Run 16: the group routed and signed off on the new band
=======================================================

Run 16 takes run 15c's group (request pins east of the meters, M6 stripe
along the band edge) from its global route through detailed routing, the
final stage and the sign-off (``make route-group final-group
views-final-group`` with ``GROUP_DIR=build/g18``, eight threads, then
``signoff run signoff/sch_input_group.toml -D build=build/g18``).

1 Detailed routing
==================

The router needed eight passes and 3 h 45 min at eight threads (peak
13.6 GB), against seven passes and 3.1 h in run 07::

   pass          0       1       2       3       4       5       6       7
   violations    17,253  3,503   3,092   135     13      5       15      0

   [INFO DRT-0199]   Number of violations = 0.

The first pass left most of its violations on M2 (4,434 end-of-line
keep-out, 2,567 recheck, 1,353 shorts) and M3 (1,918 spacing, 1,823
recheck), as in run 07. The flow's final report, with its own extraction,
gave -0.0 ps of setup at SS and +3.9 ps of hold at FF.

2 Sign-off
==========

``signoff`` (version 1.6d) judged the final database. The checks that read
the layout passed, and every check that reads the final netlist stopped in
Yosys::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   ERROR structure    0 of 1 items passed
           error run: yosys exited with 1: .../layout/final.v:35240: ERROR: Cannot add cell `\clkmacro_0'
           because a signal with the same name was already created at .../layout/final.v:3838.7-3838.17!
   FAIL  parasitics   0 of 3 items passed
           fail SS: 3 of 33352 loaded nets have no or partial parasitics (unrouted or open?): clkmacro_2, clkmacro_1, clkmacro_0

The three buffers that the group's tree stage adds for the head macros'
clock pins (``flow/lib/clock_leaves.tcl``) drove nets of their own names,
and Verilog does not allow a net and an instance of one name in a module.
The same pair of names made the extraction's three nets ambiguous. The
top's designed tree had seven such pairs (``clock_u_group_lo_0`` and the
rest, run 15f). Both levels' tree scripts now name these nets
``clknet_<buffer>``, and ``clock_buffer`` stops on a repeat. The group must
be built again from its tree stage for the fix to reach a database.

The structure, crossings, equivalence, power and drop checks did not run
for that reason. Timing and electrical did run, on the extraction with the
three nets left out::

   FAIL  electrical   8 of 13 items passed
           fail slew/func/FF: 29 pins over; worst u_occupancy/_14039_/A2 0.3524 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   FAIL  slack        41 of 45 items passed
           fail setup/func/SS: -1.9e-05 ns (at least 0), cycle[1]$_DFF_P_/QN to
           g_head[1].u_bank/g_aged[2].g_pair[9].u_pair_gate/u_icg/ENA; 1 of 11124 endpoints miss
           fail hold/shift/FF: -0.041441 ns (at least 0), top_match_valid[0] to
           g_head[0].u_bank/u_ram/u_macro/ren_in; 27 of 11123 endpoints miss, by 0.3256 ns in all

So after the rename, the group's open items are 11 to 29 pins in
``u_occupancy`` at 0.325 to 0.352 ns of slew against 0.32 ns, an
unbuffered ``scan_out[0]``, setup missed by 0.02 ps on one clock gate's
enable, and hold in shift mode from ``top_match_valid[0]`` into the head
macros' read enables (-4.8 ps at SS, -27.7 ps at TT, -41.4 ps at FF). None
of these was judged before the new floorplan, whose M6 stripe and request
pins changed the block's routing. The clock slew of the head macros'
leaf (run 10: 150.2 ps) is given below.

3 Clocks, layout and verdict
============================

The clock check passed its slew items, so the leaf that clocked the head
macros in run 10 (150.2 ps at TT against 60 ps) is no longer over, and
``signoff`` asked for the pending row to be removed::

   FAIL  clocks       10 of 11 items passed
           fail pending/slew/*: nothing fails under the pending row sch_input_group:clocks:slew/*: remove the row
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 98 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught

The macro pairs' own buffers at the leaves' level (from run 14) are what
changed, and no clock ECO was needed. The run took 26 minutes. Its verdict::

   SIGNOFF FAIL sch_input_group (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure,
   crossings, parasitics, slack, clocks, electrical, record; open: mutants, power, ir

The record check compares with run 10's figures in ``runs/signoff.csv``,
taken on the earlier outline (core 9,054 against 11,255 um2).

The final abstract differed from the one that the top is built on. Its
obstructions reached 68.945 um, where the placement's reached 68.063 um,
on M1 to M6 as on the implant layers, and it added SLVT implants for the
cells that repair had swapped. The top's final stage compares both files
whole and would have stopped on it, and the top's routing could have used
the strip between them over the block's outer edge. The abstract now
obstructs the block's whole outline on the routing layers and leaves out
the implant layers (``views.tcl``). Written again from run 16's placement,
global-route and final databases, the three abstracts were equal
(``cmp``), with M6 open from 0 to 20 um as before.

4 Figures
=========

The following table gives the group's figures at global routing (run 15c)
and after routing and sign-off (run 16).

=======================  =============  ================
Figure                   Run 15c (GRT)  Run 16 (signoff)
=======================  =============  ================
Setup at SS              +6.0 ps        -0.02 ps
Hold at FF (func)        +6.0 ps        met
Hold in shift, FF        \-             -41.4 ps
Overflow, violations     0              0
Core area                9,054 um2      9,054 um2
Wire length              \-             225,760 um
Clock slew (leaf)        \-             passes
=======================  =============  ================

5 The shift-mode hold misses
============================

The worst shift-mode hold path at FF ends on a head macro's read enable,
and its capture clock passes ``clkmacro_2``, whose net had no parasitics::

     4  100.0000    0.0594    0.0718    0.2190 ^ clkmacro_2/Y (BUFx12_ASAP7_75t_L)
                    0.0445    0.0000    0.2190 ^ g_head[0].u_bank/u_ram/u_macro/rclk (fakeregfile_64x64)
                                        0.2355   data arrival time
                                        0.2770   data required time

The buffer is timed against 100 fF in place of its net's load, which
delays the capture clock by about 72 ps. The misses are therefore expected
to change once the nets are named apart and extracted. Shift mode gives
the group's inputs a hold budget of zero, against the functional budgets.

6 Changes that follow
=====================

Each of the group's misses has a change in the flow, which the next routed
group is to show:

* Name clash: the tree scripts of both levels name their buffers' nets
  ``clknet_<buffer>``, and ``clock_buffer`` stops on a repeat. The top's
  procedures were tried on run 15f's placed database: seven repeaters on
  ``core_clk`` drove ``clknet_smoke_0`` to ``6``, and a buffer given the
  name of an existing net stopped with FLW-9192. The top's tree has not
  been built again with them.
* Slew in ``u_occupancy``: the worst net (``net4407``, 53 loads on a
  BUFx24) is slowest at FF, 0.352 ns against 0.325 ns at TT and under
  0.318 ns at SS, where the flow judged it. Repair after the tree and after
  global routing now aims 20% under the limit (``SLEW_MARGIN``).
* ``scan_out[0]``: the port had no buffer of its own before stitching, so
  the stitch connected it to the last flip-flop's net, which also feeds an
  inverter. The stitch now gives such a port a buffer (``flow/lib/scan.tcl``).
* Shift-mode hold: timed through ``clkmacro_2`` at a default load, so it is
  judged again once the nets carry parasitics.
* Abstract: the same at every stage (section 3).

7 Run 17: the group built again
===============================

The group was built again from synthesis with these changes
(``build/g19``, six threads), up to its global-route views. The stitch
placed a buffer of its own on each scan output::

   scan_out_buffer_0 BUFx2_ASAP7_75t_R 2646 1620 scan_out_net_0
   scan_out[0] net scan_out_net_0 iterms 1

The tree's database holds no net and instance of one name (0 found, against
3 in run 16), with the macro buffers' nets now ``clknet_clkmacro_0`` to
``2``. Timing and global routing::

   stage          setup (SS)   hold (FF)   overflow
   clock tree     +3.9 ps      +5.3 ps     -
   global route   +6.7 ps      +6.0 ps     0 (38.83%)

   route gate: overflow 0, setup 6.7 ps, hold 6.0 ps
   ROUTE GATE PASS

8 Run 17: detailed routing and sign-off
=======================================

Detailed routing ended with no violation after eight passes, in 3 h 17 min
at eight threads (peak 13.4 GB)::

   pass          0       1       2       3       4       5       6       7
   violations    17,202  3,698   2,927   159     20      3       3       0

The final stage's report gave -7.3 ps of setup at SS on one endpoint and
+2.3 ps of hold at FF. ``signoff`` 1.6d judged the final database (``-D
build=build/g19``). Every check that failed on run 16's name clash and
slew now passes. The first run failed only because the pending rows of
those misses were still listed, and the rows were then taken out::

   FAIL  structure    6 of 7 items passed
           fail pending/*: nothing fails under the pending row sch_input_group:structure: remove the row
   FAIL  electrical   13 of 15 items passed
           fail pending/slew/*: nothing fails under the pending row sch_input_group:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row ...: remove the row
   OPEN  slack        41 of 45 items passed
           fail setup/func/SS: -0.007258 ns (at least 0), g_head[1].u_bank/u_select/pick_position_hot[1]$_SDFF_PP0_/QN
                to g_head[1].u_bank/u_select/choice_credit[1]$_SDFFE_PN0P_/D; 1 of 11124 endpoints miss
           fail hold/shift/FF: -0.043234 ns (at least 0), top_match_valid[0] to g_head[0].u_bank/u_ram/u_macro/ren_in;
                33 of 11123 endpoints miss

The same holds for rtl, crossings, equiv, gatesim and parasitics. Placement,
grid, macros, size, design, corners, lvs, bench, routing, exceptions,
constrained, clocks, sdc, coverage and drc pass. Power and drop stop on
the locked negative macro power as before, and the mutants stay at 25 of
30.

The setup miss is one path in the class select whose capture clock arrives
29.6 ps before its launch clock (268.6 against 298.2 ps). The shift-mode
hold misses are those of run 16 with parasitics on the macro clock nets,
-9.1, -31.0 and -43.2 ps at SS, TT and FF. Both stand in signoff/pending.
The hold repair of the group's flow reads the functional constraints only,
so the shift paths into the head macros' read enables are not repaired.

With those rows taken out and the figures recorded (``--record``), the
next run gives::

   PASS  record       15 of 15 items passed
   SIGNOFF OPEN sch_input_group (not signed off): 24 passed; open: mutants, power, ir, slack

The figures before and after, from ``signoff``::

   figure              run 16        run 17
   setup (func, SS)    -0.02 ps      -7.26 ps
   hold (shift, FF)    -41.4 ps      -43.2 ps
   slew over 0.32 ns   29 pins       0
   wire length         225,760 um    226,210 um
   cell area           4,739.2 um2   4,730.2 um2
