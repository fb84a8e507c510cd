=================================
Guadalope-SCH Integration Notes
=================================

1. Block
========

Guadalope-SCH is handed to chip integration as one hardened block,
``guadalope_sch``, in ASAP7. It contains two copies of the input group
``sch_input_group``: ``u_group_lo`` (inputs 0 to 7, mirrored, MX) in the
southwest corner and ``u_group_hi`` (inputs 8 to 15, R0) above it, with a
band of the top's own rows between them. ``u_group_hi`` is the switched
domain PD_HI on VDD_SW. Everything else is on VDD. The ports and their
protocols are given in the *Guadalope-SCH Interface*, and the floorplan in the
*Guadalope-SCH Specification*, section 14.

1.1 Outline
-----------

The outline is an L whose northeast notch is left to the configuration and
telemetry block. Its figures are derived by the floorplan scripts from the
size of the group block, so they move whenever the block does. The rules are
as follows.

* The west leg holds a 1.08 um margin, the 4.32 um west strip, one group
  block and a second margin.
* The width is one and a half legs, in steps of 0.432 um.
* The bounding box is 1.2:1 and a whole number of row pairs (0.54 um) tall.
* Both group blocks and the band between them fit in the height, and the
  band keeps at least 30 um.
* The notch takes a third of the width and two fifths of the height.
* The width grows where the top's own rows would be used past 50%.

The group block of run 23 is 137.376 x 69.12 um, so the west leg is
143.856 um. From it the rules derive the outline of run 25, which is given in
the following table. The band between the two blocks is 39.43 um tall.

.. list-table:: Outline of run 25
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Source
   * - bounding box
     - 216.000 x 179.820 um (1.20:1)
     - run 25, database
   * - box area
     - 38,841 um2, at most 39,000 um2
     - run 25, sign-off
   * - notch corner
     - (144.072, 108.000) um
     - run 25, database
   * - notch
     - 71.928 x 71.820 um
     - run 25, database
   * - ``u_group_lo``, MX
     - x 5.472 to 142.848, y 1.080 to 70.200 um
     - run 25, database
   * - ``u_group_hi``, R0
     - x 5.472 to 142.848, y 109.632 to 178.752 um
     - run 25, database

The origin is the southwest corner of the box. The notch is open on every
layer in the abstract, so the neighbouring block may place cells and route
there. The block's own M1 to M9 cover the rest of the L.

1.2 Pin map
-----------

Every interface leaves the block on its own edge, and the pin map is given
in the following table. Positions are pin centres of run 25, as
``scripts/handoff_lef.tcl`` reads them from its database. They move with the
outline, and ``guadalope_sch.pins.txt`` in the hand-off package gives them
for the database that the package was made from.

.. list-table:: Pins by edge (run 25)
   :header-rows: 1
   :widths: 16 34 8 10 32

   * - Edge
     - Ports
     - Layer
     - Pins
     - Place
   * - west
     - ``ing_*`` of channels 0 to 7
     - M4
     - 344
     - y 21.1 to 56.7 um, level with ``u_group_lo``'s pins, channel 0 lowest
       and channel order running upward
   * - west
     - ``ing_*`` of channels 8 to 15
     - M4
     - 344
     - y 123.1 to 158.7 um, level with ``u_group_hi``'s pins, channel 8
       highest and channel order running downward
   * - west
     - ``ing_slot``
     - M4
     - 16
     - in the band, y 74.2 to 81.4 um
   * - west
     - ``scan_in[7:4]``, ``scan_out[7:4]``, ``scan_en``, ``test_mode``
     - M4
     - 10
     - in the band, y 101.3 to 105.6 um
   * - south
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - M5
     - 8
     - x 145.7 to 152.5 um
   * - south
     - ``core_clk``, ``core_rst_n``
     - M5
     - 2
     - x 143.8 and 144.8 um, at the elbow
   * - south
     - ``xbar_valid``, ``xbar_input``, ``xbar_bp``
     - M5
     - 96
     - x 153.4 to 194.5 um, each output's six pins together
   * - notch south
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``
     - M5
     - 82
     - y 108.0 um, x 146.1 to 192.7 um

