.. ===========================================================================
.. R20_a1_clock_spacing.rst
.. A1 at both levels again, with the clock nets' spacing held in the ECO
.. ===========================================================================

R20: A1 again, clock nets' spacing held in the ECO's routing session
=====================================================================

Run R19 signed off the A1 top, but its own clock report read 61.8 ps at SS
on the input of ``clkbuf_4_1__f_core_clk`` against the project's 60 ps
(57.9 ps in A0): the ECO's new set-input wires on M6 ran beside its input
net ``clknet_3_1_0_core_clk`` at the layer's least spacing, since the ECO's
routing session holds A0's nets as special wires without their
double-spacing rule. Commit 6117742 applies again the fix of commits adeff1c
and cd62e50: in the routing session only, each held net with a wider rule
gets routing blockages as wide as the rule's extra spacing around its
wires, removed again before the marker check, and the A1 top's frozen table
lists the three A0 nets whose V1 vias then no longer change.

1 How it was run
================

This run is not a ``make signoff`` from a new clone. It ran in the working
build folder, whose A0 databases are R19's: the DEFs of both A0 levels equal
R19's byte for byte, and their GDS streams differ from R19's only in the
date fields of their library and structure records (a record-by-record
compare of both streams). The A1 stepping was rebuilt from commit 6117742
with THREADS=8, as in R19 (the A1 tree, A1's resynthesis, both ECOs, the
views and the hand-off, ``make handoff a1-synth a1-signoff-links``, 23:12 to
23:18). The A1 slice's DEF equals R19's byte for byte; the A1 top's differs.
The A0 levels were not run again: their records and release runs are R19's.

=============================  ===============  =========================================
Step                           Time             Beside it
=============================  ===============  =========================================
A1 build                       23:12 to 23:18   R19's A1 top release run (killed, below)
``tve_slice_a1`` run           23:19 to 01:15   own checks of A1 from 01:06, 1 thread
own checks of A1               01:06 to 01:47   (``make own-checks-a1 CHECK_THREADS=1``)
``tve_top_a1`` run             01:16 to 03:34   ``tve_slice_a1`` release run, 01:48 to 03:23
``tve_top_a1`` release run     03:35 to 06:08   alone
=============================  ===============  =========================================

R19's A1 top release run, started at 23:05 in R19's build folder, was
killed by the kernel for want of memory at 23:29 (25.6 GB of its own), when
this run's A1 slice run and a clock report of this run's A1 top ran beside
it; a top's run and a slice's run leave about 9 GB, which one clock report
of the top took.

2 Verdicts
==========

Each level's run recorded its figures in ``runs/signoff.csv`` (``make
signoff-tve_slice_a1``, then ``make signoff-tve_top_a1``), and the release
run compared them (``make release RELEASE_LEVELS=...``)::

    SIGNOFF PASS tve_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tve_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
    release: SIGNOFF PASS tve_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release: SIGNOFF PASS tve_top_a1: 31 passed; not applicable: antenna, rebuilt, faults

The A1 top's release run (``make release RELEASE_LEVELS=tve_top_a1``) ran
alone from 03:35 to 06:08 and compared its figures with this run's record: its record check passed
18 of 18 items.

The A1 top's frozen check passed with 51 changes allowed on M1 (54 in R19),
its levels check read this run's A1 slice PASS, and its equiv check proved
the layout equal to A1's resynthesized netlist. Sign-off's routing check
notes that nets with a non-default rule were held to the LEF's spacing, not
to that rule's, at both levels, as in R19.

3 Own checks of A1
==================

``make own-checks-a1`` (01:06 to 01:47) on this run's layouts:

===============================  ==========================================
Check                            Result
===============================  ==========================================
spare use, limit 30              SPARE USE PASS, 21 (slice) and 26 (top)
A1 layout compare                A1 COMPARE PASS, both levels
layout XOR below V1              XOR PASS, empty at both levels
scan shift, every chain          SCAN PASS, both levels
X check, RTL and netlists        X PASS, both levels
flat timing, SS and FF           FLAT PASS
clock report                     CLOCKS FAIL, on the ring clock's root only
equivalence, own script          EQUIVALENCE PASS, both levels
spare map against the layouts    SPARE MAP PASS, both levels
===============================  ==========================================

Flat timing: SS func setup +5.6 ps and hold +28.6 ps, SS shift setup +70.7
ps, FF func setup +152.2 ps and hold +8.1 ps, FF shift hold +9.4 ps, TNS 0
throughout (R19: FF func hold +10.3 ps, FF shift +10.9 ps).

The clock report's worst tree pin at the A1 top (ps, against 60):

=================  ==========  ==========  ==========
Clock, pin         SS          TT          FF
=================  ==========  ==========  ==========
core clock         58.0        52.0        49.5
ring clock root    90.1        62.2        48.2
=================  ==========  ==========  ==========

The core clock's worst pin is ``clkbuf_4_1__f_core_clk/A`` at every corner,
58.0 ps at SS against R19's 61.8 ps and A0's 57.9 ps. The ring clock's root
input fails as in A0 (``signoff/pending``), and it alone fails the report.

4 A1 timing
===========

``make a1-timing`` on this run's layouts (worst slack, and the worst through
the ECO's nets, ps):

================  =================  =================  =======================
Level, corner     A0 setup / hold    A1 setup / hold    ECO nets setup / hold
================  =================  =================  =======================
slice, SS func    +11.8 / +29.7      +5.6 / +29.7       +62.2 / +113.8
slice, FF func    +238.7 / +10.0     +238.5 / +10.0     +368.2 / +50.4
top, SS func      +7.2 / +33.2       +7.5 / +33.2       +14.9 / +82.7
top, SS shift     +93.2 / +33.2      +70.7 / +33.2      +70.7 / +82.7
top, FF func      +143.2 / +12.3     +143.2 / +12.3     +294.2 / +40.5
================  =================  =================  =======================

The set path of the sticky bit lost 4.3 ps against R19 (+19.2 ps), since
its M6 wires now keep the clock nets' double spacing.

5 Sign-off figures
==================

Setup and hold slack from each level's report, TNS 0 in every mode and
corner (ps), with R19's A1 top for comparison:

================  ================  ===================  ===================
Level, mode       SS setup / hold   TT setup / hold      FF setup / hold
================  ================  ===================  ===================
A1 slice, func    +12.5 / +29.6     +198.7 / +18.9       +240.3 / +10.1
A1 slice, shift   +9333 / +29.6     +9519 / +18.9        +9560 / +10.1
A1 top, func      +4.7 / +32.6      +93.8 / +19.9        +142.7 / +11.6
A1 top, shift     +79.7 / +32.6     +272.1 / +19.9       +369.8 / +11.6
R19 A1 top, func  +6.9 / +32.6      +94.6 / +19.9        +143.1 / +11.6
================  ================  ===================  ===================

The A1 slice's figures equal R19's, as its layout does. At the A1 top:
static IR 0.955% on VDD and 1.317% on VSS (limit 1.75%), power 329.1 mW,
98.5% of lines and 97.9% of branches covered, mutants 100% and 95% (the
one survivor, ``u_replay_queue.origin_write`` stuck at 1, as in R19; its
proof of equivalence within the queue's bound is
``tests/mutants/origin_write_proof.py``, ``doc/verification.rst``), 35.4 ps at the registers' clock pins at TT, 1000
verdicts per 1000 cycles, 148 cycles of latency, a worst revocation count of
3 core cycles, and 0 DRC markers.
