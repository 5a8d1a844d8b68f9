Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. Each finding below was shown with a
failing case worked through the plan. A second reading of the plan added R9 to
R12. Every fix is in the specification (*Peterhead-DPD specification*) and the
interface document (*Peterhead-DPD interface*), and no requirement was eased.

The last column names the bench run (``+test=NAME`` of the top-level
testbench) or the flow step that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At D = 3 the residuals of index lanes 5 to 7 came from the observation
       word eight samples too early, because only the current observation word
       was rotated. 768 of 2,048 pairs were wrong, 1,792 at D = 4,095.
     - high
     - A residual word joins lanes *r* to 7 of one observation word with lanes
       0 to *r* − 1 of the next. The residual window spans 257 words when *r*
       is not 0, and ``obs_valid`` is checked over all of them.
     - ``capture``: snapshots at D = 0, 3, 8 and 4,095 with every index and
       residual read back and compared with the scoreboard
   * - R2
     - 0x0100 to 0x01FF holds 64 words, so 6 of the 70 results had no address.
     - high
     - Results at 0x0100 + 4\ *n* over 0x0100 to 0x0217. Other words read as
       zero.
     - ``capture``: all 70 results read at their addresses, and one unused word
   * - R3
     - The request toggles between the clocks were cleared only by their own
       domain's reset. ``rst_n`` alone lost a pending table write or replayed
       the last arm, and the slave kept accepting while the core was in reset.
     - high
     - Either reset clears both ends of every handshake, each reset is
       synchronized into both clocks, the slave accepts nothing while either
       reset is active, and a transfer cut by a core reset ends with SLVERR.
     - ``reset_core``, ``reset_ctrl``, ``reset_both``
   * - R4
     - A write of only the high half of a table word committed a stale staging
       register into the low half. A lone low-half write returned OKAY and
       never reached the SRAM.
     - medium
     - No staging register. Every table write is a read-modify-write of the
       64-bit word in the core domain under ``s_axi_wstrb``, while muted.
     - ``tables``: single-entry, half-word and byte writes with read-back, and
       lookups of the updated entries after mute falls
   * - R5
     - 0x7FFF + 0x7FFF + 2 overflowed 17 bits and wrapped to negative full
       scale. A residual of 0x7FFF + 128 wrapped in 16 bits to −128.
     - medium
     - The rounding add is 18 bits and the residual rounding 17 bits, with
       saturation after the shift.
     - ``lookup_edges`` and ``saturate``; reference model tests
   * - R6
     - With results cleared at every snapshot, the 24-bit saturation could
       never be reached, so its mutants would survive.
     - medium
     - Results accumulate over snapshots until firmware clears them.
     - ``saturate``: extreme residuals over enough snapshots to saturate cell
       and phase accumulators in both directions
   * - R7
     - Ten macros share the width of a 125 um core, and at 33,000 cells each
       lane channel had to hold 89% of its area in logic and hold buffers.
     - medium
     - A west column of about 52 um, stage 5 at the channel mouth below the
       band, one shared table write bus with its hold delay at the source. The
       floorplan script states the width budget.
     - floorplan rules check in CI, and the congestion map of the first placed
       run
   * - R8
     - The tree was to be built to 40 ps of port-register skew and 60 ps of
       clock slew, equal to the sign-off limits, although a spread balanced at
       one corner grows by up to 1.7 times at another.
     - medium
     - Build targets of 25 ps at SS for port-register groups and 50 ps of
       leaf slew at TT, read at all three corners.
     - ``make clock_report`` on the routed database at SS, TT and FF, part of
       ``make signoff``
   * - R9
     - Both synchronizers of a reset had asynchronous resets, so ``rst_n``
       asserted just before an ``aclk`` edge reached the running AXI slave
       inside its setup window. Some of its flops recorded an accepted write
       and others cleared, and the master could wait for ever for its
       response. ``aresetn`` alone could upset a table write in the same way.
     - high
     - Each reset enters the other clock domain through two flops without an
       asynchronous reset, so it is synchronous there. The minimum reset
       length of 8 core cycles includes these stages.
     - ``reset_core`` and ``reset_ctrl``: each reset alone asserted at every
       offset within a transfer between the clocks
   * - R10
     - A table write that saw mute high at its start could still be reading or
       writing its SRAM when the first unmuted word needed the same single
       port. Either a lane got a wrong correction or the write was lost while
       returning OKAY.
     - high
     - The mute flag of the word in stage 2 decides who owns each table port
       in every cycle. An access that loses the port changes nothing and
       returns SLVERR.
     - ``tables``: mute falling and rising at every offset of a table write,
       with every lookup output checked
   * - R11
     - Read literally, the capture rule checked ``obs_valid`` in the index
       window, so a burst whose observation samples arrive *q* words after
       the first index ended every snapshot with an error.
     - medium
     - ``duc_valid`` is checked only in the index window and ``obs_valid``
       only in the residual window.
     - ``capture``: a snapshot with the observation stream invalid for the
       first *q* words, and a ``duc_valid`` gap after the index window
   * - R12
     - A reset value of zero in the output registers drove offset-binary code
       0, negative full scale, on a channel that must be silent, and the
       previous code for the first index after reset was open.
     - medium
     - Every code register, ``dac_cell`` and the previous code reset to
       mid-scale, and every stage's mute flag to 1.
     - ``reset_core``: ``dac_cell`` checked during and after the reset, and
       the first index after it

