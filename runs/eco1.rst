Release 1.2: ECO 1
==================

Release 1.2 is release 1.1 with one functional change, made as an ECO on
its routed database: the loss-of-coupling ``alarm`` now falls only after
``coupling_steps`` good A-scans in a row (Maladeta-UFD interface, section
Gates, Loss of coupling). The RTL, bench, constraints and flow of release
1.1 are unchanged, and the same checkout still builds and signs off release
1.1. The ECO's RTL and bench changes are the patches in ``eco/``, its
layout steps are ``flow/eco1_cone.tcl`` and ``flow/eco1.tcl`` (Maladeta-UFD
chip plan, section Functional ECO 1), and its sign-off configuration is
``signoff/maladeta_eco1.toml``.

Run 49 was the first ECO layout, built on a copy of run 47's database and
judged by the ECO's sign-off without its function group, since the bench
patch was not final. Run 50 is one ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 088fc28 with an empty HOME, in 107 minutes on
8 threads, which built release 1.1 and then
ECO 1 and signed off both. Run 51 is the ECO configuration's release run
on run 50's build.

.. image:: eco1.png
   :width: 240

.. image:: eco1_area.png
   :width: 480

The close-up shows the ECO's cells around ``gate_tracker``, the gates of
the new cones in green and the eight ``recovery_count`` flops in yellow.

The change in the database
--------------------------

Synthesis of the patched RTL gave 92 gates in the fan-in cones of
``alarm`` and ``recovery_count``. Built in the database, they replace 21
gates of ``alarm``'s old next-state logic, which nothing else read:

.. code-block:: text

   [INFO FLW-0903] 9 registers, 92 cells in their cones, 41 nets from outside
   [INFO FLW-0912] 21 cells of the old cones removed: u_core/u_gate_tracker/_1344_ sg13g2_a21oi_1, ...

``coupling_count``'s clock leaf already drove 8 flops, the fanout limit,
so the new flops got a leaf buffer of their own beside it. The shift
enable and the reset came from nets of their trees that had a load to
spare, so no repair buffer was needed for them. Two flops went into each
chain at the nearest link on the core clock, which lay 7 to 583 um away:

.. code-block:: text

   [INFO FLW-0917] chain of 2048 from u_core/u_afe_rx0/rise_word\[5\]$_DFF_NN0_: ... recovery_count\[0\] ... recovery_count\[1\] ...
   [INFO FLW-0917] chain of 2048 from u_core/u_afe_rx1/rise_word\[10\]$_DFF_NN0_: ... recovery_count\[2\] ... recovery_count\[3\] ...
   [INFO FLW-0917] chain of 2048 from u_core/u_history/tag\[50\].valid$_DFFE_PN0P_: ... recovery_count\[4\] ... recovery_count\[5\] ...
   [INFO FLW-0917] chain of 2047 from u_core/u_afe_rx1/rise_word\[11\]$_DFF_NN0_: ... recovery_count\[6\] ... recovery_count\[7\] ...

The legalizer placed the new cells with every old cell locked. Two of the
flops found a free site only 90.6 um from ``coupling_count[0]``. The repair
on the sign-off's parasitics found no setup, slew, capacitance or fanout
miss, and none of the ends of the changed paths was under its hold margin at the fast corner (0.10 ns in the
shift mode, 0.05 ns in the functional mode), so no hold cell was added.
151 nets lost their wires and were routed again, with no router violation
after the third pass and no antenna violation.

The first frozen check (run 49) named under ``logic`` the flop after each
pair of new flops in its chain, whose scan input now comes from a new flop,
and ``alarm``. They are listed under ``except`` with their reason, and the
check passed in run 50.

Release run and hand-off
------------------------

Run 51 is the ECO configuration's release run on run 50's build, in the
same checkout, with run 50's ``runs/signoff.csv`` in place:

.. code-block:: text

   signoff run signoff/maladeta_eco1.toml -j 8 --release --out build/signoff/release_eco1

Its verdict:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 169 s
   PASS  slack        36 of 36 items passed, 659 s
   PASS  drc          3 of 3 items passed, 1987 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2055 s
           note: survivor 17 (all): ...eco1/src/rtl/sram_256x32.v:15: '~write' stuck at 1, in the logic of u_core.u_delay_line.u_ram2.rdata
   PASS  lvs          27 of 27 items passed, 2082 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS maladeta_eco1: 31 passed; not applicable: rebuilt, levels, faults

