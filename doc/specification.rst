============================
Guadalope-SCH Specification
============================

1. Design
=========

Guadalope-SCH is the cell scheduler of the fabric element chip. It serves
sixteen 200G ingress ports through a 16-port crossbar and keeps a virtual
output queue for every input i, output j and class, which makes
16 x 16 x 6 = 1,536 queues. Classes 0 to 5 are expedited (EF), assured AF1 to
AF4 and best effort (BE). The scheduler holds the cell count of each queue
and the arrival slot of its head cell, never the cells. The cells stay in the
ingress channels, which announce each arrival with an enqueue notice, take
dequeue commands, and answer every command with an acknowledgment that names
the queue's next head.

Time is divided into slots of eight core cycles. In each slot the matcher
pairs inputs with outputs in up to eight request-grant-accept iterations, one
per cycle. In the following slot every matched input chooses one class of its
queue group for the matched output. The first class that is within that
output's credit wins, in the order EF, AF1 to AF4. Otherwise the class with
the oldest head cell wins. Each
choice becomes a dequeue command to the ingress channel, and each matched
output gets the input's index on the crossbar interface. At full load this is
16 cells per slot, or 217.6 Gb/s of 256-byte cells on every port.

The block is built in ASAP7 with 13 SRAM macros. The specification's first
size estimate of about 48,000 placed cells was corrected after first
synthesis, which gave about 88,000 cells over both groups and the top
(sections 14.7 and 15). Inputs 8 to 15 sit on a rail that the board switches off in the
eight-port part of the same die. Findings cited by number are rows of the
*Guadalope-SCH Design Review*.

The main sizes are given in the following table and are used by every later
section.

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 40 15 45

   * - Quantity
     - Value
     - Note
   * - Inputs, outputs
     - 16, 16
     - channel n is input n
   * - Classes
     - 6
     - ``cls`` 0 EF, 1 to 4 AF1 to AF4, 5 BE
   * - Slot
     - 8 cycles
     - cycles 0 to 7
   * - Slot number
     - 16 bits
     - wraps, 0 in the first slot after a core reset
   * - Head stamp in the macro
     - 10 bits
     - arrival slot modulo 1,024
   * - Queue count
     - 21 bits
     - at most 2,097,151 cells
   * - Credit bucket
     - 16 bits
     - cells
   * - Age width ``AGE_BITS``
     - 4
     - legal 4 to 8, ``SAT`` = 2^AGE_BITS - 1 = 15 slots (see 14)

2. Clocks, resets and modes
===========================

The block has two clocks, given in the following table with their periods in
each mode.

=================  ============  ======================  ==================
Clock              Port          ``func``                ``shift``
=================  ============  ======================  ==================
core clock         ``core_clk``  1.176 ns (850 MHz)      10 ns
register clock     ``reg_clk``   10 ns, asynchronous     10 ns
=================  ============  ======================  ==================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock in both
modes. Setup is signed off at SS, 0.63 V and 100 C, and hold at FF, both with
5% OCV. In ``shift`` mode ``test_mode`` is 1, which bypasses the reset
synchronizers (the reset is then the raw pin) and forces every clock gate open.
In ``func`` mode ``test_mode`` and ``scan_en`` are 0.

Resets are active low and asserted asynchronously. Each is released through a
two-stage synchronizer (``sch_sync``) in its own domain, as listed in the
following table.

===================  ==========================================  ==================
Reset                Source                                      Synchronized in
===================  ==========================================  ==================
core reset           ``core_rst_n``                              top, ``core_clk``
register reset       ``reg_rst_n``                               top, ``reg_clk``
group reset, lo      ``core_rst_n``                              ``u_group_lo``
group reset, hi      ``core_rst_n`` and not ``CTRL.hi_reset``    ``u_group_hi``
===================  ==========================================  ==================

Every flip-flop outside the synchronizers has a synchronous reset from its
domain's synchronized reset, or none, because ASAP7 has no scan flip-flop with an asynchronous
reset. Every ``*_ready`` and ``reg_ack`` is ANDed with its domain's
synchronized reset, so it falls with the asynchronous assertion. ``reg_ack``
is also ANDed with a core-ready flag, synchronized to ``reg_clk`` from the
released core reset and cleared from ``core_rst_n``, so it falls with either
reset. Every
clock-gate enable is forced on during reset, so that gated flip-flops are reset
too. What each reset does alone is given in section 12.

3. Levels, units and partition interface
========================================

3.1 Levels
----------

The design has two levels. The input group ``sch_input_group`` holds the
per-input logic of eight inputs and six macros. It is hardened once and placed
twice, as ``u_group_lo`` (inputs 0 to 7, rail VDD) and ``u_group_hi``
(inputs 8 to 15, rail VDD_SW), with no parameter override. The top
``guadalope_sch`` holds the matcher, the credit meters, the rate table, the
register port, the clamps and the crossbar port. Within a group, local input
``li`` is i mod 8.

3.2 Units
---------

The units are listed in the following table.

.. list-table:: Units
   :header-rows: 1
   :widths: 28 14 58

   * - Unit
     - Level
     - Function
   * - ``sch_ingress_port`` x8
     - group
     - enqueue and acknowledgment registers with ready, dequeue command register
   * - ``sch_occupancy``
     - group
     - per-queue thresholds ge1 to ge4, per-pair availability for the requests
   * - ``sch_count_bank`` x4
     - group
     - read-modify-write of the count macros on a fixed schedule
   * - ``sch_head_bank`` x2
     - group
     - head stamp writes, stage II reads, scrub and aged flags
   * - ``sch_class_select`` x2
     - group
     - saturated ages, outstanding acknowledgments, credit-first choice; one
       per head bank, serving its four inputs in cycles 1 to 4
   * - ``sch_mbist``
     - group, top
     - March C- engine for the level's macros
   * - ``sch_matcher``
     - top
     - backpressure sampling, request matrix, 16 grant and 16 accept arbiters, pointers
   * - ``sch_credit_meter``
     - top
     - token buckets for EF and AF1 to AF4 of each output
   * - ``sch_rate_bank``
     - top
     - rate table, frame refill sweep, register access
   * - ``sch_slot_timer``
     - top
     - cycle in slot, slot number, frame position
   * - ``sch_xbar_port``
     - top
     - crossbar index registers
   * - ``sch_reg_port``, ``sch_csr``
     - top
     - request/acknowledge port on ``reg_clk``, crossing, registers
   * - ``sch_clamp``
     - top
     - AND clamps on every ``u_group_hi`` output and on its two valid inputs

Macros, clock gates and synchronizers sit behind the wrappers
``sch_ram_2p64x64``, ``sch_ram_1p128x64``, ``sch_clock_gate`` and
``sch_sync``. The macros are assigned as in the following table.

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 20 12 46

   * - Macros
     - Cell
     - Level
     - Contents
   * - 2 head per group
     - ``fakeregfile_64x64``
     - group
     - arrival slots of the head cells, six classes to a word
   * - 4 count per group
     - ``fakeregfile_64x64``
     - group
     - queue counts, three classes to a word
   * - 1 rate table
     - ``fakeram7_128x64``
     - top
     - rate and burst of each output and class

3.3 Group ports
---------------

Every group port is timed on ``core_clk``. Channel ``li`` of a packed
ingress vector uses bit ``li``, bits ``[4li+3:4li]`` for an output, ``[3li+2:3li]``
for a class and ``[16li+15:16li]`` for a slot, as at the top. The ports are
listed in the following table.

