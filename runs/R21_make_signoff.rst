.. ===========================================================================
.. R21_make_signoff.rst
.. Both steppings from a new clone at c05b02c, every level in one make signoff
.. ===========================================================================

R21: both steppings, one ``make signoff`` from a new clone at c05b02c
======================================================================

Run R20 signed off stepping A1 on the layout of commit 6117742 (the clock
nets' spacing held in the ECO's routing session), but in the working build
folder on R19's A0 databases. This run takes that commit's layouts through
one ``make signoff`` from a new clone: the repository at commit c05b02c
(whose flow, RTL, patches and configurations are those of 6117742) was
cloned into a new folder with an empty build folder, and ``make signoff``
(THREADS=8) was started at 06:53.

1 How it ran
============

=========================  ===============  ==============================================
Step                       Time             Beside it
=========================  ===============  ==============================================
build of both steppings    06:53 to 07:09   (the A1 ECO and the hand-off of A0 and A1)
``tve_slice`` run          07:09 to 08:12   own checks of both steppings, 07:09 to 08:13
``tve_top`` run            08:13 to 10:01   ``tve_slice_a1`` run, 08:13 to 10:11
``tve_top_a1`` run         10:14 to 13:00   ``tve_slice`` release run, 10:15 to 11:22;
                                            ``tve_slice_a1`` release run, 11:33 to 12:15
                                            (stopped, below)
=========================  ===============  ==============================================

The DEFs of all four levels equal, byte for byte, those of R19 (both A0
levels and the A1 slice) and R20 (the A1 top), so each level's figures are
those runs' figures again, and sign-off's record of each level
(``runs/signoff.csv``) was written again with the same values.

The lock check was not applicable in three of the four runs. Sign-off looks
for the specification's lock beside the folder where a run starts, and the
new clone's folder had none until 08:25, after the A0 slice's run had ended
and the A0 top's and A1 slice's runs had passed that check as not
applicable; the A1 top's run, started at 10:14 with the lock in place,
compared it (``PASS lock``). ``make signoff`` did not notice, since it
counted ``SIGNOFF PASS`` lines only. The lock check alone was then run at
each level with its own ``--out`` (``signoff run ... --only lock``, 08:27),
and passed at all four: the configurations' limits equal the lock. Commit
99b57a4 makes ``make signoff`` stop after the build when ``signoff lock``
finds no lock from the checkout or the A1 tree, and fail when any level's
verdict lists the lock check as not applicable; that guard was seen to fail
on a folder without a lock and on this run's A0 slice verdict, and to pass
on R19's verdicts. It has not yet run inside a whole ``make signoff``.

2 Verdicts
==========

::

    SIGNOFF PASS tve_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tve_slice_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tve_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tve_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

Lock check alone, each level (08:27)::

    PASS  lock         2 of 2 items passed       (tve_slice, tve_top)
    PASS  lock         1 of 1 items passed       (tve_slice_a1, tve_top_a1)

``make signoff`` took 367 minutes (06:53 to 13:00) and ended with an error,
since the own clock report fails at both tops on the ring clock's root
(section 3); every level's run passed. The A1 top's lock check passed, its
frozen check passed with 51 changes allowed on M1, its levels check read
this run's A1 slice PASS, and its equiv check proved the layout equal to
A1's resynthesized netlist. Sign-off's routing check notes, at every level,
that nets with a non-default rule were held to the LEF's spacing, not to
that rule's. The guard of commit 99b57a4, run afterwards on this run's
verdict log (``make signoff-lock-compared``), fails on it and names the
three levels.

Release run beside the A1 top's run, in the same build folder (``make
release RELEASE_LEVELS=tve_slice``, 10:15 to 11:22), against this run's
record (its record check passed 17 of 17 items)::

    SIGNOFF PASS tve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The A1 slice's release run was started at 11:33 beside the A1 top's run,
under a guard that stops it when the machine's available memory falls below
1.5 GB, so that the top's run is not the one the kernel kills. The guard
stopped it at 12:15 with 0.97 GB available, while the A1 top's run was
running its mutants, after 17 of its checks had passed and none had failed.
It was not started again.

The release runs of ``tve_top``, ``tve_slice_a1`` and ``tve_top_a1`` were
therefore not made on this build: each takes 100 to 150 minutes, a top's
only alone. Their layouts are byte-equal to those released in R19
(``tve_top``) and R20 (``tve_slice_a1``, ``tve_top_a1``), whose release
runs passed.

3 Own checks
============

``make own-checks-all`` (CHECK_THREADS=4), 07:09 to 08:13:

