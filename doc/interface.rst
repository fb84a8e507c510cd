========================
Guadalope-SCH Interface
========================

1. Ports
========

Guadalope-SCH connects to sixteen ingress channels, the crossbar, a register
bus and the tester. Channel n of a packed ingress vector uses bit n, bits
``[4n+3:4n]`` for an output, ``[3n+2:3n]`` for a class and ``[16n+15:16n]``
for a slot. Output j of the crossbar uses bit j and bits ``[4j+3:4j]``.
Slots, cycles within a slot (0 to 7), edges E0 to E7 and the position
k = n mod 4 of channel n are as defined in the *Guadalope-SCH
Specification*, section 4.

1.1 Clock, reset and test
-------------------------

The clock, reset and test ports are listed in the following table.

.. list-table:: Clock, reset and test ports
   :header-rows: 1
   :widths: 16 8 8 22 46

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - core reset, active low
   * - ``reg_clk``
     - 1
     - in
     -
     - register clock, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - 1
     - in
     - asynchronous
     - register-port reset, active low
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan, 0 in functional operation
   * - ``scan_en``
     - 1
     - in
     - static in ``func``
     - scan shift enable
   * - ``scan_in``
     - 8
     - in
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - chain's clock
     - scan chain outputs, driven 0 until scan insertion

1.2 Ingress channels
--------------------

The ingress ports are listed in the following table. All are timed on
``core_clk``.

.. list-table:: Ingress ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``ing_enq_valid``
     - 16
     - in
     - enqueue notice offered
   * - ``ing_enq_ready``
     - 16
     - out
     - enqueue notice can be accepted
   * - ``ing_enq_output``
     - 64
     - in
     - output of the arriving cell
   * - ``ing_enq_class``
     - 48
     - in
     - class of the arriving cell, 0 to 5
   * - ``ing_ack_valid``
     - 16
     - in
     - acknowledgment offered
   * - ``ing_ack_ready``
     - 16
     - out
     - acknowledgment can be accepted
   * - ``ing_ack_output``
     - 64
     - in
     - output of the acknowledged command
   * - ``ing_ack_class``
     - 48
     - in
     - class of the acknowledged command
   * - ``ing_ack_slot``
     - 256
     - in
     - arrival slot of the queue's new head, valid when ``ing_ack_head`` is 1
   * - ``ing_ack_head``
     - 16
     - in
     - 1 when the queue still has a head after the dequeue
   * - ``ing_deq_valid``
     - 16
     - out
     - dequeue command, one cycle
   * - ``ing_deq_output``
     - 64
     - out
     - output of the command
   * - ``ing_deq_class``
     - 48
     - out
     - class of the command
   * - ``ing_slot``
     - 16
     - out
     - current slot number, shared by all channels

1.3 Crossbar
------------

The crossbar ports are listed in the following table. All are timed on
``core_clk``.

.. list-table:: Crossbar ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``xbar_valid``
     - 16
     - out
     - output j is matched in this slot's index
   * - ``xbar_input``
     - 64
     - out
     - input matched to output j
   * - ``xbar_bp``
     - 16
     - in
     - output j can take no cell in the slot after next

1.4 Register port
-----------------

The register ports are listed in the following table. All are timed on
``reg_clk``.

.. list-table:: Register ports
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``reg_req``
     - 1
     - in
     - access requested
   * - ``reg_write``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 12
     - in
     - byte address, bits 1:0 must be 0
   * - ``reg_wdata``
     - 32
     - in
     - write data
   * - ``reg_ack``
     - 1
     - out
     - access done
   * - ``reg_rdata``
     - 32
     - out
     - read data, valid while ``reg_ack`` is 1, and 0 after a write
   * - ``reg_error``
     - 1
     - out
     - access refused, valid while ``reg_ack`` is 1

2. Ingress channel protocol
===========================

2.1 Enqueue notices
-------------------

An enqueue notice is accepted at a rising edge of ``core_clk`` where
``ing_enq_valid`` and ``ing_enq_ready`` are both 1. The channel holds the
valid and its fields stable until then. The notice's arrival slot is the
value of ``ing_slot`` in the accepting cycle, which is the number of the slot
in which it is accepted. A channel accepts at most one notice per slot. After
an acceptance ``ing_enq_ready`` is 0 until cycle 0 of the next slot, and it
is also 0 while the channel's group is in reset or running its memory test.
A queue never holds more than 2,097,151 cells.

The following table gives when a notice accepted in slot t takes effect.

