Maladeta-UFD design review
==========================

The chip plan was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets.
Each fault below was shown with a failing case, and the plan was fixed.
Rows R1 to R9 were found in the plan as first written. Rows C1 to C5 are
further cases that fail in that plan, and Maladeta-UFD interface settles
each of them in the section named with the fix.

Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``rst_n`` is released between edges of the two AFE clocks. ``afe_rx`` 0
       catches frame k while ``afe_rx`` 1 first writes frame k+1, and every
       beam sample then sums elements 4 to 7 one sample (52 ns) late until the
       next reset, with no sign of it. An AFE stopped for 1 us, a glitch on a
       frame pin, or a 100 ppm fast AFE that fills its FIFO does the same.
     - high
     - FIFO heads are paired by their arrival stamps, within 3 core cycles, and
       the older head is dropped otherwise. Drops are counted and flag the
       firing, and the accepted AFE-to-AFE skew is stated (Maladeta-UFD
       interface, Pairing).
     - ``+test=afe``
   * - R2
     - A law with delays {2,3,4,5,5,4,3,2} needs sample n-2 at the newest,
       registered 12 cycles before frame n starts the beam sample. The point
       reaches the pins after 12 + 18 = 30 cycles, over the 24 allowed, and a
       bench that times from frame n does not see it.
     - high
     - The smallest integer delay is subtracted from all eight at the law load,
       and the acquisition window starts that many samples earlier
       (Maladeta-UFD interface, Law load).
     - ``+test=dec4``
   * - R3
     - Loading the law table in 2 ms sends an Update-DR every 3.9 us, while a
       firing lasts at least 26.7 us. Five or more words are overwritten before
       the copy in the gap, unreported, and a copy taken during Update-DR can
       mix the address of one word with the data of another. A law written over
       several gaps fires with new delays and old weights.
     - high
     - Each update is handed over by a request and acknowledge handshake and
       copied at once into a core-domain holding register. An update while one
       is pending is refused, counted and shown at Capture-DR. Each law has an
       enable and is rewritten while disabled (Maladeta-UFD interface, USER_CFG
       and USER_LAW).
     - ``+test=workload``
   * - R4
     - With the host-port outputs changing on the falling edge of ``out_clk``,
       8.68 - 7.5 - 0.25 = 0.93 ns remain before 0.39 ns of pad variation into
       8 pF and up to 0.6 ns of skew between the ``irq`` register and the
       divider. ``irq`` fails and the data bytes keep about 0.2 ns.
     - high
     - ``out_clk`` is divided on the falling edge of ``core_clk``, so all
       outputs change half a core cycle after ``out_clk`` rises. That leaves
       5.52 ns of setup and 3.34 ns of hold margin at the pins, and 4.28 and
       2.30 ns after uncertainty, pad variation and skew.
     - sign-off timing in ``func`` at the slow and fast corners, output setup
       and hold items on ``out_*`` and ``irq``
   * - R5
     - 32 runs close at one step boundary. Their indication and window records
       (32 x 171 bytes) take at least 95 us at 57.6 Mbyte/s, while laws 0 to 2
       of the next step rewrite the oldest lane of their words. Late windows
       carry bytes of step s+1 as the run's oldest step.
     - medium
     - Each lane of a window record is labelled with its step number, and a
       lane rewritten since the indication closed is marked (Maladeta-UFD
       interface, History and windows).
     - ``+test=tables``
   * - R6
     - The configuration after ``rst_n`` depends on the parity of a toggle.
       After one update ``rst_n`` alone copies the host's values again, after
       two the core keeps its defaults, and ``trst_n`` alone flips the toggle
       the other way.
     - medium
     - ``trst_n`` resets only the TAP controller and instruction register.
       After ``rst_n`` the core takes the current update stages once before the
       first firing, and law-table words are refused while the core is in reset
       (Maladeta-UFD interface, Resets).
     - ``+test=resets``
   * - R7
     - A core width set at 53% of the synthesized area ends at 57 to 58%. Scan
       flip-flops add about 87,000 um2 (6,000 at 14.5 um2) and the clock tree
       and repair another 27,000 to 48,000 um2.
     - medium
     - The width is taken from the projected final area, 1,152 um, and the
       outline is fixed only after the first full pass measures the final
       utilization.
     - floorplan check in CI on the placed design, first full pass
   * - R8
     - The clock trunk cannot climb the centerline through the north band. Each
       784 um wide history SRAM covers the centerline, blocks Metal1 to Metal3,
       leaves no free Metal4 column and carries its straps on Metal5.
     - medium
     - The trunk ends at the lower edge of the north band, and a branch climbs
       the west corridor with taps into each history channel. The gap in each
       delay-line row lies on the centerline and carries the trunk.
     - clock report by macro type after the first tree, insertion and skew at
       every SRAM clock pin
   * - R9
     - The rule that sets ``RUN_TABLE_ENTRIES`` to reach 32,000 cells picks 40
       whatever the design, because from a 29,000-cell estimate 32,000 needs
       about 47 entries.
     - medium
     - None. The requirements make the table size the sizing parameter with 16
       to 40 accepted, and each entry is functional capacity. The count is
       taken at the first synthesis, logic cells without buffers, and if the
       design is still off the estimate at the end of the range the planned
       size in the documents is corrected.
     - first synthesis, cell count by unit at the chosen size and at 16 and 40
       entries
   * - C1
     - Law-table words sent during a firing were acknowledged and then
       overwritten before they reached the SRAM.
     - high
     - Each accepted word is written to the SRAM in a cycle free of gain reads
       and acknowledged only then. Words for a law are refused until its
       disable has been applied, as shown in the USER_LAW capture and
       USER_STATUS (Maladeta-UFD interface, USER_LAW).
     - ``+test=workload``
   * - C2
     - No reset initializes the configuration that the core loads at power-up,
       so the first firing uses undefined laws.
     - high
     - The update stages and the TAP side of the handshakes are reset while
       ``rst_n`` and ``trst_n`` are both low, with all laws disabled. Either
       reset alone keeps the configuration (Maladeta-UFD interface, USER_CFG
       and Resets).
     - ``+test=idcode``, ``+test=resets``
   * - C3
     - An AFE slightly faster than core/6 leaves a lasting FIFO backlog, which
       shifts the depth and the latency of every later firing.
     - high
     - Every head visible when ``fire`` rises is discarded, so sample 0 is a
       newly arrived pair (Maladeta-UFD interface, Pairing).
     - ``+test=afe``, the grade bench's ``fire_backlog``
   * - C4
     - An encoder step that arrives during a firing sequence has no defined
       result.
     - medium
     - The signed position counts every step. One step is held as pending,
       further ones are counted as overruns and flagged, and the position is
       latched for each sequence and used in all its records (Maladeta-UFD
       interface, Step, encoder and firing sequence).
     - ``+test=tables``, the grade bench's ``step_last_cycle``
   * - C5
     - The run table has no rule for an echo that matches two entries, or for
       an echo that finds the table full.
     - medium
     - The lowest-numbered match takes the echo in its cycle, and the other
       matches merge into it before the next echo is matched and are freed. With the table
       full the echo is lost and counted, and it sets ``echo_lost``, which can
       raise ``irq`` (Maladeta-UFD interface, Run table and indications).
     - ``+test=tables``

