Maladeta-UFD chip plan
======================

Maladeta-UFD is the B-scan processor of a rail-inspection vehicle, one chip
for each rail, built as a full chip in IHP SG13G2. It sits behind an
eight-element phased-array wheel probe and fires eight focal laws at every
encoder step. Two analog front ends (AFEs) deliver the eight elements at
19.2 MSPS. The chip forms one focused beam sample every six cycles of its
115.2 MHz core clock, applies time-varying gain, rectifies and decimates the
result into 256-point 8-bit A-scans, and sends them to the host over a
byte-wide port. These are the rates of the standard grade. The same die also
has a fast grade, with a 138.24 MHz core clock for AFEs that sample at
23.04 MSPS (section Fast grade).

For each law, two gates track the rail surface and foot echoes from step to
step, and the foot gate of one law watches the probe's coupling. Echoes
between the gates are merged by projected position across laws and steps in
an open-run table. A run that ends becomes a defect indication, which is sent
with a window of the last eight steps read from the history memory.

The chip holds about 32,000 cells and nine single-port SRAMs. The die is
pad-limited. Its height (3,371 um) is set by the west row of 34 pads and its
width (1,960.32 um) by 53% utilization of the core. Data enters on the west,
crosses the die through the delay lines and the beamformer, and leaves on the
east. The core clock enters at the middle of the south side and climbs a
designed trunk up the centerline.

Pins, arithmetic, records and registers are specified in Maladeta-UFD
interface. Module names and the signals between units are in Maladeta-UFD
units and their connections. Timing figures below are for the slow corner
(1.08 V, 125 C) and the standard grade unless another corner or the fast
grade is named.

Level and names
---------------

The chip is implemented flat, as one level. The top module holds the pad
ring, the scan multiplexers on ``out_data[3:0]`` and one instance of the
core, which holds all logic and the nine SRAMs. No partition is hardened. A
partition boundary would split the 3.5 ns clock insertion budget and the AFE
input windows between two levels, and the flat layout of this size runs in
minutes.

================  ====================================================
Item              Name
================  ====================================================
level             ``maladeta``, also its sign-off configuration
ECO 2             sign-off configuration ``maladeta_eco2`` (release 2.1)
fast grade        sign-off configuration ``maladeta_fast``
top module        ``maladeta``, pad ring and scan multiplexers
core              ``ufd_core``, instance ``u_core``
modes             ``func``, ``shift``
sizing parameter  ``RUN_TABLE_ENTRIES``, set to 27 (16 to 40 accepted)
================  ====================================================

Pins use the prefixes ``afe0_``, ``afe1_``, ``out_`` and ``enc_`` by
interface, the TAP's standard names, and plain names for clock, reset and
test pins.

Modes and clocks
----------------

==========================  =======  =====================  ===========  ========================
Clock                       Mode     Pin                    Period (ns)  Domain
                                                            standard
==========================  =======  =====================  ===========  ========================
``core_clk``                func     ``clk``, south         8.680        processing, nine SRAMs
``afe0_clk``, ``afe1_clk``  func     same names, west       26.04        AFE capture, FIFO write
``tck``                     func     ``tck``, north         100          TAP, ring, update stages
``out_clk``                 func     ``out_clk``, east      17.36        host port
``scan_clk``                shift    ``clk``, south         40           all flip-flops
==========================  =======  =====================  ===========  ========================

``out_clk`` is generated from ``core_clk``, divided by 2 on its falling
edge. The AFE clocks are used on both edges. The fast grade's periods are
in section Fast grade.

In ``func`` the AFE clocks and ``tck`` are asynchronous to ``core_clk``. In
``shift`` (``test_mode`` high) the test clock muxes drive the AFE and
``tck`` domains from ``clk``, so the mode has one clock. Uncertainty is
0.25 ns for setup and 0.05 ns for hold on all clocks.

================================  ==================================
Crossing                          Scheme
================================  ==================================
``afeN_clk`` to ``core_clk``      four-frame FIFO, Gray pointers
``tck`` to ``core_clk`` and back  request and acknowledge handshakes
``enc_a``, ``enc_b``              ``sync_2ff``
``rst_n``, ``trst_n``             ``reset_sync`` in each domain
``core_clk`` to ``out_clk``       none, timed as a generated clock
================================  ==================================

``alarm``, ``fire`` and ``law[2:0]`` are registered in ``core_clk`` and are
asynchronous to the host.

Data flow and units
-------------------

Each ``afe_rx`` captures its 12 data pins on both edges of its clock,
assembles four-word frames and passes them to the core through its FIFO.
``delay_line`` pairs the heads of the two FIFOs by arrival time and writes
each pair into four 256x32 SRAMs, two elements to a word. ``beamformer``
reads two samples of each element, interpolates, weights and sums them.
``tvg`` multiplies by the interpolated gain, rectifies and keeps the peak of
2 or 4 beam samples. Each A-scan point then goes to ``gate_tracker``,
``echo_detector``, ``history`` and ``out_port`` at once. Echoes go on to
``run_table``, whose closed entries return through ``history`` as an
indication and its window. ``law_table`` supplies delays and weights at the
law load and gain points during the acquisition. ``sequencer`` runs the
firings, and ``tap`` with ``config_ring`` holds the configuration.

==========================  ===================================  ======  ====================
Unit                        Function                             Cells   Band
==========================  ===================================  ======  ====================
``afe_rx`` (2)              DDR capture, framing, FIFO, stamp    1,800   west edge
``delay_line``              pairing, slot schedule, 4 SRAMs      1,200   beamformer
``beamformer``              interpolation, weight, sum of eight  6,000   beamformer
``law_table``               1 SRAM, law load, gain reads         600     beamformer
``tvg``                     gain, rectification, peak hold       2,500   beamformer
``gate_tracker``            gates, loss of coupling              2,000   south
``echo_detector``           runs, projected position             1,500   south
``run_table``               open runs, match, merge, closing     6,500   south
``history``                 4 SRAMs, lane tags, windows          1,500   north
``out_port``                queue, arbitration, byte output      800     beamformer, east end
``sequencer``               encoder, firings, status             1,200   south
``tap``, ``config_ring``    TAP, USER registers, handshakes      3,000   north, west corridor
clocking, reset, test       clock muxes, synchronizers           400     at the pads
==========================  ===================================  ======  ====================

Cell counts are planned figures. ``afe_rx`` 0 sits in the north band and
``afe_rx`` 1 in the beamformer band, each opposite its pad group.

The units sum to about 29,000 cells before scan insertion and repair. The
first synthesis counts them, and ``RUN_TABLE_ENTRIES`` is then set within 16
to 40 to come nearest the planned 32,000 cells. At about 200 cells an entry,
32,000 would need about 47 entries, so the planned total is expected to fall
short. In that case the count stands and the planned size in this document is
corrected, because each entry is functional capacity and the requirements
make the table size the design's sizing parameter.

Memories
--------

Each SRAM is a single-port macro of the kit's ``sg13g2_sram`` library,
held in a wrapper (``sram_256x32``, ``sram_512x16``, ``sram_512x64``) with
its BIST port tied off and ``A_DLY`` tied high. Sizes are from the macros'
LEF. Read is the ``A_CLK`` to ``A_DOUT`` delay and hold the largest input
hold, each the worst entry of its table in the slow Liberty.

==========  =======================================  ===============  =====  ==========  =========
Use         Macro                                    Size (um)        Count  Read (ns)   Hold (ns)
==========  =======================================  ===============  =====  ==========  =========
delay line  ``RM_IHPSG13_1P_256x32_c2_bm_bist``      416.64 x 118.78  4      5.44        1.38
law table   ``RM_IHPSG13_1P_512x16_c2_bm_bist``      236.80 x 191.34  1      6.56        1.38
history     ``RM_IHPSG13_1P_512x64_c2_bm_bist``      784.48 x 191.34  4      6.73        1.38
==========  =======================================  ===============  =====  ==========  =========

The worst hold is on ``A_ADDR`` in all three types. The data inputs need up
to 1.08, 0.90 and 1.22 ns, and the worst setup is 0.97 ns on ``A_MEN``. At
the planned operating point (0.11 ns clock slew, an output register next to
the macro) the reads take 5.18, 6.30 and 6.47 ns.

In the standard grade a read leaves 8.68 - 0.25 - 6.73 = 1.70 ns at the 512x64
type's worst entry (1.87 ns for 512x16, 2.99 ns for 256x32) for the wire and
the capturing flip-flop's setup. Each SRAM output is therefore captured by a
register with no logic in between. The macros' clock pins are tapped early
(see Clock plan), which adds to this margin and takes from the hold margin of
the input pins, so hold repair on the SRAM inputs is planned. The nine macros
have 904 functional input pins. About one delay cell on each (16.3 um2 for
``sg13g2_dlygate4sd3_1``) comes to about 15,000 um2, 2% of the cell area
against the 8% allowed for hold buffers.

The macros' signal pins are all on one long edge, at the bottom in R0. Their
obstructions cover Metal1 to Metal4, and their supply pins (``VDD``,
``VDDARRAY``, ``VSS``) are Metal4 stripes, so only Metal5 crosses a macro.

The kit's fast SRAM views are characterized at 1.32 V and -55 C. They stand
for the fast corner (1.32 V, -40 C) as they are. The flow's platform directory
carries neither the 256x32 nor the 512x16 macro, so their LEF, Liberty and GDS
are read from the PDK's ``sg13g2_sram`` library.

Delay-line schedule
-------------------

SRAM ``s`` of the delay line holds elements 2s and 2s+1, one 12-bit sample of
each in a 32-bit word, at address ``k mod 256`` for sample ``k``. The beam
sample at index ``k`` needs ``x_e[k - D'_e]`` and ``x_e[k - D'_e - 1]`` of both
elements in the word, so each SRAM serves four reads and the write of the new
pair in each six-cycle sample period. The schedule starts in the cycle after
the pair register is loaded with pair ``k``.

