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
The worst slacks of these paths on the layout of commit ``15b0f5b``, with the
uncertainty already taken off, are below. ``make handoff`` writes them to
``build/handoff/clock_insertion.txt`` with the insertion delays.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - ``clk`` to ``aclk``, setup and hold (ps)
     - ``aclk`` to ``clk``, setup and hold (ps)
   * - functional
     - SS
     - 186.3, 49.8
     - 182.9, 94.4
   * - functional
     - TT
     - 250.0, 30.3
     - 387.9, 57.6
   * - functional
     - FF
     - 287.1, 21.1
     - 502.7, 36.3
   * - scan shift
     - SS
     - 2610.7, 49.8
     - 2726.9, 43.2
   * - scan shift
     - TT
     - 2709.8, 30.3
     - 2799.8, 27.0
   * - scan shift
     - FF
     - 2761.5, 21.1
     - 2842.5, 12.2

The edge at ``aclk`` may therefore lag the edge at ``clk`` by at most 21.1 ps,
and lead it by at most 36.3 ps in functional mode and 12.2 ps in scan shift.
Hold at FF sets all three bounds.

The insertion delays from the clock ports to the registers below were
measured on the layout of commit ``15b0f5b`` with its extracted wires. The
delay of a register is the midpoint of the early and the late arrival of the
rising edge under the 5 % derates, which is how the port budgets count it.
It counts from the input of the driving cell that the constraints put in
front of every input port, clocks included (``BUFx2_ASAP7_75t_L``), which adds
12.3 to 15.4 ps ahead of the ``clk`` pin at SS and 7.8 to 9.1 ps ahead of the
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
     - 6152
     - 253.9, 270.1, 276.6
     - 190.1, 200.0, 205.2
     - 151.6, 160.2, 164.6
   * - ``clk``
     - ``duc_data``, ``duc_valid``
     - 129
     - 253.9, 259.1, 273.1
     - 190.4, 192.9, 202.5
     - 152.0, 155.2, 162.7
   * - ``clk``
     - ``obs_data``, ``obs_valid``, ``mute``
     - 130
     - 272.1, 273.4, 275.3
     - 200.9, 202.3, 204.3
     - 160.1, 161.8, 163.5
   * - ``clk``
     - ``dac_cell``
     - 320
     - 266.5, 270.3, 275.2
     - 197.6, 200.5, 203.3
     - 157.2, 160.6, 164.6
   * - ``clk``
     - ``scan_in``
     - 15
     - 259.8, 270.0, 275.3
     - 193.4, 200.1, 202.0
     - 155.4, 160.5, 162.6
   * - ``clk``
     - ``scan_out`` (scan shift)
     - 15
     - 259.5, 270.0, 276.0
     - 193.4, 200.1, 202.7
     - 155.5, 160.5, 163.2
   * - ``aclk``
     - all
     - 113
     - 270.8, 272.3, 273.4
     - 199.4, 200.7, 201.8
     - 157.1, 158.3, 159.6
   * - ``aclk``
     - AXI4-Lite inputs
     - 54
     - 271.1, 272.5, 273.4
     - 199.7, 200.8, 201.8
     - 157.4, 158.5, 159.6
   * - ``aclk``
     - AXI4-Lite outputs
     - 38
     - 270.8, 272.1, 273.4
     - 199.4, 200.5, 201.8
     - 157.1, 158.1, 159.6
   * - ``aclk``
     - ``scan_in``, ``scan_out`` (scan shift)
     - 1, 1
     - 272.0, 271.0
     - 200.4, 199.6
     - 158.1, 157.3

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
minimum delay, and the files take the same figures. On the layout of commit
``15b0f5b`` they are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, late and early (ps)
     - ``aclk``, late and early (ps)
   * - SS
     - 293.0, 247.2
     - 289.9, 254.8
   * - TT
     - 216.3, 183.7
     - 213.3, 188.0
   * - FF
     - 171.0, 149.4
     - 168.1, 148.5

