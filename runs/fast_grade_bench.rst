A bench for either grade
========================

The bench runs at the core period of ``+period_ns``, the
standard grade's 8.680 ns or the fast grade's 7.233 ns, with the AFE clocks
at three core periods. No RTL changed. All runs below are Verilator builds
made as the sign-off's bench check makes them (``make bench-grades``,
``tests/bench/grade_runs.py``), on the base RTL for the main and extra
bench and on the ECO 2 RTL for the patched bench and the ECO 2 extra bench.

What changed in the bench
-------------------------

* ``tb/maladeta_tb.sv``: the AFE half period is 1.5 core periods, the first
  AFE edge 12 core periods, and each AFE edge falls on a core edge as at
  8.680 ns (``afe_trim_ns`` takes up the core clock's rounding to whole ps,
  0 at 8.680 ns and -0.5 ps at 7.233 ns). A time that follows from the
  clock ratio is written as its value at 8.680 ns and taken through
  ``core_ns()``, which keeps its number of cycles and is the value written,
  to the bit, at 8.680 ns: the crossing time (56.4 ns there, 46.998 ns at
  7.233), the AFE1 pause in mid-firing (1 us there), the waits after ``fire``
  that place a pause or a frame glitch in an A-scan, the 2% fast spell that
  builds a FIFO backlog, the AFE start after ``rst_n`` and the 600 ns after
  ``rst_n`` in which a drop is not sure. The 56-frame silence already
  counted in AFE half periods. TCK, the encoder's steps, the AFE data window
  (``afe_launch``), the resets of ``power_up`` and the waits on TAP accesses
  stay in absolute ns.
* A new check: over the A-scans of every run but ``afe`` (whose AFEs are
  stopped, off frequency and glitched on purpose), one beam sample every 6
  core cycles, within 0.01. It passes in every run at both grades and
  prints nothing then.
* A bench-only plusarg ``+afe_period_ns`` sets the AFE period apart from
  the core's; only ``make bench-afe-apart`` uses it.
* ``tb/ufd_model.sv`` holds no time and is unchanged.
* ``tests/bench/maladeta_checks_tb.sv``: the lead of a mid-sequence update
  counts 115 and 1,152 core cycles (1 us and 10 us at 8.680 ns) for the
  step to the fire and for the way into the A-scan; the TAP's 708 cycles
  stay absolute. Two new runs, below.
* ``eco/eco2_tb.patch`` is unchanged and still applies (``make
  eco2-sources``: every hunk at an offset of 29 or 31 lines, no fuzz). Its
  own lead (1,000 and 10,000 ns) and its 9,000 ns glitch wait stay in
  absolute ns; at 7.233 ns its updates still land inside law 0's A-scan,
  about 10.2 us into about 22.3 us.

The same at 8.680 ns
--------------------

Every run's log at 8.680 ns equals release 2.1's bench's (commit d6813ba,
``make bench-grades-before``) line for line, Verilator's own report after
``$finish`` aside: 40 of 40 runs of the four benches. The two rows that
differ are the new runs, which release 2.1 has not. The sign-off's own
runs of the main bench (``--only design,bench``, before and after) are
identical too.

At 7.233 ns
-----------

All 42 runs pass. Figures in cycles are the same but these:

* ``power_to_ns`` of the workload, 2,589,750 for 2,699,550: it is in ns, and
  the three sequences of the window take fewer ns. ``power_from_ns`` follows
  TAP and encoder activity in absolute time and stays 2,037,450.
* ``ascan_latency_cycles`` of ``afe``, 20.03 for 20.06: the run holds its
  AFEs at +-50 ppm, +200 ppm and 2% off for spans that encoder steps and
  TAP reads set in absolute time, so the AFE phase against the core at each
  firing differs by fractions of a cycle. The worst figure of all runs, the
  goal figure, is 20.03 at 7.233 ns and 20.06 at 8.680 ns.
* ``ascan_latency_cycles`` of ``resets`` (all four benches, 17.50 for
  16.50), ``alarm_wait`` (17.50 for 16.50) and ``alarm_config`` (16.50 for
  17.50): these runs release ``rst_n`` alone after TAP accesses and waits in
  absolute time, so the core's six-cycle pair cadence restarts at another
  phase of the AFE frames. In ``resets`` the four releases after power-up
  lie 3.6, 5.6, 1.8 and 1.5 core cycles into a frame at 8.680 ns and 4.6,
  0.6, 5.8 and 1.3 at 7.233 ns (a debug copy of the bench). The measured
  figure holds the wait for the pair slot above the minimum crossing
  (Maladeta-UFD chip plan, latency), so it moves by one whole cycle.

Run time: run one at a time on an idle machine, the main bench took 35.9 s
at 8.680 ns and 43.4 s at 7.233 ns, the ECO 2 patched bench 51.4 s and
69.1 s: a faster core is more cycles for the same TAP-bound time. The
sign-off's note at over 40 s will show at the fast grade.

.. include:: fast_grade_bench_figures.rst

The core against the standard grade's AFE clocks
------------------------------------------------

``make bench-afe-apart`` runs the workload with the core at 7.233 ns and
both AFE clocks at 26.04 ns. Before the new check the run passed, with
``FIGURE beam_sample_cycles 7.20``: the core follows the front ends' rate.
With it the run fails for that reason:

.. code-block:: text

   BENCH FAIL at 2705.650 us: workload: one beam sample every 7.20 core cycles over 42 A-scans, not 6
   FIGURE beam_sample_cycles 7.20
   BENCH FAIL workload: 1 errors

