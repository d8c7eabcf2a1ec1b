Scan links between clock domains
================================

The first placement with stitched chains reported a worst slack of -0.93 ns
on a path that does not exist in normal operation:

.. code-block:: text

   Startpoint: u_core/u_afe_rx1/rise_word[3]$_DFF_NN0_  (clocked by afe1_clk')
   Endpoint:   u_core/u_tap/tdo$_DFF_NN0_               (clocked by tck')
   [WARNING STA-1010] clocks afe1_clk and tck have no common period in reach.
                                                  -0.934   slack (VIOLATED)

The chains ran north to south through the bands with no regard to the clock,
so a scan data pin of the TAP took the output of an AFE1 capture flop. The
timer still times a scan data pin while ``test_mode`` holds the scan enable
low, and it aligned the two unrelated clocks at their least common period.
The constraints bounded only the crossings to and from ``core_clk``.

Two changes followed. Every pair of the four asynchronous clocks now has the
8.68 ns bound without a hold check, which covers such links and any real
crossing alike. Within a chain the flops of one clock domain follow each
other as a group, falling-edge flops first, so that a chain changes domain
only between whole groups.

==========================  ===============  ==========================
Run                         WNS (ns)         Chain order
==========================  ===============  ==========================
bounds to core_clk only     -0.93 (scan)     by place alone
bounds for every pair       -1.00 (history)  by edge, domain and place
==========================  ===============  ==========================

The second run also had the macros placed in the plan's bands and a
1,152 um core. Its miss lies in the logic and is taken up in the record of
the repair on the global placement.

Chain order in strips
---------------------

Each group of a chain is meant to run in strips of 40 um from west to east
and back. The first stitching sorted the group by its signed x alone, so the
strips were lost and consecutive flops lay up to a band's height apart. With
the group sorted by strip and then along it, the wire length of the global
placement fell from 3,094,160 um to 2,332,253 um (HPWL), with the worst slack
unchanged at +0.48 ns. Hold on the chain links waits for the clock
tree and the ``shift`` mode.
