Pad ring and core ring
======================

The layout of release 3.0 breaks two of the kit's rules that the sign-off's
DRC does not read. Where some of the kit's supply pads abut another pad,
contacts of the two cells stand closer than Cnt.b allows (0.18 um). The
west row was full, so the ``IOVDD`` pad and ``afe0_data[6]`` touched at
y = 2,320 um. The two core rings are 10 um wide on TopMetal2 and were 2 um
apart along the south and north sides, where TM2.bR asks for 5 um beside a
line over 5 um wide that runs more than 50 um. The sign-off's DRC reads no
cut inside a pad cell, and the kit's deck reads TM2.bR between TopMetal2
and its own wide part with shielding, so each wide line shields itself and
the rule never fires.

Mends
-----

* ``flow/pads.tcl`` places each row's pads at computed offsets that keep
  one site beside every supply pad, on both sides, and spread the rest of
  the row evenly. The I/O filler step fills those sites with
  ``sg13g2_Filler200``. The floorplan stops (FLW-0807) if a supply pad
  abuts a pad or a corner.
* The west row now holds 34 pads and 11 fillers, so the die is 11 um
  taller: 1,941.60 by 3,371 um. The core keeps its place and size, and the
  11 um lie between the core and the north pads. The project's goal on the
  die area moves with it, and the locked limit of 6,600,000 um2 is kept.
* ``flow/pdn.tcl`` sets the two rings 5 um apart in place of 2 um.

On the other sides the even spread already left 18 to 47 um between pads,
so no filler was needed there, but their pads moved with the new offsets
and the taller die.

Ring DRC
--------

``make ring-drc`` runs the kit's main deck (``ihp-sg13g2.drc``) and its
maximal deck (``sg13g2_maximal.drc``), with the kit's switches, on the band
of pads, seal ring and core ring. The band is cut into one window a side,
375 um deep from the die edge. Every shape and instance that touches a
window or the 10 um beyond its inner edge is copied whole, and markers that
lie wholly beyond the inner edge are not judged, because shapes there can
miss their neighbours. A marker inside a lower cell is judged where some
placement of that cell reaches the window. The check fails on any judged
marker of a required rule. The kit's recommended rules are told apart by a
run of each deck on a one-shape layout with them off and on, and their
markers are listed but not judged. TM2.bR is read once more over the whole
die without shielding, and judged like a required rule. ``make signoff``
runs the check once, after both grades, since they share the GDS.

``make ring-drc-bad`` writes a row of four abutting pads (``IOPadIn``,
``IOPadVdd``, ``IOPadIOVdd``, ``IOPadIn``) and two 10 um TopMetal2 lines
2 um apart, and the check fails on it as it must:

.. code-block:: text

   FAIL ring drc: Cnt.b 328, TM2.bR 1, TV2.b 176
   the ring DRC failed on tests/cases/ring_bad.py's pad row with Cnt.b, TV2.b and TM2.bR, as it must

Runs
----

Run 82 is ``make ring-drc``'s script of 4d6159c on release 3.0's layout,
rebuilt from b0676af with the final DEF of run 76 (MD5 0c355654). It failed
on both faults, and on off-grid pins in the kit's SRAM cell
``RM_IHPSG13_1P_BLDRV``, which the east window's margin took in. Since
461f3ca those markers are not judged, because no placement of the cell
reaches a window.

.. code-block:: text

   ring drc: die TM2.bR without shielding: 2 markers
   FAIL ring drc: Cnt.b 82, TM2.bR 2, metal1_pin_Offgrid 24

The two TM2.bR markers are at (970.80, 347.38) and (970.80, 3013.04) um,
the middles of the gaps between the rings. The Cnt.b markers are at
y = 2,320 um between x = 227 and 237 um.

Run 83 is ``make layout`` with the mends of 7862453, and run 84 the
floorplan of the same commit with no site kept beside the supply pads
(``lappend required 0.0`` in ``flow/pads.tcl``), which stopped as it must:

.. code-block:: text

   [ERROR FLW-0807] supply pad u_pad_west_iovdd_0 abuts u_pad_afe0_data_5.u_pad

Run 83's ring DRC, with the script before it was committed (windows
365 um deep), passed with no marker of a required rule and none of TM2.bR
without shielding. Its final DEF has the MD5 b0d07eee, which run 85
rebuilt.

Run 85
------

