Fourth full sign-off: clock slew limit, hold margin and updated limits
======================================================================

This pass closes the points found on the signed-off layout of commit
``3df408f``. The RTL is unchanged (frozen at ``3df408f``). The layout of
commit ``15b0f5b`` was rebuilt from the RTL and signed off whole, with the
figures recorded::

   make gds
   signoff run signoff/peterhead_dpd.toml -j 8 --record

The run took 16 minutes and ended in SIGNOFF PASS, with 28 checks passed and
frozen, antenna, rebuilt, levels, faults and record not applicable (record
wrote ``runs/signoff.csv``). Its summary lines are in
``runs/fourth_full_pass_signoff.txt``.

Locked limits
-------------

The limits now set the cell ceiling at 62,000, twice the planned size of
31,000 cells from the trial synthesis, and hold the frozen outline as a goal
on die area (29,600 to 29,700 um2). ``signoff lock`` passed on the copied
file, and ``--only lock,goals,size,placement,bench`` passed on the layout of
``3df408f`` before any other change (die area 29,656 um2, 30,986 of 62,000
cells). The specification and the README now give the planned size and the
first estimate of 50,000 cells.

Clock slew
----------

The constraints now hold the specification's clock slew limit of 60 ps on
every clock path in both modes (``set_max_transition -clock_path``), and the
clock report judges every pin of the tree against the limit that it reads
from the SDC, at SS, TT and FF in both modes. The first layout built with the
limit in place came out with a different tree, and its report showed::

   buffer and inverter inputs     378 pins, worst  59.2 ps ( -0.8 ps to its limit) at clkbuf_sram_0/A, 0 over  pass

One BUFx8 branch (``clkbuf_6_5__f_clk``) drove thirteen leaf buffers and two
SRAM clock buffers. The tree builder holds its slew target at the registers
only, not inside the tree. Two changes in the clock tree stage fixed this:

* Each SRAM clock buffer stands beside its leaf buffer and drives the long
  wire to the SRAM itself, instead of hanging half of that wire on the
  branch.
* Each tree buffer whose loads see more than 48 ps at SS by the placement
  estimate takes the next larger buffer. Thirteen were upsized (four branch
  buffers and nine SRAM buffers).

.. list-table::
   :header-rows: 1

   * - Worst clock slew on the tree, functional mode
     - ``3df408f``
     - limit added, tree unchanged
     - ``15b0f5b``
   * - SS
     - 53.4 ps (``clkbuf_sram_9/A``)
     - 59.2 ps (``clkbuf_sram_0/A``)
     - 45.9 ps (lane 2 table SRAM clock pin)
   * - TT
     - 41.5 ps
     - not measured
     - 40.8 ps
   * - FF
     - 36.9 ps
     - not measured
     - 38.4 ps

The upsized branches move their leaves earlier, so the spread of ``clk`` at
SS grew from 16.4 to 22.8 ps. The north port registers now sit 11.0 ps before
the clock's mean, and the sign-off port skew is 15.6 ps at SS against the
limit of 40.7 ps (8.6 ps before). The ``aclk`` delay chain now aims 20 ps
before ``clk``'s estimated mean, since routing moved ``aclk`` 18 to 24 ps
later on three layouts; it ends 2.2 ps after ``clk``'s mean at SS.

The report was seen to fail with the limit set to 40 ps in copies of the
constraints (exit 1 at SS and TT, 161 pins over at SS, among them
``clkbuf_sram_9/A`` at 53.4 ps on the layout of ``3df408f``), and with no
limit in the SDC (exit 2). In scan shift, OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, so only 1,559 registers
count towards that mode's skew figures; the slew is judged at all 7,051 pins
in both modes.

Hold
----

``make hold_paths`` lists the ten worst hold paths at FF in each mode; the
record is ``runs/hold_paths_ff.rst``. None passes through an SRAM. The
specification now derives the hold margins that the SRAMs' typical-only view
calls for (section SRAM views and hold): 20 ps into an SRAM input at SS and
32 ps from an SRAM output at FF. The report judges both, and they are met by
72.8 and 147.9 ps, so the flow's hold repair keeps a uniform margin. That
margin was raised from 5 to 10 ps at the route stage, which added 38 hold
buffers in a trial and moved the worst FF hold from 6.0 to 8.5 ps in the
layout tool and to 7.85 ps in sign-off.

SRAM enables
------------

The specification now states when each SRAM is enabled (section Memory
enables). The sign-off command's design check refuses a testbench that
reaches inside the design (item ``bench/inside``), so the sign-off testbench
cannot watch the macro pins. The enables are checked instead by an own check,
``make enables``, which binds a checker to both SRAM models and runs seven of
the testbench's runs on the RTL and on the routed netlist, taking every
expected enable from the block's ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off mutants, before
     - Sign-off mutants, this run
     - ``make enables``
   * - 102, lane 1 table ``ram_enable`` stuck at 1
     - survives
     - survives
     - fails all seven runs (839 to 31,090 errors)
   * - 109, index memory enable term stuck at 1
     - survives
     - survives
     - fails all seven runs (4,068 to 23,645 errors)
   * - all mutants
     - 30 of 30
     - 30 of 30
     -
   * - control mutants
     - 18 of 20
     - 18 of 20
     -

The sign-off figures stay as they were, since its testbench is unchanged
and neither mutant changes any port. ``make enables`` passes on the
unchanged RTL and on the routed netlist of this layout, in 1 minute 55
seconds.

East correlator bank
--------------------

Moving the east bank's guide over the empty east strip saved 1.4 % of wire
but lost 7.6 ps of setup at global route, so the guide stays
(``runs/east_bank_guide.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Third pass (``3df408f``)
     - Fourth pass (``15b0f5b``)
   * - setup slack, func at SS
     - +21.5 ps
     - +20.6 ps
   * - hold slack at FF
     - +5.7 ps
     - +7.85 ps
   * - port skew, worst at any corner
     - 8.6 ps
     - 15.6 ps
   * - clock slew at register pins, TT
     - 28.7 ps
     - 29.5 ps
   * - static drop
     - 1.16 %
     - 1.16 %
   * - power at TT over the workload
     - 71.4 mW
     - 71.3 mW
   * - cell area
     - 5,530.5 um2
     - 5,549.8 um2
   * - routed wire
     - 363,308 um
     - 372,042 um
   * - SLVT share (own script)
     - 6.0 %
     - 5.5 %

The project's own checks of ``make signoff`` passed on the same layout: scan
shift through all 16 chains (570 cycles, 0 failing), the four-state reset run
of the RTL and the routed netlist, the SRAM enables of the RTL and the routed
netlist, the floorplan, scan and Vt rules with the DAC cell order files
checked against the specification's table, the clock report in both modes at
SS, TT and FF, and the hold path report.

What was not run or stays open
------------------------------

* Every slack through an SRAM rests on its typical-only view derated by 10 %,
  and the SRAM power rests on the figures that the configuration gives, so
  those figures are estimates.
* The two control mutants still survive the sign-off command's mutant check.
  The own enable check catches both, outside that check.
* The testbench's capture run fails under the simulator's event-driven mode
  (255 unmuted words counted where 256 are expected) and passes in the
  verilated build that sign-off uses. The cause has not been found. (It was
  later found to be an order dependence in the testbench and fixed at commit
  ``58151be``; see the run record of release 1.0.)
* The DRC deck ran on 65 of the die's 325 windows, as the sign-off command
  chooses them.