.. list-table:: Ports of sch_input_group
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``core_clk``
     - 1
     - in
     - core clock
   * - ``grp_rst_n``
     - 1
     - in
     - group reset, asynchronous assertion, synchronized inside
   * - ``test_mode``
     - 1
     - in
     - test mode
   * - ``scan_en``
     - 1
     - in
     - scan enable
   * - ``scan_in``
     - 2
     - in
     - scan chain inputs
   * - ``scan_out``
     - 2
     - out
     - scan chain outputs, 0 until scan insertion
   * - ``ing_enq_valid``
     - 8
     - in
     - enqueue notice offered
   * - ``ing_enq_ready``
     - 8
     - out
     - enqueue notice can be accepted
   * - ``ing_enq_output``
     - 32
     - in
     - output of the notice
   * - ``ing_enq_class``
     - 24
     - in
     - class of the notice
   * - ``ing_ack_valid``
     - 8
     - in
     - acknowledgment offered
   * - ``ing_ack_ready``
     - 8
     - out
     - acknowledgment can be accepted
   * - ``ing_ack_output``
     - 32
     - in
     - output of the acknowledged dequeue
   * - ``ing_ack_class``
     - 24
     - in
     - class of the acknowledged dequeue
   * - ``ing_ack_slot``
     - 128
     - in
     - arrival slot of the queue's new head
   * - ``ing_ack_head``
     - 8
     - in
     - 1 when the queue still has a head
   * - ``ing_deq_valid``
     - 8
     - out
     - dequeue command, one cycle
   * - ``ing_deq_output``
     - 32
     - out
     - output of the command
   * - ``ing_deq_class``
     - 24
     - out
     - class of the command
   * - ``top_cycle_next``
     - 3
     - in
     - cycle in slot of the next cycle, registered in the group
   * - ``top_slot_next``
     - 16
     - in
     - slot number of the next cycle, registered in the group
   * - ``top_credit_ok``
     - 80
     - in
     - bit 5j+cls (cls 0 to 4) is 1 when output j's bucket holds at least one
       cell, loaded at E7 and held for the next slot
   * - ``top_bist_start``
     - 1
     - in
     - memory test start, one-cycle pulse
   * - ``top_match_valid``
     - 8
     - in
     - local input matched in the slot that has just ended, valid in cycle 0
       only, driven from a matcher register that is loaded at E7 and cleared
       at E0, without a port register
   * - ``top_match_output``
     - 32
     - in
     - output of that match, valid in cycle 0 only
   * - ``grp_avail1``
     - 128
     - out
     - bit 16li+j is 1 when pair (li, j) holds at least one cell beyond its
       pending dequeues
   * - ``grp_avail2``
     - 128
     - out
     - the same for at least two cells
   * - ``grp_avail3``
     - 128
     - out
     - the same for at least three cells
   * - ``grp_choice_valid``
     - 8
     - out
     - class choice made, one-cycle pulse loaded at E(k+1)
   * - ``grp_choice_class``
     - 24
     - out
     - chosen class
   * - ``grp_choice_credit``
     - 8
     - out
     - 1 when the class was chosen by credit and takes one credit
   * - ``grp_bist_busy``
     - 1
     - out
     - memory test running
   * - ``grp_bist_done``
     - 1
     - out
     - memory test finished since the last start
   * - ``grp_bist_fail``
     - 6
     - out
     - failing macros: bits 0 and 1 head, bits 2 to 5 count

Every group port is registered inside the group, except ``top_match_valid``
and ``top_match_output``. These two drive the first head read straight from
matcher registers, because the six-cycle budget of section 4.6 leaves no
cycle for a port register. Their budgets count from the mean clock arrival
at the group's registers. They are at most 480 ps on ``top_match_output``,
which is what the top's matcher logic delivers (457 ps in run 11's flat
timing at SS), at most 725 ps on ``top_match_valid``, and at least 100 ps on
both. On every other crossing the top and the group each get half a period.

3.4 Connection of the two groups
--------------------------------

The top connects the two instances as in the following table.

.. list-table:: Group connections
   :header-rows: 1
   :widths: 30 30 40

   * - Group port
     - ``u_group_lo``
     - ``u_group_hi``
   * - ``grp_rst_n``
     - ``core_rst_n``
     - ``core_rst_n`` AND NOT ``CTRL.hi_reset``
   * - ingress channels
     - 0 to 7
     - 8 to 15
   * - ``ing_enq_valid``, ``ing_ack_valid``
     - direct
     - ANDed with the clamp-off signal
   * - every output
     - direct
     - through ``sch_clamp``
   * - scan chains
     - 4 and 5
     - 6 and 7

The clamp-off signal is NOT (``CTRL.hi_clamp`` AND NOT ``test_mode``). The
valids into ``u_group_hi`` are gated by it as well as the group's outputs,
because the ready that a channel sees is clamped to 0 while the group's own
ready may already be 1. Without the gate the group would accept a notice that
the channel still holds, and count it again in every slot until the clamp
opens (finding 11).

4. Slot pipeline
================

Cycles within a slot are numbered 0 to 7. E\ *c* is the rising edge at the
end of cycle *c*, so a register loaded at E\ *c* shows its new value in cycle
*c* + 1. Edges past E7 belong to the following slot (E8 is its E0). The first
cycle after a core reset is cycle 0 of slot 0. Within a head macro, the
position of input i is k = i mod 4. The match of slot s is served in slot
s + 1. The current slot number is called now.

4.1 Matcher and crossbar port
-----------------------------

The matcher's work in slot s is given in the following table.

.. list-table:: Matcher in slot s
   :header-rows: 1
   :widths: 22 78

   * - Cycle or edge
     - Action
   * - cycle 0
     - request matrix of slot s formed (section 7), iteration 1
   * - E0
     - pairs of iteration 1 registered, grant and accept pointers updated
   * - cycles 1 to 7
     - iterations 2 to 8, one per cycle
   * - E7
     - final match registered, availability bits of both groups registered,
       ``CTRL.hi_enable`` and ``xbar_bp`` sampled for slot s + 1
   * - cycle 0 of s + 1
     - final match drives ``top_match_*`` to both groups
   * - E0 of s + 1
     - groups, crossbar port and credit meter copy the match,
       ``xbar_valid`` and ``xbar_input`` loaded

The crossbar index of slot s is therefore visible from cycle 1 of slot s + 1
through cycle 0 of slot s + 2.

4.2 Stage II
------------

Every choice for the match of slot s is made after its last iteration, in
slot s + 1. The work for the matched input at position k is given in the
following table.

.. list-table:: Stage II of the input at position k, slot s + 1
   :header-rows: 1
   :widths: 22 78

   * - Cycle or edge
     - Action
   * - E(k)
     - head macro read address loaded (k = 0 takes it from ``top_match_*``
       directly, k = 1 to 3 from the copy loaded at E0)
   * - cycle k + 1
     - head word out, ages, class choice (section 6)
   * - E(k+1)
     - choice registered and shown on ``grp_choice_*`` in cycle k + 2,
       outstanding entry set
   * - E(k+2)
     - dequeue command loaded into the ingress port register, count read
   * - cycle k + 3
     - ``ing_deq_valid`` high for one cycle
   * - E(k+3)
     - count written (old - 1), thresholds updated

A choice sees the thresholds, aged flags and outstanding entries as they stand
after E(k). If no class of the pair is non-empty at the choice, which happens
only after a reset or power event, no choice and no command are made.

4.3 Count banks
---------------

Count macro b (0 to 3) of a group serves local inputs 2b and 2b + 1. The
enqueue notice accepted in slot t is processed in slot t + 1, with its count
read at E(k) and written (old + 1) at E(k+1). When the old count is 0 the head
stamp follows at E(k+2) (section 4.4). The dequeue of the input at position k
reads at E(k+2) and writes at E(k+3). The accesses per slot are given in the
following table.

======  ===============  ===============  ===============  ===============
Edge    Read, b = 0, 2   Write, b = 0, 2  Read, b = 1, 3   Write, b = 1, 3
======  ===============  ===============  ===============  ===============
E0      enqueue k=0
E1      enqueue k=1      enqueue k=0
E2      dequeue k=0      enqueue k=1      enqueue k=2
E3      dequeue k=1      dequeue k=0      enqueue k=3      enqueue k=2
E4                       dequeue k=1      dequeue k=2      enqueue k=3
E5                                        dequeue k=3      dequeue k=2
E6                                                         dequeue k=3
======  ===============  ===============  ===============  ===============

