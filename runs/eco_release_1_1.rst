Release 1.1: saturation flags as an ECO
=======================================

Release 1.1 adds ``SATURATION`` as an ECO on the routed database of release
1.0 (``make eco``, ``flow/eco.tcl``). The patched RTL was synthesized for
reference only. The layout stage took the 1.0 routed database, added the
mapped delta logic and nine scan flops, repaired only new nets and routed
again only the nets whose pins changed. Each stage ran in under a minute at
four threads. The figures below are from commit ``a9f335e`` unless a line
names another.

Trials
------

The first trial repaired hold with the 1.0 margin of 10 ps across the whole
design and added 127 hold buffers, almost all on 1.0 paths that the global
routes put at 9.88 ps::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |   9.880 |   0.000 | u_axi_slave.access_wdata\[2\]$_DFFE_PP_/D
       final |       0 |     127 |            0 |    +0.1% |  10.019 |   0.000 | u_monitor.u_east_bank.mask_residual\[6\]\[1\]$_DFF_P_/SI

Those endpoints pass sign-off at 7.85 ps, and buffering them only moves 1.0
logic. The stage now holds every 1.0 cell and net while it repairs, so that
only new nets are buffered, and leaves 1.0 endpoints to the timing after the
route (E3).

The same trial missed setup on three flags, the worst by 28.7 ps at SS::

   u_core_access._1519_/Y (AND3x2_ASAP7_75t_R)       636.3   request start
   eco_logic_053_/Y (AND2x2_ASAP7_75t_R)             693.8
   eco_logic_054_/Y (INVx1_ASAP7_75t_L)              734.7
   eco_logic_055_/Y (OR2x2_ASAP7_75t_L)              789.5
   eco_logic_067_/Y (OA21x2_ASAP7_75t_R)             883.4   15.7 fF across the die
   eco_logic_088_/Y (AO32x1_ASAP7_75t_R)            1011.7
   u_datapath.u_lane6.saturation$_SDFFE_PP0P_/D     1016.2   required 987.4

The clear starts from the core's request start, which the 1.0 logic produces
at 636 ps, and crosses the die unbuffered, since its slew was within the
Liberty limit. A setup repair of the new nets with 10 ps of margin followed
the slew repair, and the worst flag now has +51.2 ps at SS.

The ECO netlist then failed the equivalence check against the patched RTL.
A simulation of both netlists on biased random register states traced the
difference to the eight flags alone: the delta logic used the mute flop's
inverted output with the wrong polarity, so muted words set the flags and
unmuted ones did not. After the fix, the equivalence check proved the ECO netlist equal in
22 s.

The sign-off command's design check failed on the bench::

   FAIL  design       13 of 14 items passed, 118 s
           fail bench/runs: 16 runs (at most 12)

The four saturation runs now run as one (``+test=saturation``, 11,551
cycles), and two of the three capture runs share one (``+delays=8,4095,1,2054``).
Every run passes under both simulator builds. The reset check failed on the
1.0 testbench's ID value, which ``eco/xcheck.patch`` now updates, adding a
``SATURATION`` read after reset.

Result
------

``signoff run signoff/peterhead_dpd_eco1.toml --record`` on the ECO layout
(excerpt)::

   PASS  frozen       4 of 4 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  slack        42 of 42 items passed, 216 s
   PASS  electrical   13 of 13 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 1294 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS peterhead_dpd-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - cells added, moved, removed, resized
     -
     - 84, 0, 0, 0 (bound 113, 0, 0, 0)
   * - nets routed again
     -
     - 205 by sign-off, 178 whose pins changed (bound 256)
   * - fill and decaps taken out, put back as they were
     -
     - 2,111, 2,002
   * - placed cells
     - 35,773
     - 35,857
   * - cell area
     - 5,549.8 um2
     - 5,559.9 um2
   * - wire
     - 372,042 um
     - 375,715 um
   * - power at TT over the workload (estimate)
     - 71.3 mW
     - 71.3 mW
   * - static drop (estimate)
     - 1.16 %
     - 1.16 %
   * - coverage, lines and branches
     - 100 %, 98.6 %
     - 100 %, 98.7 %
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20

