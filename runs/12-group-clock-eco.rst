=================================
12 Group clock ECO, routed clean
=================================

1 Run
=====

The ECO of ``flow/sch_input_group/eco_clock.tcl`` ran on a copy of the
group's routed database of run 07, four threads, outside the stage folders.
One BUFx4 (``clkbuf_macro_0`` at 128.6, 78.6 um) drives the four head macros'
clock pins from leaf 55, whose flip-flops read 150.2 ps of clock slew at TT
in sign-off (run 10).

2 Cause of the first trial's violations
========================================

The first trial left 1,369 spacing violations on M1 and M2 after the router's
first pass. The 534 clock-root nets carry the tree's double-spacing rule, and
the router narrows it to normal spacing where their wires meet the pins,
marking each such segment. Read back in a new session, the kept wiring lacks
those marks, so the router checked double spacing at the pins and flagged its
own wiring. A 48 x 47 um crop of the unchanged routed database gave 356 M1/M2
markers, each on a net with the rule. With the rule taken off, the same crop
gave none on M1 and one on M2, which the unchanged crop also shows.

The rule is now lifted from the nets that keep their wires while the new nets
are routed and restored afterwards. The stage stops if any kept net's metal
changed or any violation is left.

3 Results
=========

The ECO took 32 minutes (pin access 7.4, first pass 12.0 with four violations
on the new nets, second pass 11.7 with none) and 12.5 GB. The figures below
come from an OpenRCX extraction of each database and OpenSTA with the
functional SDC, one corner a session.

===========================================  ============  ============
Figure                                       Before        After
===========================================  ============  ============
clock slew at TT, worst leaf 55 flip-flop    150.2 ps      21.7 ps
clock slew at TT, head macro clock pins      265 to 277    160 ps
register clock pins over 60 ps at TT         21            12
setup WNS / TNS at SS (ps)                   +3.1 / 0      -3.2 / -9.0
hold WNS at FF (ps)                          +1.7          -4.8
===========================================  ============  ============

The worst setup path now starts at a head macro, whose clock passes the new
buffer (170.8 ps at SS into 4 x 25 fF). The worst hold path runs from
``pick_valid``, now clocked earlier, into a scan input.

4 Not done
==========

The final stage does not take the ECO's database, so neither sign-off nor the
layout deck has read it. A stronger buffer with a hold repair round is the
next step. The check that kept nets are unchanged has not yet been seen to
fail. The check on violations left was seen to fail on a crop with cells
removed, which is not among the project's test cases.