====  ================================================
Slot  Access
====  ================================================
0     read, element 2s, sample ``k - D'``
1     read, element 2s, sample ``k - D' - 1``
2     read, element 2s+1, sample ``k - D'``
3     read, element 2s+1, sample ``k - D' - 1``
4     write of pair ``k`` (both elements' new samples)
5     free
====  ================================================

Reads come before the write so that the beam sample can start at once. A
delay of zero therefore takes the newest sample from the pair register, not
from the SRAM. Integer delays are clamped to 254, so the oldest sample read
is ``k - 255``, and the write of sample ``k`` replaces ``k - 256``, which no
beam sample needs. A pair is loaded no sooner than six cycles after the
previous one, so the schedule of one pair ends before the next begins.

A-scan latency
--------------

A point must be on ``out_data`` within 24 core cycles of the edge that loads
the pair register with the newest sample it needs. Because each law is
loaded with a zero smallest delay, that sample belongs to the pair that
starts the point's last beam sample.

============================================================  ======
Stage                                                         Cycles
============================================================  ======
``beamformer``, read slots to the sum of eight                10
``tvg``, gain multiply                                        4
``tvg``, rectification and peak hold                          1
``out_port``, queue, wait for a byte slot, output register    4
total                                                         19
limit                                                         24
============================================================  ======

The beamformer's 10 cycles hold the four read slots with their output
registers, the interpolation, the weighting and the sum of eight. The gain
multiply's fourth cycle adds its two partial products, one for each byte of
the gain. In
``out_port`` a point spends one cycle in the queue register, up to two
waiting for the next byte slot on the ``out_clk`` phase (behind at most one
event byte), and one in the output register.

The 6 cycles left cover the way the testbench measures. It sees only pins, so
it times from the launch of the AFE word and subtracts the guaranteed minimum
crossing of 6.5 core cycles (56.4 ns in the standard grade). Its figure
exceeds the true latency by the crossing's spread above that minimum, which
comes from the synchronizer phase and the six-cycle pair spacing.

Host-port timing
----------------

``out_clk`` is toggled by a flip-flop on the falling edge of ``core_clk``.
``out_data``, ``out_valid``, ``out_frame`` and ``irq`` are launched by the
rising edge of ``core_clk`` half a core cycle after ``out_clk`` rises, which
is 4.34 ns in the standard grade. The host captures them at the next rising
edge of ``out_clk``, 17.36 ns after the first, so 17.36 - 4.34 = 13.02 ns pass
from change to capture. The change comes 4.34 ns after the previous capture
edge.

=====================================================  ==========  =========
Item                                                   Setup (ns)  Hold (ns)
=====================================================  ==========  =========
change to capture, and capture to change               13.02       4.34
host requirement                                       7.50        1.00
margin at the pins                                     5.52        3.34
clock uncertainty                                      0.25        0.05
pad variation, 5% of about 3.9 ns on each of two pads  0.39        0.39
skew between the divider and an output register        0.60        0.60
clock OCV below the shared buffer                      0.21        0.21
left for wire and registers                            4.07        2.09
=====================================================  ==========  =========

The pad delay is that of ``sg13g2_IOPadOut16mA`` into 8 pF, 3.73 to 3.93 ns at
the slow corner. The ``out_clk`` pad and the data pads are of the same type
and load, so only their variation enters the budget. ``irq`` leaves on the
south side. Its register belongs to ``out_port`` but is placed next to its
pad, and its clock leaf is then the farthest from the divider's, within the
0.6 ns already counted. Its clock path parts from the divider's early, at the
``clock_logic1_gates`` tap in release 2.0, so the 5% OCV on the two paths
below that point takes about 2 x 0.05 x (3.164 - 1.053) = 0.21 ns, more if
they part higher. The slacks of the sign-off runs already include it.

With the outputs changing on the falling edge of ``out_clk`` instead, the
margin would be 8.68 - 7.5 - 0.25 = 0.93 ns before pad variation and skew,
and 0.93 - 0.39 - 0.6 = -0.06 ns for ``irq``.

The pad Liberty limits the pad pin of ``sg13g2_IOPadOut16mA`` to 2.10 pF at
the slow corner and 6.50 pF at the fast corner, although its delay tables
reach 15 pF. The 8 pF board load is above both limits, and the 30 mA type
(2.63 pF) does not remove the excess. The capacitance check at the output
pads will report it.

AFE input window
----------------

Each AFE word is launched by one edge of ``afeN_clk`` and captured inside the
chip by the opposite edge, half a period later, which is 13.02 ns in the
standard grade. Data and frame change 1.5 to 5.0 ns after the launching edge.
At the capturing edge the word has been stable for at least 13.02 - 5.0 = 8.02
ns, and it stays stable for 1.5 ns after it, because that edge launches the
next word. Setup has room to spare, and hold is the side to plan for.

Clock and data pass through the same input pad (``sg13g2_IOPadIn``), but the
pad is not symmetric. With a 0.12 ns input slew and a light load it takes
0.13 ns on a rising edge and 0.68 ns on a falling edge (0.05 and 0.30 ns at
the fast corner). The worst hold case is a falling capture edge against
rising data, which leaves 1.5 + 0.13 - 0.68 - 0.05 = 0.90 ns for the clock's
path from its pad to the capture flip-flops beyond the data's path. The
capture flip-flops are placed next to their pads, the test clock mux and the
local tree stay under that figure, and hold repair delays a data pin where
needed. Setup allows it, with 8.02 - 0.25 - (0.68 - 0.13) = 7.22 ns before
the tree and the wire.

Clock plan
----------

``core_clk`` enters at the middle of the south side, on the core's
centerline. A designed trunk carries it north on Metal4 with double width and
double spacing, through the south band, the gap of each delay-line row and
the logic band between them. The trunk ends at the lower edge of the north
band, because the history SRAMs cover the centerline there. A branch runs
west on Metal5 along that edge and climbs the west corridor on Metal4, and
taps leave it eastward into each of the two history channels. Local trees
are built from taps on the trunk and the branch, and clock gates
(``clock_gate``) sit at the roots of the local trees that they gate.

===========================================  ===============
Segment of the longest path                  Allocation (ns)
===========================================  ===============
``clk`` input pad, rising edge               0.4
trunk to the north band (about 1.7 mm)       1.2
west branch and history taps (about 1.4 mm)  0.6
local tree                                   1.0
reserve                                      0.3
insertion limit                              3.5
===========================================  ===============

Skew must stay within 0.6 ns over all core flip-flops and SRAM clock pins,
with each SRAM's internal latency added to its pin arrival. The SRAM Liberty
has no clock-tree path group (no ``max_clock_tree_path``), so the latency is
found only inside the timing tables. It shows as the negative setup of the
address and data pins and the positive hold of all input pins, in the
``setup_rising`` and ``hold_rising`` groups related to ``A_CLK``, and inside
the ``rising_edge`` arc from ``A_CLK`` to ``A_DOUT``. The clock report takes
the latency of each type as the ``hold_rising`` constraint of ``A_DIN`` at
0.107 ns clock and data slew.

======  ==================  ==================
Type    Latency, slow (ns)  Latency, fast (ns)
======  ==================  ==================
256x32  0.85                0.32
512x16  0.68                0.25
512x64  0.99                0.37
======  ==================  ==================

Each SRAM clock pin is therefore fed from a tap that arrives earlier than the
flip-flops' leaves by about its latency. Each row of delay-line macros has
one tap on the trunk, on the centerline beside the row's clock pins, which
drives the row's two macros. The law-table macro is tapped from the trunk in
the logic band, and each pair of history macros from the branch in its
channel, at the macros' clock pins. The clock report lists insertion, skew and hold by macro type at the
slow and fast corners. Hold must be met at the fast corner with 5% OCV,
with hold buffers under 8% of the cell area.

The AFE clocks have short local trees at the west edge, bounded by the input
window above, and ``out_clk`` goes from the divider straight to its pad.

Test clocks
~~~~~~~~~~~

In the shift mode ``clk`` clocks every register through the three test clock
muxes, and each path between two domains is then timed as one clock. A
domain whose registers capture later than the core's needs hold cells on
every path into it, so each domain's registers must arrive with the core's
flip-flops, within 0.15 ns at the fast corner.

* ``tck``'s mux stands beside the trunk buffer nearest to the centre of the
  ``tck`` registers, and its test input is the net that feeds that buffer.
  The mux thus stands in for one trunk buffer, and the shift-mode path is the
  core's own trunk followed by a buffer, a tap and local trees. The pad reaches the
  mux over a wire with one repeater. In the functional mode this lengthens
  the ``tck`` tree by that wire, against a 100 ns period and the 10 ns that
  ``tdo``, launched on the falling edge, leaves for the tree.
* The AFE muxes stay beside their pads, which the input window needs. Each
  takes its test clock over a chain of its own that follows the trunk: a
  buffer at the root, one beside each trunk buffer that it passes, and one
  halfway along its last leg. An AND with ``test_mode`` at the root keeps
  the chains still in the functional mode.
* After the tree is built, the core is levelled up, at each of its taps,
  to within 0.15 ns of the later AFE domain at the slow corner. This delay
  is functional. It lies below the trunk, so the ``tck`` mux and the AFE
  test chains, which branch off above the taps, do not move with it. It
  raised the core's insertion from 2.572 to 2.722 ns at the slow corner
  (runs 41 and 47), and the levelling cells numbered 763 against 760 in
  run 38, which had no such floor. The AFE test chains are mostly wire, so
  their lateness shrinks less from the slow corner to the fast one than the
  core's tree does: 0.26 ns at the slow corner left the AFE0 domain
  0.165 ns after the core at the fast corner. The ``tck`` domain, which
  comes later still at the slow corner but within 0.08 ns of the core at
  the fast one, is left so: levelling the core up to it raised the core's
  insertion by 0.3 ns and the hold cells with it.
* A domain that then arrives early in the shift mode is delayed at its
  mux's test input, at the slow corner, behind a buffer that restores the
  edge. That delay changes no functional path.

Within each chain, every run of flip-flops in one domain and on one edge is
ordered again after the tree is built, leaf by leaf, so that most links
join flip-flops of one leaf. Stitched by location alone, two links in three
joined different leaves, and each such link in the shift mode saw the skew
between the leaves and the derates of the clock paths below their common
buffer.

The clock report gives each domain's arrival in the shift mode, from the
``clk`` pad, against the core's flip-flops at each corner, and fails the
fast corner beyond 0.15 ns. Its shift-mode hold groups cover every path
between the domains at the fast corner.

Clock gating
~~~~~~~~~~~~

Synthesis gates register banks of 4 to 8 bits behind a common enable, which
covers the data banks without a reset. Control registers with an
asynchronous reset are not gated by it, and in ``afe_rx``, ``sequencer``,
``gate_tracker``, ``delay_line``, ``beamformer``, ``echo_detector``,
``tvg``, ``tap`` and ``out_port`` those registers take the full clock on
every edge. Rising-edge banks that hold their value in most cycles of the
workload are gated in the RTL through ``clock_gate``:

* state written once per sample period, A-scan, step or sequence,
* copies of the configuration, written only when it is applied,
* the FIFO words of each ``afe_rx``, each written once per AFE frame,
* the TAP's registers outside a TAP operation.

A bank is gated only where the gate's enable covers every condition under
which its next value can differ from its present one (loads, counts and
synchronous clears), so that each register takes exactly the value it took
before in every cycle. Falling-edge banks are not gated, since the
library's gate samples its enable while the clock is low. The gate's test enable is ``cg_test`` (``test_mode`` and
``scan_en``), as for every other gate, so that the bank shifts in the shift
mode. Which banks qualify follows from a report of the workload's window: for
each unit, the flip-flops behind a gate, and the share of their clock-pin
toggles that the gates save. A bank of at least 4 bits whose busiest bit
changes in under 10% of its clock's cycles qualifies, and the power of the
same window is compared before and after. The placed netlist of the gated RTL is
proved equal to the ungated RTL as well as to its own, and the bench,
coverage and mutants are run again. The interface is unchanged.

Configuration and test
----------------------

The TAP controller, the 4-bit instruction register, BYPASS and IDCODE
follow IEEE 1149.1, and three USER instructions are added (Maladeta-UFD
interface, Configuration and TAP). The chip has no boundary scan, with no
boundary-scan register and no EXTEST, SAMPLE or PRELOAD instruction. Code
``0000`` selects BYPASS and the IDCODE's manufacturer field is 0, so the chip
is not a compliant 1149.1 device for a board test tool. The configuration ring
(USER_CFG, 704 bits) and the law-table access segment (USER_LAW, 26 bits) are
separate data registers, so a law-table word shifts without the rest of the
ring. Their shift and update stages are in the ``tck`` domain.

Each Update-DR starts a request and acknowledge handshake into ``core_clk``.
The core copies the update stage into its holding register at once, and the
holding register is applied in the gap before a firing. Two Update-DRs are at
least 4 TCK cycles (400 ns) apart. The request takes two core cycles to
synchronize and the acknowledge two TCK edges, about 0.3 us in all, so at
10 MHz the handshake returns first. An update that finds it pending is refused
and counted. Law-table words use a second handshake. The core writes a word in
a cycle that no gain read uses and only then acknowledges it, and it refuses a
word for a law that is enabled in the applied configuration. The status
snapshot crosses the other way by a third handshake.

A word takes at least 30 TCK cycles through the TAP controller (26 in
Shift-DR and 4 more to leave Exit1, Update, Select and Capture). The 512
words of the table thus take 512 x 30 x 100 ns = 1.54 ms, inside the 2 ms
that a bench run can spend.

``tdo`` changes on the falling edge of ``tck``, 50 ns before the host samples
it. The host takes 40% of the period (40 ns), which leaves 10 ns for the
``tck`` tree, the flip-flop and the tri-state pad into 8 pF (about 3.9 ns).
``tms`` and ``tdi`` arrive up to 40 ns after the rising edge and are captured
at the next one, 60 ns later.

Full scan uses four balanced chains over all 8,191 flip-flops, 2,048 in
the longest, so a load takes 2,048 x 40 ns = 81.9 us. No pads are free for dedicated scan
pins. The chains enter on ``afe0_data[1:0]`` and ``afe1_data[1:0]`` on the
west and leave on ``out_data[3:0]`` on the east, where the top module selects
``scan_out`` while ``test_mode`` is high. The chains are stitched after
placement, west to east. In test mode the test clock muxes drive the AFE
and ``tck`` domains from ``clk``, the reset synchronizers are bypassed and
the clock gates take their test enable. The falling-edge flip-flops (AFE
capture, ``out_clk`` divider, TDO) are placed ahead of the rising-edge ones
in their chain or separated from them by lockup latches. The tester takes
40% of the 40 ns period at each port. That leaves 24 ns inside the chip
from a west pad to a rising-edge first flip-flop, and from the last
flip-flop across the die to an east pad. A falling-edge first flip-flop
captures at 20 ns, 4 ns after the tester's latest input change, and three
of the four chains start on one (the AFE receivers' ``rise_word``
registers).

Once the chains are ordered along the tree (section Test clocks), each
chain's first flip-flop is given its scan input through an AND with
``test_mode``, placed beside that flip-flop. The flow stops if a scan input
reaches other than exactly one scan flip-flop. With ``test_mode`` low the
gate cuts the path from the AFE data pad to the chain, so that path is
timed in the shift mode alone and needs no early clock at its first flop.
The pad net still carries the wire to the gate, and the AFE input timing
in the functional mode includes it. The scan shift check simulates the
final netlist with ``test_mode`` and ``scan_en`` high, and the sign-off's
equivalence of the final netlist with the synthesized one holds both low.

Resets
------

``rst_n`` resets the core and both AFE domains through a ``reset_sync`` in
each. ``trst_n`` resets the TAP controller, the instruction register and the
TAP-domain refusal flags. The configuration update stages and the TAP side of
the handshakes are reset only while both pins are low, as at power-up. Their
reset is released through a ``reset_sync`` on ``tck``. The outcome of each
reset is specified in Maladeta-UFD interface, section Resets.

When ``rst_n`` ends, the core copies the update stages into its holding
register once, whatever the handshake's state, and applies them before the
first firing. No port accepts a transfer while the logic behind it is in
reset. AFE frames are not accepted, law-table words are refused, and
``out_clk`` and ``out_valid`` stay low.

Power
-----

The core supply is 1.2 V and the I/O supply 3.3 V. The grid uses these
layers:

* Metal1 follow-pin rails in each row,
* Metal5 horizontal straps, which also cross the SRAMs' Metal4 supply pins
  (``VDDARRAY`` joins ``VDD``),
* TopMetal1 vertical and TopMetal2 horizontal stripes over the whole core,
* a core ring on TopMetal1 and TopMetal2 in the 40 um between pads and core,
  joined to the six ``VDD`` and six ``VSS`` pads. Its two rings are 10 um
  wide and 5 um apart, the kit's spacing for TopMetal2 lines over 5 um wide
  that run side by side for more than 50 um.

``IOVDD`` and ``IOVSS`` run through the pad ring by abutment. Static IR drop
must stay within 3% of 1.2 V, 36 mV, on each of ``VDD`` and ``VSS``,
computed with the chip fed only from its supply pads and the workload's
activity. The chip is one level, so the whole 3% belongs to it. The GDS gets a
seal ring and metal fill and must pass the density rules.

Floorplan
---------

Pads
~~~~

=====  =================================================  =====  =====  ===========
Side   Signal pads                                        Power  Count  Length (um)
=====  =================================================  =====  =====  ===========
west   ``afe0_*`` (14), ``afe1_*`` (14)                   6      34     2,720
east   ``out_clk``, ``out_valid``, ``out_frame``,         10     21     1,680
       ``out_data[7:0]``
north  ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,    4      12     960
       ``rst_n``, ``test_mode``, ``scan_en``
south  ``clk`` (middle), ``enc_a``, ``enc_b``, ``fire``,  4      13     1,040
       ``law[2:0]``, ``alarm``, ``irq``
=====  =================================================  =====  =====  ===========

The west side has 2 VDD, 2 VSS, 1 IOVDD and 1 IOVSS, the east side 2 VDD,
2 VSS, 3 IOVDD and 3 IOVSS, and the north and south sides one of each.

The 56 signal pads and 24 supply pads are the 80 balls of the package, in the
board's order. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``
and ``tdo`` ``sg13g2_IOPadTriOut16mA``.

Die and core
~~~~~~~~~~~~

A pad cell is 80 um wide and 180 um deep, and a corner cell is 180 um square.
Outside the pads there are a 70 um bond pad and a 70 um seal-ring margin.
Some of the kit's supply pads break its contact and TopVia2 spacing rules
where they abut another pad or a corner, so every supply pad has a 1 um I/O
filler on each side. The west row holds 34 pads and the 11 fillers beside its
six supply pads, so the die height is 34 x 80 + 11 + 2 x (180 + 70 + 70) =
3,371 um. A 40 um space between the pads and the core holds the core ring,
so the core starts 70 + 70 + 180 + 40 = 360 um inside the south, west and
east die edges and is 2,640 um tall (698 rows of 3.78 um). The remaining
11 um lie between the core and the north pads.

The width follows from 53% utilization of cells and macros in the final
layout, not in the first synthesis, because scan, the clock tree and repair
add 15 to 20% to the synthesized cell area.

==========================================================  ======================
Item                                                        Area (um2)
==========================================================  ======================
4 x 256x32                                                  197,954
1 x 512x16                                                  45,309
4 x 512x64                                                  600,410
macros                                                      843,673
synthesized cells (estimate)                                632,000
scan flip-flops, 6,000 x 14.5 um2                           87,000
clock tree                                                  43,000
repair of fanout, slew and setup                            53,000
hold cells of both modes                                    27,000
cells and macros, final                                     1,685,700
==========================================================  ======================

The tree, repair and hold rows are the measured ones of run 31, as ``make
buffer-causes`` splits them, and replace a planned 27,000 to 48,000 um2
for all three. The tree holds 31,600 um2 of the tree builder's cells
under the trunk's 11 tap pairs, 10,700 um2 of delay cells that level the
taps, the gated branches and the SRAM taps, and 900 um2 of trunk and taps.
The repair is set by the fanout limit of 8 in the cell library: 579 nets
drive more than 8 loads, and their buffer trees take 43,700 um2, of which
about 29,000 um2 is the least that the limit needs. Slew and capacitance
on nets over 400 um take 3,100 um2, and setup 5,900 um2. Of the hold
cells, 21,800 um2 come from the shift-mode ECO, where the scan paths and
the paths into the TCK domain, whose registers the core clock reaches
late through the test clock mux, are padded.

The synthesized area assumes about 6,000 flip-flops of 49.0 um2
(``sg13g2_dfrbpq_1``) and 26,000 other cells at a mean of about 13 um2. A
scan flip-flop (``sg13g2_sdfrbpq_1``) is 14.5 um2 larger.

With the 27,000 to 48,000 um2 first planned for the tree and all repair,
the core needed 2,999,000 to 3,039,000 um2 at 53%, a width of 1,136 to
1,151 um at 2,640 um height. The core was first 1,152 um wide (2,400 sites
of 0.48 um), which gave 52.3 to 53.0%, and the die 1,152 + 720 = 1,872 um
wide, where the north and south rows leave 1,872 - 2 x 320 = 1,232 um for
pads. Cells fill about 40% of the area that the macros and their halos leave
free. When the first synthesis gives the real cell area, the width is derived
again in the same way.

The first full passes measured the final area. Scan, the tree and hold
repair in both modes brought the cells to about 892,000 um2, so at 53% the
core needs about 3,267,000 um2. The core is 1,240.32 um wide (2,584 sites)
and 2,634.66 um tall (697 rows), and the die is 1,960.32 um by 3,360 um,
6,586,675 um2 against the specification's 6,600,000 um2 at most. With the
smaller tree of run 31 the cells take 880,071 um2, which gives 52.7%.

Release 1.1 derives the width again. The RTL's clock gates took the
synthesized cells from 647,391 to 631,543 um2, the packed fanout trees took
the repair from 52,676 to about 47,000 um2, and the chains in clock-tree
order took the hold cells from 26,866 to about 11,000 um2. Estimated at
851,000 um2 of cells before the layout, the core needs (851,000 + 843,673)
/ 0.53 = 3,197,000 um2 at 53%, or 1,213.6 um at 2,634.66 um height, and it
was set at 1,216.32 um (2,534 sites). Run 36 then ended with 844,451 um2 of
cells at 52.7%. The die is 1,936.32 um by 3,360 um, 6,506,035 um2.

Release 2.0 derives the width again with the spare cells in. Release 1.2
ended with 845,764 um2 of cells, and the islands of section Spare cells
were first planned at 16,134 um2, so the core needs (845,764 + 16,134 +
843,673) / 0.53 = 3,218,000 um2 at 53%, or 1,221.4 um at 2,634.66 um
height. It is set at
1,221.60 um (2,545 sites), and the die is 1,941.60 um by 3,360 um,
6,523,776 um2. With the smaller mix of the review, run 55 ended with
848,261 um2 of the function's cells and 12,962 um2 of spares at 53.0%.

The core keeps that width and height since. The I/O fillers beside the west
supply pads add 11 um to the die's height, so the die is 1,941.60 um by
3,371 um, 6,545,134 um2.

Bands
~~~~~

Core coordinates are in um from the core's south-west corner. The centerline
is at x = 576.

==========  ==============  =======================================================
Band        y (um)          Content
==========  ==============  =======================================================
south       0 to 674        ``run_table``, ``echo_detector``, ``gate_tracker``,
                            ``sequencer``, clock entry at mid-side
beamformer  674 to 1,674    delay-line row 1, logic band, delay-line row 0,
                            ``out_port`` at the east end, ``afe_rx`` 1 at the west
north       1,674 to 2,640  four history SRAMs against the east edge, west corridor
                            with ``afe_rx`` 0, ``tap``, ``config_ring`` and routes
==========  ==============  =======================================================

The south band holds about 11,200 of the planned cells, the logic of the
beamformer band about 12,000 and the north band about 5,400. These are in
proportion to the free area of each band, so cell density is about even
across the three.

SRAM rows and channels
~~~~~~~~~~~~~~~~~~~~~~

SRAMs are placed in R0 or MX only, with 20 um halos and at least 60 um
between macro edges where pins face.

===============  ===========  ====================  ====================
Macros           Orientation  x (um)                y (um)
===============  ===========  ====================  ====================
delay line 2, 3  MX           119.36 to 536.00,     694.00 to 812.78
                              616.00 to 1,032.64
delay line 0, 1  R0           as above              1,515.22 to 1,634.00
history 0        MX           347.52 to 1,132.00    1,694.00 to 1,885.34
history 1        R0           as above              1,945.34 to 2,136.68
history 2        MX           as above              2,176.68 to 2,368.02
history 3        R0           as above              2,428.02 to 2,619.36
===============  ===========  ====================  ====================

In R0 a macro's pins are on its lower edge and in MX on its upper edge.
Delay-line SRAMs 0 and 1 serve AFE0, and 2 and 3 serve AFE1.

The two delay-line rows face the logic band between them, which is
1,000 - 2 x (20 + 118.78) - 20 - 60 = 662 um tall and holds ``beamformer``,
``tvg``, the ``delay_line`` logic and the law-table SRAM. In each row the
macros leave an 80 um gap centered on the centerline, 40 um between halos,
for the trunk. The law-table SRAM (R0) is placed in the logic band east of
the trunk's corridor, next to ``tvg``. ``out_port`` sits at the east end of
the logic band, opposite the output pads, and ``afe_rx`` 1 at the west edge
of the beamformer band, opposite the middle of its pad group.

The history macros form two facing pairs, each with a 60 um channel for their
pins, and meet back to back with 40 um between them. The north band is
20 + 4 x 191.34 + 2 x 60 + 40 + 20 = 965 um tall. The macros' east edges are
20 um inside the core edge, so the west corridor is 347.52 - 20 = 327 um wide.
The history macros cover the centerline, which is why the trunk stops below
them.

Signals route on Metal1 to Metal5. The grid uses Metal5, TopMetal1 and
TopMetal2. The chip's ports are the kit's bond pads on TopMetal2, which the
sign-off routing check counts as nets on their layer, so the signal layers
are held by the project's own check on the final DEF (``make
signal-layers``), one of the project checks that sign-off needs.

