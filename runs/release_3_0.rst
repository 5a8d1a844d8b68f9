Release 3.0
===========

Release 3.0 is one layout built at 678.1 ps and signed off at both speed
grades. The layout of ``f1edc89`` was signed off by a ``--record`` run of each
configuration, and the release run rebuilt it from a clean checkout of
``c0e3648`` with an empty build folder (commits after ``f1edc89`` change only
documents, records and the hand-off scripts, none of which feeds the layout).
The release run's routed DEF and GDS equal those of ``f1edc89`` bit for bit
(DEF SHA-256 ``44264fcb...``, GDS ``70548cd9...``)::

   signoff run signoff/peterhead_dpd_1474.toml --record
   signoff run signoff/peterhead_dpd.toml --record
   make signoff SIGNOFF_FLAGS=--release

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2288 GHz (``peterhead_dpd``)
     - 1.47456 GHz (``peterhead_dpd_1474``)
   * - ``--record`` run on ``f1edc89``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - release run of ``c0e3648``
     - SIGNOFF PASS, 29 checks (record 20 of 20)
     - SIGNOFF PASS, 29 checks (record 20 of 20)
   * - setup at SS
     - +153.1 ps
     - +17.4 ps
   * - hold at FF
     - +6.2 ps
     - +6.2 ps
   * - scan shift setup at SS
     - +714.3 ps
     - +578.6 ps
   * - port-register skew at SS
     - 12.1 ps (limit 40.7 ps)
     - 12.1 ps (limit 33.9 ps)
   * - static IR drop, worst rail
     - 1.16% (estimate)
     - 1.39% (estimate)
   * - power at TT over the workload
     - 71.8 mW (estimate)
     - 85.9 mW (estimate)
   * - mapper setup at SS / hold at FF
     - +246.9 / +28.2 ps
     - +111.2 / +28.2 ps

Excerpts of the ``--record`` runs are in ``release_3_0_record_1474.txt`` and
``release_3_0_record_1228.txt``, and of the release run in
``release_3_0_signoff.txt``. Before and after against release 2.1 (its
release run of ``5ef4dd7``, at 813.8 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - cells synthesized
     - 31,087 (2.0 layout; 31,051 for the 2.1 sources)
     - 33,391
   * - utilization after the spare stage
     - 48.61%
     - 49.62%
   * - SLVT share, routed DEF
     - 5.2%
     - 10.1%
   * - setup at SS, 813.8 ps
     - +27.7 ps
     - +153.1 ps
   * - hold at FF
     - +7.53 ps
     - +6.2 ps
   * - power at 1.2288 GHz
     - 71.6 mW
     - 71.8 mW

Own checks
----------

On the layout of ``f1edc89``, and again in the release run: scan shift through
16 chains (612 cycles, 0 failing), the four-state reset run of the RTL and the
routed netlist (0 unknown values), the SRAM enables of 10 of 10 SRAMs, the
port cycle counts (4,230 reads, 322 writes and 96 latencies, 0 differences
from release 2.1), the floorplan, spare, pin order, scan and Vt rules
(utilization 49.62%, 78 complete spare groups, worst reach 14.05 um, SLVT
10.1%), the clock report at every corner and mode (worst tree pin slew 44.4 ps
at SS, ``aclk`` +5.4 ps against ``clk``), the hold paths (SRAM input margin
79.5 ps at SS, output margin 175.0 ps at FF), and the hand-off at both grades
with the abstract equal to release 2.0's byte for byte.

DRC windows
-----------

The drc check draws 65 of the die's 325 windows a run. The default draw and
seeds 1 to 8, each a run of ``--only drc --seed N`` with its own output
folder, four side by side, found no marker beyond the stock rules and covered
189 windows together (``drc_windows_release_3_0.txt``). The 136 windows never
drawn lie mostly over the SRAMs (the north rows and the west column) and are
**not checked**.

Not run
-------

The equivalence tool's own job was run on the placed netlist in CI, not on
the routed one; the sign-off command's ``equiv`` and ``rtl`` checks compare
the routed netlist, 639 of 22,687 points of the latter by random runs. The
port cycle-count check ran on the RTL only.
