Third full sign-off: scan output gates, and RTL freeze
======================================================

The four-state reset run on the placed netlist showed ``scan_out[3]`` and
``scan_out[5]`` to ``scan_out[12]`` unknown after reset in functional
operation, because those chains end on data flops without a reset (such as
``obs_word`` and ``cell_increment``). The RTL drives every ``scan_out`` low,
so the layout differed from it at the ports in functional mode. The stitching
step now passes each chain's last flop through an AND gate with ``scan_en``
and a port buffer placed by hand, since port buffering passes by a port that
the functional case analysis holds constant. A first try without the buffer
failed the sign-off's electrical check::

   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

That run was stopped, the buffer was added, and the layout was rebuilt from the
stitching step and signed off whole at commit ``3df408f``, with the figures
recorded::

   make route gds clock_report
   signoff run signoff/peterhead_dpd.toml -j 8 --record --out build/signoff_final

The run took 20 minutes 41 seconds and ended in SIGNOFF PASS, with 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not applicable
(record wrote ``runs/signoff.csv``). The summary lines are in
``runs/third_full_pass_signoff.txt``. The project's own checks of ``make
signoff`` passed on the same layout: scan shift through all 16 chains (15 of
410 flops on ``clk``, one of 111 on ``aclk``), the reset run of the RTL, the
synthesized and the routed netlist with no unknown output, the floorplan, scan
and Vt rules on the routed DEF, and the clock report in both modes at SS, TT
and FF.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Second pass (``5d6ef4d``)
     - Third pass (``3df408f``)
   * - setup slack, func at SS
     - +25.5 ps
     - +21.5 ps
   * - hold slack at FF
     - +4.9 ps
     - +5.7 ps
   * - port skew, worst at any corner
     - 16.3 ps
     - 8.6 ps
   * - clock slew at register pins, TT
     - 31.4 ps
     - 28.7 ps
   * - static drop
     - 1.16 %
     - 1.16 %
   * - power at TT over the workload
     - 71.4 mW
     - 71.4 mW
   * - cell area
     - 5,541.4 um2
     - 5,530.5 um2
   * - placed cells, utilization
     - 36,017, 50.1 %
     - 35,822, 50.0 %
   * - SLVT share (own script)
     - 5.0 %
     - 6.0 %

The clock report on this layout puts the port-register groups at 6.4 ps
(north), 4.5 ps (south) and 8.9 ps (west) from their own means at SS, the AXI
registers at 1.2 ps, and ``aclk``'s mean within 1 ps of ``clk``'s. The worst
slew on the tree is 53.4 ps at SS and 41.5 ps at TT, at the inputs of the SRAM
clock buffers, and 30.1 ps at the register clock pins at TT.

A ``make signoff`` from a clean checkout of commit ``faf0fa4``, which adds
only the trace of the output gates to the floorplan and scan rules check,
rebuilt the layout from the RTL and gave SIGNOFF PASS with 29 checks passed,
the record check among them, and then passed every own check (6 steps, 30
minutes in all).

RTL freeze
----------

No sign-off result called for an RTL change: every failure of the three passes
was in the layout flow. The RTL is frozen as it stands at commit ``3df408f``,
unchanged since commit ``a8e534a``. From here on an RTL change needs a reason
from a report, a review or a failing test, and the outline (243.54 x
121.77 um) is held by goals in the sign-off configuration.

Open after this run
-------------------

- Hold at FF is thin (+5.7 ps), and the slacks through the SRAMs rest on their
  typical-only view derated by 10 %, so they are estimates.
- The SRAM clock buffers' inputs reach 53.4 ps of slew at SS, close to the
  60 ps that sign-off allows at TT.
- Two control mutants survive (an SRAM chip enable of lane 1 and of the index
  memory stuck at 1). Each only reads the SRAM in idle cycles, which no port
  shows, so no test can catch it; the sign-off's rule for idle RAM pins did
  not set them aside.
- The design has 30,986 logic cells against the 50,000 of the first estimate,
  at the largest correlator width that the architecture allows.
