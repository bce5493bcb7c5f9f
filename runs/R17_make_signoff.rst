.. ===========================================================================
.. R17_make_signoff.rst
.. Both steppings from a new clone, and what ran out of memory
.. ===========================================================================

R17: both steppings, one ``make signoff`` from a new clone
==========================================================

The repository at commit 4140882 was cloned into a new folder with an empty
build folder, and ``make signoff THREADS=8`` was started at 11:22. It rebuilt
A0 and A1 at both levels from RTL to GDS, with the A1 ECO, the resynthesis of
A1's RTL and the hand-off views of both steppings, in 11 minutes. It then ran
the two slices' sign-off side by side with the own checks of both steppings,
and the two tops one after the other.

An earlier start of the same command with ``--record --release`` stopped at
once: sign-off writes the record only in a run of its own, and a release
compares its figures with that record.

1 What ran out of memory
========================

Each whole level run holds one Python process of 6 to 8 GB for a slice and
over 23 GB for a top. The machine has 47 GB.

* The A1 slice's run was killed by the kernel at 11:50, with the A0 slice's
  run and the own checks of both steppings beside it. The same command
  (``signoff run signoff/tve_slice_a1.toml -j 6 --record`` at the A1 tree's
  root) was started again by hand at 11:55 in the same build folder.
* The A0 top's run was killed at 12:45, eleven minutes in, with that rerun
  and the A1 own checks beside it. ``make signoff`` then went on to the A1
  top's run, which was stopped by hand at 12:59, and the A0 top's command was
  started again by hand at 12:59, with only the A1 slice's run beside it.

``make signoff`` therefore did not run to its end. Since this run, the two
slices run side by side alone, the A0 top with the own checks beside it, and
the A1 top last (commit 4badd27), and the floorplan checks no longer stop
when the clock report fails (commit ab768e9). That order has not yet been run.

2 Verdicts
==========

::

    SIGNOFF PASS tve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tve_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tve_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The A1 slice's and the A0 top's verdicts come from the runs made again by
hand (section 1). The A0 top's levels check read the slice's PASS of the
same build. The A1 top was not signed off in this run. Its timing and electrical checks
were run on the same A1 layout in run R16, where electrical failed on the set
gate of the sticky bit (``signoff/pending``).

3 Own checks
============

===============================  ============================================  ==========
Check                            A0                                            A1
===============================  ============================================  ==========
scan shift, every chain          6 chains, 256 bits each, none wrong           SCAN PASS
X check, RTL and netlists        both levels                                   X PASS
flat timing, SS and FF           SS func setup +11.8 ps, FF func hold +8.9 ps  +5.6 / +8.9 ps
equivalence, own script          both levels                                   both levels
flow gate                        both levels                                   n/a
clock report, SS / TT / FF       slice 57.1 / 42.7 / 36.1 ps;                  the same
                                 top ring root 90.1 / 62.2 ps (FAIL),
                                 FF 49.5 ps
floorplan and scan targets       both levels, by hand after the run            n/a
spare use, limit 30              n/a                                           21 and 22
layout XOR below V1              n/a                                           empty, both levels
A1 layout compare                n/a                                           both levels
spare map against the layouts    n/a                                           both levels
hand-off manifest                18 views                                      18 views
===============================  ============================================  ==========

Flat timing of A0 in full: SS func setup +11.8 ps and hold +26.6 ps, SS shift
setup +93.2 ps, FF func setup +153.0 ps and hold +8.9 ps, FF shift hold
+9.3 ps, TNS 0 throughout. A1: SS func setup +5.6 ps, SS shift +70.6 ps, FF
func hold +8.9 ps, FF shift hold +9.2 ps. The clock report fails at the top on
the ring clock's root input alone (run R15, ``signoff/pending``). The make
recipe of the A0 own checks stopped at that failure before its floorplan
checks, which were then run by hand on the same build and passed (slice
spares 2.79% and 15.85 um, top 3.97% and 16.81 um, SLVT 3.05% and 3.44%).
A1 keeps A0's placement, which sign-off's frozen check confirms, so the
floorplan check and the flow gate are not run on it.

4 A1 timing
===========

``make a1-timing`` on the layouts of this run (worst slack, and the worst
through the ECO's nets):

================  =================  =================  =======================
Level, corner     A0 setup / hold    A1 setup / hold    ECO nets setup / hold
================  =================  =================  =======================
slice, SS func    +11.8 / +29.7      +5.6 / +29.7       +62.2 / +113.8
slice, FF func    +238.7 / +10.0     +238.5 / +10.0     +368.2 / +50.4
top, SS func      +7.2 / +33.2       +7.3 / +33.2       +54.8 / +82.8
top, FF func      +143.2 / +12.3     +143.4 / +12.3     +269.5 / +40.6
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
==============  ================  ===================  ===================

Other figures of the same reports (the worst revocation count was 3 core
cycles at each level):

=============================  ===================  ===================  ===================
Figure                         slice                A1 slice             top
=============================  ===================  ===================  ===================
static IR, VDD / VSS           0.538% / 0.644%      0.538% / 0.644%      0.955% / 1.317%
power (workload, TT)           65.6 mW              65.6 mW              329.1 mW
lines / branches covered       100% / 100%          100% / 100%          98.5% / 97.9%
mutants, all / control         100% / 95%           100% / 95%           100% / 95%
clock pin slew at TT           29.6 ps              29.6 ps              35.4 ps
bench: per kcycle, latency      1000, 148 cycles     1000, 148 cycles     1000, 148 cycles
DRC markers                    0                    0                    0
=============================  ===================  ===================  ===================

The top's setup at SS in the func mode is 4.4 ps, against +7.2 ps in the
project's own timer on the same layout (section 4) and +23.0 ps in R13's
partial run, whose clock pins had a BUFx12 driver. The top's surviving
control mutant is the origin write of the replay queue, proved equivalent
under the 32-token bound (``doc/verification.rst``).
