Peterhead-DPD integration notes
===============================

Peterhead-DPD is delivered as a hard block of 243.54 x 121.77 um on ASAP7,
one instance for each transmit channel. It contains its ten SRAMs and its own
clock trees, and it uses every metal layer over its area. The ports, registers
and rules of use are given in the interface document (*Peterhead-DPD
interface*, sections Ports and Integration), and the function in the
specification (*Peterhead-DPD specification*). These notes give what the chip
must provide at the block's boundary and the views from which the block is
integrated.

Clocks
------

``clk`` and ``aclk`` each feed a tree inside the block. ``aclk`` is ``clk``
divided by two outside the block, and both ports must be driven from one
source so that every rising edge of ``aclk`` falls on a rising edge of
``clk``. The constraints time the two clocks as one synchronous system, in
which every path between them has one core period.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period (ps)
     - ``aclk`` period (ps)
     - Rising edges
   * - functional
     - 813.8
     - 1627.6
     - at 0 ps on both, so ``aclk`` rises with every second edge of ``clk``
   * - scan shift
     - 5000
     - 5000
     - at 0 ps on both

Both clocks carry an uncertainty of 25 ps for setup and 8 ps for hold. Skew
between the edges at the two ports adds to the paths between the clocks. When
the edge at ``aclk`` comes later than the edge at ``clk``, the paths from
``clk`` to ``aclk`` lose hold slack and the paths from ``aclk`` to ``clk`` lose
setup slack by the skew. When it comes earlier, the other two checks lose it.
The worst slacks of these paths on the routed layout, with the uncertainty
already taken off, are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``clk`` to ``aclk``, setup and hold (ps)
     - ``aclk`` to ``clk``, setup and hold (ps)
   * - functional
     - SS
     - 166.8, 60.5
     - 180.5, 113.1
   * - functional
     - TT
     - 236.7, 36.5
     - 384.0, 70.2
   * - functional
     - FF
     - 276.5, 24.2
     - 500.1, 44.8
   * - scan shift
     - SS
     - 2623.9, 60.5
     - 2729.2, 43.7
   * - scan shift
     - TT
     - 2722.5, 36.5
     - 2798.3, 24.2
   * - scan shift
     - FF
     - 2771.5, 24.2
     - 2840.6, 9.3

The edge at ``aclk`` may therefore lag the edge at ``clk`` by at most 24.2 ps,
and lead it by at most 44.8 ps in functional mode and 9.3 ps in scan shift.
Hold at FF sets all three bounds.