Two operations on one word are never in flight together. A word holds one
input and one output, and that input's enqueue is written back (E(k+1)) before
its dequeue reads (E(k+2)). This fixed order replaces forwarding between count
reads and writes, and an assertion in the RTL states it. Within a slot the
enqueue is applied before the dequeue, and a count field is read as 0 while its
queue's ge1 bit is 0, so a core reset empties every queue without touching the
macros.

4.4 Head banks
--------------

Head macro h of a group serves local inputs 4h to 4h + 3. Each head macro
has one read and one write per edge, used as in the following table.

=====  =================  ==================================
Edge   Read               Write
=====  =================  ==================================
E0     stage II k=0       acknowledgment k=2 (previous slot)
E1     stage II k=1       acknowledgment k=3 (previous slot)
E2     stage II k=2       enqueue stamp k=0
E3     stage II k=3       enqueue stamp k=1
E4     scrub k=0          enqueue stamp k=2
E5     scrub k=1          enqueue stamp k=3
E6     scrub k=2          acknowledgment k=0
E7     scrub k=3          acknowledgment k=1
=====  =================  ==================================

Writes are masked to one class field. The write port is fully booked, so each
input and kind has its own edge. An enqueue stamp is written only when the
queue was empty, with the value of the notice's arrival slot modulo 1,024, and
it clears that class's aged flag.

The scrub reads word (k, j = slot mod 16) at E(4+k) and, at E(5+k), sets the
aged flag of every class whose (now - stamp) mod 1,024 is at least ``SAT``. A
sweep of all words takes 16 slots. No write to a word of position k lands at
E(4+k) or E(5+k), so the scrub never races a write.

An acknowledgment is held in its ingress port and written at the next E(k+6)
of its input, which can fall in the next slot. It clears the input's
outstanding entry unless it was still held when the input's next dequeue
command left (section 6) and, when ``ing_ack_head`` is 1, writes the stamp ``ing_ack_slot`` mod 1,024 and sets
the aged flag to ((now - ``ing_ack_slot``) mod 65,536 >= ``SAT``). An
acknowledgment presented no later than cycle k + 5 of slot s + 1, two cycles
after its command, is written at E(k+6) of that slot (E0 or E1 of slot s + 2
for k = 2 or 3) and is seen by the input's next choice.

4.5 Credit meters and rate table
--------------------------------

The top's credit work in slot u is given in the following table, for the
output j whose refill falls in slot u (section 9).

.. list-table:: Credit meters and rate table in slot u
   :header-rows: 1
   :widths: 22 78

   * - Cycle or edge
     - Action
   * - E7 of slot u - 1, E0 to E3
     - rate-table reads of words 8j + 0 to 8j + 4, each word registered one
       edge later
   * - E1 to E5
     - bucket (j, cls) := min(bucket + rate, burst), cls 0 to 4
   * - cycle 5
     - register access to the rate table
   * - E6
     - every choice by credit of slot u applied, bucket := max(0, bucket - 1)
   * - E7
     - ``top_credit_ok`` loaded from (bucket >= 1) for the choices of slot u + 1

The read of word 8j is made in cycle 7 of the slot before, from the frame
position that the next slot will have. In slot 0 after a core reset, which
always refills output 0, it is made while the reset is asserted.

The output of a choice by credit is taken from the top's copy of the match.

4.6 Stage II budget
-------------------

From the last iteration's register (E7 of slot s) to the last dequeue command
register (E5 of slot s + 1, position 3) are six cycles. This meets the limit
of six cycles from a slot's last iteration to its dequeue commands, with the
head read and the age comparison inside, and leaves none to spare.

5. Matching rule
================

The matcher's first iteration follows stage I of "Hierarchical Scheduling for
DiffServ Classes", section III-B. Its later iterations sweep the diagonals of
the request matrix. The departures from the paper are listed at the end of
this section. The rule is as follows.

* The request matrix is R(i, j) with the more-than-one bits MT(i, j) of
  section 7. Rows 8 to 15 are cleared while ``CTRL.hi_enable`` is 0 and column
  j while ``xbar_bp[j]`` is 1, both as sampled at E7 of the previous slot.
* Iteration n (1 to 8) runs in cycle n - 1.
* In iteration 1 every output j grants one requesting input, and every input
  i that receives a grant accepts one. Output j's search starts at its grant
  pointer g(j) and input i's at its accept pointer a(i). Searches run start,
  start + 1 and so on, modulo 16. Accepted pairs join the match.
* Pair (i, j) lies on diagonal (j - i) mod 16. Iterations 2 to 8 take the 16
  diagonals in the order (s + n) mod 16, n = 0 to 15, where s is bits 3:0 of
  the number of the slot being matched. Iterations 2 and 3 take three
  diagonals each and iterations 4 to 8 two each, as given in the table below.
* Within an iteration the diagonals are taken one after the other. On a
  diagonal every pair with R(i, j) = 1 whose input and output are both still
  unmatched joins the match. The next diagonal sees the ports matched on the
  earlier ones.
* Pointers move only in iteration 1. When output j's grant to input i is
  accepted, g(j) stays at i if MT(i, j) is 1 and moves to i + 1 mod 16
  otherwise. A refused grant, or no grant, leaves g(j) unchanged. When input i
  accepts output j, a(i) becomes j. Otherwise a(i) is unchanged.
* After a core reset g(j) = j and a(i) = i.

The diagonals of iterations 2 to 8 are given in the following table, modulo
16.

=========  =====  ======================
Iteration  Cycle  Diagonals, in order
=========  =====  ======================
2          1      s, s + 1, s + 2
3          2      s + 3, s + 4, s + 5
4          3      s + 6, s + 7
5          4      s + 8, s + 9
6          5      s + 10, s + 11
7          6      s + 12, s + 13
8          7      s + 14, s + 15
=========  =====  ======================

Every pair is looked at once after iteration 1, and a matched port stays
matched for the rest of the slot. After iteration 8 no unmatched input
requests an unmatched output, so the match is maximal in every slot.

The departures from the paper are given in the following table.

.. list-table:: Departures from the paper's stage I
   :header-rows: 1
   :widths: 24 26 50

   * - Item
     - Paper
     - Here, and why
   * - Iterations
     - up to N, until the matching is maximal
     - at most eight, one per clock, because the slot has eight cycles. The
       match is still maximal in every slot, because iterations 2 to 8 look
       at every pair once and never free a matched port.
   * - Iterations 2 to 8
     - request, grant and accept, with searches from g(j) and a(i)
     - a sweep of the 16 diagonals. Searches that start at a per-output input
       can all pick the same input and add one pair an iteration, whether
       they start at aligned grant pointers or at distinct starts that all
       precede a block of free inputs. The pairs of one diagonal share no
       port, so each diagonal is taken whole, and taking all 16 in turn
       leaves no free pair that requests (findings 2 and 25).
   * - Grant pointer on a refused grant
     - set in the grant step, before the accept
     - unchanged. The update waits for the accept, and only an accepted grant
       moves g(j). Moving on a refusal starves a queue at half load
       (finding 12).
   * - Accept pointer
     - updated at every accept
     - updated only in iteration 1, which keeps pointer logic out of the
       one-cycle iteration loop.

6. Class choice rule
====================

Every matched input i chooses one class of its pair (i, j) in the slot after
the match, with ``now`` the number of that slot. The age of class ``cls`` is
defined as follows.

* age = 0 while an acknowledgment for (i, j, cls) is outstanding.
* Otherwise age = ``SAT`` when the class's aged flag is set.
* Otherwise age = min(``SAT``, (now - stamp) mod 1,024), where stamp is the
  10-bit field of the head word.

The choice is then made in two steps.