Routing layers
~~~~~~~~~~~~~~

Metal2 and Metal4 run vertically at a 0.48 um pitch, and Metal3 and Metal5
horizontally at 0.42 um. The global router is told, layer by layer, the
share of tracks that the grid and the cells' pins take, as below.

* The grid joins each Metal1 rail to TopMetal1 by a via stack under every
  TopMetal1 strap, which is 2.2 um wide at a 75.6 um pitch. On a vertical
  layer the stacks of one strap fill a column of 2.2 + 2 x 0.21 = 2.62 um,
  which closes 6 of the 157.5 tracks of a strap pitch (3.8%). On a
  horizontal layer a stack closes 2 of the 9 tracks of a row, over one gcell
  column in 10.5, which is 2.1% of the tracks across a gcell edge.
* Metal2 also carries the access vias of the cells' pins. The layout has
  159,586 cell pins on 2,139,000 um2 of rows, 0.075 pins per um2. At about
  1 um of one Metal2 track per pin, against 2.08 um of track per um2, that
  is 3.6% on average, and 5.4% where the placer packs cells to its target
  density of 0.6, one and a half times the mean.
* Metal5 carries the SRAM grid's straps, 2.0 um wide at a 20 um pitch, over
  the macros: (2.0 + 2 x 0.21) / 20 = 12% of its tracks there, and the
  macros cover 25.8% of the core, 3.1% of Metal5 on average.

