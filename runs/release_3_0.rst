Release 3.0
===========

Release 3.0 is the respin for the fast grade: one die, with release 2.1's
function, repaired at 7.233 ns and signed off under both ``maladeta`` and
``maladeta_fast``. ECO 2 is folded into the RTL and the bench, and the RTL
takes the three changes of the plan's section Respin fixes. Runs 64 and 65
are layouts judged by the sign-off's timing group at both grades. Run 66 is
the whole sign-off of run 65's layout under ``maladeta``, with the project
checks. Run 67 is the layout rebuilt with the supply fix at placement, and
run 68 its whole sign-off under ``maladeta_fast``. Run 69 is CI's timing
after the cut of ``make ci``. Run 70 adds the ECO step that levels the
groups' clocks, and is the candidate layout of the release.

Run 64
------

Run 64 is the first layout of the respin, with the RTL of release 2.1
(ECO 2 folded in) and none of the three RTL changes. The flow repairs at
the fast grade's periods (``FLOW_GRADE``), moves the history banks' capture
registers beside their banks, sizes or copies unit-drive fanout drivers,
and aims the SRAM taps inside their one-sided window (plan, section Clock
plan and repair rule of the respin).

With each SRAM pin aimed ``L`` + 0.3 ns before the middle of its capture
leaves, the tree stage read 0.620 ns of skew at the slow corner: the 256x32
pins, with ``L`` added, came 0.62 ns ahead of the latest register. Aimed
``L`` + 0.1 ns before the earliest capture leaf, the skew fell to 0.374 ns
(review row P2). The flow's log of the tree stage:

.. code-block:: text

   [INFO FLW-0864] history bank 2: 64 capture registers about (710, 2711) um, 8 moved there, gate moved 317 um
   [INFO FLW-0865] unit-drive fanout drivers: 358 sized up, 10 copied into 43 more cells
   [INFO FLW-0845] core_clk at 2.891 ns, 96 delay cells for 100%
   [INFO FLW-0867] clock_sram_channel1: 128 capture leaves at 2.868 to 2.874 ns

The levelling target fell from release 2.0's 2.994 ns to 2.891 ns, which is
the floor of the shift-mode AFE domains (2.891 = 3.041 - 0.15). Bank 2's
branch no longer sets it.

The sign-off's timing group (``--only timing``) passed at both grades:

============================================  ===========  ===========
Figure (run 64)                               115.2 MHz    138.24 MHz
============================================  ===========  ===========
setup, functional, slow corner (ns)           +1.350       +0.343
setup, shift mode, slow corner (ns)           +3.618       +3.618
hold, functional, fast corner (ns)            +0.053       +0.053
hold, shift mode, fast corner (ns)            +0.053       +0.053
============================================  ===========  ===========

So the repair at 7.233 ns closes the fast grade even without the RTL
changes, at +0.343 ns. The clock report read 3.000 ns of insertion and
0.520 ns of skew at the slow corner, with every SRAM tap inside its window
(early margins +0.138 to +0.261 ns). The SRAM taps came up to 0.26 ns
earlier than their aim, because the delay cells give less than their
nominal delay, so run 65 adds a third round on the taps.

Run 65
------

Run 65 takes the three RTL changes: the merge select in four registered
one-hot copies, the indication's fields registered at history's input, and
the gain product's final sum in a fourth stage. Synthesis gives 33,312
cells, 8,418 of them registers, against 32,886 and 8,245 for run 64's RTL
and 32,659 cells for release 2.0 (173 registers and 426 cells more).

.. image:: release_3_0_run65.png

.. code-block:: text

   [INFO FLW-0864] history bank 0: 64 capture registers about (1142, 2213) um, 57 moved there, gate moved 396 um
   [INFO FLW-0864] history bank 2: 64 capture registers about (704, 2714) um, 9 moved there, gate moved 1324 um
   [INFO FLW-0865] unit-drive fanout drivers: 414 sized up, 8 copied into 30 more cells
   [INFO FLW-0845] core_clk at 2.730 ns, 100 delay cells for 100%
   [INFO FLW-0848] core_clk last drivers: 367 delay cells

Bank 0's median lies in the channel under its macro, so 57 of its 64
registers were moved there, up to about 400 um from where global placement
had put them (review row P5). The capture gates stood 396 to 1,427 um from
their registers before the move.

============================================  ================  ================
Figure (run 65)                               115.2 MHz         138.24 MHz
============================================  ================  ================
setup, functional, slow corner (ns)           +0.861            +0.231
setup, functional, typical / fast (ns)        +2.435 / +3.036   +1.712 / +2.312
setup, shift mode, slow corner (ns)           +3.783            +3.783
hold, functional, fast corner (ns)            +0.056            +0.056
hold, shift mode, fast corner (ns)            +0.056            +0.056
============================================  ================  ================

The worst paths at 138.24 MHz, from ``make fast-gap`` on the sign-off's
netlist and parasitics:

.. code-block:: text

   worst setup 0.2308 ns, total 0.000 ns
   sram RM_IHPSG13_1P_256x32_c2_bm_bist: 4 macros, read 1.140 ns at u_core/u_delay_line/u_ram2.u_ram/A_DOUT[19]
   sram RM_IHPSG13_1P_512x64_c2_bm_bist: 4 macros, read 0.233 ns at u_core/u_history/bank[2].u_sram.u_ram/A_DOUT[52]
   sram RM_IHPSG13_1P_512x16_c2_bm_bist: 1 macros, read 0.484 ns at u_core/u_law_table/u_ram.u_ram/A_DOUT[8]
   run_table:u_core/u_run_table/merge_read -> run_table:u_core/u_run_table/bus[*]
             1        0  +0.231  +0.000  -0.070  6.300  1.531      18       387    no  1.307 sg13g2_a22oi_1 u_core/u_run_table/_18934_

