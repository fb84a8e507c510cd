==================================================
Run 30 onward: make signoff on the Liberty grids
==================================================

``make signoff`` was run on commit ``5f8ad95``, which carries the corrected
limits, an empty pending list and the grids of
``runs/23-liberty-drop-grids.rst``, from a clean clone whose ``build`` is a
link to an empty folder.

1 Run 30, ten threads
=====================

``make NUM_CORES=10 TOP_THREADS=10 signoff`` built the group (run 30) in
72 min to a routed database with no violation. Global routing gave the
figures of run 29b exactly (no overflow, setup +5.1 ps at SS, hold +6.0 ps
at FF). The first ECO round repaired setup at SS from -25.8 ps to +8.7 ps by
five threshold-voltage swaps in ``g_head[0].u_bank.u_select``, whose 15 nets
the repair left without wires. The router of the round then stopped::

   [INFO FLW-9304] eco: 33321 nets keep their wires, 535 of them without their rule while routing
       Completing 50% with 22 violations.
   [ERROR DRT-1231] Pin u_occupancy/ge1\[245\]$_DFFE_PP_/SE does not have access point
   Error: eco_round.tcl, 357 DRT-1231

The pin belongs to a scan flip-flop (``SDFHx1``) at (23.7, 11.1) um, far
from the touched nets and from the register files, on a scan-enable net
that the round did not touch and that has no non-default rule. The main
route had reached that pin. The router's pin access in the ECO session
differs from the main route's (467 unique instances against 453), and the
cause of the missing access point was not found. The route phase run again
by hand on the same repair database at six threads stopped at the same pin
after the same 22 violations, so the failure follows the routed database
and not the thread count. Every later step of the
invocation failed for want of the group, and the run was not repeated at
ten threads.

2 Run 31, eight threads
=======================

The same command at eight threads (``make NUM_CORES=8 TOP_THREADS=8
signoff``, the count of runs 26 to 28) was run from another empty folder on
the same commit. The group (run 31) routed with no violation after the same
global route, and its first ECO round made the same five swaps from the same
-25.8 ps and stopped at the same pin::

   ci: group-build FAIL in 5131 s
   [ERROR DRT-1231] Pin u_occupancy/ge1\[245\]$_DFFE_PP_/SE does not have access point

The failure therefore does not depend on the router's thread count. Two
probes of run 30's repair database, both run by hand, leave it unexplained:

* The route phase with every kept net holding its non-default rule stopped
  at the same pin, with 558 violations at 40% instead of 22.
* The supply shapes within 2.5 um of the flip-flop are the same in number
  and kind as in the grid before (run 29a), since the denser straps are
  confined to the register files and their halos.

* A plain ``detailed_route`` of run 31's routed database, with no repair
  and the rules kept, in a session of its own at six threads, stopped at
  the same pin (692 violations at 30%).

The last probe shows that any new router session on this routed database
stops there, whatever the round changes. The runs of the earlier grid
passed this round (runs 23 and 26). The
sign-off runs that followed judged no layout (6 and 5 checks passed on the
RTL and the benches, the record check failed for want of the layout's
figures), and every later step failed for want of the group.

3 Not done
==========

No routed database of the current grids has passed its ECO rounds, so
neither level has a sign-off on the corrected limits, the top has not been
built on them, and release 1.1 has not been made. Release 1.0 stands.
