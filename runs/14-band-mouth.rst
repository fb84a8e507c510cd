=====================================
14 A band mouth for the groups' wires
=====================================

1 Cause
=======

Run 13's top did not route globally in either placement. Its congestion
report gives the capacity of each 0.57 um gcell of the band for east-west
wires as 17 to 23 tracks over M2, M4 and M6, about 35 tracks per um::

   violation type: Horizontal congestion
           srcs: net:lo_avail1\[100\] net:lo_avail2\[127\] ... net:u_credit_meter/_00609_ ...
           comment: capacity:20 usage:22 overflow:2
           bbox = (95.1900, 79.2300) - (95.7600, 79.8000) on Layer -

Every wire between the groups' band edges and the matcher or the east
column leaves the band through its east mouth, between ``u_group_lo`` and
the notch's core edge, since the groups' blocks take M1 to M6 and only M7,
which is vertical, crosses them. The 30.78 um mouth of run 13 held about
1,080 tracks, against about 1,160 group pins other than the ingress channels
and the meters' and the slot timer's nets beside them. The specification's
estimate of 46 tracks per um (section 14.8 before this run) was too high.

2 Trial 14a: the matcher in the band
====================================

The first trial kept the group of run 13 (its placement views) and moved the
matcher's guide into the band's east end, as a strip of 96.7 x 28.6 um, so
that the groups' wires would end in the band, and the credit meters into a
square at the top of the column::

   [INFO FLW-0925] meter region: 1386 um2 of cells in 2522 um2 from (143.96 56.70) to (194.18 106.92) um
   [INFO FLW-0922] matcher region: 1522 um2 of cells in 2768 um2 from (47.20 75.60) to (143.91 104.22) um

The matcher's loop did not survive the strip. Each of its arbiters reads
every input, and along 97 um its wires were too long::

   [INFO FLW-0944] matcher loop: 10975 cells within 59 ps of failing, 10975 swapped to SLVT, 0 already SLVT
   [INFO FLW-0945] matcher loop setup slack -3177.9 ps before, -2098.7 ps after
   [INFO FLW-0946] SLVT share of the top: 37.2% (10975 of 29472 cells)

Timing repair after placement started from -1,734.7 ps (TNS -785,653 ps),
against -118.3 ps in run 13's square, and the SLVT share was over the 35%
limit before repair began. The trial was stopped in repair. The matcher stays
in its square in the column.

3 Fix
=====

The group block is one 4.32 um step lower: 137.376 x 69.12 um, sized at 69%
(68.2% planned), which leaves a band of 39.42 um and a mouth of 36.72 um,
about 1,285 tracks (``flow/sch_input_group/size.tcl``). The credit meters get
a guide in the band's rows west of its last 40 um, next to the groups'
choice and credit pins, so that neither their rows nor their 240 wires to
those pins reach the mouth (``flow/guadalope_sch/matcher_region.tcl``). The
CI floorplan check now measures the mouth at 35 tracks per um.

The group was rebuilt with two further changes:

- the grant path budgets of section 3.3 (``top_match_output*`` 480 ps,
  ``top_match_valid*`` 725 ps, 100 ps at the earliest), from what run 11's
  flat timing found the top to deliver, in place of 210 ps,
- M5 straps at 2.7 um instead of 5.4 um, which took the group's own drop
  from 0.443% to 0.267% on a copy of run 10's database.

The top's SDC gives the group's setup values the late derate of 1.05, which
the group's timing view leaves out.

4 Group
=======

The group was built from its synthesis of run 13 in ``build/g14`` at eight
threads::

   [INFO FLW-9011] size: die 137.376 x 69.120 um, planned utilization 68.2%

==============================  =========  ========  ==============
Figure                          Placement  Tree      Global route
==============================  =========  ========  ==============
setup WNS at SS (ps)            +66.9      +35.0     +7.4
hold WNS at FF (ps)             \-         +5.8      +6.0
utilization of the core         62%        \-        \-
overflow                        \-         \-        0
==============================  =========  ========  ==============

