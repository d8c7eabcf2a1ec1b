Closure
=======

Run 25 left four classes open: overflow in global routing, a clock tree
and repair area far above the plan, the kit's extra DRC rules never run,
and four surviving mutants. Runs 26 to 30 were judged at global route or
with the sign-off's ``slack`` check, and run 31 is the whole sign-off from
a clean checkout.

Global route overflow
---------------------

Run 25's global route ended with 20 congested gcell edges, 11 on Metal3
and 9 on Metal5, all in the strip between the AFE0 delay-line row and the
first history SRAM:

.. code-block:: text

   Metal3         1062953         97732            9.19%             1 /  0 / 11
   Metal5         1216173        107708            8.86%             1 /  0 /  9
   [INFO GRT-9011] Tightest area (792.0, 2030.4) (820.8, 2059.2) um: 121% of what detailed routing can fill

The congestion report names the nets of these edges: clock nets of the
AFE0 and TCK trees, history capture data and run-table and sequencer
nets. They leave the logic band through the AFE0 row's trunk gap and run
west to the corridor. Between x = 796 and 940 um the macros on both sides
block every layer below Metal5, so the strip's 40 um between the halos
were all that Metal3 had. The AFE0 row now sits 20 um lower, and a
placement blockage keeps the rows that this frees empty, so the strip is
60 um of routing (run 26). The layer adjustments, a flat 0.1 since runs
10 to 15, are now derived from the grid's via stacks, the SRAM straps and
the cells' pin access (Maladeta-UFD chip plan, section Routing layers):
0.09, 0.02, 0.04 and 0.05 on Metal2 to Metal5 (run 28). As the router
keeps these settings in the floorplan's database and placement reads
them, its script joined the floorplan's inputs.

===  ========================================  ========  ==================  ===
Run  Change                                    Overflow  Tightest area       DRC
===  ========================================  ========  ==================  ===
25   (before)                                  20        792, 2030 um: 121%  0
26   60 um strip, placement and tree as below  0         979, 1123 um: 118%  0
27   tree cells up to size 8                   0         979, 1123 um: 117%  0
28   derived layer adjustments                 0         979, 1123 um: 115%  0
===  ========================================  ========  ==================  ===

The tightest area is now the trunk gap of the AFE1 row, below 100% on
every gcell edge. Detailed routing starts from a global route without
overflow in every run from 26 on.

Clock tree and repair area
--------------------------

``make buffer-causes`` splits the clock, repair and hold cells of a
layout by the names that each step gives them, and groups the repair
buffers into the trees that they form between an original driver and its
original loads. A tree with more than 8 loads is put down to the fanout
limit, one over 400 um to slew and capacitance, and the rest to setup.
On run 25 it read:

.. code-block:: text

   clock: levelling at last drivers                     878        9212
   clock: levelling at taps and gates                   246        3188
   clock: tree builder                                 1982       43119
   clock total                                         3148       56549
   repair: fanout over 8                               6164       45032
   repair: net over 400 um (slew, capacitance)          406        3903
   repair: setup                                        871        7824
   repair total                                        7441       56758
   hold total                                          2372       22052

Two causes were found in the logs and removed.

* Timing-driven placement kept the buffers of its own repair passes,
  45,630 um2 made at an overflow of 0.3, while the cells were still
  heaped (GPL-0107). Those buffers are no longer kept
  (``GPL_KEEP_OVERFLOW = 0``), and the repair after placement buffers on
  the final places (run 26). The fanout limit still needs most of them:
  579 nets drive more than 8 loads, and their trees need at least 4,051
  buffers.
* The tree builder aimed at 84 ps of slew at the slow corner, its own
  default, and built most leaves from inverters and buffers of size 8 and
  16, though a leaf drives 8 pins at most. The leaves now aim at 150 ps at
  the slow corner, against the 150 ps limit at the typical corner, and the
  local trees use no cell above size 8 (run 27).

