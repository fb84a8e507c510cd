=============================================
Hand-off package of runs 23 and 25
=============================================

The sign-off runs of runs 23 and 25 were given their build folders by
absolute path (``-D build=/.../build/...``). Their reports then list the
databases under that path, which no relative path of the checkout matches,
so ``make handoff`` stopped on its check that each packaged database is the
one that sign-off judged, and the top's levels check found no group run on
its GDS::

   fail sch_input_group: ... does not list this GDS

Both runs were made again on commit ``3093f9b`` from a clean clone whose
``build`` is a link to the build folder, with relative paths:

.. code-block:: sh

   signoff run signoff/sch_input_group.toml -D build=build/sch_input_group -j 7
   signoff run signoff/guadalope_sch.toml -D build=build/guadalope_sch_r25 \
     -D views=build/views_final -j 7

1 Sign-off runs
===============

Both databases are unchanged, and so are their figures::

   SIGNOFF OPEN sch_input_group (not signed off): 26 passed; open: power, ir
   SIGNOFF OPEN guadalope_sch (not signed off): 27 passed; open: power, ir, levels

The group's report now lists ``build/sch_input_group/.../6_final.gds``
among its inputs. The top's levels check fails only on the group's verdict::

   fail sch_input_group: build/signoff/sch_input_group/report.json says OPEN

Power and drop stop at both levels as before, on the locked negative macro
power (``tool:`` rows)::

   error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout,
   with a power above zero

The group run took 15 min and the top run 19 min, each at seven threads.

2 Package
=========

``make TOP_WORK=$PWD/build/guadalope_sch_r25 HANDOFF_RUN='group run 23, top
run 25' handoff`` took 68 s::

   runs             PASS       1 s
   group            PASS       0 s
   top-gds          PASS      11 s
   top-lef          PASS       1 s
   top-liberty-ss   PASS      19 s
   top-liberty-tt   PASS      18 s
   top-liberty-ff   PASS      18 s
   top-files        PASS       0 s
   manifest         PASS       0 s

The run check found every database, GDS, group view and SDC as the sign-off
runs read them, and the GDS check found both copies of the group in the
top's GDS with the group's own geometry::

   PASS  copies     2 of sch_input_group in guadalope_sch against 2
                    (r0 *1 5.472,109.632, m0 *1 5.472,70.2)
   PASS  cells      161 cells in the block, 0 missing from the top, 0 more
   PASS  geometry   0 cell layers differ from the block's own layout
   PASS  placements 501577 instances in sch_input_group, 0 missing in the top

The manifest names commit ``3093f9b``, both databases by sha256 and both
sign-off verdicts (SIGNOFF OPEN).

3 Verdict on the package
========================

``make handoff-verdict`` ran the top's sign-off with the group's views taken
from the package (18 min at seven threads). It ended as the top's own run::

   SIGNOFF OPEN guadalope_sch (not signed off): 27 passed; open: power, ir, levels
   PASS  verdict OPEN in both
   RUN CHECK PASS (34 checks alike)

The following table compares the package with the last one made, that of
run 11.

==========================  =====================  =====================
Figure                      Run 11                 Runs 23 and 25
==========================  =====================  =====================
top verdict on the package  SIGNOFF OPEN           SIGNOFF OPEN
checks alike with the       30 of 34               34 of 34
top's own run
group placements in the     497,010                501,577
top's GDS
==========================  =====================  =====================

Run 11's package differed from its run on the outline goal, power, drop
and the record, since the 39,000 um2 goal and the negative macro power were
locked between the two runs.

4 The top's views against its layout
====================================

``make check-handoff-views`` (``scripts/check_handoff_views.tcl`` and
``.py``) reads the top's LEF back against run 25's database, and holds each
corner's Liberty to the packaged netlist and to an OpenSTA session on that
netlist with the packaged SPEF and ``func`` SDC, set up as the views are
written (no driving cell on the clock ports, propagated clocks, no port
delays, loads or derates). It took 2 min 42 s at four threads::

   lef  PASS  lef pins: all 902 signal ports of the database are pins
   lef  PASS  lef shapes: 902 shapes on 902 pins lie on the database's pin shapes
   lef  PASS  lef supply shapes: 38 shapes lie on their nets' straps
   ff   PASS  liberty arcs: each of 2990 values has its figure in the timing
   ff   PASS  setup_rising fall: 598 values within 0.01 ps, largest difference -0.0011 ps
   VIEWS CHECK PASS (LEF, and Liberty at SS, TT and FF)

The tolerance of 0.01 ps allows for rounding only, since both sides come from
the same timer on the same parasitics. Kept with the clock port's driving
cell, the same session differed by 11.4 to 14.5 ps on every value at SS.
``make check-handoff-views-bad-input`` fails on a LEF with ``xbar_bp[3]``
moved by 0.192 um and on an FF Liberty with one setup value raised by 1 ps::

   FAIL  lef shapes: 1 of 902 shapes lie off the database's pin shapes: xbar_bp[3] M5
   FAIL  setup_rising rise: 1 of 599 values differ by more than 0.01 ps: ing_enq_valid[2]

The check leaves out ``core_rst_n``, whose Liberty setup value (-11.4,
-28.2 and -32.8 ps at SS, TT and FF) comes from the worst path of its
maximum-delay bound through ``u_group_hi``'s reset pin, with the bound and
its ``-ignore_clock_latency`` dropped by the model writer. The integration
notes tell the chip to constrain the pin as the SDC does. ``scan_en`` and
``test_mode`` have no arc in ``func``. The clock-tree arcs, output slew
tables, the LEF's obstructions and the reverse direction of the pin check
(database shapes covered by the LEF) are not compared.

5 Further DRC windows
=====================

The sign-off's DRC runs the deck on a sample of windows, 36 of the group's
98 and 80 of the top's 396, and ``--seed`` draws others. Two more draws of
each level were run on the same databases (``--only drc --seed 2`` and
``--seed 3``, each with its own ``--out``) and passed::

   group, seed 2   PASS  drc   3 of 3 items passed   36 of 98 windows
   group, seed 3   PASS  drc   3 of 3 items passed   36 of 98 windows
   top, seed 2     PASS  drc   3 of 3 items passed   80 of 396 windows
   top, seed 3     PASS  drc   3 of 3 items passed   80 of 396 windows

The draws may overlap, and how many distinct windows the three draws of a
level cover was not counted. A top draw took about 13 min at six threads,
a group draw about 5 min.

6 Not done
==========

* Neither level is signed off, and the package carries the verdict SIGNOFF
  OPEN. Power, drop and the top's levels check stay open on the ``tool:``
  rows.
* The package was made from databases built by stage targets, not by one
  ``make signoff``.
* The LEF's obstructions, the Liberty's clock-tree arcs and its output slew
  tables are not checked against the layout.
