ECO on the routed database
==========================

``flow/eco.tcl`` repairs hold on the routed database in two sessions, each
with one mode's constraints: the shift mode first, then the functional mode
at both corners. Each session removes the fill cells, repairs, legalizes,
routes again the nets whose pins moved, repairs antennas, fills and writes
the database of the ``eco`` flow variant, from which the GDS is made.

Tester inputs
-------------

The tester holds each input for 0 ns at the pin, while the tree reaches the
registers 2.6 ns after the ``clk`` pin at the slow corner, so every input
of the shift mode needs about 2 ns of delay. Hold repair in the shift mode
gives it. In the functional mode the same paths have room for it, all but
one.

The scan inputs share their pads with AFE data. Chain 1 enters on
``afe0_data[1]`` and starts on a rising-edge ``core_clk`` register of
``history``, so in the functional mode the path from the pad to that flop's
scan input is a crossing from ``afe0_clk``, bounded to 8.68 ns from the
5.0 ns input delay. The shift mode's padding, sized for hold at the fast
corner, broke that bound at the slow corner (run 16):

.. code-block:: text

   afe0_data[1] (in)                                         5.246
   u_pad_afe0_data_1.u_pad/p2c (sg13g2_IOPadIn)       0.777  6.024
   hold17950/X (sg13g2_dlygate4sd3_1)                 0.666  6.690
   ...
   max_delay 8.680, library setup time -0.339               -0.343   slack (VIOLATED)

The shift session now gives these paths the functional bound
(``ECO_SCAN_BOUND``, 19.45 ns from the tester's 16 ns), and a first flop
that needs more padding than 0.5 ns of hold slack takes its clock three
levels higher in its tree. The repair does not keep to the bound where the
mode already fails setup (the outputs below), so the early clock does most
of the work. A chain-head swap with the nearest flop of the same chain and
clock, 145 um from the pad, left the miss at -0.34 ns (run 20) and was taken
out again.

Margins
-------

The incremental session drops the extracted parasitics, and the repair
estimates the wires from the placement. Reading the extracted SPEF back in
made the repair use ``sg13g2_buf_1`` for nearly every step (1,951 cells in
run 19) and was dropped. With margins of 0.08 ns in both modes the shift
mode still missed at 83 inputs at the fast corner (run 21). At 0.15 ns in
the shift mode and 0.12 ns in the functional mode (run 22) the functional
mode passes at all three corners:

.. code-block:: text

   fail output_setup/shift/slow_1p08V_125C: -4.2401 ns (at least 0), u_core/u_out_port/out_clk$_DFF_NN0_/Q to out_clk
   fail hold/shift/typ_1p20V_25C: -0.042224 ns (at least 0), afe0_data[1] to u_core/u_history/bank[3].captured[28]$_DFF_P_/SCD
   fail hold/shift/fast_1p32V_m40C: -0.068707 ns (at least 0), tms to u_core/u_tap/state[3]$_DFF_PN1_/D; 11 of 17271 endpoints miss

===  ======================================  ===========  ==========  ===============
Run  ECO                                     Setup, func  Hold, func  Hold, shift
                                             slow (ns)    fast (ns)   worst (ns)
===  ======================================  ===========  ==========  ===============
15   report only                             +0.96        -0.041      -1.97
17   shift and func, 0.05, bound             -0.31        -0.001      -0.001
18   and the early clock, 0.08               met          -0.015      -0.015
19   SPEF read back, 0.08                    -0.27        met         -0.061
21   placement estimates, 0.08 and 0.12      -0.14        met         -0.098 (83)
22   0.15 and 0.12                           met          met         -0.069 (11)
===  ======================================  ===========  ==========  ===============

The extra shift-mode margin took 2,129 hold cells in the shift session
against 172 at 0.08 ns. Hold cells of all steps now cover 22,500 um2, 2.6%
of the cell area, and the utilization rose from about 53.0 to 53.5%.

Still open
----------

* Shift hold at 11 tester inputs (``tms``, AFE data) at the fast corner, by
  up to 0.07 ns, and at the scan input of chain 1 at the typical corner,
  where the bound stops the padding. A chain 1 that starts on a falling-edge
  or ``afe0_clk`` flop, or a lockup latch at its entry, would end the
  conflict, but the scan stitching was left as it is.
* Output setup of ``out_clk`` and ``tdo`` in the shift mode
  (``runs/first_full_pass.rst``).
* Metal density in 800 um windows of the core. The kit's density rules
  (``run_drc.py --density_only``, 14 minutes) passed the global densities
  of the GDS of run 22 (Activ 38.4%, GatPoly 19.6%, Metal1 to Metal5 37 to
  45%) but found 27 windows over the core with less than 25% of one of
  Metal1 to Metal5 (``M1Fil.h`` to ``M5Fil.h``). The kit's metal fill adds
  nothing over the rows, which the fill cells take up. The full DRC and LVS
  were not run.

.. image:: eco.png
