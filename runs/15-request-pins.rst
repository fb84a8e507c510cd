=======================================
15 Request pins at the band's east end
=======================================

1 Run 15: the top over the group with the M6 stripe
===================================================

The group was rebuilt from the checkout with its M6 stripe in the flow
(``build/g16``, eight threads) and gave the figures of run 14t exactly:
+66.7 ps after placement, +44.0 and +5.5 ps after the tree, and no overflow
at global route (38.08% of the derated capacity) with +31.3 ps at SS and
+6.0 ps at FF. The top was placed on its placement views and taken through
the tree and global route on its global-route views (``build/t16``, six
threads). Placement repair went from -613.8 ps to +0.2 ps, and the tree
left -0.0 ps of setup at SS and +6.0 ps of hold at FF.

Global routing did not converge. The overflow of the congestion reports
written every five extra iterations stayed between 23,000 and 33,000::

   extra iterations      5        10        15
   total overflow        25,150   23,005    33,287

and the run was stopped in its seventeenth extra iteration. The report of
the fifteenth, summed over 20 um columns and 10 um rows (y upward, x
eastward, overflow per bin)::

   y \ x     60     80     100    120
   130      126    455     212     85
   110       60   1641     394      0
    90       46   1877     445      0
    70       44   1925     446      0
    50      100   1211     211      0
    40      134   9052    6408      0

The band (y 70.2 to 109.6 um) overflows between x = 80 and 110 um, and the
M6 stripes over both groups (y 50 to 70 and 110 to 130 um), whose capacity
is three tracks a gcell, overflow beside it. Below the stripe over
``u_group_lo`` the router put about 260 wires on M6 where the abstract closes
it (capacity 0). In the band's overflowed gcells between x = 80 and 110 um,
the nets named most are the credit meters' own (48,982 mentions) and the
groups' request outputs ``grp_avail1`` to ``grp_avail3`` (12,029).

The credit meters lie evenly along their guide, about 200 um2 of cells in
each 10 um of x from x = 30 to 105 um. The groups' 384 request pins each lie
on the band edge from x = 56 to 93 um in the die, in the middle of the
meters' rows, and all 768 of their wires run east through those rows to the
matcher in the column. At x = 90 um the band and both stripes hold about
1,750 tracks against about 2,400 wires.

2 Request pins next to the grant pins
=====================================

The group's request and BIST status pins were given the 30 um of the band
edge next to the grant pins (23 to 53 um from the block's east end, on M3 and
M5, since M5 alone has 313 slots there for 392 pins), and the grant pins the
15 um east of them. The flow's pin step of global placement places the pins
again, so ``IO_PLACER_V`` lists both layers. Built so (``build/g17``), the
request pins lie 82.4 to 100.7 um from the block's west end (87.8 to 106.1 um
in the die), the block read +99.5 ps after placement, +31.1 and +5.9 ps after
the tree, and routed globally with no overflow at 38.6% of its capacity, with
+2.9 ps at SS and +6.0 ps at FF (run 15: +31.3 ps). This is run 15a's
group.

With the meters' guide ending 55 um short of the band's east end, clear of
the request pins (run 15a, ``build/t17``), the top's placement repair
stopped at -120.7 ps with 1,266 failing endpoints, from -693.9 ps, every one
in a bucket of the meters::

   Startpoint: u_xbar_port.xbar_input[58]$_SDFFE_PN0P_
   Endpoint: u_credit_meter/g_output[14].g_class[4].bucket_level[2]$_DFF_P_
   -123.3   slack (VIOLATED)

The bucket path runs about 25 cells deep from the crossbar port's served
input register in the column, and 7,025 of the meters' 9,520 gates lay within
59 ps of failing, so SLVT on them would take the top's share to 50% against
the 35% limit. The meters cannot move west of run 14's guide.

With the meters' guide where run 14 had it, ending 40 um short of the band's
east end (x = 35.2 to 102.8 um), the top on the same group (run 15b) met
setup after placement (+0.05 ps, from -563.7 ps), its tree left -0.9 ps (TNS
-2.3 ps) at SS and +5.9 ps of hold at FF, and global routing overflowed far
less than in run 15::

   extra iterations      5        10
   total overflow        7,361    7,390

   y \ x     60     80     100
   110        0    280     125
    90        0    902     724
    70        0    957     685
    50        0      3      16

All of it lay between x = 90 and 110 um, where the meters' last 13 um of rows
meet the request pins (87.8 to 106.1 um), and the run was stopped in its
thirteenth extra iteration. West of x = 90 um, where the band holds only the
meters and their own pins, it had none.

3 Request pins east of the meters
=================================

