Release 2.0
===========

Release 2.0 is a respin of release 1.2. ECO 1's RTL and bench patches are
folded into ``rtl/gate_tracker.v`` and ``tb/``, so the main bench is again
the locked one, and the base layers gain 38 islands of spare cells
(Maladeta-UFD chip plan, section Spare cells). The layout is built anew from
the RTL on a core 1,221.60 um wide. The ECO stage's hold rounds time the
routed database on the router's extraction, and the final netlist is proved
equal to the RTL in the project checks.

Runs 52 to 54 were layouts of the respin judged on the way. Run 55 is one
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
b6461d6 with an empty HOME, 58 minutes on 8 threads, and run 56 the release
run on its build with its own ``--out``.

.. image:: final.png
   :width: 240

.. image:: spares.png
   :width: 240

.. image:: spares_island.png
   :width: 480

The second picture shows the islands in green on the whole core, the third
``spare_10`` at the core's west edge among the logic.

RTL
---

Every RTL file equals release 1.2's, the RTL of commit 5ac5315 with ECO 1's
patch applied, and ``make rtl-equivalence`` proved the synthesized netlist
of this RTL against release 1.2's RTL. The make target printed ``every RTL
file equals release 1.2's``, and the checker ended equivalent, with exit 0
(its own line is in ``tools/README.rst``).

The recovery count saturates at 255, as the interface specification asks
(section Gates, Loss of coupling), though the count cannot pass
``coupling_steps`` while ``alarm`` is high. The branch stays, unreached by
any test. No other RTL line changed.

The extra bench gained two tests, ``coupling_midseq`` (eight changes of the
global fields in mid-sequence, with ``alarm`` low and high) and
``coupling_clear`` (``irq_clear`` in the update that raises ``alarm``).
Both pass, and four faulty copies of the RTL in ``make extra-bench-bad``
fail them. They run inside the locked bench's coupling run and use its
tasks. That bench's model takes a ``coupling_lost`` rise stamped at the
time of a clear as cleared, which the new test moves one core cycle later;
the locked bench was not changed.

Spare islands
-------------

The floorplan check on run 55's final layout:

.. code-block:: text

   spares       pass  38 islands of 30 cells, 1 mix
   spare-ties   pass  0 spare pins off their tie cells or driving logic
   spare-fixed  pass  0 spare cells not fixed
   spare-grid   pass  23 of 38 islands within 30 um of a grid point (250 by 250 um, half needed), furthest 208 um off, closer than 100 um: none
   spare-draw        islands within 750 um of a site: median 10, least 3, nine or more at 67% of sites
   spare-reach  pass  every site outside the routing strip within 250 um of an island

Two grid points over the history SRAMs found no free place, and the flow
added five islands for sites that the grid left out of reach, beside the
trunk and the delay-line and law-table SRAMs. How many islands the pruning
dropped is not logged.
The spares take 12,962 um2, 1.53% of the function's 848,261 um2. LVS, the
sign-off's ``equiv`` and ``rtl`` checks and the equivalence of the final
netlist passed with them, and no check needed an entry for them. The clock
report and the gating report first failed on them in run 52, on the spares'
open outputs and a spare flop's tied clock, and now pass them by.

Hold rounds on the extraction
-----------------------------

===  ===============================================  =========  ==========  ==========  ==========
Run  ECO hold rounds                                  ECO cells  Hold cells  Shift hold  Function
                                                                 (um2)       fast (ns)   (um2)
===  ===============================================  =========  ==========  ==========  ==========
52   both corners without wires, margins 0.15 and     2,012      24,948      +0.092      864,692
     0.12 ns, repair command
53   fast corner on the extraction, margins 0.10      1,945      22,513      (none)      862,265
     and 0.05 ns, repair command
54   fast corner on the extraction, margins 0.07      159        8,524       +0.063      848,261
     and 0.02 ns, one sized delay cell an end a pass
55   as 54, from a clean checkout                     159        8,524       +0.063      848,261
===  ===============================================  =========  ==========  ==========  ==========