The levelling delay cells are not removed. They bring the gated branches
and the taps level for the skew limit, and with the new tree their number
fell from 1,136 to 993 without a change of their own. Whether better
placed taps would spare them was not tried.

The shift-mode hold ECO grew instead. The TCK tree is slower with the
smaller cells, and in the shift mode its registers, which the core clock
reaches through the test clock mux at the north-west corner, capture
0.48 ns after the core's (0.33 ns in run 25). The configuration ring's
paths into that domain took about 1,200 of the 2,502 hold cells.

.. code-block:: text

   clock: levelling at last drivers                     532        4826
   clock: levelling at taps and gates                   443        5512
   clock: tree builder                                 1712       31603
   clock total                                         2741       43219
   repair: fanout over 8                               5842       43678
   repair: net over 400 um (slew, capacitance)          299        3061
   repair: setup                                        652        5937
   repair total                                        6793       52676
   hold total                                          3025       26866
   the fanout limit alone needs 4051 buffers for the same trees

===================================  ========  ========
Figure                               Run 25    Run 31
===================================  ========  ========
clock tree (um2)                     56,549    43,219
repair (um2)                         56,758    52,676
hold cells (um2)                     22,052    26,866
sum (um2)                            135,359   122,761
cell area (um2)                      891,984   880,071
utilization (%)                      53.1      52.7
clock power (mW)                     8.07      8.02
total power on the workload (mW)     41.8      41.69
core_clk insertion, slow (ns)        2.605     2.699
skew with SRAM latency, slow (ns)    0.451     0.317
clock slew at registers, typ (ps)    49        87
===================================  ========  ========

Run 25's insertion and skew are those of the present clock report on run
25's layout with sign-off's parasitics. The report that run 25 printed
(2.473 and 0.372 ns) read its own SPEF with the wrong divider and left most
nets without parasitics. Clock power hardly moved: the smaller tree
switches less capacitance, and its slower edges cost as much in the
registers' internal power.

Extra DRC rules
---------------

The kit's extra rules had never run. A plain run with ``extra_rules =
true`` on run 25's layout failed only on the project's own fill:

.. code-block:: text

   fail rule/GFil.j: 8336 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
   fail rule/M2Fil.b: 59 of 'Min. Metal2:filler space = 0.42'
   fail rule/M3Fil.b: 69 of 'Min. Metal3:filler space = 0.42'
   fail rule/M4Fil.b: 10 of 'Min. Metal4:filler space = 0.42'
   fail rule/M5Fil.b: 4 of 'Min. Metal5:filler space = 0.42'

The GatPoly strips lay on a grid of their own and crossed the Activ
squares with no end cap. Each Activ square now lies under a GatPoly square
that covers it by 0.2 um. The metal tiles of one pocket came within 0.42 um
of the next pocket's where a pocket wraps round the end of a wire, as each
pocket part takes its own grid. Tiles closer than 0.42 um to a kept one are
now taken out (37, 58, 10 and 5 on Metal2 to Metal5). On run 30's layout,
whose GDS equals the clean build's record for record but for the cells'
time stamps, the whole deck passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1951 s
   deck pass ran 863 KLayout rules, density

The main deck alone has 591 rules. ``signoff/maladeta.toml`` now sets
``extra_rules = true``, so that every whole run, run 31 among them, checks
the extra rules. The 994 markers where the kit's bond pads meet their I/O
cells (Pad.fR) are inside the kit's black boxes and not counted.

Mutants and the cycles after reset
----------------------------------

The run record Surviving mutants and the cycles after reset gives the
tests and proofs. Mutant 106 is caught by a new check in ``test=resets``,
99 is proved equal to the RTL, 96 is proved equal under an assumption that
is not proved, and 17 stays open.

Port budgets
------------

``make port-budgets`` reads the sign-off's slack rows and gives the worst
slack of each port budget with its mode and corner. Run 31's table is in
the README. The smallest margins are the AFE inputs' hold on the falling
capture (+0.550 ns at the slow corner) and the scan inputs' hold in the
shift mode (+0.273 ns at the fast corner).

