Placement guides from the floorplan
===================================

Without guides the placer packed the logic into the western two thirds of the core and
left the east end nearly empty (``runs/first_placement.rst``). The place stage now gives
global placement one guide for each region of the floorplan table: each lane pair's logic
in its channel and 12 um below its mouth, the west and east correlator banks either side of
the center, and the mapper's register bank in a 40 um column at the center, all between the
south strip and the north band. The guides are dropped after global placement, because the
legalizer keeps every cell outside a group out of its region, and the repair buffers belong
to none.

One layout with the guides was taken to routing, with the same netlist and settings as the
first full pass, and compared stage by stage. Placement is judged at global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without guides
     - With guides
   * - busiest congestion tile at global placement
     - 88 %, south-west corner of the index memory
     - 82 %, mouth of the second lane channel
   * - clk setup at global placement (SS, ideal clocks)
     - -8.4 ps, one end
     - -60.1 ps, 13 ends, TNS -462 ps
   * - clk setup after detailed placement
     - +19.7 ps
     - -3.7 ps, one end
   * - clk setup after the clock tree
     - +13.6 ps
     - +14.6 ps
   * - routed and extracted, clk setup at SS
     - +14.0 ps
     - +15.6 ps
   * - routed and extracted, hold at FF (clk / aclk)
     - +9.4 / +5.2 ps
     - +5.7 / +4.4 ps
   * - busiest tile on the final global routes
     - 89 %
     - 83 %
   * - global route wire length
     - 364,668 um
     - 434,541 um
   * - timing repair buffers after routing
     - 3,459
     - 3,841
   * - router markers
     - 0
     - 0

The guides relieve the tiles by the capture channel and spread the banks over the whole
width, as planned. What they cost is the readback path: the 13 failing ends at global
placement are all ``u_core_access.result_word`` bits, fed by the 70-input result mux from
both banks, which now has the east bank up to 190 um away. The design repair and the timing
repair at the clock tree recover it, and routed the block has 1.6 ps more setup slack than
before. Wire length grows by 19 %, and hold at FF is 3.7 ps tighter.

The guides were kept, since the layout now follows the floorplan at no loss of slack. The
readback mux is left to the placer. Its registers stay by the AXI pins as planned, and the
global placement slack of the readback path is the figure to watch.

Not checked: the clock report and the sign-off run on this layout. The figures above come
from the layout tool's own timing, at SS and FF.