Run 52 missed the hold-cell limit of 16,000 um2 and the function's 860,000
um2. About 1,300 of its hold cells sat behind the configuration ring's
update stages, on the shift-mode paths from ``update_law`` and
``update_global`` into the core's holding registers. Their ends read +0.068
to +0.10 ns on the extraction, over the 0.05 ns target, and the margins of
0.15 and 0.12 ns padded them with chains of ``sg13g2_buf_1``.

Run 53 timed the rounds on the extraction with the
repair command, which put 1,692 cells on 148 ends:

.. code-block:: text

   [INFO RSZ-0046] Found 148 endpoints with hold violations.
       final |      10 |    1692 |            0 |    +0.8% |   0.122 |   0.000 | u_core/u_law_table/kind_pipe\[0\]$_DFF_PN0_/SCD

The worst ends were the tester inputs into the AFE half-word registers and
the encoder synchronizers, about 1 ns short in the shift mode, and the
update stages again. Run 54 put one sized delay cell ahead of each end
under the margin, pass after pass, and took the margins from run 52's gap
to sign-off: the last round there read the worst shift-mode hold at +0.110
ns and sign-off at +0.092 ns. The shift round then took 159 cells in seven
passes, the functional round none:

.. code-block:: text

   [INFO FLW-0859] 38 delay cells for ends under 0.07 ns
   [INFO FLW-0859] 28 delay cells for ends under 0.07 ns
   ...
   [INFO FLW-0859] 9 delay cells for ends under 0.07 ns
   [INFO FLW-0859] 0 delay cells for ends under 0.07 ns

Its last rounds read +0.07 ns in the shift mode and +0.09 ns in the
functional mode, and sign-off +0.063 and +0.084 ns, a gap of 0.007 and
0.006 ns. Run 54 was judged by the sign-off's ``slack`` and ``electrical``
checks and the hold-area and utilization checks, run 55 by everything.

Fanout repair
-------------

The buffer split of run 55 counts 4,955 buffers on nets over the fanout
limit, 38,137 um2, where the limit alone needs 3,885:

.. code-block:: text

   repair: fanout over 8                               4955       38137
   the fanout limit alone needs 3885 buffers for the same trees

The excess of 1,070 buffers (1,091 in release 1.1) has the cause given in
the run record Release 1.1, section Buffers over the fanout limit: the
reset and SRAM nets, which the repair buffers against noise, and the
``run_table`` trees whose packing the later repairs took back. It was not
changed in this release.

Levelling and the core's floor
------------------------------

The trunk delay for the core's floor (design review, row T13) was looked at
in the tree stage of run 55:

.. code-block:: text

   [INFO FLW-0856] test clock domains at 3.003 ns at most in the shift mode, AFE domains at 3.003 ns
   [INFO FLW-0845] core_clk at 3.009 ns, 185 delay cells for 60%

The floor is 0.15 ns under the later AFE domain, 2.853 ns, and the core's
latest tap came at 3.009 ns before any levelling, so the floor put in no
delay and a trunk delay would have had none to replace. It was not built.
The levelling cells rose from 763 (8,119 um2) in release 1.1 to 1,150
(12,762 um2), with the core's insertion at the slow corner from 2.722 to
3.164 ns, inside the 3.5 ns limit. The tap that came latest was not traced.

Sign-off
--------