The insertion delays from the clock ports to the registers below were
measured on the layout of commit ``b097ce2`` with its extracted wires. The
delay of a register is the midpoint of the early and the late arrival of the
rising edge under the 5 % derates, which is how the port budgets count it.
It counts from the input of the driving cell that the constraints put in
front of every input port, clocks included (``BUFx2_ASAP7_75t_L``), which adds
18.9 to 22.8 ps ahead of the pin at SS. SRAMs and clock gates are left out. The registers of a port group are those
that its ports reach, or are reached from, by a timed path. ``make handoff``
writes the figures of the current layout to
``build/handoff/clock_insertion.txt``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Count
     - SS, minimum, mean and maximum (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - all
     - 6152
     - 292.3, 298.5, 308.7
     - 215.4, 220.6, 227.4
     - 171.7, 176.4, 182.4
   * - ``clk``
     - ``duc_data``, ``duc_valid``
     - 129
     - 296.2, 302.5, 307.7
     - 218.0, 223.3, 227.1
     - 173.4, 177.9, 181.6
   * - ``clk``
     - ``obs_data``, ``obs_valid``, ``mute``
     - 130
     - 296.7, 298.3, 307.2
     - 220.1, 221.8, 227.0
     - 176.6, 178.4, 180.7
   * - ``clk``
     - ``dac_cell``
     - 320
     - 292.8, 297.3, 300.1
     - 216.8, 220.2, 221.8
     - 173.1, 175.9, 178.4
   * - ``clk``
     - ``scan_in``
     - 15
     - 294.9, 298.7, 307.0
     - 217.6, 220.9, 227.1
     - 173.6, 176.6, 181.6
   * - ``clk``
     - ``scan_out`` (scan shift)
     - 15
     - 294.4, 298.6, 307.9
     - 217.2, 220.7, 226.7
     - 173.3, 176.4, 181.3
   * - ``aclk``
     - all
     - 113
     - 298.4, 299.4, 300.6
     - 219.6, 220.5, 221.5
     - 172.9, 173.8, 174.7
   * - ``aclk``
     - AXI4-Lite inputs
     - 54
     - 298.5, 299.3, 300.6
     - 219.8, 220.5, 221.5
     - 173.1, 173.8, 174.7
   * - ``aclk``
     - AXI4-Lite outputs
     - 38
     - 298.4, 299.6, 300.6
     - 219.6, 220.6, 221.5
     - 172.9, 173.8, 174.6
   * - ``aclk``
     - ``scan_in``, ``scan_out`` (scan shift)
     - 1, 1
     - 298.9, 299.7
     - 220.3, 220.6
     - 173.6, 173.7

One of the 16 scan chains runs on ``aclk``. ``scan_out`` is held low in
functional mode, so its registers count only in scan shift.

In scan shift ``scan_en`` holds every clock gate open. The kit's clock gate
views put a condition on the enables on one arc of ``GCLK``, and with ``SE``
held high OpenSTA then passes no rising edge through the gate, so every
register behind a gate goes untimed. The scan shift figures of these notes
come from copies of the views without that condition, as in sign-off, and a
chip that times scan shift in OpenSTA needs the same copies.

Resets and scan
---------------

``rst_n`` and ``aresetn`` are asynchronous and each is synchronized inside
the block into both clocks, so the chip may release them at any phase. The
constraints bound the wire from each reset port to its synchronizers to one
core period and check no hold on it. A reset must be held for the minimum
length of the specification (section Resets) while both clocks run.

``scan_en`` must be low in functional operation, which the functional
constraints assume by case analysis. In scan shift it is high, both clocks run
at 200 MHz with their rising edges together, and every clock gate is open.
Each of the 16 chains runs from ``scan_in[i]`` to ``scan_out[i]`` within one
clock. Note that the scan flops have an inverting output, so a chain inverts
its data between flops. Each ``scan_out`` is gated by ``scan_en`` and stays low in
functional operation.

Pins and DAC order
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - south
     - M5
     - ``dac_cell``
   * - north
     - M5
     - ``duc_data``, ``duc_valid``
   * - west
     - M4 and M6
     - ``obs_data``, ``obs_valid``, ``mute``, clocks, resets, AXI4-Lite,
       ``scan_en``, ``scan_in``, ``scan_out``

The ``dac_cell`` pins are placed west to east in bit order, from
``dac_cell[0]`` at x = 2.544 um to ``dac_cell[319]`` at x = 241.008 um, at a
pitch of 0.72 or 0.768 um. Bits 8\ *j* to 8\ *j* + 7 drive DAC position *j*,
so the pins follow the DAC's cell order of the specification (section Cell
mapper and DAC cell order). The chip's wires from these pins to the DAC must
keep that order and must not cross.

Port budgets
------------

The constraints give each port group an external delay, counted from the mean
arrival of its clock at the block's registers, not from the clock port. The
chip may use the external delay, and the block uses the rest of the period
less 25 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (ps)
     - Inside the block (ps)
   * - ``duc_data``, ``duc_valid``
     - ``clk``
     - 365 in
     - 424
   * - ``obs_data``, ``obs_valid``, ``mute``
     - ``clk``
     - 405 in
     - 384
   * - ``dac_cell``
     - ``clk``
     - 330 out
     - 459
   * - AXI4-Lite
     - ``aclk``
     - 800 in and out
     - 802
   * - ``scan_in``, ``scan_out`` (functional mode)
     - ``clk``
     - 405 in, 330 out
     - 384, 459

In shift mode every data port has 2,000 ps outside the block at 200 MHz.

