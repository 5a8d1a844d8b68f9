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

``clk`` and ``aclk`` each feed a tree inside the block, and every path between
them is timed as synchronous with one core period. The two ports must
therefore be driven from one source with their rising edges aligned. Any skew
between the ports adds to those paths. Inside the block the mean arrival of
``aclk`` is built to that of ``clk``.

The Liberty views hold the insertion delay from each clock port to the
registers. At an input slew of 20 ps, with the 5 % on-chip variation of the
constraints, the views of the layout of commit ``36dedbe`` gave these delays.
Later layouts move them by a few picoseconds, and ``make handoff`` writes the
views of the current layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, early to late (ps)
     - ``aclk``, early to late (ps)
   * - SS
     - 255.6 to 301.9
     - 257.2 to 266.8
   * - TT
     - 194.5 to 229.3
     - 192.2 to 199.2
   * - FF
     - 159.7 to 189.0
     - 153.4 to 158.8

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
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode, as used by the layout flow and sign-off

Each timing model is written in a session of its own with one corner loaded,
because with several corners loaded every model takes the slow corner's
delays. The models are written from a copy of ``func.sdc`` without its
``set_driving_cell`` line, since the model would otherwise count the input
driver into every arc, the clock port's included. All three models rest on
the typical-only SRAM view, derated by 10 %, so their arcs through the SRAMs
are estimates.

The SDC files source the port-budget procedures of the sign-off command
(``at_mean_arrival``), which set each port's delay from the mean clock arrival
of the loaded layout. They can be read only where that command is installed.

The read-back gave these results on the layout of commit ``3df408f``:

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - abstract
     - OpenROAD, with the technology LEF
     - 730 signal pins, equal to the port bits of the RTL top in name and
       direction, with ``VDD`` and ``VSS`` on M8 and M9 only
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
``clk`` port, so a negative setup lets the data arrive after that edge. Each
check of the read-back was seen to fail once on a bad copy of its view: an
abstract without ``scan_en`` (port has no pin), a Liberty view with its arcs
moved to ``aclk`` (no arc from ``clk`` to ``dac_cell``), and a SPEF without
one net (a driver with loads and no extracted wire).

The GDS is not read back here, because sign-off reads the same file. The
abstract and the timing models have not yet been used at a chip level, and
they have not been compared with flat timing of the chip.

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