1. The first class in the order EF, AF1 to AF4 that is non-empty and whose
   ``top_credit_ok`` bit for output j is 1 is chosen by credit.
2. Otherwise the non-empty class (0 to 5) with the largest age is chosen, not
   by credit. A tie goes to the lower class number. A non-empty class of age
   0 can win, because a matched input must send a cell.

The stamp, the aged flag and the scrub together make the age equal to
min(``SAT``, now - arrival slot of the recorded head) for every wait below
65,536 slots. A head that had waited 65,536 slots or more when its
acknowledgment was written reads its wait modulo 65,536 until the age
saturates, at most ``SAT`` slots later.

Each input keeps one outstanding entry (output, class, valid). It is set at
the choice and cleared when the acknowledgment of that choice's command is
written. An acknowledgment that is still held when the channel's next command
leaves belongs to an older command, so its write sets the recorded head and
leaves the entry alone. A class whose acknowledgment has not been written by
its next choice counts with age 0, so a departed head's stamp is never used.
The arriving stamp is not forwarded to the selector. An acknowledgment within the bound of section
4.4 is written at E(k+6), and the input's next choice reads its head word at
E(k) of a later slot, so the stamp is always in the macro by then. A later
acknowledgment is covered by the outstanding entry.

The paper derives the class status from per-frame and since-reset cell
counters. Here each output and credit class has a token bucket refilled once
per frame (section 9), which bounds the burst and keeps 16 bits of state.

7. Request formation
====================

Requests for slot s + 1 are formed in its cycle 0, before the dequeues of
slot s's match and the last dequeue of slot s - 1 reach the counts. Each group
keeps four threshold bits per queue, ge1 to ge4 (count at least 1, 2, 3 and
4), updated at every count write and clock-gated per pair. From them the pair
total T(n) = (sum over the six classes of min(count, 4)) >= n is formed for n
= 1 to 4.

At E6 of every slot the group loads grp_avail\ *n* (n = 1 to 3) of pair
(li, j) with T(n + P1). P1 is 1 when li is at position 3 and chose output j at
E4 of this slot, because that dequeue's count write at E6 is not yet in the
thresholds, and P1 is 0 otherwise. The top registers the three bits at E7
and forms, with M(i, j) = 1 when slot s matched i with j, the following:

* R(i, j) = A2(i, j) if M(i, j), else A1(i, j)
* MT(i, j) = A3(i, j) if M(i, j), else A2(i, j)

A pair can thus have two dequeues that its thresholds do not show yet, one
from P1 and one from M. MT must tell two remaining cells from one, so it needs
"at least four" before both are taken off. Three thresholds would read a
queue of four cells with two pending as one cell and move a pointer that must
stay (finding 14).

An enqueue accepted in slot t is written in slot t + 1 at E(k+1), which is
before E6, so it first counts in the requests of slot t + 2.

8. Memory word layouts
======================

The count word of local input li, output j and class ``cls`` is at address
32 x (li mod 2) + 2 x j + (cls / 3), integer division, in count macro li / 2.
Its fields are given in the following table.

===========  ========================================
Bits         Contents
===========  ========================================
20:0         count of class 3 x (address bit 0)
41:21        count of class 3 x (address bit 0) + 1
62:42        count of class 3 x (address bit 0) + 2
63           unused
===========  ========================================

The head word of local input li and output j is at address 16 x (li mod 4) +
j in head macro li / 4. Its fields are given in the following table.

===========  ========================================
Bits         Contents
===========  ========================================
9:0          stamp of EF
19:10        stamp of AF1
29:20        stamp of AF2
39:30        stamp of AF3
49:40        stamp of AF4
59:50        stamp of BE
63:60        unused
===========  ========================================

The rate-table word of output j and class ``cls`` is at address 8 x j + cls.
All 128 words are stored, and words with ``cls`` 5 to 7 are not used by the
refill. Its fields are given in the following table.

===========  ========================================
Bits         Contents
===========  ========================================
15:0         rate, cells added per frame
31:16        burst, largest bucket level in cells
63:32        written 0
===========  ========================================

9. Credit meters and rate table
===============================

Each output j has a bucket for EF and one for each of AF1 to AF4, reset to 0.
EF is refilled at its peak rate and AF1 to AF4 at their committed rates, as
set in the rate table. BE has no bucket.

A frame is frame_len = max(16, ``FRAME.frame_slots``) slots. The frame
position counts slots from 0 to frame_len - 1 and is 0 in slot 0 after a core
reset. At each slot boundary it advances by one, and returns to 0 instead when
the advanced value would reach frame_len or more, with frame_len taken from
``FRAME`` in cycle 7. A shorter frame written while the position is beyond it
thus ends the frame at the next boundary. Output j is refilled in the slot
whose frame position is j.

The rule per slot u, for each output j and credit class, is as follows.

1. If the frame position of slot u is j, bucket := min(bucket + rate, burst).
2. Then, if a choice by credit of (j, cls) was made in slot u,
   bucket := max(0, bucket - 1).

A class is within credit while its bucket holds at least one cell. Output j
has at most one choice per slot, and the snapshot of section 4.5 includes
every choice of the slot before, so a bucket never goes below zero through
consumption. A cell chosen by age takes no credit.

10. Slot-level model
====================

The following slot-level behaviour is normative, and the reference model
implements it. State S(t) at the end of slot t holds the counts, the
recorded head arrival slot of every queue, the outstanding entries, the
buckets and the pointers. Slot t is processed in the following order.

1. Matching of slot t. For every pair, available(i, j) is the total count of
   G(i, j) in S(t - 1), less 1 if (i, j) was matched in slot t - 1. R is
   available >= 1 and MT is available >= 2, masked by ``hi_enable`` and
   ``xbar_bp`` as sampled at the end of slot t - 1. The rule of section 5
   gives the match and the new pointers.
2. Choices for the match of slot t - 1, from S(t - 1) and the credit
   snapshot of the end of slot t - 1, with now = t and the rule of section 6.
   The age of a class is min(``SAT``, now - recorded arrival), or 0 while
   outstanding.
3. Updates that form S(t), in this order per input:

   a. every enqueue accepted in slot t - 1 adds one to its count, and if the
      count was 0 the recorded head becomes the arrival slot t - 1,
   b. every dequeue chosen in slot t subtracts one and sets the outstanding
      entry,
   c. every acknowledgment written in slot t sets the recorded head to
      ``ing_ack_slot`` when ``ing_ack_head`` is 1 and clears the outstanding
      entry, unless it was accepted before the cycle of the input's dequeue
      command of slot t, which makes it the acknowledgment of an older
      command,
   d. credit refill and then consumption (section 9).

An acknowledgment is written in slot t when it is presented in one of the
eight cycles that end with cycle k + 5 of slot t, where k is its input's
position and cycle 8 stands for cycle 0 of slot t + 1. A
dequeue command for slot s's match appears in slot s + 1. An enqueue
accepted in slot t counts in the requests of slot t + 2 and in the choices
made in slot t + 2.

11. Power domains
=================

11.1 Domains and clamps
-----------------------

The domains are given in the following table. Both are described in
``upf/guadalope_sch.upf``.

==========  ================================  ==========  ======
Domain      Contents                          Supply      Ground
==========  ================================  ==========  ======
PD_HI       ``u_group_hi``                    VDD_SW      VSS
PD_AON      everything else                   VDD         VSS
==========  ================================  ==========  ======

Every ``u_group_hi`` output passes an AND gate in ``sch_clamp``, placed in
PD_AON, that drives 0 while ``CTRL.hi_clamp`` is 1 and ``test_mode`` is 0.
The same signal gates the enqueue and acknowledgment valids into the group
(section 3.4). Opening the clamps in test mode lets scan chains 6 and 7 be
unloaded on the sixteen-port part. On the eight-port part the tester masks
captures from PD_HI.