=====================================================  ==================
Event                                                  Slot
=====================================================  ==================
notice accepted, arrival slot t                        t
count and thresholds written                           t + 1
cell counted in the requests                           t + 2
earliest choice of its class, pair already matched     t + 2
earliest choice of its class, pair empty before        t + 3
=====================================================  ==================

2.2 Dequeue commands
--------------------

The dequeue command for slot s's match of channel n is ``ing_deq_valid[n]``
high for one cycle in cycle k + 3 of slot s + 1, with ``ing_deq_output`` and
``ing_deq_class`` valid in that cycle. There is no ready, and the channel
takes every command. Commands of one slot for channels of the same position
come in the same cycle.

Between commands ``ing_deq_output`` and ``ing_deq_class`` keep the values of
the channel's last command. They are 0 after a reset of the channel's logic
until its next command, and channels 8 to 15 read 0 while clamped.

2.3 Acknowledgments
-------------------

The channel answers every dequeue command with exactly one acknowledgment,
in command order. An acknowledgment may be presented from the cycle of its
command on. It carries the command's output and class, and reports the
queue's head after the dequeued cell has left. The head is the oldest cell of
that queue among the cells whose enqueue notices were accepted in cycles
before the acknowledgment is presented. When there is one, ``ing_ack_head`` is
1 and ``ing_ack_slot`` is its arrival slot. When the queue has no such cell,
``ing_ack_head`` is 0 and ``ing_ack_slot`` is not used.

``ing_ack_head`` was added to the acknowledgment because a dequeue that
empties its queue has no head to report. Without it, an acknowledgment with a
meaningless slot could overwrite the stamp of a newer cell, and a missing
acknowledgment would leave its class outstanding, at age 0, for good
(*Guadalope-SCH Design Review*, finding 13).

An acknowledgment is accepted where ``ing_ack_valid`` and ``ing_ack_ready``
are both 1. It is held until it is written at E(k+6) of the channel, and
``ing_ack_ready`` is 0 from the cycle after acceptance until the cycle after
that write, and while the group is in reset or running its memory test. The bound and the write are given in the following table, in
cycles of slot s + 1 unless marked.

=========  ===============  =====================  ====================
Position   Command cycle    Last cycle in bound    Written at
=========  ===============  =====================  ====================
k = 0      3                5                      E6
k = 1      4                6                      E7
k = 2      5                7                      E0 of slot s + 2
k = 3      6                0 of slot s + 2        E1 of slot s + 2
=========  ===============  =====================  ====================

An acknowledgment within the bound is seen by the channel's next class
choice. The outcome of a later one is given in section 6.

2.4 Slot number
---------------

``ing_slot`` shows the number of the current slot in every cycle of that
slot. It is 0 in slot 0, the first slot after a core reset, and wraps after
65,535.

3. Crossbar protocol
====================

The match of slot s is loaded at E0 of slot s + 1 and held for eight cycles,
as given in the following table.

============================================  ===================================================
Cycles                                        Crossbar ports
============================================  ===================================================
cycle 1 of slot s + 1 to cycle 0 of s + 2     ``xbar_valid`` and ``xbar_input`` of slot s's match
cycle 7 of slot s                             ``xbar_bp`` sampled for the match of slot s + 1
============================================  ===================================================

``xbar_valid[j]`` is 1 when output j is matched, and ``xbar_input[4j+3:4j]``
is then the matched input. The dequeue command of the same pair comes in
cycle k + 3 of slot s + 1. ``xbar_bp[j]`` at 1 in cycle 7 of slot s keeps
output j out of the match of slot s + 1, whose index is shown from cycle 1 of
slot s + 2. Its value in other cycles is not used.

4. Register port protocol
=========================

The register port is a four-phase handshake on ``reg_clk``, with the steps
given in the following table.

====  ==========================================================
Step  Action
====  ==========================================================
1     the host raises ``reg_req`` with ``reg_write``, ``reg_addr``
      and ``reg_wdata`` stable
2     the block raises ``reg_ack`` with ``reg_rdata`` and
      ``reg_error`` valid
3     the host lowers ``reg_req``
4     the block lowers ``reg_ack``
5     the host may raise ``reg_req`` again
====  ==========================================================

