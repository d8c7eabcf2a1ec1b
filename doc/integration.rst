Maladeta-UFD integration notes
==============================

Maladeta-UFD is handed over as a finished die for an 80-ball wire-bond BGA,
one chip for each rail on the vehicle board. The die is 1,960.32 um by
3,360 um, with seal ring, bond pads and metal fill, in IHP SG13G2. The
Makefile builds every view below from the routed database of the level
``maladeta``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the whole die, pad ring, seal ring and fill included, merged with the
       kit's cell and SRAM layouts
   * - LEF
     - abstract of the die with its 80 bond pads and outline
   * - Liberty
     - timing model of the chip at its pins for the slow, typical and fast
       corners, with the AFE inputs related to ``afe0_clk`` and
       ``afe1_clk``, the host port to ``out_clk``, and the TAP pins to
       ``tck``
   * - netlist
     - routed Verilog netlist of ``maladeta`` with pads, scan chains and
       the nine SRAM instances
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - constraints for the modes ``func`` and ``shift``, arranged by clock
       and interface

The pad list and the clock report are handed over with the views.

Pad list
--------

The pad list gives each of the 80 pads in the board's order, with its side,
its position along the side, its pad cell and its signal or supply. The
sides are fixed by Maladeta-UFD chip plan, section Floorplan, and the pins
are described in Maladeta-UFD interface, section Pins. Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and ``tdo``
``sg13g2_IOPadTriOut16mA``. There are six pads each of core ``VDD``
(1.2 V), ``VSS``, ``IOVDD`` (3.3 V) and ``IOVSS``.

Clock report
------------

The clock report lists, for ``core_clk`` at the slow and fast corners, the
insertion from the ``clk`` pad, the skew over all flip-flops and SRAM clock
pins, and the worst hold slack. SRAM figures are given by macro type and
include each type's internal latency as defined in Maladeta-UFD chip plan,
section Clock plan. The limits are 3.5 ns of insertion and 0.6 ns of skew.

Board conditions
----------------

The timing of the views holds for these conditions at the pins:

* AFE data and frame change 1.5 to 5.0 ns after each edge of their
  forwarded 38.4 MHz clock,
* the host captures on the rising edge of ``out_clk`` with 7.5 ns of setup
  and 1.0 ns of hold, into 8 pF,
* TAP inputs and ``tdo`` take 40% of the ``tck`` period outside the chip,
  with ``tck`` at 10 MHz or below,
* ``test_mode`` and ``scan_en`` are held low in normal operation.

``rst_n`` and ``trst_n`` must be low together at power-up, because that is
the only condition that resets the configuration. A power-up with only one
of them low leaves the configuration, and with it the law enables, undefined.
``enc_a``, ``enc_b``, ``rst_n`` and ``trst_n`` are synchronized inside the
chip. ``alarm``, ``fire`` and ``law[2:0]`` are asynchronous to the host, and
``irq`` is timed like the host port although its pad is on the south side.

The pad Liberty limits the output pads to 2.10 pF at the slow corner, below
the 8 pF board load, although their delay tables cover it. Output timing is
taken from the tables at 8 pF.

The SRAMs have no test access. Their BIST ports are tied off inside the chip,
and scan covers the logic only.