The request pins now take the 21 um next to the grant pins (20 to 41 um from
the block's east end), and the grant pins the 12 um east of them, so that
they lie east of x = 99.8 um in the die, 3 um short of the meters' last row.

Built so (run 15c, ``build/g18``), the request pins lie 99.8 to 118.1 um
from the die's west edge, and the block read +105.9 ps after placement,
+33.5 and +5.9 ps after the tree, and routed globally with no overflow at
38.8% of its capacity, with +6.0 ps at SS and +6.0 ps at FF. The mean clock
latency behind its clock port is 272.7 ps at SS (162.9 to 309.1 ps, ``make
group-latency``), against the 265.5 ps that the top's tree takes.

The top on it (run 15c, ``build/t18``) met setup after placement (+0.14 ps,
from -569.9 ps), with the matcher loop at -14.1 ps after the SLVT swap and
23.5% of the top's cells on SLVT. The tree left -1.1 ps (TNS -3.2 ps) at SS
and, for the first time, hold misses of -9.2 ps at FF (``scan_in[0]`` into
the BIST's first scan flop, TNS -63.7 ps). Global routing came much closer::

   extra iterations      5      10     15     20
   total overflow        997    961    678    984

Two gcells at (85, 85) um held 189 and 187 of it, both crossed only by the
root nets of the clock gates of output 13's five buckets, whose gates and
root buffers the tree builder had placed within 2.5 um of each other. The
builder gives every root net double spacing, and the meters have 80 gated
clocks. The rest lay along the meters' east end, between x = 100 and 110
um, where the crossbar and rate table wires enter them, one or two tracks a
gcell.

4 Run 15d: the tree without double-spaced root nets
===================================================

The tree was built again on run 15c's placement with ``-apply_ndr none``
(``build/t18n``). Its timing after the tree was that of run 15c, since the
rule changes only the routes. The gcells at (85, 85) um no longer
overflowed, and the overflow fell steadily over the router's 30 rounds::

   extra iterations      5      10     15     20     25     30
   total overflow        862    744    620    681    297    115

   [ERROR GRT-0116] Global routing finished with congestion.

Nearly all of what was left lay in a strip 3 um wide at the meters' east
end (x = 100 to 103 um), one to three tracks a gcell over the band's height,
where every eastbound wire of the meters crosses into the column beside the
first request pins, and in the M6 stripes above and below it::

   M2     13      M4     29      M6     70      total 115

The router now gets 60 rounds, since the overflow was still falling.

5 The group's detailed routing
==============================

Run 15c's group went on to detailed routing at eight threads. The router's
first pass ended with 12,263 violations after 36.8 minutes (run 14: 16,366),
and its second pass stood at 9,591 at 70% when it was stopped, so that the
landing check could run. The block's final stage, views and sign-off were
not reached.

6 Run 15e: 60 rounds of rip-up
==============================

With 60 rounds (``GLOBAL_ROUTE_ARGS``), the tree was built again in
``build/t18n`` and repeated run 15d's figures, and global routing repeated
run 15d's overflow to its thirtieth round. It went on falling to the 45th
and then held::

   extra iterations      35     40     45     50     55     60
   total overflow        106    103    63     62     65     41

   M2      6      M4     10      M6     25      total 41
   [ERROR GRT-0116] Global routing finished with congestion.

All 33 overflowed gcells lie in one column between x = 100 and 105 um, the
meters' east end, from y = 60 to 115 um, each one track over. The nets named
there are the meters' own (577 of 630 mentions). Detailed routing did not
start, since the route gate takes no overflow.

7 Not run
=========

The top's detailed routing, the final stages, views and sign-off at either
level, flat timing, the drop check and the target check on routed databases
were not run. The cause of the last overflow points to the cell density in
the meters' last rows: a partial placement blockage over the guide's east
end, or a guide that ends 3 um further west, would leave that column more
of M2 and M4. Neither has been tried.

8 Landing check
===============

``.ci/run`` on a clean clone of commit ``2356992`` with an empty HOME
passed in 19 min 32 s (12 steps), and the floorplan check's self-test passed
its 30 cases in the same clone. The check now lets a block's origin differ
from the plan by the common pitch of its pins' vertical layers (0.144 um for
M3 and M5), since ``place_macro`` puts every pin on a track: the groups stand
at x = 5.47 um against 5.40 um planned.

9 Run 15f: the meters' guide ends at the first request pin
==========================================================

The meters' guide was made to end 43 um short of the band's east end, at
x = 99.85 um, level with the groups' first request pin (99.8 um), so that
the column of gcells that overflowed in run 15e holds none of their rows.
The top was placed on run 15c's group (``build/t19``, six threads)::

   [INFO FLW-0925] meter region: 1386 um2 of cells in 2521 um2 from (32.18 71.28) to (99.85 108.54) um
   [INFO FLW-0945] matcher loop setup slack -165.2 ps before, 60.7 ps after
   [INFO FLW-0946] SLVT share of the top: 20.8% (5842 of 28113 cells)

and placement repair went from -668.5 ps to -43.6 ps (555 endpoints in
the meters' buckets, TNS -855.6 ps). Its tree was started and stopped unfinished at the end
of the session, so global routing was not reached.

10 Run 15f: tree and global route
=================================

The tree was built again from run 15f's placement (``build/t19``, six
threads, 11.6 minutes). It gave -0.1 ps of setup at SS and -9.1 ps of hold
at FF, where the crossbar's backpressure inputs reach the matcher's
free-column registers (``xbar_bp[1]`` to ``u_matcher/column_free[1]``). The
groups' clock pins stand at 130.8 and 140.6 ps against 133.1 ps planned.

Global routing overflowed more than in run 15e, and the overflow lay inside
the guide's last 20 um (x = 80 to 100 um) rather than east of it. Every
gcell named there is horizontal, one or two tracks over, and the nets are
the meters' own::

   extra iterations      5       10      15      20      25      30
   run 15e (t18n)        862     744     620     681     297     115
   run 15f (t19)         2,213   1,857   1,350   626     686     369

   comment: capacity:24 usage:26 overflow:2
   bbox = (97.4700, 88.9200) - (98.0400, 89.4900) on Layer -

So the guide's position moves the hot column with it, and what is short is
the band's horizontal capacity under the meters' own wiring at their fill
of 55%. The run was stopped after 30 rounds.

11 Run 15g: a smaller reserve on M4 and M6
==========================================

The platform's routing script holds back a quarter of every layer for the
detailed router (``set_global_routing_layer_adjustment`` of 0.25 from M2
to M7). In the band, M4 and M6 carry no cell pin, so their reserve serves
no pin access there. The top's global route now keeps 0.15 on M4 and 0.10
on M6 (``route_connect.tcl``, which runs ahead of global routing), and
keeps the platform's 0.25 on M2 and the vertical layers. This adds about
one track a gcell on each of the two layers.

Run 15f's tree was copied to ``build/t19a`` and routed globally with that
reserve. The overflow fell to zero in the 37th round::

   extra iterations      5       10      15      20      25      30
   run 15g (t19a)        471     300     202     167     28      2

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              382593        154418           40.36%             0 /  0 /  0
   M4              426468        167872           39.36%             0 /  0 /  0
   M6              352659         75952           21.54%             0 /  0 /  0
   Total          2326309        651911           28.02%             0 /  0 /  0

This is the first global route of the top on the 39,000 um2 outline with
no overflow. Detailed routing decides whether the smaller reserve was
right, and its result is recorded as run 16.

12 Run 15g: repair at global routing
====================================

The repair after global routing stopped in its first step::

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  u_credit_meter/wire7499
   [INFO DPL-0035]  u_credit_meter/wire7502
   [ERROR DPL-0036] Detailed placement failed.

Both are wire buffers that ``repair_design`` put on meters' nets, and the
legalization that failed runs inside ``repair_design`` itself, with the
legalizer's default reach of 500 sites and 100 rows (27 um). About 86 of
the meters' nets run from buffers in the south half of the east column
(y = 34 to 55 um) to the band, for example ``net6357`` from ``place6358``
at (174.7, 33.8) um to ``u_credit_meter/_11759_`` at (91.7, 84.5) um.
Repaired with placement parasitics, no net needed a buffer. With the
global route's, the routes that go round the band across
``u_group_lo``'s northeast corner did, and a buffer placed along such a
route can lie more than 27 um from any free row.

A wrapper in the stage's hook first gave ``detailed_placement`` a reach of
80 um, which did not help, since the resizer calls the legalizer directly.
The stage now resumes ``repair_design`` after such a stop, once the
stranded buffers are legalized with a reach of 80 um, and every later
legalization in the stage gets the same reach (``route_connect.tcl``).

13 Targets after the tree
=========================

The target check (``scripts/check_targets.tcl``) was run on run 15f's tree
and the group's global route (run 15c)::

   PASS  utilization L              50.4% (16545 of 32825 um2: top 4156, groups 2 x 6194), range 50 to 55%
   PASS  slvt guadalope_sch         24.3% (7146 of 29395 cells), at most 35%
   PASS  region matcher band        35.1% (1903 of 5417 um2), range 25 to 60%
   PASS  region east column         28.3% (2156 of 7628 um2), range 25 to 60%
   FAIL  layers guadalope_sch       no signal net is routed
   TARGETS CHECK FAIL (2 of 10 items failed)

The L passes after the tree, where it failed at placement (49.8%, run 15c).
The layer items need routed databases at both levels.

14 Run 15g: timing at global routing
====================================

With the resumed repair, ``repair_design`` ran to its end (1,527 s) and
legalized both stranded buffers with the longer reach::

   [WARNING FLW-9190] repair_design stopped on DPL-0036, legalizing with a reach of 80 um (attempt 1)
   [INFO DPL-0005] Max displacement: +/- 1481 sites horizontally, +/- 296 rows vertically.
   Total Placement Failures:          0

Timing repair then started from a setup slack of -2,291 ps at SS on 1,456
endpoints, all in the meters' buckets::

   [INFO RSZ-0094] Found 1456 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -2291.156 |  -193965.4 | -1597489.1 |   1456 | u_credit_meter/g_output\[14\].g_class\[1\]

The stage was stopped. The same global route, repeated in a session of its
own on the same tree and written out, shows why. A net from a buffer at
(134, 81) um to three bucket gates 55 um west of it has a global route of
424.7 um and 69.8 fF of wire, and 156 nets of two to four pins have a route
longer than twice their span plus 30 um, 45,000 um of detour in all::

   nets 30290  detour>2x+30: 156 (excess 45149 um)  >3x+60: 92
      640.6 excess  u_credit_meter/net6097    hpwl    28.6 route   669.2 pins 5
      578.9 excess  u_credit_meter/net6115    hpwl    43.6 route   622.4 pins 6

So the router reached no overflow by sending the meters' nets round the
die, and the band is short of horizontal tracks under the meters however
the reserve is set. The overflow count alone does not judge a global route
here, and the detour count above is read with it from now on.

15 Run 15h: the meters at 45%
=============================

The meters' guide keeps its east end and is sized for a fill of 45% in
place of the matcher's 55% (``matcher_region.tcl``), so that it starts
about 15 um further west and their wires have a fifth more room.

The top was placed in ``build/t20`` (six threads)::

   [INFO FLW-0925] meter region: 1386 um2 of cells in 3080 um2 from (17.17 71.28) to (99.85 108.54) um
   [INFO FLW-0945] matcher loop setup slack -284.3 ps before, 60.1 ps after
       final |      35 |    2465 |      178 |      2 |   149 |    +0.1% |  -73.302 |    -2168.2 |   -17836.3 |    572 | u_credit_meter/g_output\[6\].g_class\[4\].bucket_level\[4\]$_DFF_P_/D

Placement repair started from -1,262 ps (run 15f: -668.5 ps) and ended at
-73.3 ps in the meters' bucket levels, against -43.6 ps in run 15f. The
tree gave -28.0 ps of setup at SS (TNS -850 ps) and -0.1 ps of hold at FF.
So the meters' paths pay for the longer guide, as they did when it moved
west in runs 14c and 15a, and the fill trades setup against the band's
tracks.

The meters did not spread over the longer guide. The band's cell area by
10 um of x shows them at 55 to 60% from x = 40 to 100 um, as in run 15f, and
the guide's first 13 um nearly empty::

   x (um)       20     30     40     50     60     70     80     90     100
   run 15f      1%     36%    48%    53%    54%    57%    55%    55%    33%
   run 15h      1%     22%    48%    59%    56%    60%    53%    57%    36%

Global routing overflowed by 4,806 after five rounds and 4,612 after ten,
2,519 of them between x = 90 and 100 um (run 15f: 2,213 and 1,857). The
guide is sized for 55% again. The placer keeps a region's cells at its
own density target wherever the guide leaves room, so the meters' density
must be set in the placer (padding their cells, or a density of their own),
or their bucket paths given a register stage, before the band can route.

16 What fills the band's tracks
===============================

Run 15g's global route, written out, was read for the horizontal guides
(M2, M4 and M6) inside the guide's last 40 um (x = 60 to 100 um, the band's
full height), sorted by net::

   meter_internal,M2          33402 um      meter_external,M2     3093 um
   meter_internal,M4          25602 um      meter_external,M4     1731 um
   meter_internal,M6          14147 um      meter_external,M6     1016 um
   other,M2/M4/M6              1302 um

Nets with every pin in the meters take 91% of it, and the groups' and
matcher's nets that cross the window take under 2%. The window's 65 rows
of gcells give about 26 horizontal tracks each after the reserve, about
67,600 um over 40 um, against some 80,000 um of guides (a guide counts its
whole gcell). So the meters' wiring needs roughly a fifth more room than
their cells have at 55 to 60%, and neither the guide's end nor the
request pins decide it. Their density has to come down to about 45% in
the placer itself.
