Surviving mutants and the cycles after reset
============================================

Run 25 left four mutants that no bench run caught. One of them, a late
first configuration apply, also showed that the interface did not say what
becomes of an encoder step decoded between the end of ``rst_n`` and that
apply, nor whether a USER_LAW word updated in the first core cycle after
``rst_n`` is written. Both are now specified (Maladeta-UFD interface,
Resets), held in the testbench's model and checked in the run
``test=resets``. The RTL is unchanged.

The figures after the change come from one sign-off run of the bench,
coverage and mutant checks alone, with the mutant draw of run 25. It is not
an entry of the run table.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Run 25
     - After
     - Answer
   * - 17, all
     - ``sram_256x32.v:15``, ``~write`` stuck at 1 in ``u_ram2``
     - survived
     - survived
     - open, see below
   * - 96, control
     - ``echo_detector.v:80``, ``law_load`` stuck at 0
     - survived
     - survived
     - proof ``run_clear``, under an assumption that is not proved
   * - 99, control
     - ``echo_detector.v:107``, ``run_end`` inverted
     - survived
     - survived
     - proof ``product_load``
   * - 106, control
     - ``config_ring.v:295``, ``boot_apply`` stuck at 0
     - survived
     - caught by ``test=resets``
     - new check in ``test=resets``
   * - caught, all drawn
     -
     - 29 of 30
     - 29 of 30
     -
   * - caught, control
     -
     - 17 of 20
     - 18 of 20
     -

Steps before the first apply
----------------------------

The core applies its holding register on the 8th rising edge of ``clk``
after ``rst_n`` rises, and a step is decoded two edges after the
synchronizer first samples it. A simulation that placed one transition in
each cycle after ``rst_n`` showed that transitions first sampled on edges 1
to 3 are ignored, those on edges 4 and 5 are counted in the position but
start no sequence and are not held as pending, and one on edge 6 starts a
sequence. With ``boot_apply`` stuck at 0 the apply comes one edge later
through the sequencer's idle ``cfg_apply``, so the step on edge 6 starts
nothing.

``test=resets`` now resets the core alone while ``run`` is set and steps
the encoder in the middle of the cycles that edges 5 and 6 sample. It
checks that the model counts both steps and owes one sequence, that
``fire`` rises within 20 us, that exactly one sequence runs with position 2
in its records, and the USER_STATUS position. On the RTL with the mutation
applied by hand the run fails:

.. code-block:: text

   BENCH FAIL at 291.016 us: no firing after the step sampled on the 6th clk edge after rst_n
   BENCH FAIL at 691.516 us: 0 sequences after the steps at edges 5 and 6, expected 1

The model's ``step_effect`` gives the three outcomes by edge, and the
encoder task uses it for every step.

USER_LAW after reset
--------------------

The configuration ring takes a law-table word only while ``core_ready``,
the holding register's ready flag synchronized into ``tck``, is high. That
flag rises at edge 8 and needs two rising edges of ``tck``, so the word of
the run, whose Update-DR acts 53 ns after ``rst_n`` rises, is refused. A
sweep of 45 release times across the boundary in the simulator matched the
model's ``law_word_taken`` for each word, 24 taken and 21 refused. The
interface gives the rule, and the run now expects exactly one more refused
word and an unchanged written count.

Mutants equal at the pins
-------------------------

The foot gate ends the echo region at point 254 at the latest, so no run
ends on point 255 and ``run_point``, ``run_amp`` and the law settings hold
while ``run_end`` is high. Mutant 99 loads the product registers one cycle
earlier, from the same values. Mutant 96 keeps a run open across a law
load, which matters only if a law is loaded during an A-scan. Neither can
be caught by a test.

``make mutant-proofs`` applies each change to a copy of the RTL, puts the
original and the mutated echo detector side by side with the same inputs
and proves, by k-induction from reset, that their outputs never differ.
``run_clear`` assumes that ``law_load`` comes only between A-scans, which
the bench checks at the host port in every run (an A-scan header before the
last point of the previous A-scan fails). ``make mutant-proofs-bad`` runs
the same proof of mutant 96 without that assumption, and it fails in two
steps, as it must.

.. code-block:: text

   product_load: rtl/echo_detector.v:107 PASS
   run_clear: rtl/echo_detector.v:79 PASS
   2 passed, 0 failed

The sign-off's own proof, which takes the whole design from zeros, still
counts both as survivors.

What stays open
---------------

Mutant 17 makes RAM 2 of the delay line load its read register on a write
too. Each delay RAM is written in the fifth cycle of a sample period and
read in the first four, and the beamformer takes RAM 2's word only from
reads of the same period, so the changed register content is never used.
This is not proved. A k-induction of delay line and beamformer with the
RAM array cut out failed its induction at depth 14, and its base case did
not end within 15 minutes. It needs invariants that tie the beamformer's
stage register to the delay line's slot counter.

The assumption of ``run_clear`` is not proved on the sequencer and gain
stage. A property check of the two (ABC's PDR) reached no result in 10
minutes and was not kept.

Runs made for this record: the eight bench runs in Verilator and in the
simulator on the unmutated RTL (all pass), ``test=resets`` in both on the
RTL with mutant 106 (fails), ``make mutant-proofs`` and
``make mutant-proofs-bad``, and ``signoff run --only bench,coverage,mutants``
(bench 14 of 14 items, coverage 99.07% of lines and 94.23% of branches,
mutants as in the table). The gate-level runs were not repeated.