Global routing converged after four extra iterations, at 36.1% of the
derated capacity. The mean clock latency behind the group's clock port at SS
is 265.5 ps over 5,269 clock pins (166.7 to 283.7 ps, ``make
group-latency``), which the top's tree now takes as the group's internal
latency (280.0 ps before). Detailed routing went from 16,366 violations
after its first pass to 2,922 and 2,426 after the next two (run 13: 16,794,
2,768 and 2,230), and stood at 1,805 halfway through its fourth when it was
stopped unfinished at the end of the session, after 3 h 25 min at eight
threads on the shared machine. Its final stage, views and sign-off were not
reached.

5 Top
=====

The top was placed on the group's placement views and taken through the
tree on the views of its global route (``build/views14g``, ``make
views-grt-group``) at six threads::

   [INFO FLW-0910] outline: group 137.38 x 69.12 um, top cells 3051, hold 27, macros 361 um2
   [INFO FLW-0911] outline: box 216.000 x 179.820 um (1.20:1), notch 71.928 x 71.820 um, top rows used 24.9%
   [INFO FLW-0925] meter region: 1386 um2 of cells in 2521 um2 from (35.10 71.28) to (102.76 108.54) um
   [INFO FLW-0922] matcher region: 1522 um2 of cells in 2772 um2 from (143.91 54.27) to (196.56 106.92) um
   [INFO FLW-0945] matcher loop setup slack -123.7 ps before, 70.1 ps after
   [INFO FLW-0946] SLVT share of the top: 17.9% (5014 of 27951 cells)

Repair after placement ended at +0.12 ps. The floorplan check passed on the
placed top (38 items, the band mouth 36.72 um against 33.1 um needed). The
target check read 49.6% over the L, 68.0% in each group block, 32.6% in the
band and 27.5% in the east column; the region ranges of section 14.8 were
set from these figures.

The tree put the matcher's flip-flops at 393.5 ps mean at SS (386.1 to
398.3), the top's flip-flops at 399.8 ps (363.3 to 429.8), the group pins
at 140.1 and 130.2 ps against 134.3 ps, and the rate table at 441.3 ps.
Repair after the tree took 1,800 passes to bring setup from -21.6 ps (1,151
endpoints in the credit meters' buckets, from the register port's address)
to +0.08 ps, and inserted 394 hold buffers. The stage's timing read -0.5 ps
of setup at SS and -11.4 ps of hold at FF, at the rate table's write data.

Global routing did not converge and was stopped after 10 extra iterations.
The congestion reports give, in gcells and overflow:

=======================  ===================  ===================
Region and direction     After 5 iterations   After 10 iterations
=======================  ===================  ===================
band, x under 102.8 um   3,564 / 21,557       3,578 / 22,767
band, last 40 um         216 / 750            213 / 812
``u_group_hi``, both     3,655 / 8,709        2,370 / 5,330
``u_group_lo``, both     3,916 / 7,957        4,034 / 6,304
total overflow           38,973               35,213
=======================  ===================  ===================

The mouth itself held: its last 40 um overflowed by 812 in 213 gcells. The
overflow sat where the meters' rows met the groups' eastbound wires: by 10
um column of the band, 1,769 from x = 70 um, 7,373 and 9,267 in the next
two and 3,885 from x = 100 um, and almost none west of x = 70 um, although
the meters filled their guide there too. In the overflowing cells of the
band, meter nets were named 68,137 times and the groups' request nets 24,049
times.

6 Fix
=====

The meters' guide starts at the band's west end and holds them at 50%
(x = 5.42 to about 80 um), where fewer of the groups' wires run east
(``flow/guadalope_sch/matcher_region.tcl``). Run 14c places the top again
with it.

7 Run 14c
=========

::

   [INFO FLW-0925] meter region: 1386 um2 of cells in 2773 um2 from (5.45 71.28) to (79.87 108.54) um
   [INFO FLW-0945] matcher loop setup slack -123.7 ps before, 60.3 ps after

The meters' timing did not survive the move. Their buckets take the
crossbar port's registers on the column's south edge, the register port's
address at the notch and the groups' choice pins, and from the band's west
end the first two are 150 to 200 um away. Repair after placement started
from -1,521.8 ps (run 14: -579.1 ps) and ended at -210.8 ps, TNS -20,039.8
ps, on 1,285 endpoints, the worst from ``u_xbar_port.xbar_input[44]`` to
a bucket of output 11.

