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
The worst slacks of these paths in the first sign-off run of release 2.0, on
the layout built by the flow of commit ``babab16``, are below with the
uncertainty already taken off. ``make handoff`` writes them to
``build/handoff/clock_insertion.txt`` with the insertion delays.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``clk`` to ``aclk``, setup and hold (ps)
     - ``aclk`` to ``clk``, setup and hold (ps)
   * - functional
     - SS
     - 175.4, 67.1
     - 168.6, 99.0
   * - functional
     - TT
     - 237.4, 44.6
     - 368.6, 60.5
   * - functional
     - FF
     - 273.9, 30.8
     - 478.2, 37.4
   * - scan shift
     - SS
     - 2650.9, 67.1
     - 2723.6, 46.6
   * - scan shift
     - TT
     - 2751.7, 44.6
     - 2809.7, 29.1
   * - scan shift
     - FF
     - 2797.7, 30.8
     - 2853.6, 13.9

The edge at ``aclk`` may therefore lag the edge at ``clk`` by at most 30.8 ps,
and lead it by at most 37.4 ps in functional mode and 13.9 ps in scan shift.
Hold at FF sets all three bounds.

The insertion delays from the clock ports to the registers below were
measured in the same run with its extracted wires. The delay of a register
is the midpoint of the early and the late arrival of the rising edge under the
5 % derates, which is how the port budgets count it.
It counts from the input of the driving cell that the constraints put in
front of every input port, clocks included (``BUFx2_ASAP7_75t_L``), which adds
11.9 to 15.0 ps ahead of the ``clk`` pin at SS and 8.0 to 9.3 ps ahead of the
``aclk`` pin. SRAMs and clock gates are left out. The registers of a port
group are those that its ports reach, or are reached from, by a timed path.
``make handoff`` writes the figures of the current layout to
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
     - 6313
     - 260.3, 271.4, 283.3
     - 192.6, 201.4, 210.9
     - 153.4, 161.3, 169.3
   * - ``clk``
     - ``duc_data``, ``duc_valid``
     - 129
     - 267.1, 273.5, 283.3
     - 197.3, 202.4, 210.9
     - 156.8, 161.4, 169.3
   * - ``clk``
     - ``obs_data``, ``obs_valid``, ``mute``
     - 130
     - 271.7, 274.2, 283.0
     - 201.2, 203.4, 210.6
     - 160.8, 162.9, 169.0
   * - ``clk``
     - ``dac_cell``
     - 320
     - 260.3, 268.1, 273.0
     - 192.6, 198.8, 203.8
     - 153.4, 158.8, 164.0
   * - ``clk``
     - ``scan_in``
     - 15
     - 267.4, 271.5, 274.3
     - 196.7, 201.4, 203.4
     - 155.9, 161.3, 163.6
   * - ``clk``
     - ``scan_out`` (scan shift)
     - 15
     - 266.8, 271.1, 274.1
     - 198.2, 201.4, 203.4
     - 158.6, 161.4, 163.6
   * - ``aclk``
     - all
     - 117
     - 264.8, 265.7, 266.8
     - 194.9, 196.0, 196.9
     - 153.7, 155.0, 155.8
   * - ``aclk``
     - AXI4-Lite inputs
     - 54
     - 265.2, 265.8, 266.8
     - 195.4, 196.1, 196.9
     - 154.2, 155.0, 155.8
   * - ``aclk``
     - AXI4-Lite outputs
     - 38
     - 264.8, 265.9, 266.7
     - 194.9, 196.1, 196.8
     - 153.7, 155.0, 155.6
   * - ``aclk``
     - ``scan_in``, ``scan_out`` (scan shift)
     - 1, 1
     - 265.0, 264.8
     - 195.4, 194.9
     - 154.5, 153.7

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
     - 423.8
   * - ``obs_data``, ``obs_valid``, ``mute``
     - ``clk``
     - 405 in
     - 383.8
   * - ``dac_cell``
     - ``clk``
     - 330 out
     - 458.8
   * - AXI4-Lite
     - ``aclk``
     - 800 in and out
     - 802.6
   * - ``scan_in``, ``scan_out`` (functional mode)
     - ``clk``
     - 405 in, 330 out
     - 383.8, 458.8

