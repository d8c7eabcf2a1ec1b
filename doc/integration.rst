Maladeta-UFD integration notes
==============================

Maladeta-UFD is handed over as a finished die for an 80-ball wire-bond BGA,
one chip for each rail on the vehicle board. The die is 1,941.60 um by
3,371 um in IHP SG13G2 (3,360 um up to release 3.0), with bond pads, seal
ring and metal fill. It is one
flat level, ``maladeta``, so every view below describes the whole chip.

The views of release 2.1 are built by ``make eco2-handoff`` from the final
database of ECO 2 and the parasitics of the sign-off run on it, and those
of release 2.0 by ``make handoff`` from the base layout of the same
checkout. All figures in this document come from run 60 of the run table,
the ``make signoff`` of release 2.1 from a clean checkout, which ended
``SIGNOFF PASS`` for both (Maladeta-UFD README, section Release 2.1), and
from the hand-off of ECO 2 built on it. The views of releases 1.1 and 1.2
are built by ``make handoff`` and ``make eco1-handoff`` of their own
commits.

Views
-----

``make handoff`` writes every view into ``build/handoff`` together with a
``MANIFEST``, which lists each file with its size, its SHA-256 and the stage
or run it comes from, and names the git commit of the checkout and that of
the layout, the last commit that changed a file the layout is built from.
The inputs
are Makefile variables, so the views of another run are built with, for
example::

   make handoff CHECK_FINAL=/path/flow/final SIGNOFF_OUT=/path/signoff/maladeta HANDOFF=/path/handoff HANDOFF_RUN="run 55"

The target fails when the final database is not the one that the sign-off
report judged (its GDS and database hashes are compared with the report's
inputs), and when any read-back below fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and use
   * - ``maladeta.gds``
     - the whole die with pad ring, seal ring and fill, for tape-out and
       the package drawing
   * - ``maladeta.lef``
     - abstract of the die for package and board: outline, the 80 bond pads
       on TopMetal2 as pins (56 signals and six pads each of ``VDD``,
       ``VSS``, ``IOVDD`` and ``IOVSS``), obstructions on every layer
   * - ``maladeta_<corner>.lib``
     - timing model of the chip at its pins in the ``func`` mode, for the
       slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
       -40 C) corners
   * - ``maladeta.v``, ``maladeta.pg.v``
     - final netlist without and with supply connections, with the pad
       cells, the scan chains and the nine SRAMs; bond pads, corner and
       filler cells left out
   * - ``maladeta_<corner>.spef``
     - parasitics of the routed layout at each corner
   * - ``maladeta_func.sdc``, ``maladeta_shift.sdc``
     - constraints of both modes as written from the final database, with
       propagated clocks
   * - ``source_func.sdc``, ``source_shift.sdc``
     - the project's constraints that the above were written from
   * - ``pads.rst``, ``pads.csv``
     - the pad list in board order, and a table with side, order, pad
       cell, instance and signal generated from the final database
   * - ``clock_maladeta_<corner>.log``
     - clock report of the project checks, when it is present
   * - ``readback/``
     - logs and tables of the read-back

The SPEF files are the sign-off's own extraction, copied and not extracted
again, so the views are timed on exactly what sign-off timed. Their slow and
fast corners scale the kit's nominal capacitance by 1.12 and 0.88.

The timing model is written by OpenROAD's ``write_timing_model``, one
session for each corner with only that corner's libraries and SPEF loaded.
It is written from the ``func`` constraints without their
``set_driving_cell`` lines, because the model would otherwise count the
driver of each clock pin into every arc, and without the forwarded clock
``out_clk``. With that generated clock present, the model hangs the arcs of
``out_clk`` on ``out_clk`` itself, and no reader can time them. Without it,
``out_clk`` gets its arcs from ``clk``, and the hand-off SDC creates the
generated clock on that pin of the model. The model has setup and hold arcs for the AFE,
host-port and TAP pins, clock-to-output arcs for every output and the
clock-tree latency of ``clk``. No model of the ``shift`` mode is written.

Pads
----

The pads, their cells and their order on the board are given in
Maladeta-UFD pad list. ``pads.csv`` gives the same list as the final
database holds it, and the read-back compares it with the board order of
the floorplan.

