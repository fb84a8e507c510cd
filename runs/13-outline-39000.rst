===========================================
13 Both levels on the 39,000 um2 outline
===========================================

1 Runs
======

The group was built again from synthesis on its new size (specification,
section 14.8) in its own folder, with ``make views-group`` and ``make
views-final-group`` at eight threads. The top was placed on that group's
placement views and taken through the clock tree and global routing with
``make place-top global-route-top`` at six threads, the clock tree and
global routing reading the group's views of its global route (estimates).
The machine was shared with other jobs throughout, so the times below are
long.

2 Group
=======

The size script gave a block of 137.376 x 73.440 um with 64.1% planned
utilization::

   [INFO FLW-9011] size: die 137.376 x 73.440 um, planned utilization 64.1%

After the tree, each macro pair hangs on its own copy of a leaf buffer, fed
at the leaves' level::

   [INFO FLW-9033] clock: clkmacro_2 (BUFx12_ASAP7_75t_L) drives 4 macro clock pins from clknet_3_7__leaf_core_clk_regs, 58.5 um from clkbuf_leaf_52_core_clk_regs

Global routing converged after three extra iterations with no overflow, at
38.4% of the derated capacity. The figures of each stage are given in the
following table (``flow/lib/stage_timing.tcl`` after the tree).

==============================  =========  ========  ==============
Figure                          Placement  Tree      Global route
==============================  =========  ========  ==============
setup WNS at SS (ps)            +66.4      +39.9     +10.2
hold WNS at FF (ps)             \-         +5.8      +6.0
utilization of the core         61%        \-        \-
overflow                        \-         \-        0
==============================  =========  ========  ==============

Detailed routing started from 16,794 violations after its first pass (14,418
in run 07 on the 55% block) and was at 13 after its sixth (section 6).

3 Top, first placement
======================

The outline script gave the box of section 14.8::

   [INFO FLW-0911] outline: box 216.000 x 179.820 um (1.20:1), notch 71.928 x 71.820 um, top rows used 27.2%
   [INFO FLW-0912] outline: L core 32825 um2, group blocks 20178 um2, top rows 12647 um2

The grid script cut 55 supply shapes of the top's M1 to M6 back from the
groups. The Vt plan put 5,179 cells of the matcher loop on SLVT (18.4% of the
top's cells) and raised the loop from -164.3 to +35.0 ps before repair. The
``test_mode`` tree has 23 nets with a worst slew of 89.2 ps, and the
``scan_en`` tree 83 nets with 228.8 ps. Repair after placement ended at
+0.35 ps.

The designed clock tree put the matcher's flip-flops at 407.4 ps mean at SS
(400.2 to 412.7 ps), the top's other flip-flops at 406.7 ps (360.9 to 436.4
ps), the rate table at 436.1 ps and the group pins at 118.4 and 129.1 ps
against their target of 127.2 ps. After repair the tree stage read 0.0 ps of
setup and +6.1 ps of hold, with 362 hold buffers, in 17.9 minutes.

Global routing did not converge. It ran three rounds of extra iterations (62
in all, 70 minutes) and was stopped. Its congestion report after the 25th
iteration of the last round placed nearly all the overflow in the band and
over the groups, where only M7, which is vertical, is free:

=====================  =============  ==========  ========
Region                 Direction      Gcells      Overflow
=====================  =============  ==========  ========
matcher band           horizontal     3,783       10,931
``u_group_lo``         horizontal     2,326       3,887
``u_group_hi``         horizontal     1,780       2,495
both groups            vertical       1,003       1,105
matcher band           vertical       49          58
=====================  =============  ==========  ========

The placement picture showed why. The credit meters (1,386 um2 of cells)
filled the band from x = 40 to 140 um, so its rows took the tracks that the
groups' request and grant wires need on their way east to the matcher::

   violation type: Horizontal congestion
           srcs: net:hi_avail1\[5\] net:hi_raw_avail2\[115\] net:lo_avail1\[73\] ... net:u_credit_meter/_00226_ ...
           comment: capacity:23 usage:28 overflow:5

4 Fix
=====

The credit meters now get a placement guide of their own in the east column
below the matcher and west of the rate table, released with the matcher's
after global placement (``flow/guadalope_sch/matcher_region.tcl``)::

   [INFO FLW-0925] meter region: 1386 um2 of cells in 2772 um2 from (143.91 1.08) to (197.10 53.19) um

5 Top, second placement
=======================

With the meters guided into the column, the band held only 318 um2 of cells
after placement (7.5% of its rows, against 1,417 um2 before), and the east
column 49.0%. The Vt plan swapped 7,839 loop cells, and repair after
placement ended at +0.11 ps. After the tree the matcher's flip-flops lay at
411.9 ps mean at SS (406.2 to 415.5 ps) and the group pins at 142.1 and 129.1
ps, but setup ended at -30.7 ps (TNS -3,922.9 ps) in the meters'
``bucket_level`` registers, which now lie 100 to 150 um from the groups'
choice and credit pins on the band edges. Hold was +5.9 ps with 117 hold
buffers.

Global routing again ran into extra iterations and was stopped after 15. The
following table compares the overflow of both placements after the 15th
extra iteration (``congestion-15.rpt``), in gcells and overflow.

=======================  ===================  ===================
Region and direction     First placement      Second placement
=======================  ===================  ===================
band, horizontal         3,083 / 7,177        1,920 / 6,486
``u_group_hi``, both     4,242 / 5,475        2,020 / 19,382
``u_group_lo``, both     5,122 / 7,650        5,408 / 9,447
east column, both        0 / 0                751 / 1,246
total overflow           20,400               37,061
=======================  ===================  ===================

Emptying the band did not make room: the meters' own nets to the groups'
pins now cross it and spill over the blocks. Both groups' request, grant,
choice and credit pins (about 1,270 nets in all) lie on the band edges of one
block, mirrored, so every one of them crosses the band's east end. The run-11
band of 40.5 um routed after 13 extra iterations with the same pins. A block
of 69.12 um at 68% planned utilization would leave a band of 39.4 um in the
same box, and is the next trial. Group pins on the east edge cannot help with
one block, because ``u_group_hi``'s east edge faces the notch.

The top's SLVT share after the tree was 33.7% of its cells (10.4% over both
levels), above the 7,839 cells of the plan, because repair after the tree
also swapped cells to SLVT.

6 Not done
==========


The group's detailed routing was still running when these lines were
written, after 2 h 45 min at eight threads on the shared machine: 16,794
violations after its first pass, then 2,768, 2,230, 70, 21 and 13 after the
sixth (run 07's block had 14,418, 2,273, 1,664 and 62 after its first
four). Its final stage and
sign-off, the top's detailed routing and every own check on this run's
netlists were not reached. No sign-off of either level has read a database
of this run.
