East correlator bank guide over the empty east strip
=====================================================

The routed layout of commit ``3df408f`` leaves a strip about 20 um wide along
the east edge, under lane 7's table SRAM, nearly empty, and the south-east
corner sparse. The busiest routing tile (81 to 84 %) lies at (120.8, 73.0) um,
at the mouth of the second lane channel, and the worst setup paths are the
accumulator loops of the correlator banks. This run asked whether the east
bank's placement guide should be moved over the empty strip.

Cause
-----

The east bank's guide already reaches the core's east edge (x = 168.8 to
241.4 um). Its 11,040 cells (1,735 um2, 41 % of the guide) are drawn west by
the index and residual broadcast from the capture unit and by the readback
mux, so 80 % of them lie between x = 175.5 and 221.5 um. The west bank sits
the same way in its own guide, mirrored. The worst paths are short local
loops inside each bank (the add and saturation of one accumulator, or its
mask and increment registers), whose slack depends on how compactly the bank
is placed and not on the crowding at the channel mouth.

Trial
-----

The east guide's west edge was moved 10 um east (to x = 178.8 um), which
shifts the bank's cells 7 um east (median x 200.1 to 206.8 um) and fills the
strip. Both layouts were built from the same netlist and floorplan with four
threads, and judged at global route, before the route stage's repair. The
baseline holds the clock tree change of the same commit (SRAM clock buffers
beside their leaf buffers) and the hold margin of 5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - East guide moved
   * - setup WNS at SS on global routes (ps)
     - +14.4
     - +6.8
   * - hold WNS at FF on global routes, before repair (ps)
     - −4.5
     - −12.8
   * - global-route wire (um)
     - 442,770
     - 436,406
   * - busiest tile
     - 84 % at (120.8, 73.0) um
     - 83 % at (38.8, 41.0) um
   * - setup WNS at SS, routed and extracted (ps)
     - +18.3
     - +15.2
   * - hold WNS at FF, routed and extracted (ps)
     - +6.0
     - +4.9
   * - routed wire (um)
     - 370,242
     - 364,039

The moved guide saves 1.4 % of global-route wire and 1.7 % of routed wire, but
loses 7.6 ps of setup at global route and 3.1 ps after extraction, where the
worst path becomes an east bank loop (``phase_increment[0]`` to
``phase_total[0]``, +15.2 ps). The bank spread over a longer strip, so its
loops and mask fan-outs got longer wires. The busiest tile moved to the
capture column and stayed at 83 %, and hold before repair got 8 ps worse.

Decision
--------

The guide stays where it was, since the change gains wire only at a loss of
setup and hold slack. The empty strip is left to the router; no congestion
shows there or next to it. Figures are from the layout tool's own timing
(``build/flow/route/timing_global_route.rpt`` and ``timing.rpt`` of each
trial); no sign-off run was made on the trial.
