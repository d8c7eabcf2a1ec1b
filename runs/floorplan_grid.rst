Metal5 straps over the rows
===========================

The power grid was first built with horizontal Metal5 straps across the whole
core, 2 um wide at a 75.6 um pitch, beside the Metal1 rails and the
TopMetal1 and TopMetal2 mesh. The grid step stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (916.3200, 1065.7400) - (955.6800, 1081.3000) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each via stack from a rail to TopMetal1 needs its own landing on Metal5, and
within about 8 um of a strap of the other net there was no room for it. The
rails in a band of four rows along every strap were left without a
connection. A second run placed every strap over a rail of its own net, nine
rows apart, and failed the same way in 15 um bands over the whole core.

Metal5 straps are now laid only across the SRAMs, where they cross the
macros' Metal4 supply pins and join TopMetal1. The rows are fed by the rails'
stacks to TopMetal1 alone, as in the platform's own grid. The floorplan step
then passed.

=================================  ===============  =========
Run                                Metal5 straps    Grid step
=================================  ===============  =========
straps across the core             core and SRAMs   failed
straps over rails of their nets    core and SRAMs   failed
straps over the SRAMs only         SRAMs            passed
=================================  ===============  =========

Static IR drop has not been computed for this grid yet.