The hand-off constraints (section Views) hold these budgets as plain delays
against the clock ports. The insertion delay differs by corner, so each mode
has one file for each corner. Each delay is the external delay plus the
insertion delay of a reference register at an input, and the external delay
less it at an output. The reference register is the register nearest the
clock's mean arrival. OpenSTA counts a budget against a reference register
from its late arrival for a maximum delay and from its early arrival for a
minimum delay, and the files take the same figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, late and early (ps)
     - ``aclk``, late and early (ps)
   * - SS
     - 322.6, 274.4
     - 318.5, 280.3
   * - TT
     - 238.3, 203.0
     - 234.3, 206.8
   * - FF
     - 189.6, 163.1
     - 184.4, 163.1

Counted from the edge at its clock port, the chip may therefore take the
external delay plus the late insertion delay to deliver an input (``duc_data``
at SS: 365 + 322.6 = 687.6 ps), and it must hold the input for at least the
early insertion delay (274.4 ps). At an output the chip has the external delay
less the late insertion delay before the next edge at the clock port
(``dac_cell`` at SS: 330 − 322.6 = 7.4 ps), and the output holds for at least
the early insertion delay after an edge.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's top straps. Each net has
11 horizontal straps on M8, repeated every 10.8 um, and 11 vertical straps on
M9, repeated every 21.6 um, all 1.6 um wide. The chip's grid must
connect to these straps and must not route over the block. The static drop of
the chip's grid adds to the block's own, so the 3 % limit of each rail is
shared between them. The block's own drop was 1.22 % (8.5 mV) in the first
full sign-off run (run record *First routed layout and full sign-off*).

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed
database of ``make route`` and the GDS of ``make gds``, and then reads every
view back. Each view is rebuilt only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``peterhead_dpd.gds``
     - layout, with the kit's cells merged and the SRAMs as empty cells,
       since the kit has no layout of them
   * - ``peterhead_dpd.lef``
     - abstract: the outline, every pin, and every used layer (M1 to M9)
       blocked over the whole block
   * - ``peterhead_dpd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner, functional mode, with extracted wires
   * - ``peterhead_dpd.v``
     - routed netlist, without tap, decap and filler cells
   * - ``peterhead_dpd.spef``
     - extracted parasitics, one extraction for every corner, since the kit
       has one set of extraction rules
   * - ``func_SS.sdc`` to ``shift_FF.sdc``
     - constraints of each mode at SS, TT and FF in plain SDC, with the port
       delays as numbers against the clock ports

Each timing model is written in a session of its own with one corner loaded,
because with several corners loaded every model takes the slow corner's
delays. The models are written from a copy of ``func.sdc`` without its
``set_driving_cell`` line, since a model writer may count the input driver
into every arc, the clock port's included. The layout tool's writer does not,
and a model written with the driving cells came out the same. Section
Chip-level trial gives what the models leave out.

The SDC files are written by ``scripts/handoff_sdc.tcl`` from the
constraints of each mode on the routed netlist and SPEF, in one OpenROAD
session for each mode and corner. Clocks, uncertainty, the clock slew limit, case
analysis, driving cells, loads, derates and exceptions are copied with their
comments, each port group is written out by name, and the port delays become
numbers as section Port budgets describes. The first line of each file names
the script. ``scripts/handoff_timing_check.tcl`` then reads each file in
OpenSTA alone, with no sign-off installation, on the same netlist and SPEF. It
fails on any message of the SDC reader, such as a name that matches nothing,
and on any command that the file defines. It compares the worst setup and hold
slack of each clock, and the setup and hold slack of every port, with those of
the source constraints, and fails on a difference over 0.05 ps. The table is
written to ``build/handoff/sdc_check.txt``. On the layout of commit
``b097ce2`` all six files agreed with their source within 0.001 ps. The check
was seen to fail on a copy of ``func_SS.sdc`` with the maximum delay of
``duc_data`` raised by 10 ps (129 ports 10.0 ps apart, while no clock's worst
slack moved), on one with ``obs_valid`` misspelled (port not found), and on
the source constraints themselves, which define the port-budget procedures.

The source constraints are timed in OpenROAD, on the same netlist read with
the LEF views. There the port-budget procedures find the SRAMs and leave them
out of each clock's mean, as in the layout flow and in sign-off. In OpenSTA
alone they count the ten SRAM clock pins in and pick another reference
register on ``clk``, 0.2 ps away at SS. Both sessions read the clock gate
views without their condition (section Clocks).