The control bits ``hi_enable``, ``hi_clamp`` and ``hi_reset`` are
core-clock registers that reset to 0, 1 and 1. A change of the clamp thus
lands on a core-clock edge and cannot split a dequeue command. While ``hi_enable`` is 0 the matcher drops
inputs 8 to 15 from the request matrix at the next slot boundary.

11.2 Sequences
--------------

Software drives both sequences through ``CTRL``, and the board switches the
supply. The power-up sequence is as follows.

1. The board turns VDD_SW on, with ``hi_reset`` and ``hi_clamp`` at 1.
2. Clear ``hi_reset``.
3. Wait at least 16 core cycles, so that the group's reset synchronizer
   releases and its cycle and slot copies load.
4. Clear ``hi_clamp``.
5. Set ``hi_enable``.

The power-down sequence is as follows.

1. Clear ``hi_enable``.
2. Wait at least two slots (16 core cycles) after the write completes, so that
   no command of inputs 8 to 15 is in flight.
3. Set ``hi_clamp``.
4. Set ``hi_reset``.
5. The board turns VDD_SW off.

``hi_clamp`` is set only as step 3 of the power-down sequence. Set while
``hi_enable`` is 1, it gates at the ports the dequeue commands that
``u_group_hi`` has already counted, and their cells are never commanded
again.

After power-up every queue of inputs 8 to 15 is empty.

12. Resets of each domain
=========================

Each reset can act alone. Its effect is given in the following table.

.. list-table:: Resets acting alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Clears
     - Keeps
   * - core
     - thresholds, aged flags, outstanding entries and ports of both
       groups, pointers, match, crossbar port, buckets, slot timer, frame
       position, BIST engines, ``CTRL`` (to ``hi_enable`` 0, ``hi_clamp`` 1,
       ``hi_reset`` 1), ``FRAME``, and the register port's core-ready flag on
       ``reg_clk``, which holds ``reg_ack`` at 0 until two ``reg_clk`` edges
       after the release
     - the register port's handshake with its command and last read result,
       and the contents of every macro (rates included). An open request is
       made once after the reset, and an acknowledged one is not made again.
   * - register
     - the register port's handshake, aborting the open request
     - all scheduling state and every core-clock register
   * - hi group
     - everything in ``u_group_hi``
     - the top and ``u_group_lo``

While the logic behind a port is in reset the port accepts nothing, because
every ``*_ready`` of its channels, or ``reg_ack``, is 0. Because ``CTRL`` resets
with the core, a core reset also puts ``u_group_hi`` in reset and clamps it
until software repeats the power-up sequence. The outcome of an access or a
transfer that meets a reset is given in the *Guadalope-SCH Interface*,
section 6.

13. Memory BIST
===============

Writing 1 to ``BIST_CTRL.start`` pulses ``top_bist_start`` to both groups
and starts the top's engine on the rate table. Each engine runs March C-
({up w0}{up r0,w1}{up r1,w0}{down r0,w1}{down r1,w0}{up r0}) with all-zero
and all-one words on every macro of its level in parallel, one operation per
cycle. The longest run is the rate table's 128 words at ten operations each,
1,280 core cycles. A start is ignored while an engine is busy.

The timing of a start is given in the following table, in core cycles after
cycle C, in which the ``BIST_CTRL`` write is made.

==========================================  ==========================
Event                                       Core cycles
==========================================  ==========================
``BIST_STATUS.busy`` reads 1                from C + 2
group engines busy                          C + 2 to C + 642
ingress readies of each group 0             C + 2 to C + 643 (642)
``BIST_STATUS.busy`` 0 and ``done`` 1       from C + 1,283
==========================================  ==========================

While a group's engine is busy its wrappers hand the macros to the engine and
its ingress ports are not ready. BIST must run only with every queue empty and
no traffic. It leaves every macro word at 0, so every ``RATE`` word must be
written again, and bucket levels are undefined until a core reset. The status
bits are given in the *Guadalope-SCH Interface*, section 5.

14. Floorplan and clocking
==========================

Sections 14.1 and 14.2 give the planning estimates, made from the budgets of
section 15 and the macro sizes. Section 14.7 gives the floorplan that first
synthesis led to, with the runs that gave its figures.

14.1 Core area
--------------

The core is sized for 50% utilization of logic cells, macro hold buffers and
macros, as shown in the following table. A mean logic cell of 0.15 um2 is
assumed. Hold buffers are five on each of a macro's non-clock inputs (142 on
a ``fakeregfile_64x64``, 73 on the ``fakeram7_128x64``) at 0.073 um2 each.

.. list-table:: Core area estimate
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item
     - Count
     - Each, um2
     - Area, um2
   * - logic cells, two groups and top
     - 48,000
     - 0.15
     - 7,200
   * - hold buffers
     - 8,885
     - 0.073
     - 649
   * - ``fakeregfile_64x64`` (8.36 x 28 um)
     - 12
     - 234.1
     - 2,809
   * - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 1
     - 361.2
     - 361
   * - contents
     -
     -
     - 11,019
   * - core at 50%
     -
     -
     - 22,040

14.2 Outline and regions
------------------------

The outline is an L whose bounding box is W x H with W = 1.2 H, less a
northeast notch of W / 3 by 2H / 5 that is left to the configuration and
telemetry block. Its area is 13/15 of the box, which gives a box of about
175 x 146 um and a notch of about 58 x 58 um. With the origin at the
southwest corner, the notch's lower edge is at y = 87.6 um and the west leg is
116.7 um wide. The regions are given in the following table.

.. list-table:: Regions
   :header-rows: 1
   :widths: 18 42 40

   * - Region
     - Place
     - Contents
   * - ``u_group_hi``
     - west leg, north edge at the top of the die, extended south of the
       notch's lower edge as far as its contents need
     - PD_HI with its own VDD_SW straps and bumps, macros along the north
       edge, logic facing south
   * - ``u_group_lo``
     - southwest corner, mirrored (MX), same block
     - macros along the south edge, logic facing north
   * - matcher band
     - between the groups, planned 25 um tall, matcher at its east end
     - ``sch_matcher``, ``sch_clamp`` for group outputs
   * - east column
     - east of the groups, below the notch
     - meters, rate table, slot timer, CSR, register port, crossbar registers
   * - west strip
     - 4 um between the groups and the west edge
     - port buffers and clamps of channels 8 to 15

Each group block holds 16,000 logic cells (2,400 um2), 4,260 hold buffers
(311 um2) and six macros (1,404 um2), 4,115 um2 in all. At the 50 to 55%
planned for a region it needs 8,230 to 7,480 um2. Both copies are one block,
and ``u_group_hi`` must fit west of the notch, so the block is at most
112.7 um wide (the west leg less the west strip) and 66.4 to 73.0 um tall.
``u_group_hi`` therefore reaches 8.0 to 14.6 um south of the notch's lower
edge. The top's own contents (2,400 um2 of logic, the rate table and its hold
buffers, 2,788 um2) get the remaining 5,580 to 7,080 um2, 50 to 39%.

Note that these estimates do not close in height. Two group blocks at 55%
and a 25 um band need 158 um against the box's 146 um, and at 55% the band
keeps about 13 um. First synthesis decides between a smaller group, a
narrower band and a larger outline. A 1.2:1 box of about 183 x 152 um holds
both groups at 55% and the 25 um band, at 46% overall.

14.3 Pins
---------

Each interface leaves the die on its own edge, as given in the following
table.

========================================  ==================================
Ports                                     Edge
========================================  ==================================
``ing_`` channels 0 to 7                  west, level with ``u_group_lo``'s pins
``ing_`` channels 8 to 15                 west, level with ``u_group_hi``'s pins
``ing_slot``                              west, in the band
``scan_`` chains 4 to 7, test controls    west, in the band
``scan_`` chains 0 to 3                   south, east of ``u_group_lo``
``xbar_``                                 south, east of the groups
``reg_``, ``reg_clk``, ``reg_rst_n``      notch south edge
``core_clk``, ``core_rst_n``              south, near the elbow
========================================  ==================================