The timing of every view holds for these conditions at the pins:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pins
     - Condition
   * - ``afe0_*``, ``afe1_*``
     - data and frame change 1.5 to 5.0 ns after each edge of their
       forwarded 38.4 MHz clock
   * - ``out_*``, ``irq``
     - the host captures on the rising edge of ``out_clk`` with 7.5 ns of
       setup and 1.0 ns of hold, into 8 pF
   * - ``tms``, ``tdi``, ``tdo``
     - 40% of the ``tck`` period outside the chip, ``tck`` at 10 MHz or below
   * - every input
     - driven by the equivalent of ``sg13g2_buf_4`` in the sign-off
       constraints
   * - every output
     - 8 pF
   * - ``test_mode``, ``scan_en``
     - held low in normal operation

The pad Liberty limits the output pads to 2.10 pF at the slow corner and
6.50 pF at the fast corner, below the 8 pF board load, although their delay
tables reach it. Output timing is taken from the tables at 8 pF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - Period (ns)
     - Mode
   * - ``core_clk``
     - ``clk``, south
     - the board, 115.2 MHz
     - 8.680
     - ``func``
   * - ``afe0_clk``, ``afe1_clk``
     - same names, west
     - forwarded by each AFE, asynchronous to ``clk``
     - 26.04
     - ``func``
   * - ``tck``
     - ``tck``, north
     - the board, asynchronous
     - 100 or longer
     - ``func``
   * - ``out_clk``
     - ``out_clk``, east (output)
     - ``clk`` divided by 2 on its falling edge
     - 17.36
     - ``func``
   * - ``scan_clk``
     - ``clk``
     - tester, 25 MHz
     - 40
     - ``shift``

The clock report of run 60 gives the insertion of ``core_clk`` from the
``clk`` pad and its skew over flip-flops and SRAM clock pins, each SRAM's
internal latency included, against limits of 3.5 ns and 0.6 ns:

==========  ==============  =========
Corner      Insertion (ns)  Skew (ns)
==========  ==============  =========
slow        3.164           0.488
typical     2.000           0.321
fast        1.383           0.262
==========  ==============  =========

In the ``shift`` mode, where ``clk`` drives every domain, the registers of
the AFE and ``tck`` domains arrive within 0.045 ns of the core's
flip-flops at the fast corner (0.046 ns at the slow corner).

Port budgets
~~~~~~~~~~~~

Each AFE word is launched by one edge of its clock and captured by the
opposite edge inside the chip, so the window is half a period, 13.02 ns.
The host-port outputs are launched by the rising edge of ``clk`` half a core
cycle after ``out_clk`` rises, so the host sees 13.02 ns from change to
capture. The derivation of both budgets is in Maladeta-UFD chip plan,
sections Host-port timing and AFE input window.

The worst slack at the pins in run 60, from the read-back of the hand-off
netlist, SPEF and SDC:

===========================  ==========  ==========  ==========
Pins, ``func`` mode          Check       Slow (ns)   Fast (ns)
===========================  ==========  ==========  ==========
``afe0_*``, ``afe1_*``       setup       +3.931      +6.238
``afe0_*``, ``afe1_*``       hold        +0.659      +1.068
``out_*``, ``irq``           setup       +5.200      +5.166
``out_*``, ``irq``           hold        +1.275      +2.280
``tms``, ``tdi``             hold        +1.832      +0.704
``tdo``                      setup       +1.100      +6.045
===========================  ==========  ==========  ==========

``enc_a``, ``enc_b``, ``rst_n`` and ``trst_n`` are synchronized inside the
chip, and ``fire``, ``law[2:0]`` and ``alarm`` are read without a clock from
this chip. These pins are bounded to one core period without clock latency
and have no hold check. ``irq`` is timed like the host port although its
pad is on the south side.

Power-up and reset
------------------

``rst_n`` and ``trst_n`` must be low together at power-up, because only
that resets the configuration update stages. A power-up with only one of
them low leaves the configuration, and with it the law enables, undefined.
The outcome of each reset is specified in Maladeta-UFD interface, section
Resets.

1. Bring up the supplies with ``rst_n``, ``trst_n``, ``test_mode`` and
   ``scan_en`` low.
2. Start ``clk``, both AFE clocks and ``tck``. Each domain releases its
   reset through a two-flop synchronizer on its own clock, so a domain
   whose clock does not run stays in reset.
3. Release ``trst_n`` with ``tms`` high for the first two rising edges of
   ``tck``. The TAP is then in Test-Logic-Reset with IDCODE selected.
4. Release ``rst_n``. The core copies the update stages into its holding
   register once, within 8 core cycles, and stays idle with every law
   disabled. Encoder steps in the first 3 core cycles are ignored.
5. Load the law table through USER_LAW, then the configuration through
   USER_CFG with ``run`` set.