Sign-off's slack at every corner and mode, before (the 1.0 layout of
``15b0f5b``) and after (ps):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - ECO
     - Worst endpoint after
   * - setup, functional, SS
     - 20.61
     - 20.72
     - ``u_monitor.u_west_bank.phase_increment[0][12]``
   * - setup, functional, TT
     - 203.36
     - 202.77
     - ``u_monitor.u_east_bank.cell_increment[9][5]``
   * - setup, functional, FF
     - 244.75
     - 244.71
     - ``u_monitor.u_east_bank.cell_total[10][7]``
   * - hold, functional, SS
     - 22.90
     - 22.90
     - ``u_monitor.u_east_bank.cell_increment[27][10]``
   * - hold, functional, TT
     - 14.83
     - 14.83
     - same
   * - hold, functional, FF
     - 7.85
     - 7.84
     - ``u_axi_slave.access_wdata[21]`` from ``s_axi_wdata[21]``
   * - output setup and hold, functional, SS
     - 269.01, 121.71
     - 269.52, 121.58
     - ``dac_cell[289]``, ``s_axi_rdata[26]``
   * - output hold, functional, FF
     - 52.78
     - 52.57
     - ``dac_cell[209]``
   * - setup, scan shift, SS
     - 673.79
     - 673.50
     - ``u_core_reset_aclk_sync.first_stage``
   * - hold, scan shift, FF
     - 7.85
     - 7.84
     - ``u_axi_slave.access_wdata[21]``

The untouched west input path of E3 moved by 0.01 ps, and no endpoint of
release 1.0 failed, so no further repair round was needed. The new paths are
far from the worst, by the stage's own timing on its extracted parasitics:
the flags have +51.2 to +133.0 ps of setup at SS and +48.3 to +89.4 ps of hold
at FF, and the request flag +1,155.5 and +51.5 ps. Each flag's output slews
at most 98.8 ps at SS (lane 0, its scan hop and one read term); lane 7's flag
feeds a ``BUFx3`` beside it, which carries the net to the register block, and
slews 21.6 ps (E4).

The frozen check passed with no exception, and fill and decaps need none
(E1): 2,002 of the 2,111 cells taken out went back under their names, and the
109 that a new cell overlapped were replaced by fill of the remaining gaps.

Own checks on the ECO layout
----------------------------

All ran from ``make`` on the ECO layout with the patched sources:

* scan shift through all 16 chains of the ECO netlist, 575 cycles, 0 failing;
  the flags lengthen the two chains through the lanes from 410 to 413 and 415
  flops, and the request flag the ``aclk`` chain from 111 to 112;
* the four-state reset run of the patched RTL and the ECO netlist, with ID
  0x50440110 and ``SATURATION`` 0 after reset, 0 unknown values;
* the SRAM enable check of the patched RTL and the ECO netlist, seven runs;
* the floorplan, pin order, scan and Vt rules against the 1.0 floorplan;
* the clock report at SS, TT and FF in both modes: every sign-off figure met;
* the hold path report: SRAM input margin 93.4 ps against 20 ps at SS, output
  margin 179.9 ps against 32 ps at FF;
* the hand-off views with their read-back, the SDC check and the chip-level
  trial (``build/eco/handoff``); the abstract is byte for byte that of 1.0,
  and the mapper's paths have +194.6 ps of setup at SS and +25.9 ps of hold
  at FF.

The surviving control mutant of the sign-off command's check is 103, lane 1's
table enable held at 1, which changes no port. The own enable check on the
patched RTL with that mutant in lane 1 alone reported 5,006 errors in the
workload run, while the testbench alone passed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``ff2c171``, with an empty build folder, passed all 21 steps in 76 minutes:

* release 1.0 rebuilt from the RTL and signed off again with ``--release``
  (SIGNOFF PASS, 29 checks), its own checks passed, and
  ``make release_1_0_sums`` found the routed DEF and all 13 views at the sums
  of the 1.0 release run;
* the ECO rebuilt in 48 s with the same DEF (SHA-256 ``b879cfe5...``) and GDS
  (``6de9094c...``) as the run of ``a9f335e``, and the equivalence check proved its netlist
  equal to the patched RTL;
* ``signoff run signoff/peterhead_dpd_eco1.toml --release`` ended in
  SIGNOFF PASS, 30 checks, the recorded figures matched
  (``runs/release_1_1_signoff.txt``)::

     PASS  frozen       4 of 4 items passed, 211 s
     PASS  goals        13 of 13 items passed, 0 s
     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF PASS peterhead_dpd-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

* every own check passed on the ECO layout, and the 1.1 views came out with
  the sums of the run of ``a9f335e``, listed in the release notes.

Checks seen to fail
-------------------

* The ECO equivalence check, on the wrong mute polarity above.
* The reset check of the ECO, on the 1.0 testbench's ID value.
* The sums of the 1.0 views (``make release_1_0_sums``), on a copy of
  ``doc/release_1_0.sha256`` with one digit of the GDS sum changed.

Not run
-------

* No ECO round after the route was needed, so the further repair round that
  the specification names for a failing endpoint has not run.
* The DRC deck ran on 65 of the die's 325 windows, as the command chooses.
