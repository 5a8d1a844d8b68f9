First routed layout and full sign-off
=====================================

The layout stages were run from the floorplan to the GDS on the netlist of the trial
synthesis at CORR_WIDTH 8 (31,007 cells), with the flow of commit ``27a1d4e``, four
threads a stage and eight for routing::

   make route PNR_THREADS=8
   make gds clock_report layout_picture_routed
   signoff run signoff/peterhead_dpd.toml --out build/signoff_full -j 8

The sign-off run took 20 minutes 11 seconds and 7.1 GB at its peak. It ended in
SIGNOFF FAIL with three failing checks (drc, electrical and record), and every other
check passed. The picture of this routed design is ``doc/layout_routed.png`` as of commit
``fe1a77c``, and the report's summary lines are in ``runs/first_full_pass_signoff.txt``.

Stages
------

Timing up to detailed placement is at SS with ideal clocks. From the clock tree on, both
SS and FF are loaded, setup is repaired at SS and hold at both corners. The route figures
are on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk setup at SS (ps)
     - aclk setup at SS (ps)
     - Hold at FF, clk / aclk (ps)
     - Overflow
     - Run time (s)
     - Peak memory (MB)
   * - place (global routes)
     - -8.4, one end
     - +297.6
     - not judged
     - 0
     - 13.3
     - 620
   * - detail_place (global routes)
     - +19.7
     - +290.6
     - not judged
     - 0
     - 10.4
     - 636
   * - cts (placement estimate)
     - +13.6
     - +179.3
     - +10.0 / +10.3
     - not routed
     - 22.2
     - 1,049
   * - route, global routes before hold repair
     - +12.8
     - +192.2
     - -2.2 / +5.1
     - 0
     -
     -
   * - route, extracted
     - +14.0
     - +176.9
     - +9.4 / +5.2
     - 0
     - 18.6
     - 1,473
   * - gds
     -
     -
     -
     -
     - 41.2
     - 524

No path fails setup or hold at either corner in the flow, so every TNS is 0. The router
ended with no marker. Global routing converged to no overflow, and the busiest tiles of
2.3 um reach 89 % over the south-west corner of the index memory, as at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells placed (no fill, decap or tap)
     - 35,698, of which 3,459 timing repair buffers and 351 clock buffers
   * - cell area
     - 5,485.3 um2
   * - utilization (cells, taps and macros over the core)
     - 49.9 %
   * - SLVT share
     - 5.7 %
   * - signal wire
     - 293,079 um, 5,241 um of it on M7
   * - static drop
     - 1.22 % (8.5 mV)
   * - power at TT over the workload
     - 71.0 mW, of which 62.6 mW in the SRAMs

Clock tree
----------

