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
in run 07 on the 55% block) and 2,768 after the second.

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

5 Not done
==========

The group's detailed routing, its final stage and sign-off, and the top's
second placement are given in section 6 as far as they were reached. No
sign-off of either level has read a database of this run.
