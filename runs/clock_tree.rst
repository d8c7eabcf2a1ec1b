Clock trunk and levelling
=========================

The clock tree was tried three ways on the placement of run 6 (1,161.60 um
core), each in a session of its own on the placed database, with the slow
and fast corners loaded and the flow's estimates of the wires. Latency and
skew below are those of the tree builder's own report.

Stock tree
----------

The tree builder, left to itself with clusters of 8, built one tree from the
``clk`` pad through the test clock multiplexers:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 8201 sinks.
   [INFO CTS-0018]     Created 1974 clock buffers.
   [INFO CTS-0901]  Latency 1715.7 - 2724.3 ps, skew 1008.6 ps, largest slew at a register 100.3 ps

It balanced the SRAM clock pins with the registers and ignored their
internal latency, so their hold rested on repair alone. A trunk built first
by hand was buffered again and its buffers moved, so the tree builder is now
given only the nets below the taps.

Trunk with local trees
----------------------

``flow/cts.tcl`` builds the trunk from the ``clk`` pad up the centerline,
with a repeater in the gap of the AFE1 delay-line row and the branch buffer
in the gap of the AFE0 row. Taps sit in pairs at three heights of the south
band, two of the logic band and three of the west corridor. One tap of each
pair drives registers and the other clock gates, inverters and the test
clock multiplexers. Each SRAM type has its own buffer on the trunk or the
branch, and the tree builder gets the tap nets and every net behind their
clock gates.

Built that way, every gated branch stood late against the registers on its
tap, because the tree builder times each listed net alone:

.. code-block:: text

   Clock core_clk
      3.18 source latency u_core/u_history/bank[0].captured[40]$_DFF_P_/CLK ^
     -1.37 target latency u_core/u_delay_line/tap_data[50]$_DFF_P_/CLK ^

Levelling
---------

``flow/post_cts.tcl`` now brings the tree level after it is built, with
delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``) and buffers. Each gated
branch is delayed to the latest on its tap, each tap to the latest tap, and
the last driver of every early group of registers to the latest register.
The SRAM taps are delayed until each pin leads the registers by its type's
internal latency. A delay cell behind a slow edge runs up to twice its
nominal delay, so the levelling asks in rounds for 60, 80 and 100% of what
is missing. A first version put a delay cell after the tap and left it to
drive the whole tree below, and the latest register went from 2.51 to
3.29 ns in one round. The taps' own master now drives the tree, with the
delay cells ahead of it.

========================  ==============  ===============
Tree                      Insertion (ns)  Core skew (ns)
========================  ==============  ===============
stock                     2.72            1.01
trunk, not levelled       3.38            2.24
trunk, levelled           2.70            0.24 (0.16)
========================  ==============  ===============

The stock and unlevelled figures are the tree builder's and the timer's
latest and earliest register at the slow corner. The levelled tree's are
from the clock report of run 22 (``build/flow/cts/clock_slow.rpt`` and
``clock_fast.rpt``), at the slow corner and, in brackets, the fast one,
with each SRAM's internal latency added to its pin. Its registers lie
between 2.51 and 2.70 ns and the SRAM pins between 1.52 and 1.92 ns. The
tree holds about 1,840 buffers of the tree builder and 480 levelling cells.
Hold buffers at the tree step fell from 818 to 210.

The test clock multiplexers first sat among their registers, which left
``tck`` at 3.56 ns. At the core's edge opposite their pads the AFE and TCK
trees end at 2.10, 1.80 and 2.23 ns. In the shift mode the multiplexers take
the clock from the pad by a buffer of their own (``clock_test``), and the
levelling brings their registers to within 0.1 ns of the core's, since
every path between the domains is timed in that mode. A first try fed them
from the nearest core tap, and their registers then arrived 0.5 ns after
the core's.

Not checked here: skew after routing, which sign-off's ``clocks`` check
reads and which was not run.

The picture shows the cells after the tree of run 22.

.. image:: clock_tree.png