Two cases that release 2.1 left untested
----------------------------------------

Both run in ``maladeta_checks_tb`` on the ECO 2 RTL (``make
extra-bench-eco2``, and in ``signoff/maladeta_eco2.toml``'s extra bench,
now 12 runs). A USER_CFG update is shifted in beforehand and parked in
Pause-DR, so that its Update-DR lands at a moment picked from the pins. A
small monitor of the host port reads the law and byte 6 of each firing
record.

* ``coupling_held``: laws 0 and 1, ``coupling_law`` 0. An echo train opens
  entries that close two steps later, so law 0's record waits behind their
  indications and windows (101 bytes ahead at Update-DR, at both grades),
  while the update lands. Case one: ``coupling_steps`` 2 to 0 with
  ``irq_clear`` as the record of the rise waits; ``irq`` falls at the copy,
  ``alarm`` holds 1 until the record has reached the host, falls in the
  gap, and the records carry ``0:1 1:0``. Case two: ``coupling_steps`` 0 to
  2 at a loss count of 2; records ``0:0 1:1``, a new rise and
  ``coupling_lost``.
* ``coupling_last``: laws 0 and 1, ``coupling_law`` 1, so law 1 fires last;
  the update lands 5.2 us (4.3 us at 7.233 ns), 48 points, into law 1's A-scan. Law 1's record carries
  its own count's alarm, the change acts after that record and before the
  status record's snapshot, and the next sequence's first record carries
  it: ``coupling_steps`` 0 to 3 at a loss count of 3 (records ``0:0 1:0``,
  then ``0:1 1:1``, the status record's ``coupling_lost`` 1), and 3 to 0 in
  a recovery (``0:1 1:1``, then ``0:0 1:0``). The bench's model takes such a
  change only at the next A-scan header, so the run gives it to the model
  once law 1's record has reached the host.

``make extra-bench-eco2-bad`` makes a faulty copy of the ECO 2 RTL for each:

.. code-block:: text

   apply_in_wait: the sequencer applies the holding configuration once the acquisition has ended
   BENCH FAIL at 633.067 us: coupling_steps set to 0 with irq_clear while the record of the rise waits: bad A-scan 2, coupling_steps 2 to 0 with irq_clear: alarm changed while law 0's record waited
   BENCH FAIL at 633.067 us: firing record law 0 step 3 byte 6 bit 4 (alarm after the firing) is 0, model 1
   BENCH FAIL at 661.232 us: ...: firing records (law:alarm bit) 0:0 1:0, expected 0:1 1:0
   BENCH FAIL coupling_held: 13 bench errors, 0 RAM pin, 0 RAM slot and 0 law load breaches

   status_first: after law 1's record the sequence goes straight to its status record, as after law 7
   BENCH FAIL at 597.236 us: status record step 2 coupling_lost 0, model 1
   BENCH FAIL coupling_last: 1 bench errors, 0 RAM pin, 0 RAM slot and 0 law load breaches

Sign-off
--------

.. code-block:: text

   signoff run signoff/maladeta.toml --only design,bench --out build/signoff/bench_std -j 4
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 669 s
   figures: bench_beam_sample_cycles=6 bench_power_from_ns=2.0374e+06 bench_power_to_ns=2.6996e+06 bench_ascan_latency_cycles=16.5
   SIGNOFF PARTIAL maladeta (not signed off): 2 passed; not run: lock, coverage, mutants, ...

   signoff run signoff/maladeta_eco2.toml --only design,bench --out build/signoff/bench_eco2 -j 4
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 1143 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   SIGNOFF PARTIAL maladeta_eco2 (not signed off): 2 passed; not run: lock, coverage, mutants, ...

   signoff run signoff/maladeta.toml --only coverage,mutants -j 4 --out build/signoff/cov
   PASS  coverage     3 of 3 items passed, 2357 s
   PASS  mutants      2 of 2 items passed, 2579 s
   SIGNOFF PARTIAL maladeta (not signed off): 2 passed; ...

Coverage is 99.1% of lines and 94.2% of branches, mutants 100% (30 of 30)
and 90% in control (18 of 20, survivors 96 and 100 as before), release
2.1's figures for the base. The two sign-off bench runs shared the machine
with other builds, so their run times (36.4 s and 49.6 s) are high.

What is open
------------

* With law 7 enabled last, release 2.1's sequencer goes from law 7's record
  straight to the status record, so an update copied in that A-scan acts
  after the snapshot: the status record then shows ``coupling_lost`` 0
  where a sequence ending on law 1 shows 1 (seen on a scratch copy of
  ``coupling_last`` with laws 0 and 7). The interface now states both
  cases (section Step, encoder and firing sequence), but only the case that
  ends below law 7 is held by a committed run, ``coupling_last``.
* At 7.233 ns the main bench's runs take over 40 s together (43.4 s alone).
* The patched bench's own TAP leads stay in absolute ns (the patch is
  unchanged); they land inside the A-scan at both grades.
* The fast figures in the tables come from direct runs at 7.233 ns. The
  fast configuration's own check, ``signoff run signoff/maladeta_fast.toml
  --only lock,design,bench``, passed separately: ``PASS bench 14 of 14
  items passed`` with ``bench_ascan_latency_cycles=16.5`` and
  ``bench_beam_sample_cycles=6``. Before the bench change the same check
  failed on ``clock/afe0_clk: period_ns is 21.699; the runs applied 26.03,
  26.04 ns``.