The north and east edges and the notch's west edge carry no signal pin.
Signals route on M1 to M7, and M8 and M9 carry power alone.

2. Power
========

2.1 Rails
---------

The block has the three supply pins given in the following table. Both
supplies run at the same voltage, so no level shifter is needed. VSS is
shared by both domains and joined in metal inside the block.

=========  ========  =======================  ==============================
Pin        Domain    Voltage                  Contents
=========  ========  =======================  ==============================
VDD        PD_AON    0.63 to 0.77 V, 0.7 V    the top and ``u_group_lo``
VDD_SW     PD_HI     0.63 to 0.77 V, or off   ``u_group_hi``
VSS        both      0 V                      every cell
=========  ========  =======================  ==============================

VDD_SW is switched off the die by the board, and the block holds no power
switch and no retention. ``upf/guadalope_sch.upf`` describes both domains,
the clamps and the two power states (all on, PD_HI off).

2.2 Bump map
------------

The top's grid runs up to M9 and is fed from bumps on a 50 um pitch with
16 um pads. The grid is aligned so that three columns and two rows of sites
lie over ``u_group_hi``, VDD_SW and VSS in turn. The other sites alternate
VDD and VSS, and no site lies in the notch. The chip's bump map must keep
these sites, because the drop figures below count from them. The 14 sites of
run 25 are given in the following table. The feed points of the drop
analysis, which ``make power-sources`` writes from the same map into
``signoff/guadalope_sch.sources.toml``, lie on them.

==========  ========  ========  ========  ========
y (um)      x 24.16   x 74.16   x 124.16  x 174.16
==========  ========  ========  ========  ========
169.19      VDD_SW    VSS       VDD_SW
119.19      VSS       VDD_SW    VSS
69.19       VDD       VSS       VDD       VSS
19.19       VSS       VDD       VSS       VDD
==========  ========  ========  ========  ========

In the abstract each supply pin is the set of its own M9 straps under the
pads of its sites, clipped to the pad (11 straps for VDD, 8 for VDD_SW and 19
for VSS in run 25). A pad covers two or three straps of its own rail. The
straps are 2 um wide on a 6 um pitch. The chip places its bump vias on these
shapes. The abstract obstructs M1 to M9 over the whole L.

2.3 Drop
--------

The static drop limit is 3% of each rail at 1.25 times full-load power, which
is 2.4% at full load. The two levels' drops add, so the top's grid has 2.0%,
counted from the bumps, and each group's own grid 0.4%, counted from its M6
pins. The drop of the chip's bumps and package comes on top of this.

Sign-off counts each macro at its Liberty power, about 4.7 mW for each
register file and 2.3 mW for the rate table against the specification's
2 mW and 1.5 mW. Since the drop at every node rises with each load, a drop
within its share at the Liberty power is within it at the specification's.
The sign-off's drop check on the routed databases of the current grids
(runs 34 and 35) gives the following, at full load with every macro at its
Liberty power. The top's analysis takes each group as one load on its pins,
at the group's own sign-off power of 33.23 mW.

==================  ========  ========  ========  ======
Level               VDD       VDD_SW    VSS       Run
==================  ========  ========  ========  ======
top grid            1.417%    1.653%    1.604%    34
group grid          0.296%    \-        0.286%    34, 35
==================  ========  ========  ========  ======

Added, the two levels come to at most 1.949% at full load, on VDD_SW,
against 2.4%. The worst points are each group's middle at the top
(x = 74.16 um) and the register file ``g_head[0]`` in the group.

The project's own drop check (``make ir-drop``) on the routed databases of
the earlier grids, at 1.25 times full load with every macro at the
specification's power and given at full load, read 0.877%, 0.997% and
1.009% at the top (run 25) and 0.227% and 0.244% in the group (run 23).

3. Switched domain
==================

3.1 Control bits
----------------