Counted from the edge at its clock port, the chip may therefore take the
external delay plus the late insertion delay to deliver an input (``duc_data``
at SS: 365 + 293.0 = 658.0 ps), and it must hold the input for at least the
early insertion delay (247.2 ps). At an output the chip has the external delay
less the late insertion delay before the next edge at the clock port
(``dac_cell`` at SS: 330 − 293.0 = 37.0 ps), and the output holds for at least
the early insertion delay after an edge.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's top straps. Each net has
11 horizontal straps on M8, repeated every 10.8 um, and 11 vertical straps on
M9, repeated every 21.6 um, all 1.6 um wide. The chip's grid must
connect to these straps and must not route over the block. The static drop of
the chip's grid adds to the block's own, so the 3 % limit of each rail is
shared between them. The block's own drop was 1.09 % (7.61 mV) on ``VDD`` and
1.16 % (8.09 mV) on ``VSS`` in the fourth full sign-off run, on the layout of
commit ``15b0f5b`` (run record *Fourth full sign-off: clock slew limit, hold
margin and updated limits*).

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
``15b0f5b`` all six files agreed with their source within 0.001 ps. The check
was seen to fail on a copy of ``func_SS.sdc`` with the maximum delay of
``duc_data`` raised by 10 ps (129 ports 10.0 ps apart, while no clock's worst
slack moved), on one with ``obs_valid`` misspelled (port not found), and on
the source constraints themselves, which define the port-budget procedures.

The source constraints are timed in OpenROAD, on the same netlist read with
the LEF views. There the port-budget procedures find the SRAMs and leave them
out of each clock's mean, as in the layout flow and in sign-off. In OpenSTA
alone they count the ten SRAM clock pins in and pick another reference
register on ``clk``, whose late and early arrivals are 0.3 ps away at SS. Both
sessions read the clock gate views without their condition (section Clocks).

The worst slacks differ from those of the fourth full sign-off run, on the
same layout, by up to 5.9 ps, because sign-off extracts its own parasitics.
With that extraction in place of the SPEF, ``func_SS.sdc`` gives the
sign-off's worst setup and hold slack at SS exactly (20.6 and 22.9 ps).
``make handoff`` adds this comparison to the table when the report of a whole
sign-off run is at ``build/signoff/peterhead_dpd/report.json``.

The read-back gave these results on the layout of commit ``15b0f5b``:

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
       15.2 ps and hold slack of 22.9 ps in functional mode, and 543.4 ps
       and 22.9 ps in shift mode, with the clock gate views of section
       Clocks so that the registers behind the gates are timed

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``dac_cell``, late (ps)
     - ``clk`` to ``dac_cell``, early (ps)
     - ``duc_data`` setup (ps)
     - ``duc_data`` hold (ps)
   * - SS
     - 383.2 to 419.9
     - 362.5 to 402.6
     - −105.2 to 0.8
     - 104.2 to 184.5
   * - TT
     - 272.9 to 300.2
     - 260.4 to 288.0
     - −88.4 to −12.4
     - 83.4 to 144.2
   * - FF
     - 210.5 to 231.7
     - 201.5 to 222.7
     - −75.0 to −19.5
     - 73.6 to 121.7

Setup and hold are taken at the ``duc_data`` port against the edge at the
``clk`` port, so a negative setup lets the data arrive after that edge. Each
range runs over the 320 ``dac_cell`` pins or the 128 ``duc_data`` pins. The
figures are at a clock slew of 0 ps and without load, and the clock to output
carries no on-chip variation (section Chip-level trial).

Each check of the read-back was seen to fail once on a bad copy of its view.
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
     - 256.3
     - 30.7, 34.5
   * - SS
     - ``aclk``
     - 263.9
     - 20.9, 21.7
   * - FF
     - ``clk``
     - 152.6
     - 16.2, 17.8
   * - FF
     - ``aclk``
     - 153.9
     - 10.4, 10.8

