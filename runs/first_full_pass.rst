First full pass and the outline
===============================

The first pass from the netlist to a GDS (runs 10 to 15) used a core of
1,231.20 um, the width that the placement's growth projected. It was read
with the sign-off's ``slack`` and ``electrical`` checks on the DEF of run
15, whose ECO step only reported timing.

Utilization
-----------

=============================  ===================  ===================
Figure                         Run 15               Run 18
=============================  ===================  ===================
core (um)                      1,231.20 x 2,634.66  1,226.40 x 2,634.66
cells, fill aside (um2)        868,403              865,266
SRAMs (um2)                    843,673              843,673
utilization                    52.8%                52.9%
=============================  ===================  ===================

The cells grew by 7% from the placement (811,077 um2): the tree, its
levelling, the repair after it and hold repair. At 53% the cells and SRAMs
of run 15 fit 1,226.40 um, which runs 16 to 18 used. The cells of run 18
then gave 1,224.00 um (2,550 sites), the outline of run 19 on. The shift
mode's hold padding of run 22 added 15,000 um2 and took the final layout
to 53.5% (``runs/eco.rst``).

Sign-off's timing
-----------------

In the functional mode setup was met at every corner (0.96 ns at the slow
corner), and the host port met its output setup and hold. Hold missed at
the fast corner on 21 scan links:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.041069 ns (at least 0),
     u_core/u_run_table/entry[13].peak_point[3]$_DFF_P_/Q to u_core/u_run_table/entry[26].peak_law[0]$_DFF_P_/SCD
   fail removal/shift/slow_1p08V_125C: -1.2829 ns (at least 0),
     rst_n to u_core/u_clock_reset/u_reset_afe1.sync$_DFF_PN0_/RESET_B
   fail hold/shift/slow_1p08V_125C: -1.9658 ns (at least 0), afe1_data[5] to u_core/u_afe_rx1/half[5]$_DFF_PN0_/D
   fail output_setup/shift/slow_1p08V_125C: -4.7547 ns (at least 0), u_core/u_out_port/out_clk$_DFF_NN0_/Q to out_clk
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_afe0_clk_gates/X 13 (at most 8)

The shift mode failed in four ways:

* removal and recovery from ``rst_n`` and ``trst_n``, which bypass the reset
  synchronizers in test mode and were timed as tester inputs,
* hold at every tester input, which the tester holds for 0 ns at the pin
  while the tree's insertion is 2.7 ns,
* output setup of ``out_clk`` and ``tdo``, both launched on the falling
  edge of the scan clock,
* fanout, where the flow had copied 13 clock inverters of AFE0 onto one
  tap after the taps were wired.

The changes that followed:

* ``constraints/shift.sdc`` holds ``rst_n`` and ``trst_n`` inactive by case
  analysis, as the tester does while it shifts.
* ``flow/post_cts.tcl`` splits any tap over 8 loads among buffers.
* The ECO step repairs hold in the shift mode first, which pads the tester
  inputs, and then in the functional mode at the fast corner
  (``runs/eco.rst``).

The output setup of ``out_clk`` and ``tdo`` in the shift mode is not a
layout fault: a falling-edge launch leaves 20 ns, and the pad into 8 pF
(4.3 ns) and the tester's 16 ns take 20.3 ns before any clock latency. It
stays open for the constraints and the design.

The slew and capacitance items fail on the 18 output pads' pad pins, which
drive the 8 pF board load past the pads' Liberty limits (1.2 ns, 2.1 pF at
the slow corner). The sign-off configuration lists no pad pin under
``[[timing.macro_pin]]`` yet, and it names no LEF for the pad cells or the
bond pad, so these runs were read with a copy of the configuration outside
the project that adds the two LEFs as macros.

The picture shows the layout of run 15.

.. image:: first_full_pass.png
