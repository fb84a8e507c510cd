=========================================================
Runs 40 and 41: the credit meter's updates from registers
=========================================================

Run 39's top missed setup at SS by 25.2 ps on 423 ``bucket_level``
endpoints. Each refill read its bucket through the 80-way level mux,
compared it with the headroom and wrote it back in one cycle, and each
consumption decoded the served input's choice through a 16-way mux before
its own 5-way read and decrement. Commit ``b92c556`` takes both reads off
the update cycle, and the group's RTL is unchanged.

* The refilled bucket is read in the cycle of ``refill_valid`` and held in
  ``fill_level``, so the refill's compare and add start from registers. No
  bucket is written at the edge between the read and the update, because
  the five refills of a slot go to five different buckets and consumption
  lands only at E6.
* The consumed class of each output is registered at E5 from the served
  input and the choices as they will stand in cycle 6 (``taken_next``), so
  the update at E6 starts from the one-hot ``consume`` register.

Two invariants in ``sch_credit_meter`` state that ``fill_level`` equals the
refilled bucket at every refill, and that ``consume`` equals the direct
decode at every E6. Each was seen to fail once on a copy of the RTL with a
fault put in (the read select without the refill's word, and ``consume``
from ``taken`` in place of ``taken_next``): the bench's runs stopped on
the assertion in ``reg_core_reset_before_ack``, ``power``, ``bist`` and
others. Figures are the flow's own timing reports unless said otherwise.

1 Function
==========

On commit ``b92c556`` the function checks (``signoff run --only
design,bench,coverage,mutants``) pass: bench 16 of 16, coverage 4 of 4,
mutants 93.3% (28 of 30) and 95% in control logic (19 of 20), with the
same survivors 1, 23 and 105 as on commit ``ac36bc3``. CI passed on that
commit in 1,556 s.

2 Run 40
========

Run 40 built the top of commit ``b92c556`` from synthesis on run 38's
final group views, eight threads, and the group was not built again.
Placement found the matcher loop at -309.2 ps (run 39: -151.1 ps) and
swapped 8,257 of its cells to SLVT, which left it at -33.6 ps.

==================  ============================  ==========================
Stage               Setup at SS                   Hold at FF
==================  ============================  ==========================
clock tree          +5.2 ps                       -3.1 ps
global route        -17.9 ps, TNS -663.6 ps       -2.8 ps
detailed route      -65.21 ps, TNS -4,212.5 ps    -18.91 ps
after ECO           +2.3 ps (final stage)         +12.1 ps (final stage)
==================  ============================  ==========================

Global routing took 342 s with no overflow. Its worst paths ran from
``u_csr.hi_clamp`` through the clamp's buffer tree to the ingress outputs
of inputs 8 to 15 (-17.9 ps). No credit-meter path was among them.
Detailed routing took 1,831 s, with violations after each pass 16,065,
3,431, 3,216, 146, 7 and 0.

After detailed routing the worst paths at SS were of two kinds. The
register read of a credit level into ``u_csr.access_rdata`` started at
``u_rate_bank.refill_valid``, which now selects between the refill's word
and the register address ahead of the level mux (-65.2 ps). The matcher's
loop from ``column_free`` to ``last_pair`` read -60.2 ps, with slews of
250 ps on the x1 scan flops' outputs, which the ECO's repair may not size::

   u_rate_bank.refill_valid$_DFF_P_/CLK                   406.3
   ... decode of the select, level mux, register read mux ...
   u_csr.access_rdata[4]$_DFFE_PP_/D                     1572.4
   slack (VIOLATED)                                       -65.2

The ECO rounds on the routed database:

==========  ===============================  ==================================
Round       Before                           Result
==========  ===============================  ==================================
slew, FF    10 slew pins, hold -18.91 ps     15 cells; no slew pin over
slew, SS    setup -65.21 ps                  107 buffers in 73 nets; setup
                                             -64.81 ps, TNS -3,832.5 ps
setup, SS   197 endpoints, -64.81 ps         72 cells resized, 4 buffers,
                                             estimated -27.7 ps; routed
                                             +2.47 ps, TNS 0
hold, FF    141 endpoints, -18.65 ps         141 hold buffers; hold +3.56 ps
shift hold  10 endpoints in mode ``shift``,  8 hold buffers; +12.07 ps
            +3.56 ps
==========  ===============================  ==================================

The setup round's estimate rested on placement parasitics for the 148
touched nets, and the routed result was 30 ps better than it. The router
changed 118 kept nets in that round.

3 Sign-off
==========

The top's sign-off on run 40's final database and the group's final views
(``signoff run signoff/guadalope_sch.toml -D views=build/views_final
--record``) passed every check but ``levels``. That check failed because
the group's sign-off report dated from before the change of
``rtl/sch_credit_meter.sv``, which the group's run also reads. The
group's sign-off was then run again on commit ``b92c556``, and the top's
after it.

The second top run was started a minute after the group's, and its
``levels`` check found no group report, since the group's run had emptied
its folder. The third top run, after the group's had ended, passed::

   SIGNOFF PASS sch_input_group: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   PASS  slack        42 of 42 items passed, 155 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS guadalope_sch: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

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
========================  ====================  ====================

The top's run wrote its figures to ``runs/signoff.csv`` (``--record``), so
its ``record`` check compared nothing.

The worst setup path at SS runs from ``u_core_reset_sync`` to the matcher's
``last_pair`` registers. The credit meter's worst ``bucket_level`` endpoint
has +46.5 ps (run 39: -25.2 ps), its ``consume`` registers +12.3 ps, and
the register read from ``refill_valid`` into ``u_csr.access_rdata``
+8.1 ps.

The project's own checks on this layout:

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

``runs/guadalope_sch_route_40.png`` shows the routed top on M3 to M5 from
its final GDS (``flow/lib/gds_picture.py``).

4 Run 41
========

Commit ``799c9a6`` registered the level select again, from the rate
table's read of the same word one cycle earlier, to take the register read
of a level off ``refill_valid``. Run 41 built it from synthesis with seven
threads beside run 40. The clock tree read +4.9 ps and hold +6.0 ps, and
global routing +3.3 ps with TNS 0 and hold +3.0 ps. Detailed routing took
3,590 s and twelve passes to reach 0 violations. Before its ECO the routed
top read -49.56 ps at SS (TNS -925.7 ps), every worst path in the
matcher's ``last_pair`` and none in the credit meter or the register
block. Run 41 was stopped in its first ECO round once run 40's top had
passed its setup round, and commit ``1063d38`` took the change back, so
that the RTL is the one that run 40 laid out.

5 Not run or open
=================

* Setup at SS has 2.3 ps of margin, on the matcher's loop, which the
  placement's SLVT swap and the ECO's setup round close between them. The
  matcher loop before the swap differed by 158 ps between runs 39 and 40
  on the same matcher RTL.
* The register read of a credit level from ``refill_valid`` has 8.1 ps.
  The registered select of run 41 removes that path and was not finished.
* The group's functional SDC still describes the earliest arrival at
  ``top_match_valid`` as a register's clock-to-output and one gate. The
  gate is gone, and flat timing reads hold +5.3 ps at FF over every
  endpoint.
