============================
Guadalope-SCH Design Review
============================

1. Findings
===========

The plan of Guadalope-SCH was reviewed against the requirements before
design work, and again later with worked cases. Every finding below was shown
by a concrete case and has been fixed in the *Guadalope-SCH Specification*.
Rows 1 to 10 come from the first review, rows 11 to 15 from the second and
rows 16 to 24 from the review of the floorplan for the 39,000 um2 outline
(specification, section 14.8), which was made before its layout. Row 25 was
found in the matcher's RTL at full load, and its fix changes the matching
rule.
The covering runs are the testbench runs and own checks of the specification,
section 16, and the status column gives the state of each. A testbench run
that passes compares every slot with the reference model, and the numbered
runs are those of the run table.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 32 7 31 16 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Output 3's EF bucket holds one cell. The choice for slot s - 1 takes
       it at its last head read, yet a pair accepted in iteration 1 of slot
       s chose in cycle 2 and still saw the credit. Two EF cells left on one
       credit and the bucket wrapped to all ones. The same timing dequeued a
       queue that had just been emptied, and its count wrapped to 2^21 - 1.
     - high
     - Every choice of a slot is made after its last iteration, in cycles 1
       to 4 of the next slot, when the previous slot's counts and credits are
       written back. Buckets stop at zero.
     - credit
     - passes
   * - 2
     - After a one-cell broadcast from input 5 every grant pointer sits on
       input 6. With every group backlogged all outputs grant input 6, then
       7, and so on, and the matcher finds eight pairs per slot for good. A
       repeat pair still in flight was also taken as a single cell, which
       moved a pointer that had to stay.
     - high
     - Iterations 2 to 8 sweep the diagonals of the request matrix and leave
       a maximal match (row 25). MT counts the dequeues in flight (row 14).
     - workload, pointer
     - passes
   * - 3
     - A queue of two cells is matched in slots s - 1 and s. The first
       dequeue reaches the count with no cycle to spare, so slot s + 1 still
       requests the empty group, wastes the input's accept and sends the
       crossbar an index with no cell.
     - medium
     - Requests subtract every dequeue matched or chosen and not yet written
       back. A fixed bank schedule writes a slot's enqueue before its
       dequeue, with no forwarding.
     - pending
     - passes
   * - 4
     - Input 2 is matched to output 7 in consecutive slots with every class
       out of credit. The second choice read the departed AF1 head's stamp
       before its acknowledgment returned, and AF1 won again on an age 50
       slots too old.
     - medium
     - The acknowledgment is due two cycles after the command and is then
       written before the next read, so the stamp needs no forwarding. A
       class still awaiting its acknowledgment counts with age 0.
     - ack
     - passes
   * - 5
     - A BE cell waits 1,042 slots behind a backlog. Its 10-bit stamp,
       written at the acknowledgment, gives an age of 18 and clears the aged
       flag, so it loses to younger classes for about 45 slots.
     - medium
     - Slot numbers on the ports are 16 bits, and the full wait at the
       acknowledgment sets the aged flag. A scrub marks heads that age in
       place.
     - longwait
     - passes
   * - 6
     - ``hi_clamp`` resets to 1 and nothing opens the clamps in shift mode,
       so ``scan_out[7:6]`` read 0 in every shift. A ``hi_clamp`` flip-flop
       on a chain would also toggle with the shifted data.
     - high
     - The clamps drive 0 only while ``hi_clamp`` is 1 and ``test_mode`` is
       0. The eight-port part masks captures from PD_HI.
     - scan shift simulation of the final netlist, four-state simulation of
       the final netlist
     - scan shift and clamp simulations pass on the routed group with the top after the tree (run 09); not run on a routed top
   * - 7
     - A ready with a synchronous reset stays 1 for up to a cycle after
       ``core_rst_n`` falls, and ``reg_ack`` for up to 10 ns, so a transfer
       is accepted into reset. A clock-gated row gets no edge during reset,
       keeps its power-up value and later shows as requests from
       ``u_group_hi``.
     - medium
     - Every ready and ``reg_ack`` is ANDed with its synchronized reset, and
       clock-gate enables are forced on during reset.
     - core_reset, reg_reset, four-state simulation of the final netlist
     - bench runs pass; power-up simulation passes as in row 6
   * - 8
     - ``hi_clamp`` is set in mid-slot while inputs 8 to 15 are still in the
       request matrix. The crossbar gets an index for input 12, and the
       clamped command never reaches channel 12. A clamp bit on ``reg_clk``
       could also split a command.
     - medium
     - ``hi_enable`` drops inputs 8 to 15 at a slot boundary, ``hi_clamp``
       is set at least two slots later, and all three control bits are on
       ``core_clk``.
     - power, four-state simulation of the final netlist
     - bench run passes; power-up simulation passes as in row 6
   * - 9
     - A 50 um grid left at most two sites over ``u_group_hi``, one of them
       VSS. Its macros alone draw 12 mW, and one bump at three times the
       platform's measured load per bump gives about 4% drop against a share
       below 2%.
     - high
     - The drop is split 2.0% to the top grid and 0.4% to the group. Each
       rail's drop is estimated on the bump map at the floorplan stage. Sites
       as in row 15.
     - early IR estimate at floorplan, signoff ir at both levels
     - estimated at placement (run 09): VDD 1.53%, VDD_SW 1.35%, VSS 1.98%; the group misses its 0.4% share in sign-off (run 10, 0.62%), the top is not routed
   * - 10
     - A 20,800 um2 L at 50% put each group at 66% and the top at 30%. About
       five hold buffers on each macro input add some 4,000 cells and 311 um2
       to a group, which takes it to 71% before the clock tree and repair.
     - medium
     - Regions are sized from their own contents at 50 to 55%, hold buffers
       are in the budgets, and the L grows to about 22,000 um2. The height
       left for the matcher band stays open until first synthesis.
     - first synthesis cell report, placed utilization per region
     - group 55.9% after routing (run 10); the L below 50% (run 09)
   * - 11
     - Channel 8 holds ``ing_enq_valid`` high while its ready is clamped to
       0. Clearing ``hi_reset`` raises the group's own ready, so the group
       takes the same notice in every slot of the 16-cycle wait and again
       when the clamp opens, and counts cells that were never accepted.
     - high
     - The enqueue and acknowledgment valids into ``u_group_hi`` are gated
       by the clamp signal in PD_AON.
     - power
     - passes
   * - 12
     - Input 0 holds five cells for output 1 and gets a new cell for output
       0 in every even slot. Input 1 gets one cell for output 1 in every odd
       slot. Input 0 refuses output 1 in each even slot, output 1's pointer
       moves on to serve input 1, wraps back to input 0 and is refused again,
       so Q(0,1) is never served.
     - high
     - A refused grant leaves its pointer in place. The diagonal sweep of
       iterations 2 to 8 (row 25) avoids the loss of row 2.
     - pointer (this case), workload (aligned pointers, 16 cells per slot)
     - passes
   * - 13
     - A dequeue that empties its queue has no new head. Either a
       meaningless ``ing_ack_slot`` overwrites a newer cell's stamp and may
       set its aged flag, or no acknowledgment comes and the class stays
       outstanding, at age 0, for good.
     - high
     - One acknowledgment per dequeue, with ``ing_ack_head``. At 0 the
       outstanding entry is cleared and nothing is written.
     - ack
     - passes
   * - 14
     - A queue of four cells matched in two consecutive slots has two
       dequeues that its thresholds do not show yet. Thresholds for one to
       three cells read it as one remaining cell instead of two, so MT is 0
       and a pointer that must stay moves.
     - medium
     - A fourth threshold per queue (ge4), counted in the group's cell
       estimate.
     - pending
     - passes
   * - 15
     - The bump map left at most two VSS sites for both domains, none near
       the switched group's macros, which draw 12 mW (about 17 mA at 0.7 V).
       The top's 2.0% (14 mV) allows about 0.8 ohm, and a quarter of M9's
       width over 80 um is already about 1 ohm.
     - high
     - The bump grid is aligned for six sites over ``u_group_hi``,
       alternating VDD_SW and VSS. VSS is checked with the current of both
       domains before the bump map is fixed.
     - early IR estimate at floorplan, signoff ir at both levels
     - estimated at placement (run 09), as row 9; the top is not routed
   * - 16
     - The 216.0 x 179.82 um box has an L core of 32,820 um2, and the routed
       contents of runs 10 and 11 (16,714 um2) use 50.9% of it, not 50%.
     - medium
     - None to the outline, which the locked 39,000 um2 bounds. The figures
       of section 14.8 were corrected to 32,820 um2 and 50.9%.
     - ``check-targets`` on run 13
     - open
   * - 17
     - Dequeue outputs of inputs 8 to 15 leave ``u_group_hi`` through the
       west strip, which the new region table gave port buffers alone, so an
       unknown from the switched block would reach the ports.
     - high
     - The table was wrong, not the design: the clamps of channels 8 to 15
       stand in the west strip on VDD, as before. Section 14.8 says so.
     - ``sim-clamp`` on the final netlist
     - passes on run 11; open for run 13
   * - 18
     - Die-wide M8 and M9 straps on the bump columns would join VDD_SW sites
       over ``u_group_hi`` to VDD sites below it.
     - high
     - The straps over ``u_group_hi`` are moved to VDD_SW and cut 0.4 um
       short of its outline, and the VDD straps end there too
       (``pdn_switched.tcl``). Section 14.8 says so.
     - signoff lvs and routing shorts
     - passes on run 11 for M7 to M9; open for run 13
   * - 19
     - Band rows that touch the blocks lose their edge rails to the 0.4 um
       cut-back, or meet ``u_group_hi``'s VDD_SW rail.
     - medium
     - Rows stop 1.08 um short of every block (``MACRO_ROWS_HALO``), so no
       rail lies within the cut-back. Section 14.8 says so.
     - signoff grid and lvs
     - open for run 13
   * - 20
     - The band's 1,416 wires of derated capacity count M2, which the band's
       cells and rails share, and leave out about 210 credit, slot and test
       nets, so demand is about 93% of capacity. A 24.3 um band did not
       route (run 08).
     - medium
     - The band is judged at global routing before detailed routing starts.
       It overflowed at 30.78 um (run 13). The matcher in the band's east end
       missed its loop by 1.7 ns (run 14a) and stays in the column. The block
       is one step lower, so the band is 39.42 um and its mouth 36.72 um, and
       the credit meters have a guide in the band (section 14.8). The
       group's request pins lie at the east end of its band edge, beyond the
       meters.
     - global route of runs 13, 14, 14c and 15 to 15e
     - open: run 15e left 41 of overflow at the meters' east end
   * - 21
     - The drop limit is not shared between the levels, whose drops add.
     - medium
     - None needed: section 15 gives the top grid 2.0% and the group 0.4%
       of the 2.4% at full load, and each level's limits carry its share.
     - signoff ir at both levels
     - open (runs 10 and 11 miss)
   * - 22
     - The top's rows total 12,642 um2, so 4,136 um2 uses 32.7% of them, not
       36%, and the east column alone is used to about 51 to 53%.
     - low
     - Section 14.8 gives 33% for the top's rows. With the credit meters in
       the band, the band and the column each hold about a third of their
       rows, and the target check holds both to 25 to 60%.
     - ``check-targets`` on runs 13 and 14
     - passes at placement (run 14: band 32.6%, column 27.5%)
   * - 23
     - Block origins and pin steps off the M5, M6 and M7 track grids would
       leave pins between tracks.
     - low
     - None needed: the block's width and height are multiples of 0.432 and
       4.32 um, ``place_macro`` puts it on the M4 and M5 tracks, and the top's
       edge pins are on M4 and M5 at whole multiples of their 0.048 um pitch.
     - signoff routing (pin access) on run 13
     - open
   * - 24
     - The east column was given as starting at x = 144.0 um, which leaves a
       1.22 um sliver below the notch in no region.
     - low
     - The column starts at the blocks' east edge, x = 142.78 um.
     - section 14.8
     - fixed
   * - 25
     - Inputs 0 to 7 are matched with outputs 8 to 15 in iteration 1 of
       every slot, because g(i + 8) = i and a(i) = i + 8 and MT = 1 keeps
       both there. With all 256 queues backlogged, the free inputs 8 to 15
       form a block. In two of every 16 slots the search start
       (slot[3:0] + j) mod 16 of every free output 0 to 7 precedes the
       block, so they all grant its lowest free input and each of
       iterations 2 to 8 adds one pair. 40 of 320 slots had 15 pairs, 15.875
       cells per slot.
     - high
     - Iterations 2 to 8 sweep the 16 diagonals (j - i) mod 16 of the
       request matrix from diagonal slot[3:0] on, three in iterations 2 and
       3 and two in each later one. A diagonal's pairs share no port and
       join together, so every pair is looked at once and the match is
       maximal in every slot (specification, section 5).
     - fullload, the matcher's assertion that no free input requests a free
       output after iteration 8
     - passes (fullload: 320 of 320 slots with 16 pairs, 16.000 cells per
       slot)