The port samples ``reg_req`` at rising edges of ``reg_clk``, and ``reg_req``
must be low at at least one of them between two accesses. An acknowledged
access ends only at an edge that samples ``reg_req`` low, and the next access
is taken only from a ``reg_req`` that rose after that edge. A low pulse that
spans no rising edge is not seen. A host timed on ``reg_clk`` changes
``reg_req`` at most once per cycle, within the port budget of 4 ns
(*Guadalope-SCH Specification*, section 15), and so meets this rule.

The request crosses to ``core_clk`` through a two-stage synchronizer, the
access is made on ``core_clk``, and its completion crosses back through a
two-stage synchronizer. Read data is captured on ``reg_clk`` when the
synchronized completion rises. The latency is not fixed, because it depends on
the phase of the two clocks and, for ``CREDIT`` and ``RATE``, on the cycle
within the slot, so the host waits for ``reg_ack``. The host's signals must
stay stable from step 1 until ``reg_ack`` rises.

With both clocks at their rated periods, no reset and no memory test running,
the latency stays within the bounds of the following table. The host's edge
is the rising edge of ``reg_clk`` from which the host drives ``reg_req``.

===========================================  ===============================================
Step                                         Bound
===========================================  ===============================================
``reg_req`` rising to ``reg_ack`` rising     ``reg_ack`` is 1 after the fourth rising edge
                                             of ``reg_clk`` that follows the host's edge at
                                             the latest, the fifth for ``CREDIT`` and
                                             ``RATE``
``reg_req`` falling to ``reg_ack`` falling   ``reg_ack`` is 0 after the first rising edge of
                                             ``reg_clk`` that follows the host's edge
===========================================  ===============================================

5. Registers
============

5.1 Register map
----------------

The registers are 32 bits wide, on the core clock, and listed in the
following table.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 16 14 52

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4753_0100
   * - 0x004
     - ``CTRL``
     - RW
     - control of inputs 8 to 15
   * - 0x008
     - ``FRAME``
     - RW
     - frame length
   * - 0x00C
     - ``SLOT``
     - RO
     - current slot number
   * - 0x010
     - ``BIST_CTRL``
     - WO
     - memory test start, reads 0
   * - 0x014
     - ``BIST_STATUS``
     - RO
     - memory test status
   * - 0x200 to 0x3FC
     - ``CREDIT``
     - RO
     - bucket level of output j and class ``cls`` at 0x200 + 4 x (8j + cls)
   * - 0x400 to 0x5FC
     - ``RATE``
     - RW
     - rate table word 8j + cls at 0x400 + 4 x (8j + cls)

An access gets ``reg_error`` = 1 with its acknowledgment, read data 0 and no
effect in each of these cases:

* ``reg_addr[1:0]`` is not 0,
* the address is in no register of the map,
* a write to an RO register,
* a read of ``CREDIT`` with ``cls`` 5 to 7.

A read of ``BIST_CTRL`` returns 0 without an error. Bits not listed in the
field tables read 0 and ignore writes.

5.2 Fields
----------

The fields of ``CTRL`` are given in the following table.

====  ==============  =====  ===================================================
Bit   Field           Reset  Meaning
====  ==============  =====  ===================================================
0     ``hi_enable``   0      inputs 8 to 15 take part in the matching
1     ``hi_clamp``    1      outputs of inputs 8 to 15 held at 0
2     ``hi_reset``    1      logic of inputs 8 to 15 held in reset
====  ==============  =====  ===================================================

The control bits act at the times given in the following table, for a
write that lands in slot s.

=============  ==========================================================
Field          Takes effect
=============  ==========================================================
``hi_enable``  the value held in cycle 7 of slot s applies to the
               matching of slot s + 1
``hi_clamp``   from the cycle after the write
``hi_reset``   asserted from the cycle after the write, released through
               the group's two-stage synchronizer
=============  ==========================================================

The fields of ``FRAME``, ``SLOT``, ``BIST_CTRL``, ``CREDIT`` and ``RATE`` are
given in the following table.

=============  =======  ================  =======  =================================
Register       Bits     Field             Reset    Meaning
=============  =======  ================  =======  =================================
``FRAME``      15:0     ``frame_slots``   64       frame of max(16, value) slots
``SLOT``       15:0     ``slot``          0        slot number when read
``BIST_CTRL``  0        ``start``         0        1 starts the test of all macros
``CREDIT``     15:0     ``level``         0        bucket level in cells
``RATE``       15:0     ``rate``          none     cells added per frame
``RATE``       31:16    ``burst``         none     largest bucket level in cells
=============  =======  ================  =======  =================================

``RATE`` words are macro contents, which no reset changes, and software
writes them before traffic. Words with ``cls`` 5 to 7 are stored but not used.