Run 85 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` from
a clean checkout of 747503c with an empty ``HOME``, 139 minutes in all. It
rebuilt run 83's layout (the same final DEF MD5), signed it off under both
configurations and ran the project checks under each grade, all passing,
with the record renewed in ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2681 s
   SIGNOFF PASS maladeta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   project checks pass
   PASS  drc          3 of 3 items passed, 2243 s
   SIGNOFF PASS maladeta_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   project checks pass

The sign-off's DRC notes why it missed the two faults. It takes the kit's
cells as black boxes and does not count the markers at their edges:

.. code-block:: text

   black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ..., bondpad_70x70, sg13g2_Corner,
     sg13g2_Filler1000, sg13g2_Filler200, ..., sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn, ... (the kit's)
   not counted: 994 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)

Its last step, ``make ring-drc`` with the script of 747503c, failed on
16 off-grid pins in the SRAM cell ``RM_IHPSG13_1P_BLDRV`` (``FAIL ring drc:
metal1_pin_Offgrid 16``), so the ``make signoff`` ended with an error.
461f3ca judges no marker of a cell that no placement brings into a window,
and run 86 is ``make ring-drc`` of 7ccea06 on run 85's build:

.. code-block:: text

   ring drc: die TM2.bR without shielding: 0 markers
   ring drc: recommended rules, not judged: Pad.d1R 188, Pad.fR_M2 588, Pad.fR_M3 88, Pad.fR_M4 88, Pad.fR_M5 88,
     Pad.fR_TM1 88, Pad.fR_TM2 126, Pad.kR 1728
   PASS ring drc: 8 deck runs and TM2.bR without shielding, no marker of a required rule

.. image:: pad_ring_run85.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 76, 115.2 / 138.24 MHz
     - Run 85, 115.2 MHz
     - Run 85, 138.24 MHz
     - Target
   * - setup, functional, slow corner (ns)
     - +1.294 / +0.234
     - +1.296
     - +0.319
     - not negative
   * - setup, shift mode, slow corner (ns)
     - +3.714
     - +3.752
     - +3.752
     - not negative
   * - hold, functional / shift, fast corner (ns)
     - +0.069 / +0.069
     - +0.062 / +0.062
     - +0.062 / +0.062
     - not negative / at least +0.05
   * - insertion, slow / typical / fast (ns)
     - 2.895 / 1.893 / 1.307
     - 2.860 / 1.873 / 1.294
     - (same layout)
     - at most 3.5
   * - skew, slow / typical / fast (ns)
     - 0.467 / 0.393 / 0.329
     - 0.439 / 0.378 / 0.318
     - (same layout)
     - at most 0.6
   * - SRAM tap margin, slow / typical / fast (ns)
     - +0.090 / +0.103 / +0.090
     - +0.083 / +0.080 / +0.070
     - (same layout)
     - not negative
   * - hold cells (um2)
     - 5,178
     - 4,834
     - (same layout)
     - at most 16,000
   * - function's cell area, spares (um2)
     - 853,831, 12,962
     - 853,361, 12,962
     - (same layout)
     - at most 860,000, 2%
   * - power (mW)
     - 37.74 / 45.27
     - 37.97
     - 45.54
     - at most 39.6 / 47.5
   * - IR drop (%)
     - 0.338 / 0.405
     - 0.320
     - 0.384
     - at most 3
   * - A-scan latency, worst (core cycles)
     - 20.5 / 19.3
     - 20.5
     - 19.3
     - at most 24
   * - coverage, lines / branches (%)
     - 99.2 / 95.7, 99.2 / 95.8
     - 99.2 / 95.7
     - 99.2 / 95.8
     - at least 90
   * - mutants, all / control (%)
     - 100 / 90
     - 100 / 90
     - 100 / 90
     - survivors get better tests
   * - die (um2)
     - 6,523,776
     - 6,545,133.6
     - (same die)
     - at most 6,600,000

The core's content is release 3.0's, and only the pads' nets and the
north ring's place differ, so the layout moved by the router's own choices:
hold in both modes fell by 7 ps to +0.062 ns, still over the 0.05 ns goal,
and the fast grade's setup gained 85 ps. Mutants 97 and 102 survive in both
configurations, the same changes as run 76's. Run 87 is ``.ci/run`` on a
clean clone of 461f3ca with an empty ``HOME``: rc 0 after 590 s.

Open
----

* The kit's recommended rules, which the ring DRC lists and does not judge,
  still have markers in the pad band (run 86). The counts are summed over
  the four windows, so a corner's pads count twice, and a marker inside a
  lower cell counts once for each variant of that cell:

  * Pad.fR_M1 to Pad.fR_TM2: where a bond pad meets its I/O cell, its
    metal leaves the passivation opening for less than the recommended
    7 um. The sign-off also finds these, inside the kit's cells, and does
    not count them.
  * Pad.kR: TopVia2 under the passivation opening, inside the kit's bond
    pad cell that the platform's ``bondpad_70x70`` places.
  * Pad.d1R: a bond pad within the recommended 11.2 um of its I/O cell's
    Activ.

  Each comes from the kit's pad and bond pad cells as the platform places
  them, and none was changed.
* The ring DRC judges the band of pads, seal ring and core ring alone. The
  sign-off's DRC reads the core, but neither reads inside the SRAMs.
* The kit's deck never fires on TM2.bR. The ring DRC's own reading without
  shielding stands in for it over the whole die.
* The die is 11 um taller than release 3.0's, and 78 of the 80 bond pads
  have moved, by up to 15 um, so a package substrate drawn for release 3.0
  does not fit this die. The board order is unchanged.
* No release run and no hand-off were made on this layout.
* The listed misses of release 3.0 stand (run record Release 3.0, section
  Open).