=======  ======================================  ==========
Layer    Tracks taken                            Adjustment
=======  ======================================  ==========
Metal2   3.8% stacks + 5.4% pin access           0.09
Metal3   2.1% stacks                             0.02
Metal4   3.8% stacks                             0.04
Metal5   2.1% stacks + 3.1% SRAM straps          0.05
=======  ======================================  ==========

The wires between the trunk gap of the AFE0 row and the west corridor pass
through the strip between that row and the first history SRAM. The macros
on both sides block every layer below Metal5, so these wires have only the
strip's own width on Metal3 and share Metal5 with the wires above the
macros. With halos of 20 um on both sides the
strip was 40 um tall, and in run 25 its horizontal gcell edges were filled
to 121%. The AFE0 row therefore sits 20 um lower, and a placement blockage
keeps the rows between the halos empty, so that the strip is 60 um of
routing.

Spare cells
~~~~~~~~~~~

From release 2.0 the base layers carry islands of spare cells, so that a
later functional change can be made in the metal layers alone. Every island
holds the same cells, placed and fixed on the rows before the logic is
placed, and every standard-cell site lies within 250 um (Manhattan) of one,
measured from the site to the nearest edge of the island.

The islands stand on a staggered grid: a row of islands every 250 um up the
core, an island every 500 um along a row, and every other row shifted by
250 um, so that no point lies over 250 um from a grid point. An island
whose grid point falls in a macro, a halo or the routing strip, or within
40 um of the trunk on the centerline, of the west corridor's taps or of an
SRAM clock pin, goes to the nearest free place within 250 um. These
keep-outs hold the trunk, tap and levelling cells that the clock tree
places later. Sites that are then still out of reach get an island at the
nearest free place, and islands that no site needs are dropped, those
furthest from their grid points first. Rows in the SRAM pin channels lie
outside the 20 um halos, so islands may stand there and their sites count.
The rows of the routing strip between the AFE0 row and the history SRAMs
are under a hard placement blockage and take no cell at all, so their sites
are not counted. The distance is a straight one: a wire from an island to
a site behind a macro runs round it, on the macro's Metal5 or round its
edge.

ECO 1 sets the mix. Its fan-in cones held 92 gates, 8 flip-flops and one
leaf buffer of the clock tree, and its hold repair added no cell. Built
from the common gate types, the cones need 147 gates:

=============================================  =========  ============  ============
Cone gate                                      In ECO 1   Common gates  Total
=============================================  =========  ============  ============
INV, NOR2, NAND2, AOI21, OAI21                 63         1             63
NAND2B, AND2, A21O                             4          2             8
AOI221, AOI22, NOR3, NAND3, AND4               24         3             72
NAND4                                          1          4             4
total                                          92                       147
=============================================  =========  ============  ============

