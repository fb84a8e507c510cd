===================================================================
Run 39: the top on the held-request port and the registered selects
===================================================================

Commit ``e84677e`` changes three units of the top. The register port ends
an acknowledged access only at a ``reg_clk`` edge that samples ``reg_req``
low, so a request still held across a core reset is no longer taken as a
new access. The matcher drives ``match_valid`` to the groups from a
register of its own, which takes run 38's worst path before its setup
round (``slot_first`` through four buffers and a NOR2 into
``top_match_valid``, -77.7 ps) off the groups' inputs. The credit meter
registers its level-read select, which takes the register port's address
and ``fill_valid``'s mux out of run 38a's worst paths. The group's RTL is
unchanged, so run 38's group stands. Run 39 builds the top from synthesis
on the group's final views. Figures are the flow's own timing reports
(``flow/lib/stage_timing.tcl`` and the ECO rounds' extraction, one corner
a session) unless said otherwise.

1 Function
==========

The bench's host now keeps ``reg_req`` low over a rising edge of
``reg_clk`` between two accesses, as a host timed on ``reg_clk`` does. On
the new RTL the old host raised its next request within the cycle in which
it had lowered ``reg_req``, a pulse that the port never samples, and the
port answered that request as the held one in 6 tries of
``reg_core_reset_after_ack`` and 7 of ``reg_core_reset_before_ack``.

Two new tests hold the request after ``reg_ack`` across a core reset.
``reg_held_after_ack`` holds a ``CTRL`` write through edges A+2 to A+8 with
the reset 0.3 to 8.7 ns after edge A+1 (35 tries), and
``reg_next_after_held_ack`` follows the write held through A+3 with a
``FRAME`` write. A bench-wide monitor fails any ``reg_ack`` that rises at
an edge that sampled ``reg_req`` low. The following table gives the
results with each version of ``sch_reg_port``.

===========================  ============================  ===================
Test                         Port of ``2c01c52``           Port of ``e84677e``
===========================  ============================  ===================
``reg_held_after_ack``       30 of 35 tries fail, monitor  35 of 35 pass
                             fires in 15
``reg_next_after_held_ack``  5 of 5 fail (``FRAME`` 64,    5 of 5 pass
                             ``CTRL`` 0b001)
===========================  ============================  ===================

With the new RTL, ``signoff run --only bench`` passes 16 of 16 and
coverage 807 of 807 lines and 309 of 309 branches. A scratch run of the
latency, not part of the bench, gave ``reg_ack`` 1 after edge H+4 in every
access to ``ID``, ``CTRL``, ``FRAME``, ``SLOT``, ``BIST_CTRL`` and
``BIST_STATUS``, after H+4 or H+5 for ``CREDIT`` and ``RATE``, and 0 after
H'+1 in 1,920 of 1,920 falls, also for a request raised as early as the
host may.

The function checks on commit ``ac36bc3`` (``signoff run --only
lock,design,bench,coverage,mutants``) pass: mutants 93.3% (28 of 30) and
95% in control logic (19 of 20). Survivors 1, 23 and 105 are the faults
listed in the README. Survivor 109 of commit ``905641b``
(``u_core_ready_sync``'s first stage without its clear) is now killed.

2 Group
=======

The group's inputs are unchanged (every stamp from synthesis to its final
views matched). Its sign-off, run again in this session beside the top's
build, gave SIGNOFF PASS with run 38's timing: setup +13.89 ps at SS, hold
+2.12 ps at FF, cell area 4,762.9 um2. Power read 33.63 mW, against
33.53 mW, from the bench's activity on the new top RTL.

3 Top
=====

The top was built from synthesis on the group's final views, eight
threads. Placement swapped 8,292 matcher cells to SLVT (the matcher loop
from -151.1 ps to -9.3 ps), 27.0% of the top's 30,712 cells.

=============  ===========================  ==========================
Stage          Setup at SS                  Hold at FF
=============  ===========================  ==========================
clock tree     -2.8 ps                      +6.0 ps
global route   -3.2 ps, TNS -28.6 ps        +3.8 ps
=============  ===========================  ==========================

Global routing took 1,016 s, with no overflow. Its worst paths run from
``u_xbar_port.xbar_input`` through the credit meter's consumption to
``bucket_level`` (-3.2 ps). No path through ``top_match_valid`` or the
register port's address is among them. Detailed routing took 2,272 s, with
violations after each pass 3,159, 101, 9, 2, 2 and 0.

The ECO rounds on the routed database:

==========  =====================================  ==========================
Round       Before                                 Result
==========  =====================================  ==========================
slew, FF    none over, hold -3.23 ps               2 cells; hold -3.23 ps
slew, SS    setup -17.44 ps, TNS -1,356 ps         99 cells; setup -24.57 ps,
                                                   TNS -1,487 ps
setup, SS   422 endpoints, -24.57 ps               30 cells resized, 3
                                                   buffers, estimated
                                                   +5.1 ps; routed -25.39 ps,
                                                   TNS -3,618.5 ps