``clk`` has one tree of 333 buffers over the whole die. Each SRAM's clock pin was taken
off the net before the tree was built and then given a buffer of its own, driven from the
branch of the register leaf nearest to its pin. ``aclk`` has a tree of seven buffers in
the west region behind a chain of ten buffers by its pin. The figures below come from the
clock report (``make clock_report``) on the routed DEF with extracted parasitics, and the
port-register skew is taken against the clock's mean over all its registers, from which
the port budgets count.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clk latency, range and mean (ps)
     - 303 to 328, 313
     - 223 to 240, 230
     - 177 to 190, 182
   * - aclk mean minus clk mean (ps, target 30)
     - +6.6
     - +6.7
     - +4.9
   * - north registers, off their group's mean / clk's mean (ps)
     - 6.1 / 14.1
     - 9.7 (clk's)
     - 7.1 (clk's)
   * - south registers (ps)
     - 6.7 / 5.5
     - 5.3 (clk's)
     - 5.2 (clk's)
   * - west registers (ps)
     - 6.9 / 5.3
     - 5.6 (clk's)
     - 5.8 (clk's)
   * - AXI registers of aclk (ps)
     - 2.6 / 2.6
     - 2.8 (aclk's)
     - 3.1 (aclk's)
   * - worst slew on the tree (ps, limit 60 at TT)
     - 60.5
     - 44.9
     - 38.0
   * - worst slew at a register or SRAM clock pin (ps, target 50 at TT)
     - 42.4
     - 32.6
     - 28.1

Every group is within the 25 ps build target at SS and well inside the sign-off limit of
40.7 ps at every corner. Sign-off read a port skew of 13.5 ps and a clock-pin slew of
31.8 ps at TT. The worst slew on the tree is at the input of the buffer of the lane 7
table SRAM, whose branch wire is the longest. The trunks were first built with no repeater
closer than the tool's default, and their far ends reached 106 ps at SS on the estimate, so
the tree now has a repeater every 60 um at least.

At the clock tree the aclk chain was first sized to clk's mean on the placement estimate
and came out 32 ps late after extraction, because clk's tree was 38 ps faster extracted
than estimated, and its estimate on global routes was no closer. The chain now aims 30 ps
before clk's estimated mean, and landed within 7 ps at every corner.

Failing checks
--------------

**drc** (2 of 5 items failed)::

   fail rule/M7.W.2: 20 of 'Max. horizontal width of M7 : 640nm' at (121.77, 41.82) ...
   fail rule/V6.S.1-2-3: 13571 of 'Min. spacing between V6 : 45nm' at (129.66, 41.70) ...

Both come from the supply grid. The M6 and M8 straps of each net lie on the same lines
and are joined by via stacks through M7 along their whole overlap, so every pair of straps
leaves an M7 bar 239 um long and 0.27 um tall, twenty in all, which is a horizontal M7
wire well over the 0.64 um that the deck allows across M7. The same stacks place their V6
cuts 34 nm apart against 45 nm. The bars also block every vertical M7 track they cross,
which is why M7 carries only 5,241 um of signal wire, against the plan of keeping M7 for
the mapper's vertical nets. The next fix is to join M6 and M8 through M7 straps at a
sparse pitch under the M9 straps (0.544 um wide, as other ASAP7 grids here passed), with
the M6 to M7 cuts at a pitch of 0.34 by 0.08 um. That puts supply straps on M7, so the
Power section of the specification has to be revised with it.

**electrical** (3 of 13 items failed)::

   fail slew/func/SS: 38 pins over; worst u_core_access.u_merge_gate.u_icg/SE 0.3609 ns (at most 0.32)
   fail slew/shift/SS: 38 pins over; worst ... (same pins)
   fail port_buffers: 66 ports meet logic with no buffer or pad between: duc_valid,
        s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[12], s_axi_araddr[13] and 61 more

The 38 pins are the scan enable inputs of registers in the core access unit and the
capture unit and the buffers of the ``scan_en`` tree that feed them. That tree was sized
at detailed placement on estimated wires to the Liberty limit of 320 ps with no margin,
and the routed wires took it to 345 to 361 ps. The next fix is a slew margin on the design
repair at detailed placement and a second design repair on the global routes. The 66
ports reach gates directly. Ports that got a hold buffer or a repair buffer passed, the
others did not. The next fix is a buffer on every input and output port before the design
repair at detailed placement.

**record** (an error): ``runs/signoff.csv`` has no row yet. It is written by a run with
``--record`` once the layout passes the other checks.

Each miss is listed in ``signoff/pending`` with its figure.

Checks of the flow
------------------

The placement stages stop on an SDC name that matches nothing, an unconstrained endpoint,
a misplaced macro and a supply pin on no net. Each gate was seen to fail once in a scratch
copy of the repository, by ``make detail_place``:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stage and message
   * - ``duc_ready`` added to the ``duc_data`` port list of the SDC
     - place: 1 names match nothing (STA-0366, port 'duc_ready' not found)
   * - both ``set_output_delay`` lines of ``dac_cell`` removed
     - place: 640 unconstrained (320 outputs without output delay, and their ends)
   * - every macro 10 nm below its M4 track grid
     - place: 1,646 macro pins off the M4 tracks
   * - the VSS global connection limited to ``u_monitor.*``
     - place: 9,932 supply pins on no net

Two macros moved into each other are refused earlier by the floorplan's own
``place_macro`` (MPL-0041). The clock report was seen to fail once, on the routed layout
at SS with its port skew limit tightened to 1 % of the period (north registers 14.1 ps
against 8.1 ps, exit 1).

What was not checked
--------------------

Paths through the SRAMs rest on their typical-only view derated by 10 %, so their slacks
are estimates. The DRC deck ran on 65 of the die's 325 windows, as the sign-off command
chooses them. The SRAMs are black boxes in the GDS, checked by their LEF pins. No antenna
check applies, since the kit has no antenna rules. The decaps and fillers have no Liberty
view, so they take no part in timing or power.
