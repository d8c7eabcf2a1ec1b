Release 2.1
===========

Release 2.1 is ECO 2 on release 2.0: ``alarm`` in bit 4 of the firing
record's byte 6 and IDCODE version 2 (``0x2A1D0001``), made in Metal1 to
Metal5 alone from release 2.0's spare islands (Maladeta-UFD chip plan,
section Functional ECO 2). Every layer below Metal1, the filler cells, the
Activ and GatPoly fill and both top metals are release 2.0's. The change
needs nine masks: Metal1 to Metal5 and Via1 to Via4.

Runs 57 to 59 were layouts of the ECO judged on the way. Run 60 is one
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
95407ee with an empty HOME, which built and signed off release 2.0 and
then the ECO, 148 minutes on 8 threads, and run 61 the ECO
configuration's release run on its build with its own ``--out``.

.. image:: eco2.png
   :width: 240

.. image:: eco2_area.png
   :width: 480

The second picture is the TAP's corner of the core round ``spare_37``,
with the two NOR2 gates in use and the nets that they take and drive.

The change
----------

The patch was mapped by hand on release 2.0's final netlist, register by
register, as the plan derives it. A synthesis of the patched RTL differs
from release 2.0's in the whole TAP state decode and more, so it serves
as the reference of the ``equiv`` check and not as the patch. The ECO
script's log of run 60:

.. code-block:: text

   FLW-0926] u_core/u_gate_tracker/_0962_/A2 moves to net50871, from load_slew50871 45.8 um away
   FLW-0928] spare_37_nor2_1_2 at (849.1, 1290.9), 4.2 um from its cells, drives u_core/u_tap/idcode_shift[29]$_DFF_PN0_/D
   FLW-0928] spare_37_nor2_1_1 at (849.1, 1283.3), 37.2 um from its cells, drives u_core/u_tap/idcode_shift[27]$_DFF_PN1_/D
   FLW-0932] 9 nets to route again: u_core/u_gate_tracker/record_flags\[4\], net50871, u_core/u_tap/_101_,
     spare_37_low_5, net54826, u_core/u_tap/idcode_shift\[30\], u_core/u_tap/_099_, spare_37_low_4, u_core/u_tap/_014_

=====================  ==================  ============================================  ==========================
Spare                  Type                Function                                      Distance to its cells (um)
=====================  ==================  ============================================  ==========================
``spare_37_nor2_1_2``  ``sg13g2_nor2_1``   D of ``idcode_shift[29]``: NOR of capture     27.1 to the flop, 49.7 to
                                           and ``idcode_shift[30]``                      ``[30]``, 65.3 to capture
``spare_37_nor2_1_1``  ``sg13g2_nor2_1``   D of ``idcode_shift[27]``: NOR of capture     35.4 to the flop, 19.4 to
                                           and ``idcode_shift[28]``'s flop               ``[28]``, 72.8 to capture
(none)                 pin moved           ``_0962_`` (AOI22 of byte 6's bit 4) takes    45.8 to the driver
                                           ``alarm`` from ``load_slew50871``, the
                                           buffer of the ``alarm`` pad
=====================  ==================  ============================================  ==========================

Capture is ``net54826``, the root of its buffer tree, which had six loads
and now has eight. Island 37 keeps 28 cells: 15 gates (five INV, three
NAND2, three OAI21, two AOI21, one XOR2, one MUX2), its flip-flop, clock
gate, ``buf_8``, ``buf_2``, delay cell, diode and tie cells. No other
island is touched. The two AND gates that lost their load (``_202_`` and
``_204_`` of ``u_tap``) keep their inputs, and ``record_flags[4]`` keeps
its place in its scan chain.

Routing and fill
----------------

The nine nets were routed again incrementally in 7 s, with no antenna
violation, and no cell was added, removed, moved or resized. The first
layout, run 57, filled Metal1 to Metal5 again in every tile, which moved
fill tiles up to 1.5 mm from the rerouted nets: each pocket of free space
that a new wire cut got a new grid. ``flow/fill_metal_eco.py`` now keeps
release 2.0's tiles and changes them only within 5 um of the routing that
changed. In run 58 that refill took no heed of metal just outside a
window, and DRC found 47 fill spacings (``M1Fil.c`` to ``M4Fil.c``, 0.30
to 0.42 um). The keep-out now takes the metal 2 um round each window.

The GDS comparison of run 60 against release 2.0:

.. code-block:: text

   reference build/flow/final/maladeta.gds, top maladeta, 399 cells
   new build/eco2/final/maladeta.gds, top maladeta, 399 cells
   layer                    gds    shapes  placements  cells
   Metal1.drawing          8/0          0           8  maladeta
   Metal1.filler           8/22         0          15  maladeta
   Metal2.drawing         10/0         64          47  maladeta
   Metal2.filler          10/22         0          93  maladeta
   Metal3.drawing         30/0         37          55  maladeta
   Metal3.filler          30/22         0         308  maladeta
   Metal4.drawing         50/0         47          49  maladeta
   Metal4.filler          50/22         0         608  maladeta
   Metal5.drawing         67/0         37          33  maladeta
   Metal5.filler          67/22         0        1247  maladeta
   Via1.drawing           19/0          0           8  maladeta
   Via2.drawing           29/0          0          39  maladeta
   Via3.drawing           49/0          0          16  maladeta
   Via4.drawing           66/0          0          33  maladeta
   read and compared in 34 s
   PASS gds layers: masks Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 differ, all within Metal1-Metal5 and Via1-Via4

Timing
------

``make eco2-time`` times the changed paths on the router's extraction, each
corner and mode in a session of its own. It ran on the ECO's routed
database of run 57, the same file as run 60's, since the routing is
deterministic. Hold at the fast corner in the functional mode:

.. code-block:: text

   FLW-0934] u_core/u_gate_tracker/_0962_/A2: min slack 0.457 ns at u_core/u_gate_tracker/fire_rec_byte[4]$_DFF_PN0_/D
   FLW-0934] u_core/u_tap/idcode_shift[29]$_DFF_PN0_/D: min slack 0.228 ns at u_core/u_tap/idcode_shift[29]$_DFF_PN0_/D
   FLW-0934] u_core/u_tap/idcode_shift[27]$_DFF_PN1_/D: min slack 0.223 ns at u_core/u_tap/idcode_shift[27]$_DFF_PN1_/D

