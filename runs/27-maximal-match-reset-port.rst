================================================================
Runs 36 and 37: both levels on the diagonal matcher and new port
================================================================

Four RTL and constraint changes went into one new layout of both levels:
the class choice clears an outstanding entry only on its own command's
acknowledgment (commit ``4c206bd``), the register port keeps its handshake
through a core reset alone (``df7c464``), iterations 2 to 8 of the matcher
sweep the diagonals of the request matrix (``e254919``), and ``reg_rst_n`` is
constrained as an asynchronous reset (``91b4585``). Every figure below is
``signoff``'s unless said otherwise.

1 Testbench before and after
============================

Each new test fails on the RTL before the changes (commit ``f4df03d``) and
passes after them (commit ``e34b807``), as given in the following table.

=============================  ====================================  ==============================
Test                           Before                                After
=============================  ====================================  ==============================
``fullload``                   280 of 320 slots with 16 pairs,       320 of 320, 16.000 cells
                               15.875 cells per slot                 per slot
``late_ack_twice``             EF, EF, EF served (EF aged from a     EF, EF, BE
                               departed head's stamp)
``reg_core_reset_after_ack``   33 of 33 tries fail (``reg_ack``      0 of 33 fail
                               during the reset, readies 0xFFFF)
``reg_core_reset_before_ack``  18 of 63 ``CTRL`` reads and 14 of     0 of 252 fail
                               63 ``FRAME`` writes fail at each
                               clock phase
=============================  ====================================  ==============================

The whole bench passes (12 runs, ``bench_cells_per_slot`` 16), as do
coverage and mutants at both levels. The top's mutant run leaves four
survivors, given in the README's open items.

2 Run 36: group from an empty folder, commit 4c206bd
====================================================

``make NUM_CORES=8 views-final-group`` from an empty folder took 2 h 25 min
and routed with no violation. Its sign-off (``--record``, commit
``84ae612``) failed one check::

   fail slew/func/FF: 16 pins over; worst u_occupancy/_23666_/A2 0.3512 ns (at most 0.32), u_occupancy/_23667_/A2 0.3511 ns (at most 0.32)
   SIGNOFF FAIL sch_input_group (not signed off): 26 passed; failed: electrical

The group's ECO rounds repaired setup and hold only. Design rounds at FF
and SS now come first, as in the top (commit ``119d8b0``).

3 Run 37: group ECO with the design rounds, commit 119d8b0
==========================================================

Run 36's routed group went through the new ECO stage in a folder of its
own (six threads). The FF round found 8 slew violations and gave one net a
buffer for its far loads, the SS round 4 and none left. Sign-off, commit
``74a6ffe``::

   PASS  electrical   13 of 13 items passed, 117 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sch_input_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

================  =================  =================
Figure            Run 36 (group)     Run 37 (group)
================  =================  =================
setup at SS       +14.66 ps          +13.89 ps
hold at FF        +1.83 ps           +2.12 ps
slew              16 pins over       none over
cell area         4,761.3 um2        4,762.9 um2
power at TT       33.53 mW           33.53 mW
================  =================  =================

4 Run 36: top, commit 84ae612
=============================

The top was built on run 36's group views (eight threads, 1 h 10 min to
its final stage). Placement needed a change to the SLVT plan: the new
matcher's slot-boundary enables read -16.6 ns unbuffered, which put 39.5%
of the top's cells on SLVT in a trial. The plan now buffers first, and read
-565.9 ps before and -541.8 ps after its swaps, with 24.0% of the top's
cells on SLVT. No flip-flop sat more than 40 um from its leaf buffer after
the tree, so the new far-sink step moved none.

The ECO rounds left setup at -19.53 ps at SS in their own timing, on 20
endpoints of the matcher's match registers, and sign-off reads the same::

   fail setup/func/SS: -0.019578 ns (at least 0), u_slot_timer.slot_last$_SDFF_PN0_/QN to u_matcher/last_in_output[1][13]$_SDFFCE_PN0P_/D; 20 of 7748 endpoints miss, by 0.108 ns in all

The path runs from ``slot_last`` through three buffers, the enable gate
and then 13 repair buffers in a row before the match registers' data
muxes. repair_design buffered that net of several hundred loads as a chain,
and setup repair cannot shorten it. A trial round that removed the chain
and let setup repair buffer the net again made it worse (-1,167 ps at SS,
the net left unbuffered), so that round was taken out again (commit
``00f5a1c``) and the layout stays at the shift round's result.

The top's final stage was then redone by its own recipe on run 37's group
views (the group's LEF is unchanged, its Liberty views differ slightly),
and the top was signed off on those views (commit ``00f5a1c``, record
written from the same layout before)::

   SIGNOFF FAIL guadalope_sch (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

=====================  ====================  ============================
Figure                 Run 34 (earlier RTL)  Run 36
=====================  ====================  ============================
setup at SS            +3.37 ps              -19.57 ps, 20 endpoints
hold at FF             +12.00 ps             +12.02 ps
clock slew             61.35 ps at one pin   passes
drop (worst rail)      1.653% VDD_SW         1.668%
power at TT            74.68 mW              76.14 mW
SLVT share (design)    9.2%                  8.6%
=====================  ====================  ============================

The project's own checks on runs 36 and 37 give the following results.

=====================  ============================================
Check                  Result
=====================  ============================================
flat timing            FAIL: setup -19.6 ps at SS on the same 20
                       endpoints, hold +5.3 ps at FF, shift passes
drop at spec power     PASS
targets                PASS (10 items)
scan, clamp, power-up  PASS
BIST                   PASS
=====================  ============================================

5 Not run or open
=================

* The top's setup miss of section 4 is open. Registering a copy of
  ``slot_last`` inside the matcher, or buffering that enable as a tree,
  needs a new top layout.
* The top was routed and repaired on run 36's group views and judged on
  run 37's, so a build from the checkout, which routes the top on run 37's
  views from the clock tree on, was not run.
* The hand-off package and the top's sign-off on its views were not made
  again, and no release run was made.
