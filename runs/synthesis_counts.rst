Trial synthesis and cell counts
===============================

The full RTL was synthesized at each allowed correlator width to set
``CORR_WIDTH`` and the outline. Each run used the SS libraries, the
functional constraints and the settings of the synthesis step in ``tools/``,
at commit ``6310d3f`` (RTL as of ``a8e534a``)::

   make synth counts CORR_WIDTH=2     # and 4, 8

The counts below are standard cells of the flat netlist, split by instance
path. The ten SRAM macros (8,255.6 um2 by their Liberty area) are not
included. Synthesis leaves buffering, hold fixing and the clock tree to
layout, so the placed design will hold more cells than this.

Counts by unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - CORR_WIDTH 2
     - CORR_WIDTH 4
     - CORR_WIDTH 8
   * - datapath (input, pattern former, eight lookup lanes, mapper)
     - 3,918
     - 3,936
     - 3,932
   * - monitor, capture
     - 2,230
     - 2,279
     - 2,434
   * - monitor, west correlator bank
     - 6,311
     - 7,971
     - 11,075
   * - monitor, east correlator bank
     - 6,333
     - 8,014
     - 11,063
   * - control (AXI slave, registers, core access, reset synchronizers)
     - 2,500
     - 2,496
     - 2,503
   * - total
     - 21,292
     - 24,696
     - 31,007

.. list-table::
   :header-rows: 1

   * - Figure
     - CORR_WIDTH 2
     - CORR_WIDTH 4
     - CORR_WIDTH 8
   * - flops
     - 5,241
     - 5,603
     - 6,265
   * - clock gates
     - 10
     - 10
     - 10
   * - cell area (um2)
     - 3,243.6
     - 3,687.8
     - 4,598.6
   * - cell area with scan flops (um2, estimate)
     - 3,625.3
     - 4,096.0
     - 5,055.1
   * - SLVT cells
     - 4.9%
     - 5.4%
     - 8.8%
   * - setup slack at SS by the layout estimate (ps)
     - +5
     - +1
     - +5

The scan figure replaces the area of every ``DFFHQN`` flop by that of its
``SDFH`` twin of the same drive. The four flops of the asynchronous reset
synchronizers keep their cells.

Choice of CORR_WIDTH
--------------------

At a width of 8 the design has 31,007 cells, the value nearest the planned
50,000, so ``CORR_WIDTH`` is 8, which is also the RTL default. All three
widths are well under the plan, because the correlator banks came out at
22,000 cells against the 30,000 estimated, the datapath and control at half to
two thirds of their estimates, and capture as estimated. The correlator banks carry two thirds of the cells, and only
they and the capture unit grow with the width.

The outline follows from this count. At 48% utilization, the scan cell area
of 5,055 um2 and the macros' 8,427 um2 by their LEF outlines need a core of
about 28,100 um2, which at a 2:1 aspect is about 237 x 119 um, against the
250 x 125 um planned for 50,000 cells. The capture SRAMs (84 um) with their
keep-outs still fit the height.

Timing at synthesis
-------------------

Synthesis reports the clock met at all three widths by its estimate of the
layout (wires, clock tree, buffers at the ports and a 5% derate on top of the
constraints'). The same netlists were timed at SS under
``constraints/func.sdc`` with ideal clocks and no wires::

   NETLIST=build/flow/synth/peterhead_dpd.v sta -no_splash -exit scripts/netlist_timing.tcl

.. list-table::
   :header-rows: 1

   * - Clock
     - Slack, synthesis (ps)
     - Slack, cells only (ps)
     - Worst path
   * - ``clk``
     - +5 by the layout estimate, -7.2 with ideal clocks before buffering
     - +107.5
     - east bank ``cell_increment[23]`` to ``cell_total[23]``, 13 cells
   * - ``aclk``
     - +297 with ideal clocks before buffering
     - +390.3
     - ``u_core_access.acknowledge`` (``clk``) to ``u_axi_slave.s_axi_rdata``, 10 cells, a crossing with one core period

The longest paths of the RTL at CORR_WIDTH 8, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Start register
     - End register
     - Cells
     - Slack, cells only (ps)
   * - correlator banks
     - ``cell_increment``
     - ``cell_total`` (24-bit add and saturation loop)
     - 12 to 17
     - +107.5
   * - correlator banks
     - ``mask_residual``
     - ``cell_increment`` (sum of eight masked residuals)
     - 16 to 20
     - +116.0
   * - correlator banks
     - ``phase_step``
     - ``phase_increment`` (residual times code step, summed)
     - 22
     - +123.7
   * - lookup lanes
     - ``s4_sample``
     - ``s5_code`` (add, round, saturate)
     - 18
     - +160.1
   * - capture
     - residual SRAM read
     - ``word_residual`` (rounding to 8 bits)
     - 10
     - +209.6
   * - core access
     - ``result_select``
     - ``result_word`` (readback mux of 70 results)
     - 11 to 13
     - +203.5
   * - mapper
     - ``u_core_reset_sync.second_stage``
     - ``position_bits`` (synchronous reset)
     - 7
     - +247.7

The ten worst paths of ``clk`` all lie in the correlator banks, within 17 ps
of each other, and the layout estimate leaves them 5 ps. These paths are the first to watch after
placement. The mapper's worst path starts at the core reset synchronizer,
whose output reaches every register with a synchronous reset of the core
domain, so its tree is one of the largest nets after the clock.

What was not checked
--------------------

Timing here rests on estimated wires or none, on ideal clocks and on the
typical-only SRAM views derated by 10%, so every slack above is an estimate.
Hold was not judged at synthesis beyond noting that the input ports reach
their first registers with no cell between, which gives -15 ps of hold
against ideal clocks and leaves hold buffers to layout. The netlist at
CORR_WIDTH 8 was proved equal to the RTL (``make equiv``, 21 s), and the
early sign-off run on it passed its constraint checks. The widths 2 and 4
were counted and timed but not proved.