Each ingress port stands level with the group pin that it feeds, two M4
tracks from its neighbor. The group block's own channel order runs downward,
which ``u_group_hi`` keeps (channel 8 highest). ``u_group_lo`` is mirrored, so
its channels run upward on the west edge (channel 0 lowest, run 25). The groups' scan pins lie at the west end of
their band edges, and the scan ports of their chains face them across the
band.

14.4 Routing layers and power grid
----------------------------------

Signals route on M1 to M7, and M8 and M9 carry power only. Each group has
its own grid up to M6 with pins on M6. The top connects the groups and its
own rows through M7 to M9, fed from bumps on a 50 um grid.

The bump grid is aligned so that six sites lie over ``u_group_hi``. A block
of 112.7 x 66.4 um holds three columns and two rows at that pitch, and the six
sites alternate VDD_SW and VSS. The other sites alternate VDD and VSS. The
reason is the current of PD_HI. Its six macros draw 12 mW at full load, about
17 mA at 0.7 V, and the top's share of the drop (section 15) allows about
0.8 ohm for that current. A quarter of M9's width over 80 um is already about
1 ohm, so VSS cannot reach PD_HI from sites around it (finding 15). The drop of
each rail, VSS with the current of both domains, is estimated on this bump
map at the floorplan stage, before the bump map is fixed and before the groups
are routed.

14.5 Macros and hold room
-------------------------

Macros sit along the outer edge of their group, with the logic inward.
Every macro input needs about 50 ps of hold at every corner, which takes
about five buffers, so room for them is left beside each macro's pin edge.

14.6 Clocking
-------------

``core_clk`` enters on the south edge below the elbow, between the groups
and the east column, and ``reg_clk`` enters with the register port on the
notch edge. Each group block has its own tree. The register port is the only
``reg_clk`` logic, and its flip-flops form scan chain 3.

The top's tree is designed around the tree builder, as follows.

* The matcher's flip-flops hang on a root buffer of their own before the
  tree is built, so that the builder balances the iteration loop as one
  subtree. Its root is then moved to the tree net whose arrival brings the
  subtree to the top's mean flip-flop latency.
* A group's pins must be clocked ahead of the top's flip-flops by the group's
  internal latency, since the crossings give each side half a period. Each
  group pin has its own buffer chain from the port, outside the tree, and the
  top's tree starts a stage later while the later group pin cannot meet that
  target. The group's internal latency at SS is a setting of the top's
  clock script and follows the group block (280.0 ps for run 13's block at
  global routing).
* The rate table's clock pin gets a buffer of its own on the tree net whose
  arrival matches the top's mean flip-flop latency.

In the group, macro clock pins leave the clock net before the tree is built,
because the builder would otherwise clock them on a tree of their own well
ahead of the flip-flops. Each pair of macros then gets a copy of the nearest
register leaf's buffer, fed from that leaf's input net, so that the macros
are clocked at the leaves' arrival and the leaf keeps its own load and slew.

14.7 Floorplan after first synthesis
------------------------------------

First synthesis gave 30,933 cells (4,091 um2) for the group and about 25,000
cells (2,930 um2) for the top's own logic, against 16,000 each in the plan.
``sch_occupancy`` alone, with four threshold bits for each of the group's
768 queues and the pair totals, is about 15,000 cells. ``AGE_BITS`` was then
set to 4, the width that comes nearest the planned size, which no width
reaches. The following table gives the group block, sized from its contents.

.. list-table:: Group block after first synthesis
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Value
     - Note
   * - logic cells
     - 4,095 um2
     - synthesis of run 05
   * - growth to scan flip-flops
     - 365 um2
     - SDFH in place of DFFHQN
   * - hold buffers
     - 311 um2
     - five per macro input
   * - six ``fakeregfile_64x64``
     - 1,405 um2
     -
   * - utilization, aspect
     - 55%, 1.85
     - two copies and the band stack in the west leg
   * - block
     - 143.0 x 82.1 um
     - 52% used after placement

The L is derived from the block. The west leg holds the west strip and one
block, 152.7 um. The height holds both blocks and the matcher band, and the
width is the larger of 1.5 times the leg, so that the notch takes a third of
it, and 1.2 times the height.

The band carries every group signal other than the ingress channels, 579 pins
on each block's band edge, east to the matcher. Nearly all of these 1,158
nets cross the band's east end. The horizontal layers M2, M4 and M6 give
27.8, 20.8 and 15.6 tracks per um, about 31 per um at two thirds of the
router's derated capacity, so the band needs at least 37 um. With the first
band of 24.3 um, global routing of the top did not converge (run 08). The
band is now 40.5 um, and the box is 248.4 x 206.8 um with a notch of 82.8 x
82.7 um (run 09).

The top's own rows take the matcher at the band's east end, where a placement
guide keeps it in one cluster next to both groups' pins, and the rest of the
top's logic in the east column. Over the whole L the utilization is short of
the 50% target (section 16 gives the figure). A narrower block would need
more height for the same area and a wider box at 1.2:1, and the band cannot
be narrower, so the target cannot be met with this block and this
arrangement. Pins of the group on its east edge, facing the matcher, would
take most of the band's wires away.

The bump grid has 16 sites on a 50 um pitch. Six lie over ``u_group_hi``,
three of them VDD_SW and three VSS, five are VDD and the rest VSS. The drop
estimated at placement (run 09), at 1.25 times full load with an assumed
activity of 0.2, is 1.53% on VDD, 1.35% on VDD_SW and 1.98% on VSS, against
the top's 2.0%.

14.8 Floorplan for the 39,000 um2 outline
-----------------------------------------

At RTL freeze the outline's bounding box is held to 39,000 um2, which is what
50% utilization over the L gives for the frozen contents: two groups of
6,227 um2 each and 4,136 um2 of the top's own cells and rate table, 16,590
um2 in all (runs 10 and 11). The L core is then 33,180 um2. The floorplan is
arranged as follows, with every figure derived by the floorplan scripts from
the group block's size.

The box is 216.0 x 179.82 um (1.20:1, 38,841 um2), with the notch's corner
at (144.072, 108.0) um, so the notch is 71.928 x 71.82 um (run 25). The west
leg is 143.856 um wide and holds a 1.08 um margin, the 4.32 um west strip and one group block
137.376 um wide, which leaves 0.14 um to the notch's core edge. The block's
height follows from its contents at 69% utilization, in steps of 4.32 um, and
is 69.12 um (68.2% planned). The two blocks leave the band 39.43 um of the
177.66 um core height, and ``u_group_hi`` lies wholly north of the notch's
lower edge. Its north edge stands 12 nm above the core's, within the die's
1.08 um margin.

The following table gives the regions of run 25 and their planned use. The
band and the east column are the top's rows.

.. list-table:: Regions of the 39,000 um2 outline
   :header-rows: 1
   :widths: 22 30 24 24

   * - Region
     - Place, um
     - Contents
     - Planned use
   * - ``u_group_hi``
     - x 5.47 to 142.85, y 109.63 to 178.75
     - one block, R0
     - 68% of its core
   * - ``u_group_lo``
     - x 5.47 to 142.85, y 1.08 to 70.20
     - the same block, MX
     - 68% of its core
   * - matcher band
     - x 5.47 to 142.85, y 70.20 to 109.63
     - credit meters west of its last 43 um, clamps, the groups' wiring
     - about a third of its rows
   * - east column
     - x 142.85 to 214.92, y 1.08 to 106.92
     - matcher, rate table, slot timer, CSR, register port, crossbar
       registers
     - about a third of its rows
   * - west strip
     - x 1.08 to 5.47
     - ingress port buffers, clamps of channels 8 to 15 on VDD
     -

The target check holds the L to 50 to 55%, each group block to 62 to 72% of
its core (planned 68%, with repair and hold buffers still to come at
placement), and the east column and the band to 25 to 60% each. The west
strip is sized by its port buffers and is not judged.