===============================  ============================================  =============================================
Check                            A0                                            A1
===============================  ============================================  =============================================
scan shift, every chain          SCAN PASS, both levels                        SCAN PASS, both levels
X check, RTL and netlists        X PASS, both levels (0 unknown samples)       X PASS, both levels
flat timing, SS and FF           FLAT PASS                                     FLAT PASS
equivalence, own script          EQUIVALENCE PASS, both levels                 EQUIVALENCE PASS, both levels
flow gate                        FLOW GATE PASS, both levels                   n/a
clock report                     CLOCKS FAIL, ring clock root only             CLOCKS FAIL, ring clock root only
floorplan and scan targets       FLOORPLAN PASS, both levels                   n/a
spare use, limit 30              n/a                                           SPARE USE PASS, 21 (slice), 26 (top)
A1 layout compare                n/a                                           A1 COMPARE PASS, both levels
layout XOR below V1              n/a                                           XOR PASS, empty at both levels
spare map against the layouts    n/a                                           SPARE MAP PASS, both levels
hand-off manifest                HANDOFF PASS, 18 views                        HANDOFF PASS, 18 views
===============================  ============================================  =============================================

Flat timing (ps, TNS 0 throughout):

=========  =====================  =====================  ==============  ==============
Stepping   SS func setup / hold   SS shift setup         FF func hold    FF shift hold
=========  =====================  =====================  ==============  ==============
A0         +11.8 / +26.6          +93.2                  +8.9            +9.3
A1         +5.6 / +28.6           +70.7                  +8.1            +9.4
=========  =====================  =====================  ==============  ==============

Clock report, worst tree pin against the project's 60 ps (ps):

===========================  ==========  ==========  ==========
Level, clock                 SS          TT          FF
===========================  ==========  ==========  ==========
slice (both steppings)       57.1        42.7        36.1
top core clock, A0           57.9        52.0        49.5
top core clock, A1           58.0        52.0        49.5
top ring clock root, both    90.1        62.2        48.2
===========================  ==========  ==========  ==========

Floorplan: slice spares 2.79% and 15.85 um, top 3.97% and 16.81 um, SLVT
3.05% and 3.44%, channels 10.8 um, 448 pins on their sides, 6 scan chains
at the top.

4 A1 timing
===========

``make a1-timing`` on this run's layouts (worst slack, and the worst
through the ECO's nets, ps), the same as R20's:

================  =================  =================  =======================
Level, corner     A0 setup / hold    A1 setup / hold    ECO nets setup / hold
================  =================  =================  =======================
slice, SS func    +11.8 / +29.7      +5.6 / +29.7       +62.2 / +113.8
slice, FF func    +238.7 / +10.0     +238.5 / +10.0     +368.2 / +50.4
top, SS func      +7.2 / +33.2       +7.5 / +33.2       +14.9 / +82.7
top, SS shift     +93.2 / +33.2      +70.7 / +33.2      +70.7 / +82.7
top, FF func      +143.2 / +12.3     +143.2 / +12.3     +294.2 / +40.5
================  =================  =================  =======================

5 Sign-off figures
==================

Setup and hold slack from each level's report, TNS 0 in every mode and
corner (ps):

================  ================  ===================  ===================
Level, mode       SS setup / hold   TT setup / hold      FF setup / hold
================  ================  ===================  ===================
slice, func       +17.1 / +29.6     +198.8 / +18.9       +239.4 / +10.5
slice, shift      +9337 / +29.6     +9519 / +18.9        +9559 / +10.5
A1 slice, func    +12.5 / +29.6     +198.7 / +18.9       +240.3 / +10.1
A1 slice, shift   +9333 / +29.6     +9519 / +18.9        +9560 / +10.1
top, func         +4.4 / +32.6      +94.0 / +19.9        +142.8 / +11.6
top, shift        +100.3 / +32.6    +280.4 / +19.9       +370.1 / +11.6
A1 top, func      +4.7 / +32.6      +93.8 / +19.9        +142.7 / +11.6
A1 top, shift     +79.7 / +32.6     +272.1 / +19.9       +369.8 / +11.6
================  ================  ===================  ===================

Other figures of the same reports:

=============================  ================  ================  ================  ================
Figure                         slice             A1 slice          top               A1 top
=============================  ================  ================  ================  ================
static IR, VDD / VSS           0.538% / 0.644%   0.538% / 0.644%   0.955% / 1.317%   0.955% / 1.317%
power (workload, TT)           65.6 mW           65.6 mW           329.1 mW          329.1 mW
lines / branches covered       100% / 100%       100% / 100%       98.5% / 97.9%     98.5% / 97.9%
mutants, all / control         100% / 95%        100% / 95%        100% / 95%        100% / 95%
clock pin slew at TT           29.6 ps           29.6 ps           35.4 ps           35.4 ps
bench: per kcycle, latency     1000, 148         1000, 148         1000, 148         1000, 148
worst revocation count         3 cycles          3 cycles          3 cycles          3 cycles
DRC markers                    0                 0                 0                 0
=============================  ================  ================  ================  ================

Each figure equals R19's (A0 levels, A1 slice) or R20's (A1 top), and the
record of each level in ``runs/signoff.csv`` was written again unchanged.
