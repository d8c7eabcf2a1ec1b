Release 1.0
===========

Release 1.0 is the layout of commit a432629 ("Specify the cycles after
rst_n, catch the late first apply, prove two mutants equal"). Run 31 built
it from a clean clone with ``make signoff SIGNOFF_FLAGS=--record``, and
run 32 is the sign-off command's release run on the same build, at commit
6f9c597, which adds only the records of run 31:

.. code-block:: text

   signoff run signoff/maladeta.toml -j 8 --release --out build/signoff/release

Its verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 1570 s
   PASS  drc          3 of 3 items passed, 1582 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1727 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS maladeta: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report lists no check as not run, and ``signoff/pending`` is empty. The
release bar leaves the extra DRC rules out at this size. Run 31 ran them on
the same GDS, with the main rules and density (863 rules), and passed. The
record check compared run 32's figures with ``runs/signoff.csv`` of run 31
and found all 20 within their tolerances.

===  =======  =========  ==============  ========  ========  =========  ========  ===  =====  ===========
Run  Entries  Core (um)  Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Util.  Cells (um2)
===  =======  =========  ==============  ========  ========  =========  ========  ===  =====  ===========
32   27       1,240.32   release         +1.35     0.00      +0.087     0         0    52.7%  880,071
===  =======  =========  ==============  ========  ========  =========  ========  ===  =====  ===========

As a new user would
-------------------

Runs 31 and 32 and the hand-off were made as a new user would make them: a
clean clone of the repository, ``build/`` linked to an empty folder, an
empty ``HOME``, then ``make signoff SIGNOFF_FLAGS=--record`` (53 minutes),
the release run (29 minutes) and ``make handoff`` (4 minutes). Every figure
of the README's targets table and port budget table was taken from these
runs, so the README and the results agree. The hand-off's read-back passed:
the netlist, SPEF and written SDC gave all 12 sign-off slacks to 0.001 ns,
the Liberty models agreed with flat timing pin by pin within their
tolerances, and the LEF, GDS, supply netlist and pad table read back as the
integration notes describe. Two differences were found and are written
down here:

* The hand-off's ``MANIFEST`` names the commit of the checkout it was
  built in, 6f9c597, while the layout is that of a432629. The commits
  between them change records and documents alone.
* The README's hold figure for run 25 (+0.197 ns at the fast corner) did
  not match run 25's report (+0.058 ns). The README now gives run 31's
  figures only.

Open at release
---------------

* Mutant 17 survives with no test and no proof, and the proof of mutant 96
  rests on an assumption that is not proved.
* The shift-mode hold at the fast corner is +0.023 ns.
* The Liberty model of the hand-off has no three-state arcs and no OCV,
  and there is no shift-mode model.