Two rules for the chip came out of the trial. First, the chip must propagate
its clocks into the block. With an ideal clock at the block's pin, OpenSTA
takes the block's registers as ideal too and leaves the insertion delay out of
every arc, so ``clk`` to ``dac_cell`` read 188.0 ps at SS instead of 469.3 ps.
Second, the 5 % cell delay derate of the chip must reach the block's
instance. The models' delay arcs (clock to output) are written without
on-chip variation, while their setup and hold arcs include it. Without the
derate the latest ``clk`` to ``dac_cell`` arc reads 447.0 ps at SS and the
earliest 386.4 ps, against 468.0 and 366.0 ps flat, so hold at the DAC would
read 20.3 ps too good. A cell delay derate does not apply to timing checks,
so the setup and hold arcs are not derated twice.

The worst slack of each port group on the layout of commit ``15b0f5b`` is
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
     - 161.19
     - 135.60
     - 64.13
     - 41.77
     - 25.6, 22.4
     - 0.7, −1.1
   * - ``duc_data``, ``duc_valid``
     - FF
     - 288.03
     - 272.25
     - 24.89
     - 13.87
     - 15.8, 11.0
     - 0.9, −1.3
   * - ``obs_data``, ``obs_valid``, ``mute``
     - SS
     - 178.64
     - 153.01
     - 79.18
     - 56.77
     - 25.6, 22.4
     - 0.8, −1.1
   * - ``obs_data``, ``obs_valid``, ``mute``
     - FF
     - 282.66
     - 266.94
     - 27.76
     - 16.72
     - 15.7, 11.0
     - 0.9, −1.3
   * - ``dac_cell``
     - SS
     - 245.77
     - 268.89
     - 102.74
     - 122.11
     - −23.1, −19.4
     - −1.4, 1.0
   * - ``dac_cell``
     - FF
     - 355.76
     - 370.50
     - 41.69
     - 51.39
     - −14.7, −9.7
     - −1.5, 1.0
   * - AXI4-Lite inputs
     - SS
     - 553.08
     - 534.30
     - 54.33
     - 37.04
     - 18.8, 17.3
     - 0.2, −0.6
   * - AXI4-Lite inputs
     - FF
     - 683.92
     - 673.36
     - 18.41
     - 8.69
     - 10.6, 9.7
     - 0.2, −0.2
   * - AXI4-Lite outputs
     - SS
     - 450.03
     - 468.16
     - 106.02
     - 122.26
     - −18.1, −16.2
     - −0.9, 0.4
   * - AXI4-Lite outputs
     - FF
     - 630.53
     - 640.88
     - 48.40
     - 57.44
     - −10.4, −9.0
     - −0.7, 0.2
   * - ``scan_in``
     - SS
     - 157.82
     - 132.15
     - 59.46
     - 36.57
     - 25.7, 22.9
     - 0.8, −0.6
   * - ``scan_in``
     - FF
     - 260.78
     - 245.16
     - 23.61
     - 12.31
     - 15.6, 11.3
     - 0.8, −1.1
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
of the clock port. At SS these are 293.4 and 248.2 ps on ``clk``, against a
mean of 270.1 ps. The harness starts every budget at the mean. Inputs
therefore read 24.9 ps more setup slack and 23.5 ps more hold slack in the
harness at SS, and outputs 21.8 ps less setup slack and 20.4 ps less hold
slack. The offsets are smaller on ``aclk`` and at FF. Taken off, every group
agrees within 1.5 ps, which is left to the model's slew tables and to the
harness driving a lumped pin capacitance where the flat run drives the port
net. The block's own sign-off is thus stricter than the stated budgets on its
inputs and looser on its outputs by about this offset. A chip that keeps to
the budgets sees the harness figures.

The clock to output of the models agrees with the flat run within 1.4 ps at
SS and 1.5 ps at FF. At FF the view gives 255.6 ps for the latest ``clk`` to
``dac_cell`` arc and 202.3 ps for the earliest, against 254.1 and 201.3 ps
flat, so it holds the fast corner's arcs and not the slow corner's.