Each later change of the architecture is reviewed in the same way, and its
faults are added to this table with their failing case, severity, fix and
the test or run that covers them.

Release 1.1 changed the test clocks and added clock gates in the RTL. The
plan's subsections Test clocks and Clock gating were reviewed against the
requirements alone, as first written, and rows T1 to T11 are what that
review showed. The two later changes, the core's levelling up to the AFE
domains and the AND at each chain's scan input, were reviewed in the same
way against the requirements and the changed text of Test clocks and of
section Configuration and test, and rows T12 to T19 are what that review
showed. Runs are those of Maladeta-UFD run record.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - A ``tck`` mux that follows a trunk buffer adds one stage to the core's
       path, so the ``tck`` registers capture late on every core-to-``tck``
       shift path, and a delay on the test input only makes them later.
     - high
     - The ``tck`` mux takes the input of the trunk buffer that it stands
       beside, so it replaces that buffer. A late domain is reported, not
       trimmed. Lockup latches at domain hops were not added: each chain
       keeps its domains in blocks, and the shift-mode hold of every hop is
       timed.
     - clock report, shift-mode domains; sign-off ``slack``, shift hold
   * - T2
     - The test inputs are trimmed at the slow corner on estimated wires,
       and a bare wire of millimetres scales unlike the cell-built tree, so
       a match there can miss by tenths of a ns at the fast corner.
     - high
     - Each AFE test clock runs as a chain of buffers beside the trunk's,
       with a leg of at most about 1 mm, and the trim starts with a buffer
       at the mux so that its delay cells see a sharp edge. The trim stays
       at the slow corner; the fast corner is judged on the extracted
       layout.
     - clock report, fast corner
   * - T3
     - A bound of 0.15 ns per domain says nothing of one hop from the
       core's earliest flip-flop into a domain.
     - medium
     - The bound stays as the release's target. Hold of every path in the
       shift mode, each hop included, is checked at the fast corner.
     - sign-off ``slack``; clock report hold groups
   * - T4
     - The AFE test wires toggle in the functional mode.
     - low
     - An AND with ``test_mode`` at the root stops them.
     - sign-off ``power``
   * - T5
     - One buffer drives the ``tck`` pad's clock half across the die, and
       ``tdo``'s 10 ns holds only for a falling-edge launch.
     - low
     - A repeater halfway. ``tdo`` launches on the falling edge (Maladeta-UFD
       chip plan, Configuration and test).
     - sign-off ``slack``, ``tdo`` in the functional mode
   * - T6
     - The library's gate samples its enable while the clock is low, so a
       falling-edge bank behind it would miss writes.
     - medium
     - Falling-edge banks are not gated.
     - equivalence of the placed netlist with the ungated RTL
   * - T7
     - A gate opened only on the bank's main load misses a synchronous
       clear, such as the TAP's Test-Logic-Reset, and an enable that is X
       after reset makes an X clock.
     - medium
     - Each enable covers every condition that can change the bank.
     - ``+test=idcode``, ``+test=resets``; ``make reset-xcheck``
   * - T8
     - The equivalence of the new RTL with its own netlist passes an enable
       that differs from the old load condition.
     - medium
     - The placed netlist of the gated RTL is also proved equal to the
       ungated RTL of release 1.0.
     - that proof (EQUIVALENT)
   * - T9
     - A gate upstream in the tree takes from the run table's one-cycle
       match path.
     - medium
     - The run table's gates come from release 1.0 and are not changed.
     - sign-off ``slack``, functional setup at the slow corner
   * - T10
     - The plan said that whole units take their full clock, and then gated
       banks inside them.
     - low
     - It now says which registers take the full clock.
     - the plan's text
   * - T11
     - Toggles saved at the flip-flops leave out the gate's own clock pin,
       and a window with reset or configuration inflates the saving.
     - low
     - A bank qualifies by a stated threshold on the workload's window, and
       the power of that window is compared before and after.
     - sign-off ``power``; ``make gating-report``
   * - T12
     - The core's levelling delay is functional, though the plan said that
       delay went only on the test inputs, and it raises the core's
       insertion.
     - medium
     - The plan now says so. The floor raised the insertion from 2.572 to
       2.722 ns at the slow corner against the 3.5 ns limit, with 763
       levelling cells against 760 in run 38.
     - clock report, insertion; sign-off ``slack``, functional setup
       +0.932 ns and hold +0.086 ns (run 47)
   * - T13
     - The plan did not say where the core's delay goes. On the flip-flop
       branches alone it would move them against the SRAM clock pins and
       the gates' enables, and at the root it would delay the AFE test
       chains as well.
     - high
     - It goes on each core tap's register and gate nets, above the clock
       gates and below the trunk, where the levelling of the taps already
       puts delay. One delay on the trunk would take fewer cells, but it
       would also move the ``tck`` mux, which takes a trunk buffer's
       input. That was not tried.
     - clock report, skew over flip-flops and SRAM clock pins (0.468 ns at
       the slow corner, run 47); sign-off ``slack``, functional mode
   * - T14
     - The ``tck`` domain's figures were measured before the core was
       levelled, and it would move with the core if its tap lay below the
       new delay.
     - medium
     - The delay lies below the trunk buffer whose input feeds the ``tck``
       mux, so the domain stays. Its latest register came 0.005 ns before
       the core's latest at the fast corner and 0.226 ns after it at the
       slow corner.
     - clock report, shift-mode domains (0.061 ns at the fast corner, run
       47); sign-off ``slack``, shift hold +0.085 ns
   * - T15
     - The core is levelled at the slow corner while the limit is at the
       fast corner, and the order against the early domains' trim was not
       given.
     - low
     - The core is levelled first and the early domains are trimmed after
       it, as the plan now says. The target stays at the slow corner on
       estimated wires, and the clock report judges the fast corner on the
       extracted layout.
     - clock report, fast corner
   * - T16
     - The 24 ns from a west pad to the first flip-flop holds only for a
       rising-edge flop. Three of the four chains start on a falling-edge
       AFE capture flop, which captures 4 ns after the tester's latest
       input change.
     - medium
     - The plan now gives both windows. Every scan input is timed in the
       shift mode with its real edge and the tester's 16 ns and 0 ns input
       delays.
     - sign-off ``slack``, shift mode; port budgets, scan inputs +3.887 ns
       setup and +0.285 ns hold at the fast corner (run 47)
   * - T17
     - The gate goes in after the tree, so the stages before it see the
       pad reach the chain in the functional mode, and their repair can
       leave buffers on that path. A gate put in before the chains are
       reordered could end up inside a chain.
     - medium
     - The gate goes in after the reordering, and the flow stops unless
       each scan input reaches exactly one scan flop. Buffers left by the
       placement repair stay ahead of the gate and are timed in both
       modes. A gate put in at the stitch moved the placement and tree, and
       the TAP's parallel load then took 615 hold cells (run 40).
     - ``make scan-shift`` on the final netlist; floorplan check; sign-off
       ``equiv``
   * - T18
     - The pad net still carries the wire to the gate beside the first
       flop, a load that the other AFE data bits lack.
     - low
     - That wire was on the net before the gate too. The plan now says
       that the gate cuts the path in timing, not on the net.
     - sign-off ``slack``, functional mode; port budgets, AFE inputs
       +3.596 ns setup and +0.392 ns hold at the slow corner (run 47)
   * - T19
     - A missing or misconnected gate would pass every check made before
       the tree.
     - low
     - The scan shift check simulates the final netlist with ``test_mode``
       and ``scan_en`` high and flushes every chain, and the sign-off's
       ``equiv`` proves the final netlist equal to the synthesized one with
       both low. The plan now says so.
     - ``make scan-shift`` and ``make scan-shift-bad``; sign-off ``equiv``
       (run 47)