A metal-only change draws on the islands within 750 um of its cells, three
grid pitches, as ECO 1's scan links already ran up to 583 um. At the median
site of the layout ten islands lie within 750 um, and at two thirds of the
sites nine or more, so an island holds a ninth of ECO 1: 17 common gates
(147 / 9 = 16.3), one flip-flop and one leaf buffer, with one delay cell
for hold. Near the core's corners fewer islands are in reach, and a change
there of ECO 1's size draws from further away. The 17 gates are split by
the types' use in the synthesized netlist, one MUX2 first and the other 16
by largest remainder. The review of this section added a clock gate, since
a new register with an enable needs a gated clock, a data buffer for long
new wires, a tie-high for a register without reset, and an antenna diode,
which a metal-only change cannot add in the base layers.

==========================  ===================  ==========  ==========
Cell                        Netlist count        Per island  Area (um2)
==========================  ===================  ==========  ==========
``sg13g2_sdfrbpq_1``        8,246 (scan flops)   1           63.5
``sg13g2_slgcp_1``          212 (clock gates)    1           30.8
``sg13g2_buf_8``            clock tree leaves    1           23.6
``sg13g2_dlygate4sd3_1``    hold cells           1           16.3
``sg13g2_buf_2``            data buffer          1           9.1
``sg13g2_inv_1``            3,609                5           27.2
``sg13g2_nand2_1``          2,321                3           21.8
``sg13g2_o21ai_1``          2,326                3           27.2
``sg13g2_nor2_1``           1,617                2           14.5
``sg13g2_a21oi_1``          1,340                2           18.1
``sg13g2_xor2_1``           1,116 (XOR, XNOR)    1           14.5
``sg13g2_mux2_1``           10                   1           18.1
``sg13g2_antennanp``        diode                1           5.4
``sg13g2_tiehi``            reset tie            1           7.3
``sg13g2_tielo``            8 inputs each        6           43.5
island                                           30          341.1
==========================  ===================  ==========  ==========

The flip-flop is the design's own scan flop with reset, the clock gate the
design's own gate with test enable, and ``sg13g2_buf_8`` the leaf type of
the core's tree. Every input, the clocks, reset, scan input, scan enable
and the diode included, is tied low through a tie cell of the island, eight
inputs to a tie cell at most, so a spare flip-flop is held in reset and
the tie-high's output is open. Other outputs are open too. No spare is on a
clock net or in a scan chain.

A change that uses a spare cuts the inputs that it needs from the tie net
and leaves the others tied. The spare keeps its name, because the
sign-off's frozen check of the base layers compares cells by name and
place, and a renamed cell reads as one removed and one added. The checks
below tell a used spare by its connections instead: a spare is unused
while every input is on its island's tie nets and its output drives
nothing, and used once its output drives a load. A new flip-flop takes its reset from its own
domain's reset or from the tie-high, its clock from a leaf of its domain's
tree, and its place in a chain as ECO 1 did. A leaf at the fanout limit of
eight is split instead: half its flip-flops move to the island's
``sg13g2_buf_8``, which hangs on the same parent in their place, so the
parent's fanout grows by one and the tree's skew is timed again. A change
that moves any cell below Metal1 is not metal-only.

A later ECO starts from ECO 1's scripts at commit 5ac5315 with two changes
that the review of release 1.2 asked for. After its incremental route it
times one more round on the router's extraction of the routed database, as
the base ECO's mending rounds do, and puts a delay cell ahead of each end
left under its margin. Its make targets take names of their own and
redefine none of the base's, so that the project checks run on its layout
without warnings.

The cells are named ``spare_NN_TYPE_K`` and their tie nets
``spare_NN_low_K``, and scripts and later frozen tables find them by that
prefix. They are placed FIXED and marked don't-touch with their tie nets,
so the repair never removes, resizes or buffers them, and scan stitching
and chain ordering pass them by. Their area is counted apart from the
function's cell area, the logic cells and the hold cells, and inside
utilization, because they take sites. It must stay at or below 2% of the
function's cell area. On the floorplan of release 2.0, 38 islands take
12,962 um2, 1.53% of release 1.2's 845,764 um2.

Timing sees each spare input at a constant, and equivalence sees the spare
flip-flops as registers that drive nothing. The netlist that LVS reads
holds every spare.

The floorplan check holds the islands in every CI run and again on the
final layout: the same cells in each, every input of an unused spare on a
tie cell of its own island, every input of a used spare connected, the
FIXED status, the share of islands on a grid point, and the 250 um reach
of every counted site. A spare with an input off its ties and an open
output fails. Used spares count in the function's cell area, and the
utilization check fails the final layout if the area of the unused ones
passes 2% of the function's cell area.

Measured figures
----------------

Every figure below comes from runs of the standard grade.

The first synthesis counts logic cells (buffers aside) by unit. It ran at
27 run-table entries, the setting that comes nearest the planned 32,000
cells, on the RTL at the commit that made the reset bypass a single cell.
The counts at 16, 32 and 40 entries come from the same synthesis script at
the commit that added the flow.

.. table:: First synthesis

   ==================================  =======  ========
   Figure                              Planned  Measured
   ==================================  =======  ========
   cells, ``afe_rx`` (2)               1,800    2,162
   cells, ``delay_line``               1,200    909
   cells, ``beamformer``               6,000    2,965
   cells, ``law_table``                600      678
   cells, ``tvg``                      2,500    1,688
   cells, ``gate_tracker``             2,000    1,381
   cells, ``echo_detector``            1,500    1,112
   cells, ``run_table``                6,500    12,625
   cells, ``history``                  1,500    2,492
   cells, ``out_port``                 800      184
   cells, ``sequencer``                1,200    1,550
   cells, ``tap`` and ``config_ring``  3,000    4,566
   cells, clocking, reset and test     400      30
   cells, total at 16 entries          25,800   27,746
   cells, total at 27 entries                   32,346
   cells, total at 32 entries          29,000   34,550
   cells, total at 40 entries          30,600   37,914
   flip-flops at 27 entries                     8,238
   synthesized cell area (um2)         632,000  647,156
   ``RUN_TABLE_ENTRIES`` chosen        32       27
   ==================================  =======  ========

The run table is about twice its planned size, because each entry holds an
81-bit word behind its own clock gate and a flat comparator, and the planned
figure assumed about 200 cells an entry where the design needs about 420.
The configuration ring holds its 704-bit shift stage, update stage, core
holding register and applied fields, which the planned 3,000 cells did not
allow for. The beamformer shares two weight multipliers over the six cycles
of a sample period, and is half its planned size. With every unit counted,
27 entries give 32,346 cells, so the planned size of 32,000 stands and the
table size is 27 rather than the 32 first planned. The corrected planned
counts by unit are the measured ones above.

.. table:: Final layout

   =============================  ==================  ===================  ===================  ===================  ===================
   Figure                         Planned             Run 25               Run 31               Run 47               Run 55
   =============================  ==================  ===================  ===================  ===================  ===================
   final cell area (um2)          746,000 to 767,000  891,984              880,071              844,630              861,223
   clock tree (um2)               27,000 to 48,000    56,549               43,219               43,908               46,679
   repair (um2)                   (with the tree)     56,758               52,676               46,583               48,446
   hold cells (um2)               (with the tree)     22,052               26,866               11,570               8,524
   hold buffer area (% of cells)  under 8             2.47                 3.05                 1.37                 1.00
   final utilization (%)          52.3 to 53.0        53.1                 52.7                 52.7                 53.0
   core outline (um)              1,152 x 2,640       1,240.32 x 2,634.66  1,240.32 x 2,634.66  1,216.32 x 2,634.66  1,221.60 x 2,634.66
   die outline (um)               1,872 x 3,360       1,960.32 x 3,360     1,960.32 x 3,360     1,936.32 x 3,360     1,941.60 x 3,360
   =============================  ==================  ===================  ===================  ===================  ===================

Run numbers are those of the run table in ``runs/``. The tree, repair and
hold areas are those that ``make buffer-causes`` gives for the final
layout. Its split by cause and the changes between runs 25 and 31 are in
the run record Closure, those of release 1.1 (run 47) in the run record
Release 1.1, those of release 2.0 (run 55) in the run record Release 2.0,
and the corrected budget in the table of section Die and core. Run 55's
cell area holds the 12,962 um2 of spare cells, and its hold share is of the
function's 848,261 um2.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that held ``out_clk`` and ``tdo`` off in
test mode. That change was the last one that the reports of the first full
pass called for: the shift mode's output setup at those two pins. The
outline above is fixed with it. A later change to the RTL needs a reason
from a sign-off report, a review item or a failing test, and is recorded
in ``runs/`` with that reason.

Release 1.1 changed the RTL once, for the clock gates of section Clock
gating, whose reason is the gating report of release 1.0's workload. The
placed netlist of the gated RTL was proved equal to the ungated RTL of
release 1.0, and the outline was derived again (section Die and core).
The extra bench of release 1.1, which specifies and checks the delay RAMs'
enables and the law loads, changed no RTL line.

Release 2.0 folds ECO 1's patch into ``rtl/gate_tracker.v`` and changes no
other line. Every RTL file was found equal to release 1.2's patched copy,
and the synthesized netlist was proved against it (run record Release
2.0). The recovery count's saturation at 255 stays, because
the specification asks for it, though no test reaches it.

Functional ECO 1
----------------

Release 1.2 changes the loss-of-coupling ``alarm`` so that it falls only
after ``coupling_steps`` good A-scans in a row (Maladeta-UFD interface,
section Gates, Loss of coupling). The change is made as a functional ECO on
the routed and filled database of release 1.1, so the RTL, the testbench,
the constraints and the flow of release 1.1 stay as they are and still build
and sign off that release. The ECO's RTL and bench changes were patches in
``eco/`` that ``make`` applied to a copy in ``build/eco1/src``. Commit
5ac5315 holds them with the ECO's scripts and sign-off configuration. From
release 2.0 on, the patches are folded into ``rtl/`` and ``tb/`` and the
ECO's files have left main.

The RTL change is confined to ``gate_tracker``:

=========================  ==============================================
Register                   Change
=========================  ==============================================
``recovery_count[7:0]``    new, behind ``u_coupling_gate`` with
                           ``coupling_count``, reset by ``rst_n``
``alarm``                  new next state, from both counts, itself and
                           ``coupling_steps``
``coupling_count``         unchanged
=========================  ==============================================

No pin, register field or data-register length changes.

The ECO is built in these steps, each saving its database:

