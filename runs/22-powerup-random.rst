======================================
Testbench power-on from random starts
======================================

1 Mechanism
===========

Every asynchronous clear in the design is the ``rst_n`` of an ``sch_sync``
instance, described on ``negedge rst_n``. The simulator clears on that edge,
whereas silicon clears on the low level from power-on. A clear whose net is
already low after the random deposit at time zero therefore never acts before
the first clock edge in simulation, and assertions judge deposited state.

The clears and their nets are listed in the following table, with the level
that the testbench printed at time zero in the 30 starts of section 3.

===============================  ==================  ==========================  ========
Instance                         Net                 Driven by                   Low
===============================  ==================  ==========================  ========
``u_core_reset_sync``            ``core_rst_n``      pin                         0 of 30
``u_reg_reset_sync``             ``reg_rst_n``       pin                         0 of 30
``u_group_lo.u_reset_sync``      ``core_rst_n``      pin                         0 of 30
``u_group_hi.u_reset_sync``      ``hi_group_rst_n``  pin and ``CTRL.hi_reset``   17 of 30
``u_reg_port.u_request_sync``    ``core_rst_n``      pin                         0 of 30
``u_reg_port.u_done_sync``       ``reg_rst_n``       pin                         0 of 30
===============================  ==================  ==========================  ========

The pins are testbench variables that start at 1 by declaration, so their
nets cannot start low and fall with the pins. Only ``hi_group_rst_n`` takes
its level from a register (``CTRL.hi_reset``), which is deposited at random.
The clamp is gates on ``CTRL.hi_clamp`` and holds no clear, and every other
flip-flop of the RTL is reset synchronously.

2 Fix in the testbench
======================

With ``+power_on`` the testbench forces all six ``rst_n`` nets to 1 at time
zero and releases them at ``+reset_fall_ns``, just before the pins fall.
Every clear whose net is low after the release then sees a falling edge, as
the level-acting clear of silicon would clear it. ``+power_on`` requires
``+reset_fall_ns`` above zero and below half a core period, so the release
comes before the first rising edge of ``core_clk`` (0.588 ns) and of
``reg_clk`` (5 ns), and no flip-flop samples a forced net.

The force statements name RTL instances, which the netlists do not contain.
They are compiled only with ``POWER_ON_CLEAR`` defined, and a run with
``+power_on`` in a build without it fails. The RTL was not changed.

3 Runs
======

The testbench was built with Verilator 5.046 with ``--x-initial unique``
on the RTL of commit ``5f8ad95`` and the testbench of this record, with the
kit's model of the clock-gate cell. Each run is ``+test=random +seed=1
+board_reset`` (``test_mode`` low from time zero) from one random start,
``+verilator+rand+reset+2 +verilator+seed+N`` with N from 1 to 30, two runs
at a time. Two benches are built: ``obj/bench`` without ``POWER_ON_CLEAR``
for the runs without force, and ``power-on-obj/bench`` with it. Both builds
took 5 min 37 s together, and a set of 30 runs about 80 s.

Before the fix, five starts stop at the first rising edge of ``core_clk``
(printed as 1000 ps) with the pins at 0 ns::

   seed 1: stop [1000] %Error: sch_occupancy.sv:145: Assertion failed in guadalope_sch_tb.dut.u_group_hi.u_occupancy.g_check[0].dequeue_of_non_empty: 'assert' failed.
   seed 20: stop [1000] %Error: sch_count_bank.sv:234: Assertion failed in guadalope_sch_tb.dut.u_group_hi.g_count[3].u_bank.dequeue_in_its_cycle: 'assert' failed.
   edge: 25 of 30 random starts pass

In seeds 11 and 20 ``CTRL.hi_reset`` is deposited at 1, so
``hi_group_rst_n`` is low from the deposit, never falls, and the
synchronizer keeps a deposited 1. In seeds 1, 24 and 29 the net is 1 after
the deposit, but Verilator does not evaluate the AND again when the pin falls
in the deposit's own time step, and the net falls only at the first edge.
Lowering the pins at 0.25 ns cures the second cause only. With the forced
clears every start passes, and the testbench prints the clears' levels::

   power-on clears at 0.000 ns: core 1 reg 1 lo 1 hi 0 request 1 done 1
   run random: 3703 slots, 20396 dequeue commands, 0 errors
   BENCH PASS
   power-on: 30 of 30 random starts pass

4 Results
=========

The random starts that stop are given in the following table for each
variant.

