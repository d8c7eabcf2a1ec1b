First whole sign-off
====================

Runs 23 to 25 take the layout of run 22 through the changes that its
reports called for. Run 24 is the first whole sign-off run on the final
layout, and run 25 the first ``make signoff`` from a clean checkout, whose
figures are recorded in ``runs/signoff.csv``.

Shift-mode outputs
------------------

``out_clk`` and ``tdo`` both launch on a falling edge. In the shift mode the
tester strobes 40% of the 40 ns scan period before the next rising edge, so
a falling-edge launch leaves 4 ns, while the pad alone takes 4.3 ns into
8 pF (run 22):

.. code-block:: text

   fail output_setup/shift/slow_1p08V_125C: -4.2401 ns (at least 0), u_core/u_out_port/out_clk$_DFF_NN0_/Q to out_clk

Neither pin serves a scan test, since the TAP runs on ``clk`` in test mode
and the host is absent. The top now holds ``out_clk`` low and ``tdo`` off
while ``test_mode`` is high (Maladeta-UFD interface, Pins). The output
setup misses were gone in run 23.

Tester input hold
-----------------

Run 23 still missed hold in the shift mode at two tester inputs at the fast
corner, after an ECO whose own extraction had read +0.15 ns there:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.030081 ns (at least 0), tdi to u_core/u_config_ring/shift_high[639]$_DFF_PN0_/D; 2 of 17271 endpoints miss

The shift ECO now lowers the tester inputs' minimum input delay by 0.2 ns
for its own repair (``ECO_INPUT_MARGIN``), which pads only the paths from
the pins. In run 24 the shift mode holds by 0.058 ns at the fast corner, and
the chain 1 conflict with the functional bound (run record ECO on the
routed database) no longer
shows.

Metal density
-------------

The kit's metal fill sets 1 um squares 1.5 to 2 um apart, and over the rows
the gaps between routes seldom take one. A count of the 800 um
windows (400 um step) on the GDS of the same layout as run 22, by a
one-off KLayout script that is not kept in the project, found windows below
25% on Metal1 to Metal5:

==========  =================  ===========================  ===========================
Layer       Kit's fill         Own fill, one grid           Own fill, grid per pocket
==========  =================  ===========================  ===========================
Metal1      1 window, 24.8%    none                         none
Metal2      6, down to 16.8%   2, down to 22.8%             none
Metal3      7, down to 18.7%   2, down to 24.6%             none
Metal4      5, down to 19.1%   none                         none
Metal5      8, down to 16.1%   none                         none
==========  =================  ===========================  ===========================

``flow/fill_metal.py`` now fills Metal1 to Metal5 with 3 um squares and then
1 um squares 0.5 um apart, each size aligned to its own pocket, with the
kit's keep-outs (0.42 um from drawn metal). The kit's script still fills the
top metals. The global densities rose from 37 to 45% to 46 to 57%. The fill
takes about 7 minutes.

Outline
-------

With the shift repair, run 23 ended at 53.7% (887,784 um2 of cells in a
1,224.00 um core). Run 24 widens the core to 1,240.32 um, which gives 53.1%
with 891,984 um2. Global routing of run 24 ended with 20 congested gcell
edges on Metal3 and Metal5 (the tightest at 792, 2030 um, 121%), which
detailed routing cleared with no violation.

Runs 24 and 25
--------------

Run 24 signed off the final layout of commit "Widen the core to 1240.32 um
for 53% final utilization". Everything passed but the routing check's
``top_layer`` item, which counts the bond pads, and DRC, which failed on the
new fill:

.. code-block:: text

   fail rule/GFil.d: 318 of '5.9. GFil.d : Min. GatPoly:filler space to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock is 1.1 um' at (980.20, 36.65) ...
   fail rule/metal3_filler_Offgrid: 478728 of '3.1 metal3_filler_Offgrid: metal3_filler layer is Offgrid (All features are on a drawing grid of 5 nm)' ...

