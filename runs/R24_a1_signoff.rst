.. ===========================================================================
.. R24_a1_signoff.rst
.. Both steppings rebuilt in a new build folder, sign-off of the A1 levels
.. ===========================================================================

R24: both steppings rebuilt in a new build folder, A1 levels signed off
=======================================================================

R23 left both A1 levels without a finished sign-off run: the A1 slice's
runs were stopped by the memory guard beside other jobs, and the A1 top's
levels check waits for the slice's report. This run rebuilt both steppings
from commit b11d423 (R23's sources; no source changed) in an empty build
folder on another machine of the same kind, ran the A0 own checks again,
and signed off the A1 levels one at a time.

1 How it ran
============

``make -j 2 memory-views handoff a1-synth a1-signoff-links THREADS=8`` built
every layout of both steppings and both hand-offs from the empty folder in
22 minutes (10:17 to 10:39); each sign-off then ran by ``make
signoff-LEVEL`` with the jobs named below. The A0 slice's run, at 3 jobs
beside the A1 top's, passed lock, size, structure, design, crossings, lvs
and equiv, and was stopped at 15:07 so that the A1 top's run could end
within the session; it is not a result.

=========================  =============  ==========================================
Step                       Sources        Result
=========================  =============  ==========================================
build of both steppings    b11d423        HANDOFF PASS, A0 and A1 (18 views each)
A0 own checks              b11d423        as section 3
``tve_slice_a1`` sign-off  b11d423        SIGNOFF PASS, 29 passed (10:40 to 12:40,
                                          8 jobs)
``tve_top_a1`` sign-off    b11d423        SIGNOFF PASS, 30 passed (14:37 to 16:11,
                                          10 jobs)
``tve_slice`` sign-off     b11d423        stopped after 7 passes (14:23 to 15:07,
                                          3 jobs), below
=========================  =============  ==========================================

2 The layouts against R23's
===========================

The build is the first of these sources in an empty folder. Its figures
equal R23's wherever they were compared:

* A0 top, flow report of the final stage: 67,105 cells, 10,721.1 um2 of cell
  area, setup WNS +12.4 ps at SS and hold +12.3 ps at FF, as R23's section 3.
* A0 flat timing: the same figures to 0.1 ps as R23's section 4 (below).
* A0 slice: its picture, drawn by ``make pictures``, is byte-equal to the
  committed one; the A1 slice's sign-off figures equal R23's, which equal
  R19's and R20's, except FF setup (below).
* The A0 top's picture is not: 1,218 of its 337,600 pixels differ from the
  one committed at 4d3842f, scattered over the cell area of the band and the
  east block. Two drawings of this build's top are byte-equal, so the
  drawing repeats; which layout the committed picture was drawn from was
  not found. The picture of this build is committed with this record.

3 Own checks, A0
================

``make own-checks CHECK_THREADS=4`` on this build's A0 layouts (10:55 to
11:12):

===============================  ===============================================
Check                            Result
===============================  ===============================================
scan shift, every chain          SCAN PASS, both levels
X check with traffic             X PASS, RTL and netlists, both levels, three
                                 reset lengths each
flat timing, SS and FF           FLAT PASS, ``registers 78309 clocked 78309``
                                 in each corner and mode
equivalence, own script          EQUIVALENCE PASS, both levels
handshake proof                  hold PASS, flush PASS, short claim refuted
flow gate                        FLOW GATE PASS, both levels, with the STA-1521
                                 warnings left out (commit ffc51b3)
clock report                     CLOCKS FAIL, ring clock root only: 84.8 ps at
                                 SS (``signoff/pending``)
floorplan and scan targets       FLOORPLAN PASS, both levels
===============================  ===============================================

Flat timing, A0 (ps, TNS 0 throughout): SS func setup +11.8, hold +19.7; SS
shift setup +97.2, hold +19.7; FF func setup +154.4, hold +7.4; FF shift
setup +376.3, hold +7.4. Top floorplan: spares 4.01% and 16.81 um, SLVT
4.76% of the placed cells, channels 10.8 um, 448 of 448 pins on their sides,
6 scan chains, no flop outside a chain.

The A1 own checks (``make own-checks-a1``, ``a1-check``, ``a1-timing``) were
not run on this build; their figures are R23's.

4 Sign-off figures
==================

Setup and hold slack from each report, TNS 0 in every mode and corner (ps):

================  ================  ===================  ===================
Level, mode       SS setup / hold   TT setup / hold      FF setup / hold
================  ================  ===================  ===================
A1 slice, func    +12.5 / +29.6     +198.7 / +18.9       +264.0 / +10.1
A1 slice, shift   +9332.5 / +29.6   +9518.7 / +18.9      +9584.0 / +10.1
A1 top, func      +11.3 / +30.6     +98.9 / +18.5        +142.1 / +11.3
A1 top, shift     +53.1 / +30.6     +254.7 / +18.5       +362.9 / +11.3
================  ================  ===================  ===================

R23's A1 slice runs, which passed their slack check, read FF setup +240.3
ps in func and +9560 ps in shift on a layout with the same figures
elsewhere; this run reads 23.7 ps more in both. It binds nowhere (the FF
setup slack is over 260 ps), and its cause was not looked for.

Other figures of the A1 slice's report: static IR 0.538% (VDD) and 0.644%
(VSS), power 65.59 mW (workload, TT), lines and branches 100% and 100%,
mutants 30 of 30 and 19 of 20 (the survivor is the constant of
``exit_stale``'s reset in ``rtl/slice/tve_round_stage.v``, caught only at a
release by the slice's own bench, as R21 and R22 found), clock pin slew
29.6 ps at TT, port skew 5.7 ps, DRC 0 markers on the deck's fixed 55 of
275 windows, and the bench's 1000 tokens per 1000 cycles and 148-cycle
latency. ``exceptions`` reads 3 in ``runs/signoff.csv`` (2 in R21).

The A1 top's slack equals that of R23's second A1 top run, which had
passed its slack check. Other figures of its report: frozen 10 of 10 on the
exception list of commit 8bb846a (46 M1 changes allowed), static IR 0.994%
(VDD) and 1.309% (VSS), power 329.7 mW, lines 98.5% and branches 97.9%,
mutants 30 of 30 and 19 of 20, clock pin slew 38.1 ps at TT, core port
skew 22.2 ps at SS, DRC 0 markers on the deck's fixed fifth of the
windows, bench 1000 tokens per 1000 cycles and 148 cycles, and the levels
check passed on this run's A1 slice report.

5 Not run or left open
======================

* Neither A0 level was signed off on this build (the A0 slice's run was
  stopped, section 1). Their R23 sign-offs stand on layouts whose flow and
  flat-timing figures this build repeats; the top's pictures differ
  (section 2).
* No release run and no ``make signoff`` from a new clone were made; the
  lock guard of commit 99b57a4 has still not run inside a whole
  ``make signoff``.
* DRC ran on sign-off's fixed fifth of each die's windows only.
* The ring clock root of the own clock report is still open
  (``signoff/pending``).

6 Report excerpts
=================

The verdict lines of both A1 runs (``build/signoff_LEVEL.log``), times left
out:

::

    PASS  lock         1 of 1 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    2 of 2 items passed
    PASS  frozen       10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      5 of 5 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tve_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       10 of 10 items passed
    PASS  placement    4 of 4 items passed
    PASS  rtl          6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tve_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

