Global route overflow
=====================

The first global route of the full pass (run 10, 1,231.20 um core) ended
with 646 tracks of overflow, while the layers were only 15% used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          327621         71151           21.72%             0 /  6 / 178
   Metal3          575015         94914           16.51%             4 /  0 / 344
   Metal4          799067        128231           16.05%             0 /  2 / 28
   Metal5         1134652        120033           10.58%             2 /  0 / 96

Most of the congested gcells lay in the 40 um strip between the AFE0
delay-line row and the first history SRAM, where the halos leave no rows
and the wires between the west corridor and the logic band run
horizontally, and a few in the trunk's gap of the AFE1 row:

.. code-block:: text

   violation type: Horizontal congestion
	comment: capacity:22 usage:27 congestion:5
	bbox = (928.8000, 2016.0000) - (936.0000, 2023.2000) on Layer -

Above the SRAMs only Metal5 is free, and the strip has Metal1 to Metal4
over its 40 um alone, so the capacity that the layer adjustments took from
the horizontal layers (0.65 on Metal2, 0.5 on Metal3, 0.15 above) was
missing exactly there.

A first change of the adjustments did nothing (run 11). The flow applies
``FASTROUTE_TCL`` when it makes the floorplan and keeps the settings in the
database, so the router still saw the old ones. ``flow/fastroute.tcl`` is
now also the router's ``PRE_GLOBAL_ROUTE_TCL`` and takes effect without a
new placement.

===  ==============================================  ========  ==========
Run  Adjustment                                      Overflow  DRC after
===  ==============================================  ========  ==========
10   0.65 Metal2, 0.5 Metal3, 0.15 above             646       0
11   0.3 all, at the floorplan only                  646       0
12   0.3 all                                         494       0
13   0.3 Metal2 and Metal4, 0.1 Metal3 and Metal5    4         0
14   0.2 Metal2 and Metal4, 0.1 Metal3 and Metal5    2         0
15   0.1 all                                         2         0
===  ==============================================  ========  ==========

The route target runs detailed routing after global routing in the same
call, so runs 10 to 15 were routed in detail as well. Each took under 10 s
and ended with no violation.

The 2 tracks left lie in one gcell at the north-west corner of the AFE0
delay-line row, where the macro's obstruction leaves a capacity of 2 on the
vertical layers and four nets from the logic band to the corridor pass it.
They were not removed here. The runs after this one keep the flat 0.1, and
from run 19 on, in the 1,224.00 um core, global routing ended without
overflow.
