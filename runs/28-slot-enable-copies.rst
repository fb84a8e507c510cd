==============================================================
Run 38: both levels on the matcher's per-port slot enables
==============================================================

Run 36's top missed setup at SS by 19.57 ps on 20 match registers behind
one slot-boundary enable (``u_slot_timer.slot_last``) that reached 1,329
registers through a chain of 13 repair buffers. The matcher now registers
that enable itself, one copy per port from the cycle counter's next value
(``slot_end``, at most 84 loads a copy), and an invariant asserts that
every copy equals ``slot_last`` (commit ``905641b``). The group's RTL is
unchanged. Run 38 lays out both levels on this RTL from an empty folder.
Figures are the flow's own timing reports (``flow/lib/stage_timing.tcl``
and the ECO rounds' extraction, one corner a session) unless said
otherwise.

1 Function
==========

The landing check on commit ``905641b`` passes (``.ci/run``, 1,471 s): the
top's bench 16 of 16 (``bench_cells_per_slot`` 16), coverage 100% of lines
and branches, mutants 93.3% (28 of 30) and 90% in control logic (18 of
20), and the group's function checks. The top's four survivors are the
same four faults as before, renumbered 1, 23, 105 and 109 (README, open
items).

2 Group, from an empty folder
=============================

``make NUM_CORES=8 views-final-group``: global routing with no overflow and
a route gate at setup +2.6 ps at SS and hold +6.0 ps at FF; detailed
routing in 2 h 43 min (9,763 s, beside other runs), with violations after
each pass 17,059, 3,640, 2,766, 151, 2, 1, 1 and 0.

The ECO rounds on the routed database:

==========  =====================================  =========================
Round       Before                                 Result
==========  =====================================  =========================
slew, FF    16 pins over, hold +3.47 ps            one net given a buffer
                                                   for its far loads; none
                                                   over
slew, SS    setup -6.13 ps                         4 buffers; setup -5.96 ps
setup, SS   8 endpoints, -5.96 ps                  3 cells to a faster Vt;
                                                   setup +14.68 ps
hold, FF    +3.47 ps                               nothing to repair
shift hold  -33.08 ps in mode ``shift``                50 hold buffers; +4.25 ps
==========  =====================================  =========================

``make signoff`` (commit ``6cf3e2c``, ``SIGNOFF_JOBS=2``) then ran the
group's sign-off on this layout beside the top's build (2,179 s)::

   PASS  slack        45 of 45 items passed, 653 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sch_input_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures equal run 37's to the last digit: setup +13.89 ps at SS, hold
+2.12 ps at FF in mode ``shift``, cell area 4,762.9 um2, power 33.53 mW,
drop 0.297%. Run 36 was built from an empty folder at eight threads and run
37 added the design rounds to its ECO stage, so the same build from the
checkout repeats them.

``runs/sch_input_group_route_38.png`` shows the group's final GDS of run 38
on M3 to M5 (``flow/lib/gds_picture.py``), with the memories along the
north edge.

3 Top, on the group's global-route views
========================================

The top was placed on the group's placement views and built through
detailed routing on its global-route views (``TOP_BUILD_VIEWS``), six
threads, beside the group's detailed routing. The abstract is the same, so
the placement stage was reused.

=============  ===========================  ==========================
Stage          Setup at SS                  Hold at FF
=============  ===========================  ==========================
clock tree     -0.8 ps, TNS -2.3 ps         +6.0 ps
global route   -8.3 ps, TNS -159.8 ps       +6.0 ps
=============  ===========================  ==========================

No path through the slot-boundary enable is among the worst at either
stage. At global routing the worst paths run from ``u_csr.hi_clamp`` through
seven slew buffers and the clamp gates to ``ing_deq_output`` (five
endpoints). Detailed routing took 44 min (2,662 s) with violations after
each pass 14,970, 3,501, 2,747, 72, 16, 8 and 0.

A trial ECO (run 38a) took that routed top through the ECO rounds in a
folder of its own on the same global-route views, seven threads, to see
the setup left before the group's final views exist:

==========  ====================================  ==========================
Round       Before                                Result
==========  ====================================  ==========================
slew, FF    none over, hold -1.27 ps              nothing to repair
slew, SS    setup -64.66 ps                       setup -38.19 ps
setup, SS   362 endpoints, -38.19 ps              42 cells resized (13 up,
                                                  29 to a faster Vt);
                                                  setup -4.15 ps, TNS
                                                  -33.5 ps, hold +9.83 ps
==========  ====================================  ==========================

Before the setup round the worst path ran inside the matcher, from
``diagonal_first[6]`` through about 20 gates to ``last_pair``, with the
capture clock 53 ps earlier than the launch. After it, the worst paths run
from ``u_reg_port.access_addr`` through the credit meter's bucket update
to ``bucket_level`` (-4.2 ps), with the capture clock 36 ps earlier. The
setup round's first repair session stopped on ``RSZ-0074`` at the net
``access_addr[6]``, and the next session, which enters with that net's
wires cleared, finished.

In ``make signoff`` the top's ECO rounds then ran on the group's final
views. Before the setup round its own timing read setup -77.71 ps at SS
and hold +9.36 ps at FF, against -38.19 ps in run 38a on the global-route
views; the setup round had not ended when the session closed.

4 Not run or open
=================

* The top's ECO rounds and final stage on the group's final views were
  still running in ``make signoff`` (``SIGNOFF_JOBS=2``,
  ``TOP_BUILD_VIEWS`` on the global-route views) when this record was
  written, so the top has no ``signoff`` verdict in run 38, and the own
  checks and hand-off package did not run.
* Run 38a's setup figure is on the group's global-route views and is an
  estimate of the top. On the final views the top read 39.5 ps worse
  before its setup round, so the final result may be further from zero.
* The paths left after run 38a's setup round, from the register port's
  address into the credit meter's bucket update, need a fix of their own
  if the final views read the same.