PD_HI is controlled by three bits of ``CTRL`` (address 0x004), given in the
following table. Each is a core-clock register.

====  ==============  =====  ====================================================
Bit   Field           Reset  Effect
====  ==============  =====  ====================================================
0     ``hi_enable``   0      inputs 8 to 15 join the matching, from the slot after
                             the one whose cycle 7 holds the new value
1     ``hi_clamp``    1      outputs of ``u_group_hi`` held at 0, from the cycle
                             after the write
2     ``hi_reset``    1      ``u_group_hi`` in reset, asserted from the cycle after
                             the write and released through the group's own
                             two-stage synchronizer
====  ==============  =====  ====================================================

3.2 Power-up
------------

Software powers PD_HI up through the register port as follows.

1. The board turns VDD_SW on, with ``hi_reset`` and ``hi_clamp`` at 1.
2. Clear ``hi_reset``.
3. Wait at least 16 core cycles, so that the group's reset synchronizer
   releases and its cycle and slot copies load.
4. Clear ``hi_clamp``.
5. Set ``hi_enable``.

The chip must let software know that VDD_SW is up before step 2. After
power-up every queue of inputs 8 to 15 is empty, and ingress channels 8 to
15 must start empty too.

3.3 Power-down
--------------

Software powers PD_HI down as follows.

1. Clear ``hi_enable``.
2. Wait at least two slots (16 core cycles) after the write completes, so that
   no command of inputs 8 to 15 is in flight.
3. Set ``hi_clamp``.
4. Set ``hi_reset``.
5. The board turns VDD_SW off.

VDD_SW must not go off before step 4. On the eight-port part VDD_SW stays
off and ``CTRL`` keeps its reset values, so no software action is needed.
The ingress inputs of channels 8 to 15 are then tied to 0 at the chip level,
because they drive into the unpowered group.

3.4 Ports while clamped
-----------------------

The clamps are AND gates in PD_AON, written in the RTL, so the chip flow
adds no isolation cell. They pass their input while ``hi_clamp`` is 0 or
``test_mode`` is 1. While they are closed the ports behave as given in the
following table.

.. list-table:: Ports while PD_HI is clamped
   :header-rows: 1
   :widths: 40 60

   * - Port
     - Value
   * - ``ing_enq_ready[15:8]``, ``ing_ack_ready[15:8]``
     - 0, so no notice or acknowledgment of channels 8 to 15 is accepted, and
       the channel keeps its offer
   * - ``ing_enq_valid[15:8]``, ``ing_ack_valid[15:8]``
     - gated to 0 before they reach ``u_group_hi``
   * - ``ing_deq_valid[15:8]``, ``ing_deq_output[63:32]``, ``ing_deq_class[47:24]``
     - 0
   * - ``scan_out[7:6]``
     - 0 in functional mode, open in test mode
   * - ``xbar_valid``, ``xbar_input``
     - inputs 8 to 15 are never matched, because their requests are clamped
       and ``hi_enable`` is 0
   * - ``BIST_STATUS`` bits 23 to 28
     - read 0, and ``done`` ignores ``u_group_hi``

``test_mode`` opens the clamps so that scan chains 6 and 7 can be unloaded on
the sixteen-port part. On the eight-port part the tester masks those chains
and every capture from PD_HI.

4. Resets
=========

Every reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain. The resets are given in the
following table.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 22 20 42

   * - Reset
     - Source
     - Released on
     - Seen at the ports
   * - core
     - ``core_rst_n``
     - ``core_clk``, in the top and in each group
     - every ``ing_*_ready`` falls with the assertion, ``ing_deq_valid`` and
       ``xbar_valid`` are 0 from the first ``core_clk`` edge in the reset
       until the first match, ``reg_ack`` is 0 until the second ``reg_clk``
       edge after the top's synchronized release, and ``CTRL`` returns to its
       reset values
   * - register
     - ``reg_rst_n``
     - ``reg_clk``
     - an open access is aborted and ``reg_ack`` falls with the assertion
   * - hi group
     - ``core_rst_n`` or ``CTRL.hi_reset``
     - ``core_clk``, in ``u_group_hi``
     - ``ing_enq_ready[15:8]`` and ``ing_ack_ready[15:8]`` are 0