The band carries every group signal other than the ingress channels, about
580 pins on each block's band edge, and every one of them that leads to the
matcher or the column leaves the band through its east mouth, between
``u_group_lo`` and the notch's core edge. Only M2, M4 and M6 run east there,
and after the router's derating they give 35 tracks per um (run 13's
congestion report: a capacity of 20 in each 0.57 um cell). With blocks of
73.44 um at 65%, the mouth was 30.78 um, about 1,080 tracks against about
1,160 group nets and the slot, test and meter nets beside them, and global
routing of the top did not converge (run 13). At 69% the mouth is 36.72 um,
about 1,285 tracks.

The credit meters sit in the band, next to the groups' choice and credit
pins, so that their 240 wires to those pins stay out of the mouth (run 13
placed them once freely, which filled the mouth's rows, and once in the
column, which sent their wires through it). Their guide ends 43 um short of
the mouth. Their buckets also read the crossbar and register ports in the
column, so the guide cannot move further west: at the band's west end the
meters missed setup by 211 ps (run 14c), and 15 um west of the present guide
by 121 ps (run 15a).

The groups' 384 request pins (``grp_avail1`` to ``grp_avail3``) each carry
one of the 768 wires to the matcher. Placed freely on the band edge, they
lay in the middle of the meters' rows, and global routing overflowed by
23,000 to 33,000 where those wires passed the meters (runs 14 and 15). They
now take the 21 um next to the grant pins on M3 and M5, 20 to 41 um from the
block's east end, so that they start 3 um east of the meters' last row.
The overflow then fell to 131 after the router's 30 rounds (run 15c), and
to 115 with the clock tree's root nets at single spacing (run 15d), and to
41 with 60 rounds of rip-up (run 15e). What remains lies at the meters' east
end, one track over in each gcell of one column, where their eastbound wires
cross into the column. The guide therefore ends at the first request pin,
3 um further west than in run 15e. Placement repair ended at -43.6 ps there
(run 15f), and the overflow moved with the guide into its last 20 um (369
after 30 rounds).

The top's global route keeps a smaller reserve on M2 (0.20), M4 (0.15) and
M6 (0.10) than the platform's 0.25, since M4 and M6 carry no cell pin in the
band, and keeps 0.25 on the vertical layers
(``flow/guadalope_sch/route_connect.tcl``). This adds about one track a
gcell on each of the two layers. Run 15g, run 15f's tree with that reserve,
routed globally with no overflow after 37 rounds, but only by sending 156
of the meters' nets round the die (up to 670 um for 29 um of span), and
setup stood at -2.3 ns in their buckets. A guide sized for 45%, 15 um
longer to the west, did not spread them: the placer kept the meters at 55
to 60% in the guide's east 70 um, placement ended at -73 ps, and global
routing overflowed by 4,806 after five rounds (run 15h). The guide is
therefore sized for 55% again. Spacers that held 18% of the guide's sites
during global placement did spread them (peak 48.7% against 56.0% per
10 um), but their buckets then missed by 167.7 ps after the tree (run 18),
so the meters must stay compact.

The cause of the overflow lay elsewhere. Timing-driven global placement
inserts buffers and keeps them, and a new buffer belongs to no region, so
the placer put the meters' 1,490 buffers round their guide, 994 of them
east of it and up to x = 206 um (run 19). Their nets ran from the meters to
the column and back, through the guide's east end. The top's placement now
drops the placer's buffers (``GPL_KEEP_OVERFLOW`` of 0), and repair buffers
those nets once the regions are released. The meters' nets then span half
the length (42,077 against 85,025 um summed), and the global route needs no
rip-up round and 299,987 um of wire against 417,613 um (run 20). The worst
tenth of the nets by slack also keep their routes in the rip-up rounds
(``-critical_nets_percentage 10``). Run 20 then routed in detail with no
violation, and its layout passes the sign-off's DRC.

The block keeps its own signals off M6 in a 20 um stripe along its band
edge (``flow/sch_input_group/m6_stripe.tcl``), where only its M6 straps,
which are its supply pins, remain, and its abstract leaves M6 open there.
The top's eastbound wires can then run over ``u_group_lo`` below the mouth
and over both blocks alongside the band. The router gives the stripe three
tracks in each 0.57 um cell, about 105 over its width (run 15's congestion
report). Run 14's block with that stripe closed routed globally with no
overflow, at 38.0% of its capacity against 36.1% without (run 14s). With all
of M6 taken away it overflowed (run 14g). The routing of the band is judged
at global routing before detailed routing starts. Group pins on the block's
east edge cannot replace the band, because ``u_group_hi``'s east edge lies
0.14 um from the notch's core edge.

The matcher is placed by a guide in a square of the east column against the
band's east end, level with the band as far as the notch allows. Placed in the
band's rows instead, as a strip 97 um long, its loop missed setup by 1.7 ns
before timing repair (run 14a), against 0.12 ns in the square (run 13),
since each of its arbiters reads every input. The east column's south edge carries, from the elbow
eastward, ``core_clk`` and ``core_rst_n``, scan chains 0 to 3 and the 96
crossbar pins at 0.432 um steps, which end short of the rate table in the
southeast corner. The ingress slot number and the groups' scan and test pins
stand on the west edge in the band, at 0.48 um steps. The register port stays
on the notch's south edge.

The bump map keeps its 50 um pitch and is found from the placed outline: it is
centred on ``u_group_hi`` as far as every pad stays on the die and clear of
the notch, which puts three columns and two rows of sites, VDD_SW and VSS in
turn, over that block. The feed points of the sign-off's drop analysis are
written from the same map. The M7 to M9 straps over ``u_group_hi`` carry
VDD_SW and end 0.4 um short of its outline, where the VDD straps around it
end too. The top's straps on M1 to M6 are cut back 0.4 um from each group's
outline after the grid is built, so that no top strap reaches a block's own
metal.

Each register file of a group takes its supply from M5 straps of 0.12 um at
a 1.35 um pitch, which cross every M4 bar of the macro and join the group's
M6 straps. At the Liberty power of the register files the straps of a
2.7 um pitch left the macros 3.0 mV below the M6 pins, over the group's
share of the drop. The drop analysis feeds each group's current into the
middle of its M6 pin straps (x = 74.16 um in the top), so the top's M7 pair
of VDD and VSS, 0.84 um apart on a 5.4 um pitch, is placed with VSS on that
middle and VDD just west of it.

14.9 Threshold voltages
-----------------------

The group maps to LVT and RVT and lets repair take SLVT. The top maps to RVT
and LVT, and SLVT is barred from its synthesis and repair. Before repair at
placement, the combinational cells of ``u_matcher`` that lie on a path from a
matcher register to a matcher register and come within 5% of the period
(59 ps) of failing are put on SLVT, because the iteration loop closes every
clock. The share of SLVT cells is held to 35% over both levels by the target
check. Since placement drops its own buffers (section 14.8), the plan runs
on unbuffered nets, finds every loop cell within the margin and puts all of
them on SLVT (7,461 cells, 30.0% of the top's cells at global routing in run
20, against 23.5% before). The share stays under the ceiling, and a plan
run after the first repair would pick fewer cells.

15. Budgets
===========

The budgets are given in the following table.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 44 30 26

   * - Item
     - Budget
     - Limit
   * - logic cells, group
     - 31,000
     - 62,000
   * - logic cells, top
     - 26,000
     - 52,000
   * - SLVT share of cells
     - 35%
     - 35%
   * - ``fakeregfile_64x64`` power, full load
     - 2 mW each, 24 mW for twelve
     -
   * - ``fakeram7_128x64`` power, full load
     - 1.5 mW, 25.5 mW for all macros
     -
   * - static IR drop, 1.25 x full load
     - 3% of each rail
     - 3%
   * - static IR drop, full load, top grid
     - 2.0% (14 mV at 0.7 V)
     - 2.0%
   * - static IR drop, full load, group
     - 0.4% (2.8 mV)
     - 0.4%