Run 31
------

Run 31 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit "Specify the cycles after rst_n, catch the late first apply, prove
two mutants equal", with ``build/`` linked to an empty folder and an empty
``HOME``. Its DEF equals that of runs 29 and 30, and its GDS equals run
30's but for the cells' time stamps. The sign-off report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 611 s
   PASS  power        6 of 6 items passed, 1006 s
   PASS  lvs          27 of 27 items passed, 1526 s
   PASS  mutants      2 of 2 items passed, 1790 s
   PASS  drc          3 of 3 items passed, 2379 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS maladeta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project checks of the same run:

.. code-block:: text

   PASS clock report slow: core_clk insertion 2.699 ns (limit 3.5), skew 0.317 ns (limit 0.6) over flip-flops and SRAM clock pins
   PASS clock report fast: core_clk insertion 1.212 ns (limit 3.5), skew 0.221 ns (limit 0.6) over flip-flops and SRAM clock pins, worst hold 0.023 ns (limit 0.0) in modes func and shift
   PASS hold buffer area: 3.05% of cell area (limit 8%), 3025 buffers, 26866 of 880071 um2
   PASS utilization: 52.7% (target 53%, 52 to 54 accepted), cells 880071 um2, macros 843673 um2, core 3267821 um2
   PASS scan shift: chains of 2048, 2048, 2047, 2048 flip-flops, at least 256 bits each flushed through intact at 25 MHz
   PASS reset xcheck netlist: 10 control outputs known over 400 core cycles after reset
   PASS signal layers: every signal wire on Metal1 to Metal5 (...); port pins by layer: TopMetal2 80
   PASS latency: bench_max_ascan_latency_cycles 20.06 (limit 24), bench_beam_sample_cycles 6 (limit 6)
   product_load: rtl/echo_detector.v:107 PASS
   run_clear: rtl/echo_detector.v:79 PASS
   project checks pass

The clock report by SRAM type at the fast corner, hold with the SDC's
derates:

.. code-block:: text

   group                    endpoints     slack hold cells  worst path
   captured by 256x32             140     0.162         34  .../pair_data[50]$_DFFE_PP_/Q to .../u_ram2.u_ram/A_DIN[2]
   captured by 512x64             560     0.259          3  .../request_lanes[2]$_DFFE_PN0P_/Q to .../bank[1].u_sram.u_ram/A_BM[17]
   captured by 512x16              28     0.130         16  .../lt_wr_data[1]$_DFFE_PN0P_/Q to .../u_law_table/u_ram.u_ram/A_DIN[1]
   flip-flop to flip-flop       15947     0.023       2780  .../read_gray[2]$_DFFE_PN0P_/Q to .../u_read_sync.meta[2]$_DFF_PN0_/D   (shift)

===================================  ============  ============
Figure                               Run 25        Run 31
===================================  ============  ============
setup, func, slow (ns)               +0.547        +1.354
hold, func, fast (ns)                +0.058        +0.087
setup, shift, slow (ns)              +3.576        +0.984
hold, shift, fast (ns)               +0.058        +0.023
global route overflow                20            0
DRC                                  main rules    main and extra
mutants caught, all and control      29/30, 17/20  29/30, 18/20
IR drop (%)                          0.37          0.36
wire length (m)                      2.79          2.73
===================================  ============  ============

The shift-mode setup fell because the shift ECO now pads more of the AFE
data pads' paths, which carry the scan inputs. Its worst path runs from
``afe0_data[10]`` to the AFE0 receiver.

Not done
--------

* Mutant 17 survives with no test and no proof, and the proof of mutant 96
  rests on an assumption that was not proved.
* The shift-mode hold at the fast corner kept +0.023 ns of the ECO's
  0.15 ns margin. The ECO times hold on estimated wires, and sign-off's
  fast corner takes 0.88 times the nominal capacitance.
* The TCK tree's lateness in the shift mode, and with it half of the
  shift-mode hold cells, was not taken on.
* Levelling cells that better-placed taps might spare were not tried.