.. code-block:: text

   run 55: SIGNOFF PASS maladeta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   run 55: project checks pass
   run 56: PASS  goals        7 of 7 items passed, 0 s
   run 56: PASS  record       20 of 20 items passed, 0 s
   run 56: SIGNOFF PASS maladeta: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` on run 55's build read every view back and passed, with
all 12 slacks equal to the sign-off's and a ``MANIFEST`` of 58 files:

.. code-block:: text

   shift  fast_1p32V_m40C   hold       0.063      0.063      +0.000      0.800
   model slow_1p08V_125C:  6 port checks on a 100 ns clock, largest difference +1.881 ns at tdo min (tolerance 2.000)
   netlists: 43185 instances, 60 ports with supplies, 0 open supply pins
   handoff read-back PASS

Release 1.2 (run 50) against release 2.0 (run 55):

==============================================  =====================  =====================  =============================
Figure                                          Release 1.2            Release 2.0            Target
==============================================  =====================  =====================  =============================
setup slack, functional, slow corner (ns)       +0.932                 +1.100                 not negative
setup slack, shift mode, slow corner (ns)       +1.031                 +3.858                 not negative
hold slack, functional, fast corner (ns)        +0.086                 +0.084                 not negative
hold slack, shift mode, fast corner (ns)        +0.085                 +0.063                 at least +0.05
shift-mode domains against the core, fast (ns)  0.061                  0.045                  within 0.15
hold cells (um2)                                11,570                 8,524                  at most 16,000
function's cell area (um2)                      845,764                848,261                at most 860,000
spare cells (um2)                               none                   12,962 (1.53%)         at most 2% of the function's
spare islands, reach of every site (um)         none                   38, within 250         250
cell area with spares, sign-off (um2)           845,764                861,223                at most 877,200
utilization (%)                                 52.7                   53.0                   53
power on the workload (mW)                      37.56                  37.69                  at most 39.6
skew, slow / typical / fast (ns)                0.468 / 0.377 / 0.314  0.488 / 0.321 / 0.262  at most 0.6
insertion, slow / fast (ns)                     2.722 / 1.249          3.164 / 1.383          at most 3.5
IR drop (%)                                     0.336                  0.339                  at most 3
coverage, lines / branches (%)                  99.1 / 94.4            99.1 / 94.2            at least 90
mutants, all / control (%)                      100 / 90               100 / 90
scan chains                                     2,050 x3, 2,049        2,050 x3, 2,049        balanced
die area (um2)                                  6,506,035              6,523,776              at most 6,586,674
==============================================  =====================  =====================  =============================

DRC with the kit's extra rules and LVS are clean. The A-scan latency is
20.06 core cycles at most (limit 24) and the beam sample rate 6 cycles.

What is open
------------

* The tester inputs keep 0.05 ns of hold margin over the rest in the ECO's
  shift round. Their own gap to sign-off was not measured path by path.
* 1,070 buffers over the fanout limit's least count, as above.
* The levelling cells rose to 1,150 and the core's insertion to 3.164 ns at
  the slow corner; the latest tap was not traced.
* The islands are reached in a straight line, and a site behind an SRAM is
  reached round it. Near the core's corners fewer than nine islands lie
  within 750 um, so a change of ECO 1's size draws from further away. A
  clock leaf at the fanout limit must be split onto the spare buffer, as
  the plan says, and no leaf keeps a free slot.
* The recovery count's saturation at 255 is reached by no test.
* The equivalence check does not prove a faulty netlist unequal: the bad
  case, alarm's data and scan inputs swapped, ends INCONCLUSIVE (exit 2),
  which fails the check but gives no counterexample.
* The coupling tests of the extra bench depend on the locked bench's task
  names and behaviour, and work round its sticky-bit model as above.
* Release 1.1's other open items stand: the extra bench's checks in the
  flattened mutant runs, mutant 96's assumption, the Liberty model's gaps,
  and the global route's edges over capacity that detailed routing clears.
* The model's ``tdo`` hold reads 1.881 ns better than flat timing at the
  slow corner, within 0.12 ns of the read-back's 2.000 ns tolerance, since
  the model has no three-state arcs.
* CI's test command was run once on a clean clone of b6461d6 with an empty
  HOME, at 4 threads beside run 56's sign-off: it passed in 31 min 41 s.
  The later commits change documents only.
  Its time on CI's own machine at 8 threads was not measured here, and the
  two new extra-bench tests add about 10 s to each of the coverage and
  mutant runs of the extra bench.
* signoff/pending is empty. No 'tool:' row.
