Port timing in the router's sessions
====================================

The ECO's timing session (``make eco2-time``, the ``time`` step of
``flow/eco2.tcl``) times a routed database on the router's own extraction,
with each mode and corner in a session of its own. Release 2.1's record
found it reading ``tdo`` at -2.131 ns of setup and the AFE receivers'
falling-edge registers at -0.719 ns of hold at the slow corner, where
sign-off read both met. The respin will close its period on the flow's
numbers, so the session must read the ports as sign-off does.

Every figure below is from release 2.0's routed database of the current
rebuild (the ECO variant's ``5_route.odb``, before fill) or, for sign-off,
from ``signoff run signoff/maladeta.toml --only slack --out
build/signoff/ports -j 4`` on the final DEF of the same rebuild.

Cause
-----

Both sessions read the same cell, SRAM and pad Liberty of the corner (the
flow takes the platform's copy of the pad Liberty, whose tables equal the
kit's), the same committed SDC with its driving cell and 8 pF load,
propagated clocks, and port delays counted from the clock at its port.
Sign-off reads the SDC after the parasitics and the flow before the
extraction. With the SDC read after the extraction, the flow's session
still read ``tdo`` at -2.13 ns and ``rise_word[6]`` at -0.72 ns, so the
order is not the cause.

The difference is in the parasitics of the nets between each port and its
pad. These nets have no routed wire, only the pins of the pad cell and of
the bond pad, whose pin covers 70 x 70 um on each layer from Metal2 to
TopMetal2. The router's extraction gives each of them 1.62 pF. Sign-off's
extraction covers routed wires alone, so its SPEF has no entry for them and
they carry only the pins' Liberty capacitance and the SDC's load.

The extra 1.62 pF slows the board's ``sg13g2_buf_4`` into every input pad to
a 2.36 ns edge, against 0.31 ns without it. The delay of ``sg13g2_IOPadIn``
grows with its input slew on a falling edge (0.80 ns to 2.30 ns) and hardly
on a rising one. The clock pads pass both delays on to the registers. A
falling edge of ``tck`` took 4.130 ns through the driver and the pad,
against 1.042 ns at sign-off, and a rising edge was late by the driver's
delay. ``tdo`` is launched on the falling edge of ``tck`` and its pad drives
9.87 pF instead of 8.25 pF, which together took 3.2 ns from its setup. The
AFE receivers' ``rise_word`` registers capture on the falling edge of their
clock at the pad, while the data arrive on either edge through a pad of
their own, so their hold lost 1.4 ns. The pad of ``clk`` made the half-cycle
path from the ``out_clk`` divider to ``u_history/state[0]`` read -0.123 ns.

Fix
---

``flow/port_timing.tcl`` clears these nets after the extraction in the
ECO's timing session. It takes every signal net with a port and no routed
wire, writes it with ``write_spef -nets``, sets its capacitance to zero and
reads it back, so that the timer sees only the pins and the SDC's load, as
sign-off does. No constraint changes. The session also prints the worst
setup and hold of the paths from each input port and to each output port.

``make port-timing`` runs the session in both modes at both corners, on
release 2.0's routed database or on ``PORT_TIMING_DB``, prints one row for
each port and fails if any port misses or a session left no rows. It took
50 s with ``THREADS=4``. ``make port-timing-bad`` raises ``tdo``'s output
delay from 40.0 ns to 42.5 ns in a copy of ``constraints/func.sdc`` and
passes only if ``port-timing`` then fails on ``tdo``. It did, with
``FAIL port slack: tdo func slow setup -1.252``. The same target, run on a
copy of the session with the clearing taken out, failed on ``tdo`` and on
all 26 AFE inputs at the slow corner.

Only the ``time`` step reads the new file. The ``rewire`` step of ECO 2 and
the base flow's repairs are unchanged, so releases 2.0 and 2.1 keep their
layout. ``flow/eco2.tcl`` is an input of the ECO's layout stamp, so the
next build of ECO 2 runs its ``rewire`` step again with the same code.

Results
-------

Worst slack of each group in ns, in the session before the fix (the same
session with the clearing taken out), after it (``make port-timing``) and
at sign-off:

=================================  ======  ======  =======  =======  ========
Paths                              Mode    Corner  Before   After    Sign-off
=================================  ======  ======  =======  =======  ========
``tdo`` setup                      func    slow    -2.131   +1.248   +1.100
``tdo`` setup                      func    fast    +4.596   +6.007   +6.045
AFE inputs hold                    func    slow    -0.719   +0.671   +0.659
AFE inputs hold                    func    fast    +0.508   +1.080   +1.068
AFE inputs setup                   func    slow    +2.553   +3.925   +3.931
host port setup                    func    slow    +6.072   +5.021   +5.200
host port hold                     func    slow    +0.046   +1.287   +1.275
host port hold                     func    fast    +1.734   +2.250   +2.280
``tms``, ``tdi`` hold              func    fast    +0.638   +0.713   +0.704
tester inputs hold                 shift   fast    +0.136   +0.209   +0.214
scan outputs hold                  shift   fast    +3.647   +2.834   +2.787
scan outputs setup                 shift   slow    +13.199  +15.374  +15.248
``u_history/state[0]`` setup       func    slow    -0.123   +1.075   +1.104
=================================  ======  ======  =======  =======  ========

Over the 362 port slacks of the four sessions, the flow now reads within
0.03 ns of sign-off on average, against 0.79 ns before. ``make port-timing``
on ECO 2's routed database, rebuilt in this clone by its ``rewire`` step,
gave the same port rows and the record's readings of the changed paths
(+0.457, +0.228 and +0.223 ns of hold).

The ``tdo`` path at the slow corner, before the fix:

.. code-block:: text

   1.853    2.361    1.769   51.769 v tck (in)
   0.012    0.188    2.297   54.130 v u_pad_tck.u_pad/p2c (sg13g2_IOPadIn)
   9.870    3.929    4.571   61.880 ^ u_pad_tdo.u_pad/pad (sg13g2_IOPadTriOut16mA)
                            -2.131   slack (VIOLATED)

after it, with the capacitance in pF and the clock network folded:

.. code-block:: text

                    3.120   53.120   clock network delay (propagated)
   8.251    3.332    4.289   58.501 ^ u_pad_tdo.u_pad/pad (sg13g2_IOPadTriOut16mA)
                            1.248   slack (MET)

and at sign-off, with the capacitance in fF:

.. code-block:: text

     2  232.7840    0.3080    0.2463   50.2463 v tck (in)
     1   12.5291    0.1876    0.7958   51.0421 v u_pad_tck.u_pad/p2c (sg13g2_IOPadIn)
     2 8250.5000    3.1604    4.2920   58.6500 ^ u_pad_tdo.u_pad/pad (sg13g2_IOPadTriOut16mA)
                                        1.1000   slack (MET)

After the fix, the capture clock of ``rise_word[6]`` at the slow corner
reads ``0.233 0.309 0.240 13.260 v afe0_clk (in)`` and
``0.007 0.180 0.796 14.055 v u_pad_afe0_clk.u_pad/p2c``, against 1.855 pF,
2.363 ns, 1.771 ns and 2.290 ns before.

Repair sessions of the base flow
--------------------------------

The repairs after placement (``flow/place_repair.tcl``), after the clock
tree (``flow/post_cts.tcl``) and after global routing time on the
placement and global-routing estimates. Both put no wire on the port nets,
so these repairs read the ports as sign-off does.

The hold repair on the routed database (``flow/eco.tcl``) times on the
router's extraction and reads the port nets with 1.62 pF, as the timing
session did. In its first shift-mode round at the fast corner, the same 38
ends fall under the margin with the port nets cleared or not, and the
tester inputs read 0.07 ns worse with them uncleared. The four rounds run
again in this clone's build with the nets cleared put 151 delay cells in
place of the rebuild's 159, and rerouted 230 nets in place of 238. The
functional rounds added none either way. The flow's final report also times
on the extraction, which changes no layout.

The base flow was left as it is, so that releases 2.0 and 2.1 rebuild
unchanged. The respin can call ``clear_pad_nets`` after the extraction in
``eco.tcl``, which in the trial above saved 8 of the 159 delay cells.

Open
----

* Sign-off scales the extracted capacitance by 1.12 at the slow corner and
  0.88 at the fast one (the ``C_UNIT`` of its SPEF), and the flow's
  extraction stays nominal. Apart from ``trst_n`` (next item), the largest
  differences left are at the slow corner, where ``irq`` setup reads
  0.179 ns worse than sign-off and ``tdo`` setup 0.148 ns better. A trial
  session that wrote the extraction to SPEF with the same scale read
  ``tdo`` at +1.144 ns and ``irq`` at +5.120 ns in the functional mode, and
  every other port within 0.080 ns of sign-off at the slow corner and
  0.046 ns at the fast one. The flow's extraction was not changed.
* Sign-off lists each end's worst path, so its figure for a port is the
  worst of the ends whose worst path starts or ends there. The flow reads
  ``trst_n`` at +4.989 ns at the slow corner, at the bypass multiplexer of
  ``u_reset_tck_config``, whose worst path at sign-off starts at ``rst_n``
  (+4.890 ns). Sign-off's figure for ``trst_n`` is +5.347 ns, from the
  recovery of the synchronizer behind it, which the flow reads at
  +5.404 ns.
* The bond pad's own capacitance is counted by neither reading, and
  whether the board's 8 pF covers it was not checked.
* The typical corner and the fast grade were not timed in the flow's
  session, and ``make port-timing`` is not part of ``make ci``.