Release 1.2 changes the loss-of-coupling alarm as a functional ECO on the
layout of release 1.1. Its specification (Maladeta-UFD interface, section
Gates, Loss of coupling) and its plan (Maladeta-UFD chip plan, section
Functional ECO 1) were reviewed once, against the requirements and those
sections only. Rows E1 to E11 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The text decided ``alarm`` from the configuration and the counts
       alone. With ``coupling_steps`` of 8, eight bad and four good A-scans
       leave the counts at 0 and 4 with ``alarm`` high. With 4, four bad
       and four good leave the same counts with ``alarm`` low, and setting
       8 then keeps it low. Same inputs, opposite outputs.
     - medium
     - The specification now decides ``alarm`` from its own value too, and
       gives the next-state rule once.
     - ``+test=coupling``, steps raised while low after a recovery
   * - E2
     - With ``coupling_steps`` of 8 and the recovery count at 3, steps set
       to 5 "ends at n good A-scans" reads as 2 more or as 5 more.
     - low
     - The text now says ``alarm`` falls when the recovery count reaches
       ``n``.
     - ``+test=coupling``, steps changed in mid-recovery
   * - E3
     - ``rst_n`` during an acquisition of ``coupling_law``: whether that
       A-scan counts after the reset was not said.
     - low
     - A firing ends at once at ``rst_n`` (section Requests that meet), so
       that A-scan is not counted. The text says so and counts the first
       A-scan fired after the reset.
     - ``+test=coupling``, ``rst_n`` in mid-recovery
   * - E4
     - The plan legalized new cells with every other cell locked, but the
       start database is full of filler cells, so no site is free.
     - high
     - The plan now removes the filler cells first, as the ECO script
       does, and places them again after routing. The start database holds
       no metal fill.
     - ECO placement report, 0 cells moved (sign-off ``frozen``)
   * - E5
     - The frozen exceptions named only the new flops, the new leaf, the
       removed cells and the fillers. The new cone's gates, repair and hold
       cells and the cut scan links are changes too.
     - high
     - The ``logic`` item allows buffers and delay cells. The new gates
       and links are judged by the sign-off's ``frozen`` check as it
       prints them, and any that it flags is named under ``except`` with
       its reason.
     - sign-off ``frozen`` on the ECO layout
   * - E6
     - The new leaf's driver was not named. If ``u_coupling_gate`` drove
       ``coupling_count`` itself, a leaf on its output would give it 9
       loads. If not, the shared net gains a load and ``coupling_count``'s
       clock arrives later, which the ECO did not treat as a changed path.
     - medium
     - The gate drives one tree buffer, whose net feeds the leaf of
       ``coupling_count`` and now the new leaf. The flops of that leaf
       are ends of changed paths for the hold repair.
     - sign-off ``slack``, both modes, fast corner
   * - E7
     - Repair on placement estimates, with a 0.05 ns functional hold
       margin, and no timing after routing. Without the 5% derates, a path
       mended to +0.05 ns can end below 0 at sign-off.
     - medium
     - The repair sessions read the sign-off's constraints, which carry the
       derates. Timing after routing is the sign-off's own, on its
       extraction, ahead of the release.
     - sign-off ``slack`` on the ECO layout
   * - E8
     - The equivalence reference is the ECO's own synthesis, so a
       synthesis fault would sit on both sides.
     - medium
     - The sign-off's ``rtl`` check compares the final netlist with the
       patched RTL itself, beside ``equiv``. The plan now says so.
     - sign-off ``equiv`` and ``rtl``
   * - E9
     - Targets "as release 1.1" cannot be measured, and the hold-cell
       area cannot bind under a 200-cell limit.
     - low
     - The plan now gives each target as a number or as the check's bar.
       The hold-cell area stays, as the base's hold cells count in it too.
     - ECO goals in its sign-off configuration
   * - E10
     - The scan shift check and chain lengths of release 1.1 could expect
       2,048 and 2,047 flops.
     - low
     - The check reads the chains from the final netlist and reports
       their lengths. The plan gives the ECO's lengths.
     - ``make scan-shift`` on the ECO netlist
   * - E11
     - The bench cases were not named, and 90% coverage alone does not
       force a recovery longer than one A-scan or a change while high.
     - low
     - The plan now lists the cases, one for each row of the
       specification's table and each case of the ECO's goals.
     - ``+test=coupling``

