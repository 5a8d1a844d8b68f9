Second full sign-off: grid vias, port buffers and scan enable
=============================================================

The first full pass failed drc on the supply grid and electrical on the scan enable tree
and on unbuffered ports (``runs/first_full_pass.rst``). The three fixes below were tried on
a copy of the flow with partial sign-off runs (``--only drc,electrical,grid,ir,routing,lvs,clocks``),
then taken into the flow at commit ``5d6ef4d``, which also has the placement guides
(``runs/floorplan_guides.rst``). The layout was rebuilt from the floorplan and signed off
whole::

   make route PNR_THREADS=8
   make gds clock_report
   signoff run signoff/peterhead_dpd.toml --out build/signoff_full -j 8 --record

The run took 20 minutes 20 seconds and 7.4 GB at its peak. Every check passed, and the
only failures were the rows of ``signoff/pending`` under which nothing failed any more, so
the rows were removed. ``runs/signoff.csv`` holds the recorded figures, and the report's
summary lines are in ``runs/second_full_pass_signoff.txt``. A second whole run on the same
layout, at commit ``bc7bb2a`` without the pending rows, ended in SIGNOFF PASS with 29
checks passed and frozen, antenna, rebuilt, levels and faults not applicable (18 minutes
53 seconds, 6.1 GB).

Fixes
-----

**Grid vias (drc).** The M6 and M8 straps of each net overlap along the whole core, and
one via stack along the overlap left an M7 bar 239 um long (M7.W.2) with wide V6 cuts 34 nm
apart (V6.S.1-2-3). Split into single cuts every 1 um, the stacks passed those rules but
left M7 pads 32 nm tall (M7.W.5, 2,246 markers), because the wide-cut via rule has no M7
enclosure. With the wide-cut rule left out and single cuts every 0.5 um, each pad is
32 x 54 nm and the deck finds nothing beyond the stock rules. A first try that moved the
M8 straps off the M6 straps and joined them to M5 by short stacks dropped 6.6 % on VDD in
the layout tool's estimate and was dropped. M7 is now free between the pads, and carries
21,174 um of signal wire against 5,241 um before.

**Scan enable tree (electrical, slew at SS).** The layout tool computes no slew on a net
that case analysis holds constant, so its repairs left the ``scan_en`` tree at up to
361 ps against 320 ps. ``-case_ports`` alone buffered the net but still did not see its
slew (410 ps), and a limit of 40 um on every wire cost 204 ps of setup slack and was
dropped. The case is now lifted for the design repair at detailed placement (20 % slew
margin) and again on the global routes (10 %), and the SDC is read again after each.

**Port buffers (electrical).** ``buffer_ports`` puts a ``BUFx2_ASAP7_75t_L`` on every
input and output before the design repair at detailed placement (344 inputs and 375
outputs).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First pass
     - Second pass
   * - verdict
     - FAIL: drc, electrical, record
     - all checks pass; FAIL only on stale pending rows
   * - drc markers beyond the stock rules
     - 13,591
     - 0
   * - slew over the limit at SS
     - 38 pins, worst 361 ps
     - none
   * - ports without a buffer
     - 66
     - 0
   * - setup slack, func at SS
     - +19.9 ps
     - +25.5 ps
   * - hold slack, func at FF
     - +4.7 ps
     - +4.9 ps
   * - port skew, worst at any corner
     - 13.5 ps
     - 16.3 ps
   * - clock slew at register pins, TT
     - 31.8 ps
     - 31.4 ps
   * - static drop
     - 1.22 %
     - 1.16 %
   * - cell area
     - 5,485.3 um2
     - 5,541.4 um2
   * - standard cells placed
     - 35,698
     - 36,017
   * - signal wire
     - 293,079 um
     - 362,642 um
   * - power at TT
     - 71.0 mW
     - 71.4 mW

The wire grows with the placement guides, which spread the correlator banks over the whole
width.

Layout tool figures
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk setup at SS (ps)
     - Hold at FF, clk / aclk (ps)
     - Busiest tile
     - Run time (s)
     - Peak memory (MB)
   * - place (ideal clocks, global routes)
     - -51.7, 12 ends
     - not judged
     - 83 %
     - 14.2
     - 636
   * - cts (placement estimate)
     - +15.2
     - +10.1 / +10.1
     -
     - 20.3
     - 1,011
   * - route (extracted)
     - +18.6
     - +10.0 / +5.7
     - 79 %, no overflow
     - 25.2
     - 1,595
   * - gds
     -
     -
     -
     - 44.9
     - 527

The router ended with no marker. The clock tree has 430 buffers on ``clk`` and eight on
``aclk``, behind a chain of ten.

Clock report
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clk latency, range and mean (ps)
     - 308 to 334, 316
     - 225 to 244, 232
     - 177 to 194, 184
   * - aclk mean minus clk mean (ps, target 30)
     - +8.8
     - +7.4
     - +4.7
   * - north, south, west registers off clk's mean (ps, limit 40.7)
     - 16.7, 8.0, 16.5
     - 10.5, 6.5, 10.3
     - 7.4, 6.4, 7.2
   * - the same groups off their own mean at SS (ps, target 25)
     - 12.6, 4.3, 16.2
     -
     -
   * - AXI registers off aclk's mean (ps)
     - 2.0
     - 1.6
     - 1.4
   * - worst slew on the tree (ps, limit 60 at TT)
     - 77.5
     - 54.9
     - 46.5
   * - worst slew at a register clock pin (ps, target 50 at TT)
     - 45.0
     - 32.7
     - 26.9

Every sign-off figure of the clock report is met in both modes. The worst slew on the tree
is at the input of the lane 1 table SRAM's own buffer, whose branch wire is the longest:
54.9 ps at TT is under the limit, but 77.5 ps at SS is over 60 ps, so the slow corner does
not yet meet the slew limit everywhere on the tree. Feeding each SRAM buffer from a branch
nearer its pin is the next improvement.

What was not checked
--------------------

The DRC deck ran on a sample of the die's windows chosen by the sign-off command. Paths
through the SRAMs rest on their typical-only view derated by 10 %, so their slacks are
estimates.