Release 1.1 ECO
---------------

The plan for the saturation flags of release 1.1, made as an ECO on the routed
release 1.0 database, was read the same way, against the requirements, the
plan and the released design. The plan carries each fix. The ECO and the
checks named below build from the release 1.1 commit (``ff2c171``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Fill and decap cells taken out for a new cell's site were to be listed
       as exceptions of the frozen placement. The placement keep passes by
       cells without signal pins, so those names match no change, and an
       exception that matches nothing fails the check.
     - medium
     - No exception names fill or decaps. The ECO stage puts back every fill
       or decap cell that no new cell overlaps, under its old name.
     - the frozen check of the ECO's sign-off configuration, with no
       ``except`` entry
   * - E2
     - A word taken at an ``aclk`` edge loads its flag at the fourth core
       edge, also an ``aclk`` edge, which still samples the old value, so the
       flag shows 6 cycles later. The next word's flag shows 5 cycles later. A
       testbench that checks one figure fails for half the words.
     - medium
     - The specification gives 5 or 6 core cycles by the phase of ``aclk``,
       and the interface document gives the edge of each.
     - ``saturation_timing``: a saturating word at both phases of ``aclk`` in
       every lane, read at the first edge allowed and one ``aclk`` cycle
       earlier
   * - E3
     - The worst hold at FF (+7.85 ps) is an untouched ``aclk`` input path in
       the west. The router can move untouched nets and clock trunks by
       several picoseconds, so a repair of new or touched nets alone can leave
       it failing.
     - medium
     - Every endpoint is timed at SS and FF in both modes after the ECO route,
       and any that fails is repaired. The bound on nets routed again comes
       from a trial run.
     - the slack check of the ECO's sign-off, and the ECO run record's table
       of slack before and after
   * - E4
     - Lane 7's flag drives about 180 um (about 30 fF) to the read terms by
       the register block. An ``SDFHx1`` output at SS then slews about 350 ps
       against Liberty's 320 ps, and the plan repaired only hold.
     - medium
     - Slew and capacitance of the new nets are repaired before setup and
       hold, and the repeaters count in the bound on added cells.
     - the electrical check of the ECO's sign-off

Release 2.0
-----------

Release 2.0 takes the saturation flags into the RTL, adds spare cells for
metal-only ECOs and lays the block out again in the outline, pins, pin order
and macro placement of release 1.0. Its plan was read the same way, against
the requirements, the whole plan and the released design. Each fix is in the
specification or in the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The spare cells were to be marked don't-touch before placement. Scan
       stitching then connects the scan input of each spare flop, and the
       database refuses to connect a pin of a don't-touch cell, so the stage
       stops. Clock tree synthesis and a later metal ECO meet the same
       refusal, and supplies connected after the mark leave about 900 cells
       unpowered.
     - high
     - The supplies of the spare cells are connected in the spare stage,
       before the mark is set. Scan stitching, clock tree synthesis and a
       metal ECO lift the mark on the cells that they wire and set it again.
     - the flow through routing with the spare cells, the ``grid`` and ``lvs``
       checks of the sign-off command, and ``make scan_shift_routed`` through
       every chain, all passed on the first layout of release 2.0
   * - S2
     - The groups were to sit on one grid over the whole core. A lane channel
       holds 9.4 um of rows every 46.8 um, and a group of 7.2 um fits in it
       only within a window of 2 um. The four windows fall at different phases
       of any 17 um grid, so at most one channel gets a group, and a stage 2
       register at the top of another channel is about 37 um from a complete
       group.
     - medium
     - Each lane channel gets a column of three groups placed by region, and
       the south strip a row of groups. The grid covers only the other
       standard-cell rows, outside the macro keep-outs.
     - the worst distance from a standard cell to a complete spare group,
       measured by the floorplan check (14.01 um against 15 um, 78 groups)
   * - S3
     - The RTL of release 1.0 is locked, so folding the flags into the RTL
       fails the lock check in CI on every landing.
     - medium
     - The lock on the 1.0 RTL is lifted for release 2.0, and the 2.0 RTL is
       locked at its release.
     - the ``lock`` check of the sign-off command, which passed in the
       sign-off runs of release 2.0
   * - S4
     - The DRC deck checks 65 of the 325 windows of 10 um in one run. Over
       four runs a given window is missed with a probability of 0.8 to the
       fourth, about 0.41, so about 130 windows, with their new tie and spare
       wiring, go unchecked. The draw favours windows with more signal wire,
       so the sparse windows over the macros are the most likely to stay out.
     - low
     - Before the release the ``drc`` check is run under at least eight seeds,
       each with its own output folder.
     - the ``drc`` check under eight or more seeds, and the release notes,
       which give the markers and the windows that the draws covered together
       (no marker beyond the stock rules in nine draws, 187 of 325 windows)
   * - S5
     - A group takes about 1.94 um2, so 64 groups add 0.44 points of
       utilization and the flags 0.04, for about 48.5% and not the 48.7% first
       planned. The floorplan check read the DEF written after scan
       replacement, before any spare stage, and would still have printed
       48.0%.
     - low
     - The specification derives the rise from the cell areas of a group, and
       the floorplan check reads the DEF written by the spare stage.
     - the utilization that the floorplan check reads from the DEF of the
       spare stage (48.61%, 0.55 points of it spares and 0.08 the flags)

Release 2.1
-----------

Release 2.1 adds the ``CLIPPED`` status bit as a metal-only ECO on the routed
database of release 2.0. Its plan was read against the requirements and the
plan's section on release 2.1, and five faults were shown with a failing case.
Each fix is in the specification, the interface document or the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The frozen check compares the ECO with the 2.0 database that make
       rebuilds. If the rebuild differs from the released layout (another
       thread count or tool build moves one cell a site), the check passes
       while the 2.1 metal no longer fits the 2.0 base masks.
     - high
     - The ECO stage stops unless the rebuilt 2.0 routed DEF has the digest of
       the released layout's base content (every instance with its master,
       placement status, place and orientation, fill, decaps and taps
       included), committed as text with its generator. The thread count of
       the layout steps is pinned.
     - the digest comparison at the start of the ECO stage, which stopped the
       stage on a copy of the 2.0 DEF with one decap moved by one site
   * - T2
     - Lane 3 saturates in word E − 1 and ``mute`` rises in word E, so the
       capture ends with ``ERROR``. No window is open and no correlation runs,
       so an ``ARM`` taken at E + 2 is accepted and clears ``CLIPPED``. The
       set of word E − 1 is still in the alignment flops and loads after the
       clear, so the bit reads 1 before the new window opens.
     - medium
     - The accepted arm cancels every set still in flight from the previous
       window.
     - bench ``+test=clipped``: an ``ARM`` accepted at every offset from
       the write handshake after a window that ends with an error (``mute``
       or ``obs_valid``, both ``aclk`` phases), with a saturation in its last
       counted word. A copy that holds the set two more edges fails it. In
       this design the earliest accepted arm comes one edge after the last
       counted word reaches the bit, so copies without the cancellation, or
       with the set winning over the clear, pass every port test; the
       equivalence checks hold the layout to the RTL's guard
   * - T3
     - A clear copied from ``ERROR`` and ``DONE`` may include refused
       requests, since those bits are 0 whenever an arm is refused and no 2.0
       test tells the two apart. Word 10 saturates, a refused ``ARM`` during
       the window clears ``CLIPPED``, and firmware adapts on clipped
       residuals.
     - medium
     - The clear is the accepted-arm term that sets ``ARMED``. A refused arm
       leaves the bit.
     - bench ``+test=clipped``: a refused ``ARM`` during the window and
       during correlation
   * - T4
     - The drc check draws a fifth of the windows, weighted by signal wire. A
       window over a table SRAM holding only straps and one new wire is
       rarely drawn, and listing it is not checking it.
     - medium
     - Spares are chosen in windows that the 2.0 draws covered where the reach
       allows, and drc runs under further seeds until every window with a
       changed wire or a used spare is drawn. A window still undrawn after 24
       draws in all is stated as not checked.
     - the drc check under further seeds on the ECO GDS, counted against the
       windows that ``scripts/eco_windows.py`` lists
   * - T5
     - A ``nets_rerouted`` bound taken from a trial run includes whatever
       untouched nets the trial's router ripped up, so a release run that
       moves the same nets passes unexplained.
     - low
     - The bound is the count of nets that the ECO stage edits, from its
       printed change list, plus the neighbours that the router had to move,
       each named in the run record with its reason.
     - the sign-off goal ``nets_rerouted`` of at most 65, the nets of the
       change list; the router routes only those nets, so no neighbour moves