==============================  ===========  =========  ======  ========  ==================
Target or run                   Bench        Pins fall  Force   Stops     Seeds that stop
==============================  ===========  =========  ======  ========  ==================
``powerup-random-edge``         obj          0 ns       no      5 of 30   1, 11, 20, 24, 29
``powerup-random-late``         obj          0.25 ns    no      2 of 30   11, 20
``powerup-random``              power-on     0.25 ns    yes     0 of 30   none
test-mode run                   obj          0 ns       no      0 of 30   none
==============================  ===========  =========  ======  ========  ==================

``powerup-random-edge`` and ``powerup-random-late`` stay as listed misses
with the causes of section 3. ``powerup-random-bad-input`` runs the edge
variant and passes only if it fails with a stop on a ``u_group_hi`` assertion
at 1000 ps, which it did with the five stops above. A run passes only with
``BENCH PASS`` and no error line, so a crash, a time-out or a missing log
counts as a stop.

The bench built with ``POWER_ON_CLEAR`` gives other figures for the runs
without force, because its force statements change the order of the random
deposit and the schedule at time zero. There the run with the pins at 0.25 ns
stopped 1 of 30 (seed 20), and the run with the pins at 0 ns stopped 19 of 30
(seeds 1, 2, 4, 6, 7, 8, 10, 11, 15, 16, 20, 21, 22, 23, 24, 25, 27, 29, 30),
in ``u_group_lo`` (9), ``u_credit_meter`` (5), ``u_group_hi`` (3) and
``u_slot_timer`` (2). These stops were not traced. The listed misses are
therefore taken from the bench without ``POWER_ON_CLEAR``.

The twelve runs of ``designs/guadalope_sch.json`` pass from a zero start
(``+verilator+rand+reset+0``) in a separate Verilator build without
``POWER_ON_CLEAR``, with the same summary lines as before the change (for
example ``run random: 3703 slots, 20396 dequeue commands, 0 errors``).

5 Not checked
=============

Only the random run was repeated from random starts, on the RTL in
Verilator, with seeds 1 to 30 and a release at 0.25 ns. The netlists, Icarus
and the other eleven runs were not run from random starts. The clock-gate cell was
the kit's model and not the one that the sign-off writes from Liberty. The
sign-off's bench, gate simulation and mutant checks were not run on the
changed testbench. Verilator's ``--x-initial-edge`` was tried earlier on the
run with the pins at 0 ns and stopped 19 of 30 starts, and was not pursued.

6 Commands
==========

The following commands were run from the project's root. ::

   make -f scripts/powerup.mk -j 2 /var/cache/guadalope/powerup/obj/bench \
     /var/cache/guadalope/powerup/power-on-obj/bench \
     POWERUP_DIR=/var/cache/guadalope/powerup POWERUP_JOBS=1
   make -f scripts/powerup.mk powerup-random POWERUP_DIR=/var/cache/guadalope/powerup POWERUP_JOBS=2
   make -f scripts/powerup.mk powerup-random-late POWERUP_DIR=/var/cache/guadalope/powerup POWERUP_JOBS=2
   make -f scripts/powerup.mk powerup-random-edge POWERUP_DIR=/var/cache/guadalope/powerup POWERUP_JOBS=2
   make -f scripts/powerup.mk powerup-random-bad-input POWERUP_DIR=/var/cache/guadalope/powerup POWERUP_JOBS=2
   make -f scripts/powerup.mk powerup-random POWERUP_DIR=/var/cache/guadalope/powerup POWERUP_JOBS=2 \
     POWERUP_RUN=test-mode POWERUP_ARGS='+test=random +seed=1 +period_ns=1.176' \
     POWERUP_RUN_BENCH=/var/cache/guadalope/powerup/obj/bench
   make -f scripts/powerup.mk powerup-random POWERUP_DIR=/var/cache/guadalope/powerup POWERUP_JOBS=2 \
     POWERUP_RUN=forced-build-late \
     POWERUP_ARGS='+test=random +seed=1 +board_reset +period_ns=1.176 +reset_fall_ns=0.25'
   make -f scripts/powerup.mk powerup-random POWERUP_DIR=/var/cache/guadalope/powerup POWERUP_JOBS=2 \
     POWERUP_RUN=forced-build-edge POWERUP_ARGS='+test=random +seed=1 +board_reset +period_ns=1.176'

The zero-start build and its twelve runs used the build's flags without
``--x-initial unique``, ``--x-assign unique`` and ``POWER_ON_CLEAR``, with
``--Mdir /var/cache/guadalope/powerup/zero/obj``, and each run was
``bench +verilator+rand+reset+0`` with one line of the bench's plusargs.
