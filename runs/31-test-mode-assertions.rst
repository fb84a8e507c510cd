===================================================
Run 42: the test-mode assertions on run 40's layout
===================================================

Two assertions of the RTL stopped a simulation of test mode with the core
out of reset. With ``test_mode`` at 1 every clock gate is open, so a bucket
of ``sch_credit_meter`` loads at the edge that reads it into
``fill_level``, and the pair thermometers of ``sch_occupancy`` load at
every edge. The refill-read invariant and ``dequeue_of_non_empty`` then
failed on legal input. Commit ``72c87d6`` judges both in functional mode
only. Every other assertion was read for the same cause and holds with the
gates open, as the commit message gives check by check, so it stays on in
test mode. The matcher's check of the availability order is one of them,
because every value that a threshold register loads is a thermometer code.

Commit ``0a4eb59`` adds the bench's ``test_mode_traffic`` run. Run 42 is
the sign-off of both levels on that commit, on the group's layout of runs
37 and 38 and the top's of run 40, with no new layout.

1 Function
==========

``test_mode_traffic`` writes ``RATE`` words with rate 5 and burst 5 for
EF and AF2, raises ``test_mode`` inside a core reset and releases the pin.
The core then runs 40 slots in test mode at half load on inputs 0 to 7,
with refills that change buckets, and only the readies are judged. A
second core reset lowers ``test_mode``, and the run repeats the power-up
sequence, checks traffic against the model for 100 slots and drains. It
shares the simulation of ``core_reset`` in both configurations, since
sign-off allows twelve.

The run was built on three RTL versions with the bench's Verilator command
and run from eight seeds each:

==============================================  ======================================================
RTL                                             Result
==============================================  ======================================================
commit ``d438956``                              all stop at 7,062 ns on the credit meter's refill read
``d438956`` with only the credit meter changed  all stop at 7,094 or 7,097 ns on
                                                ``dequeue_of_non_empty`` in ``u_group_lo``
commit ``72c87d6``                              all pass, with 138 to 169 notices and 252 to 272
                                                commands answered in test mode
==============================================  ======================================================

On commit ``0a4eb59`` ``signoff run --only design,bench`` passes at both
levels: the top's bench 16 of 16 (its runs take 55 s in all), the group's
15 of 15 (41.3 s). The top's gate simulation on run 40's netlists passes 24
of 24. The group's runs now exceed 40 s in all by 1.3 s, which sign-off
notes as slowing its gate simulation and mutants.

2 Netlists
==========

Assertions are not synthesized. Synthesis of commit ``72c87d6`` in a new
folder gives the netlists of runs 37 and 40 at both levels. The two
``1_2_yosys.v`` files equal the runs' own once their ``src`` attributes
(file paths and line numbers) are removed, and both ``1_synth.odb`` files
are byte-identical to the runs' (top ``058cfd67``, group ``3ac1d138``)::

   diff <(sed -e 1d -e '/^ *(\* src = .*\*) *$/d' RUN/1_2_yosys.v) \
        <(sed -e 1d -e '/^ *(\* src = .*\*) *$/d' NEW/1_2_yosys.v)

A first form of the change put the refill-read check in an always block of
its own. Its top netlist differed from run 40's by 101 cells in the
matcher, with the matcher's RTL unchanged: a new block moves the order in
which Yosys creates identifiers, and with it ABC's input. The condition was
then added inside the existing assertion. A control synthesis of
``d438956`` in another new folder gave run 40's netlist too.

3 Sign-off
==========

Both runs read the databases of runs 38 and 40 as they were, on commit
``0a4eb59``. The group's run (``signoff run signoff/sch_input_group.toml
-j 7``) took 34 minutes beside the landing check, and the top's
(``signoff run signoff/guadalope_sch.toml -j 14 -D views=build/views_final``)
22 minutes after it. The top's run did not write ``runs/signoff.csv``,
and its ``record`` check found every figure equal to run 40's::

   SIGNOFF PASS sch_input_group: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   PASS  record       16 of 16 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS guadalope_sch: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The following table gives the main figures of both runs.