Release 3.0
-----------

Release 3.0 is the 1.47456 GHz speed grade: release 2.1's function cycle for
cycle at every port, in the outline, pins and pin order of release 1.0, with
one layout built at the faster clock and signed off at both grades. The plan
for it was read, with the rest of the plan, against the requirements, the
limits of both grades and the release 2.1 testbench, and four faults were
shown with a failing case. Each fix is in the limits of the faster grade, the
constraints, the specification or the rule for the release.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The lock check allows any pending row (``*``). A register added after
       the lookup sum makes the testbench report a latency of 8, a row
       ``peterhead_dpd_1474:bench`` is added, the run ends open rather than
       failed, and the change lands. The 1.2288 GHz sign-off could be left
       open the same way.
     - high
     - The pending list stays open to any row, so that a first layout can
       list its misses. Release 3.0 needs SIGNOFF PASS with nothing pending
       in both configurations. The only miss that may stand is the faster
       grade's setup slack after three recorded attempts, and a row of the
       testbench or any other function check blocks the release.
     - the release runs (``signoff run --release``) of ``peterhead_dpd`` and
       ``peterhead_dpd_1474``, and the status in the README
   * - U2
     - The faster grade's limits kept 3 mW a table SRAM and 2 mW a capture
       SRAM. A table SRAM read in every cycle takes 3.6 mW at 1.47456 GHz, so
       the macros' 33.6 mW entered the drop as 28 mW, and a drop computed at
       2.6% was about 3.1%. A sign-off configuration cannot restate the figure
       over its limits.
     - medium
     - The limits of the faster grade take 3.6 mW and 2.4 mW, scaled with the
       clock.
     - the ``ir`` check of ``peterhead_dpd_1474``, whose limits hold 3.6 mW
       and 2.4 mW
   * - U3
     - The limits gave the ``clk`` period truncated to 0.6781 ns and the
       ``aclk`` period as 1.3563 ns, not twice it. Created from the two
       numbers, ``aclk`` edge *m* falls 0.1\ *m* ps after ``clk`` edge 2\ *m*,
       and the timer pairs ``clk`` edge 2 with ``aclk`` edge 1, a setup
       relation of 0.1 ps on every path from ``clk`` into ``aclk``.
     - low
     - ``aclk`` is 1.3562 ns in the limits, exactly twice ``clk``, and the
       constraints derive it from the core period.
     - the ``sdc`` and ``slack`` checks of ``peterhead_dpd_1474``
   * - U4
     - Registers added to the correlator feed would end a snapshot a few
       cycles later, with the interface document changed to match. At the
       edge at which release 2.1 sets ``DONE``, release 3.0 would still show
       ``CORRELATING``, and a capture memory read would answer SLVERR instead
       of OKAY. The release 2.1 testbench waits for ``DONE`` with a generous
       limit, and both releases read ``ID`` 0x50440210, so neither the
       testbench nor firmware would tell them apart.
     - medium
     - Release 3.0 keeps every cycle count of the release 2.1 interface: the
       latency of 7, the first reads, the cycles from the last window word to
       ``DONE``, the cycles in which a capture memory read answers SLVERR, and
       every transfer length. A register may be added to the correlator feed
       only if every count at the ports stays, for example by starting the
       reads earlier.
     - the port cycle-count check (``make port_counts``), which compares
       reads of ``STATUS``, ``SATURATION`` and capture memory in every
       ``aclk`` cycle around each event with the trace of the release 2.1
       RTL. It failed on a copy of that RTL that ends a snapshot one cycle
       later (``make port_counts_fault``), at the first ``DONE`` read and the
       first OKAY capture memory read. The port sequences are not claimed
       equal beyond its scenarios.