Run 62's three groups now keep +0.966 ns (merge select to ``bus``),
+0.764 ns (history's marks) and +0.694 ns (gain), against -0.300, -0.219
and -0.114 ns. The SRAM reads gain 0.20, 0.08 and 0.06 ns over run 62. The
worst path left starts at ``merge_read``, whose select drives the bus
through an ``a22oi_1`` that takes 1.307 ns, a unit-drive cell that the
repair rule does not see because its net stays within the fanout limit.

The clock report at the slow corner read 2.858 ns of insertion (release
2.0: 3.164 ns) and 0.538 ns of skew, every SRAM tap inside its window with
at least 0.082 ns, and the shift-mode domains within 0.185 ns of the core
(the 0.15 ns limit holds at the fast corner).

.. image:: release_3_0_clock_run65.png

The group clock check, which holds the launch and capture clocks of run
62's groups within 0.1 ns on every path into them, fails:

.. code-block:: text

   indication    27 ends, worst slack +0.764 ns, launch less capture clock at most +0.167 ns
   gain          50 ends, worst slack +0.694 ns, launch less capture clock at most -0.005 ns
   FAIL group clocks: merge_bus, indication outside 0.1 ns

The merge group's worst gap, 0.154 ns, lies on paths from ``merge_pick[3]``
with 1.9 ns of slack, and the indication's 0.167 ns on the paths from the
run table into history's new stage, with 4.6 ns. The paths that set each
group's worst slack lie within 0.02 ns. The flow levels every tap and leaf
to one target and does not level these pairs of branches on their own.
This is the first attempt, and it is open.

Run 66
------

Run 66 is ``make signoff`` on run 65's layout, from the working checkout
(d1275f6 and earlier, with the grade bench not yet in the configurations),
at 8 threads. Under ``maladeta`` every check passed but ``record``, which
compares with ``runs/signoff.csv``, still release 2.0's record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9139 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  record       16 of 20 items passed, 0 s
           fail setup_slack_ns: 0.86112, recorded as 1.1 (within 0.174)
   SIGNOFF FAIL maladeta (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every project check passed but the group clock check (above). The run was
stopped when the project checks had ended and ``maladeta_fast``'s sign-off
had just begun, so the fast grade has only the timing group of run 65.

.. list-table::
   :header-rows: 1

   * - Figure, 115.2 MHz
     - Release 2.1
     - Run 66
     - Target
   * - setup, functional / shift, slow (ns)
     - +1.100 / +3.858
     - +0.861 / +3.783
     - not negative
   * - hold, functional / shift, fast (ns)
     - +0.084 / +0.063
     - +0.056 / +0.056
     - shift at least +0.05
   * - shift-mode domains, fast corner (ns)
     - 0.045
     - 0.021
     - within 0.15
   * - insertion, slow / typical / fast (ns)
     - 3.164 / 2.000 / 1.383
     - 2.858 / 1.894 / 1.328
     - at most 3.5
   * - skew, slow / typical / fast (ns)
     - 0.488 / 0.321 / 0.262
     - 0.538 / 0.450 / 0.371
     - at most 0.6
   * - SRAM tap margin, slow / typical / fast (ns)
     - -0.088 / -0.019 / -0.008
     - +0.082 / +0.101 / +0.097
     - not negative
   * - hold cells (um2)
     - 8,524
     - 6,202
     - at most 16,000
   * - function's cell area (um2)
     - 848,276
     - 857,912
     - at most 860,000
   * - spare cells (um2)
     - 12,948 (1.53%)
     - 12,962 (1.51%)
     - at most 2%
   * - utilization (%)
     - 53.0
     - 53.3
     - 53
   * - power on the workload (mW)
     - 37.69
     - 38.31
     - at most 39.6
   * - IR drop (%)
     - 0.339
     - 0.336
     - at most 3
   * - A-scan latency, worst (core cycles)
     - 20.06
     - 22.06
     - at most 24
   * - coverage, lines / branches (%)
     - 99.3 / 95.8
     - 99.1 / 94.5
     - at least 90
   * - mutants, all / control (%)
     - 100 / 90
     - 96.7 / 85
     - survivors get tests
   * - die area (um2)
     - 6,523,776
     - 6,523,776
     - 6,523,776

The coverage and mutant figures of run 66 are those of the RTL's sign-off
run on the same RTL, which the layout's sign-off repeated. The fire, law
and alarm bounds at the pins passed in both grades (law settled 31.142 and
25.354 ns before fire rises, against 25.440 and 21.099 ns).

The levelling took 868 cells, against release 2.0's 1,150: 479 at taps and
gates, 367 at last drivers, 17 on the SRAM and shift taps and 5 for taps
over 8 loads. The latest tap is now set by the floor of the shift-mode AFE
domains, 2.730 ns at the tree stage. Fanout repair put in 4,805 buffers,
where the fanout limit alone needs 3,715, so 1,090 remain above the least
count, against 1,070 in release 2.0. Run 67's layout gives the same two
counts, and its excess is split by cause in Run 67 measurements.

Run 67
------

Run 67 is ``make layout`` from 6d20246 at 8 threads, with the unit-drive
copies joined to the supply nets at placement (6e42d8a), and the sign-off's
timing group under each configuration, each with its own ``--out``. The
floorplan and placement are as in run 65, but the placement moved, and the
fast grade lost 0.212 ns of setup against run 65 at the run table's bus:

.. code-block:: text

   0.0190 u_core/u_run_table/merge_read$_DFF_PN0_ u_core/u_run_table/bus[37]$_DFFE_PP_
     1  135.9234  1.7701  1.3799  8.4644 ^ u_core/u_run_table/_18934_/Y (sg13g2_a22oi_1)
   figures: period_ns=7.233 setup_slack_ns=0.018986 hold_slack_ns=0.052916

The path is the one that the unit-drive rule misses (below): an
``a22oi_1`` drives 136 fF of wire to a single load with a 1.77 ns edge.
The group clock check failed as in run 66, at +0.159 ns (``merge_pick[16]``
to ``bus[24]``) and +0.169 ns (``ind_word[41]`` to ``staged_point[0]``).

================================  ===========  ===========
Figure (ns)                       Run 65       Run 67
================================  ===========  ===========
setup, slow, 115.2 MHz            +0.861       +0.947
setup, slow, 138.24 MHz           +0.231       +0.019
hold, fast, func / shift          +0.056       +0.053 / +0.053
================================  ===========  ===========

Run 67 measurements
-------------------

Two measurements were taken on run 67's finished layout, from copies of its
stage DEFs, the router's database after the last ECO round and the
sign-off's timing of the layout under ``maladeta_fast``. Neither the flow
nor the sign-off was run again.

``make buffer-causes`` now splits the fanout repair's excess over the least
count by cause. A fanout tree is a driver, its repair buffers and its
loads, and its least count is the number of buffers that the fanout limit
of 8 needs. Each tree's excess is put down to the first cause in the table
that its cells show, by name and by the stage in which each came in, so a
buffer counts once. Rebuffered trees are counted as timing repair before
anything else. The spread row takes the slew and load buffers of the
tree's first stage in trees whose loads span more than 400 um. A packed
tree is rebuilt from split buffers alone, so its other buffers of the same
stage came from the repair after the packing.

.. code-block:: text

   the fanout limit alone needs 3715 buffers for the same trees

   excess over the least count, by cause              trees     buffers
   copies of unit-drive drivers                           0           0
   timing repair (rebuffer)                             204         480
   re-split in a later stage                             44         145
   loads' spread over 400 um (slew, load)                55         323
   packed tree split again at placement                  92          97
   into reset or SRAM pins, not packed                    0           0
   repair's own tree from placement, not packed          41          45
   tree built after placement, not packed                 0           0
   unexplained                                            0           0
   excess total                                         381        1090
   unit-drive copies: 63 among the loads of 9 fanout trees, inside the least count

Setup repair's rebuffering is the largest cause, and 292 of its 480
buffers lie in the run table. The reset trees of ``clock_reset`` and the
``rst_n`` pad, whose loads span 0.7 to 3.2 mm, hold 289 of the excess: 198
for spread and 91 added at the tree and routing stages. The 92 packed trees
split again mostly hold a single ``fanout`` buffer over the least count. No
tree is rooted at a unit-drive copy, and the copies only add loads to the
trees above them. Nothing is left unexplained, but the order of the causes
decides the split where a tree shows several. The rule that sends reset and
SRAM nets to the repair explains none, as their trees' excess is all taken
by spread and later stages first.

``make slack-gap`` measures the gap of review row P9. The router's session
loads the final routed database at the slow corner in the functional mode,
at the fast grade's period, with the via resistances, the extraction and
the cleared port nets of the ECO rounds. It writes the worst 300 register
ends, and the SRAM ends that come among them. ``sta`` then times the same
ends on the sign-off's netlist and slow-corner SPEF, with the sign-off's
check settings. Its slack matched the sign-off's own list of end slacks
to within 0.05 ps on all 580 ends.

.. code-block:: text

   worst slack max 0.32
   slack gap: 300 register ends and 280 SRAM ends written, 1 port ends passed over before them
   ends compared 580, router slack +0.317 to +1.425 ns, sign-off +0.019 to +1.418 ns
   gap (sign-off less router): worst -0.426 ns, median -0.031 ns, best +0.060 ns
   FAIL slack gap: 161 ends more than 0.1 ns worse at sign-off, worst -0.426 ns

=================================  ======  ========  =========  =====================
Ends (run 67)                      Count   Worst     Median     Over 0.1 ns worse
=================================  ======  ========  =========  =====================
register to register               300     -0.426    -0.106     157
SRAM read                          279     -0.122    -0.015     3
SRAM write                         1       -0.158    -0.158     1
=================================  ======  ========  =========  =====================

The 0.1 ns setup margin does not cover internal paths. Half of the worst
300 register ends read more than 0.1 ns worse at sign-off, 132 of those 157
in the run table. The worst is ``bus[37]`` from ``merge_read``, at
+0.445 ns in the router and +0.019 ns at sign-off, which is the sign-off's
worst setup at the slow corner. Along that path the sign-off's SPEF gives
the long nets about 10% more capacitance (0.136 against 0.121 pF at the
``a22oi_1`` that drives the bus, 0.062 against 0.056 pF at a ``nand4_1``),
and the data path takes 0.416 ns longer. The router's extraction reported
no coupling capacitors, and the sign-off's 439,167. Whether the router drops or scales the
coupling capacitance was not checked, nor were the typical and fast
corners, the shift mode, or ends with over 1.42 ns of slack. The SRAM reads
keep within 0.122 ns.

Run 68
------

Run 68 is ``make signoff-fast`` on run 67's layout from d11ac24's working
checkout, at 8 threads: the first whole sign-off under ``maladeta_fast``,
with the grade bench's first six runs in its configuration. Every check
passed but the record, which has no row for the fast grade yet:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5970 s
   PASS  mutants      2 of 2 items passed, 7783 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL maladeta_fast (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every project check passed under ``GRADE=fast`` but the group clock check,
which run 70 takes up.

.. list-table::
   :header-rows: 1

   * - Figure, 138.24 MHz
     - Run 68
     - Target
   * - setup, functional / shift, slow (ns)
     - +0.019 / +3.784
     - not negative
   * - hold, functional / shift, fast (ns)
     - +0.053 / +0.053
     - shift at least +0.05
   * - shift-mode domains, fast corner (ns)
     - 0.004
     - within 0.15
   * - insertion, slow / typical / fast (ns)
     - 2.881 / 1.913 / 1.349
     - at most 3.5
   * - skew, slow / typical / fast (ns)
     - 0.532 / 0.440 / 0.365
     - at most 0.6
   * - SRAM tap margin, slow / typical / fast (ns)
     - +0.090 / +0.105 / +0.086
     - not negative
   * - hold cells (um2)
     - 6,242
     - at most 16,000
   * - function's cell area (um2)
     - 857,952
     - at most 860,000
   * - spare cells (um2)
     - 12,962 (1.51%)
     - at most 2%
   * - utilization (%)
     - 53.3
     - 53
   * - power on the workload (mW)
     - 45.94
     - at most 47.5
   * - IR drop (%)
     - 0.402
     - at most 3
   * - A-scan latency, worst (core cycles)
     - 20.03
     - at most 24
   * - coverage, lines / branches (%)
     - 99.2 / 95.7
     - at least 90
   * - mutants, all / control (%)
     - 100 / 85
     - survivors get tests

``status_done`` caught run 66's survivor in the sequencer
(``stat_rec_valid`` stuck at 0, mutant 29). The control draw left three
survivors: ``merge_step[3]`` inverted as the condition of the merged bus bits,
which ``merge_far`` passes with the mutant on although it fails the copy
that inverts the whole quarter, and two in ``echo_detector`` (a law load
that no longer closes an open run, and the product registers loaded when
no run ends). By the design's own bench alone the figures are 93.3 and 85%.

Run 68 survivors
----------------

Run 68's mutant check at the fast grade left three survivors among the 20
mutants of its control draw. Each was run again in the sign-off's own
mutant model of run 68, rebuilt with the grade bench and its new run
``merge_far_128``, at 7.233 and 8.68 ns.

Mutant 93 inverts ``merge_step[3]`` where ``run_table`` selects a merged
bit onto the write bus (``bus[b] <= merged[b]``). In the mutant model the
inversion reaches a single bit, bit 7 of the first step (``bus[72]``),
while the faulty copy ``merge_far_step`` inverts the twelve bits of the
upper quarter. The first steps of ``merge_far`` (0 and 16) agree in bit 7,
so the mutant passed it. The new grade-bench run ``merge_far_128`` plays
the same scene from step 112, after 112 sequences with every law disabled,
so that the first steps 112 and 128 differ in bits 4 to 7. It passes on the
RTL at both periods and fails on mutant 93 at both. At 7.233 ns:

.. code-block:: text

   BENCH FAIL at 984.744 us: indication entry 0 byte 9 is f0, model 70
   BENCH FAIL at 1008.050 us: merge_far_128: indication of entry 0 closed at step 131: first step 240, expected 112

The faulty copy ``merge_first_bit7`` of ``make grade-bench-bad`` inverts
the condition for that bit alone, and ``merge_far_128`` fails on it with
the same second line.

Mutant 97 keeps ``law_load`` from closing a run in ``echo_detector``
(``in_run <= 1'b0``), and it changes no output. Every A-scan ends with
point 255, which clears ``in_run`` because the run flag takes
``pt_index != 8'd255``, and the TVG stops collecting after it. The
sequencer raises ``law_load`` only at the start of a sequence or after the
previous law's ``acq_done``, which follows point 255, so ``in_run`` is low
whenever ``law_load`` is high.

Mutant 101 loads the product registers of ``echo_detector`` in every cycle
without ``run_end`` and holds them in the cycle with it. It changes no
output either. The echo region ends at point 254 at the latest, so the
point that raises ``run_end`` is below threshold and leaves ``run_amp`` and
``run_point`` as they were. ``proj`` and ``depth`` change only in the cycle
after ``law_load``, when no run is open. The values loaded one cycle early
are therefore the ones that the RTL loads.

As a check of both arguments, though not a proof, a copy of
``echo_detector`` with a probe was run in the simulator on the 10 runs of
the grade bench and the 12 of the checks bench at 7.233 ns. It saw 333 law
loads, none with a run open, and 495 echoes, none of whose products
differed from the mutant's. The probe was not kept.

=======  ==============================  ==================  ===================
Mutant   Change                          Run 68              Now
=======  ==============================  ==================  ===================
93       ``merge_step[3]`` inverted      survived            ``merge_far_128``
97       ``law_load`` stuck at 0         survived            survives, no output
101      ``run_end`` inverted            survived            survives, no output
=======  ==============================  ==================  ===================

The sign-off has not been run with ``merge_far_128``.

Run 69
------

CI of the stop after run 66 failed after 2,301 s. Its coverage and mutant
parts stopped at ``law_carry`` of the grade bench, which failed on the
respin's RTL at both periods, in the simulator as in the sign-off's
Verilator build:

.. code-block:: text

   BENCH FAIL at 1012.950 us: law_carry: law 3 A-scan of the first sequence: point 18 is 30, the model of the scene as meant 0

The run had been written on release 2.1's RTL, whose law 3 fires two core
cycles earlier. Its scene was set two frames ahead of the first frame after
fire, a lead that holds at one phase of fire against the frames. The core's
sample 0 lies within one frame of the bench's estimate from the pins, and
the locked bench's own A-scan check tries the three alignments. The run now
takes the first of the alignments 0, -1 and +1 sample at which the whole
A-scan matches the model of the scene, and checks that law's record at the
same alignment (d11ac24). Law 3 matches at -1 on the respin's RTL and at 0
on release 2.1's. ``clamp_lost`` in ``make grade-bench-bad`` now fails on
the A-scan line that the target quotes.

Each coverage and mutant build compiles the locked bench's initial block,
one C++ file of 12.5 MB, for about 18 minutes at -O1 on one core
(16 minutes at -Og, and 98 s at -O0, where the runs take ten times as
long). The coverage and mutant checks build every bench, each extra bench
wrapping the locked one, and ran 38 and 37 minutes in CI. They left
``make ci``, which now runs the lock, design and bench checks of each
configuration, the extra benches' runs in the simulator and the flow to
placement (ce474c7). Run 69 is ``.ci/run`` on a clean clone of ce474c7
with an empty HOME, beside the other runs of this session:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 1173 s
   CI wall 1175.66 s
   rc 0

The grade bench took two runs more: ``latency_phases`` (review row P18),
the A-scan latency at eight phases of the AFE frames, 17.15 to 18.90 core
cycles at both periods, and ``indication_order`` (review row P11), which
checks from the pins that an indication waiting just after or just before
a firing record leaves in the order of the interface's section Host port.
Both pass at both periods in the simulator and in Verilator, and each has
a faulty copy in ``make grade-bench-bad``. A first ``indication_order``
read signals inside the design to steer its search, which a sign-off bench
may not, and the flattened design of the mutant check does not hold; it
was rewritten to use the pins alone before it landed.

Run 70
------

Run 70 levels the clocks of run 62's three groups by an ECO step on the
routed database (070436d). The taps are levelled at placement on estimated
wires, and a trial that levelled the groups there found them within
0.029 ns and added nothing, so the gap of run 67 comes from the routed
clock wires. The new step times the routed database at the slow corner
and puts a delay cell ahead of the clock pin of each register on a path
more than 0.05 ns off. A register whose other paths would leave the aim
takes the far ends of those paths along, and the cluster moves as one.
The router read these gaps at about two thirds of sign-off's reading,
hence the aim. Three trials on run 67's route, each timed by the
sign-off's timing group under ``maladeta_fast`` and the group clock check:

========================================================  ==========  ==========  ======
Trial                                                     merge_bus   indication  cells
========================================================  ==========  ==========  ======
run 67, no step                                           +0.159      +0.169      0
each end's worst path, aim 0.06 ns                        +0.044      +0.169      7
paths within 0.3 ns of each end's worst, clusters         +0.044      +0.056      34
========================================================  ==========  ==========  ======

The second trial missed ``staged_point[0]``, whose worst path in the
router's timing started at the history unit's own ``staged_valid``, where
sign-off's started at ``ind_word[41]``. Those paths have over 4 ns of
slack, so either can be the worst. In the third, the history unit's input
stage of 28 registers takes one ``buf_1`` each, and ``bus[24]`` to
``bus[29]`` one each. The hold rounds after the step added no cell. Run 70
is ``make layout`` from 070436d, whose final DEF equals the third trial's,
timed by the sign-off's timing, bench, power and IR checks under each
configuration, each with its own ``--out``, and followed by every project
check under each grade. Every check run passed, the group clock check
included:

.. code-block:: text

   merge_bus     57 ends, worst slack +0.768 ns, launch less capture clock at most +0.044 ns
   indication    27 ends, worst slack +0.836 ns, launch less capture clock at most +0.056 ns
   gain          50 ends, worst slack +0.519 ns, launch less capture clock at most -0.007 ns
   PASS group clocks: launch and capture branches of every group within 0.1 ns

=============================================  ========================  ===================
Figure                                         115.2 MHz                 138.24 MHz
=============================================  ========================  ===================
setup, functional / shift, slow (ns)           +0.947 / +3.784           +0.019 / +3.784
hold, functional / shift, fast (ns)            +0.058 / +0.058           +0.058 / +0.058
insertion / skew, slow corner (ns)             2.881 / 0.532             same
SRAM tap margin, slow / typical / fast (ns)    +0.090 / +0.105 / +0.086  same
power on the workload (mW)                     38.36                     46.01
IR drop (%)                                    0.336                     0.402
A-scan latency, worst (core cycles)            22.06                     20.03
hold cells / function's cell area (um2)        6,256 / 858,213           same
=============================================  ========================  ===================

.. image:: release_3_0_run70.png

.. image:: release_3_0_clock_run70.png

The buffer split of run 70's project checks left the 34 cells out, as it
knew no cell named ``clock_level_group_``. It now counts them as their own
cause (34 cells, 247 um2, 2,642 clock cells in all) and fails on a
levelling cell of any kind it does not know (``make buffer-causes-bad``).
The levelling takes 902 cells, against release 2.0's 1,150.

The worst path at 138.24 MHz is run 67's, from ``merge_read`` to
``bus[37]`` through the ``a22oi_1`` that drives 136 fF (+0.019 ns). The
DRC, LVS, antenna, coverage, mutant and gate-level checks were not run
on run 70. Its layout differs from run 67's, which run 68 signed off under
``maladeta_fast`` with all of them, by the 34 cells and their routes.

Run 71
------

Run 71 is ``make signoff-fast`` on run 70's layout, in a clone at 563846f
with run 70's build, at 8 threads, with the grade bench's eight runs of
that commit (before ``merge_far_128``). It was stopped at the session's
end with every check passed but ``drc``, which was still running:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 4128 s
   PASS  coverage     3 of 3 items passed, 5945 s
   PASS  gatesim      16 of 16 items passed, 6802 s
   PASS  mutants      2 of 2 items passed, 7171 s
   PASS  lvs          27 of 27 items passed, 7211 s

Its mutant check left the three survivors of run 68 (93, 97 and 101), as
``merge_far_128`` was not yet in its configuration. Run 70's project checks
under both grades stand for its own, since the layout is the same. Run 68
passed ``drc`` on run 67's layout, which differs from run 70's by the 34
cells of the group step and their routes.

Run 72 is the sign-off's coverage and mutant checks alone under
``maladeta``, from 76eb7c4, with the grade bench's nine runs. Both passed.
Lines and branches are covered at 99.2 and 95.3%, and the mutant figures
are 100% of all and 90% of the control draw. ``merge_far_128`` caught
mutant 93, and 97 and 101 survived:

.. code-block:: text

   93,control,caught,maladeta_grade_tb.test=merge_far_128,"rtl/run_table.v:284: u_core.u_run_table.merge_step[3] inverted ..."
   SIGNOFF PARTIAL maladeta (not signed off): 2 passed; not run: lock, design, bench, gatesim, ...

Four RTL mends
--------------

Four defects against the interface were found at the pins after run 72,
and each is mended in the RTL (6c99540, bcf7d1b, 9d280a5, c0821c8). Each
has a run in the grade bench, which is listed in both sign-off
configurations, and a faulty copy in ``make grade-bench-bad`` that puts the
old line back. Each run failed on the RTL of 680aa1c at both periods and
passes at 5284d36 and later:

.. code-block:: text

   step_last_cycle: no law enabled, step B 12 core cycles after step A: status records (step:position) 20:21, 0 overruns; the interface gives a sequence for each step, 20:21 21:22, and no overrun
   fire_backlog: step 1, AFEs 100 ppm fast, fire 2.20 core cycles after a frame's word 3: sample 0 is the pair launched 8.20 core cycles before fire, which was visible when fire rose; the interface discards it and starts on a newly arrived pair, launched at most 7.5 core cycles before fire
   update_after_law: law 5 last, coupling_steps 0 to 1 in its A-scan, bad A-scan 2: status record step 4 coupling_lost 0, expected 1
   law_capture_ack: tck stopped 0.0 us, Capture-DR at rising edge 4 of tck after the one that entered Update-DR: pending 0, written count 69, refused count 0 (69 and 0 before the word); the interface gives pending 1 or the written count 70

* A step in the cycle that ends a sequence (``STATUS`` with the status
  record taken) set ``pending`` while the state went to ``IDLE``, which
  starts only on a new step. The step now starts the next sequence in that
  cycle, and its position includes it.
* When ``fire`` rose, one frame of each FIFO was discarded, so a backlog left
  from the gaps gave sample 0 from a frame that waited before the firing.
  Every frame visible at ``fire`` is now discarded, older ones one a cycle,
  and the newest of each AFE with its partner by the pairing rule.
* With law 5 or 6 last, the gaps applied an update one or two cycles before
  the status record's snapshot, ahead of ``alarm`` and ``coupling_lost``. The
  snapshot now waits three cycles after the apply that follows a firing, so
  such sequences are one or two cycles longer. ``law6_last`` passes, and its
  row has left ``signoff/pending``.
* The USER_LAW capture took bit 25 from the acknowledge one ``tck`` edge
  before the counts took the word. Bit 25 is now the request against the
  acknowledge seen, which changes with the counts.

``make grade-bench`` passes 28 of 28 runs and ``make extra-bench`` 12 of
12. The locked bench and ``maladeta_checks_tb`` pass at both periods through
the sign-off's Verilator build (``tests/bench/grade_runs.py``), and the grade
bench's five new runs in the sign-off's lists (``law6_last`` and the four
above) pass in a build with the sign-off's Verilator options. The unit
equivalence against release 2.1 now proves eight units, since the
sequencer, the delay line and the configuration ring differ on purpose.
Synthesis gives 33,401 cells against 33,312 before, 4 registers more, and
643,541 um2 of core logic against 642,498.

Run 75: the delay-line taps by row
----------------------------------

``flow/cts.tcl`` sorted the SRAMs with x as the outer key, so
``clock_sram_row1`` drove ``u_ram2`` in the south row and ``u_ram0`` in the
north row, about 700 um apart across the logic band, and ``clock_sram_row0``
drove ``u_ram3`` and ``u_ram1``. ``flow/post_cts.tcl`` aimed each tap by its
first load pin. Each row's tap now drives the two macros of its row, each
tap is aimed by its latest pin, and the clock report lists every SRAM tap
with its macros and fails a delay-line tap over two rows (check
``sram-row``, seen to fail on ``tests/cases/sram_row_bad.def``). The other
uses of the sorted list were right by chance: the history macros share one
x, and the row bounds took the first and last entries.

Run 75 laid out the RTL of 680aa1c twice at 8 threads, with the tree scripts
before and after the change, and read the project's clock report on the
router's extraction (no sign-off parasitics):

.. code-block:: text

   before  clock_sram_row1_clock  256x32  2  u_ram0 (1878.1, 1996.9), u_ram2 (1056.9, 1175.7)
   after   clock_sram_row1_clock  256x32  1  u_ram2 (1056.9, 1175.7), u_ram3 (1056.9, 1175.7)

.. list-table::
   :header-rows: 1

   * - Figure, slow / typical / fast (ns)
     - Before
     - After
   * - insertion
     - 2.797 / 1.913 / 1.404
     - 2.763 / 1.883 / 1.368
   * - skew
     - 0.478 / 0.440 / 0.408
     - 0.367 / 0.391 / 0.384
   * - 256x32 tap margin
     - +0.144 / +0.139 / +0.097
     - +0.132 / +0.133 / +0.128

Before the change, the far pin of a two-row tap (``u_ram3``) gave the delay
lines' smallest margin at the fast corner, and at the tree stage it was
0.044 ns outside its window there. The near pin (``u_ram1``) set the low end
of the core's skew at the slow corner. The smallest SRAM margin of the whole
report comes from history bank 3 and the law table in both layouts.

Runs 73 and 74
--------------

Run 73 is ``make layout`` at 8 threads on 2394375, with the four mends and
the row taps, timed by the sign-off's timing group under each
configuration. Setup is +0.234 ns at 138.24 MHz and +1.294 ns at 115.2 MHz,
but shift-mode hold at the fast corner is +0.046 ns, under the 0.05 ns
goal, on a scan path into the run table's bus. The router's last hold round
read +0.07 ns there, the shift margin, so sign-off read it 0.024 ns lower,
where run 52 measured 0.018 ns.

Run 74 raises the shift-mode margin of the routed ECO to 0.09 ns (7732aa3)
and redoes the ECO and GDS stages from run 73's route. The ECO's first
shift round adds 69 delay cells and the later rounds 103 more. The timing
group reads:

.. code-block:: text

   figures: period_ns=7.233 setup_slack_ns=0.23431 hold_slack_ns=0.068777 timed_endpoints=39803 ...
   SIGNOFF PARTIAL maladeta_fast (not signed off): 8 passed; ...

.. image:: release_3_0_run74.png
   :width: 240

.. image:: release_3_0_clock_run74.png
   :width: 240

Run 76
------

Run 76 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` from a
clean checkout of b041016 with an empty ``HOME``, 130 minutes in all. It
rebuilt run 74's layout, whose final DEF has the same MD5 as run 74's,
signed it off under both configurations and ran the project checks under
each grade, all passing, with the record renewed in ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2949 s
   SIGNOFF PASS maladeta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   project checks pass
   PASS  drc          3 of 3 items passed, 3399 s
   SIGNOFF PASS maladeta_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   project checks pass

The clock report lists each SRAM tap with its macros, and each delay-line
tap serves one row:

.. code-block:: text

   clock_sram_row0_clock   clock_level_sram_69554569  256x32  1  u_core/u_delay_line/u_ram0.u_ram (1878.1, 1996.9), u_core/u_delay_line/u_ram1.u_ram (1878.1, 1996.9)
   clock_sram_row1_clock   clock_level_sram_68854562  256x32  1  u_core/u_delay_line/u_ram2.u_ram (1056.9, 1175.7), u_core/u_delay_line/u_ram3.u_ram (1056.9, 1175.7)
   PASS clock report slow: core_clk insertion 2.895 ns (limit 3.5), skew 0.467 ns (limit 0.6) ..., SRAM tap margin 0.090 ns ..., 256x32 taps within one row 2 of 2

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 70, 115.2 / 138.24 MHz
     - Run 76, 115.2 MHz
     - Run 76, 138.24 MHz
     - Target
   * - setup, functional, slow corner (ns)
     - +0.947 / +0.019
     - +1.294
     - +0.234
     - not negative
   * - setup, shift mode, slow corner (ns)
     - +3.784
     - +3.714
     - +3.714
     - not negative
   * - hold, functional / shift, fast corner (ns)
     - +0.058 / +0.058
     - +0.069 / +0.069
     - +0.069 / +0.069
     - not negative / at least +0.05
   * - insertion, slow / typical / fast (ns)
     - 2.881 / 1.913 / 1.349
     - 2.895 / 1.893 / 1.307
     - same layout
     - at most 3.5
   * - skew, slow / typical / fast (ns)
     - 0.532 / 0.440 / 0.365
     - 0.467 / 0.393 / 0.329
     - same layout
     - at most 0.6
   * - SRAM tap margin, slow / typical / fast (ns)
     - +0.090 / +0.105 / +0.086
     - +0.090 / +0.103 / +0.090
     - same layout
     - not negative
   * - shift-mode domains, fast (ns)
     - 0.004
     - 0.066
     - same layout
     - within 0.15
   * - hold cells (um2)
     - 6,256
     - 5,178
     - same layout
     - at most 16,000
   * - function's cell area (um2)
     - 858,213
     - 853,831
     - same layout
     - at most 860,000
   * - spares (% of the function)
     - 1.51
     - 1.52
     - same layout
     - at most 2
   * - utilization (%)
     - 53.3
     - 53.1
     - same layout
     - 53
   * - power on the workload (mW)
     - 38.36 / 46.01
     - 37.74
     - 45.27
     - at most 39.6 / 47.5
   * - IR drop (%)
     - 0.336 / 0.402
     - 0.338
     - 0.405
     - at most 3
   * - A-scan latency, worst (core cycles)
     - 22.06 / 20.03
     - 20.5
     - 19.3
     - at most 24
   * - coverage, lines / branches (%)
     - 99.2 / 95.7 (run 68)
     - 99.2 / 95.7
     - 99.2 / 95.8
     - at least 90
   * - mutants, all / control (%)
     - 100 / 85 (run 68)
     - 100 / 90
     - 100 / 90
     - survivors get better tests

Synthesis gives 33,368 cells with 8,422 registers. The worst functional
setup path at 138.24 MHz is now a history bank's read into its capture
register, and at 115.2 MHz a path from ``out_clk``'s divider into
``lane_marks``. Mutants 97 and 102 of this draw survive under both
configurations. They are the changes of run 68's survivors 97 and 101 in
``echo_detector`` (``law_load`` stuck at 0 where it closes a run, and
``run_end`` inverted where the products load), which change no output by
the reasoning of section Run 68 survivors. By the design's own bench alone
the mutant figures are 96.7 and 80.0%.

Run 77
------

Run 77 is ``.ci/run`` on a clean clone of 3a40f02 with an empty ``HOME``,
on the machine of runs 73 to 76: rc 0 after 645 s. The grade bench's 14
runs passed at both periods and its 14 faulty copies failed as they must.

Runs 78 to 81
-------------

Runs 78 and 79 are the release runs of the two configurations
(``--release -j 14``, each with its own ``--out``) on run 76's build, with
the record that run 76 wrote, which 148ca5b holds. Run 80 is ``make handoff
HANDOFF_RUN="run 76"`` on the same build, and run 81 ``make slack-gap``
there (section Open).

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS maladeta: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS maladeta_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   handoff read-back PASS
   MANIFEST: 58 files

In its release mode the sign-off's DRC left out the kit's extra rules
(``note: the kit's extra rules were not run: this is a release of over
10,000 cells``), which run 76 ran. The hand-off read back all twelve slacks
of the standard grade equal to the sign-off's, and its port models within
their tolerances (``irq`` 0.149 ns off at the slow corner, against 0.347).

Open
----

* ``make handoff`` writes the standard grade's views. The fast grade's SDC
  is not among them, and its clock logs are the standard grade's, which
  read the same layout.
* In its release mode the sign-off's DRC leaves out the kit's extra rules
  for a design of over 10,000 cells. Run 76 ran them under both
  configurations, and they passed.
* The router's own timing reads internal setup up to 0.426 ns better than
  sign-off on run 67 (Run 67 measurements), so the 0.1 ns margin of the
  flow settings does not hold there, and ``make slack-gap`` fails. On the
  worst path the sign-off's capacitance is 1.12 times the router's, the
  scale that sign-off puts on the extraction at the slow corner, while the
  flow repairs on nominal wires. On run 76's layout (run 81, ``make
  slack-gap`` in the clean checkout) the worst register end reads 0.250 ns
  worse at sign-off, and 197 of the 578 ends compared are more than 0.1 ns
  worse, while the fast grade keeps +0.234 ns at sign-off. Repairing on
  wires scaled as sign-off scales them was not tried.
* The unit-drive rule sees only nets over the fanout limit. The worst path
  at 138.24 MHz goes through an ``a22oi_1`` that drives 136 fF to one load
  with a 1.77 ns edge, on a net within it.
* Mutants 97 and 101 of run 68 survive and change no output by the
  reasoning of Run 68 survivors, which a probe in the simulator supports
  but does not prove. Scan mode was not considered. ``merge_far_128``
  kills mutant 93 in run 68's mutant model.
* ``indication_order`` reaches an indication waiting one or two core cycles
  after a firing record and two or three before it, known from the pins to
  within one cycle. One waiting a single cycle before was not reached, and
  rests on the RTL's reading alone. Status records against indications
  were not traced.
* ``latency_phases`` fails its faulty copy ``pair_late`` at four of its
  eight phases only, so one phase alone can miss a latency fault.
* The extra benches run in the sign-off's coverage and mutant checks, which
  left CI, and in CI only through the simulator, not through the sign-off's
  Verilator build.
* ``fire_backlog`` reads the interface's "give or take one frame" as at
  most one core cycle of synchronizer phase, 0.7 cycle from what the old
  RTL gave. It runs at 100 ppm alone, with both AFEs in phase, so the
  partner rule at fire is not reached at the pins, and it opens the locked
  bench's allowance for uncounted drops, which leaves the pair-drop count
  unchecked in that run. At the issue's fire phase of 5.8 to 6.7 cycles the
  old RTL's sample 0 looks at the pins like a new pair, so only the phase
  of 2.2 cycles tells the two apart.
* ``step_last_cycle`` steps forward with law 0 alone or no law, and has no
  third step during the first two sequences, because the locked bench
  counts a sequence as running until its status record reaches the host.
* ``update_after_law`` tries one rising update at one point of law L's
  A-scan. ``law_capture_ack`` runs with the core idle, so an acknowledge
  delayed by a firing is not tried, and only the capture at edge 4 tells
  the old RTL apart. ``law6_last`` has no faulty copy of its own.
* The history taps hang on the branch at the macros' clock pins, about
  390 um east of the west end of each channel, and the delay-line taps sit
  on the centerline just outside their row, on the pin side. The plan
  describes them so.
* ``split_fanout`` in ``flow/post_cts.tcl`` groups a tap's loads with x as
  the outer sort key, in upright strips. It was left unchanged with the
  tree.
* The unit benches ``gate_echo_tb`` and ``tap_tb`` in ``tests/unit`` still
  expect release 2.0's firing record and IDCODE, and fail since ECO 2 was
  folded in. No target runs them.
* In a timing of the synthesized netlist without wires at 7.233 ns, the run
  table's path from ``closed_state`` to ``bus`` is its longest (+1.74 ns).
  It is not used by a merge, so it is false in function, but no exception
  is written for it. The gain multiply gained about 0.34 ns from
  ``gain2`` and 0.75 ns from ``magnitude2``, short of the plan's 1.5 ns.
