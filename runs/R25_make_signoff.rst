.. ===========================================================================
.. R25_make_signoff.rst
.. Both steppings rebuilt by make signoff, all four levels on one build
.. ===========================================================================

R25: both steppings rebuilt by make signoff, four levels on one build
=====================================================================

R23 signed off the A0 levels and R24 the A1 levels, each on its own build,
so no one build had been signed off at all four levels, and the A1 own
checks had not run on the build whose views are handed off. This run
rebuilt both steppings in an empty build folder and signed off the four
levels, with the own checks of both steppings, on that one build. The build
inputs are those of commit 347cca8 (R23's design sources; no RTL,
constraint or flow file changed since b11d423), and commits e8d3e37,
26526d9 and 8807b64, made while it ran, change none of them.

1 How it ran
============

``make signoff THREADS=8`` was started at 18:46 in the checkout, with the
build folder emptied by its first step:

===========================  =============  =======================================
Step                         Times          Result
===========================  =============  =======================================
build of both steppings and  18:46, 19:00   HANDOFF PASS, A0 and A1 (18 views each)
their hand-offs
lock guard                   19:00          LOCK PASS from the checkout and from
                                            the A1 tree
``tve_slice`` sign-off,      19:00, 19:59   SIGNOFF PASS, 28 passed
6 jobs
own checks of A0 and A1,     19:00, 20:11   as section 3; ``make`` exits 2 on the
beside it                                   clock report alone
``tve_top`` and              20:02, 20:14   killed, below
``tve_slice_a1``, side by
side, 6 jobs each
``tve_top`` sign-off,        20:16, 21:33   SIGNOFF PASS, 29 passed
10 jobs, alone
``tve_slice_a1`` sign-off,   21:34, 23:08   SIGNOFF PASS, 29 passed
10 jobs, alone
``tve_top_a1`` sign-off,     23:08, 00:36   SIGNOFF PASS, 30 passed
10 jobs, alone
===========================  =============  =======================================

At 20:14, twelve minutes into the second step of ``make signoff``, which
ran the A0 top's sign-off beside the A1 slice's, the machine had 1.2 GB of
its 47 GB left and the kernel killed the top's run (20.3 GB of its own; the
slice's run held 6.7 GB and its tools about 13 GB more). The A1 slice's run
and ``make signoff`` itself were then stopped, so that no two large runs
would share the memory again, and the last three levels were run by
``make signoff-LEVEL`` in the same build folder, one at a time
(``make signoff-LEVEL SIGNOFF_JOBS=10``): the A0 top, the A1 slice, the A1
top. Alone at 10 jobs the A0 top's run left at least 14.3 GB
free. Commit 8807b64 gives ``make signoff`` that order: after the A0 slice
and the own checks, each level runs alone. That schedule has not yet run
whole; the second half of the lock guard, which reads the four verdicts at
the end of ``make signoff``, did not run here, and each level's own lock
check passed (2 of 2 items).

2 The layouts against R23's and R24's
=====================================

Both pictures drawn by ``make pictures`` from this build are byte-equal to
the committed ones, which were drawn from R24's build, so two builds of
these sources in empty folders, on two machines, gave the same drawings.
R23's top picture differs from both in 1,218 pixels; R23's build is gone
and the layout it was drawn from was not found. The A0 flow figures, flat
timing and own-check figures of this build equal R23's and R24's to the
printed digit, and ``runs/signoff.csv``, which each A0 run rewrote with
``--record``, is unchanged byte for byte by both A0 runs: every figure that
sign-off records for the A0 slice and top equals the one recorded from R23's
runs (commit b11d423), among them the top's 664,337 um of wire, 10,721.1
um2 of cell area and 63,144 timed endpoints. The figures do not prove the
layouts equal, and which layout R23's picture shows is still not known.

3 Own checks
============

``make own-checks-all`` inside ``make signoff``, 4 threads (19:00 to
20:11):

===============================  ===============================================
Check                            Result, A0 and A1
===============================  ===============================================
scan shift, every chain          SCAN PASS, both levels of both steppings
X check with traffic             X PASS, RTL and netlists, both levels of both
                                 steppings, three reset lengths each
flat timing, SS and FF           FLAT PASS, ``registers 78309 clocked 78309``
                                 in each corner and mode, both steppings
equivalence, own script          EQUIVALENCE PASS, both levels of both
                                 steppings
handshake proof                  hold PASS, flush PASS, short claim refuted
flow gate                        FLOW GATE PASS, both levels
clock report                     CLOCKS FAIL, ring clock root only: 84.8 ps at
                                 SS, both tops (``signoff/pending``)
