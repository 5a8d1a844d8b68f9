First placement
===============

The layout stages were run from the floorplan to detailed placement on the
netlist of the trial synthesis at CORR_WIDTH 8 (31,007 cells), four threads a
run::

   make detail_place check_floorplan layout_picture

This run set the outline, the strap pitches of the power grid and the
placement density. Timing is at SS with the functional constraints (5% OCV,
25 ps setup uncertainty, SRAMs derated by 10%) and ideal clocks, so every
slack here is an estimate before the clock tree.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 243.54 x 121.77 um
   * - core
     - 239.22 x 117.45 um (435 rows), 2.16 um inside the die
   * - utilization at floorplan, scan flops counted
     - 47.98% (5,055.1 um2 of cells, 8,426.9 um2 of macros)
   * - west column, capture channel between pin edges
     - 52.00 um, 18.56 um
   * - lane channel between pin edges
     - 13.37 um, 9.37 um of rows after the keep-outs, about 4.7 um a lane
   * - utilization after placement, taps and repair buffers included
     - 48.8%, and 29.1% of the row area

Power grid
----------

The first grid had M5 straps of each net every 10.8 um. Its drop estimate
after placement (0.25 toggles a cycle on data nets, 3 mW a table SRAM, 2 mW a
capture SRAM) showed its worst points at the tops of the lane channels: the
macro grids take the core straps out of the keep-outs along a channel's
edges, so the rows of a channel were fed from one side only. A first reading
of 3.4% on VSS, in the capture channel, came from a clock gate charged with
the power of its whole unbuffered gated clock net. The analysis now counts a
clock gate with its own power, since the tree's buffers will spread the rest
over the bank.

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 and M8 pitch
     - VDD drop
     - VSS drop
   * - 10.8 um
     - 10.8 um
     - 1.77%
     - 1.82%
   * - 7.2 um
     - 10.8 um
     - 0.87%
     - 2.43%
   * - 5.4 um
     - 21.6 um
     - 4.28%
     - 2.26%
   * - 5.4 um (kept)
     - 10.8 um (kept)
     - 0.81%
     - 1.07%

Every pitch was placed and analysed in full. The kept grid leaves the drop
at about a third of the 3% limit, which covers a busier workload than the
assumed activity.

Placement
---------

Global placement at a density of 0.60 left no tile of the congestion map
(4 x 4 gcells, about 2.3 um) over capacity. The busiest, 88%, lie over the
south-west corner of the index memory, where the capture channel's wires turn
east. The router's own figure is 121% of easy capacity at its tightest, at
the mouth of the third lane channel, with 0.6% of the die over 100%. The density was kept. The DAC output
registers end 2.1 to 7.2 um from their pins. The placer packed the logic
into the western two thirds of the core (under 2% of the cell area lies east
of x = 175 um) and left the channel of lanes 6 and 7 nearly empty. The read
data of lanes 2 to 5 reach their loads within 8 um (median, in x), those of
lanes 0, 1, 6 and 7 over 37 to 70 um, and up to 99 um for lane 7. The read
paths afford it: the worst from any table SRAM, to the readback register,
keeps 105 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Global placement
     - Detailed placement, on global routes
   * - ``clk``
     - WNS -8.4 ps, TNS -8.4 ps, one end
     - worst slack +19.8 ps, no failing end
   * - ``aclk``
     - no failing end
     - worst slack +290.6 ps

At global placement the only failing end is an east-bank ``cell_increment``
register. Its path starts at a ``cell_mask`` register that drives eight loads
and 12.9 fF at 166 ps of slew before repair, then runs through the sum of
eight masked residuals (13 cells, mostly full adders). After repair the worst
``clk`` path is the west bank's ``phase_step`` to ``phase_increment``, 22
cells of residual times code step and its sum, with no net over 6 fF. Both
are set by the logic depth of the correlator's increment stage, as the
synthesis record foresaw, and not by the floorplan.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time (s)
     - Peak memory (MB)
   * - floorplan
     - 1.5
     - 254
   * - scan_swap
     - 1.1
     - 240
   * - pins
     - 1.2
     - 235
   * - tapcell
     - 1.1
     - 244
   * - pdn
     - 1.8
     - 279
   * - place
     - 11.7
     - 609
   * - scan_stitch
     - 1.3
     - 308
   * - detail_place
     - 8.8
     - 636

Other results
-------------

* 32,523 standard cells after placement, 6.8% of them SLVT.
* 16 scan chains: 15 on ``clk`` of 410 flops and one on ``aclk`` of 111,
  the whole ``aclk`` domain.
* ``check_floorplan`` passed all seven checks, and ``slvt_share`` passed.
* The placed netlist was proved equal to the RTL with ``scan_en`` at 0 in
  21 s.
* The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with lock,
  placement (taps), constrained, exceptions and sdc passed.

What was not checked
--------------------

Hold, the clock tree, port skew and clock slew, routing, DRC, the fast
corner and the shift mode were not judged. The drop figures come from the
layout tool's own analysis at SS with assumed activity and no clock tree,
not from the sign-off analysis at the typical corner with the workload's
activity.