As in release 1.1's release run, mutant 17 survives the design's own bench,
and the extra bench catches it. Run 50 ran the extra DRC rules and passed.
The two control survivors (96 and 100, in ``echo_detector``) are those of
release 1.1. ``signoff/pending`` is empty.

``make eco1-handoff`` on run 50's build first failed its manifest: the
sign-off report of the ECO lists the frozen check's start database, which
has the final database's name, and the manifest matched the final database
by name alone. It now matches by path (commit d3b18a0). Run again with that
change, the hand-off read every view back and passed, with all 12 slacks
equal to the sign-off's and a ``MANIFEST`` of 58 files.

Before and after
----------------

Release 1.1 is run 50's base sign-off, whose final layout is the same
file as run 47's, and release 1.2 run 50's ECO sign-off. Hold cells are
those of the hold-area check, and skew, insertion and domains those of the
clock report, each on its layout.

==============================================  =====================  =====================  =============================
Figure (run 50)                                 Release 1.1            Release 1.2            Target of the ECO
==============================================  =====================  =====================  =============================
cells added, removed, resized, moved                                   101, 21, 0, 0          at most 200 added, none moved
nets routed again                                                      200                    at most 843 (2% of 42,171)
setup slack, functional / shift, slow (ns)      +0.932 / +1.031        +0.932 / +1.031        not negative
hold slack, functional / shift, fast (ns)       +0.086 / +0.085        +0.086 / +0.085        shift at least +0.05
hold cells (um2)                                11,570                 11,570                 at most 16,000
skew, slow / typical / fast (ns)                0.468 / 0.377 / 0.314  0.468 / 0.377 / 0.314  at most 0.6
insertion, slow / fast (ns)                     2.722 / 1.249          2.722 / 1.249          at most 3.5
shift-mode domains, fast (ns)                   0.061                  0.061                  within 0.15
IR drop (%)                                     0.336                  0.336                  at most 3
cell area (um2)                                 844,630                845,764                at most 860,000
power on the workload (mW)                      37.560                 37.563                 at most 39.6
registers, logic cells                          8,238, 30,404          8,246, 30,575
scan chains (flip-flops)                        2,048 (3), 2,047       2,050 (3), 2,049
coverage, lines / branches (%)                  99.1 / 94.3            99.1 / 94.4            at least 90
die area (um2)                                  6,506,035              6,506,035              unchanged
==============================================  =====================  =====================  =============================

Run 50's verdicts and the ECO's project checks:

.. code-block:: text

   SIGNOFF PASS maladeta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       8 of 8 items passed, 143 s
   PASS  slack        36 of 36 items passed, 607 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS maladeta_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS hold buffer area: 1.37% of cell area (limit 8%), 1170 buffers, 11570 um2 (limit 16000) of 845764 um2
   PASS scan shift: chains of 2050, 2050, 2049, 2050 flip-flops, at least 256 bits each flushed through intact at 25 MHz

The worst slacks are within 0.1 ps of release 1.1's, since no worst path
of either mode passes through the changed cells. Power rose by
0.003 mW.

What is open
------------

* Two of the new flops found no free site nearer than 90.6 um to
  ``coupling_count[0]``, and the nearest chain links on the core clock
  lay up to 583 um away for two of the chains. The scan links are timed in
  the shift mode and pass, but they are long wires that a placement of the
  new flops by chain would shorten.
* The repair timed the new and changed nets on placement estimates, as no
  extraction of them exists before routing. Only the sign-off timed them on
  extracted wires, and found them clean.
* The recovery count's saturation at 255 is the one new branch that no
  test reaches (``gate_tracker.v``, line 254 of the patched copy). With
  ``coupling_steps`` of 255 ``alarm`` falls as the count reaches 255, and
  the count is cleared before it could grow further.
* The coupling test takes 16 to 22 s of the bench's 40 s budget, and the
  bench runs together took 30 to 46 s, which slows the gate simulation and
  mutants. Its case for 255 steps needs about 7 ms of simulated time.
* The bench's model takes a change of the global fields applied after the
  last firing of a sequence only at the next A-scan header, and no test
  applies one mid-sequence. An ``irq_clear`` in the same update that raises
  ``alarm`` at once is not tested. Exact checks of ``coupling_lost`` and
  ``irq`` run in the coupling test only, the other tests keep their time
  windows.
* The project checks on the ECO's layout run with the base's targets for
  the final database redefined, and make warns that it overrides their
  recipes.
* The open items of release 1.1 stand (run record Release 1.1, section
  What is open).
