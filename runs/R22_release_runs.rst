.. ===========================================================================
.. R22_release_runs.rst
.. Release runs of three levels on R21's build, and a second draw of DRC windows
.. ===========================================================================

R22: release runs on R21's build, and a second draw of DRC windows
==================================================================

Run R21 (``runs/R21_make_signoff.rst``) built both steppings in one
``make signoff`` from a new clone at commit c05b02c and passed sign-off at
all four levels, but only the A0 slice's release run was made on that
build. This run makes the other three, in R21's own checkout and build
folder (still at c05b02c, nothing rebuilt), with the specification's lock
beside both the checkout and the A1 tree, so that each run also compares
the lock.

1 How it ran
============

======================================  ===============  ===========================================
Run                                     Time             Beside it
======================================  ===============  ===========================================
``tve_top`` release, ``-j 6``           13:39 to 15:24   the A1 slice's release runs below
``tve_slice_a1`` release, ``-j 6``      13:40 to 13:51   ``tve_top`` release; stopped, below
``tve_slice_a1`` release, ``-j 2``      14:06 to 18:21   both top releases in turn
``tve_top_a1`` release, ``-j 6``        15:29 to 17:25   ``tve_slice_a1`` release (``-j 2``)
``tve_slice_a1`` release, ``-j 6``,     17:28 to 18:50   ``tve_slice_a1`` release (``-j 2``), DRC
second run, own ``--out``                                draws (section 3)
======================================  ===============  ===========================================

Each ran as ``make release RELEASE_LEVELS=LEVEL`` (the second A1 slice run
as the same ``signoff run ... --release`` with its own ``--out``), under a
guard that stops the A1 slice's run when the machine's available memory
falls below 1.5 GB, so that a top's run is never the one that the kernel
kills. The first A1 slice run, at six jobs, was stopped by that guard after
11 minutes (1.19 GB available), while the A0 top's run checked
equivalence; nothing had failed. It was started again at two jobs, which
kept the lowest available memory at 4.4 GB over the rest of the session and
took 255 minutes. A second run at six jobs was started once the A1 top's
run had ended, in case the slower one did not end in time; it took 82
minutes and gave the same verdict and figures.

2 Verdicts
==========

::

    SIGNOFF PASS tve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tve_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tve_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (second run)

With R21's release run of ``tve_slice`` (``SIGNOFF PASS tve_slice: 29
passed``), every level of both steppings now has a release run that passed
on the build of one ``make signoff``. In each of the three the lock check
passed (2 of 2 items at ``tve_top``, 1 of 1 at each A1 level) and the record
check passed (18 of 18 figures at each top, 17 of 17 at the A1 slice)
against R21's ``runs/signoff.csv``. The A1 levels' frozen check passed 10 of
10 items against A0's routed databases, and each top's levels check read its
slice's run of R21.

Figures of the release reports, equal to R21's sign-off runs except where a
release judges otherwise (mutants below):

=============================  ================  ================  ================
Figure                         A1 slice          top               A1 top
=============================  ================  ================  ================
setup slack, worst (SS)        +12.5 ps          +4.4 ps           +4.7 ps
hold slack, worst (FF)         +10.1 ps          +11.6 ps          +11.6 ps
static IR, worst rail          0.644%            1.317%            1.317%
power (workload, TT)           65.6 mW           329.1 mW          329.1 mW
lines / branches covered       100% / 100%       98.5% / 97.9%     98.5% / 97.9%
mutants, all / control         93.3% / 90.0%     100% / 95.0%      100% / 95.0%
bench: per kcycle, latency     1000, 148         1000, 148         1000, 148
DRC markers judged             0                 0                 0
=============================  ================  ================  ================

The slices' mutant figures at a release are those that
``doc/verification.rst`` section 3 gives for the top's bench alone, since
the slice's own bench is an extra bench and does not count at a release:
the same four slice survivors in the A0 and A1 runs, three of which
(``push_verdict`` with ``~take_direct`` stuck at 1, ``replay_busy`` never
cleared, ``replay_ready`` at 0) the slice's own bench kills, and the fourth
(``exit_stale`` reset to 1) proved equivalent by the project's own proof.
At each top the one survivor is the replay queue's origin write stuck at 1,
proved equivalent within the queue's bound of 32 tokens (the same section).
Both bars (85% and 70%) hold.

3 DRC windows
=============

Sign-off's DRC check runs the kit's KLayout deck on a sample of 10 um
windows, a fifth of the die: 55 of the slice's 275 and 337 of the top's
1682 in every run above, the same windows each time, since the draw is
fixed. ``signoff run --only drc --seed N`` draws other windows. To widen
what the deck has seen on these layouts, further draws were run on R21's
build, each with its own ``--out``:

=================  ====  =========================  ============  ===========================
Level              Seed  Windows                    Time, jobs    Result
=================  ====  =========================  ============  ===========================
``tve_top``        1     337 of 1682                62 min, 4     PASS, 0 judged markers
``tve_slice``      1     55 of 275                  10 min, 3     PASS, 0 judged markers
``tve_slice``      2     55 of 275                  10 min, 3     PASS, 0 judged markers
``tve_slice_a1``   1     55 of 275                  10 min, 3     PASS, 0 judged markers
``tve_top_a1``     1     337 of 1682                27 min, 12    PASS, 0 judged markers
=================  ====  =========================  ============  ===========================

Each draw's verdict line reads ``SIGNOFF PARTIAL ... (not signed off)``, as
any ``--only`` run does; only its DRC check ran. The markers in the rules
that stock blocks break too, which sign-off does not judge, were 440,299 at
the top (442,750 in the fixed draw), 440,294 at the A1 top (442,757) and
35,425 to 37,184 at the slices.

The draws overlap. Sign-off does not report which windows it drew, so each
window was located here from its clip (the box of the layers that the clip
cuts to its window, rounded to the 10 um grid), a rough reading that merged
a few neighbours. By that reading the fixed draw and the draws above cover
about 118 of the A0 slice's 275 windows (three draws), 91 of the A1 slice's
(two), 439 of the top's 1682 (two) and 439 of the A1 top's (two). The rest
of each die has not been through the deck.

4 What this run does not show
=============================

The guard of commit 99b57a4, which stops or fails ``make signoff`` when the
lock is not compared, has still not run inside a whole ``make signoff``.
The own clock report still fails at both tops on the ring clock's root
(``signoff/pending``), so ``make signoff`` on this build ended in an error,
as R21 records.