Steps 3 and 4 can come in either order, and a USER_CFG update while the
core is still in reset is taken when ``rst_n`` ends. Law-table words are
refused while the core is in reset.

Later, either reset can be asserted alone. ``rst_n`` alone resets the core
and both AFE domains and keeps the configuration, the TAP state, the law
table and the history. While it is low, ``out_clk`` and ``out_valid`` are
low, no AFE frame is accepted and no firing starts. ``trst_n`` alone resets
the TAP controller, the instruction register and the TAP's refusal flags,
and keeps the configuration and the core state. In run 60 the bench's reset
test and the four-state reset check on the final netlist passed (no control
output unknown over 400 core cycles after reset).

Scan test
---------

Full scan uses four chains over all 8,199 flip-flops. No pad is free for
dedicated scan pins, so the chains share the AFE inputs and the low host
data outputs:

=====  ==================  ==================  ===========
Chain  Scan in             Scan out            Flip-flops
=====  ==================  ==================  ===========
0      ``afe0_data[0]``    ``out_data[0]``     2,050
1      ``afe0_data[1]``    ``out_data[1]``     2,050
2      ``afe1_data[0]``    ``out_data[2]``     2,049
3      ``afe1_data[1]``    ``out_data[3]``     2,050
=====  ==================  ==================  ===========

Of the 8,199 flip-flops, 29 take the falling edge of an AFE clock, as in
release 1.1.

``test_mode`` high selects scan. The top module then routes the chain
outputs to ``out_data[3:0]``, holds ``out_clk`` low and leaves ``tdo``
undriven. The test clock muxes drive the AFE and ``tck`` domains from
``clk``, the reset synchronizers are bypassed and the clock gates take
their test enable. ``scan_en`` high shifts the chains and is read only
while ``test_mode`` is high. Each chain's scan input reaches its first
flip-flop through an AND with ``test_mode``, so that with ``test_mode`` low
the AFE data pins reach no chain.

The shift clock is ``scan_clk`` on ``clk`` at 25 MHz. The tester drives and
samples every pin within 40% of the 40 ns period and holds ``rst_n`` and
``trst_n`` high while it shifts, because the bypassed synchronizers bring
them straight to the reset pins. A load of 2,050 bits takes 82.0 us. The
order of the flip-flops in each chain follows the clock tree, leaf by leaf,
within each run of one domain and one edge. In run 60 the ``shift`` mode
met setup by +3.858 ns (slow) and hold by +0.063 ns (fast), and the scan
shift simulation of the final netlist flushed all four chains with no
wrong bit.

The SRAMs have no test access. Their BIST ports are tied off inside the
chip and ``A_DLY`` is tied high, so scan covers the logic only.

Spare cells
-----------

From release 2.0 the core holds 38 islands of 30 spare cells each, named
``spare_NN_TYPE_K``, for later changes in the metal layers alone
(Maladeta-UFD chip plan, section Spare cells). Every input of a spare is
tied low through a tie cell of its island and every output is open, so the
spares draw only leakage and are in no clock tree, scan chain or timing
path. They appear in the netlists, the SPEF and the LEF's obstructions like
any other cell. A spare flip-flop is held in reset.

Release 2.1 uses two spares, the NOR2 gates ``spare_37_nor2_1_1`` and
``spare_37_nor2_1_2`` beside the TAP, which now drive the D inputs of
``idcode_shift[27]`` and ``[29]``. They keep their names, so a used spare is
told by its connections. Two AND gates of the TAP (``u_core/u_tap/_202_``
and ``_204_``) lost their load in the change and stay in place with open
outputs.

Release 2.1
-----------

For the host, release 2.1 differs from release 2.0 in two places. Bit 4 of
byte 6 of every firing record is ``alarm`` after that firing, where release
2.0 sends 0, and the IDCODE is ``0x2A1D0001``, where release 2.0 reads
``0x1A1D0001`` (Maladeta-UFD interface, sections Event records and
Configuration and TAP). Pins, registers, timing budgets and the package
are unchanged. The two releases share every mask below Metal1, and release
2.1's own masks are Metal1 to Metal5 and Via1 to Via4.

Supplies
--------

=========  =======  ====  ========================
Supply     Voltage  Pads  Pad cell
=========  =======  ====  ========================
``VDD``    1.2 V    6     ``sg13g2_IOPadVdd``
``VSS``    0 V      6     ``sg13g2_IOPadVss``
``IOVDD``  3.3 V    6     ``sg13g2_IOPadIOVdd``
``IOVSS``  0 V      6     ``sg13g2_IOPadIOVss``
=========  =======  ====  ========================

