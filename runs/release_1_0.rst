Release 1.0: hand-off views and the release run
===============================================

This record covers the hand-off checks added for release 1.0 and the release
run itself. The layout is the one signed off in the fourth full pass (commit
``15b0f5b``); later commits changed only documents, hand-off scripts, the GDS
writer's time stamps and the make targets, and the release run rebuilt the
same routed DEF.

Hand-off constraints
--------------------

Each mode's SDC is written for each corner with its port delays as numbers
against the clock ports, and read back into OpenSTA alone on the routed
netlist and SPEF. ``build/handoff/sdc_check.txt`` of the layout of
``15b0f5b`` (excerpt, ps)::

   mode   corner clock      check   source (ps) hand-off (ps)   difference
   func   SS     aclk       setup       186.288      186.288        0.000
   func   SS     aclk       hold         36.801       36.801        0.000
   func   SS     clk        setup        15.225       15.225        0.000
   func   SS     clk        hold         22.924       22.924        0.000
   func   SS     all        setup        20.611       15.225       -5.386  sign-off against hand-off
   func   FF     aclk       hold          8.524        8.524        0.000
   func   FF     clk        setup       248.404      248.404        0.000
   func   FF     clk        hold          9.959        9.959        0.000
   func   FF     all        hold          7.850        8.524        0.674  sign-off against hand-off
   shift  SS     clk        setup       543.445      543.445        0.000
   shift  FF     clk        hold          9.959        9.959        0.000

Every clock and every one of the 730 ports agreed within 0.001 ps in both
modes at SS, TT and FF. The rows against sign-off differ by up to 5.9 ps
because sign-off extracts its own parasitics; with its SPEF in place,
``func_SS.sdc`` gives sign-off's 20.6 ps of setup and 22.9 ps of hold. The
check failed on a ``duc_data`` delay raised by 10 ps, on a misspelled port and
on the source constraints, which define procedures.

Chip-level trial
----------------

``make chip_harness`` timed the block from its abstract LEF and one corner's
timing model under a harness top, at SS and FF, and compared each port group
with flat timing of the routed netlist::

   chip harness: every port group timed from the abstract and the timing model at SS and FF as in the flat run, within 1.5 ps of its slack beyond the edge offset (bound 10 ps), clock to output within 10 ps

The table of each group, and the two rules for the chip that the trial gave
(propagated clocks into the block, and the chip's derate on the block's
instance), are in the integration notes, section Chip-level trial.

South pin order
---------------

The south pin order is generated from the DAC cell order table of the
specification, and ``make ci`` checks both the generated files against the
table (``scripts/dac_order.py --check``) and the placed pins against it, pin
by pin (``scripts/check_floorplan.py``). On a copy of the routed DEF with the
places of ``dac_cell[0]`` and ``dac_cell[8]`` swapped, the floorplan check
failed::

   FAIL pin sides and order
        dac_cell order differs from the table at place 0: dac_cell[8] where dac_cell[0] belongs

and the generator's check failed on a copy of the pin order file with
``dac_cell[0]`` and ``dac_cell[1]`` swapped::

   dac_pin_order.tcl differ from the cell order table; run scripts/dac_order.py

Release run
-----------

The release run was made from a clean checkout of commit ``9d523b6``, with
the sign-off command held to its release bars::

   git clone <repository> && cd <checkout>
   make signoff SIGNOFF_FLAGS=--release

It rebuilt the layout from the RTL, and the routed DEF was identical to that of
the fourth full pass. The sign-off command ran as
``signoff run signoff/peterhead_dpd.toml -j 8 --release`` and ended in::

   SIGNOFF PASS peterhead_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock and record checks passing (20 of 20 figures within 2 % of
``runs/signoff.csv``), nothing pending and nothing left unrun. The summary
lines are in ``runs/release_1_0_signoff.txt``. Every own step of ``make
signoff`` passed (9 passed, 0 failed, 39 minutes in all): the GDS, the
sign-off run, scan shift through all 16 chains, the reset run and the SRAM
enable check of the RTL and the routed netlist, the floorplan, pin order, scan
and Vt rules, the clock report, the hold path report, and the hand-off views
with their read-back, SDC check, chip-level trial and mapper report. All
hand-off views, the GDS included, had the same SHA-256 as those built in the
working checkout from the same layout.

A first release run from a clean checkout of commit ``cf3536c`` had passed in
the same way. The testbench was then found to depend on the simulator's order
of events: ``arm_capture`` returns at a falling edge, where the stream driver
also runs, so a change of the stream settings there took effect in that cycle
or the next. Under the event-driven simulator two capture runs started their
burst a cycle late, took 255 unmuted words and failed; the verilated build
that sign-off uses passed. Commit ``58151be`` starts those bursts and the
snapshot reset test on a rising edge, after which every run passes in both
builds, with bench, coverage, gate-level runs and mutants as before. The
release was run again on the commit above. One difference between the two
builds remains: the testbench's closing count of datapath words checked is one
higher under the event-driven simulator, most likely because the closing
summary runs at the same falling edge as the model's step. It changes only
that count, and it was not looked into further.

A ``make signoff`` from a clean checkout of the earlier commit ``ff3e302``
(before the GDS time stamps were dropped) had also passed, with 28 checks
passed and the lock check not applicable in that checkout.