At power-on both resets are asserted with both clocks running, and
``core_rst_n`` is released only after ``reg_rst_n`` has been low across at
least two rising edges of ``reg_clk``. ``reg_clk`` may stop afterwards while
``reg_rst_n`` is asserted. Every register-clock flip-flop is reset only at
``reg_clk`` edges, so without them the request flip-flop of the register port
keeps its power-up value, and the core can make an access from it, a write
to ``CTRL``, ``FRAME`` or ``BIST_CTRL`` included.

A reset is released at the second rising edge of its clock at which its pin
is sampled high. The first cycle after a core reset is cycle 0 of slot 0,
in which channels 0 to 7 accept transfers and ``ing_slot`` is 0. A core reset
also puts ``u_group_hi`` back in reset behind a closed clamp, until software
repeats the power-up sequence. A register access raised in the first cycle
after a register reset is made normally. What each reset clears and keeps is
given in the *Guadalope-SCH Specification*, section 12, and the outcome of a
transfer that meets a reset in the *Guadalope-SCH Interface*, section 6.2.

In ``shift`` mode ``test_mode`` bypasses the synchronizers, so the reset is
the raw pin, and the tester holds it steady while it shifts.

5. Clocks at the ports
======================

``core_clk`` enters on the south edge at the elbow, and ``reg_clk`` on the
notch's south edge with the register port. Each group block has its own
tree, and the top's tree clocks the group pins early. Port budgets count from
the mean clock arrival at the registers of the level, so the chip's clock to
this block must arrive that much before the chip's own registers that face
it. The arrivals measured by sign-off are given in the following table. The
arrival is the mean over every register of the clock at that level, and skew
is the largest distance of a port register from that mean, against a limit
of 58.8 ps on ``core_clk`` in ``func``.

.. list-table:: Clock arrival at the registers
   :header-rows: 1
   :widths: 30 13 13 13 19 12

   * - Registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Skew SS/TT/FF (ps)
     - Run
   * - top's ``core_clk`` registers (3,259), 119 of them at ports
     - 382.7
     - 290.8
     - 238.3
     - 12.5 / 14.4 / 14.3
     - 25
   * - register port on ``reg_clk`` (84)
     - 85.7
     - 63.5
     - 51.4
     - 10.5 / 8.6 / 7.6
     - 25
   * - group's registers behind its own ``core_clk`` pin, 1,032 of them at
       ports
     - 274.6
     - 199.7
     - 158.6
     - 23.3 / 20.2 / 18.3
     - 23

The top's rows come from the sign-off run of run 25, and the group's row
from that of run 23.

Every ``core_clk`` port, the ingress channels included, is budgeted from the
first row's mean. The ingress channels end on the group's port registers,
whose own budget takes the top's port logic into account. The sign-off's
clock figures leave out the group pins, so their arrival was measured with
OpenSTA on the final database and extraction of run 25, with the ``func``
constraints at each corner. Each figure in the following table is the mean
of the early and late arrival under the 5% derates. Taken in the same way,
the same sessions give the sign-off's arrival at all of the top's 3,259
``core_clk`` registers to within 0.01 ps.

=======================  ========  ========  ========  =====
Pin                      SS (ps)   TT (ps)   FF (ps)   Run
=======================  ========  ========  ========  =====
``u_group_lo/core_clk``  127.3     95.1      76.8      25
``u_group_hi/core_clk``  118.0     89.1      72.7      25
=======================  ========  ========  ========  =====

With the group's own mean of 274.6 ps, the group's registers see ``core_clk``
about 402 ps (``u_group_lo``) and 393 ps (``u_group_hi``) after the block's
pin at SS, against the top's mean of 382.7 ps. The top's 3,259 ``core_clk``
registers lie within 32.1 ps of each other at SS, and the clock slew at the
top's clock pins is at most 44.0 ps at TT, against 60 ps (run 25).