The placement was judged by a global route of its own, without the tree, in
a scratch folder (the flow's global route step on a copy of the placed
database, two threads). After five extra iterations the band still
overflowed from x = 50 to 110 um (9,551), most at x = 70 to 80 um (3,789),
and the blocks' vertical overflow rose to 16,179, since the clock net had no
tree yet. The run was stopped there; the total was 43,352. The meters'
guide of run 14 was restored in the flow, as the better of the two.

8 What the runs show
====================

The band carries both the groups' eastbound wires, whose number grows along
the band from the west to the mouth, and the meters' own wiring, and the
meters' timing wants them near the mouth, between the groups' pins and the
column's crossbar and register ports. In a band of 39.42 um no guide for the
meters separates the two: near the mouth (run 14) the band overflows there,
at the west end (run 14c) setup fails by 211 ps and the band still
overflows. Over the blocks the top has only M7, which runs north-south.

Two changes would give the eastbound wires their own room:

- The group routes its signals on M2 to M5 and keeps M6 for its grid and
  pins, so that the top's M6 runs east over ``u_group_lo`` between the
  group's straps (about 950 tracks over its 69.12 um). Requests from
  ``u_group_hi`` come down the band on M3, M5 and M7 and then east over
  either. A trial of the group's flow to global route with signals on M2 to
  M5 (``build/g15t``) is given below.
- The group's band-edge pins are grouped by destination: the matcher's
  (requests, grants) at the band's east end, the meters' (choices, credits)
  west of them, so that the meters can sit at the band's middle with no
  eastbound wire through their rows.

9 Run 14g: the group's signals on M2 to M5
==========================================

The group's flow was run to global route in its own folder (``build/g15t``,
four threads) with ``MAX_ROUTING_LAYER=M5`` given on make's command line and
every other input as in run 14. Placement read +59.2 ps and the tree +26.8
ps of setup and +6.0 ps of hold. Global routing did not converge::

   Total           867463        447064           51.54%             6 /  8 / 833
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

after 30 extra iterations, at 51.5% of the derated capacity of M2 to M5
(run 14 with M6: 36.1%, no overflow). At 69% the block needs M6 for its own
signals, so leaving M6 to the top needs a lower utilization, and the taller
block then takes height from the band, which the top's wires over the blocks
would have to make up. The flow keeps M6 in the group.

10 Run 14s: the group without M6 in a band-side stripe
======================================================

A copy of run 14's group after the tree got an M6 obstruction over its
band-facing edge, from y = 0 to 20 um in the block's frame, the full width
(``build/g14s``), and the flow's global route step ran on it at four
threads. The obstruction took 28.6% of the block's M6 (226,594 to 161,708
original resources), and global routing converged after four extra
iterations with no overflow::

   Total           992838        377053           37.98%             0 /  0 /  0

at 38.0% of the derated capacity (run 14: 36.1%). So the block can leave
the top a 20 um stripe of M6 along its band edge. Over ``u_group_lo`` that
stripe runs east into the column below the mouth, about 278 more tracks for
the groups' eastbound wires (20 um at the 0.064 um pitch, less the group's
own M6 straps), and over both blocks it runs alongside the band.

11 The stripe in the flow
=========================

The group's flow now closes M6 to its own signals in that stripe after the
grid is built (``flow/sch_input_group/m6_stripe.tcl``), and the views step
opens the abstract's M6 obstruction there (``views.tcl``). Built through its
placement views in ``build/g15`` at six threads, the block read +66.7 ps at
placement, and its abstract::

   [INFO FLW-9014] M6 stripe: signals kept off M6 from y = 0.000 to 20.000 um over the full width
   [INFO FLW-9180] abstract: M6 obstructed from y = 20 to 68.063 um only

The top's floorplan stage on those views passed the floorplan check (30
items, three not judged before placement), with no top supply shape on M1
to M6 over or within 0.4 um of a group. The block was then taken through
its tree and global route in the same folder (run 14t): the tree read +44.0
ps of setup and +5.5 ps of hold, and global routing converged after three
extra iterations with no overflow, at 38.1%, with +31.3 ps at SS and +6.0
ps at FF. The block's detailed routing with the stripe and the top's global
route over it are the next run.
