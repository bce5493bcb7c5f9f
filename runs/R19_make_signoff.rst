.. ===========================================================================
.. R19_make_signoff.rst
.. Both steppings from a new clone, every level run in one make signoff
.. ===========================================================================

R19: both steppings, one ``make signoff`` from a new clone
==========================================================

The repository at commit 2ccde22 was cloned into a new folder with an empty
build folder, and ``make signoff`` (THREADS=8) was started at 16:16. It
rebuilt A0 and A1 at both levels from RTL to GDS, with the A1 ECO, the
resynthesis of A1's RTL and the hand-off views of both steppings, by 16:27,
and then ran in the order of commit 2ccde22:

=========================  ===============  ==========================================
Step                       Time             Beside it
=========================  ===============  ==========================================
build of both steppings    16:16 to 16:27   (the hand-off of A0 and A1 included)
``tve_slice`` run          16:27 to 17:22   own checks of both steppings, 4 threads
``tve_top`` run            17:23 to 18:52   ``tve_slice_a1`` run, 17:23 to 19:03
``tve_top_a1`` run         19:03 to 21:00   ``tve_slice_a1`` release run, 19:12 to 20:59
=========================  ===============  ==========================================

No run was killed this time. The largest memory use seen was 38 GB of 47, in
the A0 top's run beside the A1 slice's. Beside ``make signoff``, and outside
it, the release runs of the two slices were started by hand in the same
build folder (``make release RELEASE_LEVELS=...``, section 2), one at a time,
the first beside the A0 slice's run and the own checks, the second beside
the A1 top's run.

The DEFs of this run equal, byte for byte, R17's of both A0 levels and of
the A1 slice (built at 4140882) and the A1 top of R18 (b3003e8), so the
figures of those three levels are R17's again.

1 Verdicts
==========

::

    SIGNOFF PASS tve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tve_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tve_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tve_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

``make signoff`` took 283 minutes and ended with an error, since the own
clock report fails at both tops (section 3); every level's run passed. The
A1 top's frozen check found no change outside its listed nets, its levels
check read the A1 slice's PASS of this build, and its equiv check proved the
layout equal to A1's resynthesized netlist. Its record is the first in
``runs/signoff.csv``.

2 Release runs
==============

``signoff run --release`` compares each figure with the recorded run in
``runs/signoff.csv``. Each ran with its own ``--out``::

    SIGNOFF PASS tve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed their record check (17 of 17 figures of ``tve_slice`` within
the bars) and judged coverage by the slice's own bench alone (100% of lines
and branches), since an extra bench does not count at a release. The A0 top's release run was started by hand at 21:02, after ``make
signoff`` had ended, in the same build folder, and ended in the verdict
above at 22:32. The A1 top's release run was started the next day at 23:05
in the same build folder and was killed by the kernel for want of memory at
23:29 (25.6 GB of its own), when the A1 slice's run of R20 and a clock report
of R20's A1 top ran beside it. It was not started again on R19's layout,
since R20 replaces that layout (``runs/R20_a1_clock_spacing.rst``).

3 Own checks
============

===============================  ============================================  =============================================
Check                            A0                                            A1
===============================  ============================================  =============================================
scan shift, every chain          6 chains at the top, 1 in the slice,          SCAN PASS, both levels
                                 256 bits each, none wrong
X check, RTL and netlists        X PASS, both levels                           X PASS, both levels
flat timing, SS and FF           FLAT PASS                                     FLAT PASS
equivalence, own script          both levels                                   both levels
flow gate                        both levels                                   n/a
clock report, SS / TT / FF       slice 57.1 / 42.7 / 36.1 ps;                  slice the same; top core clock 61.8 ps at SS
                                 top ring root 90.1 / 62.2 ps (FAIL),          (FAIL), ring root as in A0 (FAIL), FF 52.9 ps
                                 FF 49.5 ps
floorplan and scan targets       FLOORPLAN PASS, both levels                   n/a
spare use, limit 30              n/a                                           21 (slice) and 26 (top)
layout XOR below V1              n/a                                           XOR PASS, empty at both levels
A1 layout compare                n/a                                           A1 COMPARE PASS, both levels
spare map against the layouts    n/a                                           SPARE MAP PASS, both levels
hand-off manifest                HANDOFF PASS, 18 views                        HANDOFF PASS, 18 views
===============================  ============================================  =============================================

