Release 2.0: flags in the RTL, spare cells and a new layout
===========================================================

Release 2.0 takes the saturation flags of release 1.1 into the RTL, adds 78
groups of spare cells in a stage between the power grid and global placement,
and lays the block out again in the outline, pins, pin order and macro places
of release 1.0. The flow is that of release 1.0 with the spare stage, and the
stitching and tree steps lift the spares' don't-touch mark where they wire
them.

Function
--------

The RTL, testbench, model and reset-check changes of release 1.1 were applied
to the sources unchanged, and ``ID`` set to 0x50440200. The sign-off command's
lock, design and bench checks passed on the result (``build/v2/function``),
and the model's 57 tests passed. Coverage and mutants on the 2.0 RTL gave 100%
of lines, 98.7% of branches (the two missed branches are switched off by
``CORR_WIDTH`` 8), 30 of 30 mutants and 19 of 20 control mutants. The survivor
(103, lane 1's table enable held at 1) changes no port; the own SRAM enable
check on a copy of the RTL with that fault reported 5,006 errors in the
workload run.

Two of the drawn mutants fell in the saturation logic, so 23 faults were also
put into copies of the RTL by hand. The bench caught 22. The survivor gated a
flag with the mute of the word behind it, which a new case in the saturation
run now catches (``SATURATION 0x000000ff, expected 0x00000008`` on the faulty
copy).

Spare trial
-----------

Before the layout was built on them, a first flow with spares ran through
routing and GDS, and ``signoff run --only equiv,rtl,design,electrical,lvs,grid``
was run on it (``build/v2/trial``). All six checks passed, so no check needed a
pending row:

::

   PASS  design       14 of 14 items passed, 67 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 207 s
   PASS  lvs          7 of 7 items passed, 208 s
   PASS  rtl          7 of 7 items passed, 438 s

The equivalence checks compare in functional mode, where a spare flop's scan
output feeds only the next flop's scan input, so the spares are unobservable
and need no entry in the configuration.

The router's tree builder and the scan enable's repair connected the spare
flops' clock and enable pins with the mark set, although a connection made
from a script on a marked cell stops with ``ODB-0370``. The stitching step,
which connects from a script, lifts the mark for each connection, and the tree
step lifts it on the spare flops while the trees are built, so the flow does
not rest on that behaviour. Repair left the tie nets alone (``RSZ-9918``, 156
tie outputs held by don't-touch).

Grid rows
---------

The trial's grid started one pitch above the strip's groups and stepped by
17.09 um, which left 13.4 um between the top row of groups and the top of the
west capture channel. The floorplan check measured 15.11 um on the placed DEF
and 14.92 um on the routed one, against a bound of 15 um. The grid rows now
divide the height above the strip into 6.5 steps of 17.76 um, and the worst
distance fell to 14.01 um, below the residual SRAM at the west edge. The group
count stayed at 78.

First sign-off of release 2.0
-----------------------------

``make signoff`` on the layout of the flow of commit ``babab16`` passed every
own check (scan shift through all 16 chains, the four-state reset run of the
RTL and routed netlist, the SRAM enables, the floorplan, spare, scan and Vt
rules, the clock report at SS, TT and FF, the hold paths and the hand-off
views). The sign-off command passed 28 checks and failed ``record`` alone,
since cell area and wire length moved by more than 2% from the recorded 1.0
figures:

::

   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 5717.4, recorded as 5549.8 (within 111)
           fail wire_length_um: 3.6303e+05, recorded as 3.7204e+05 (within 7.44e+03)

The release run records the 2.0 figures with ``--record``.

The abstract LEF written by the hand-off step equals release 1.0's byte for
byte: the same outline (243.54 x 121.77 um), the same 732 pins and every pin
shape, layer, direction and use unchanged. It was compared once, with
``cmp`` and pin by pin, against the LEF of the release 1.0 run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 2.0
   * - ``clk`` setup at SS, functional
     - +20.6 ps
     - +27.7 ps
   * - hold at FF, both modes
     - +7.85 ps
     - +7.52 ps
   * - scan shift setup at SS
     - +549.3 ps
     - +618.6 ps
   * - synthesized cells
     - 31,007
     - 31,087
   * - placed cells (taps, fill and decaps aside)
     - 35,773
     - 37,634, of which 1,170 spares
   * - hold and repair buffers (``hold*``, ``rebuffer*``)
     - 1,872 and 1,726
     - 2,159 and 2,083
   * - cell area
     - 5,549.8 um2
     - 5,717.4 um2
   * - utilization at the floorplan check
     - 47.99%
     - 48.61% (after the spare stage)
   * - wire length
     - 372,042 um
     - 363,033 um
   * - vias
     - 340,357
     - 348,781
   * - clock sinks, ``clk`` and ``aclk``
     - 6,152 and 113
     - 6,313 and 117
   * - ``clk`` skew at SS, all registers; port-register skew
     - 22.8 ps; 15.6 ps
     - 23.0 ps; 11.7 ps
   * - clock slew at the registers, TT
     - 29.5 ps
     - 28.6 ps
   * - SRAM hold margins, in at SS and out at FF (estimates)
     - 92.8 ps and 179.9 ps
     - 92.3 ps and 180.0 ps
   * - static IR drop
     - 1.16% (8.09 mV)
     - 1.15% (8.08 mV)
   * - power at TT over the workload (estimate)
     - 71.3 mW
     - 71.6 mW
   * - worst distance to a complete spare group
     - no spares
     - 14.01 um

The 2.0 figures are from the sign-off run and own checks of that layout
(``build/signoff/peterhead_dpd``, ``build/flow/clock_report``,
``build/flow/hold_paths``), the 1.0 figures from the release 1.0 run. The
spares add 161 clock sinks with the flags' nine, and about 640 more hold and
repair buffers came with the new placement. The 156 spare flops were clocked by
their neighbours, 153 from ``clk`` and 3 from ``aclk``.

DRC under further seeds
-----------------------

The drc check ran on the same GDS under seeds 1 to 8, each with its own output
folder, two runs side by side at six cores (``build/v2/drc_seed1`` to
``build/v2/drc_seed8``). Every run passed, with no marker beyond the stock
rules. ``scripts/drc_windows.py`` places each window that a run wrote on the
die's grid of 25 x 13: a window keeps every cell within 0.6 um of it whole, so
the place is the one whose margin holds as many cells of the routed DEF as the
window holds cell boundaries. Its first two versions placed windows by the
middle of their shapes and failed on windows over the SRAMs, where only a
sliver of rows is left. The final version failed, as it should, on a run folder
with a duplicated window, on an unreadable window file and on release 1.0's
DEF given for a 2.0 run.

::

   run                   windows  new  markers  stock markers
   release draw          65       65   0        25277
   seed 1                65       41   0        23461
   seed 2                65       24   0        24991
   seed 3                65       15   0        24150
   seed 4                65       13   0        25376
   seed 5                65       13   0        25695
   seed 6                65        7   0        25394
   seed 7                65        4   0        25747
   seed 8                65        5   0        24899
   windows covered together: 187 of 325

The new windows fall from 41 to 4 or 5 a seed, since the draw's weight keeps
returning to the windows with most signal wire. The 138 windows never drawn lie
mostly over the SRAMs of the north band (rows 9 to 12) and the west column
(columns 0, 1, 4 and 5), and in the sparse south-west corner. They hold 13 of
the 78 spare groups.

Record and release
------------------

The sign-off command refuses ``--release`` and ``--record`` in one run ("CI
and releases compare figures with the record; write it in a run of your
own"). ``signoff run signoff/peterhead_dpd.toml --record`` on the layout ended
in SIGNOFF PASS (28 checks, record not applicable), and its figures were
committed at ``61de8c1``. ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of ``61de8c1`` with an empty build folder then built the block in 39
minutes to the same routed DEF and GDS (SHA-256 ``9f904416...`` and
``81abdf5b...``), passed every own check, and ended in SIGNOFF PASS with 29
checks passed and nothing pending (``runs/release_2_0_signoff.txt``).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 1245 s
           note: survivor 103 (control): rtl/dpd_lookup_lane.sv:41: u_datapath.u_lane1.ram_enable stuck at 1
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peterhead_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A flow run at four threads in place of eight gave the same routed DEF, so the
thread count of the earlier stages does not move the layout.