``make chip_harness`` fails when a port group other than ``scan_out`` is
untimed in the harness, when a group has fewer timed ports there than in the
flat run, when a slack differs from the flat run by more than 10 ps beyond the
edge offset, or when a clock to output differs by more than 10 ps. The bound
is well above the largest residual seen (1.5 ps), and far below the error of
a wrong view. The check was seen to fail on the SS view
read at FF (15 faults, such as a ``clk`` to ``dac_cell`` arc of 464.9 ps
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
* Their area is the area of the cells (13,805 um\ :sup:`2`), not that of the
  outline.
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
group. The figures below are from the layout of commit ``15b0f5b``.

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
     - 194.7
     - 66.1
     - 104.7
     - 197.6
     - 116.8
   * - ``s5_code`` to ``position_bits``
     - FF
     - 503.0
     - 26.2
     - 104.7
     - 197.6
     - 117.4
   * - ``position_bits`` to ``output_bits``
     - SS
     - 457.9
     - 72.5
     - 135.2
     - 153.3
     - 68.7
   * - ``position_bits`` to ``output_bits``
     - FF
     - 623.8
     - 25.9
     - 135.2
     - 153.3
     - 68.7
   * - ``output_bits`` to ``dac_cell``
     - SS
     - 268.9
     - 122.1
     - 34.0
     - 40.5
     - 9.3
   * - ``output_bits`` to ``dac_cell``
     - FF
     - 370.5
     - 51.4
     - 34.0
     - 40.5
     - 9.3

The ``s5_code`` group starts at the 112 code registers of the eight lanes, and
every group ends at 320 pins. The wire figures differ between the corners only
where another path into an end is the worst one. In the route stage's report
the worst setup slack of the whole block at SS is 14.6 ps, in the correlators,
and the worst hold slack at FF is 8.5 ps, at the AXI4-Lite write data inputs,
so the mapper's paths are not the limit.

Release 1.1
-----------

Release 1.1 is the release 1.0 block with the saturation flags added by an ECO
(specification, section Release 1.1 ECO). ``make eco`` builds its routed
database from that of release 1.0, and ``make signoff`` writes its views into
``build/eco/handoff/`` with the same read-back, SDC check and chip-level trial
as above. The outline, every pin and the abstract are those of release 1.0,
byte for byte, so a chip floorplan made for release 1.0 takes release 1.1
unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``ID``
     - 0x50440100
     - 0x50440110
   * - ``SATURATION`` at 0x0010
     - reserved, reads as zero
     - one sticky flag per phase (interface document, section Saturation
       flags)
   * - ``clk`` insertion, all registers, SS (min, mean, max)
     - 253.9, 270.1, 276.6 ps
     - 254.2, 270.4, 277.5 ps
   * - ``clk`` insertion, all registers, FF
     - 151.6, 160.2, 164.6 ps
     - 151.9, 160.4, 164.8 ps
   * - ``aclk`` insertion, all registers, SS and FF
     - 270.8, 272.3, 273.4 ps and 157.1, 158.3, 159.6 ps
     - 270.8, 272.4, 273.4 ps and 157.1, 158.3, 159.6 ps
   * - lag of ``aclk`` behind ``clk``, at most
     - 21.1 ps
     - 21.4 ps
   * - lead of ``aclk`` before ``clk``, at most, functional and scan shift
     - 36.3 ps and 12.2 ps
     - 36.0 ps and 11.9 ps
   * - worst setup between the clocks, SS, ``clk`` to ``aclk`` and back
     - 186.3 ps and 182.9 ps
     - 97.1 ps and 100.9 ps

The nine new flops join the ``clk`` tree's leaves and the ``aclk`` tree, so
the insertion delays of the port groups moved by at most 0.9 ps, and the
port budgets are unchanged. The paths from the flags to the read data are
single-cycle paths from ``clk`` to ``aclk``, and the ``SATURATION`` clear runs
from ``aclk`` to ``clk``. They lower the setup slack between the clocks but
not the alignment bounds, which hold at FF still sets. The figures come from
``build/eco/handoff/clock_insertion.txt`` of the ECO layout of commit
``a9f335e``.