#. The patched RTL is synthesized with the base script and settings. Its
   netlist is the reference of the sign-off's ``equiv`` check, and the
   ``rtl`` check compares the ECO's final netlist with the patched RTL
   itself.
#. The filler cells of the start database are removed. It holds no metal
   fill, which is added to the GDS only.
#. The fan-in cones of ``alarm`` and ``recovery_count`` are taken from the
   patched netlist, back to registers, clock gates, pads and SRAMs, and
   built in the database with new cells. Cone inputs are joined to the nets
   of the registers of the same name. The old next-state logic of ``alarm``
   is removed where nothing else reads it.
#. The new flops are scan flops. ``u_coupling_gate`` drives one buffer of
   the tree, whose net feeds the leaf buffer of ``coupling_count``. That
   leaf drives the fanout limit of 8, so the new flops get a new leaf
   buffer, of the same cell, on the same net. Reset and shift enable come
   from the nets of their trees that have a load to spare, nearest to
   ``coupling_count[0]``.
#. New cells are placed among the cells that drive them and legalized
   with every other cell locked, so no cell of release 1.1 moves.
#. Two new flops go into each of the four chains, at the link nearest to
   them whose flops share the core clock and edge, so the chains grow from
   2,048, 2,048, 2,048 and 2,047 flops to 2,050, 2,050, 2,050 and 2,049.
   The scan shift check reads the chains from the final netlist.
#. Slew, capacitance, fanout and setup are repaired at the slow corner in
   the functional mode, and hold at the fast corner in the shift and the
   functional modes, each in a session of its own with the sign-off's
   constraints and their 5% derates. Unchanged nets are timed on the
   sign-off's extracted parasitics of release 1.1, new and changed ones on
   placement estimates. Existing cells are not resized. Hold is mended by
   delay cells ahead of the ends of the changed paths, to 0.10 ns in the
   shift mode and 0.05 ns in the functional mode. The flops of the leaf
   beside the new one count as such ends, since their clock net gains a
   load.
#. The nets whose pins changed lose their wires and are routed again
   incrementally, with antenna repair, filler cells, the final report,
   GDS, seal ring and fill as for release 1.1. Timing after routing is
   judged by the sign-off on its own extraction.

The ECO has its own sign-off configuration with the locked limits. Its
frozen table starts from the final database of release 1.1 and keeps
ports, pins, pin order, outline, placement, clock tree and logic. The
exceptions are the new flops as clock sinks, the new leaf buffer, the
removed cells of the old cone, ``alarm`` with its new next state and the
four flops that now shift from a new flop. Filler cells are not counted
as changes. Its targets are:

=======================================  ==================================
Figure                                   Target
=======================================  ==================================
cells moved                              0
cells added                              at most 200
nets routed again                        at most 2% of the 42,171 signal
                                         nets of release 1.1 (843)
setup and hold slack, both modes         not negative at any corner
shift-mode hold, fast corner (ns)        at least +0.05
hold cells (um2)                         at most 16,000
skew, insertion, shift-mode domains      the clock report's bars, and
                                         domains within 0.15 ns
IR drop                                  within the limit of 3%
cell area, power                         at most 860,000 um2, 39.6 mW
die area (um2)                           6,506,035, unchanged
coverage of the patched RTL              at least 90% of lines and branches
=======================================  ==================================

The patched bench tests each case of the specification's table, a rise
after exactly ``coupling_steps`` bad A-scans, ``alarm`` high through
``coupling_steps - 1`` good ones and low after ``coupling_steps``, a bad
A-scan that restarts the recovery, ``coupling_steps`` of 1 and 255 with
the count saturated, ``rst_n`` alone in mid-recovery with an A-scan in the
first step after it, and ``coupling_lost`` and ``irq`` once per rise.

Functional ECO 2
----------------

Release 2.1 sends ``alarm`` in bit 4 of the firing record's byte 6 and
reads ``0x2A1D0001`` as its IDCODE (Maladeta-UFD interface, sections Event
records and Configuration and TAP). It is made as a metal-only ECO on the
routed database of release 2.0: every layer below Metal1, the filler cells
and the base-layer fill stay as release 2.0 drew them, and the new logic
comes from the spare islands, joined in Metal1 to Metal5. The RTL, the
testbench, the constraints and the flow of release 2.0 stay as they are and
still build and sign off that release. ``eco/eco2_rtl.patch`` and
``eco/eco2_tb.patch`` held the RTL, model and bench changes, which
``make`` applied to a copy in ``build/eco2/src``. Commit 95407ee holds them
with the ECO's make include and sign-off configuration. From release 3.0 on,
the patches are folded into ``rtl/`` and ``tb/`` and the ECO's own files
have left main. Its script, ``flow/eco_metal.tcl``, now reads the change
from a pin list, so that it serves a metal-only ECO on release 3.0.

The RTL change touches two registers' next state:

================================  ==============================================
Register                          Change
================================  ==============================================
``fire_rec_byte[4]``              takes ``alarm`` at record index 6, in place
                                  of ``record_flags[4]``, which is 0
``idcode_shift[28]``, ``[29]``    capture and reset value 0 and 1, in place of
                                  1 and 0
================================  ==============================================

Mapping
~~~~~~~

Synthesis of the patched RTL is the reference of the sign-off's ``equiv``
check, but it is not the patch. The new netlist differs from release 2.0's
far beyond the change, as the synthesis maps the TAP's state decode and
other shared logic afresh, so the patch is mapped by hand on release 2.0's
final netlist, register by register, from the next-state functions:

* ``fire_rec_byte[4]`` loads an AOI22 that selects ``record_flags[4]`` at
  index 6. Synthesis keeps every register, so ``record_flags[4]`` is a flop
  whose D is tied low. The AOI's input moves to ``alarm``, on the net of
  ``alarm``'s tree with room under the fanout limit nearest to the AOI. No
  cell is needed. ``record_flags[4]`` keeps its place in its scan chain.
* The flops reset to 0 only, so a bit that resets to 1 is held inverted.
  Bit 28's flop held the complement and now holds the true value, and bit
  29's the other way round. Bit 28's next state in its flop's polarity,
  NOR of capture and bit 29's flop, is unchanged by the swap. Bits 27 and
  29 change from an AND of not-capture and the flop ahead to a NOR of
  capture and that flop, each on a spare ``sg13g2_nor2_1``. Capture comes
  from the net of its buffer tree that has room for a load and lies
  nearest to the spare. The scan links between the flops are unchanged,
  since a shift does not depend on the polarity in which a flop holds its
  bit.

Each spare is the free one of its type nearest to the centre of the cells
that it joins. The two AND gates that lose their load stay in place with
their inputs on their nets. Tying their inputs would route four more nets
and add loads to the island's tie cells, to save the switching of two
gates that toggle only in TAP accesses. A spare keeps its name (section
Spare cells).

The ECO's scripts start from ECO 1's at commit 5ac5315. Its make targets
are named ``eco2-*`` and redefine none of the base's, and ``make signoff``
runs it after release 2.0. It is built in these steps, each saving its
database:

#. Release 2.0's final DEF and netlist must equal those of its release
   run, by their SHA-256, so that the change is made on the base layers
   that release 2.0 drew.
#. The patched RTL is synthesized with the base script and settings.
#. The change is made in the router's database of release 2.0 after its
   hold rounds, with the filler cells in place. The script stops unless
   every pin that it moves is on the net that it expects, and unless every
   cell keeps its place, type and status.
#. The nets whose pins changed lose their wires and are routed again,
   globally and then in detail, incrementally. An antenna violation stops
   the step, since a metal-only change can add no diode but a spare one.
#. The changed paths are timed on the router's extraction, hold at the
   fast corner and setup at the slow one, in both modes. A spare delay
   cell would mend a hold miss.
#. The final report, GDS, seal ring and fill follow as for release 2.0.
   The Activ and GatPoly fill is drawn again around the same cells, so it
   comes out the same. The metal fill is release 2.0's, less the tiles
   within 0.42 um of routing that changed, and new tiles are set only
   within 5 um of that routing. Filling a whole layer again would move
   every tile of a pocket that a new wire cuts, up to 1.5 mm away.
#. A comparison of the GDS with release 2.0's, layer by layer, fails on
   any difference below Metal1 or on TopMetal1 and TopMetal2, and lists
   the layers that differ, which are the masks that the change needs.

The ECO has its own sign-off configuration with the locked limits. Its
frozen table starts from release 2.0's final database and keeps ports,
pins, pin order, outline, placement, base layers, clock tree and logic.
The exceptions are the registers whose next state changes and the cells of
their changed cones, each with its reason. Its targets are:

=======================================  ==================================
Figure                                   Target
=======================================  ==================================
cells added, removed, moved, resized     0
nets routed again                        at most 1% of release 2.0's signal
                                         nets
GDS layers below Metal1, TopMetal1 and   unchanged
TopMetal2
every target of release 2.0              kept
die area (um2)                           6,523,776, unchanged
coverage of the patched RTL              at least 90% of lines and branches
=======================================  ==================================

The patched model sends ``alarm`` in bit 4, so every firing record of
every run of the bench is checked with it, against the model and against
the ``alarm`` pin where the host sampled byte 6, and bits 7:5 at 0. Four
runs drive the cases of the specification:

================  ==========================================================
Run               Cases
================  ==========================================================
``alarm_record``  a rise, a recovery cut short by a bad A-scan, the fall,
                  ``coupling_steps`` of 0, firings of a law other than
                  ``coupling_law``, every other bit of byte 6 set
``alarm_config``  each change of the global fields in the specification's
                  table, written so that it lands inside an A-scan: that
                  firing's record keeps the old ``alarm``, the next one
                  shows the change
``alarm_wait``    the record that changes ``alarm`` held back behind an
                  indication with its window, then ``rst_n`` alone and
                  ``trst_n`` alone while such a record waits
``idcode_v2``     IDCODE ``0x2A1D0001`` after ``trst_n`` with BYPASS or
                  USER_CFG loaded, and after Test-Logic-Reset entered by
                  ``tms`` from Run-Test/Idle, Pause-DR and Shift-IR
================  ==========================================================

Fast grade
----------