floorplan and scan targets       FLOORPLAN PASS, both levels
spare use, A1                    SPARE USE PASS, 21 (slice) and 23 (top)
A1 layout compare                A1 COMPARE PASS, both levels
layout XOR below V1              XOR PASS, both levels (empty)
spare map                        SPARE MAP PASS, both levels (1,560 and 2,280
                                 spare cells)
===============================  ===============================================

Flat timing (ps, TNS 0 throughout):

==========  ===============  ===============  ===============  ===============
Stepping    SS func          SS shift         FF func          FF shift
            setup / hold     setup / hold     setup / hold     setup / hold
==========  ===============  ===============  ===============  ===============
A0          +11.8 / +19.7    +97.2 / +19.7    +154.4 / +7.4    +376.3 / +7.4
A1          +5.6 / +18.6     +43.3 / +18.6    +152.8 / +5.8    +358.4 / +5.8
==========  ===============  ===============  ===============  ===============

A1 timing (``make a1-timing``), worst slack over the level and through the
ECO's nets, SS setup and FF hold (ps): slice +5.6 and +10.0 (ECO nets
+62.2 and +50.4), top +13.8 and +12.3 (ECO nets +21.5 and +43.0), TNS 0.

Clock tree slew (own report, SS / TT / FF, ps): slice 57.1 / 42.7 / 36.1,
A0 top core 59.5 / 52.0 / 48.5, A1 top core 59.6 / 52.0 / 48.5, ring root
84.8 / 58.7 / 45.6 at both tops. Floorplan: slice 62.69% starting
utilization, spares 2.79% and 15.85 um, SLVT 3.05%; top spares 4.01% and
16.81 um, SLVT 4.76%, channels 10.8 um.

4 Sign-off figures
==================

Setup and hold slack from each report, TNS 0 in every mode and corner (ps):

================  ================  ===================  ===================
Level, mode       SS setup / hold   TT setup / hold      FF setup / hold
================  ================  ===================  ===================
A0 slice, func    +17.1 / +29.6     +198.8 / +18.9       +239.4 / +10.5
A0 slice, shift   +9337.1 / +29.6   +9518.8 / +18.9      +9559.4 / +10.5
A0 top, func      +12.2 / +30.6     +98.5 / +18.5        +142.1 / +11.3
A0 top, shift     +105.4 / +30.6    +286.9 / +18.5       +379.5 / +11.3
A1 slice, func    +12.5 / +29.6     +198.7 / +18.9       +240.3 / +10.1
A1 slice, shift   +9332.5 / +29.6   +9518.7 / +18.9      +9560.3 / +10.1
A1 top, func      +11.3 / +30.6     +98.9 / +18.5        +142.1 / +11.3
A1 top, shift     +53.1 / +30.6     +254.7 / +18.5       +362.9 / +11.3
================  ================  ===================  ===================

A0 slice: static IR 0.538% (VDD) and 0.644% (VSS), power 65.59 mW
(workload, TT), lines and branches 100% and 100%, mutants 30 of 30 and 19
of 20, clock pin slew 29.6 ps at TT, port skew 5.8 ps at FF, DRC 0 markers
on the deck's fixed 55 of 275 windows, bench 1000 tokens per 1000 cycles,
148-cycle latency, revocation 3 cycles.

A0 top: static IR 0.994% (VDD) and 1.309% (VSS), power 329.7 mW, lines
98.5% and branches 97.9%, mutants 30 of 30 and 19 of 20, clock pin slew
38.1 ps at TT, core port skew 22.2 ps at SS, DRC 0 markers on the fixed
fifth of the windows, the same bench figures, and the levels check passed
on this build's A0 slice report.

A1 slice: the same IR, power, coverage, mutant, clock and bench figures as
the A0 slice; frozen 10 of 10 with 0 changes. Its FF setup reads +240.3 ps,
as in R23; R24's run read +264.0 ps on a build whose other figures were
the same, and that difference was not looked into. A1 top: the same IR,
power, coverage (98.5% and 97.9%), mutant and clock figures as the A0 top,
frozen 10 of 10, and the levels check passed on this build's A1 slice
report. ``runs/signoff.csv``, rewritten by both A1 runs, is unchanged
against R24's record too.

5 Not run or left open
======================

* The own clock report fails on the ring clock's root at both tops
  (``signoff/pending``), so the design is not signed off.
* ``make signoff`` did not run to its end (section 1): its new schedule
  and the check of the four verdicts at its end have not run.
* No release run was made on this build; DRC ran on sign-off's fixed fifth
  of each die's windows only.
* The A1 unit tests, the layout compare's and spare count's bad-input cases
  and the XOR's own test were not run again on this build.

6 Report excerpts
=================

The verdict lines of the four runs (``build/signoff_LEVEL.log``):

::

    SIGNOFF PASS tve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tve_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tve_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tve_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