The fields of ``BIST_STATUS`` are given in the following table. All reset to
0.

==========  ==============================================================
Bits        Meaning
==========  ==============================================================
0           ``busy``, an engine is running
1           ``done``, every engine has finished since the last start
2           ``fail``, some macro failed
16          rate table failed
17, 18      ``u_group_lo`` head macros 0 and 1 failed
19 to 22    ``u_group_lo`` count macros 0 to 3 failed
23, 24      ``u_group_hi`` head macros 0 and 1 failed
25 to 28    ``u_group_hi`` count macros 0 to 3 failed
==========  ==============================================================

While ``CTRL.hi_clamp`` is 1, ``done`` ignores ``u_group_hi`` and bits 23 to
28 read 0.

6. Requests that meet
=====================

6.1 Shared queues, words and registers
--------------------------------------

Where two requests can meet on one queue, word, register or port, the outcome
is given in the following table.

.. list-table:: Shared queues, words and registers
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - enqueue and dequeue on one queue in one slot
     - A notice accepted in slot t - 1 is written in slot t at E(k+1), before
       the dequeue chosen in slot t reads at E(k+2), so the count ends at
       old + 1 - 1. That choice did not see the notice. A notice accepted in
       the slot of the command is written in the next slot.
   * - acknowledgment and enqueue on one head word
     - They write on separate edges and each is masked to its own class, so
       both take effect. On one class, an enqueue writes a stamp only when
       the queue was empty, which is after the acknowledgment of the dequeue
       that emptied it was written. When the channel follows the head rule of
       section 2.3, both carry the same arrival slot.
   * - enqueue and acknowledgment on one channel in one cycle
     - Both are accepted. The notice is not accepted before the
       acknowledgment, so the acknowledgment must not report its cell as
       the head.
   * - acknowledgment with ``ing_ack_head`` 0, then an enqueue into that
       queue
     - The acknowledgment clears the outstanding entry and writes nothing. The
       enqueue is written in the slot after its notice, finds the count at 0,
       writes its arrival slot as the stamp and clears the aged flag.
   * - late acknowledgment
     - One presented after the last cycle of its bound is held and written
       at the next E(k+6) of its channel, a slot later, and the channel's next
       acknowledgment waits behind it. Until it is written the class counts
       with age 0 at any choice of that channel. If the channel's next
       command leaves while it is held, its write still sets the recorded
       head but leaves the outstanding entry of that command set, because an
       entry is cleared only by the acknowledgment of its own command. One
       presented in or after the cycle of the channel's next dequeue command
       is outside the protocol. Counts and credits are never affected.
   * - register write and refill on one ``RATE`` word
     - Refill reads use cycle 7 of the slot before the refill and cycles 0
       to 3 of the refill slot, and register accesses use cycle 5, so they
       never meet on the macro. A refill in the slot in which the
       write lands uses the old value, and the new one counts from that
       output's next refill.
   * - read of ``CREDIT`` or ``SLOT`` while the value changes
     - The read returns the value held in the core cycle of the access.
       Whether it includes a refill, a consumption or a slot boundary near
       that cycle depends on the phase of the two clocks, so the order is
       free. A partial update is never returned.
   * - write to ``CTRL`` in mid-slot
     - Each bit acts as given in section 5.2. A ``hi_enable`` write that
       lands at E7 therefore applies one slot later than one that lands at
       E0 to E6.
   * - write to ``FRAME`` in mid-slot
     - The frame length is taken in cycle 7 and applies at that slot
       boundary. The current frame is not restarted. A length shorter than
       the current frame position ends the frame at that boundary.
   * - ``xbar_bp`` changing in mid-slot
     - Only its value in cycle 7 is used. An index already loaded is not
       withdrawn.
   * - ``BIST_CTRL.start`` while an engine runs
     - The start is ignored and the running test goes on.
   * - memory test during traffic
     - Not allowed. While an engine runs, the ingress readies of its group
       are 0 and the macros return test data, so counts, stamps and rates are
       lost. Dequeue commands and crossbar indices go on from the thresholds
       and can name cells that do not exist. ``RATE`` accesses in that time
       are lost. A core reset and new ``RATE`` words are then needed.

6.2 Resets and power
--------------------

The outcome of a request that meets a reset or the clamp is given in the
following table. The synchronized reset of ``core_clk`` or ``reg_clk`` is
released at the second rising edge at which its pin is sampled high, and the
first cycle after a reset is the cycle after that edge.