The fast grade is the same die with a 138.24 MHz core clock, for AFEs that
sample at 23.04 MSPS. The AFE clocks stay at three core periods and
``out_clk`` at two, while ``tck`` and the shift clock keep their rates.

==========================  ====================  ================
Clock                       Standard grade (ns)   Fast grade (ns)
==========================  ====================  ================
``core_clk``                8.680                 7.233
``afe0_clk``, ``afe1_clk``  26.04                 21.699
``out_clk``                 17.36                 14.466
``tck``                     100                   100
``scan_clk``                40                    40
==========================  ====================  ================

The constraints and the bench use the periods in ns. The core period is
rounded down, and the AFE clocks are exactly three core periods and
``out_clk`` two. Each is thus slightly shorter than its nominal period
(1 / 138.24 MHz = 7.2338 ns, 1 / 46.08 MHz = 21.701 ns and 1 / 69.12 MHz =
14.468 ns in the fast grade, 8.6806, 26.042 and 17.361 ns in the standard
grade), so timing at these periods bounds the nominal rates.

Every rule stated in core cycles holds as it is. So does every port budget
in ns, with the uncertainty, the 5% OCV, the insertion, skew and hold-buffer
limits, and the 3% IR drop, which is taken at the fast grade's own workload
power. Release 3.0, a respin with ECO 2 folded into the RTL, builds it, and
the one die is signed off under both grades. The fast grade's sign-off configuration is ``maladeta_fast``, and its
modes, clocks and ports are those of ``maladeta``. It is kept in
``signoff/maladeta_fast.toml``, which includes its own locked limits from
``signoff/maladeta_fast.limits.toml`` and reads ``design_fast.json``. The
constraints take the grade from the variable ``GRADE``, which selects the
standard grade unless it is set to ``fast``, and any other value stops the
read. The bench takes the core period from ``+period_ns`` and runs the AFE
clocks at three core periods. ``make ci`` runs ``signoff run
signoff/maladeta_fast.toml --only lock,design,bench`` beside the standard
grade's checks. How the grades differ at the pins is specified in
Maladeta-UFD interface, section Differences between the grades.

AFE window at 46.08 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The derivation of section AFE input window holds with a half period of
10.85 ns. Hold does not depend on the period, because the capturing edge
also launches the next word, so the clock's path from its pad to the capture
flip-flops may still exceed the data's path by 0.90 ns. Setup loses the
2.17 ns by which the half period shrinks.

===================================================  ==============  ==========
Item (ns)                                            Standard grade  Fast grade
===================================================  ==============  ==========
half period of ``afeN_clk``                          13.02           10.85
word stable before the capturing edge                8.02            5.85
word stable after the capturing edge                 1.50            1.50
setup left for the tree and the wire                 7.22            5.05
hold left for the clock path beyond the data path    0.90            0.90
===================================================  ==============  ==========

Host port at 69.12 MHz
~~~~~~~~~~~~~~~~~~~~~~

The outputs change half a core cycle, 3.62 ns, after ``out_clk`` rises, and
the host captures them at the next rise, 14.466 ns after the first.

=====================================================  ==========  =========
Item                                                   Setup (ns)  Hold (ns)
=====================================================  ==========  =========
change to capture, and capture to change               10.85       3.62
host requirement                                       7.50        1.00
margin at the pins                                     3.35        2.62
clock uncertainty                                      0.25        0.05
pad variation, 5% of about 3.9 ns on each of two pads  0.39        0.39
skew between the divider and an output register        0.60        0.60
clock OCV below the shared buffer                      0.21        0.21
left for wire and registers                            1.90        1.37
=====================================================  ==========  =========

``out_clk`` and the data leave through the same pad type into the same
load, so the pad delay itself cancels. Each counted from the ``clk`` edge
that launches it, the path of an output through its register and pad may be
up to 1.90 ns longer than that of ``out_clk`` through the divider and its
pad, and up to 1.37 ns shorter. With the outputs changing on the falling edge of ``out_clk``, the
setup margin would be 7.233 - 7.5 - 0.25 = -0.52 ns before pad variation and
skew, so this grade depends on the half-cycle launch.

The divider's output also marks the byte slot for the rising-edge registers
of ``out_port``. That path inside the core has half a core cycle, 3.62 ns
(4.34 ns in the standard grade).

The slacks at the ports move by the change of their window, as long as the
layout does not change. From the read-back of run 60 (release 2.1, whose
ports and clock tree are release 2.0's) they are estimated as follows.
Run 60's slacks already include the clock OCV. The TAP pins keep their
slacks, since ``tck`` keeps its period.

=========================  =====  ====================  ===========  =========================
Pins, ``func`` mode        Check  Run 60, slow / fast   Change (ns)  Fast grade, slow / fast
                                  (ns)                               (ns, estimate)
=========================  =====  ====================  ===========  =========================
``afe0_*``, ``afe1_*``     setup  +3.931 / +6.238       -2.17        +1.76 / +4.07
``afe0_*``, ``afe1_*``     hold   +0.659 / +1.068       0            +0.659 / +1.068
``out_*``, ``irq``         setup  +5.200 / +5.166       -2.17        +3.03 / +3.00
``out_*``, ``irq``         hold   +1.275 / +2.280       -0.72        +0.55 / +1.56
=========================  =====  ====================  ===========  =========================

SRAM reads at 138.24 MHz
~~~~~~~~~~~~~~~~~~~~~~~~

A read runs from the macro's clock pin to the flip-flop that captures its
output, a ``sg13g2_sdfrbpq_1`` with about 0.34 ns of setup at the slow corner
and small slews (0.2 ns for ``sg13g2_dfrbpq_1``). The read arc takes the late
derate of 5%. The clock paths of the macro and of the flip-flop part below
their shared buffer and lose up to 0.21 ns to OCV (section Insertion and
one-period bounds). The skew limit counts each macro's latency ``L`` into its
pin arrival and allows 0.6 ns either way, so the capturing leaf may come only
``L`` - 0.6 ns after the macro's clock pin.

Taken both ways, the skew leaves the 512x16 type's worst entry with
7.233 - 0.25 - 1.05 x 6.56 - 0.34 + (0.68 - 0.60) = -0.17 ns before any wire,
and -0.38 ns after clock OCV. The fast grade therefore bounds the SRAM taps
on one side. Each macro's clock pin must arrive at least ``L`` and at most
``L`` + 0.6 ns before the leaves of the flip-flops that capture its outputs,
so the skew only lengthens the read. The flow aims each tap by the latest
of its clock pins. The clock report fails any SRAM tap
outside this bound at every corner (check ``sram-tap``), with ``L`` read
from that corner's Liberty as for the skew. It also lists every SRAM tap
with the macros it drives, and fails a delay-line tap whose macros lie in
two rows (check ``sram-row``). The capture leaves are the
clock pins of the flip-flops that the macro's outputs reach through logic
alone, with the functional mode's constants applied.

===========  ===============  =======  ===================  ===================
Type         Read x 1.05      ``L``    Read left, skew      Read left,
             (ns)             (ns)     both ways (ns)       one-sided taps (ns)
===========  ===============  =======  ===================  ===================
256x32       5.71             0.85     +1.18 / +0.97        +1.78 / +1.57
512x16       6.89             0.68     -0.17 / -0.38        +0.44 / +0.22
512x64       7.07             0.99     -0.03 / -0.24        +0.57 / +0.36
===========  ===============  =======  ===================  ===================

Margins are at the slow corner and the worst table entry, before and after
clock OCV, and before wire. At the planned operating point the one-sided taps
leave +2.05 / +1.84, +0.71 / +0.50 and +0.84 / +0.63 ns. In the standard
grade the reads leave at least +1.07 ns with the skew taken both ways.

The macro's inputs pay for the early tap. The register that launches an
address, enable or data bit is clocked up to ``L`` + 0.6 ns after the macro's
clock pin, and ``A_MEN`` needs 0.97 ns of setup. With 0.39 ns of
clock-to-output, 7.233 - 0.25 - 0.39 - 0.97 - (``L`` + 0.6) leaves 4.17, 4.34
and 4.03 ns for the logic and wire in front of the 256x32, 512x16 and 512x64
types, and 3.96, 4.13 and 3.82 ns after clock OCV. That logic is counted at
its derated delay.

Insertion and one-period bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion limit of 3.5 ns is 48.4% of the fast period, against 40.3% of
the standard one. Release 2.0's tree reached 3.164 ns at the slow corner in
run 55, 43.7% of 7.233 ns. Insertion cancels on paths within ``core_clk``,
but the 5% OCV acts on each clock path below the buffer that launch and
capture share, and does not shrink with the period. Two registers whose
paths part at the ``clock_logic1_gates`` tap, which the edge reaches at
1.053 ns (run record Release 2.1, section Release 2.0's clock tree), lose up
to 2 x 0.05 x (3.164 - 1.053) = 0.21 ns to it, 2.9% of the fast period and
2.4% of the standard one.

Crossings between the asynchronous clocks, the encoder and reset inputs and
the ``fire``, ``law`` and ``alarm`` outputs are bounded by ``set_max_delay``
to one core period, 7.233 ns in this grade. The bound follows the period
because each scheme counts on it in core cycles. The bits of a Gray pointer
must land within one core cycle of each other, so that the synchronized
pointer is off by one count at most, and a handshake's data must settle
before its request has crossed, two core cycles after launch.

The bounds are given with ``-ignore_clock_latency``, so the insertion does
not count against them. They hold the data path alone, from the launching
register's clock pin or the input pin to the capturing register or the
output pin. At an output the pad takes most of it. ``sg13g2_IOPadOut16mA``
into 8 pF takes up to 3.93 ns, which leaves 7.233 - 3.93 = 3.30 ns for the
register's clock-to-output and the wire to the south pads (4.75 ns in the
standard grade). Were the insertion counted, release 2.0's 3.164 ns, a
flip-flop's 0.39 ns and the pad would already take 7.48 ns before any wire.
At an input the pad takes 0.13 to 0.68 ns, and the rest goes to the wire
and the synchronizer's setup.

Crossing times at 138.24 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each crossing takes the same number of core cycles in both grades, so it is
1.2 times shorter in the fast grade.

=======================================================  ===========  ==============  ==========
Crossing                                                 Core cycles  Standard (ns)   Fast (ns)
=======================================================  ===========  ==============  ==========
AFE word 3 at the pins to the pair register, at least    6.5          56.4            47.0
TAP request into the core                                2            17.4            14.5
encoder input to its synchronized value                  2            17.4            14.5
=======================================================  ===========  ==============  ==========

The acknowledge of a TAP handshake returns in two ``tck`` edges, up to
200 ns in both grades, so the whole handshake still takes about 0.3 us and
returns before the next Update-DR can come, 400 ns after the last.

The first flip-flop of a ``sync_2ff`` has one core period to settle, less
its own clock-to-output, the second flip-flop's setup and the uncertainty.
For ``sg13g2_dfrbpq_1`` at the slow corner the Liberty gives about 0.39 ns
of clock-to-output into a light load and 0.2 ns of setup at 0.1 ns of clock
slew. That leaves 8.68 - 0.25 - 0.6 = 7.83 ns to settle in the standard
grade and 6.38 ns in the fast grade. The MTBF of a synchronizer goes as
exp(t / tau) / (f_clk x f_data), with t the settle time and tau the
flip-flop's resolution time constant. The fast grade divides it by
exp(1.45 ns / tau) and by 1.2 for the core clock, and by 1.2 more on the
FIFO pointers, whose changes follow the sample rate. The kit's Liberty gives
no value of tau, so neither grade's MTBF has been computed.

Power and IR drop at 138.24 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's workload took 37.69 mW at the typical corner in run 55, with a
static IR drop of 0.339% (4.1 mV) on the worse rail. Of that power, 8.6 mW was
in the pads (run 60, on the same layout). The run records give no leakage
figure, so leakage is bounded from the typical Liberty. No standard cell leaks
more than 1.39 nW (``sg13g2_buf_16``), a 512x64 SRAM leaks 396 nW and the
other SRAMs 99 nW, and a pad cell under 5 nW. Counted at 1.39 nW each, the
43,185 instances that run 55's hand-off read back from its netlist leak at
most 0.060 mW, and the SRAMs and pads add 0.003 mW. Leakage is thus under
0.07 mW, 0.2% of the total, and the rest is switching and internal power.

The workload is set in core cycles: three firing sequences of eight laws,
each step given when the previous sequence has ended. Its window shrinks
with the period, from 662.1 us in run 55 to 551.7 us. Its energy, 24.96 uJ
in run 55, is the whole power over the window, pads and leakage included.
All of it but the leakage is spent per cycle and stays the same, so the
dynamic power grows with the clock, by 138.24 / 115.2 = 1.2. The IR check leaves out the pads' own
current, so the drop follows the current of the core rails, 24.2 mA in run
55, and on the same grid it grows by the same factor.

=================================  =======================  ======================
Figure                             Standard grade (run 55)  Fast grade (estimate)
=================================  =======================  ======================
workload window (us)               662.1                    551.7
leakage (mW)                       under 0.07               under 0.07
pads (mW)                          8.6 (run 60)             10.3
core rails (mW)                    29.1                     34.9
power on the workload (mW)         37.69                    45.2
static IR drop, worse rail (%)     0.339                    0.41
static IR drop, worse rail (mV)    4.1                      4.9
IR drop limit                      3% (36 mV)               3% (36 mV)
=================================  =======================  ======================

The estimate takes release 2.0's layout as it is, and scales every part of
the power but leakage. Activity in the ``tck`` domain and at the TAP pins
does not grow with the core clock, so to the extent that the workload has
any, the estimate errs high. The respin's layout will differ, and its own
sign-off will measure both figures.

The requirements set no bound on power, and neither do the fast grade's
limits. The 39.6 mW with which the release records compare the workload's
power is a target of the standard grade's ECOs (section Functional ECO 1).
The fast grade's estimate lies above it. The fast configuration's goal is
that target scaled by 1.2, 47.5 mW.

Release 2.0 at 138.24 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 62 timed release 2.0's final layout under ``maladeta_fast`` (run record
Fast grade gap). Only functional setup at the slow corner fails, by
0.300 ns at worst and 1.861 ns in all over 15 ends. Hold is unchanged to
the ps, and every port meets its budget. No SRAM path fails. The reads
leave +0.943, +0.403 and +0.171 ns for the 256x32, 512x16 and 512x64 types.
Only the 512x16 read lies above its one-sided figure of section SRAM reads
at 138.24 MHz (+0.22 ns after clock OCV). The other two lie below theirs
(+1.57 and +0.36 ns), because release 2.0's capture leaves come less than
``L`` after some of its SRAM pins (the clock report's ``sram-tap`` check
fails it by up to 0.088 ns).