Flat timing of A0: SS func setup +11.8 ps and hold +26.6 ps, SS shift setup
+93.2 ps, FF func setup +153.0 ps and hold +8.9 ps, FF shift hold +9.3 ps,
TNS 0 throughout. A1: SS func setup +5.6 ps, SS shift +70.1 ps, FF func
hold +10.3 ps, FF shift hold +10.9 ps. Floorplan: slice spares 2.79% and
15.85 um, top 3.97% and 16.81 um, SLVT 3.05% and 3.44%.

The clock report fails at both tops on the ring clock's root input (run R15,
``signoff/pending``), and at the A1 top also on the core clock: the input of
``clkbuf_4_1__f_core_clk`` reads 61.8 ps at SS against 57.9 ps in A0 and
the project's 60 ps (TT and FF pass). Its net, ``clknet_3_1_0_core_clk``,
runs on M6 at y = 31.9 to 32.5 um between x = 320 and 392 um, where the
ECO's set-input repeaters stand (run R18), and its capacitance rose from
18.2 to 19.6 fF. The routing session holds A0's nets as special wires, so
the router keeps the layer's least spacing to them and not the clock net's
double-spacing rule. Sign-off's clocks check, which judges the clock pins at
TT, passes at the A1 top (35.4 ps at the registers' clock pins).

A fix was built by hand after this run had built its layouts (commit
adeff1c): each held net with a wider rule gets routing blockages as wide as
the rule's extra spacing around its wires, in the routing session only and
removed before the marker check. On the A1 top the blockage session rebuilt
in 3.5 minutes with 0 router markers and the A1 slice's DEF unchanged, and
the flow's own timer at SS read 58.0 ps at that buffer, +14.9 ps on the set
path and +7.5 ps worst setup; sign-off's frozen check passed with three
fewer nets in its list. A whole A1 run of that layout needs the A1 slice's
run again too, since the slice's GDS is streamed anew with a new date in its
header and the top's levels check compares the GDS, so the change was taken
back (commit fa2b8cf) and stands in ``signoff/pending`` with the ring clock.

4 A1 timing
===========

``make a1-timing`` on the layouts of this run (worst slack, and the worst
through the ECO's nets, ps):

================  =================  =================  =======================
Level, corner     A0 setup / hold    A1 setup / hold    ECO nets setup / hold
================  =================  =================  =======================
slice, SS func    +11.8 / +29.7      +5.6 / +29.7       +62.2 / +113.8
slice, FF func    +238.7 / +10.0     +238.5 / +10.0     +368.2 / +50.4
top, SS func      +7.2 / +33.2       +9.3 / +33.2       +19.2 / +82.7
top, SS shift     +93.2 / +33.2      +70.1 / +33.2      +70.1 / +82.7
top, FF func      +143.2 / +12.3     +144.0 / +12.3     +304.2 / +40.5
================  =================  =================  =======================

5 Sign-off figures
==================

Setup and hold slack from each level's report, TNS 0 in every mode and
corner (ps):

==============  ================  ===================  ===================
Level, mode     SS setup / hold   TT setup / hold      FF setup / hold
==============  ================  ===================  ===================
slice, func     +17.1 / +29.6     +198.8 / +18.9       +239.4 / +10.5
slice, shift    +9337 / +29.6     +9519 / +18.9        +9559 / +10.5
A1 slice, func  +12.5 / +29.6     +198.7 / +18.9       +240.3 / +10.1
A1 slice, shft  +9333 / +29.6     +9519 / +18.9        +9560 / +10.1
top, func       +4.4 / +32.6      +94.0 / +19.9        +142.8 / +11.6
top, shift      +100.3 / +32.6    +280.4 / +19.9       +370.1 / +11.6
A1 top, func    +6.9 / +32.6      +94.6 / +19.9        +143.1 / +11.6
A1 top, shift   +79.4 / +32.6     +272.3 / +19.9       +369.8 / +11.6
==============  ================  ===================  ===================

Other figures of the same reports (the worst revocation count was 3 core
cycles at each level):

=============================  ================  ================  ================  ================
Figure                         slice             A1 slice          top               A1 top
=============================  ================  ================  ================  ================
static IR, VDD / VSS           0.538% / 0.644%   0.538% / 0.644%   0.955% / 1.317%   0.955% / 1.317%
power (workload, TT)           65.6 mW           65.6 mW           329.1 mW          329.1 mW
lines / branches covered       100% / 100%       100% / 100%       98.5% / 97.9%     98.5% / 97.9%
mutants, all / control         100% / 95%        100% / 95%        100% / 95%        100% / 95%
clock pin slew at TT           29.6 ps           29.6 ps           35.4 ps           35.4 ps
bench: per kcycle, latency     1000, 148         1000, 148         1000, 148         1000, 148
DRC markers                    0                 0                 0                 0
=============================  ================  ================  ================  ================