Release 2.0 adds spare-cell islands to the base layers. The plan's section
Spare cells was reviewed once, against the requirements and that section
only, in its first form: 36 islands of 39 cells, two flip-flops and 26
common gates each, sized for a fifth of ECO 1. Rows S1 to S14 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - On the staggered grid a 500 um radius round a site holds four
       islands, not the five the sizing took, and two near the core's
       corners, so ECO 1 could not be made again from them.
     - high
     - The draw radius is now 750 um, where the layout's median site has
       ten islands in reach and two thirds of the sites nine or more, and
       an island holds a ninth of ECO 1. Near the corners a change of that
       size draws from further away, as the plan says.
     - floorplan check, ``spare-draw`` line
   * - S2
     - The count of common gates took AOI221, AOI22, NOR3 and NAND3 as two
       gates and NAND4 as three, so ECO 1's 123 was too low.
     - high
     - The plan gives the table by type, with three gates for AOI221,
       AOI22, NOR3, NAND3 and AND4 and four for NAND4: 147 gates.
     - plan, section Spare cells
   * - S3
     - The island count was not derived from the outline, the grid has no
       margin on the reach, and the 2% share was only reported.
     - high
     - The count comes from the flow, which adds islands for sites out of
       reach and drops those no site needs. The utilization check fails
       the final layout over 2%. The smaller mix leaves the share at about
       1.5%.
     - ``make utilization``; floorplan check ``spare-reach``
   * - S4
     - A leaf buffer at the fanout limit cannot take a new flip-flop, and
       a new register with an enable has no clock gate.
     - high
     - Each island gains a clock gate with test enable. The plan says how
       a full leaf is split onto the island's spare buffer. A free fanout
       slot on every leaf was not taken, and the split's skew is timed by
       the change's own sign-off.
     - plan; listed as a limit of the islands
   * - S5
     - Reach is a straight distance, so a site behind an SRAM is reached
       round it, and the strip's sites were exempt without a reason.
     - medium
     - The plan gives both: the strip's rows are under a hard blockage and
       take no cell, and wires round a macro are longer. A routed distance
       was not taken.
     - plan; listed as a limit
   * - S6
     - The check ran at placement alone and tested keep-outs at the grid
       point only.
     - medium
     - The floorplan check now runs on the final layout too, in the
       project checks. The islands' place is searched over their whole
       footprint against each keep-out.
     - ``make floorplan-final``
   * - S7
     - A spare flip-flop's reset is tied active, and a register without
       reset has no tie-high.
     - medium
     - Each island gains a tie-high, and the plan says where a used
       flip-flop takes its reset.
     - plan; floorplan check ``spares``
   * - S8
     - Long new wires can break the antenna rule, and a diode cannot be
       added in metal alone.
     - medium
     - Each island gains an antenna diode, tied like the other inputs.
     - floorplan check ``spares``
   * - S9
     - How timing, equivalence and LVS take the spares was not stated.
     - medium
     - The plan states it. The sign-off's ``equiv``, ``rtl``,
       ``constrained`` and ``lvs`` run on the final netlist with the spares.
     - sign-off of release 2.0
   * - S10
     - Nothing proves that a later change is metal-only.
     - medium
     - The plan says that a change moving any cell below Metal1 is not
       metal-only. The next ECO keeps the base layers in its frozen table.
     - the next ECO's frozen check
   * - S11
     - A used spare keeps its prefix, so the checks would take it as
       unused and fail it.
     - low
     - The plan said that a change renames the spares it uses. Release
       2.1 found that the sign-off's frozen check of the base layers
       compares cells by name, so a renamed spare reads as a cell removed
       and one added. A used spare keeps its name, and the checks tell it
       by its connections: used once its output drives a load.
     - floorplan check ``spare-use`` and ``spare-ties``, ``make
       spares-used``
   * - S12
     - Every spare gate is of size 1 and there is no data buffer for a
       long wire.
     - low
     - Each island gains a ``sg13g2_buf_2``.
     - floorplan check ``spares``
   * - S13
     - Spare delay cells and flip-flops are of the hold cells' and scan
       flops' types, so counts by type would mix them in.
     - low
     - Every count leaves out the unused spares, told by the ``spare_``
       prefix until release 2.0 and by their connections from release
       2.1: hold area, buffer split, utilization, scan chains.
     - ``make hold-area``, ``make buffer-causes``, floorplan check ``scan``
   * - S14
     - The table held 26 gates where the text said 25.
     - low
     - The plan states the rounding: one MUX2 first, the rest by largest
       remainder, and the table matches.
     - plan, section Spare cells

