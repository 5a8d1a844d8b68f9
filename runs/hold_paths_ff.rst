Worst hold paths at FF
======================

``make hold_paths`` times the routed layout of commit ``15b0f5b`` with its
extracted parasitics at FF and at SS, in each mode, and lists the ten worst
hold paths, one per endpoint, with any SRAM on them. The figures below are
from that report (``build/flow/hold_paths/``). It reads the flow's SPEF, so
its slacks can differ by a few tenths of a picosecond from the sign-off
command's own extraction.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - Rank
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Clocks
     - SRAM on the path
   * - 1
     - 8.7
     - ``s_axi_wdata[21]``
     - ``u_axi_slave.access_wdata[21]$_DFFE_PP_/D``
     - ``aclk``
     - no
   * - 2
     - 8.9
     - ``s_axi_wdata[26]``
     - ``u_axi_slave.access_wdata[26]$_DFFE_PP_/D``
     - ``aclk``
     - no
   * - 3
     - 8.9
     - ``s_axi_wdata[25]``
     - ``u_axi_slave.access_wdata[25]$_DFFE_PP_/D``
     - ``aclk``
     - no
   * - 4
     - 9.1
     - ``s_axi_wdata[29]``
     - ``u_axi_slave.access_wdata[29]$_DFFE_PP_/D``
     - ``aclk``
     - no
   * - 5
     - 9.5
     - ``s_axi_wdata[28]``
     - ``u_axi_slave.access_wdata[28]$_DFFE_PP_/D``
     - ``aclk``
     - no
   * - 6
     - 9.6
     - ``s_axi_wdata[24]``
     - ``u_axi_slave.access_wdata[24]$_DFFE_PP_/D``
     - ``aclk``
     - no
   * - 7
     - 9.8
     - ``s_axi_wdata[19]``
     - ``u_axi_slave.access_wdata[19]$_DFFE_PP_/D``
     - ``aclk``
     - no
   * - 8
     - 10.0
     - ``u_core_access.table_select[5]$_DFF_P_/QN``
     - ``u_datapath.u_pattern.s2_code[16]$_SDFF_PP0_/SI``
     - ``clk``
     - no
   * - 9
     - 10.2
     - ``u_monitor.u_east_bank.mask_residual[3][1]$_DFF_P_/QN``
     - ``u_monitor.u_east_bank.mask_residual[4][7]$_DFF_P_/SI``
     - ``clk``
     - no
   * - 10
     - 10.3
     - ``s_axi_wdata[2]``
     - ``u_axi_slave.access_wdata[2]$_DFFE_PP_/D``
     - ``aclk``
     - no

Scan shift mode
---------------

Ranks 1 to 7 are the same AXI write data paths as in functional mode, with
the same slacks, since both modes hold the AXI ports to the same budget.

.. list-table::
   :header-rows: 1

   * - Rank
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Clocks
     - SRAM on the path
   * - 1 to 7
     - 8.7 to 9.8
     - as in functional mode
     - as in functional mode
     - ``aclk``
     - no
   * - 8
     - 10.3
     - ``s_axi_wdata[2]``
     - ``u_axi_slave.access_wdata[2]$_DFFE_PP_/D``
     - ``aclk``
     - no
   * - 9
     - 10.4
     - ``s_axi_wdata[3]``
     - ``u_axi_slave.access_wdata[3]$_DFFE_PP_/D``
     - ``aclk``
     - no
   * - 10
     - 10.4
     - ``s_axi_bready``
     - ``u_axi_slave.s_axi_bvalid$_SDFFE_PP0P_/D``
     - ``aclk``
     - no

Cause
-----

The thinnest hold paths run from the AXI input ports to their first
registers. Their minimum input delay is 0 against the mean clock arrival, so
their hold slack is the input buffer and wire less the spread of the AXI
registers' arrivals, the hold time and 8 ps of uncertainty. The route stage
repairs hold to 10 ps on global routes, and extraction took back about 1 ps of
that. The next paths are scan hops between neighbouring flops.

SRAMs
-----

No SRAM lies on any of the twenty paths, so the typical-only SRAM view enters
none of them. The SRAM paths have their own margins (specification, section
SRAM views and hold), which the same report judges:

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional mode
     - Scan shift
     - Margin
   * - worst hold into an SRAM input, SS
     - 92.8 ps
     - 92.8 ps
     - 20 ps
   * - worst hold into an SRAM input, FF
     - 20.4 ps
     - 20.4 ps
     - none (the view is pessimistic at FF)
   * - worst hold from an SRAM output, FF
     - 179.9 ps
     - 201.6 ps
     - 32 ps

The worst path into an SRAM is the capture unit's ``capturing`` register to
the index memory's write enable, and the worst from an SRAM is the index
memory's output into ``word_index``. In scan shift only 100 of the 868 SRAM
input pins are timed for hold, because OpenSTA passes no clock edge through a
clock gate whose test enable is held at 1; the functional mode times 820 of
them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``3df408f``
     - Layout of ``15b0f5b``
   * - worst hold at FF, this report
     - 6.0 ps (``s_axi_wdata[18]``)
     - 8.7 ps (``s_axi_wdata[21]``)
   * - hold margin of the route stage's repair
     - 5 ps
     - 10 ps
   * - worst hold into an SRAM input, FF
     - 17.6 ps
     - 20.4 ps
   * - worst hold from an SRAM output, FF
     - 172.0 ps
     - 179.9 ps

The report was seen to fail on a missing SPEF and on an SDC without clocks
(exit 2, no report written), and its margin checks with both SRAM margins set
to 500 ps in the environment (``HOLD_SRAM_INPUT_MARGIN_PS``,
``HOLD_SRAM_OUTPUT_MARGIN_PS``)::

   SRAM output margin at FF: 179.9 ps against 500 ps, FAIL
   SRAM input margin at SS: 92.8 ps against 500 ps, FAIL
