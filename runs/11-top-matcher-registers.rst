=============================================
11 Top with the matcher's start registers
=============================================

1 Changes
=========

Run 09 stopped at the route gate with the matcher's iteration loop at
-57.6 ps after repair at global routing, and the project's own report of that
database named two paths::

   Startpoint: u_slot_timer.slot[0]$_SDFF_PN0_
   Endpoint: u_matcher/last_out_input[0][7]$_SDFFCE_PN0P_
                                -82.5   slack (VIOLATED)
   Startpoint: u_csr.hi_clamp$_SDFFE_PN1P_
   Endpoint: scan_out[7] (output port clocked by core_clk)
                               -193.8   slack (VIOLATED)

The following changes were made for this run, each against one of those
lines.

* The grant search start of every output is held as a 16-bit mask register
  (``grant_upper``), loaded a cycle ahead from the grant pointer at the slot's
  last cycle and from (slot[3:0] + j) mod 16 otherwise. The adder and the
  comparators leave the loop.
* The sampled backpressure moves from ``sch_xbar_port`` into the matcher as a
  free-column register (``column_free``), cleared at the slot boundary from
  ``xbar_bp`` and by each matched output, so the loop starts at a flip-flop on
  both the row and the column side. Two new assertions tie both registers to
  the values that they replace. Bench, coverage and mutants pass (top 27 of 30
  and 20 of 20).
* The scan ports of chains 4 to 7 and the test controls moved to the west end
  of the band, beside the groups' scan pins, and those of chains 0 to 3 to
  the south edge just east of ``u_group_lo``. The floorplan sets the ingress
  ports level with their group pins, which run 09 did only at the route
  stage.

The top was rebuilt from synthesis on the routed group's views
(``TOP_VIEWS=build/views_final``) with ``make place-top`` and ``make
global-route-top``, eight threads.

2 Placement, clock tree and global routing
==========================================

Placement stitched 3,335 scan flip-flops (1,085 in each of chains 0 to 2 and
80 in chain 3). The 240 more than in run 09 are the start mask registers.
Repair after placement met timing (+0.12 ps). The clock tree step's repair
took 13 minutes, against 66 in run 09, and added 423 hold buffers.

Global routing converged in its first pass, in 53 seconds, with no overflow::

   Total          2999347        540277           18.01%             0 /  0 /  0

Repair after global routing started at -57.0 ps, with the worst endpoints in
the credit meters, and ended at -0.002 ps after 41 minutes. The figures of
the project's own report (``flow/lib/stage_timing.tcl``, one corner a
session) are given in the following table.

==============================  ===============  ===============
Figure                          After the tree   Global route
==============================  ===============  ===============
setup WNS / TNS at SS (ps)      -0.9 / -2.1      -4.3 / -30.4
hold WNS at FF (ps)             +5.7             +5.8
group pin latency at SS (ps)    150.0            164.5
latest clock pin at SS (ps)     587.0            607.8
==============================  ===============  ===============

The worst path at global routing runs from the register port's address
register into a credit bucket::

   Startpoint: u_reg_port.access_addr[4]$_DFFE_PP_
   Endpoint: u_credit_meter/g_output[5].g_class[0].bucket_level[11]$_DFF_P_
                                 -4.3   slack (VIOLATED)

Neither the matcher's loop nor a scan port is among the failing paths. The
route gate (``flow/lib/route_gate.tcl``) passed::

   route gate: overflow 0, setup -4.3 ps, hold 5.8 ps
   ROUTE GATE PASS

3 Detailed routing
==================

Detailed routing (``make route-top``, eight threads) took 113 minutes and
converged to no violation in eight passes (11,182, 1,986, 1,514, 15, 4, 3, 3
and 0). The wire length is 313,207 um, and antenna checking found no
violation.

4 Timing repair on the routed database
=======================================

The ECO stage (``make eco-top``, ``flow/guadalope_sch/eco_timing.tcl``)
extracted the routed database and read, at SS and FF in one session::

   worst slack max -10.0
   worst slack min 2.0
   tns max -29.3

Its setup repair resized 20 cells and swapped pins on 5, and reached +5.0 ps
with those parasitics. The script then found no routed net left to clear
(the nets of the resized cells had already lost their wires), and the
router's first pass over the database stood at 517,424 violations at 30%.
The run was stopped. The final stage was taken from the router's own
database, without the ECO, and the stage is kept apart, as the group's is.
The cause is not known. A first pass that starts from the whole design, with
guides only for the nets of the repair, would give this picture.

