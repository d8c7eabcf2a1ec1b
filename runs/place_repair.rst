Repair on the global placement
==============================

The placement runs were timed at the slow corner (1.08 V, 125 C) on the
global placement, with ideal clocks, the scan chains stitched, 5% early and
late derates and 250 ps of setup uncertainty. The target is a worst setup
slack of -0.43 ns or better.

Timing-driven placement alone
-----------------------------

The first run placed the core at 32 run-table entries in a 1,152 um wide
core with timing-driven global placement and nothing after it. It missed by
1.00 ns on eight paths from ``tvg`` into ``history``:

.. code-block:: text

   u_core/u_tvg/pt_valid$_DFF_PN0_/Q             0.448    0.448 v
   u_core/u_history/_2015_/X (sg13g2_or4_1)       0.938    3.585 v
   u_core/u_history/_2018_/Y (sg13g2_nor3_1)      2.665    7.001 ^   0.168 pF, slew 3.245 ns
   u_core/u_history/point_marks[6]$_DFFE_PN0P_/D           9.090
                                                  -1.005   slack (VIOLATED)

The placer sizes for slack alone and had left a ``nor3_1`` driving about
1 mm of wire from the beamformer band up to the history SRAMs. A slew, load
and fanout repair now follows global placement in the same step. With it the
same netlist met timing with 0.23 ns to spare.

Setup repair
------------

At 27 entries electrical repair alone missed in ``history`` again. In a
1,157.28 um core (run 3) one path fell 0.59 ns short:

.. code-block:: text

   u_core/u_history/index[0]$_DFFE_PN0P_/Q        0.444    0.444 v
   u_core/u_history/_2786_/Y (sg13g2_nand4_1)     1.560    5.382 v   slew 1.840 ns
   u_core/u_history/_2818_/Y (sg13g2_nor3_1)      1.867    7.249 ^   slew 1.689 ns
   u_core/u_history/ind_rec_byte[2]$_DFFE_PN0P_/D          8.658
                                                  -0.592   slack (VIOLATED)

The path selects one byte of the 128-bit indication record by ``index`` in
ten levels of logic, and its weak cells drive wires across the north band.
In the 1,161.60 um core (run 5) that path met, but 18 recovery checks from
``rst_n`` to the reset pins of the history's tag registers missed by up to
0.15 ns against their 8.68 ns bound. A setup repair without its last, costly
passes now follows the electrical repair, and the placement met timing with
0.48 ns to spare (run 6). The worst path is now the host output
``out_data[3]`` against the ideal ``out_clk``, and the worst inside
``core_clk`` has 0.89 ns.

Results
-------

===  =======  =========  ======================  ========  ========
Run  Entries  Core (um)  Repair after placement  WNS (ns)  TNS (ns)
===  =======  =========  ======================  ========  ========
1    32       1,152.00   none                    -1.00     -7.53
2    32       1,152.00   electrical              +0.23     0.00
3    27       1,157.28   electrical              -0.59     -0.59
4    27       1,157.28   electrical and setup    +0.46     0.00
5    27       1,161.60   electrical              -0.15     -1.60
6    27       1,161.60   electrical and setup    +0.48     0.00
===  =======  =========  ======================  ========  ========

Run 6 is the flow as it stands, with the scan chains ordered in strips as
the record of the scan links describes. Its setup repair sized 2,817 cells
(1,796 up, 1,021 down), removed 731 buffers and inserted 362. Its 40,736
placed cells cover 811,077 um2, 25% more than the 648,380 um2 of synthesis:
scan added 18% and placement repair the rest. The core is at 54.1% utilization before the clock tree and
hold repair, above the 53% that the outline was sized for.

Paths for the RTL
-----------------

The data paths that missed lie in ``history``: the byte select of the
indication record (``index`` to ``ind_rec_byte``) and the point marks behind
``pt_valid`` from ``tvg``. Registering the selected record word before the
byte select, and ``pt_valid`` at the history's input, would take them off the
critical list.

In ``clock_reset`` each ``reset_sync`` bypass is built of gates, and
``test_mode`` held low does not cut ``rst_n`` from the output, so ``rst_n``
reaches the reset pins of the core registers through a tree of 6 to 8 ns
and is held only by the 8.68 ns bound of the asynchronous inputs. A bypass
built from a kit multiplexer behind a wrapper, as the test clock
multiplexers are, would be cut by the case analysis.

Not checked here: hold, which waits for the clock tree, and the ``shift``
mode, which the flow does not time.