Setup of the same paths at the slow corner read +6.484 ns in the
functional mode. No delay cell or buffer was needed. ``make signoff`` does
not run ``eco2-time``, as the sign-off times every path on its own
extraction. The router's own slow-corner session
reads ``tdo`` at -2.131 ns of setup and the AFE receivers' falling-edge
registers at -0.719 ns of hold, on release 2.0's database as on the ECO's.
Sign-off reads both met, so those readings are the session's and not the
layout's. The cause was found later: the session's extraction gave each
port net the bond pad's metal, about 1.6 pF, which sign-off leaves out. The
session now reads those nets with their pins alone, and reads ``tdo`` at
+1.248 ns and the falling-edge registers at +0.671 ns (run record Port
timing in the router's sessions).

Sign-off
--------

Run 60 ended with these verdicts for release 2.0 and for the ECO, and with
``project checks pass`` on each layout:

.. code-block:: text

   SIGNOFF PASS maladeta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS maladeta_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO configuration's frozen check found only the three registers of the
change, which its table lists, and the ECO's goals held:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 237 s
   PASS  goals        13 of 13 items passed, 0 s

==============================================  =====================  ==============================  ============================
Figure (runs 55 and 60)                         Release 2.0            Release 2.1                     Target
==============================================  =====================  ==============================  ============================
setup slack, functional, slow corner (ns)       +1.100                 +1.100                          not negative
setup slack, shift mode, slow corner (ns)       +3.858                 +3.858                          not negative
hold slack, functional, fast corner (ns)        +0.084                 +0.084                          not negative
hold slack, shift mode, fast corner (ns)        +0.063                 +0.063                          at least +0.05
shift-mode domains against the core, fast (ns)  0.045                  0.045                           within 0.15
skew, slow / typical / fast (ns)                0.488 / 0.321 / 0.262  0.488 / 0.321 / 0.262           at most 0.6
insertion, slow / fast (ns)                     3.164 / 1.383          3.164 / 1.383                   at most 3.5
hold cells (um2)                                8,524                  8,524                           at most 16,000
function's cell area (um2)                      848,261                848,276                         at most 860,000
spare cells not in use (um2)                    12,962 (1.53%)         12,948 (1.53%)                  at most 2% of the function's
spare cells in use                              none                   2 NOR2 of island 37
utilization (%)                                 53.0                   53.0                            53
power on the workload (mW)                      37.69                  37.69                           at most 39.6
IR drop (%)                                     0.339                  0.339                           at most 3
A-scan latency, worst (core cycles)             20.06                  20.06                           at most 24
beam sample rate (core cycles)                  6                      6                               6
coverage, lines / branches (%)                  99.1 / 94.2            99.3 / 95.8                     at least 90
mutants, all / control (%)                      100 / 90               100 / 90                        survivors get better tests
DRC, LVS, antenna, density                      clean                  clean                           clean
signal layers                                   Metal1 to Metal5       Metal1 to Metal5                Metal1 to Metal5
die area (um2)                                  6,523,776              6,523,776                       6,523,776, unchanged
cells added / removed / moved / resized                                0 / 0 / 0 / 0                   0
nets routed again                                                      9                               at most 426 (1% of 42,605)
GDS layers below Metal1, TopMetal1 and 2                               as release 2.0                  unchanged
masks of the change                                                    Metal1 to Metal5, Via1 to Via4  Metal1 to Metal5 and vias
==============================================  =====================  ==============================  ============================

Release 2.0's clock tree
------------------------

The tree is release 2.0's, so the ECO changes none of its figures. Its
slow-corner insertion, which rose from 2.722 ns in release 1.1 to 3.164 ns,
was traced on run 55's final database with the sign-off's SPEF, by walking
each sink's clock path back to the ``clk`` port. The walk gives the clock
report's 6,107 flip-flops, 2.708 to 3.164 ns, median 2.909 ns.

The latest sink is ``u_history`` ``bank[2].captured[61]`` at 3.164 ns, and
its path holds no levelling cell. The trunk brings the edge to the
``clock_logic1_gates`` tap at 1.053 ns. The tap's split buffer and leaf
stand 330 um and 450 um off the tap, so the 301 um to bank 2's capture gate
take 0.457 ns, and the gate itself 0.307 ns. Below the gate the tree
builder's tree has seven stages and takes 1.347 ns, over about 2,810 um of
Manhattan distance to a sink 529 um from the gate. Bank 2's 64 capture
registers are spread over some 800 um: 57 at the west end of its SRAM, two
in the channel above it and five 565 um south of it, east of delay-line
SRAM ``u_ram1``. All four banks' capture gates sit together, south of the
delay-line row and 690 um from bank 2's SRAM.

=====================  =======  ======  =========================  ==========
Capture gate           Buffers  Levels  Latency, tree stage (ps)   Wire (um)
=====================  =======  ======  =========================  ==========
bank 0                 19       4       614 to 618                 3,321
bank 1                 21       5       703 to 728                 2,940
bank 2                 21       7       1,272 to 1,282             5,448
bank 3                 27       7       1,062 to 1,078             5,049
=====================  =======  ======  =========================  ==========

At the tree stage the bank 2 branch came latest, at 2.994 ns, against 2.748
ns for the next branch and a floor of 2.853 ns, so this branch alone set the
levelling target of the whole core, and every other branch was levelled up
to it. On the extracted layout it came a further 0.31 ns later than its
placement estimate, against 0.10 ns for the median sink. The 1,150
levelling cells split as 449 ahead of clock gates (247 of them on
``clock_logic1_gates``), 65 on taps, 612 ahead of last drivers, 21 on SRAM
taps and 3 at the shift-mode muxes. Of the leaf cells, 593 sit in 104
branches where every last driver got one, because the tap and gate rounds
left whole branches a median 0.196 ns short. The script credits each head
copy of a tap buffer with 0.15 ns where the layout gives 0.09 to 0.14 ns,
and a request of 0.05 to 0.11 ns places no cell. Which of the two left each
branch short was not traced. Release 1.1's target was set by the floor,
and its leaf cells numbered 255.

A respin would keep each history bank's capture registers and their gate
beside the bank's SRAM, which would bring the target down to the floor, by
about 0.16 ns at the tree stage, for an insertion of about 2.9 ns. It would
also put a branch's missing delay once at its gate rather than at every
last driver, and credit head copies with their timed delay. Together these
are estimated to halve the levelling cells, to about 575. A lower core
target would widen the shift-mode spread of the AFE and ``tck`` domains,
now 0.045 ns, by about 0.07 ns towards its 0.15 ns limit. None of this was
built or timed.

Tester inputs' hold margin
--------------------------

Release 2.0's ECO stage keeps 0.05 ns of hold margin more for the tester
inputs than for other ends. The gap between its last hold round and
sign-off was measured on run 55, on the same ends in the shift mode at the
fast corner. The round reads every tester-input end worse than sign-off,
by 0.026 to 0.080 ns:

=========================  ================  ===============
Ends                       Least gap (ns)    Median gap (ns)
=========================  ================  ===============
AFE0 half-word registers   0.044             0.068
AFE1 half-word registers   0.070             0.077
encoder synchronizers      0.069             0.069
TAP registers              0.028             0.038
configuration ring         0.026             0.026
=========================  ================  ===============

The router's extraction puts about 1.62 pF on each input's net from port to
pad, which the sign-off's SPEF leaves out, and the board driver then takes
some 0.78 ns more, against which the derates work at hold. That costs 0.073
ns at every input, and the rest of the path differs by -0.008 to +0.047 ns.
The round is therefore the pessimistic side, and an end that it leaves at
the shift margin of 0.07 ns signs off at 0.096 ns or more. The extra 0.05
ns bought at least seven of the round's 159 delay cells, about 102 um2. A
respin would set the tester-input margin to 0. Release 2.0 is frozen, so
the margin stays in the Makefile as it is.

CI time
-------

CI's run of release 2.0's landing took 1,227 s. Timed again on a clean
clone of commit a075524 with an empty HOME at CI's 8 threads, it took 1,241
s, while other runs shared the machine. The sign-off's quick checks took
1,106 s of it and the flow to placement with its checks 135 s. The bench
check alone took 740 s. Each of the sign-off's builds of the bench spends
minutes compiling one function on one core: Verilator turns the locked
bench's initial block into a single coroutine of 139,000 lines of C++, in a
file of 9.6 MB, the largest of the build by six times. The bench, both
coverage builds and the mutants each build it
again, and ECO 2 adds one more build of its patched copy.

``make ci`` now runs the base's checks, the ECO's lock, design and bench,
and the flow to placement side by side, so the other parts use the cores
that the long compile leaves idle. No check was dropped. On a clean clone
of commit df20074 with an empty HOME at 8 threads, CI took 1,027 s, with
the ECO's bench passing 18 items in 605 s, and the flow part done at 124 s.
A DRC run of the sign-off at the lowest priority shared the machine.

Run 61, the ECO configuration's release run on run 60's build, with
``--release -j 12`` and its own ``--out``, took 34 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS maladeta_eco2: 31 passed; not applicable: rebuilt, levels, faults

Hand-off
--------

``make eco2-handoff HANDOFF_RUN="run 60"`` on run 60's build read every view
back and ended ``handoff read-back PASS``, with a MANIFEST of 58 files. All
12 slacks of the read-back equal the sign-off's, and the summary of the
read-back is the same as that of release 2.0's hand-off of run 55, line for
line but the run's name.

What is open
------------

* The ECO's bench uses the sign-off's limit of twelve runs, so the locked
  bench's long ``coupling`` run stays out of it. The ``alarm_config`` and
  ``alarm_wait`` runs rest on TAP timing worked out beforehand and check
  that each update landed where intended. An update applied after a
  sequence's last firing is not exercised. That ``trst_n`` loads the IDCODE
  register cannot be seen at the pins, since Capture-DR comes first.
* The two control mutants that survive, 96 and 100 in ``echo_detector``,
  are release 2.0's pair that the project's proofs show change no output.
* The project generates no scan patterns, so release 2.0's patterns, which
  do not fit the three changed registers, have no release 2.1 successor
  here (review row M5). The chains and their order are unchanged.
* The two AND gates that lost their load keep their inputs and toggle in
  TAP accesses. Island 37 has no NOR2 left.
* New fill tiles in the refill windows are 1 um squares alone. The density
  checks of DRC pass, but the density of the windows was not measured on
  its own.
* The equivalence check's new faulty copy is disproved with a counterexample
  at an SRAM pin, which was not replayed in simulation, and gates on the
  value paths of ``tvg``, the delay line and the host port, inverted one at
  a time, all ended undecided.
* The router's own slow-corner session reads ``tdo`` and the AFE receivers'
  falling-edge registers as failing on release 2.0 and 2.1 alike, where
  sign-off reads them met. Its reading of the changed paths is therefore
  taken only as a comparison.
* The tester-input margin and the clock tree changes above wait for a
  respin. Release 2.0's other open items stand (run record Release 2.0,
  section What is open), the fanout excess of 1,070 buffers among them.
* CI was timed once after the change, with a low-priority DRC run on the
  machine, and once before it while other runs shared the machine.
* signoff/pending is empty, and no goal of the ECO was missed.

Run 63
------

Run 63 rebuilt and signed off both releases again from a clean checkout of
df7ef43 (run record Fast grade gap, section Both releases signed off
again). Its log gives these verdicts on the ECO's layout:

.. code-block:: text

   SIGNOFF PASS maladeta_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS release 2.0 rebuilt: the final DEF and netlist equal run 55's
   PASS clock report slow: core_clk insertion 3.164 ns (limit 3.5), skew 0.488 ns (limit 0.6) ...
   PASS hold buffer area: 1.00% of the function's cell area (limit 8%), 799 buffers, 8524 um2 (limit 16000) of 848276 um2
   PASS cell area: function 848276 um2 (limit 860000), spares 12948 um2 in 1138 cells, 1.53% of the function's (limit 2%)
   PASS equivalence of the final netlist with the RTL
   project checks pass
   reference build/flow/final/maladeta.gds, top maladeta, 399 cells
   new build/eco2/final/maladeta.gds, top maladeta, 399 cells

The GDS comparison had read both files when the run was stopped, and gave
no verdict. Run 60's comparison passed.
