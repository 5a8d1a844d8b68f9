Release 3.1
===========

Release 3.1 keeps the silicon of release 3.0 and adds the scan chain view and
the completed SRAM enable rule with its check. The release run was made from
a clean checkout of ``549685d`` with an empty build folder, after CI had
passed on a fresh clone of the same commit (10 of 10 steps in 14 minutes)::

   make signoff SIGNOFF_FLAGS=--release

It ran 14 steps in 65 minutes, and all passed. The routed DEF and the GDS
equal those of release 3.0 bit for bit (SHA-256 ``44264fcb...`` and
``70548cd9...``), so the figures were expected to equal the 3.0 record, and
they do: the record check of each configuration passed 20 of 20 items.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2288 GHz (``peterhead_dpd``)
     - 1.47456 GHz (``peterhead_dpd_1474``)
   * - release run of ``549685d``
     - SIGNOFF PASS, 29 checks (record 20 of 20)
     - SIGNOFF PASS, 29 checks (record 20 of 20)
   * - setup at SS
     - +153.1 ps
     - +17.4 ps
   * - hold at FF
     - +6.2 ps
     - +6.2 ps
   * - power at TT over the workload
     - 71.8 mW (estimate)
     - 85.9 mW (estimate)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the release run
   * - ``make enables``, twelve bench runs, RTL and routed netlist
     - 0 errors; 400,843 cycles compared at each level, from 6,436
       (``collisions``) to 183,242 (``capture``, six delays)
   * - ``make enables_fault``
     - mutant 103: 5,237 errors in ``workload``; writes after ``ERROR``: 20
       errors in ``capture_errors``; read dropped by a reset: 2 errors in
       ``reset_core``
   * - scan view check in ``make handoff``
     - 16 chains (15 on ``clk``, 1 on ``aclk``), 6,880 flops, 13 loads,
       89,440 flop reads and 94,384 ``scan_out`` bits, 0 mismatches
   * - ``make scan_view_fault``
     - adjacent swap 4 mismatches, two apart 2, missing flop 454 (and 927
       ``scan_out`` bits), exchanged between chains 2
   * - ``make port_counts``, ``make port_counts_fault``
     - 0 differences; 2 and 96 differences on the two faults
   * - scan shift, four-state reset, routed rules, clock and hold reports
     - passed, as in release 3.0

In the reset runs the enable check saw 48, 30 and 34 table accesses cut by a
reset (``reset_core``, ``reset_ctrl``, ``reset_both``). Each outcome occurs:
in ``reset_core`` 36 enabled nothing, 7 only their read and 5 their read and
write, and each of the 25 reads of a cut write's word afterwards returned the
word that the outcome gives. The 11 failed captures of ``capture_errors`` and
the 80 of ``clipped`` each wrote exactly the words and ended on the edge
that the rule gives. The testbench's own summary of ``clipped`` counts 44
snapshots with error, because it counts only those whose end it waits for
and predicts; its arm sweeps start further captures that end with ``ERROR``
without that step, and the enable check counts every one.

Views
-----

Every view of release 3.0 was written again with the same size and SHA-256.
The scan view ``peterhead_dpd_scan.def`` (535,167 bytes, SHA-256
``10165b871fe0d7ed9777a70e18f7a53c59104e2d74a6e0d8ff39c058bd6a79f1``) is the
only new one. It is also byte for byte the view that ``make handoff`` wrote
from the 3.0 layout in the working build before the release run.

Not run
-------

The drc check ran its default draw only, as part of the sign-off runs, on
the same GDS as release 3.0. The eight further seeds of release 3.0 were not
run again, so the windows that no draw covered (136 of 325) stay unchecked.
The reviewed failed capture (delay 19, ``mute`` from input word 100) is not
one of the bench runs.