The GatPoly fill kept its margin from the cells but not from the seal
ring, whose Activ and pSD lie on its inner edge. The metal fill's grid
started at each pocket's own corner, off the 5 nm grid. The Activ fill now
keeps 1.2 um inside the ring, and the metal tiles snap to the grid inside
an extra 5 nm kept from the metal. Metal1 fill fell from 1.32 to 1.22 mm2,
and no density window failed. Run 25 rebuilt every stage with
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit "Keep
GatPoly fill off the seal ring and metal fill on the 5 nm grid". Its DEF,
netlist and timing equal run 24's. Its sign-off report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 764 s
   PASS  gatesim      16 of 16 items passed, 1261 s
   PASS  ir           2 of 2 items passed, 1404 s
   FAIL  drc          3 of 4 items passed, 1471 s
           fail pending/*: nothing fails under the pending row maladeta:drc: remove the row
   PASS  mutants      2 of 2 items passed, 1541 s
   PASS  lvs          27 of 27 items passed, 1659 s
   OPEN  routing      5 of 6 items passed, 684 s
           fail top_layer: 56 nets above Metal5: afe0_clk on TopMetal2 at 105.000 2920.000 um, ...
   SIGNOFF FAIL maladeta (not signed off): 27 passed; failed: drc; open: routing; ...

The DRC row of ``signoff/pending`` was removed after the run, since
nothing failed under it. A whole run on the same layout at commit "Cite
documents by title in the README and the run record" then ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1597 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN maladeta (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults The project's checks in the same run:

.. code-block:: text

   PASS clock report slow: core_clk insertion 2.473 ns (limit 3.5), skew 0.372 ns (limit 0.6) over flip-flops and SRAM clock pins
   PASS hold buffer area: 2.47% of cell area (limit 8%), 2372 buffers, 22052 of 891984 um2
   PASS utilization: 53.1% (target 53%, 52 to 54 accepted), cells 891984 um2, macros 843673 um2, core 3267821 um2
   PASS scan shift: chains of 2048, 2048, 2047, 2048 flip-flops, at least 256 bits each flushed through intact at 25 MHz
   PASS reset xcheck netlist: 10 control outputs known over 400 core cycles after reset
   PASS signal layers: every signal wire on Metal1 to Metal5 (...); port pins by layer: TopMetal2 80
   PASS latency: bench_max_ascan_latency_cycles 20.06 (limit 24), bench_beam_sample_cycles 6 (limit 6)

===============================  ============  ==========
Figure                           Run 22        Run 25
===============================  ============  ==========
setup, func, slow (ns)           met           +0.547
hold, func, fast (ns)            met           +0.197
setup, shift, slow (ns)          -4.240        +3.576
hold, shift, fast (ns)           -0.069        +0.058
``core_clk`` insertion, slow     2.70 (tree)   2.473
skew with SRAM latency, slow     0.24 (tree)   0.372
hold buffer area (% of cells)    2.6           2.47
utilization (%)                  53.5          53.1
IR drop (%)                      not run       0.37
power, workload (mW)             not run       41.8
DRC and LVS                      not run       clean
mutants caught                   23/30, 10/20  29/30, 17/20
===============================  ============  ==========

The worst functional setup path is the recovery check of the ``out_clk``
divider against the core reset synchronizer, on the falling edge. The
mutant and coverage figures come from the bench tests added before run 25.

Still open
----------

* ``top_layer`` of the routing check, held open at this run with a
  ``tool:`` reason. The check counts ports as nets on their layer, and the
  chip's ports are the kit's bond pads on TopMetal2, so the item could not
  hold a pad-ring chip's signal wires to Metal5. It is not a fault of the
  command. The item left the limits at their revision after this run, and
  the specification's Metal1 to Metal5 signal layers are held by the
  project check ``make signal-layers`` on the final DEF.
* The kit's extra DRC rules, which sign-off leaves out of a run of over
  10,000 cells unless asked.
* Four mutants survive: the delay-line RAM's read register loading on a
  write, two branches of ``echo_detector`` (a run ending at point 255, and
  the run cleared on a law load) and ``boot_apply`` one core cycle late.
  Each was reasoned to be redundant or unreachable from the pins, not
  proved.
* After ``rst_n`` the position counts a step from about 3 core cycles, while
  no sequence can start before the configuration is applied, at about 5. The
  specification's 8-cycle allowance covers this, but it does not say what
  becomes of a step in that gap, and no test covers it.

.. image:: final.png