5 Final stage
=============

The flow's final step deletes every routing obstruction before it writes the
DEF, and stopped at the first of those that hold the L outline's notch::

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

``flow/guadalope_sch/final_report.tcl`` now lets that step pass over reserved
obstructions. The final database, extracted in ``make final-top``, reads
-10.0 ps of setup at SS (TNS -29.3 ps, in the matcher loop) and +2.0 ps of
hold at FF. The group pins are clocked at 146.5 ps and the latest clock pin
at 566.7 ps, at SS. The routed layout is shown in
``runs/guadalope_sch_route.png`` (M3 to M5), and the worst path in
``runs/guadalope_sch_route.txt``.

6 Sign-off run
==============

``signoff run signoff/guadalope_sch.toml -D views=build/views_final``
(twelve cores, 27 minutes) gave the following verdict::

   SIGNOFF FAIL guadalope_sch (not signed off): 22 passed; failed: crossings,
   routing, ir, lvs, slack, electrical, levels, record

Among the 22 checks that passed are the bench, gate simulation (24 of 24),
coverage, mutants, equivalence, rtl, clocks, sdc, constrained, exceptions,
corners, macros and DRC, which ran the deck on 105 of the die's 525 windows.
The failures are given in the following table.

===========  =====================================================  =================================
Check        Reported                                               State
===========  =====================================================  =================================
crossings    86 crossings without an entry                          entries added, passes (7 of 7)
slack        setup -9.95 ps at SS in func, 9 endpoints (matcher)    open
slack        hold -340.4 ps at SS in shift, reg_clk to core_clk     shift SDC bound like func
slack        removal -4.6 ps at TT in shift, core_rst_n             shift SDC bound like func
electrical   698 pins over the slew limit on test_mode, 6.17 ns     open
routing      short VDD to VDD_SW on M6 at (147.880, 125.793) um     open
lvs          the same short, and 564 n-wells without a tap          open
ir           VDD 2.007%, VDD_SW 2.025%, VSS 2.889% against 2%       open
levels       the group's report predates the top's RTL change       group run again
record       no row for the top in runs/signoff.csv                 needs a run with --record
===========  =====================================================  =================================

With the crossings listed, the shift SDC mended and the group's sign-off run
repeated on the current sources (SIGNOFF OPEN, 25 passed; open: mutants at
25 of 30, ir, clocks), the run was made again with ``--record``, which wrote
the top's figures to ``runs/signoff.csv`` (fourteen cores, 24 minutes)::

   SIGNOFF OPEN guadalope_sch (not signed off): 23 passed; open: routing, ir,
   lvs, slack, electrical, levels; not applicable: frozen, antenna, rebuilt,
   faults, record

Crossings now pass, slack fails only on the functional setup at SS
(-9.95 ps), hold reads +0.8 ps, and levels stands open with the group's own
open items.

The short comes from a top VDD strap on M6 that starts 0.8 um inside
``u_group_hi``'s outline, where the block's own M6 is on VDD_SW. The wells
without a tap are all reported at x = 76.92 um, the centre line of each group
block, inside both groups, whose own LVS run finds every well tapped. test_mode is held by case analysis in the flow, as
in functional mode, so no repair buffered its net.

7 Own checks
============

The project's own checks ran on the routed top's netlist from the sign-off
run and the routed group's netlist (run 10). Their results are given in the
following table.

=====================  ==================================================================
Check                  Result
=====================  ==================================================================
``sim-scan``           pass, all eight chains flushed (2,758 cycles)
``sim-clamp``          pass
``sim-powerup``        pass
``sim-bist``           pass
``check-targets``      fail: utilization over the L 38.4%, per region 4.4 to 55.9%
                       against 50 to 55%; SLVT 0.3% and layers pass
``flat-timing``        fail: setup -68.9 ps at SS, hold -62.4 to -39.0 ps from SS to FF
                       in both modes (19 endpoints), 654 drivers without parasitics
=====================  ==================================================================

Flat timing reads -68.9 ps on paths from the slot timer into the head
register files of both groups, which the group's timing view does not show,
and -62.4 ps of hold from the CSR's hi_reset into the high group's reset
synchronizer. The group's own SDC drops the hold check on its reset input,
which the top's SDC, the only one that flat timing reads, does not. Both,
and the 654 drivers that the SPEF files leave unannotated, are open.
