Release 1.1
===========

Release 1.1 recovers clock-tree, hold and repair area and workload power of
release 1.0 at their causes, with every target of 1.0 kept. It is the
layout of commit 3a26236 ("ECO: two mending rounds on extracted wires at
the fast corner"). Run 47 built it from a clean clone with an empty HOME
by ``make signoff SIGNOFF_FLAGS=--record``, which ended ``SIGNOFF PASS``
with every project check passing in 51 minutes on 8 threads. Run 48 is
the sign-off command's release run on the same build, in the same
checkout, with run 47's ``runs/signoff.csv`` in place:

.. code-block:: text

   signoff run signoff/maladeta.toml -j 8 --release --out build/signoff/release

Its verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 1135 s
           note: survivor 17 (all): rtl/sram_256x32.v:15: '~write' stuck at 1, in the logic of u_core.u_delay_line.u_ram2.rdata
   PASS  drc          3 of 3 items passed, 1394 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1587 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS maladeta: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release counts the design's own bench alone, so mutant 17, which the
extra bench catches, shows as a survivor there. Run 47 ran the extra DRC
rules with the main rules and density, and passed. ``signoff/pending`` is
empty. ``make handoff`` on run 47's build (``HANDOFF_RUN="run 47"``) read
every view back and passed: all 12 slacks equal the sign-off's within
0.001 ns, and its ``MANIFEST`` of 58 files names both commits (the
checkout's, with run 47's record as a local change, and the layout's,
3a26236).

Run 38, on commit 9e9b641 ("Leave the scan heads 0.13 ns, not 0.23, of the
functional bound for the other mode's wires"), was the first candidate and
run 39 its release run, which passed. Run 38's clock report missed the
skew at the slow corner, and runs 40 to 46 closed it (section Closing the
skew miss).

Where each figure came from
---------------------------

Runs 33 to 37 were built in folders of their own beside release 1.0's, and
judged by the sign-off command's ``slack`` check (with ``parasitics``, and
``power`` where given) on the final DEF, and by the project's clock report,
hold-area and buffer-cause checks on the same layout.

===  ================================================================  ==========  ==========  ===========  =========
Run  Change                                                            Shift hold  Func hold   Hold cells   Cells
                                                                       fast (ns)   fast (ns)   (um2)        (um2)
===  ================================================================  ==========  ==========  ===========  =========
33   gated RTL, packed fanout trees, 1,216.32 um core, tck mux at      (flow)      (flow)
     the trunk, AFE muxes fed by one wire behind an AND, the core
     levelled up to the latest domain
34   as 33, AFE test clocks over buffered chains beside the trunk      -0.329      +0.064      35,724       874,621
35a  tck taps by count, core still levelled to the latest domain       (flow)      (flow)
35b  chains ordered along the tree, core no longer levelled up         -0.125                  10,999       844,534
35c  chain head's clock four levels up                                 -0.079
35d  scan inputs bounded to two core periods in func.sdc (withdrawn)   +0.055      +0.055      10,585       844,191
35e  ungated chain head, its clock as high as it goes                  +0.060      +0.070      11,026       844,436
36a  head's clock no earlier than the earliest flip-flop               -0.028
36   head's clock at most 0.15 ns before the earliest flip-flop        +0.040      +0.072      11,041       844,451
37   scan heads' bound 19.55 ns                                        +0.060      +0.072
===  ================================================================  ==========  ==========  ===========  =========

* Run 33 was judged only by its ECO logs: the shift-mode hold repair found
  3,267 endpoints and inserted 2,886 hold cells, against 2,815 and 2,502 in
  release 1.0. Levelling the core up to the ``tck`` domain raised the
  core's insertion by about 0.3 ns, and with it the derates on every link
  of a chain between two leaves.
* Run 34 was the first to be timed. Its power on the workload was
  37.57 mW, against 41.69 mW in release 1.0, with 6.95 mW in the clock.
  The shift-mode hold failed at one endpoint, the first flop of chain 1,
  fed from ``afe0_data[1]``, whose hold padding is bounded by the
  functional mode's crossing limit.
* Run 35b ordered the chains along the tree (``flow/scan_order.tcl``):
  links between leaves fell from 5,443 to 2,247 of 7,958, and the shift ECO
  found 784 endpoints for 3,139 in run 35a, with 848 hold cells for 2,783.
* Run 35d gave the four scan inputs a bound of two core periods in the
  functional mode. Its slack passed, but the early sign-off failed it:
  ``set_max_delay 17.36`` lies above the specification's 8.68 ns limit on
  any such bound. The change was withdrawn.
* Run 35e moved chain 1's head to the nearest flop outside a clock gate and
  took its clock from a tap's net. Its slack passed, but that flop's clock
  came 1.2 ns before every other flip-flop's: the clock report failed the
  skew (1.237 ns at the slow corner) and the shift-mode domains (0.163 ns
  at the fast corner). The commit that brought the chain order (cfa20ee)
  quotes the ECO count and slack of run 35e, the domain spread and hold
  area of run 35d, and the hold area of run 34 before it.
* Runs 36a and 36 bounded that clock: no earlier than the earliest
  flip-flop left the head 0.028 ns short; 0.15 ns before it, 0.040 ns
  over, short of the release's +0.05 ns. Allowing 0.2 ns, or nets of up to
  seven loads, chose the same net and the same layout.
* The bound of runs 36 and 37 was meant to keep the skew under its limit,
  as the message of commit 5611fcd says; run 38's clock report shows that
  it did not. The head came 0.45 ns before the earliest other core
  flip-flop at the slow corner, so the ECO's view of the earliest
  flip-flop was not the core's.
* Run 37 gave the scan heads 0.13 ns, not 0.23 ns, of the functional bound
  for the other mode's wires. The head then ends at +0.060 ns of shift hold
  and +0.065 ns of functional setup, and run 38 is the same layout.

Closing the skew miss (runs 40 to 46)
-------------------------------------

Run 38 missed the clock report's skew at the slow corner:

.. code-block:: text

   FAIL clock report slow: core_clk insertion 2.624 ns (limit 3.5), skew 0.857 ns (limit 0.6) over flip-flops and SRAM clock pins, shift-mode domains within 0.342 ns of the core's registers; failed: skew

The skew was set at the first flop of chain 1, whose clock the ECO took
from six levels up its tree so that its scan input, capped by the
functional mode's 8.68 ns crossing bound, met shift-mode hold. Runs 40 to
46 were built in folders of their own and judged as runs 33 to 37 were.

===  =================================================================  ==========  ==========  ==========  ===========
Run  Change                                                             Shift hold  Func setup  Domains     Hold cells
                                                                        fast (ns)   slow (ns)   fast (ns)   (um2)
===  =================================================================  ==========  ==========  ==========  ===========
40   an AND with ``test_mode`` ahead of each chain's first flop, put    +0.062      +1.083      0.181       19,097
     in at the stitch; the head's early clock and bound taken out
41   the same AND put in once the chains follow the tree                +0.035      +0.943      0.165       10,986
42   41, the core levelled up to within 0.15 ns of the later AFE        +0.158      -0.231      0.062       32,512
     domain, and the ECO's hold rounds timed on extracted wires
43   42 with the hold rounds' margins at 0.08 and 0.03 ns               +0.121      -0.633                  19,158
44   41 and the core's levelling of 42, with two mending rounds on      (flow)                              16,286
     extracted wires at the fast corner by the repair command
45   44 with one delay cell for each end under the margin, 0.08 ns      +0.052      +0.932      0.061       11,440
46   45 with the mending margins at 0.10 and 0.05 ns                    +0.085      +0.932      0.061       11,570
===  =================================================================  ==========  ==========  ==========  ===========

* Run 40 gated each chain's scan input with ``test_mode``: the AFE data
  pad then reaches no chain in the functional mode, so the path is timed
  in the shift mode alone, where 24 ns leave room for any padding, and the
  first flop needs no early clock. Put in at the stitch, before global
  placement, the four gates moved the placement and the tree: the TAP's
  parallel load from ``shift_high`` to ``update_law`` went from a mean hold
  slack of 0.197 ns to 0.126 ns on wires estimated from the placement,
  under the ECO's 0.15 ns margin, and took 615 hold cells. The shift-mode
  domains were 0.181 ns apart at the fast corner.
* Run 41 put the gates in with the chain order, after the tree
  (``flow/scan_order.tcl``), so that the placement and tree are those of
  run 38. Skew at the slow corner fell to 0.329 ns and the functional setup
  rose to +0.943 ns. Two targets then missed: shift-mode hold, +0.035 ns on
  a scan link from ``delay_line`` into ``history``, and the domains,
  0.165 ns, the AFE0 domain after the core. Run 38 had met both narrowly,
  and its early head had widened the core's spread.
* The ECO's hold rounds time without the wires: the router's plain
  extraction reaches no timer (``tools/extract.tcl``). Fed to the repair
  with both corners loaded (runs 42 and 43), the extraction gave the
  tester inputs up to twelve delay cells each, whose delay broke the
  functional setup of the AFE inputs at sign-off. On the fast corner
  alone, with the kit's cut resistances, the extracted hold slack of run
  41's worst link was +0.05 ns against sign-off's +0.03 ns.
* Run 42 also levelled the core up to within 0.15 ns of the later AFE
  domain at the tree stage (``flow/post_cts.tcl``), which brought the
  domains to 0.062 ns and raised the core's insertion from 2.572 to
  2.722 ns at the slow corner. That change stands in runs 44 to 46.
* Runs 44 to 46 keep the hold rounds as before and add two mending rounds
  on extracted wires at the fast corner, in the shift mode and then in the
  functional mode. The repair command there put 600 cells on 12 ends (run
  44), timing the cells it added on estimated wires against the rest
  extracted. One delay cell ahead of each end under the margin put 12
  cells at 0.08 ns (run 45), after which sign-off read +0.052 ns at a link
  that the round had read above 0.08 ns, and 21 cells at 0.10 ns (run 46).

Before and after
----------------

Release 1.0 is run 31 and release 1.1 run 47, each a ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone. Areas are those of ``make
buffer-causes`` and the hold-area check, the domain spread that of the
clock report, and power that of the sign-off's ``power`` check on the same
workload window (2,037,450 to 2,699,550 ns of the bench's workload run),
split as in section Power by group.

==============================================  ============  ============  ===============
Figure                                          Release 1.0   Release 1.1   Target of 1.1
==============================================  ============  ============  ===============
cell area (um2)                                 880,071       844,630       at most 860,000
clock tree (um2)                                43,219        43,908
of which the tree builder's cells               31,603        34,782
of which levelling delay cells (cells)          10,338 (975)  8,119 (763)
repair (um2)                                    52,676        46,583
of which the nets over the fanout limit of 8    43,678        38,607
buffers on those nets, and their least count    5,842, 4,051  5,006, 3,915
hold cells (um2)                                26,866        11,570        at most 16,000
of which the cells added after routing          21,793        8,963
power on the workload (mW)                      41.69         37.56         at most 39.6
registers                                       12.39         9.32
clock                                           8.02          6.97
SRAMs                                           10.23         10.23
pads                                            8.61          8.61
combinational                                   2.44          2.44
flip-flops behind a clock gate                  5,195         6,291
clock-pin toggles saved by the gates            61.5%         73.5%
shift hold, fast corner (ns)                    +0.023        +0.085        at least +0.05
shift-mode domains against the core, fast (ns)  0.267         0.061         within 0.15
core width (um)                                 1,240.32      1,216.32
die area (um2)                                  6,586,675     6,506,035     below 6,586,675
utilization (%)                                 52.7          52.7          53
setup, func, slow (ns)                          +1.354        +0.932        0
hold, func, fast (ns)                           +0.087        +0.086        0
setup, shift, slow (ns)                         +0.984        +1.031        0
core_clk insertion, slow and fast (ns)          2.699, 1.212  2.722, 1.249  3.5
skew with SRAM latency, slow (ns)               0.317         0.468         0.6
skew with SRAM latency, typical and fast (ns)   0.267, 0.221  0.377, 0.314  0.6
logic cells                                     32,375        30,404        about 32,000
synthesized cells, buffers included             34,665        32,591
coverage, lines and branches (%)                99.1, 94.2    99.1, 94.3    90
mutants caught, all and control                 29/30, 18/20  30/30, 18/20  26/30, 14/20
IR drop (%)                                     0.36          0.34          3
==============================================  ============  ============  ===============

Release 1.0's domain figure is how far its ``tck`` registers came after the
core's latest flip-flop, as the present clock report reads release 1.0's
final database with sign-off's parasitics (its earliest ``tck`` register
came 0.377 ns after the core's earliest; the release had quoted 0.48 ns
from the tree stage). The
per-unit gating report of each release is ``make gating-report``: the
units that release 1.0 left ungated now save from 23% (``tvg``) to 96%
(``gate_tracker``) of their clock-pin toggles, and ``beamformer``,
``echo_detector`` and ``clock_reset`` stay ungated.

The clock gates change no register's value: the placed netlist of runs
38 and 47 (one file, SHA-256 49f1d3a804ffd0ff...) was proved equal to the RTL of release 1.0 (commit 72b444e, without the gates)
by ``tools/equivalence.sh`` with that RTL as the reference, as ``make
equivalence`` runs it with the present one: ``EQUIVALENT (exit 0)``, the
certificate of mode replace accepted with ``test_mode`` and ``scan_en`` at 0.
A copy of the old RTL with one bit of ``out_port``'s ``point_value``
changed gave ``NOT-EQUIVALENT``, on a placed netlist of the gated RTL at
the old core width.

The sign-off's ``mutants`` figure counts the extra bench: mutant 17 is
caught by the RAM pin check. A release counts the design's own bench alone,
which gives 29 of 30 as before.

Run 47's verdict and its project checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 937 s
   PASS  rtl          7 of 7 items passed, 990 s
           note: not a full proof: 87 of 26435 compare points rest on 20000 random cycles (u_core.u_beamformer.gen_lane[0].interpolated[10], ...)
   PASS  power        6 of 6 items passed, 1263 s
   PASS  lvs          27 of 27 items passed, 1952 s
   PASS  drc          3 of 3 items passed, 2299 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS maladeta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clock report slow: core_clk insertion 2.722 ns (limit 3.5), skew 0.468 ns (limit 0.6) over flip-flops and SRAM clock pins, shift-mode domains within 0.226 ns of the core's registers
   PASS clock report typical: core_clk insertion 1.787 ns (limit 3.5), skew 0.377 ns (limit 0.6) ...
   PASS clock report fast: core_clk insertion 1.249 ns (limit 3.5), skew 0.314 ns (limit 0.6) ..., shift-mode domains within 0.061 ns of the core's registers (limit 0.15), worst hold 0.085 ns (limit 0.0) in modes func and shift
   PASS hold buffer area: 1.37% of cell area (limit 8%), 1170 buffers, 11570 um2 (limit 16000) of 844630 um2
   PASS utilization: 52.7% (target 53%, 52 to 54 accepted), cells 844630 um2, macros 843673 um2, core 3204590 um2
   PASS scan shift: chains of 2048, 2048, 2047, 2048 flip-flops, at least 256 bits each flushed through intact at 25 MHz
   PASS reset xcheck netlist: 10 control outputs known over 400 core cycles after reset
   PASS signal layers: every signal wire on Metal1 to Metal5 (...)
   PASS latency: bench_max_ascan_latency_cycles 20.06 (limit 24), bench_beam_sample_cycles 6 (limit 6)
   project checks pass

.. image:: final.png
   :width: 240

Power by group
--------------

The sign-off's ``power`` check writes the power of each instance on the
workload to ``power/instances.tsv`` (column ``total_w``) and sums it by
group. Registers and the cells that drive a clock are those named on the
``GROUP sequential`` and ``GROUP clock`` lines of ``power/clocks.log``.
The SRAMs and the pad ring's cells, clock pads included, are taken from
the layout. Each power row of the table in section Before and after is
one figure of that check in the sign-off report, and summing the
instance rows by these groups gives the same values for both runs.

=============  ==========================  ===================================  ===========  ===========
Row            Figure of the power check   Instances summed                     Run 31 (mW)  Run 47 (mW)
=============  ==========================  ===================================  ===========  ===========
registers      ``sequential_power_mw``     flip-flops on ``GROUP sequential``   12.386       9.319
clock          ``clock_power_mw``          cells on ``GROUP clock``             8.025        6.969
SRAMs          ``macro_power_mw``          the 9 SRAMs                          10.225       10.227
pads           ``pad_power_mw``            the pad ring                         8.610        8.607
combinational  ``combinational_power_mw``  all other instances                  2.443        2.438
total          ``power_mw``                all instances                        41.689       37.560
=============  ==========================  ===================================  ===========  ===========

No power row is a remainder or a copy, and all of them stand. Combinational
power is read like the others, but the check puts in it every instance
that is not a register, a clock cell, an SRAM or a pad-ring cell. It holds
the logic (1.704 mW in run 31, 1.663 mW in run 47), the repair buffers
(0.581 and 0.605 mW), the hold cells (0.159 and 0.171 mW) and the filler,
decap, antenna and tie cells (below 0.001 mW). Release 1.1's smaller
repair draws slightly more on the workload and its logic slightly less,
so both releases round to 2.44 mW. Release 1.0's rows were read again
from run 31's power reports, kept in a copy of its sign-off folder whose
figures equal those recorded for run 31.

Buffers over the fanout limit
-----------------------------

Run 47 keeps 5,006 buffers on the 562 trees that reach more than 8 loads,
against a least count of 3,915. The least count is that of ``make
buffer-causes``. A driver and each buffer take at most 8 loads, so a tree
with n sinks needs at least (n - 8) / 7 buffers, rounded up, wherever its
sinks lie. The packing after the first repair (``flow/place_repair.tcl``)
reaches it, with 2,397 packing buffers on trees whose least count is
2,406. The count leaves slew, load and distance out, so it is a true lower
bound for the fanout limit alone but not one that long trees can meet.
The split counts every buffer of such a tree as fanout repair, although
1,727 of them carry the repair's names for slew and capacitance
(``load_slew``, ``max_cap``) and 304 that of setup repair (``rebuffer``).

The trees below are those of run 47's final DEF, grouped by how the
placement repair treated them. A buffer counts as added after placement
when the placed DEF does not hold it.

===================================================  =====  =======  =====  ======  ===============
Trees                                                Trees  Buffers  Least  Excess  After placement
===================================================  =====  =======  =====  ======  ===============
packed at placement and kept                         340    2,608    2,406  202     27
packed, then taken back for under 1 ns of slack      133    892      602    290     44
reset nets, left to the repair                       6      964      606    358     93
nets into SRAM pins, left to the repair              19     173      70     103     1
over 8 loads only after the packing listed its nets  64     369      231    138     21
all                                                  562    5,006    3,915  1,091   186
===================================================  =====  =======  =====  ======  ===============

Most of the excess lies in trees that were never packed or whose packing
was taken back. The packing leaves nets into reset pins and SRAMs to the
repair, which buffers them against noise from switching neighbours. The
reset trees of the bypass muxes in ``clock_reset`` spread over up to
3.4 mm, as width plus height (``u_reset_core``, 2,614 reset pins, 539
buffers for a least count of 373). Most of the history unit's request
registers reach 32 SRAM data or mask pins each, over 0.8 to 1.5 mm. The
placement log reads ``packed fanout trees on 346 of 501 nets``, and the
trees of the other 155 were built again by the second repair and setup
repair. Of the 133 found at the end, 110 are in ``run_table``. A further
64 nets, 39 of them in ``run_table``, had 8 loads or fewer when the
packing listed its nets and came over the limit later in the same step,
whose setup repair removed 723 buffers and rebuilt 89 logic cones. On the
packed trees the excess is what the second repair put on their long nets
for slew and load.

Of the 5,006 buffers, 4,820 came in at placement, 80 with the timing
repair after the tree and 106 with the repair after global routing. The
ECO adds hold cells only, and the split keeps them apart. The 257 trees
that spread over more than 400 um hold 986 of the 1,091 buffers of
excess.
Release 1.1 is frozen, so the excess stays open.


What is open
------------

* The ECO's three hold rounds time without wires, since the router's plain
  extraction reaches no timer (``tools/extract.tcl``), and their margins
  of 0.15, 0.12 and 0.2 ns stand on that. Only the two mending rounds time
  on extracted wires, at the fast corner, and they read hold up to 0.03 ns
  better than sign-off does, which their margins of 0.10 and 0.05 ns
  allow for.
* The shift-mode domains meet the 0.15 ns target at the fast corner, where
  the target lies. At the slow corner the latest ``tck`` register comes
  0.226 ns after the core's latest flip-flop, and shift-mode hold there is
  +0.345 ns.
* The trees over the fanout limit keep 1,091 buffers over their least
  count (section Buffers over the fanout limit), most of them on the
  reset and SRAM nets that the repair buffers against noise and on the
  ``run_table`` nets whose packing was taken back for slack. Packing those
  nets with setup in view, and a least count that allows for slew and
  distance on long trees, were not tried.
* Levelling cells were not taken on as a change of their own. They fell
  from 975 cells (10,338 um2) to 763 (8,119 um2), most of it at the last
  drivers (532 to 255 cells), with the new placement and tree, not by a
  change aimed at them.
* The global route ends with two gcell edges over their capacity by one
  track each, which detailed routing clears.
* The core's floor in the shift mode is put in at each core tap, with the
  taps' own levelling. One delay on the trunk above the taps would take
  fewer cells but would also move the ``tck`` mux; it was not tried
  (Maladeta-UFD design review, row T13).
* The slot and law-load checks of the extra bench bind to ``ufd_core``,
  which the sign-off's mutant runs flatten away; there they print that they
  did not run, and only the RAM pin check runs.
* ``make mutant-proofs`` still proves mutant 96 under its assumption; the
  assumption is now checked by the extra bench's law-load check in every
  test on the RTL, not proved.
* The rtl check's 87 compare points of the beamformer's ``interpolated``
  products rest on 20,000 random cycles there. The equivalence of the
  placed netlist with the RTL (``make equivalence``) decides every compare
  point in full, these included, but covers the netlist before the tree,
  repair and hold cells; no proof covers those points on the final netlist.
* The Liberty model of the hand-off still has no OCV, no three-state arcs
  and no shift-mode model; this release did not touch them.