6. Port budgets
===============

The chip's share of each port path is given in the following table. It is
the delay outside the block, counted from the mean clock arrival of
section 5, with a minimum of 0. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 16 16 38

   * - Ports
     - Clock
     - Budget
     - Note
   * - ``ing_*``
     - ``core_clk``
     - 590 ps
     - ``func``
   * - ``xbar_*``
     - ``core_clk``
     - 470 ps
     - ``func``
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns
     - ``func``
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 588 ps
     - ``func``, no transfer, chain 3 on ``reg_clk``
   * - ``core_rst_n``
     - none
     - 1,176 ps
     - maximum delay from the pin in ``func``, no hold check
   * - ``reg_rst_n``
     - none
     - 10 ns
     - maximum delay from the pin in ``func``, no hold check
   * - every port
     - chain's clock
     - 4 ns
     - ``shift``, both clocks at 10 ns

``test_mode`` and ``scan_en`` are 0 in ``func`` and 1 in ``shift``. Setup
uncertainty is 35 ps and hold uncertainty 8 ps in both modes. The paths
between the two clocks pass only through synchronizers and held words, and
each keeps a maximum delay of one core period in ``func``.

The SDC files source the sign-off command's ``sdc.tcl`` for the mean clock
arrival (``at_mean_arrival``), so a timer that reads them needs that file, or
a ``-reference_pin`` of its own on each port delay.

7. Scan chains
==============

The eight scan chains stay within one domain and one clock, as given in the
following table.

=======  ==================  ========  ============
Chain    Level               Domain    Clock
=======  ==================  ========  ============
0 to 2   top                 PD_AON    ``core_clk``
3        top                 PD_AON    ``reg_clk``
4, 5     ``u_group_lo``      PD_AON    ``core_clk``
6, 7     ``u_group_hi``      PD_HI     ``core_clk``
=======  ==================  ========  ============

8. Hand-off views
=================

8.1 Package
-----------

``make handoff`` writes the package into ``build/handoff`` (``HANDOFF_DIR``)
from the final databases of ``make signoff``, the routed group's views and
both levels' sign-off runs. It rebuilds nothing. It first checks that each
database, each SDC and each group view that the top's sign-off run read is
exactly the file that its sign-off run judged, and stops otherwise. The package holds
one folder a level, named after it, and ``MANIFEST.txt`` lists every file with
its size, sha256 and source, with the databases, the commit of the checkout
and the verdicts of the sign-off runs. The group's folder holds the files that
``signoff run signoff/guadalope_sch.toml -D views=DIR`` reads, so the top
can be signed off on the package, which ``make handoff-verdict`` does.

