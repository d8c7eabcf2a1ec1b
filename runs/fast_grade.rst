Fast grade gap
==============

Run 62 timed release 2.0's final layout under the fast grade's sign-off
configuration. The layout is the one that ``make layout`` rebuilt from
commit d6813ba, whose final DEF and netlist match run 55's SHA-256 (``make
eco2-base-match``). The sign-off's timing group ran on it with its own
extraction, ``signoff run signoff/maladeta_fast.toml --only timing -j 4``
with its own ``--out`` (``make fast-timing`` makes the same run). The
sign-off read ``period_ns=7.233`` and the AFE clocks at 21.699 ns from the
constraints with ``GRADE`` set to ``fast``. The standard grade's figures
below come from ``--only slack`` on the same layout under ``maladeta``.

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 225 s
           fail setup/func/slow_1p08V_125C: -0.29981 ns (at least 0), u_core/u_run_table/merge_set[4]$_DFFE_PN0P_/Q to u_core/u_run_table/bus[7]$_DFFE_PP_/D; 15 of 17331 endpoints miss, by 1.861 ns in all
   PASS  constrained  19 of 19 items passed, 340 s
   PASS  sdc          25 of 25 items passed, 340 s
   SIGNOFF FAIL maladeta_fast (not signed off): 7 passed; failed: slack; not run: ...

Corners, parasitics, clocks, electrical, sdc, constrained and exceptions
passed. Only setup in the functional mode at the slow corner fails.

Slack by mode and corner
------------------------

=====  ======  ===================  ==========  ============  ===================
Mode   Corner  Setup WNS, standard  Setup WNS,  Setup TNS,    Hold WNS,
               grade (ns)           fast (ns)   fast (ns)     both grades (ns)
=====  ======  ===================  ==========  ============  ===================
func   slow    +1.100               -0.300      -1.861 (15)   +0.290
func   typ     +2.231               +1.507      0             +0.172
func   fast    +2.878               +2.154      0             +0.084
shift  slow    +3.858               +3.858      0             +0.226
shift  typ     +3.905               +3.905      0             +0.122
shift  fast    +3.902               +3.902      0             +0.063
=====  ======  ===================  ==========  ============  ===================

The count of failing ends is in brackets. Hold is the same to the ps in
both grades, in every mode at every corner, because a hold check compares
two edges of one clock and no period enters it. The worst functional setup
of the standard grade is ``tdo``'s (+1.100 ns), whose budget is 40% of the
TCK period, so the core's own margin is not visible in that figure. At the
fast grade the core's paths lose exactly the 1.447 ns of the period, and
``tdo`` keeps its +1.100 ns.

Ports at the fast grade
-----------------------

The sign-off's port checks passed. ``make fast-gap`` read each port's worst
path at the slow corner in the functional mode, with the sign-off's
netlist and SPEF.

==============================  ============  ===========
Ports                           Setup (ns)    Hold (ns)
==============================  ============  ===========
``afe0_data``, ``afe0_frame``   +1.760        +0.659
``afe1_data``, ``afe1_frame``   +1.861        +0.843
host port outputs               +3.029        +0.551
``tdo``                         +1.100        +55.728
``tms``, ``tdi``                +52.331       +1.832
``fire``, ``law``, ``alarm``    +1.692        none
``enc_a``, ``enc_b``            +2.227        none
``rst_n``, ``trst_n``           +3.443        none
==============================  ============  ===========

The host port outputs (``out_data``, ``out_valid``, ``out_frame`` and ``irq``) read +3.029 ns of setup at the slow corner and their hold
+0.551 ns. The sign-off read their hold at +1.557 ns at the fast corner and
their setup at +2.995 ns. These match the plan's estimates of +3.03 ns and
+0.55 ns (Maladeta-UFD chip plan, section Fast grade). The outputs bounded
to one core period (``fire``, ``law`` and ``alarm``) keep +1.692 ns.

Failing paths
-------------

``make fast-gap`` lists every setup end within 0.3 ns of failing (144 ends)
and groups them by the registers at each side. Its figures for the worst
path equal the sign-off's: -0.2998 ns worst and -1.861 ns in all over 15
ends. The skew column is the capture clock's arrival less the launch
clock's, with the reconvergence credit. The distance is from launch to
capture register, in a straight Manhattan line.

.. code-block:: text

   group  ends  failing  worst  total  skew  data  buffers  levels  distance  sram  worst stage
   run_table:u_core/u_run_table/merge_set[*] -> run_table:u_core/u_run_table/bus[*]
            51        3  -0.300  -0.490  -0.289  6.666  1.817      19       560    no  1.264 sg13g2_o21ai_1 u_core/u_run_table/_17293_
   run_table:u_core/u_run_table/ind_word[*] -> history:u_core/u_history/lane_marks[*]
             8        8  -0.219  -1.123  -0.287  6.574  1.208      24       659    no  0.666 sg13g2_a21oi_2 u_core/u_history/_2980_
   tvg:u_core/u_tvg/magnitude2[*] -> tvg:u_core/u_tvg/level3[*]
             4        4  -0.114  -0.247  -0.284  6.479  0.707      38       208    no  0.332 sg13g2_xor2_1 u_core/u_tvg/_2090_