The core supply pads feed a core ring on TopMetal1 and TopMetal2, and the
I/O supplies run through the pad ring by abutment. Each supply is one pin
of the abstract with a shape on each of its six bond pads.

The static IR drop of run 60, with the chip fed only at the core supply
pads and the activity of the bench's workload, was 0.34% on the worse rail
(4.1 mV), against a limit of 3% for each rail. The chip took 37.7 mW in
that workload at the typical corner, of which 8.6 mW in the pads.

Read-back
---------

``make handoff`` reads every view once with a tool that uses it. A
read-back that fails, and a log with an error, an unknown name or no result
line, fails the target. On the views of run 60:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Read-back
     - Run 60
   * - netlist, SPEF, SDC
     - OpenSTA links ``maladeta.v`` against the corner's Liberty, reads the
       written SDC and the SPEF, and reports the worst setup and hold slack
       for each mode and corner. Each must lie within 2% of the mode's
       period (0.174 ns in ``func``, 0.800 ns in ``shift``) of the sign-off
       report's figure.
     - all 12 figures equal to the sign-off's within 0.001 ns; no SPEF name
       unmatched
   * - Liberty
     - OpenSTA reads the model under a board top that has the chip's
       ports, with the written ``func`` SDC less its drivers, and reports
       the worst slack at each clocked data pin. A flat session on the
       netlist and SPEF with the same SDC does the same, and each pin must
       agree within 2% of the period of its own clock.
     - 80 pin checks at each corner; largest differences at the slow
       corner +0.329 ns on the AFE pins (0.521 allowed), -0.086 ns on the
       host port (0.347 allowed), +1.881 ns on ``tdo`` hold (2.000 allowed)
   * - LEF
     - OpenROAD reads the abstract into the final database and compares
       its size with the die and each pin, shape by shape, with the ports
       of the layout
     - 1,941.60 by 3,360 um, 60 pins on 80 bond pad shapes
   * - GDS
     - KLayout reads it and checks one top cell named ``maladeta``, an
       outline equal to the abstract's size, shapes on the seal ring layer
       and on the fill datatype
     - 57 layers, 24 seal ring shapes
   * - netlists
     - ``maladeta.v`` is linked in every timing session above.
       ``maladeta.pg.v`` is linked by OpenROAD against the LEF views, and
       its instance count must equal the database's logic instances with
       no supply pin left open.
     - 43,185 instances, 60 ports, 0 open supply pins
   * - pad table
     - compared side by side with the board order of the floorplan
     - 80 pads in the board order

The model's figures are compared without board drivers, because its setup
and hold constraints are single values taken at an ideal input edge and
would not follow the driver's slew. Its differences come from two known
gaps. ``write_timing_model`` leaves the 5% OCV derate out of the setup and
hold constraints (it reaches the clock-to-output arcs only through the
board's own derate), so the AFE and TAP inputs read up to 0.33 ns better
than flat. The model has no three-state arcs, so the hold of ``tdo``, whose
worst flat path runs through the pad's output enable, reads 1.9 ns better,
within 0.12 ns of its tolerance.
The pins bounded without a clock (``enc_a``, ``enc_b``, ``rst_n``,
``trst_n``, ``fire``, ``law[2:0]``, ``alarm``) are not compared, because
their flat bound leaves out the clock latency that the model's arcs
include.

Not checked
-----------

* The timing model carries no OCV in its setup and hold constraints and no
  three-state arcs, as above. It lists the four supplies as inputs of zero
  capacitance, and it has no ``shift`` mode.
* Package, bond wires and board traces are in no view. The 8 pF output load
  and the ``sg13g2_buf_4`` input driver stand for them.
* Crosstalk delay and noise were not analysed. OpenSTA reads the coupling
  capacitance of the SPEF as capacitance to ground.
* The capture cycle of the scan test is not constrained, and no test
  patterns are handed over. Only the shift was timed and simulated.
* The drop on ``IOVDD`` and ``IOVSS`` was not analysed, because these rails
  feed no logic cell or macro, and the pads' own current was left out of
  the drop on ``VDD`` and ``VSS``.
* Supply sequencing, ESD and latch-up were not analysed.
* The kit's extra DRC rules run in every whole ``make signoff``, which asks
  for them (``[decks] extra_rules``), and runs 31, 38, 47 and 55 passed them.
  Only the release run leaves them out, as the sign-off command does above
  10,000 cells unasked. The SRAMs, pad cells, bond pads and fillers were checked
  as black boxes by DRC and LVS.