Release 2.1 is a metal-only ECO on release 2.0 (plan, section Functional
ECO 2). The change to the specification (sections Event records and
Configuration and TAP) and the ECO's plan, with the section Spare cells,
were reviewed once, against the requirements and those sections only.
Rows M1 to M13 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - ``make`` rebuilds release 2.0 and the ECO is made on that rebuild.
       A rebuild that differs from the release run puts the new metal on
       a placement whose base masks are not release 2.0's, and the GDS
       comparison against the same rebuild would not see it.
     - high
     - The SHA-256 of release 2.0's final DEF and netlist from run 55 is
       kept in ``eco/release_2_0.sha256``. The rebuild must match it
       before its layout counts as release 2.0's.
     - ``make eco2-base-match``, in ``make signoff``;
       ``make eco2-base-match-bad``
   * - M2
     - The ``equiv`` reference is the patched RTL's synthesis, so a fault
       of that synthesis or a change beyond the intended registers could
       pass. A branch of ``alarm``'s tree taken through an inverter would
       send bit 4 inverted.
     - high
     - The ECO's netlist is also proved against the patched RTL itself,
       and the frozen check compares it with release 2.0's netlist: only
       ``fire_rec_byte[4]``, ``idcode_shift[27]`` and ``[29]`` may differ,
       and bit 28 is matched in its new polarity. The script follows only
       non-inverting buffers to pick a net of a tree, and stops if a cell
       other than the mapped gates and the scan links reads a flop whose
       polarity changes.
     - sign-off ``rtl``, ``equiv`` and ``frozen``; project check
       ``equivalence-final`` on the ECO layout
   * - M3
     - Only the changed paths are timed in the ECO. The new loads on
       ``alarm``'s pad net and on the capture net slow other paths.
     - medium
     - The ECO's sign-off times every path of both modes at every corner,
       with the electrical limits, on its own extraction. A setup or slew
       miss would take a spare ``sg13g2_buf_2``.
     - sign-off ``slack``, ``electrical``, ``constrained`` of
       ``maladeta_eco2``
   * - M4
     - The cycle whose ``alarm`` is sent was loosely named, and the claim
       that no configuration is applied while a firing record waits rested
       on no test.
     - medium
     - The specification names the cycle in which byte 6 is passed to the
       host port and the sequence steps that hold the next gap back. The
       patched bench holds the record that changes ``alarm`` back behind an
       indication and its window, and lands updates of the global fields
       inside an A-scan, whose record keeps the old ``alarm``. A write of
       the global fields while a record is held back is not tested.
     - patched bench, runs ``alarm_wait`` and ``alarm_config``
   * - M5
     - The capture logic of three registers changes, so scan patterns of
       release 2.0 do not fit release 2.1, and the two gates left without
       a load add untestable faults.
     - medium
     - None in the project: it generates no scan patterns. The scan chains
       and their order are unchanged, and the scan shift check runs on the
       ECO's netlist. Patterns for release 2.1 are for the test flow.
     - project check ``scan-shift`` on the ECO layout
   * - M6
     - The frozen exceptions name registers, not the nets whose pins move,
       and 1% of the nets routed again would let some 400 stray routes
       pass.
     - medium
     - The ECO script lists every net whose pins change, and the run
       record gives them. The 1% bound is the ECO's target, and the run
       reports the count that the frozen check measured.
     - ECO script's log; sign-off figure ``nets_rerouted``
   * - M7
     - No test of the change was listed, and coverage alone does not show
       bit 4 rising, falling or meeting a reset.
     - medium
     - The plan lists the patched bench's tests, one for each case of the
       specification, with IDCODE after ``trst_n`` and after
       Test-Logic-Reset.
     - patched bench, runs ``alarm_record``, ``alarm_config``,
       ``alarm_wait`` and ``idcode_v2``; mutants on the patched RTL
   * - M8
     - The GDS comparison's layers, and whether the metal fill changes away
       from the new wires, were not stated.
     - medium
     - Every layer and datatype is compared, TopVia1, TopVia2 and the pad
       layers included. The ECO keeps release 2.0's metal fill and fills
       again only within 5 um of the routing that changed, since a fill of
       the whole layer moved tiles up to 1.5 mm away.
     - ``make gds-compare`` in ``make signoff``; ``make gds-compare-bad``
   * - M9
     - An antenna violation stops the ECO with no metal-only repair.
     - low
     - None found, so none was needed. A repair would take a layer change
       or the island's ``sg13g2_antennanp``.
     - ECO script; sign-off ``antenna``
   * - M10
     - Two gates left without a load still hang on the capture tree and
       the flops ahead.
     - low
     - The plan and the run record name them and why their inputs stay.
     - sign-off ``structure``
   * - M11
     - Both NOR2 gates come from the island beside the TAP, which leaves
       it none for a later change there.
     - low
     - The nearest free spare is taken. The run record lists what each
       touched island has left, and island 37 keeps 15 gates of other
       types.
     - floorplan check ``spare-use`` on the ECO layout
   * - M12
     - The plan did not say that the ECO starts from ECO 1's scripts, with
       targets of its own, and runs in ``make signoff``.
     - low
     - The plan says so.
     - plan
   * - M13
     - The width of ``coupling_steps`` is not in the reviewed sections.
     - low
     - None: the field is 8 bits, in the specification's table of the
       global fields.
     - specification