Full load is the saturated workload, in which every input sends one enqueue
and receives one dequeue per slot. The drops of the two levels add, so the
2.4% at full load that corresponds to 3% at 1.25 times that power is shared
between them.

The cell budgets are the corrected size estimates of first synthesis (31,226
cells for the group and 25,629 for the top), and each limit is twice its
budget. The specification's size estimate of about 48,000 placed cells was
made before the occupancy bitmaps were sized (section 14.7).

The macros' Liberty views charge 1.345 pJ on every clock edge, so with both
clocks free-running a ``fakeregfile_64x64`` reads about 4.7 mW in the
workload and the rate table about 2.3 mW. The power and drop analyses of
sign-off count each macro at that Liberty figure, and each group at its own
run's power. The drop at every node of a resistive grid rises with the
current of each load, and both Liberty figures are above the figures in the
table above, so a drop within its share at the Liberty figures is within it
at the specification's figures. The project's own drop check still counts
every macro at the figures in the table, at 1.25 times full load.

The port budgets are given in the following table. Input and output delays
count from the mean clock arrival at the port registers.

=========================  ==========  ======================  ==========
Interface                  Ports       Clock                   Budget
=========================  ==========  ======================  ==========
ingress channels           ``ing_*``   ``core_clk``            590 ps
crossbar                   ``xbar_*``  ``core_clk``            470 ps
register port              ``reg_*``   ``reg_clk``             4 ns
every port, ``shift``      all         chain's clock           4 ns
=========================  ==========  ======================  ==========

16. Verification plan
=====================

The SystemVerilog reference model follows section 10. The self-checking top
testbench ``guadalope_sch_tb`` is to check every dequeue command, crossbar
index, ready and register read against it. Its runs are given in the following
table, in the order in which sign-off runs them. Sign-off allows twelve
simulations, so test_mode_traffic runs in the one of core_reset. The status
is that of the sign-off bench check on the RTL.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it checks
     - Status
   * - workload
     - a one-cell broadcast from input 5 aligns every grant pointer on input
       6, then every queue group stays backlogged with one enqueue and one
       dequeue per input and slot. Prints ``FIGURE cells_per_slot`` over a
       steady window, at least 16, and gives the activity for power.
     - passes
   * - random
     - random arrivals over every output and class, random backpressure and
       acknowledgment delays within the bound, seed 1
     - passes
   * - credit
     - one-cell buckets and one-cell queues matched in consecutive slots,
       refill and consumption in one slot, buckets never below zero, credit
       per frame against the model
     - passes
   * - pointer
     - a grant pointer held nine slots on a backlogged input, and the
       half-load case of finding 12 with Q(0,1) served
     - passes
   * - pending
     - last cells of a queue matched in consecutive slots with enqueues on the
       same bank, four cells matched in two consecutive slots, no request for
       an empty group (assertion)
     - passes
   * - ack
     - back-to-back service with acknowledgments at the bound and after it,
       ``ing_ack_head`` 0 followed by an enqueue to the same queue, an
       acknowledgment and an enqueue on one head word
     - passes
   * - longwait
     - a head waiting over 1,024 slots behind a backlog, a head ageing in
       place over 1,024 slots for the scrub, and an old head beside a younger
       BE head on every pair of inputs 0 to 7, each chosen at a wait of
       exactly 1,031 slots
     - passes
   * - core_reset
     - core reset alone in mid-traffic with a register access open, transfers
       offered in the reset cycle and in the first cycle after
     - passes
   * - test_mode_traffic
     - a core reset in which ``test_mode`` rises, 40 slots out of reset in
       test mode with half load on inputs 0 to 7 and refills that change
       buckets, only the readies judged there, then a core reset in which
       ``test_mode`` falls, the power-up sequence and traffic against the
       model
     - passes
   * - reg_reset
     - register reset alone in mid-traffic with an access open, an access in
       the first cycle after, scheduling unchanged
     - passes
   * - power
     - power-down and power-up of inputs 8 to 15 in mid-traffic, channel 8
       holding a notice while clamped, hi group reset alone
     - passes
   * - regs
     - reset value, access and error of every register, ``CTRL`` and ``FRAME``
       written mid-slot, ``CREDIT`` reads, ``RATE`` written in its refill slot
     - passes
   * - bist
     - memory test of all 13 macros from the register port, status bits,
       ``RATE`` written again afterwards. The readies fall in the cycle after
       the core edge on which the ``BIST_CTRL`` write lands, which a ``CTRL``
       clamp write at the same clock phase locates
     - passes

Every run starts with both resets falling at time 0 and ``test_mode`` held at
1 for the first four cycles of the power-on reset. Gate simulation starts
every flip-flop and memory at random values or at all ones. ``CTRL.hi_reset``
then starts at 1, so the switched group's reset never falls and its
synchronizer clears only at the first clock edge. Test mode passes the raw
reset to the group during those cycles, so no check judges a flip-flop
before reset has reached it. The runs reach 100% of the lines and branches
of both levels, with one exclusion (the mismatch arm of the memory test,
which only a defective macro takes).

Sign-off runs the testbench on the RTL and the netlists, with coverage and
mutants, and judges equivalence, clock-domain crossings, timing in both modes
at both corners, layout, the power grid, static IR drop, DRC and LVS at both
levels (``signoff/guadalope_sch.toml`` and ``signoff/sch_input_group.toml``).
The project's own checks cover what sign-off does not measure. They are given
in the following table with their make targets and state. Each has a target
that shows it failing on a bad input from ``tests/cases``.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - What it shows
     - State
   * - scan shift simulation (``sim-scan``)
     - a random pattern shifted through every one of the eight chains comes
       out intact after the chain's traced length and inversions
     - passes on the routed group's netlist with the top's netlist after the
       tree (run 09); not run on a routed top
   * - four-state clamp simulation (``sim-clamp``)
     - with every net of ``u_group_hi`` forced unknown and the clamps on, no
       unknown reaches a flip-flop outside it or a top output, and inputs 0
       to 7 pass traffic
     - as the scan shift simulation
   * - power-up simulation (``sim-powerup``)
     - after ``u_group_hi`` is released from unknown and the power-up
       sequence runs from the register port, all sixteen inputs get dequeue
       commands and every output gets crossbar indices
     - as the scan shift simulation
   * - BIST on the netlist (``sim-bist``)
     - the memory test of every macro, started from the register port,
       passes
     - as the scan shift simulation
   * - flat timing (``flat-timing``)
     - setup and hold across both levels, from the final netlists and each
       corner's parasitics of both, in both modes at SS, TT and FF
     - not run on routed levels
   * - early IR estimate (``ir-early``, ``ir-place``)
     - drop of each rail on the bump map before routing
     - 1.53% VDD, 1.35% VDD_SW, 1.98% VSS (run 09)
   * - utilization over the L, per region, SLVT share, routing layers
       (``check-targets``)
     - the L against 50 to 55%, the regions against section 14.8, SLVT
       against 35%, signal wires only up to M7 at the top and M6 in the group
     - not run on routed levels
   * - floorplan check (``scripts/check_floorplan.tcl``)
     - outline, keep-outs, pin sides, macro orientation, supplies, chains and
       layers of a placed level, and of the top's floorplan stage with its
       supply keep-out around the groups and the sign-off feed points
     - in CI on the placed group and on the top's floorplan stage
   * - drop with the specification's macro power (``ir-drop``)
     - static drop of each rail of both levels at full load, every macro at
       its figure of section 15, fed as the sign-off feeds it
     - stands in for the sign-off's drop, which cannot run with the macro
       correction

The clamp and power-up simulations first run the memory test, so that every
macro word holds a known value. A head word that was never written would
otherwise make aged flags in ``u_group_lo`` unknown. The simulations use the
kit's RVT cell models for every threshold flavour, without delays but with a
clock-to-output delay on flip-flops.