The 15 ends fall into three groups, and each group also pays about 0.29 ns
of clock latency, net of the reconvergence credit, because its launch
register is on the ``corridor0`` or ``south1`` branch and its capture
register on the earlier ``logic1`` or ``south2`` branch.

Respin fixes
~~~~~~~~~~~~

The respin folds ECO 2 into the RTL, and makes these changes for the fast
grade. The gains are read off run 62's paths. The respin's layout is
repaired at 7.233 ns, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Group (run 62)
     - Fix
     - Cost
     - Gain (ns)
   * - run table merge select to ``bus``, -0.300 ns, 3 ends
     - The merge select is registered as one-hot copies, one for each
       quarter of the bus (duplicated registers kept by synthesis), so no
       gate drives the whole bus through a tree. Placement keeps
       ``merge_set`` and ``bus`` in the run table's region.
     - none in latency, about 100 registers
     - 1.3
   * - run table ``ind_word`` to history ``lane_marks``, -0.219 ns, 8 ends
     - A register stage at the history unit's input takes the indication
       word across the 659 um, and the mark logic starts from it.
     - 1 cycle on the indication path, none on the A-scan
     - 1.1 to 1.4
   * - ``tvg`` gain multiplier, -0.114 ns, 4 ends
     - The product's final carry moves into the next stage, so the
       multiply takes 4 cycles instead of 3.
     - 1 cycle of A-scan latency (18 of 24 to 19)
     - 1.5
   * - clock latency, every group
     - The levelling target is set by the core's own branches and not by history bank 2's capture branch. Launch and capture branches of these groups are levelled to within 0.1 ns, with the SRAM taps kept early as section SRAM reads at 138.24 MHz bounds them.
     - none
     - 0.29
   * - fanout trees
     - Repair may not build a buffer tree below a gate of unit drive; such a select is sized or duplicated first.
     - none
     - within the first row
   * - wire across the die
     - Covered by the ``ind_word`` stage and the merge select's placement. The history read's 1,032 um keeps +0.171 ns only with its early tap.
     - -
     - -
   * - SRAM access
     - None fails. The SRAM taps stay early, and the clock report fails a tap outside the one-sided bound.
     - none
     - -

The three RTL changes leave the A-scan latency at 19 cycles of 24, and the
bench's worst figure at about 21 cycles (20.03 in run 62's bench at
7.233 ns, plus one). The router's hold repair on the routed database reads
the port nets as sign-off does (``ECO_PAD_NETS=cleared``), so the flow's
slack at the pads is the sign-off's (run record Port timing in the
router's sessions). The respin closes with a margin of at least 0.1 ns on
the flow's own slow-corner reading, the gap between the router's session
and sign-off that that record measured on the ports.

Clock plan and repair rule of the respin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The respin keeps release 2.0's trunk, taps and levelling, and changes four
things in the flow. Each is made by the flow's own scripts, so that every
layout of the respin gets it.

History capture registers. Each history bank captures its SRAM's 64 output
bits in 64 registers behind one clock gate. After global placement, the
median place of a bank's capture registers is taken, and every capture
register more than 150 um from it is moved there, with the bank's gate. The
detailed placement then legalizes them. In release 2.0, bank 2's gate stood
690 um from its SRAM and five of its registers 565 um south of it, so its
branch took seven stages below the gate and set the levelling target of the
whole core.

SRAM taps. Each SRAM clock pin must come at least the macro's internal
latency ``L`` and at most ``L`` + 0.6 ns before the clock pin of every
register that captures its outputs (section SRAM reads at 138.24 MHz). The
capture registers of a tap's macros are found through the outputs' fanout.
The SRAM taps hang on the trunk's buffers with no tree of their own, so
their pins come early. After levelling, each tap is delayed until its pin
comes ``L`` + 0.1 ns before its earliest capture leaf, which meets the late
side as long as the capture leaves spread over less than 0.5 ns. The pin is
not aimed any earlier, because the skew limit counts each macro's pin with
``L`` added among the registers: aimed at the middle of the window, the
256x32 pins came 0.62 ns ahead of the latest register. The clock report by
SRAM type fails any SRAM whose pin lies outside the window at any corner.

Fanout repair. A net over the fanout limit of 8 whose driver has unit drive
gets no buffer tree below that driver. Before the repair, the driver is
sized up to the next cell of its family (``_2``, else ``_4``), and a
combinational cell whose family has no stronger cell is copied, each copy
taking at most 8 of the loads that lie nearest together. The copies share
the inputs, so any tree goes above them. Flip-flops are sized, never
copied. The buffers that remain above the least count are reported by
cause.

Group clocks. The launch and capture branches of the three groups of run
62 must lie within 0.1 ns of each other on the worst path to each of their
ends. The taps are levelled on estimated wires, and the routed clock wires
left two sets of capture registers 0.16 and 0.17 ns early (run 67). A step
on the routed database, before the hold rounds, times the groups at the
slow corner and puts a delay cell ahead of the clock pin of each register
on a path more than 0.05 ns off, counting every path into an end within
0.3 ns of its worst. A register whose other paths in the groups would
leave that aim takes the far ends of those paths along, and the cluster
moves as one. The router's extraction reads these gaps at about two
thirds of sign-off's, hence the aim of 0.05 ns.

The flow repairs at the fast grade's periods (7.233 ns core), since every
path that meets them meets the standard grade's. Setup repair keeps
0.1 ns of margin at every stage (``SETUP_SLACK_MARGIN``), which covers the
gap between the router's sessions and sign-off at the ports, except at
``tdo``, which keeps over 1 ns at sign-off. The hold repair on the routed
database reads the port nets with their pins alone, as sign-off does, and
keeps 0.05 ns more at the tester inputs, whose hold reads up to 0.046 ns
better in the router's extraction than at sign-off.