Three groups hold all 15 failing ends. Each is a single-cycle path of
about 6.5 ns of data, and in each the launch register hangs on a clock
branch that arrives about 0.42 ns after the capture register's, of which
0.11 to 0.13 ns comes back as reconvergence credit.

================================  =====  =========  ==========================================
Group                             Ends   WNS / TNS  Cause
================================  =====  =========  ==========================================
run table merge select to         3      -0.300 /   fanout tree: the decoded select drives 5
``bus``                                  -0.490     loads from an ``o21ai_1`` (1.264 ns), then
                                                    a tree of 6 buffers (1.817 ns). Clock
                                                    latency -0.289 ns. 560 um.
run table ``ind_word`` to         8      -0.219 /   wire across the die and depth: 659 um from
history ``lane_marks``                   -1.123     the run table to the history unit (0.721 ns
                                                    clock-to-output into its load and a 0.370 ns
                                                    buffer), then 24 levels of mark logic. Clock
                                                    latency -0.287 ns.
``tvg`` gain multiplier, product  4      -0.114 /   the gain multiplier: 38 levels of partial
to ``level3``                            -0.247     products and carry in one cycle. Clock
                                                    latency -0.284 ns.
================================  =====  =========  ==========================================

No SRAM path fails. Each SRAM type's worst read into the logic and worst
path into its pins at the fast grade, slow corner:

=================  ======  ==========  ============  ==========================================
Type               Count   Read (ns)   Inputs (ns)   Worst read
=================  ======  ==========  ============  ==========================================
256x32             4       +0.943      +0.380        delay line RAM 2 to the beamformer
512x64             4       +0.171      +2.018        history bank 1 to its capture register
512x16             1       +0.403      +2.598        law table
=================  ======  ==========  ============  ==========================================

The history read crosses 1,032 um to its capture register and gains
0.785 ns from the early tap of the bank's clock. The delay lines' address
inputs keep +0.380 ns. Both rest on the tap positions that the clock plan
chose, which the respin must keep (Maladeta-UFD chip plan, section Fast
grade, review row F1).

The worst path, as the timer reports it (clock paths shortened):

.. code-block:: text

        0.002    3.136 ^ u_core/u_run_table/merge_set[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   5    0.407    3.543 v u_core/u_run_table/merge_set[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   3    0.490    4.735 v u_core/u_run_table/_17266_/Y (sg13g2_nand4_1)
   5    1.264    5.999 ^ u_core/u_run_table/_17293_/Y (sg13g2_o21ai_1)
   4    0.552    6.551 ^ u_core/u_run_table/load_slew59858/X (sg13g2_buf_2)
   6    0.243    7.816 ^ u_core/u_run_table/rebuffer63093/X (sg13g2_buf_2)
   1    0.771    9.486 ^ u_core/u_run_table/_19947_/Y (sg13g2_a221oi_1)
        0.000    9.802 ^ u_core/u_run_table/bus[7]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                 9.802   data arrival time
        0.004    9.948 ^ u_core/u_run_table/bus[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       -0.250    9.698   clock uncertainty
        0.132    9.830   clock reconvergence pessimism
       -0.328    9.502   library setup time
                -0.300   slack (VIOLATED)

The launch register sits on the ``corridor0`` branch, whose levelling taps
hold it to 3.136 ns, and the capture register on ``logic1`` at 2.715 ns.
Release 2.1's run record (section Clock tree) traced the same levelling
target to history bank 2's capture branch.

Fixes that the respin will make are in Maladeta-UFD chip plan, section Fast
grade, Respin fixes.

What was not checked
--------------------

* The near ends were grouped at the slow corner in the functional mode
  only. The other corners and the shift mode have no end within 1.5 ns.
* The sign-off's power and IR drop were not run at the fast grade. The
  plan's estimate stands (45.2 mW, 0.41%).
* The layout was repaired for 8.680 ns, so its repair stopped at that
  period's margins. The gains in the plan are estimates read off this
  layout and not a prediction of the respin's slack.

Both releases signed off again
------------------------------

Run 63 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
df7ef43, with an empty HOME, at 8 threads. It rebuilt release 2.0 with the
constraints that serve both grades and the ECO's hold repair with its new
setting at its default, and both came out equal to run 55:

.. code-block:: text

   SIGNOFF PASS maladeta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   project checks pass
   PASS  frozen       9 of 9 items passed, 247 s
   PASS  bench        18 of 18 items passed, 2662 s
   PASS  gatesim      24 of 24 items passed, 4502 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS maladeta_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS release 2.0 rebuilt: the final DEF and netlist equal run 55's

Its figures equal run 60's: setup +1.100 / +3.858 ns, hold +0.084 /
+0.063 ns, insertion 3.164 ns and skew 0.488 ns at the slow corner, 8,524
um2 of hold cells, 37.69 mW, 0.339% of IR drop, coverage 99.1 / 94.2% and
mutants 100 / 90% on the base, and ``runs/signoff.csv`` did not change.
The project checks of the ECO's layout were read back from the run's log
later: every one passed, with the same figures as run 60's, and the log ends
``project checks pass``. The GDS comparison that follows them had read both
files when the run was stopped, and printed no verdict (run record Release
2.1, section Run 63). ``make ci`` was not timed alone on a clean clone
after the change, because run 63 held the machine until the end of the
work.