Release 3.1
-----------

Release 3.1 is the silicon of release 3.0 with two additions to the hand-off:
a scan chain view for chip-level test generation, and the rule for the SRAM
enables completed at resets and at the end of a failed capture, with its own
check. The RTL, the testbench and the layout are those of release 3.0. The
plan for it was read against the requirements, the 3.0 specification, the
testbench, the SRAM models, the own enable check and the scan stitching, and
five faults were shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The first plan put the enable check into the sign-off testbench through
       a ``bind`` or the SRAM models. The sign-off command's design check
       refuses a testbench that reaches inside the design, as the release 1.0
       run already showed, and SRAM models that call into the testbench's
       package no longer build in the port cycle-count, scan shift and
       four-state checks, which compile the models without the testbench.
     - high
     - The testbench keeps to the ports and stays as released. The enables
       stay with the own check, which watches the macro pins through the
       models. Control mutant 103 changes no port and stays listed, caught by
       that check.
     - ``make enables``; ``make enables_fault``, which fails the check on
       mutant 103
   * - V2
     - The specification gave no enable rule at a reset. ``rst_n`` falling in
       the cycle that registers a table write's write step still enables the
       table at the first reset edge, and with ``aresetn`` alone the core can
       do the read and drop the write with no response. A check that infers
       the access from the response fails the correct RTL, so the own check
       skipped six of the twelve runs and rested 16 edges after each reset.
     - high
     - The specification states that the first edge with a reset active in
       the core still carries the enables decided before it, and that a cut
       table access enables its table for nothing, for its read, or for its
       read and its write, told apart by the word read back. The own check
       runs all twelve runs from the first reset, with no rest.
     - ``make enables`` over every run of the testbench; ``make
       enables_fault``, which fails the check on a copy that drops the read
       of a cut access
   * - V3
     - A capture that ends in ``ERROR`` was only "partly written". With a
       delay of 19 and ``mute`` high from input word 100, the RTL writes index
       word 100 at the edge that sets ``ERROR``, 101 writes in all, while the
       clipping rule says that word E does not count. The own check bounded
       the writes at 256, so a copy that keeps writing after the error
       passed.
     - medium
     - The specification gives the words written by a failed capture and its
       last write edge, and the own check holds the exact count and edge.
     - ``make enables`` in the ``capture_errors`` and ``clipped`` runs; ``make
       enables_fault``, which fails the check on a copy that writes after
       ``ERROR``
   * - V4
     - Every scan flop inverts, so after a load flop *i* holds the shifted bit
       XOR (*i* mod 2). An alternating pattern makes every flop of a chain
       equal, a random one misses a given swap half the time, and one pattern
       for all chains misses flops exchanged between chains at the same
       place.
     - medium
     - The scan view is checked with enough loads to give every flop of every
       chain its own code (chain × 512 + position, corrected for the
       inversion), each flop read after each load.
     - the scan view check in ``make handoff``; ``make scan_view_fault``,
       which fails it on adjacent, two-apart and cross-chain swaps and on a
       missing flop
   * - V5
     - The table of memory enables gave 256 / (8 / ``CORR_WIDTH``) read
       cycles a capture memory, and the own check coded the same. The
       correlators read all 256 words at every width, so at width 4 the rule
       expects 128 against 256. It does not bite at the released width of 8.
     - low
     - "256 read cycles at every width, one every 8 / ``CORR_WIDTH``
       cycles."
     - ``make enables``; the specification, section Memory enables
