Attempt 1 at 678.1 ps: result enables and residual copies
=========================================================

The two classes that failed at the first placement (``first_placement_1474.rst``)
were fixed at their causes in one batch of RTL (commit ``76df3f8``):

- The result select is decoded as the request is taken, into 70 enable
  registers, 35 to each correlator bank. The bank's mux is then an AND-OR of
  its 35 results under registered enables. Same cycle, same result.
- Each residual of the correlator's mask stage is held in one copy for each
  group of eight cells (four copies), so that no residual drives the masking
  gates of all 31 sums.

The port cycle-count check (``make port_counts``) found no difference from
release 2.1 (4,230 reads, 322 writes, 96 latencies). Synthesis at 678.1 ps
gave 33,391 cells (+2,340 against the unchanged RTL at the same period, of
which 384 are the residual copies and 63 the enables; the rest is the adders'
faster carry networks that synthesis chose) and 14.3% SLVT.

The readback change alone was first taken to placement: the class went from
-20.2 to +20.3 ps, and the layout tool's worst path moved to the correlator
feed (-17.0 ps). With both changes:

.. list-table:: Before and after, layout tool's figures unless named
   :header-rows: 1

   * - Figure
     - First placement (``bae9605``)
     - Attempt 1 (``76df3f8``)
   * - setup at SS after placement, WNS / TNS (ps)
     - -44.5 / -196.6, 15 ends
     - -8.6 / -41.9, 11 ends
   * - readback class at placement (ps)
     - -20.2
     - +1.0
   * - correlator feed class at placement (ps)
     - -6.8
     - -9.3
   * - utilization after placement
     - 50.2%
     - 50.7%
   * - routed setup at SS (ps)
     - +3.4
     - +8.4
   * - routed hold at FF (ps)
     - +10.0
     - +8.1
   * - readback class routed (ps)
     - +47.9
     - +76.4
   * - correlator feed class routed (ps)
     - +4.1
     - +10.2
   * - sign-off setup at SS / hold at FF (ps), ``--only slack,clocks,electrical``
     - +10.2 / +8.3
     - +15.7 / +7.1
   * - SLVT share, routed DEF
     - 10.7%
     - 9.3%

At placement the correlator feed, the correlator loop (-9.0 ps) and the
table write data (``table_wdata`` to the lane 7 SRAM, -8.8 ps, 355 ps of wire
to the far end of the table row) are within 10 ps of the period. All three
are closed by the repair after the clock tree, and the routed layout meets
the faster grade at sign-off. The feed keeps its adder tree with a ripple
carry at its end, which synthesis times at +2.5 ps; placement costs it about
12 ps.

The sign-off run failed ``electrical`` again on a scan output port buffer::

   fail slew/func/SS: 1 pins over; worst scan_out_buffer_12/Y 0.341 ns (at most 0.32)

The fix of the port buffer's place (``first_placement_1474.rst``) is in the
scan stitching stage from commit ``e0d0f4a`` on.

Whole sign-off of the faster grade
----------------------------------

With the port buffers at their ports (``e0d0f4a``), a whole run of
``signoff/peterhead_dpd_1474.toml`` passed 28 checks, electrical among them,
and failed only ``record``, since ``runs/signoff.csv`` had no row for the
configuration yet. Setup +13.3 ps at SS, hold +6.4 ps at FF, 33,391 cells
synthesized, 6,006.2 um2 of standard cells, 85.9 mW over the workload
(estimate). At 813.8 ps the same layout gave +149.0 ps of setup and +6.4 ps of
hold (``--only sdc,constrained,exceptions,slack,electrical``, all passed).

The own floorplan check then failed two rules. The spare stage had made the
spares L, because its count of thresholds took in the 2,400 taps, which are
all L, while the routed layout is mostly R. Without the taps the synthesized
netlist has 14,341 R cells against 14,283 L, the spares are R again and the
rule passes (``f1edc89``). Utilization after the spare stage was 49.62%
against the 48.5% within 0.25 points of release 2.0. The outline is release
1.0's and the faster grade's netlist has 284 um2 more cells, so the rule now
holds the spare stage to 49.6% within 0.25 points, derived in the
specification (Spare cells).
