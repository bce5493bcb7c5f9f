.. ===========================================================================
.. R09_signoff.rst
.. First whole sign-off runs of both levels, and the own checks
.. ===========================================================================

R09: whole sign-off of both levels
==================================

Both levels were rebuilt from commit 0de976b (RTL frozen at d86d220, flow
after the fixes of the supply rail, scan output, clock inverters and strap
pitch) and run through the whole ``signoff`` with ``--record`` (slice at
22:12, top at 22:54, ``-j 6``). The project's own checks ran on the same
layouts.

1 Slice
=======

The slice passed 26 checks and failed one::

    FAIL  design       13 of 14 items passed, 93 s
            fail macros: 1 macros of the RTL are missing from "macros": fakeregfile_32x46
    SIGNOFF FAIL tve_slice (not signed off): 26 passed; failed: design

The design description still listed the replay-queue wrapper among the
slice's files while the configuration named its memory for the in-place
bench. The description was corrected two minutes after the run started
(2fae9ab), and a design run on it passes (14 of 14). Every other check passed,
with the figures below.

=================================  ===============================
Figure                             tve_slice
=================================  ===============================
setup WNS, func SS / TT / FF       +19.0 / +185.6 / +234.4 ps
hold WNS, func SS / TT / FF        +29.4 / +18.3 / +8.7 ps
setup WNS, shift SS                +9,339 ps
port registers from the mean       9.0 ps (limit 34 ps)
clock-pin slew at TT               29.9 ps (limit 60 ps)
power on the workload              65.5 mW (28.3 mW memories)
static IR drop                     0.668% (4.7 mV), share 0.75%
router markers                     0
coverage, lines / branches         100% / 100%
mutants, all / control             93.3% / 90.0%
placed cells / utilization         63,984 / 64.4%
=================================  ===============================

2 Top
=====

The top failed crossings on 8,783 paths that no ``[[crossing]]`` entry
listed, all of them the two crossing FIFOs and the reset handshake::

    FAIL  crossings    2 of 3 items passed, 118 s
            fail unlisted/func: 8783 crossings with no [[crossing]] entry:
            u_control.u_command_fifo.read_gray[2] (core_clk) to
            u_control.u_command_fifo.u_read_pointer_sync.stage1[2] (ring_clk), ...

The Gray pointers and handshake levels were listed as synchronisers and the
FIFO words as qualified by them (8b195b4), and a crossings run on the same
layout then passed (5 of 5). The top's levels check failed too, because the
slice's run above says FAIL::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tve_slice: build/signoff/tve_slice/report.json says FAIL
    SIGNOFF FAIL tve_top (not signed off): 27 passed; failed: crossings, levels

Every other check passed, with the figures below.

=================================  ===============================
Figure                             tve_top
=================================  ===============================
setup WNS, func SS                 +25.8 ps
hold WNS, func FF                  +11.6 ps
setup WNS, shift SS                +81.8 ps
port registers from the mean       9.3 ps (limit 34 ps)
clock-pin slew at TT               27.9 ps (limit 60 ps)
power on the workload              329.3 mW, slices at their own runs' power
static IR drop                     VDD 1.02%, VSS 1.33% (9.3 mV), share 1.75%
router markers, drc, lvs           0, pass, pass
coverage, lines / branches         98.5% / 97.9%
mutants, all / control             100% / 95.0%
cells over all levels              279,239
=================================  ===============================

3 Own checks
============

The own checks ran on the same layouts.

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
flow gate                       pass at both levels (top setup +11.5 ps, hold +12.2 ps)
floorplan, slice                pass
floorplan, top                  fail: spare reach 31.3 um against 20 um (pending)
scan shift                      pass, every chain of both levels
X check                         pass, RTL and netlists of both levels
flat timing                     pass, SS setup +14.2 ps, FF hold +8.6 ps (run of the fixes)
clock report                    fail: 8 slice memory clock buffers at 61.9 ps at TT (pending)
equivalence                     pass, slice 19 s, top 39 s
==============================  ==========================================================

4 What follows
==============

The top's spare grid needs about 54 groups on the 43.2 um band, which is an
RTL change for a failing check. The slice's memory clock buffers need a BUFx6f
in place of the BUFx4. Both stand in ``signoff/pending``. With the design
description and the crossing entries corrected, the next whole runs are
expected to clear the two failed checks of this record, which has not been
shown.