The fast grade (Maladeta-UFD interface, section Clocks and rates and its
subsection Differences between the grades, and Maladeta-UFD chip plan,
section Fast grade) was reviewed once, against the requirements, the plan
and those sections only. Rows F1 to F9 are the findings of the review of the
fast grade's plan. Run 62 is release 2.0 timed at the fast grade under its
sign-off configuration (run record Fast grade gap).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The SRAM read margins of 0.25, 0.42 and 1.54 ns left out the
       capturing flop's setup, the 5% derate on the read arc, the clock
       OCV and the early side of the skew limit, where the capturing leaf
       comes only ``L`` - 0.6 ns after the macro's clock pin. At the slow
       corner the 512x16 type's worst entry leaves 7.233 - 0.25 - 1.05 x
       6.56 - 0.20 + (0.68 - 0.60) = -0.03 ns before any wire and -0.24 ns
       after up to 0.21 ns of clock OCV, and the 512x64 type +0.11 and
       -0.10 ns. At the planned operating point the 512x16 read keeps
       +0.25 ns, about +0.04 ns after clock OCV. The inputs had no budget.
       ``A_MEN``'s 0.97 ns of setup and a tap up to ``L`` + 0.6 = 1.59 ns
       early leave 4.03 ns for the address logic.
     - high
     - Each macro type is budgeted in full, with the scan flop's setup of
       about 0.34 ns. Each SRAM clock pin must arrive at least ``L`` and at
       most ``L`` + 0.6 ns before the leaves that capture its outputs,
       which leaves +0.22 ns after clock OCV at the 512x16 type's worst
       entry. The logic in front of the macros gets 3.82 to 4.13 ns after
       clock OCV. The clock report fails any SRAM tap outside the bound.
     - run 62, release 2.0 timed at the fast grade (run record Fast grade
       gap): reads +0.943, +0.403 and +0.171 ns and inputs +0.380, +2.598
       and +2.018 ns for the 256x32, 512x16 and 512x64 types, with release
       2.0's early taps. The clock report's ``sram-tap`` check, which
       ``make clock-report-bad`` must see fail on
       ``tests/cases/sram_tap_bad.def``. On release 2.0 it fails at every
       corner on the early side, by up to 0.088 ns at the slow corner
       (delay line RAM 2), so the respin must move those taps.
   * - F2
     - The encoder text said that a sequence ends 1.2 times sooner in the
       fast grade, which holds only for the same settings in samples,
       against the rule to scale the window start by 1.2. With eight laws,
       ``dec`` of 2 and ``W`` - ``m`` of 200 samples, a standard sequence
       takes 34,176 core cycles (296.6 us, 3.37 kHz) and the rule allows
       4.05 kHz in the fast grade. With ``W`` - ``m`` scaled to 240 it takes
       36,096 cycles (261.1 us), only 3.83 kHz, and a host stepping at
       4.0 kHz overruns. The 213.3 and 177.8 us left out the gap and the
       records, so they and the speeds were lower bounds.
     - medium
     - The sequence length is given in core cycles with the 16-cycle load
       to ``fire``, the firing record and the status record, as a lower
       bound. The step limits follow from each grade's own settings and are
       stated as ceilings (Maladeta-UFD interface, Differences between the
       grades).
     - the grade bench's ``encoder_limit`` at both periods: stepping 2%
       slower than the limit of one law takes every step with no overrun,
       and 4% faster raises the overrun count and ``encoder_overrun``
   * - F3
     - The host-port budget had no row for clock OCV. ``irq``'s leaf is the
       farthest from the divider's, so their clock paths part early and
       lose 2 x 0.05 x (3.164 - 1.053) = 0.21 ns or more. What is left
       for wire and registers in the fast grade drops to 1.90 ns or less
       for setup and about 1.37 ns for hold, not 2.11 and 1.58 ns.
     - medium
     - The row is added in both grades. The margin covers it, and the slack
       estimates from run 60 already include this OCV.
     - run 62, release 2.0 timed at the fast grade (run record Fast grade
       gap): the host outputs read +3.029 ns of setup and +0.551 ns of
       hold at the slow corner
   * - F4
     - Scaling by 1.2 cannot carry every standard law. Integer delays above
       254 / 1.2 = 211.7 samples and window starts above 1,023 / 1.2 = 852
       samples exceed the fields. A delay of 240 samples becomes 288, which
       the 8-bit field cannot hold, and a written 255 is taken as 254.
     - low
     - The limits are stated in standard-grade samples. The interface
       says that gate centers, half widths, ``proj`` and ``depth`` count
       A-scan points, which scale the same way, and that centers and half
       widths above 212 points do not fit once multiplied.
     - the grade bench's ``law_carry``: laws at the stated limits, scaled
       by 1.2, give the other grade's records and indication at 7.233 ns,
       and a delay of 212.5 samples becomes 255, taken as 254
   * - F5
     - The delay of ``fire`` and ``law`` to their pins was given only by
       citing the plan, whose bound leaves out the clock insertion (up to
       3.5 ns) and the 0.6 ns skew.
     - low
     - The interface states at the pins that ``law`` settles at least 3
       core cycles less 0.6 ns before ``fire`` rises (21.1 ns in the fast
       grade), from the 4 cycles guaranteed at the registers. The RTL
       changes ``law`` 17 core cycles before ``fire`` rises. The ``fire``
       pulse at its pin lasts 7 to 9 core cycles.
     - ``make output-bounds``, a project check of both grades' sign-off,
       which ``make output-bounds-bad`` must see fail with ``law[1]``
       behind 16 delay cells. It times each output from its register's
       clock pin, shortest at the fast corner and longest at the slow one,
       and takes one register's late clock arrival less the other's early
       one at each corner. It judges the settling of ``law`` from 4 cycles
       at the registers, the pulse and each path at each grade's period.
       On release 2.0's sign-off data of run 63, ``law`` settles 24.794 ns
       before ``fire`` rises in the fast grade (30.582 ns in the standard
       grade), the pulse lasts 54.212 to 60.785 ns (65.788 to 72.361 ns),
       the longest path takes 5.541 ns (``law[1]``) and the clocks differ
       by 0.574 ns.
   * - F6
     - The interface gave about 1.7 ms for a law-table load, and the plan
       512 x 30 x 100 ns = 1.54 ms.
     - low
     - One figure, at least 1.54 ms from 30 ``tck`` cycles a word, in
       section USER_LAW and in the differences between the grades.
     - the grade bench's ``law_table_full``: all 512 words through
       ``USER_LAW`` in 1.536 ms, each then used by a firing checked against
       the model
   * - F7
     - 1000 / 138.24 = 7.2338 ns, 1 / 46.08 MHz = 21.701 ns and
       1 / 69.12 MHz = 14.468 ns, while the tables pair these rates with
       7.233, 21.699 and 14.466 ns. The constraints err on the safe side.
     - low
     - The plan and the interface say that the constraints and the bench
       use 7.233 ns, with the AFE clocks at exactly three periods and
       ``out_clk`` at two, slightly shorter than the nominal periods, so
       they bound them.
     - the sign-off's sdc and design checks of ``maladeta_fast`` (run 62
       read ``period_ns=7.233`` and the AFE clocks at 21.699 ns), and its
       bench check, whose runs apply 7.233 and 21.699 ns
   * - F8
     - The plan's names listed only ``maladeta`` as a sign-off
       configuration.
     - low
     - The names gain ``maladeta_eco2`` and ``maladeta_fast``. Section Fast
       grade names ``signoff/maladeta_fast.toml``, its locked limits in
       ``signoff/maladeta_fast.limits.toml``, ``design_fast.json`` and the
       variable ``GRADE``, standard unless set to ``fast``.
     - ``signoff run signoff/maladeta_fast.toml --only lock,design,bench``
       in ``make ci``
   * - F9
     - The workload's 24.96 uJ was called switching energy, though it is
       the whole energy with pads and leakage. 43,185 x 1.39 nW = 60.03 uW,
       so the cells' leakage is not quite under 0.06 mW.
     - low
     - Both are reworded.
     - the plan's text

