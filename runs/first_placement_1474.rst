First placement at 678.1 ps
===========================

The folded release 2.1 RTL (commit ``bae9605``, 31,051 cells synthesized at
813.8 ps, as the 2.1 patched copy) was synthesized again under the
constraints of the 1.47456 GHz grade and taken through the release 2.0 flow,
spare stage included, to detailed placement, four threads a run::

   make detail_place path_classes

Timing is at SS with the functional constraints at 678.1 ps (5% OCV, 25 ps
setup uncertainty, SRAMs derated by 10%) and ideal clocks. The layout tool's
own figures use global-route parasitics. The path classes come from
``make path_classes``, which times the placed DEF in OpenROAD with
placement-estimated wires, so its slacks differ from the layout tool's by up
to 25 ps. Logic is the sum of the cell arcs of the worst path (clock to output
of its launching register included) and wire the sum of its net delays.

.. list-table:: Worst path of each class after detailed placement
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Failing ends
     - Logic (ps)
     - Wire (ps)
     - Worst path
   * - correlator feed
     - -6.8
     - 7
     - 629.6
     - 6.2
     - ``mask_residual`` to ``cell_increment``, east bank
   * - correlator loop
     - +2.4
     - 0
     - 607.2
     - 1.4
     - ``cell_increment`` to ``cell_total``
   * - capture
     - +49.7
     - 0
     - 570.0
     - 2.4
     - ``capturing`` to ``remaining``
   * - mapper
     - +45.7
     - 0
     - 499.6
     - 59.0
     - core reset copy to ``output_bits`` (synchronous reset)
   * - lookup
     - +29.8
     - 0
     - 579.3
     - 1.7
     - ``s4_correction`` to ``s5_code``, lane 3
   * - crossings, clk to aclk
     - +117.0
     - 0
     - 51.3
     - 9.3
     - scan input to the ``aclk`` reset synchronizer's scan pin
   * - crossings, aclk to clk
     - +128.0
     - 0
     - 429.9
     - 71.0
     - ``request`` to a lane's saturation flag
   * - AXI and readback
     - -20.2
     - 2
     - 588.3
     - 62.0
     - ``result_select`` to ``result_word``
   * - SRAM reads
     - +34.0
     - 0
     - 501.3
     - 84.5
     - lane 7 table SRAM to ``response_data``
   * - SRAM writes
     - +13.3
     - 0
     - 304.8
     - 284.9
     - ``table_wdata`` to the lane 7 table SRAM
   * - input ports
     - -25.7
     - 5
     - 127.6
     - 62.8
     - ``scan_in[2]`` to a flop at the head of a chain in the east bank
   * - output ports
     - +140.9
     - 0
     - 180.4
     - 1.8
     - ``output_bits`` to ``dac_cell``

The layout tool's own report gave -44.5 ps (TNS -196.6 ps, 15 failing ends),
all of them in the readback (``result_select`` to ``result_word``, from -44.5
to -4.3 ps) and the correlator feed (``cell_increment`` of both banks, down to
-5.4 ps)::

   u_core_access.result_word[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  622.48  667.00  -44.52 (VIOLATED)
   u_core_access.result_word[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  623.39  664.55  -41.16 (VIOLATED)
   u_monitor.u_west_bank.cell_increment[25][9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  629.19  634.55   -5.37 (VIOLATED)

Causes
------

Readback. The 7-bit ``result_select`` register fans out to both correlator
banks, where each decodes it 35 ways. The worst path spends 250 ps in that
decode and its buffering (a NAND2 with 146 ps of output slew, an OR2 driving
24 loads) before the AND-OR mux of 35 results a bank and the OR of the two
banks. The decode does not depend on anything that arrives after the request
is taken, so it can move ahead of the register.

Correlator feed. Each residual of the mask stage drives the masking gate of
all 31 cells' sums (a BUFx6f and a NOR2 with 109 ps of input slew, 136 ps
together), ahead of a tree of full adders with a ripple carry at its end.
Synthesis timed the class at +2.5 ps; placement lost the rest.

Input ports. In the functional mode the scan inputs carry the 405 ps budget of
any other input, which leaves 248 ps at 678.1 ps for the wire to the head of a
chain. The chains are stitched by location, so a head can lie across the die.
Repair buffers the wire after the clock tree.

The other classes had room at placement.

Routed and sign-off figures of the same layout
----------------------------------------------

The unchanged RTL was also taken through the clock tree and routing
(``make route``), to see what repair leaves. The layout tool gave +3.4 ps of
setup at SS and +10.0 ps of hold at FF. A sign-off run of
``signoff/peterhead_dpd_1474.toml`` with ``--only slack,clocks,electrical``
on that layout passed every slack item (setup +10.2 ps at SS, hold +8.3 ps at
FF) and failed ``electrical``::

   fail slew/func/SS: 1 pins over; worst scan_out_buffer_15/Y 0.3434 ns (at most 0.32)

The port buffer of scan chain 15 stood beside the chain's last flop, with
up to 200 um of wire to its port, and is don't-touch, so repair could not
buffer that wire. The buffer now stands at its port.

SLVT share on the routed DEF: 10.7% of 39,403 cells.

Fixes
-----

Both causes were fixed in the RTL in one batch, recorded in
``attempt_1_1474.rst``: the result select decoded into 70 enable registers as
the request is taken, and each mask-stage residual held in one copy for each
group of eight cells.