The worst slacks differ from those of the last whole sign-off run by up to
4.5 ps, because sign-off extracts its own parasitics. With that extraction in
place of the SPEF, ``func_SS.sdc`` gives the sign-off's worst setup and hold
slack at SS exactly (21.5 and 26.9 ps). ``make handoff`` adds this comparison
to the table when the report of a whole sign-off run is at
``build/signoff/peterhead_dpd/report.json``.

The read-back gave these results on the layout of commit ``3df408f``:

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - abstract
     - OpenROAD, with the technology LEF
     - 730 signal pins, equal to the port bits of the RTL top in name and
       direction, each on the edge and layer of section Pins and DAC order,
       ``dac_cell`` west to east in bit order, M1 to M7 blocked over the
       whole outline, ``VDD`` and ``VSS`` on M8 and M9 only, and the size of
       the routed die
   * - timing models
     - OpenSTA, the block under a wrapper with a propagated ideal clock
     - see the table below
   * - netlist, SPEF and SDC
     - OpenSTA at SS, each mode
     - every driver with a load is annotated, with a worst setup slack of
       17.1 ps (as in the route stage's report) and hold slack of 27.2 ps in
       functional mode, and 650.9 ps and 29.7 ps in shift mode

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``dac_cell`` (ps)
     - ``duc_data`` setup (ps)
     - ``duc_data`` hold (ps)
   * - SS
     - 377.7 to 443.7
     - −110.0 to −43.9
     - 130.9 to 189.9
   * - TT
     - 275.2 to 315.8
     - −94.0 to −51.9
     - 112.9 to 152.1
   * - FF
     - 215.5 to 241.9
     - −80.2 to −50.7
     - 101.4 to 129.8

Setup and hold are taken at the ``duc_data`` port against the edge at the
``clk`` port, so a negative setup lets the data arrive after that edge. The
figures are at a clock slew of 0 ps and without load, and the clock to output
carries no on-chip variation (section Chip-level trial). Each check of the read-back was seen to fail once on a bad copy of
its view. The abstract check failed on an abstract without ``scan_en`` (port
has no pin), on one with ``mute`` moved to the east edge, the M3 obstruction
removed and the M7 obstruction ending 3.54 um short of the east edge (three
faults), on one with ``dac_cell[5]`` and ``dac_cell[6]`` swapped and
``duc_valid`` on M8 (two faults), and on one 0.432 um taller than the die (the
size, every north pin off its edge and every obstruction short of the top).
The timing view check failed on a Liberty view with its arcs moved to
``aclk`` (no arc from ``clk`` to ``dac_cell``), and the netlist check on a
SPEF without one net (a driver with loads and no extracted wire).

The GDS is not read back here, because sign-off reads the same file.

Chip-level trial
----------------

``make chip_harness``, which ``make handoff`` runs before its read-back, puts
one instance of the block under a harness top (``tests/harness/chip_harness.v``)
and reads the block from its abstract and the timing model of one corner
alone. The harness is timed in OpenROAD at SS and at FF. The same port groups
are timed flat in OpenSTA, on the routed netlist with its SPEF and
``func.sdc``, and the two are compared in
``build/handoff/chip_harness/comparison.txt``.

The harness is constrained as a chip would constrain the block:

* ``clk`` (813.8 ps) and ``aclk`` (1627.6 ps) are created at the harness
  ports with their rising edges aligned. They have no latency at the harness
  level and are propagated, so that the model adds the block's insertion
  delay. Each clock port has the slew that the flat run gives at the block's
  clock pin.
* Every other input is driven by ``BUFx2_ASAP7_75t_L`` and every output sees
  5 fF. The uncertainty is 25 ps for setup and 8 ps for hold, ``scan_en`` is
  held low, and cell and net delays carry the 5 % early and late derates of
  the block's constraints.
* The port budgets of section Port budgets count from the mean clock arrival
  at the block's registers. An input therefore has an external delay of its
  budget plus the mean insertion delay, and an output its budget less the
  mean insertion delay. The minimum delays are the mean insertion delay and
  its negative.

The mean insertion delay is read from the flat run, where the port-budget
procedures take it as the mean over the registers of the midpoint between
early and late arrival. The delay of the driving cell in front of the clock
pin is taken off, so the figure counts from the pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Mean insertion delay (ps)
     - Slew at the pin, early and late (ps)
   * - SS
     - ``clk``
     - 277.6
     - 45.0, 48.9
   * - SS
     - ``aclk``
     - 290.9
     - 20.9, 21.7
   * - FF
     - ``clk``
     - 165.0
     - 22.8, 24.7
   * - FF
     - ``aclk``
     - 169.4
     - 10.4, 10.8

Two rules for the chip came out of the trial. First, the chip must propagate
its clocks into the block. With an ideal clock at the block's pin, OpenSTA
takes the block's registers as ideal too and leaves the insertion delay out of
every arc, so ``clk`` to ``dac_cell`` read 189 ps at SS instead of 473 ps.
Second, the 5 % cell delay derate of the chip must reach the block's
instance. The models' delay arcs (clock to output) are written without
on-chip variation, while their setup and hold arcs include it. Without the
derate the latest ``clk`` to ``dac_cell`` arc reads 473 ps at SS and the
earliest 404 ps, against 494 and 382 ps flat, so hold at the DAC would read
22 ps too good. A cell delay derate does not apply to timing checks, so the
setup and hold arcs are not derated twice.

The worst slack of each port group on the layout of commit ``3df408f`` is
given below in ps. The difference is the harness less the flat run, and the
residual is what remains of it once the edge offset described below is taken
off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Corner
     - Setup, harness
     - Setup, flat
     - Hold, harness
     - Hold, flat
     - Difference, setup and hold
     - Residual, setup and hold
   * - ``duc_data``, ``duc_valid``
     - SS
     - 185.4
     - 159.1
     - 72.6
     - 47.0
     - 26.3, 25.5
     - 2.0, −3.0
   * - ``duc_data``, ``duc_valid``
     - FF
     - 310.0
     - 292.2
     - 25.0
     - 14.3
     - 17.8, 10.7
     - 2.4, −3.0
   * - ``obs_data``, ``obs_valid``, ``mute``
     - SS
     - 141.9
     - 115.4
     - 83.7
     - 58.0
     - 26.5, 25.7
     - 2.3, −2.8
   * - ``obs_data``, ``obs_valid``, ``mute``
     - FF
     - 270.5
     - 252.7
     - 25.4
     - 14.7
     - 17.8, 10.7
     - 2.3, −3.0
   * - ``dac_cell``
     - SS
     - 239.3
     - 263.3
     - 98.4
     - 120.6
     - −24.0, −22.3
     - −3.6, 2.4
   * - ``dac_cell``
     - FF
     - 356.9
     - 373.4
     - 43.2
     - 52.5
     - −16.6, −9.2
     - −3.2, 2.4
   * - AXI4-Lite inputs
     - SS
     - 558.8
     - 539.3
     - 48.9
     - 29.8
     - 19.5, 19.1
     - 0.1, −0.8
   * - AXI4-Lite inputs
     - FF
     - 686.7
     - 675.8
     - 16.5
     - 6.0
     - 10.9, 10.5
     - 0.2, −0.5
   * - AXI4-Lite outputs
     - SS
     - 436.3
     - 455.3
     - 104.1
     - 122.5
     - −19.0, −18.3
     - −0.9, 0.4
   * - AXI4-Lite outputs
     - FF
     - 625.3
     - 636.1
     - 47.5
     - 57.5
     - −10.8, −10.1
     - −0.8, 0.3
   * - ``scan_in``
     - SS
     - 162.1
     - 135.7
     - 61.1
     - 35.2
     - 26.3, 25.9
     - 2.1, −2.6
   * - ``scan_in``
     - FF
     - 260.6
     - 243.0
     - 21.0
     - 10.0
     - 17.5, 11.1
     - 2.1, −2.6
   * - ``scan_out``
     - SS, FF
     - untimed
     - untimed
     - untimed
     - untimed
     -
     -

The same ports are timed in both runs. The ignored address bits
(``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``) reach no register, and
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant, so neither run times
them. ``scan_out`` is held low through ``scan_en`` in functional mode, so it
has no path in either run.

The differences come from where each run puts the chip's clock edge. The flat
run places a budget at the register that ``at_mean_arrival`` picks, and
OpenSTA takes that register's late arrival for a maximum delay and its early
arrival for a minimum delay, under the 5 % derate and behind the driving cell
of the clock port. At SS these are 320.8 and 271.9 ps on ``clk``, against a
mean of 298.5 ps. The harness starts every budget at the mean. Inputs
therefore read 24 ps more setup slack and 29 ps more hold slack in the harness
at SS, and outputs 20 ps less setup slack and 25 ps less hold slack. The
offsets are smaller on ``aclk`` and at FF. Taken off, every group agrees
within 3.6 ps, which is left to the model's slew tables and to the harness
driving a lumped pin capacitance where the flat run drives the port net. The
block's own sign-off is thus stricter than the stated budgets on its inputs
and looser on its outputs by about this offset. A chip that keeps to the
budgets sees the harness figures.

The clock to output of the models agrees with the flat run within 3.6 ps at
SS and 3.2 ps at FF. At FF the view gives 266.9 ps for the latest ``clk`` to
``dac_cell`` arc and 216.2 ps for the earliest, against 263.7 and 213.8 ps
flat, so it holds the fast corner's arcs and not the slow corner's.

``make chip_harness`` fails when a port group other than ``scan_out`` is
untimed in the harness, when a group has fewer timed ports there than in the
flat run, when a slack differs from the flat run by more than 10 ps beyond the
edge offset, or when a clock to output differs by more than 10 ps. The bound
is about three times the largest residual seen, and far below the error of a
wrong view. The check was seen to fail on the SS view read at FF (14 faults,
such as a ``clk`` to ``dac_cell`` arc of 492.0 ps against 263.7 ps flat) and
on an SS view without the arcs of ``duc_valid`` (128 of 129 ports timed).

Limits of the models
~~~~~~~~~~~~~~~~~~~~

* They cover functional mode only. ``scan_en`` must be held low, and
  ``scan_out`` is a constant 0 in them. Scan shift can be timed only from the
  netlist, the SPEF and ``shift.sdc``.
* Their delay arcs carry no on-chip variation, which the chip's derate must
  supply as described above.
* ``rst_n`` and ``aresetn`` have plain setup arcs to ``clk`` and ``aclk``. The
  block's own bound of one core period from the port with no hold check
  (section Resets and scan) is not in the models, so the chip constrains
  these ports itself.
* No port path passes through an SRAM, so the typical-only SRAM view and its
  10 % derate enter no arc. They affect only the block's own timing.
* They hold no noise or signal-integrity data and no power data. Every
  corner's arcs rest on the one extraction of the SPEF.
* Their area is the area of the cells (13,786 um\ :sup:`2`), not that of the
  outline.
* The TT view has not been tried in the harness.

Mapper paths
------------

``make mapper_report`` times the routed DEF with its SPEF at SS in functional
mode and writes ``build/handoff/mapper_report.txt``. It takes the worst path
into every end of each group and the routed length of every net on those
paths, from the detailed routes. The path wire adds up the nets of one path,
each in full with its branches to other loads. The figures below are from the
layout of commit ``3df408f``.

.. list-table::
   :header-rows: 1

   * - Paths
     - Ends
     - Worst slack (ps)
     - Nets
     - Longest net (um)
     - Median net (um)
     - Total wire (um)
     - Most wire on one path (um)
   * - ``s5_code`` to ``position_bits``
     - 320
     - 184.7
     - 571
     - 97.0
     - 7.7
     - 7,927.2
     - 167.9
   * - ``position_bits`` to ``output_bits``
     - 320
     - 318.6
     - 760
     - 121.7
     - 16.6
     - 22,344.3
     - 153.0
   * - ``output_bits`` to ``dac_cell``
     - 320
     - 263.3
     - 960
     - 30.4
     - 2.6
     - 2,987.9
     - 41.4

The ``s5_code`` group starts at the 112 code registers of the eight lanes.
The worst slack of the whole block at SS in the route stage's report is 17.1 ps, in the correlators, so
the mapper's paths are not the limit.