.. list-table:: Requests during resets and power events
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - register reset during an open access
     - The access is aborted and ``reg_ack`` falls with the reset. A write
       may or may not have taken effect. A request still high in the first
       cycle after the release is taken as a new access.
   * - core reset during an open access
     - ``reg_ack`` is 0 from the assertion of ``core_rst_n`` until the second
       ``reg_clk`` edge after the core's synchronized reset releases. An
       access whose ``reg_ack`` had not risen is then made once on the reset
       registers, so a ``CTRL`` read returns 0b110 and a ``CTRL`` or
       ``FRAME`` write replaces the reset value before ``reg_ack`` rises.
   * - core reset after ``reg_ack``
     - The access is complete and is never made again, however late the
       host lowers ``reg_req`` and even if the host has not yet sampled
       ``reg_ack``. ``reg_ack`` falls with the assertion of ``core_rst_n``.
       While the host still holds ``reg_req``, ``reg_ack`` is 1 again from
       the second ``reg_clk`` edge after the core's synchronized reset
       releases until the first edge that samples ``reg_req`` low, with the
       read data and error of the completed access. Once an edge has sampled
       ``reg_req`` low, ``reg_ack`` stays 0 for that access, and a request
       raised after that edge is a new access.
   * - hi group reset during an open access
     - The access is not affected.
   * - transfer in the cycle of a core reset
     - Every ``ing_enq_ready`` and ``ing_ack_ready`` falls with the
       assertion of ``core_rst_n``, so nothing is accepted.
       ``ing_deq_valid`` and ``xbar_valid`` are free in the cycle in which
       ``core_rst_n`` falls, and 0 from the first rising edge of
       ``core_clk`` in the reset until the first match.
   * - transfer in the first cycle after a core reset
     - That cycle is cycle 0 of slot 0. Channels 0 to 7 accept, a notice
       there has arrival slot 0. An acknowledgment there is accepted but has
       no effect on scheduling, because every queue is empty. Channels 8 to
       15 stay clamped, because ``CTRL`` has its reset values.
   * - access in the reset cycle and the first cycle after a register reset
     - None is acknowledged during the reset. An access raised in the first
       cycle after it is made normally.
   * - transfer on channels 8 to 15 around a hi group reset
     - Their readies are 0 while the group is in reset. In the power-up
       sequence the clamp is still on in the first cycle after, so nothing is
       accepted there. If the clamp is already open, the first cycle after
       the group's synchronizer releases accepts normally.
   * - transfer on channels 8 to 15 while clamped
     - ``ing_enq_ready``, ``ing_ack_ready`` and ``ing_deq_valid`` are 0 and
       the valids into the group are gated, so nothing is accepted or
       recorded. The channel keeps its offer.
   * - queues after a core reset or a power-down
     - After a core reset every queue is empty, and after a power-down and
       power-up so is every queue of inputs 8 to 15. The channels concerned
       must start empty too.

7. Values left free
===================

Some values at the ports of ``sch_input_group`` (*Guadalope-SCH
Specification*, section 3.3) have no meaning, and the top must not depend on
them. They are given in the following table.

.. list-table:: Output values left free
   :header-rows: 1
   :widths: 34 66

   * - Output
     - Free while
   * - ``grp_choice_class``, ``grp_choice_credit`` of an input
     - ``grp_choice_valid`` of that input is 0 and the group is out of reset
   * - ``grp_avail1`` to ``grp_avail3``
     - the group's reset is asserted and its second rising edge of
       ``core_clk`` has not yet passed. The first edge loads the totals of
       the thresholds as they stood, counting a count write in flight. From
       the second edge the bits are 0 until the first E6 after the release.
   * - every output but ``ing_enq_ready`` and ``ing_ack_ready``
     - ``test_mode`` is 1 and the group is out of reset. Every clock gate is
       then open, so the thresholds, aged flags and availability bits load at
       every edge.

The availability bits of a pair stay ordered in functional operation, through
a reset as well. ``grp_avail3`` is 1 only where ``grp_avail2`` is 1, and
``grp_avail2`` only where ``grp_avail1`` is 1. In the RTL, which has no
scan chains, the order also holds while ``test_mode`` is 1, because every
value that a threshold register loads is a thermometer code. An assertion
of the top's matcher checks the order at every edge, also while
``u_group_hi`` alone is in reset with its clamp open. The dequeue fields
hold between commands, as section 2.2 gives.
