Runs
====

Timing is the worst slack at the slow corner for setup and at the fast
corner for hold, in the functional mode, as the flow estimated it after
placement and the tree and as sign-off read it after routing. Area is the
cell area without fill cells, and utilization counts cells and SRAMs over
the core. Each record gives the details.

===  =======  =========  ==============  ========  ========  =========  ========  ===  =====  ===========  =======================
Run  Entries  Core (um)  Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Util.  Cells (um2)  Record
===  =======  =========  ==============  ========  ========  =========  ========  ===  =====  ===========  =======================
1    32       1,152.00   placement       -1.00     -7.53                                                   ``place_repair.rst``
2    32       1,152.00   placement       +0.23     0.00                                                    ``place_repair.rst``
3    27       1,157.28   placement       -0.59     -0.59                                                   ``place_repair.rst``
4    27       1,157.28   placement       +0.46     0.00                                                    ``place_repair.rst``
5    27       1,161.60   placement       -0.15     -1.60                                                   ``place_repair.rst``
6    27       1,161.60   placement       +0.48     0.00                                54.1%  811,077      ``place_repair.rst``
7    27       1,161.60   tree (trial)    -1.52     -13.30    -0.03                                         ``clock_tree.rst``
8    27       1,161.60   tree (trial)    0.00      0.00      -0.91                                         ``clock_tree.rst``
9    27       1,161.60   tree (trial)    +0.35     0.00      +0.10                                         ``clock_tree.rst``
10   27       1,231.20   detailed route                                 646       0                        ``route_overflow.rst``
11   27       1,231.20   detailed route                                 646       0                        ``route_overflow.rst``
12   27       1,231.20   detailed route                                 494       0                        ``route_overflow.rst``
13   27       1,231.20   detailed route                                 4         0                        ``route_overflow.rst``
14   27       1,231.20   detailed route                                 2         0                        ``route_overflow.rst``
15   27       1,231.20   GDS             +0.96     0.00      -0.041     2         0    52.8%  868,403      ``first_full_pass.rst``
16   27       1,226.40   ECO             -0.56     -0.85     (flow)     2         0                        ``eco.rst``
17   27       1,226.40   GDS             -0.31     -0.31     -0.001     2         0                        ``eco.rst``
18   27       1,226.40   GDS             met       0.00      -0.015     2         0    52.9%  865,266      ``eco.rst``
19   27       1,224.00   GDS             -0.27     -0.27     met        0         0                        ``eco.rst``
20   27       1,224.00   ECO             -0.34     -0.34     (flow)     0         0                        ``eco.rst``
21   27       1,224.00   GDS             -0.14     -0.14     met        0         0                        ``eco.rst``
22   27       1,224.00   GDS             met       0.00      met        0         0    53.5%  880,481      ``eco.rst``
23   27       1,224.00   GDS             +1.50     0.00      met                       53.7%  887,784      ``first_signoff.rst``
24   27       1,240.32   GDS             +0.55     0.00      met        20        0    53.1%  891,984      ``first_signoff.rst``
25   27       1,240.32   GDS             +0.55     0.00      met        20        0    53.1%  891,984      ``first_signoff.rst``
26   27       1,240.32   detailed route  +0.91     0.00      +0.10      0         0                        ``closure.rst``
27   27       1,240.32   detailed route  +1.09     0.00      +0.10      0         0                        ``closure.rst``
28   27       1,240.32   detailed route  +1.09     0.00      +0.10      0         0                        ``closure.rst``
29   27       1,240.32   GDS             +1.35     0.00      +0.087     0         0    52.7%  880,071      ``closure.rst``
30   27       1,240.32   GDS             +1.35     0.00      +0.087     0         0    52.7%  880,071      ``closure.rst``
31   27       1,240.32   GDS             +1.35     0.00      +0.087     0         0    52.7%  880,071      ``closure.rst``
32   27       1,240.32   release         +1.35     0.00      +0.087     0         0    52.7%  880,071      ``release_1_0.rst``
33   27       1,216.32   ECO             (flow)    (flow)    (flow)                                         ``release_1_1.rst``
34   27       1,216.32   GDS             +0.20     0.00      -0.329                           874,621      ``release_1_1.rst``
35a  27       1,216.32   ECO             (flow)    (flow)    (flow)                                         ``release_1_1.rst``
35b  27       1,216.32   GDS             +0.17     0.00      -0.125                           844,534      ``release_1_1.rst``
35c  27       1,216.32   GDS             +0.17     0.00      -0.079                                         ``release_1_1.rst``
35d  27       1,216.32   GDS             +0.88     0.00      +0.055                    52.7%  844,191      ``release_1_1.rst``
35e  27       1,216.32   GDS             +0.16     0.00      +0.060                    52.7%  844,436      ``release_1_1.rst``
36a  27       1,216.32   GDS             +0.15     0.00      -0.028                                         ``release_1_1.rst``
36   27       1,216.32   GDS             +0.18     0.00      +0.040                    52.7%  844,451      ``release_1_1.rst``
37   27       1,216.32   GDS             +0.06     0.00      +0.060                                         ``release_1_1.rst``
38   27       1,216.32   GDS             +0.06     0.00      +0.060     1         0    52.7%  844,465      ``release_1_1.rst``
39   27       1,216.32   release         +0.06     0.00      +0.060     1         0    52.7%  844,465      ``release_1_1.rst``
40   27       1,216.32   GDS             +1.08     0.00      +0.062                           852,327      ``release_1_1.rst``
41   27       1,216.32   GDS             +0.94     0.00      +0.035                           843,877      ``release_1_1.rst``
42   27       1,216.32   GDS             -0.23     -0.23     +0.158                           865,565      ``release_1_1.rst``
43   27       1,216.32   GDS             -0.63     -1.31     +0.121                           852,204      ``release_1_1.rst``
44   27       1,216.32   ECO             (flow)    (flow)    (flow)                                         ``release_1_1.rst``
45   27       1,216.32   GDS             +0.93     0.00      +0.052                           844,500      ``release_1_1.rst``
46   27       1,216.32   GDS             +0.93     0.00      +0.085                           844,630      ``release_1_1.rst``
47   27       1,216.32   GDS             +0.93     0.00      +0.085     2         0    52.7%  844,630      ``release_1_1.rst``
48   27       1,216.32   release         +0.93     0.00      +0.085     2         0    52.7%  844,630      ``release_1_1.rst``
49   27       1,216.32   ECO 1, GDS      +0.93     0.00      +0.086               0    52.7%  845,764      ``eco1.rst``
50   27       1,216.32   ECO 1, GDS      +0.93     0.00      +0.086               0    52.7%  845,764      ``eco1.rst``
51   27       1,216.32   ECO 1, release  +0.93     0.00      +0.086               0    52.7%  845,764      ``eco1.rst``
52   27       1,221.60   GDS             +1.30     0.00      +0.236               0    53.5%  877,654      ``release_2_0.rst``
53   27       1,221.60   GDS             (flow)              (flow)                              875,227      ``release_2_0.rst``
54   27       1,221.60   GDS             +1.10     0.00      +0.084                    53.0%  861,223      ``release_2_0.rst``
55   27       1,221.60   GDS             +1.10     0.00      +0.084               0    53.0%  861,223      ``release_2_0.rst``
56   27       1,221.60   release         +1.10     0.00      +0.084               0    53.0%  861,223      ``release_2_0.rst``
57   27       1,221.60   ECO 2, GDS      (flow)              (flow)               0    53.0%  861,223      ``release_2_1.rst``
58   27       1,221.60   ECO 2, GDS      +1.10     0.00      +0.084               0    53.0%  861,223      ``release_2_1.rst``
59   27       1,221.60   ECO 2, GDS                                               0    53.0%  861,223      ``release_2_1.rst``
60   27       1,221.60   ECO 2, GDS      +1.10     0.00      +0.084               0    53.0%  861,223      ``release_2_1.rst``
61   27       1,221.60   ECO 2, release  +1.10     0.00      +0.084               0    53.0%  861,223      ``release_2_1.rst``
62   27       1,221.60   fast grade      -0.30     -1.86     +0.084                    53.0%  861,223      ``fast_grade.rst``
63   27       1,221.60   ECO 2, GDS      +1.10     0.00      +0.084               0    53.0%  861,223      ``fast_grade.rst``
64   27       1,221.60   GDS, fast       +0.34     0.00      +0.053                                         ``release_3_0.rst``
65   27       1,221.60   GDS, fast       +0.23     0.00      +0.056                                         ``release_3_0.rst``
66   27       1,221.60   sign-off        +0.23     0.00      +0.056                    53.3%  870,874      ``release_3_0.rst``
67   27       1,221.60   GDS, fast       +0.02     0.00      +0.053                                         ``release_3_0.rst``
68   27       1,221.60   sign-off, fast  +0.02     0.00      +0.053                    53.3%  870,914      ``release_3_0.rst``
69                       CI                                                                                ``release_3_0.rst``
70   27       1,221.60   GDS, fast       +0.02     0.00      +0.058                    53.3%  871,175      ``release_3_0.rst``
71   27       1,221.60   sign-off, fast  +0.02     0.00      +0.058                    53.3%  871,175      ``release_3_0.rst``
73   27       1,221.60   GDS, fast       +0.23     0.00      +0.046                                         ``release_3_0.rst``
74   27       1,221.60   GDS, fast       +0.23     0.00      +0.069                                         ``release_3_0.rst``
75   27       1,221.60   GDS, taps                                                                          ``release_3_0.rst``
76   27       1,221.60   sign-off, both  +0.23     0.00      +0.069               0    53.1%  866,793      ``release_3_0.rst``
77                       CI                                                                                ``release_3_0.rst``
78                       release                                                                           ``release_3_0.rst``
79                       release, fast                                                                     ``release_3_0.rst``
80                       hand-off                                                                          ``release_3_0.rst``
81                       slack gap                                                                         ``release_3_0.rst``
82                       ring DRC                                                                          ``pad_ring.rst``
83   27       1,221.60   GDS, pad ring                                                                     ``pad_ring.rst``
84                       floorplan                                                                         ``pad_ring.rst``
85   27       1,221.60   sign-off, both  +0.32     0.00      +0.062               0    53.1%  866,323      ``pad_ring.rst``
86                       ring DRC                                                                          ``pad_ring.rst``
87                       CI                                                                                ``pad_ring.rst``
===  =======  =========  ==============  ========  ========  =========  ========  ===  =====  ===========  =======================