The views are given in the following table. Every Liberty view is written
in an OpenROAD session with one corner loaded, from the ``func`` SDC, the
routed database and the extracted parasitics, without the clock ports'
driving cell.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 14 24 12 50

   * - View
     - Files
     - Corners
     - Made by, and checked by
   * - GDS
     - ``guadalope_sch.gds``, ``sch_input_group.gds``
     -
     - The flow's merge, with both group copies. Sign-off DRC ran on 80 of
       the top's 396 windows and 36 of the group's 98 and passed, and LVS
       passed at both levels (runs 23, 25). ``scripts/handoff_gds.py`` finds
       both copies in the top's GDS with the group's own geometry, 161 cells
       and 501,577 placements alike. Of those cells 156 are written with
       other shape counts over the same geometry (runs 23, 25).
   * - LEF
     - ``guadalope_sch.lef``, ``sch_input_group.lef``
     -
     - The top's is written by ``scripts/handoff_lef.tcl``, the group's by the
       flow. Sign-off compared the group's with the abstract that the top was
       built on and with the group's Liberty pins (run 25). ``make
       check-handoff-views`` reads the top's back against its database: 902
       of 902 signal pins with their directions on the database's pin
       shapes, no other pin, the die box as SIZE, and 38 supply shapes on
       their own straps (run 25).
   * - Liberty
     - ``guadalope_sch.{ss,tt,ff}.lib``, ``sch_input_group.{ss,tt,ff}.lib``
     - SS, TT, FF
     - The top's by ``scripts/handoff_liberty.tcl`` on sign-off's parasitics,
       the group's by the flow on its own, each corner in a session of its
       own. The top was signed off on the group's (run 25). ``make
       check-handoff-views`` holds the top's ports to the netlist, and its
       2,990 setup, hold and clock-to-output values at each corner to an
       OpenSTA run on the packaged netlist, SPEF and ``func`` SDC, within
       0.01 ps (largest difference 0.0011 ps, run 25). ``core_rst_n`` is
       left out, as described below.
   * - netlist
     - ``guadalope_sch.v``, ``sch_input_group.v``
     -
     - The flow's final netlists. Sign-off equivalence and gate simulation
       (24 of 24 runs) passed on both, as did the project's scan, clamp,
       power-up and BIST simulations (runs 23, 25).
   * - SPEF
     - ``*.{ss,tt,ff}.spef``
     - SS, TT, FF
     - Sign-off's extraction, which its timing read. The kit has one set of
       RC rules, so the three files of a level are the same.
   * - SDC
     - ``*.func.sdc``, ``*.shift.sdc``
     - every corner
     - The project's constraints. Sign-off's constraint checks passed on both
       levels (runs 23, 25).
   * - UPF
     - ``guadalope_sch.upf``
     -
     - Written by hand. Sign-off does not judge it. The four-state clamp
       simulation of the final netlist stands in (run 25).

Figures that rest on the macros' views (``fakeram7_128x64``,
``fakeregfile_64x64``) are estimates, because those views are typical only.

The top's Liberty gives ``core_rst_n`` an ordinary setup value to
``core_clk`` (-11.4, -28.2 and -32.8 ps at SS, TT and FF, run 25). The model
writer takes the worst path of the port's maximum-delay bound, through
``u_group_hi``'s reset pin, and drops both the bound and its
``-ignore_clock_latency``. The chip must constrain ``core_rst_n`` as the
top's ``func`` SDC does, with a maximum delay of one core period from the
pin and no hold check, and not by this value.

8.2 State
---------

Neither level is signed off. The package of runs 23 and 25 was made by
``make handoff`` from their sign-off runs, which ended SIGNOFF OPEN on power,
drop and the top's levels check under the earlier limits, with every other
check passing. The open items that the chip sees are the following.

* Power and drop have not been judged by sign-off on a routed database, and
  the grids have changed since runs 23 and 25. The own drop check of section
  2.3 is within its share on every rail of those runs.
* The top's levels check needs the group's own sign-off to pass on the same
  GDS.
* Figures that rest on the macros' typical views are estimates.

9. Not checked
==============

The following has not been checked by any run.

* The top's LEF beyond its pins and size (obstructions and the open notch),
  and the Liberty's clock-tree arcs and output slew tables. Sign-off reads
  the database, not these views.
* The group's port budgets against what the top delivers, other than
  through the project's flat timing, which reads both netlists with their
  extractions and passes setup at SS by 6.3 ps and hold at FF by 2.6 ps in
  both modes (runs 23 and 25). It lists 633 outputs on no net, those of the
  clock tree's dummy loads, which have no wire to extract.
* DRC outside the sampled windows. Each sign-off run draws 36 of the
  group's 98 windows and 80 of the top's 396, and two more draws of each
  level passed on the databases of runs 23 and 25, which may overlap.
* Antennas (the kit has no rules) and device extraction (ASAP7 has no LVS
  deck, so LVS traces metal and vias to the cells' pins).
* The UPF, the supply of each cell, and behaviour or leakage with PD_HI off,
  beyond the four-state clamp simulation.
* Power-on of ``u_group_hi`` with ``test_mode`` held low from a random
  register state. The testbench passes it from all-zero and all-one starts,
  but 5 of 30 random starts stop on a group assertion at the first clock
  edge, because the simulated reset synchronizer starts at its power-on
  value.