In shift mode every data port has 2,000 ps outside the block at 200 MHz.

The hand-off constraints (section Views) hold these budgets as plain delays
against the clock ports. The insertion delay differs by corner, so each mode
has one file for each corner. Each delay is the external delay plus the
insertion delay of a reference register at an input, and the external delay
less it at an output. The reference register is the register nearest the
clock's mean arrival. OpenSTA counts a budget against a reference register
from its late arrival for a maximum delay and from its early arrival for a
minimum delay, and the files take the same figures. In the first sign-off run
of release 2.0 they are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, late and early (ps)
     - ``aclk``, late and early (ps)
   * - SS
     - 294.0, 248.8
     - 283.1, 248.4
   * - TT
     - 217.7, 185.1
     - 208.5, 183.5
   * - FF
     - 173.8, 148.7
     - 164.7, 145.3

Counted from the edge at its clock port, the chip may therefore take the
external delay plus the late insertion delay to deliver an input (``duc_data``
at SS: 365 + 294.0 = 659.0 ps), and it must hold the input for at least the
early insertion delay (248.8 ps). At an output the chip has the external delay
less the late insertion delay before the next edge at the clock port
(``dac_cell`` at SS: 330 − 294.0 = 36.0 ps), and the output holds for at least
the early insertion delay after an edge.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's top straps. Each net has
11 horizontal straps on M8, repeated every 10.8 um, and 11 vertical straps on
M9, repeated every 21.6 um, all 1.6 um wide. The chip's grid must
connect to these straps and must not route over the block. The static drop of
the chip's grid adds to the block's own, so the 3 % limit of each rail is
shared between them. The block's own drop was 0.98 % (6.89 mV) on ``VDD`` and
1.15 % (8.08 mV) on ``VSS`` in the first sign-off run of release 2.0.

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
written to ``build/handoff/sdc_check.txt``. In the first sign-off run of
release 2.0 all six files agreed with their source within 0.001 ps. On the
layout of commit ``15b0f5b`` (release 1.0) the check was seen to fail on a
copy of ``func_SS.sdc`` with the maximum delay of ``duc_data`` raised by 10 ps
(129 ports 10.0 ps apart, while no clock's worst slack moved), on one with
``obs_valid`` misspelled (port not found), and on the source constraints
themselves, which define the port-budget procedures.

The source constraints are timed in OpenROAD, on the same netlist read with
the LEF views. There the port-budget procedures find the SRAMs and leave them
out of each clock's mean, as in the layout flow and in sign-off. In OpenSTA
alone they count the ten SRAM clock pins in and pick another reference
register on ``clk``, whose late and early arrivals were 0.3 ps away at SS on
the release 1.0 layout. This was not measured again on release 2.0. Both
sessions read the clock gate views without their condition (section Clocks).

The worst slacks differ from those of the sign-off report of the same run by
up to 4.0 ps, because sign-off extracts its own parasitics. On the release 1.0
layout, with that extraction in place of the SPEF, ``func_SS.sdc`` gave the
sign-off's worst setup and hold slack at SS exactly (20.6 and 22.9 ps). That
trial was not repeated on release 2.0, whose sign-off figures at SS are 27.7
and 27.3 ps.
``make handoff`` adds this comparison to the table when the report of a whole
sign-off run is at ``build/signoff/peterhead_dpd/report.json``.

The read-back gave these results in the first sign-off run of release 2.0:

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
       23.8 ps and hold slack of 27.7 ps in functional mode, and 614.5 ps
       and 27.7 ps in shift mode, with the clock gate views of section
       Clocks so that the registers behind the gates are timed

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``dac_cell``, late (ps)
     - ``clk`` to ``dac_cell``, early (ps)
     - ``duc_data`` setup (ps)
     - ``duc_data`` hold (ps)
   * - SS
     - 369.6 to 405.6
     - 350.5 to 381.6
     - −103.0 to −26.1
     - 112.7 to 185.1
   * - TT
     - 264.8 to 286.8
     - 253.5 to 273.4
     - −86.6 to −40.5
     - 100.8 to 143.8
   * - FF
     - 204.8 to 220.6
     - 196.9 to 211.6
     - −72.8 to −43.0
     - 92.8 to 120.1

Setup and hold are taken at the ``duc_data`` port against the edge at the
``clk`` port, so a negative setup lets the data arrive after that edge. Each
range runs over the 320 ``dac_cell`` pins or the 128 ``duc_data`` pins. The
figures are at a clock slew of 0 ps and without load, and the clock to output
carries no on-chip variation (section Chip-level trial).

Each check of the read-back was seen to fail once on a bad copy of its view,
made from the views of release 1.0.
The abstract check failed on an abstract without ``scan_en`` (port has no
pin), on one with ``mute`` moved to the east edge, the M3 obstruction removed
and the M7 obstruction ending 3.54 um short of the east edge (three faults),
on one with ``dac_cell[5]`` and ``dac_cell[6]`` swapped and ``duc_valid`` on
M8 (two faults), and on one 0.432 um taller than the die (the size, every
north pin off its edge and every obstruction short of the top). The timing
view check failed on a Liberty view with its arcs moved to ``aclk`` (no arc
from ``clk`` to ``dac_cell``), and the netlist check on a SPEF without one net
(a driver with loads and no extracted wire).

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
     - 258.0
     - 30.0, 33.7
   * - SS
     - ``aclk``
     - 257.1
     - 21.2, 22.0
   * - FF
     - ``clk``
     - 153.8
     - 15.8, 17.5
   * - FF
     - ``aclk``
     - 150.5
     - 10.5, 10.9

Two rules for the chip came out of the trial on the release 1.0 layout, whose
figures the rest of this paragraph gives. First, the chip must propagate its
clocks into the block. With an ideal clock at the block's pin, OpenSTA
takes the block's registers as ideal too and leaves the insertion delay out of
every arc, so ``clk`` to ``dac_cell`` read 188.0 ps at SS instead of 469.3 ps.
Second, the 5 % cell delay derate of the chip must reach the block's
instance. The models' delay arcs (clock to output) are written without
on-chip variation, while their setup and hold arcs include it. Without the
derate the latest ``clk`` to ``dac_cell`` arc reads 447.0 ps at SS and the
earliest 386.4 ps, against 468.0 and 366.0 ps flat, so hold at the DAC would
read 20.3 ps too good. A cell delay derate does not apply to timing checks,
so the setup and hold arcs are not derated twice.

The worst slack of each port group in the first sign-off run of release 2.0
is given below in ps. The difference is the harness less the flat run, and the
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
     - 191.15
     - 165.12
     - 65.28
     - 45.28
     - 26.0, 20.0
     - 0.8, −1.1
   * - ``duc_data``, ``duc_valid``
     - FF
     - 313.03
     - 299.31
     - 26.80
     - 14.25
     - 13.7, 12.6
     - 0.9, −1.2
   * - ``obs_data``, ``obs_valid``, ``mute``
     - SS
     - 151.15
     - 125.12
     - 98.00
     - 78.08
     - 26.0, 19.9
     - 0.8, −1.1
   * - ``obs_data``, ``obs_valid``, ``mute``
     - FF
     - 273.89
     - 260.12
     - 34.77
     - 22.29
     - 13.8, 12.5
     - 1.0, −1.2
   * - ``dac_cell``
     - SS
     - 265.70
     - 289.18
     - 86.69
     - 103.69
     - −23.5, −17.0
     - −1.4, 1.0
   * - ``dac_cell``
     - FF
     - 369.60
     - 382.42
     - 35.03
     - 46.09
     - −12.8, −11.1
     - −1.6, 1.1
   * - AXI4-Lite inputs
     - SS
     - 580.36
     - 561.56
     - 45.60
     - 28.84
     - 18.8, 16.8
     - 0.4, −1.0
   * - AXI4-Lite inputs
     - FF
     - 695.43
     - 684.67
     - 17.33
     - 8.15
     - 10.8, 9.2
     - 0.3, −0.5
   * - AXI4-Lite outputs
     - SS
     - 414.50
     - 432.42
     - 83.51
     - 99.54
     - −17.9, −16.0
     - −0.8, 0.4
   * - AXI4-Lite outputs
     - FF
     - 620.68
     - 631.11
     - 38.28
     - 47.13
     - −10.4, −8.9
     - −0.7, 0.2
   * - ``scan_in``
     - SS
     - 146.01
     - 120.35
     - 70.17
     - 50.04
     - 25.7, 20.1
     - 0.5, −0.9
   * - ``scan_in``
     - FF
     - 267.05
     - 253.81
     - 30.09
     - 16.97
     - 13.2, 13.1
     - 0.4, −0.6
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
of the clock port. At SS these are 295.1 and 251.9 ps on ``clk``, against a
mean of 271.4 ps. The harness starts every budget at the mean. Inputs
therefore read 25.2 ps more setup slack and 21.1 ps more hold slack in the
harness at SS, and outputs 22.1 ps less setup slack and 18.0 ps less hold
slack. The offsets are smaller on ``aclk`` and at FF. Taken off, every group
agrees within 1.6 ps, which is left to the model's slew tables and to the
harness driving a lumped pin capacitance where the flat run drives the port
net. The block's own sign-off is thus stricter than the stated budgets on its
inputs and looser on its outputs by about this offset. A chip that keeps to
the budgets sees the harness figures.

The clock to output of the models agrees with the flat run within 1.4 ps at
SS and 1.6 ps at FF. At FF the view gives 243.0 ps for the latest ``clk`` to
``dac_cell`` arc and 196.9 ps for the earliest, against 241.4 and 195.8 ps
flat, so it holds the fast corner's arcs and not the slow corner's.

``make chip_harness`` fails when a port group other than ``scan_out`` is
untimed in the harness, when a group has fewer timed ports there than in the
flat run, when a slack differs from the flat run by more than 10 ps beyond the
edge offset, or when a clock to output differs by more than 10 ps. The bound
is well above the largest residual seen (1.6 ps), and far below the error of
a wrong view. On the release 1.0 layout the check was seen to fail on the SS
view read at FF (15 faults, such as a ``clk`` to ``dac_cell`` arc of 464.9 ps
against 254.1 ps flat) and on an SS view without the arcs of ``duc_valid``
(128 of 129 ports timed).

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
* Their area is the area of the cells, spares included (13,973 um\ :sup:`2`),
  not that of the outline.
* The TT view has not been tried in the harness.

Mapper paths
------------

``make mapper_report`` times the routed DEF with its SPEF in functional mode,
at SS and at FF in one session each, and writes
``build/handoff/mapper_report_SS.txt`` and ``mapper_report_FF.txt``, which
``mapper_report.txt`` joins. It takes the worst setup path into every end of
each group and the routed length of every net on those paths, from the
detailed routes. The hold slack is the worst of the hold paths into the same
ends. The path wire adds up the nets of one path, each in full with its
branches to other loads, and the median is taken over the 320 paths of a
group. The figures below are from the first sign-off run of release 2.0.

.. list-table::
   :header-rows: 1

   * - Paths
     - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Longest net (um)
     - Most wire on one path (um)
     - Median wire of a path (um)
   * - ``s5_code`` to ``position_bits``
     - SS
     - 150.8
     - 75.2
     - 93.9
     - 165.6
     - 113.4
   * - ``s5_code`` to ``position_bits``
     - FF
     - 492.1
     - 29.2
     - 93.9
     - 165.6
     - 113.1
   * - ``position_bits`` to ``output_bits``
     - SS
     - 342.1
     - 71.2
     - 99.0
     - 146.8
     - 70.3
   * - ``position_bits`` to ``output_bits``
     - FF
     - 578.6
     - 24.5
     - 99.0
     - 146.8
     - 70.3
   * - ``output_bits`` to ``dac_cell``
     - SS
     - 289.2
     - 103.7
     - 32.2
     - 38.3
     - 9.2
   * - ``output_bits`` to ``dac_cell``
     - FF
     - 382.4
     - 46.1
     - 32.2
     - 38.3
     - 9.2

The ``s5_code`` group starts at the 112 code registers of the eight lanes, and
every group ends at 320 pins. The wire figures differ between the corners only
where another path into an end is the worst one. In the route stage's report
the worst setup slack of the whole block at SS is 18.7 ps, in the correlators,
and the worst hold slack at FF is 7.7 ps, at the AXI4-Lite write data inputs,
so the mapper's paths are not the limit.

Changes in release 2.0
----------------------

Release 2.0 takes the saturation flags of release 1.1 into the RTL and adds
spare cells for metal-only ECOs, in a new layout of the block. The outline,
every pin, the pin order and the macro placement are those of release 1.0, and
the abstract is the release 1.0 file byte for byte, so a chip floorplan made
for release 1.0 takes release 2.0 unchanged. Release 1.1 was built as an ECO
on the routed database of release 1.0 (specification at commit ``ff2c171``,
section Release 1.1 ECO), and the ECO no longer builds from this branch.
Release 1.0 builds from commit ``9d523b6`` and release 1.1 from commit
``ff2c171``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 2.0
   * - ``ID``
     - 0x50440100
     - 0x50440110
     - 0x50440200
   * - ``SATURATION`` at 0x0010
     - reserved, reads as zero
     - one sticky flag per phase (interface document, section Saturation
       flags)
     - as in release 1.1
   * - ``clk`` insertion, all registers, SS (min, mean, max)
     - 253.9, 270.1, 276.6 ps
     - 254.2, 270.4, 277.5 ps
     - 260.3, 271.4, 283.3 ps
   * - ``clk`` insertion, all registers, FF
     - 151.6, 160.2, 164.6 ps
     - 151.9, 160.4, 164.8 ps
     - 153.4, 161.3, 169.3 ps
   * - ``aclk`` insertion, all registers, SS
     - 270.8, 272.3, 273.4 ps
     - 270.8, 272.4, 273.4 ps
     - 264.8, 265.7, 266.8 ps
   * - ``aclk`` insertion, all registers, FF
     - 157.1, 158.3, 159.6 ps
     - 157.1, 158.3, 159.6 ps
     - 153.7, 155.0, 155.8 ps
   * - lag of ``aclk`` behind ``clk``, at most
     - 21.1 ps
     - 21.4 ps
     - 30.8 ps
   * - lead of ``aclk`` before ``clk``, at most, functional and scan shift
     - 36.3 ps and 12.2 ps
     - 36.0 ps and 11.9 ps
     - 37.4 ps and 13.9 ps
   * - worst setup between the clocks, SS, ``clk`` to ``aclk`` and back
     - 186.3 ps and 182.9 ps
     - 97.1 ps and 100.9 ps
     - 175.4 ps and 168.6 ps

The 1.0 and 2.0 figures were read from ``build/handoff/clock_insertion.txt``
of the layout of commit ``15b0f5b`` and of the first sign-off run of release
2.0, and the 1.1 figures from ``build/eco/handoff/clock_insertion.txt`` of the
ECO layout of commit ``a9f335e``. The ``aclk`` tree now arrives about 6 ps
before the ``clk`` tree at SS, where in release 1.0 it arrived 2 ps after it,
and the bounds on the edge alignment are wider. Hold at FF still sets them.

The port budgets are unchanged, but the clock arrivals under them moved. At SS
the mean insertion delay of the ``duc_data`` registers rose by 14.4 ps (6.2 ps
at FF) and that of the AXI4-Lite registers fell by 6.2 to 6.7 ps (3.1 to 3.5 ps
at FF), while every other port group moved by at most 2.2 ps. In the chip-level
trial at SS the worst setup slack fell by 35.5 ps at the AXI4-Lite outputs (to
414.5 ps), by 27.5 ps at the observation inputs (to 151.2 ps) and by 11.8 ps at
``scan_in``, and rose by 19.9 to 30.0 ps at the other groups. The worst hold
slack at FF moved by at most 10.1 ps and is at least 17.3 ps (AXI4-Lite
inputs).

The block contains 78 groups of spare cells, 1,170 cells in all, which carry
no function until a metal-only ECO connects them. Each group holds two scan
flops, two each of NAND2, NOR2 and INV, one each of AOI22, OAI22, AO22, XOR2
and BUFx4, and two tie-low cells (specification, section Spare cells). Three
groups stand in each of the four lane channels, 14 along the south strip above
the output registers, and 52 on a grid of 17.09 x 17.76 um over the other
standard-cell rows, outside the macro keep-outs. A spare is named
``spare_<group>_<cell>``, where the group is ``x<X>y<Y>`` from its lower-left
corner in whole micrometres (``spare_x7y4_nand0``). Every logic input and each
flop's D pin is tied low, the logic outputs are left open, and every spare is
marked don't-touch, which keeps repair and resizing off them. The spare
flops are stitched into the scan chains and clocked from the ungated clock of
the registers around them, 153 from ``clk`` and 3 from ``aclk``, so they count
among the registers of the insertion delays above. The open outputs have no
wire in the SPEF, so the read-back lists 858 of them among the drivers without
annotation, none of which has a load. ``doc/spare_cells.csv`` lists every
spare with its group, cell, master, place and orientation. It is generated by
``scripts/spare_list.py`` from the routed DEF.

The first sign-off run of release 2.0 passed every check of the sign-off
command but the record of figures, which still held release 1.0's. With the
2.0 figures recorded, the release run of commit ``61de8c1`` rebuilt the same
routed DEF and GDS and ended in SIGNOFF PASS, so every figure above holds for
the release views.

Changes in release 2.1
----------------------

Release 2.1 adds ``CLIPPED``, bit 5 of ``STATUS``, and ``ID`` reads
0x50440210 (interface document, sections Registers and Clipping flag). The
bit is built from 25 of the spare cells and new wiring on M1 to M7 of the
routed release 2.0 database, so every cell, the fill, the clock trees, the
pins, the outline and M8 and M9 are those of release 2.0, and the abstract LEF
equals release 2.0's byte for byte. A chip that integrates release 2.0 takes
release 2.1 with the new GDS, netlist, SPEF and timing views, and no change
to its floorplan or power grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - ``ID``
     - 0x50440200
     - 0x50440210
   * - ``STATUS`` bit 5
     - reserved, reads as zero
     - ``CLIPPED``, read only, cleared by an accepted ``ARM`` and by
       ``rst_n``
   * - ``clk`` insertion, all registers, SS (min, mean, max)
     - 260.3, 271.4, 283.3 ps
     - 260.3, 271.4, 283.3 ps
   * - ``aclk`` insertion, all registers, SS
     - 264.8, 265.7, 266.8 ps
     - 264.8, 265.8, 266.8 ps
   * - worst setup between the clocks, SS, ``clk`` to ``aclk`` and back
     - 175.4 ps and 168.6 ps
     - 174.8 ps and 168.0 ps
   * - spare cells left
     - 1,170
     - 1,145 (``doc/spare_cells_2_1.csv``)

No insertion delay of a port group moved by more than 0.1 ps, and no port
slack of the chip-level trial by more than 0.05 ps at SS and FF, so the port
budgets and the bounds on the edge alignment of release 2.0 stand. The figures
were read from ``build/handoff/clock_insertion.txt`` and
``build/eco/handoff/clock_insertion.txt`` and the two chip-level trials of
the same build.

The ECO uses these spares (``doc/spares_used_2_1.csv`` gives each with its
place and role): the AO22 and a flop of groups ``x75y74``, ``x126y74``,
``x160y75`` and ``x212y75`` at the mouths of the lane channels, with NAND2,
NOR2 and INV cells of three of them; the buffer of ``x58y57``; a flop of
``x24y110``; both flops and eight gates of ``x24y57`` by the capture control;
and an AO22 and an inverter of ``x24y39`` and an AO22 of ``x24y21`` by the
read data registers. The used flops stay in their scan chains with their
clock and scan enable, and count among the registers above as before. Every
used spare stays don't-touch. ``doc/spare_cells_2_1.csv`` lists the 1,145
spares that remain, generated by ``scripts/spare_list.py`` from the 2.1 routed
DEF. 69 groups are still complete. Nine groups are partly used, and the
farthest standard cell from a complete group is now 29.2 um away, by the
register block, where a later ECO may need longer wires or the remaining cells
of those groups.