Open after this review:

* release 2.0's SRAM taps that come less than ``L`` before their first
  capturing leaf, three at each corner (F1)
* the bench runs for F2, F4 and F6 run in the sign-off's coverage and
  mutant checks, not in its bench check, which runs the main bench alone

Release 3.0 is a respin for the fast grade. Its plan (Maladeta-UFD chip
plan, section Fast grade, subsections Respin fixes and Clock plan and repair
rule of the respin) was reviewed once, against the requirements and the
plan only, by working concrete cases. Rows P1 to P18 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 35 14

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The tap rule only adds delay, so it fails wherever a pin comes too
       late already. The plan also said that run 62's reads lay above the
       one-sided figures, but the 256x32 and 512x64 reads (+0.943 and
       +0.171 ns) lie below theirs (+1.57 and +0.36 ns).
     - high
     - The SRAM taps hang on the trunk's buffers with no tree of their
       own, so their pins come early. The flow's log gives each tap 0.39 to
       1.02 ns ahead of its aim before any delay cell. The claim on run
       62's reads is corrected.
     - the tree stage's log of each respin layout (FLW-0847), and the clock
       report's ``sram-tap`` check at every corner
   * - P2
     - The skew limit counts each SRAM pin with ``L`` added among the
       registers. Aimed ``L`` + 0.3 ns before the middle of its capture
       leaves, a macro comes 0.3 ns ahead of them, and a core spread of
       0.4 ns gives 0.65 ns of skew. The ``A_MEN`` budget also assumes the
       launching registers within ``L`` + 0.6 ns of the pin.
     - high
     - Each pin is aimed ``L`` + 0.1 ns before its earliest capture leaf.
       The trial with the middle aim gave 0.620 ns of skew at the tree
       stage, and the new aim 0.374 ns. The input paths are sign-off's
       setup checks.
     - the clock report's skew over registers and SRAM pins at every
       corner, and sign-off's setup of the SRAM input paths
   * - P3
     - A register stage at history's input can lose, repeat or reorder an
       indication, depending on how ready and accept are registered.
     - high
     - The run table holds the indication until ``ind_taken``, so the stage
       registers only the fields that history's read and mark logic use,
       and its valid falls with ``ind_taken``. The record bytes go out from
       the run table's own register. No ready is registered.
     - the locked bench and the extra benches at both grades, which check
       every indication record against the model
   * - P4
     - The plan did not say in which cycle the registered merge select is
       formed and used, and a one-hot select cannot name two hits.
     - medium
     - The select of the next merge step is formed one cycle ahead, from
       the entries left after the current step, in four equal copies.
       Merges run one entry at a time, lowest first, as before.
     - the locked bench, the extra benches, coverage and mutants on
       ``run_table``
   * - P5
     - The 150 um rule measures from the median of the registers, not from
       the macro's pins, and a bank far from its macro but compact is not
       moved. Moved registers lengthen the paths to their loads.
     - medium
     - In run 64 each bank's median lay just west of its macro (x of 682
       to 736 um, the macros start at 777 um). In run 65 bank 0's lay under
       its macro, at x = 1,142 um, and 57 of its registers were moved up to
       about 400 um. The paths from the moved registers are timed by every
       repair after placement and at sign-off, and the history reads kept
       +0.233 ns at the fast grade in run 65 (run 62: +0.171 ns). Measuring
       from the macro's pins was not tried.
     - sign-off's setup at both grades on the respin layout
   * - P6
     - Two macros on one tap whose capture leaves spread over more than
       the window cannot both be met, and the aim holds only at the corner
       where it is set.
     - medium
     - The flow warns (FLW-0868) above 0.5 ns of spread. The capture
       leaves of each tap spread over 0.07 ns or less at the tree stage.
       The check runs at every corner.
     - the clock report's ``sram-tap`` check at the slow, typical and fast
       corners
   * - P7
     - A lower levelling target drops the floor that keeps the shift-mode
       domains within 0.15 ns of the core.
     - medium
     - The target stays the higher of the core's own branches and the
       latest AFE domain less 0.15 ns. In runs 64 and 65 the floor set it,
       at 2.891 and 2.730 ns.
     - the clock report's shift-mode domains at the fast corner
   * - P8
     - Copying a unit-drive gate adds loads on its input nets, and a later
       repair can still build a tree below a unit-drive driver.
     - medium
     - Copies are made once, at placement, only of combinational cells, and
       clock nets and don't-touch nets are left out. The trees that remain
       are counted by cause.
     - the buffer split by cause on the respin layout. No check fails a
       later repair's tree below a unit-drive driver yet.
   * - P9
     - The 0.1 ns setup margin rests on the ports' gap, which the cleared
       port nets remove, and internal paths have no measured gap. The
       0.05 ns input hold margin clears the measured 0.046 ns by 4 ps.
     - medium
     - The gap of the internal ends is measured on the respin layout, by
       the router's final report against sign-off's slack. On run 67 the
       worst 300 register ends read up to 0.426 ns worse at sign-off, with
       a median of 0.106 ns, and 157 of them more than 0.1 ns worse, so the
       margin does not cover internal paths (run record Release 3.0,
       section Run 67 measurements).
     - ``make slack-gap``, which fails on an end more than 0.1 ns worse at
       sign-off
   * - P10
     - An early tap takes from the hold of the read path at the fast
       corner, and the plan gives no minimum ``A_DOUT`` delay there.
     - medium
     - Sign-off's hold check at the fast corner times every read path.
     - sign-off's hold at the fast corner
   * - P11
     - The indication stage can move an indication one cycle behind a
       firing record, changing their order at the pins.
     - medium
     - None needed. A firing record waits from the third core cycle after
       the last point of its A-scan is complete, and that point's byte takes
       the host port's slot just before. An indication that waits in the
       cycle before or after the firing record therefore finds it waiting at
       the next free slot and leaves after it, as the interface requires
       when several event records wait. The cycle before is traced in the
       RTL only, as no run has reached it.
     - the grade bench's ``indication_order`` at both periods, from the
       pins: an indication that waits 1 or 2 core cycles after law 0's
       firing record leaves in the slot after that record, and one that
       waits 2 or 3 cycles before leaves ahead of the last point. No
       indication or status record begins between the last point of an
       A-scan and its firing record
   * - P12
     - Each select copy still drives about 15 loads, so a buffer level
       remains below it.
     - low
     - The gain is taken from the respin layout's path, not from run 62's.
     - sign-off's setup of the run table's bus at the fast grade
   * - P13
     - The ``ind_word`` stage may span over 1,000 um rather than 659 um.
     - low
     - The stage sits at history's input, so the wire is crossed between
       two registers with a whole period.
     - sign-off's setup at the fast grade
   * - P14
     - Some of the respin's checks could pass a fault: a macro without
       capture registers, select copies merged by synthesis.
     - low
     - The ``sram-tap`` check fails an instance with no capture register,
       and the flow stops (FLW-0866). The copies are ``keep`` registers.
     - ``make clock-report-bad``
   * - P15
     - The respin adds about 13,300 um2 of cells, and the core width was
       not derived again.
     - low
     - The utilization check holds 53% (52 to 54 accepted) on the final
       layout.
     - the utilization project check
   * - P16
     - Levelling to within 0.1 ns can leave up to 0.1 ns of the 0.29 ns
       latency gain.
     - low
     - The gain is 0.19 to 0.29 ns.
     - the plan's text
   * - P17
     - The extra ``tvg`` stage delays the last point of an A-scan past the
       gap in which a configuration is applied, and the standard grade's
       A-scan moves from 18 to 19 cycles.
     - low
     - The last-point flag travels with the data through the stage. The
       interface gives the latency as a limit of 24 cycles.
     - the locked bench and the extra benches' configuration runs
   * - P18
     - The bench's latency figure comes from one AFE phase.
     - low
     - None needed. Over eight phases the latency lies between 17.15 and
       18.90 core cycles in both grades.
     - the grade bench's ``latency_phases`` at both periods: the A-scan
       latency at eight phases of the AFE frames, 0.75 core cycles apart
       over one frame, each at most 24 core cycles, with one beam sample
       every 6 cycles