========================  ====================  ====================
Figure                    ``sch_input_group``   ``guadalope_sch``
========================  ====================  ====================
setup at SS               +13.89 ps             +2.28 ps
hold at FF                +2.12 ps              +12.07 ps
timed endpoints           23,311                16,704
drop                      0.297% (``VDD``)      1.673% (``VDD_SW``)
power                     33.63 mW              76.77 mW
cell area                 4,762.9 um2           4,182.6 um2
bench                     15 of 15              16 of 16
gate simulation           24 of 24              24 of 24
coverage                  100% and 100%         100% and 100%
mutants                   90% and 90%           93.3% and 95%
========================  ====================  ====================

The worst setup path at SS is run 40's, from ``u_core_reset_sync`` to the
matcher's ``last_pair``. The mutants' survivors are those of run 40:
11, 18 and 20 of all and 101 and 102 of control logic in the group, and
1, 23 and 105 in the top.

The exported netlists and switching activity of both levels equal those of
run 40's sign-off, and the parasitics differ only in their date line. The
project's own checks read those exports. They were run from commit
``72c87d6``, whose scripts and constraints are those of ``0a4eb59``, before
the two sign-off runs, and all pass with run 40's figures:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
flat timing            PASS: setup +2.3 ps at SS, hold +5.3 ps at FF, both modes
                       and three corners, no failing endpoint
drop                   PASS: top 1.078% on ``VDD_SW`` at 1.25 times full load
                       (limit 2.5%), group 0.306% (limit 0.5%)
targets                PASS: 52.0% over the L, SLVT 25.7% of the top's cells and
                       8.7% of both levels, groups 68.7%, band 34.1%, east
                       column 35.1%, no signal above M7
scan shift             PASS: every chain of both netlists flushed (2,762 cycles)
clamp, power-up, BIST  PASS on the final netlists
=====================  ==========================================================

The CI run of ``.ci/run`` on commit ``0a4eb59`` passed in 1,689 s.
``runs/guadalope_sch_route_40.png`` shows this top layout.

The hand-off package was then made from the same databases on commit
``0a4eb59`` (``make handoff``, ``runs/handoff_manifest_42.txt``). Its files
equal run 40's package but for the parasitics' date line. The top's
sign-off on the package's views (``make handoff-verdict``) gave SIGNOFF
PASS, and the project's comparison with the top's own run now passes, since
neither run wrote ``runs/signoff.csv``::

   PASS  verdict PASS in both
   RUN CHECK PASS (34 checks alike)

``make check-handoff-views`` passes: the LEF's 902 signal pins and 38
supply shapes lie on the database's, and each of the 2,988 Liberty values
at SS, TT and FF is within 0.01 ps of the timing of the netlist and
parasitics::

   VIEWS CHECK PASS (LEF, and Liberty at SS, TT and FF)

4 Not run or open
=================

* No stage of either layout was run again. The stage stamps hash the RTL,
  so ``make`` on commit ``0a4eb59`` redoes both layouts from synthesis,
  although synthesis gives the same netlists.
* The matcher's availability order and the credit meter's check that a
  credit choice names class 0 to 4 stay on in test mode on an argument from
  the RTL (thermometer codes, and ``choice_class`` loaded with
  ``choice_credit``), not on a proof. Neither fired in any seed or gate
  start of ``test_mode_traffic``.
* ``test_mode_traffic`` runs test mode at the core clock's rated period,
  not the 10 ns of ``shift``. It counts slots in test mode from the cycle in
  which the pin rises, which the raw reset implies but no document states,
  and it answers a command for an empty queue with ``ing_ack_head`` at 0.
* The group's bench runs take 41.3 s in all, 1.3 s over the 40 s that
  sign-off advises for its gate simulation and mutants.
* Setup at SS still has 2.3 ps of margin on the matcher's loop (run 40).