hold, FF    124 endpoints, -3.57 ps                118 hold buffers; hold
                                                   +8.73 ps
shift hold  +8.73 ps in mode ``shift``             1 hold buffer; +12.03 ps
==========  =====================================  ==========================

Each detailed route of a round made setup worse. The slew round at SS
changed 99 cells and the router moved 154 kept nets, and the setup round's
route moved 60 kept nets of the credit meter, so its estimate of +5.1 ps
read -25.39 ps once routed. The worst paths after it run from the
registered select (``u_credit_meter/select_class``, ``select_output``)
through the 80-way level read, the refill's compare and the update mux to
``bucket_level``::

   u_credit_meter/select_class[0]$_DFF_P_/CLK     407.9  (launch clock)
   ... 3 slew buffers on the decoded select, 20 gates ...
   u_credit_meter/g_output[9].g_class[1].bucket_level[10]$_DFF_P_/D  1476.3
   clock network delay at the capture               353.9
   slack (VIOLATED)                                 -25.4

The data path is 1,068 ps, and the capture clock is 54 ps earlier than the
launch because each bucket has its own clock gate. The refill reads the
bucket, compares it with the headroom and writes it back in one cycle.

A trial second setup round with a margin of 30 ps (outside the flow, on
the same database) changed 164 cells, estimated +30.2 ps, and read
-47.28 ps (TNS -6,965 ps) once routed, with 117 kept nets moved. It was
stopped and discarded, and the flow's hold rounds ran on the first setup
round's database.

4 Sign-off
==========

The top's sign-off on run 39's final database and the group's final views
(``signoff run signoff/guadalope_sch.toml -D views=build/views_final``)::

   FAIL  slack        41 of 42 items passed, 191 s
         fail setup/func/SS: -0.025225 ns (at least 0),
         u_credit_meter/select_class[0]$_DFF_P_/QN to
         u_credit_meter/g_output[9].g_class[1].bucket_level[10]$_DFF_P_/D;
         423 of 7853 endpoints miss, by 3.559 ns in all
   PASS  drc          3 of 3 items passed, 1925 s
   FAIL  record       14 of 16 items passed, 0 s
   SIGNOFF FAIL guadalope_sch (not signed off): 24 passed; failed: bench,
   coverage, mutants, gatesim, slack, record

All 423 failing endpoints are ``bucket_level`` registers, each with its
worst path from ``select_class``. Hold is +12.03 ps at FF, power
76.62 mW, drop 1.673% on ``VDD_SW``, cell area 4,227.4 um2, and DRC, LVS,
crossings, clocks, electrical and the SDC checks pass.

Bench, coverage, mutants and gatesim failed because that run read the
testbench of commit ``e84677e``, before the host fix: the two register
runs fail there as in section 1. They were run again on commit ``ac36bc3``
with the same layout (``--only bench,coverage,gatesim``), and mutants on
the same commit in the function checks above. On the same layout::

   PASS  bench        16 of 16 items passed, 497 s
   PASS  coverage     4 of 4 items passed, 579 s
   PASS  gatesim      24 of 24 items passed, 645 s

``record`` fails on the wire length and the excepted endpoints because
``runs/signoff.csv`` still holds run 36's figures. It was not rewritten for
a run that fails.

The project's own checks on this layout:

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
flat timing            FAIL: setup -25.2 ps at SS (TNS -3,559.1 ps, the same 423
                       endpoints), every other mode and corner met; hold +5.3 ps
                       at FF
drop                   PASS: top 1.078% on ``VDD_SW`` at 1.25 times full load
                       (limit 2.5%), group 0.306% (limit 0.5%)
targets                PASS: 52.1% over the L, SLVT 26.5% of the top's cells and
                       9.1% of both levels, groups 68.7%, no signal above M7
scan shift             PASS: every chain of both netlists flushed (2,762 cycles)
clamp, power-up, BIST  PASS on the final netlists
=====================  ==========================================================

``runs/guadalope_sch_route_39.png`` shows the routed top on M3 to M5 from
its final GDS (``flow/lib/gds_picture.py``).

5 Not run or open
=================

* Setup at SS misses by 25.2 ps in the credit meter's refill. The refill
  needs its bucket read a cycle ahead of the compare and write-back, or a
  one-hot select that drives the 80-way read without the decoded select's
  buffer chains, and a new top layout.
* No single ``make signoff`` ran. The ECO's hold and shift rounds were run
  by hand with the flow's own commands, after the trial round had been
  stopped, and the sign-off runs and own checks as separate steps.
* The hand-off package was not made, since the top is not signed off.
* The group's functional SDC still describes the earliest arrival at
  ``top_match_valid`` as a register's clock-to-output and one gate. The
  gate is gone. Flat timing, which times both levels' registers
  together, reads hold +5.3 ps at FF over every endpoint, so this layout
  holds, but the 100 ps minimum was not set again.
