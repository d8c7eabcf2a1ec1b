Pad list
========

Maladeta-UFD is bonded into an 80-ball wire-bond BGA, one ball to a pad. The
ring holds 56 signal pads and 24 supply pads of the IHP SG13G2 I/O library,
each 80 um wide and 180 um deep, with a corner cell at each corner, I/O
fillers in the gaps and a 70 um bond pad outside each pad. Some of the kit's
supply pads break its contact and TopVia2 spacing rules where they abut
another pad or a corner, so each supply pad has at least a 1 um filler on
both sides. The west row of 34 pads is full apart from those fillers, 11 of
them, and sets the die height of 3,371 um. On the other sides the rest of
the row is spread evenly between the pads.

The order is the board's. AFE0 holds the upper half of the west side and
AFE1 the lower half. The output port lies along the east side with
``out_clk`` at its middle, and ``clk`` enters at the middle of the south
side. Supply pads are spread over all four sides: two of each core supply on
the west and east sides, three of each I/O supply on the east side next to
the output drivers, and one of each on the north and south sides.

In test mode the four scan chains enter on ``afe0_data[1:0]`` and
``afe1_data[1:0]`` and leave on ``out_data[3:0]``.

Pad cells
---------

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Use
   * - In
     - ``sg13g2_IOPadIn``
     - every input
   * - Out
     - ``sg13g2_IOPadOut16mA``
     - every output but ``tdo``, 16 mA into the 8 pF board load
   * - Tri
     - ``sg13g2_IOPadTriOut16mA``
     - ``tdo``, driven only in Shift-IR and Shift-DR
   * - VDD, VSS
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - core supply, 1.2 V
   * - IOVDD, IOVSS
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - I/O supply, 3.3 V

Board order
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 24 24 24 24

   * - Pad
     - West, south to north
     - North, west to east
     - East, south to north
     - South, west to east
   * - 1
     - VSS
     - ``tck`` In
     - VDD
     - ``enc_a`` In
   * - 2
     - ``afe1_data[0]`` In
     - ``tms`` In
     - VSS
     - ``enc_b`` In
   * - 3
     - ``afe1_data[1]`` In
     - ``tdi`` In
     - IOVDD
     - IOVDD
   * - 4
     - ``afe1_data[2]`` In
     - ``tdo`` Tri
     - IOVSS
     - ``fire`` Out
   * - 5
     - ``afe1_data[3]`` In
     - ``trst_n`` In
     - ``out_data[0]`` Out
     - ``law[2]`` Out
   * - 6
     - ``afe1_data[4]`` In
     - ``rst_n`` In
     - ``out_data[1]`` Out
     - VDD
   * - 7
     - ``afe1_data[5]`` In
     - ``test_mode`` In
     - ``out_data[2]`` Out
     - ``clk`` In
   * - 8
     - IOVSS
     - ``scan_en`` In
     - ``out_data[3]`` Out
     - VSS
   * - 9
     - ``afe1_data[6]`` In
     - IOVDD
     - IOVDD
     - ``law[1]`` Out
   * - 10
     - ``afe1_data[7]`` In
     - VDD
     - ``out_valid`` Out
     - ``law[0]`` Out
   * - 11
     - ``afe1_data[8]`` In
     - VSS
     - ``out_clk`` Out
     - IOVSS
   * - 12
     - ``afe1_data[9]`` In
     - IOVSS
     - ``out_frame`` Out
     - ``alarm`` Out
   * - 13
     - ``afe1_data[10]`` In
     -
     - IOVSS
     - ``irq`` Out
   * - 14
     - ``afe1_data[11]`` In
     -
     - ``out_data[4]`` Out
     -
   * - 15
     - ``afe1_frame`` In
     -
     - ``out_data[5]`` Out
     -
   * - 16
     - ``afe1_clk`` In
     -
     - ``out_data[6]`` Out
     -
   * - 17
     - VDD
     -
     - ``out_data[7]`` Out
     -
   * - 18
     - VSS
     -
     - IOVDD
     -
   * - 19
     - ``afe0_data[0]`` In
     -
     - IOVSS
     -
   * - 20
     - ``afe0_data[1]`` In
     -
     - VSS
     -
   * - 21
     - ``afe0_data[2]`` In
     -
     - VDD
     -
   * - 22
     - ``afe0_data[3]`` In
     -
     -
     -
   * - 23
     - ``afe0_data[4]`` In
     -
     -
     -
   * - 24
     - ``afe0_data[5]`` In
     -
     -
     -
   * - 25
     - IOVDD
     -
     -
     -
   * - 26
     - ``afe0_data[6]`` In
     -
     -
     -
   * - 27
     - ``afe0_data[7]`` In
     -
     -
     -
   * - 28
     - ``afe0_data[8]`` In
     -
     -
     -
   * - 29
     - ``afe0_data[9]`` In
     -
     -
     -
   * - 30
     - ``afe0_data[10]`` In
     -
     -
     -
   * - 31
     - ``afe0_data[11]`` In
     -
     -
     -
   * - 32
     - ``afe0_frame`` In
     -
     -
     -
   * - 33
     - ``afe0_clk`` In
     -
     -
     -
   * - 34
     - VDD
     -
     -
     -
