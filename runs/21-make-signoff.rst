=======================================================
Runs 26 to 28: make signoff from an empty build folder
=======================================================

``make NUM_CORES=8 TOP_THREADS=8 signoff`` was run on commit ``3093f9b``
from a clean clone whose ``build`` is a link to an empty folder. Run 26 is
its group and run 27 its top. The top's sign-off failed on two slew pins at
SS, so the top's ECO stage gained a design round at SS (commit ``b78ff1f``)
and the same command was run again in the same folder. That second
invocation redid the top from its ECO stage (run 28) and every step after
it. It is therefore not a build from an empty folder.

1 First invocation, commit 3093f9b
==================================

The steps ended as follows::

   ci: group-build PASS in 6806 s
   ci: group-signoff FAIL in 520 s
   ci: top-build PASS in 2937 s
   ci: top-signoff FAIL in 732 s
   ci: handoff started

The group of run 26 is run 23 again. Its final netlist is the same file
(sha256 ``29b883b0``), and its sign-off gives the same figures (setup
+7.62 ps, hold +0.70 ps) and the same verdict, SIGNOFF OPEN on the
``tool:`` rows of power and drop. The group took 1 h 53 min at eight
threads.

The top of run 27 was placed on the routed group's views, where run 25 was
placed on its placement views, so its layout differs from run 25's. It
reached the route gate with no overflow (setup -3.8 ps, hold +5.7 ps) and
took 49 min at eight threads. Its sign-off read::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst load_slew9472/A 0.326 ns (at most 0.32),
         _2251_/Y 0.326 ns (at most 0.32)
   SIGNOFF FAIL guadalope_sch (not signed off): 26 passed; failed: electrical;
   open: power, ir, levels

Setup was +5.16 ps and hold +11.02 ps. The ECO stage's design round runs
at FF, where its extraction found no slew miss and repaired two capacitance
misses. Nothing repaired slew at SS, where the two pins stood 6 ps over.

The second invocation was started while the first was still running the
top's sign-off on the package's views. Both shared one build folder, so the
first was stopped there, and its hand-off and own checks did not run.

2 Fix
=====

The top's ECO stage now runs a design round at SS after the one at FF
(``TOP_ECO_SLEW_CORNERS``). On run 27's routed database it read::

   slew violations 2
   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0039] Resized 9 instances.
   [INFO RSZ-0038] Inserted 14 buffers in 12 nets.
   [INFO FLW-9302] eco: 23 cells new or changed, 0 removed, 39 nets touched
   slew violations 0

The rounds' own extractions then read as follows (ps, functional mode
unless named).

=================  ===============  ===============
Round              Setup, SS        Hold, FF
=================  ===============  ===============
slew, FF           (FF) +187.68     -4.25
slew, SS           +5.42            (SS) +20.86
setup, SS          +5.42            (SS) +20.86
hold, FF           (FF) +187.36     +11.73
hold, FF, shift    \-               +12.01
=================  ===============  ===============

3 Second invocation, commit b78ff1f
===================================

The second invocation took 1 h 36 min. The group's stages were up to date,
and every sign-off run and own check ran again::

   step               verdict   seconds
   group-build        PASS            1
   top-build          PASS         1588
   group-signoff      FAIL          486
   top-signoff        FAIL          708
   handoff            PASS         2038
   flat-timing        PASS          345
   ir-drop            PASS           82
   targets            PASS            9
   scan-shift         PASS          303
   clamp              PASS           73
   power-up           PASS           84
   bist               PASS           43
   MAKE SIGNOFF FAIL

Both sign-off steps fail because their verdict is SIGNOFF OPEN, not PASS,
on exactly the ``tool:`` rows and the top's levels check::

   SIGNOFF OPEN sch_input_group (not signed off): 26 passed; open: power, ir
   PASS  electrical   13 of 13 items passed
   SIGNOFF OPEN guadalope_sch (not signed off): 27 passed; open: power, ir, levels

The hand-off step made the package of runs 26 and 28, ran the top's
sign-off on its views (``RUN CHECK PASS (34 checks alike)``) and the check
of the top's views (``VIEWS CHECK PASS``). Flat timing read, in ps::

   mode   corner parasitics  setup_wns    setup_tns setup_fail   hold_wns
   func   ss     spef              5.2          0.0        0       18.1
   func   ff     spef            178.7          0.0        0        2.6
   shift  ff     spef           1394.5          0.0        0        2.6

with 628 outputs on no net (the tree's dummy loads) listed without
parasitics. The target check read 50.2% over the L and 9.4% SLVT (30.7% of
the top's cells), and the drop check the same figures as runs 23 and 25
(group 0.244% on VSS, top 1.009% on VSS at full load), since the top's
analysis takes each group as a load on its pins.

The following table compares the top of this command with run 25, whose
placement read the group's placement views.

===========================  ==============  ==============  ==============
Figure                       Run 25          Run 27          Run 28
===========================  ==============  ==============  ==============
sign-off verdict             OPEN            FAIL            OPEN
slew misses at SS            0               2               0
setup, SS                    +6.33 ps        +5.16 ps        +5.21 ps
hold, FF                     +11.62 ps       +11.02 ps       +11.14 ps
flat setup / hold            +6.3 / +2.6 ps  not run         +5.2 / +2.6 ps
top cell and macro area      4,100 um2       \-              4,093 um2
===========================  ==============  ==============  ==============

4 Not done
==========

* Neither level is signed off. Power, drop and the top's levels check stay
  open on the ``tool:`` rows, so ``make signoff`` cannot end in MAKE SIGNOFF
  PASS.
* One ``make signoff`` from an empty build folder that passes every other
  step has not been run. The first invocation failed the top's slew, and
  the second started from the first's routed top.