Runs 7 to 9 are trials of the tree on the placement of run 6, timed on
estimated wires before the repair after the tree (7, 8) and after it (9).
Runs 15 on are timed by sign-off's ``slack`` check on the final DEF, except
16 and 20, which only the flow's own extraction read. DRC is the router's
count after detailed routing. From run 23 on, the overflow is that of the
global route's final congestion report (not kept for run 23). Run 24 is the
first whole sign-off run on the final layout, and run 25 the first
``make signoff`` from a clean checkout, recorded in ``signoff.csv``. Runs 26
to 28 are timed by the flow after the tree, 29 and 30 by sign-off's
``slack`` check; 30 differs from 29 in its fill alone. Run 31 is the
``make signoff`` from a clean checkout that ended ``SIGNOFF PASS``, recorded
in ``signoff.csv``, and run 32 the release run on its build. Runs 33 to 37
are release 1.1's layouts, each timed by sign-off's ``slack`` check except
33 and 35a, which only the ECO's logs judged; the letters mark trials on
one build. Run 38 is release 1.1's ``make signoff`` from a clean checkout,
recorded in ``signoff.csv``, and run 39 the release run on its build. From
run 38 the global route ends with one gcell edge on Metal4 over its
adjusted capacity by one track, which detailed routing cleared. Runs 40
to 46 are the layouts that closed release 1.1's skew miss, each timed by
sign-off's ``slack`` check except 44, which only the ECO's logs and the
hold-area check judged. Run 47 is the ``make signoff`` from a clean
checkout of 3a26236, recorded in ``signoff.csv``, and run 48 the release
run on its build; its global route ends with 2 gcell edges over capacity by
one track each, which detailed routing cleared. Runs 49 to 51 are release 1.2, ECO 1 on the routed
database of release 1.1. Run 49 is the first ECO layout, judged by the
ECO's sign-off without its function group, and run 50 the ``make signoff``
from a clean checkout that built and signed off release 1.1 and then ECO
1, recorded in ``signoff.csv``; its ECO layout is the same file as run 49's.
Run 51 is the ECO configuration's release run on run 50's build. The ECO's
global route is incremental and leaves no overflow report of its own.
Runs 52 to 56 are release 2.0, with the spare islands in the base layers;
their cell area holds the spares. Run 52 is the first whole sign-off of the
respin, with the ECO's hold rounds as in release 1.1. Run 53 was judged by
its ECO logs and the hold-area check alone, and run 54 by sign-off's
``slack`` and ``electrical`` checks and the hold-area and utilization
checks. Run 55 is the ``make signoff`` from a clean checkout of b6461d6,
recorded in ``signoff.csv``, and run 56 the release run on its build. Their
global routes left no overflow report in the record.
Runs 57 to 61 are release 2.1, ECO 2 on the routed database of release
2.0, whose cells it does not change. Run 57 is the first ECO layout, with
its metal fill drawn again on every layer, judged by the GDS comparison and
the sign-off's ``frozen``, ``equiv`` and ``rtl`` checks. Run 58 keeps
release 2.0's fill, and the sign-off without its function group found 47
fill spacings in DRC. Run 59 is the same routing with the fill mended,
judged by the sign-off's ``drc`` check alone. Run 60 is the ``make signoff``
from a clean checkout, which rebuilt release 2.0 equal to run 55 and signed
off both, recorded in ``signoff.csv``, and run 61 the ECO configuration's
release run on its build. The ECO's routes are incremental and leave no
overflow report.
Run 62 timed release 2.0's final layout, rebuilt equal to run 55, under the
fast grade's configuration ``maladeta_fast`` with the sign-off's timing
group alone (``make fast-timing``). Its figures are at 7.233 ns. The
bench's two grades are recorded in ``fast_grade_bench.rst``, and the ports
in the router's timing sessions in ``port_timing.rst``; neither is a layout
run.
Run 63 is the ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of df7ef43, with the bench for either grade. It rebuilt release 2.0 equal
to run 55, signed off both releases again (``SIGNOFF PASS maladeta: 29
passed``, ``SIGNOFF PASS maladeta_eco2: 30 passed``, goals 13 of 13), and
its figures equal run 60's.
Runs 64 on are the respin, release 3.0, one layout repaired at the fast
grade's periods and signed off at both. Their timing in the table is at
7.233 ns, from the sign-off's timing group; the record gives both grades.
Run 64 has release 2.1's RTL and run 65 the three RTL changes of the plan.
Run 66 is the whole sign-off of run 65's layout under ``maladeta``, with
the project checks.
Run 67 is run 65's flow with the unit-drive copies joined to the supply nets
at placement, and run 68 its whole sign-off under ``maladeta_fast``. Run 69
is CI's timing on a clean clone after ``make ci`` was cut to four parts, not
a layout run. Run 70 adds the ECO step that levels the clocks of run 62's
groups to run 67's route, timed by the sign-off's timing, bench, power and
IR checks and the project checks under each grade.
Run 71 is the whole sign-off of run 70's layout under ``maladeta_fast``,
stopped with its ``drc`` check still running, and run 72 the sign-off's
coverage and mutant checks alone under ``maladeta``, not a layout run.
Runs 73 and 74 add the four RTL mends and the delay-line taps by row, run
74 with the larger shift-mode hold margin. Run 75 is two layouts of the RTL
of 680aa1c that compare the tree scripts before and after the taps' change,
read by the project's clock report alone. Run 76 is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of b041016, which rebuilt run
74's layout and signed it off under both configurations, and run 77 is CI
on a clean clone. Runs 78 and 79 are the release runs of the two
configurations on run 76's build, run 80 its hand-off and run 81 its slack
gap.
Runs 82 to 87 mend the pad ring and the core ring after release 3.0. Run 82
is the ring DRC on release 3.0's layout, run 83 the layout with the I/O
fillers beside the supply pads and the wider core ring, and run 84 a
floorplan with the fillers taken out, which stops as it must. Run 85 is
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 747503c,
which rebuilt run 83's layout and signed it off under both configurations,
run 86 the ring DRC on its build and run 87 CI on a clean clone.
