.. ===========================================================================
.. R13_make_signoff.rst
.. One make signoff of stepping A0 from a new clone
.. ===========================================================================

R13: stepping A0, one ``make signoff`` from a new clone
=======================================================

The repository at commit b24e562 was cloned into a new folder with an empty
build folder, and ``make signoff THREADS=8`` was run. It rebuilt both levels
from RTL to GDS and their hand-off views in about 8 minutes, then ran
``signoff run --record`` on the slice and then the top (``-j 6``), with the
project's own checks beside them on the same layouts. The slice's run took
about 50 minutes. The top's run was killed by the kernel for want of memory six
minutes in, when the sign-off process held 15.8 GB and other jobs on the
machine held most of the rest, so ``make signoff`` ended with an error.

1 Verdicts
==========

::

    SIGNOFF PASS tve_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    (tve_top) PASS lock, size, structure, design; then: Killed

Every check of the slice passed. For the top, a run of every check but bench,
coverage, mutants, gatesim and drc (``--only``, ``-j 8``) was then made on
the same layout, with nothing else heavy on the machine. It gave the
figures below and failed one check::

    FAIL  crossings    4 of 5 items passed, 124 s
            fail synchroniser/u_control.u_command_fifo.read_gray: ... stage 1 of 2
            (u_control.u_response_fifo.u_write_pointer_sync.stage1[0]) must feed one
            flip-flop of its own clock and nothing else, and feeds scan_out[5], ...
    FAIL  sdc          19 of 21 items passed, 1221 s
            fail driver/func: core_clk, ring_clk: driven by BUFx12_ASAP7_75t_L, and the
            specification has BUFx2_ASAP7_75t_L
    SIGNOFF FAIL tve_top (not signed off): 20 passed; failed: crossings, sdc; not run:
    bench, coverage, mutants, gatesim, frozen, antenna, drc, rebuilt, levels, goals,
    faults, record

Scan chain 5, the top's ring-clock flops stitched by place, ended on the
first stage of the response FIFO's write-pointer synchroniser. The stitcher
moved a chain's last flop back one place when it was a first stage, but
three first stages of one pointer stood together at the end once the
ring-clock spare groups moved beside the ring stop. It now moves the last
flop that is no first stage to the end (commit 09225b5), and a placement of
that commit ends the chain on stage 2. No sign-off run has been made on it,
and the item stands in ``signoff/pending``.

The sdc check failed because the top's constraints had the clock pins driven
by a BUFx12 (run R12), against the specification's BUFx2 for every port. The
BUFx12 was taken out again (commit ecbacce). With the BUFx2 the ring clock's
root buffer input reads about 91 ps at SS, since its pin lies on the
keep-out's north edge, 96 um of wire from the first place a cell can stand.
That stands in ``signoff/pending`` as a conflict between the specification's
driver, the pin side and keep-out, and the tree's 60 ps.

2 Own checks
============

==============================  ===========================================  ==========
Check                           Result                                       Verdict
==============================  ===========================================  ==========
scan shift, every chain         slice 1 chain, top 6 chains                  SCAN PASS
X check, RTL and netlists       both levels                                  X PASS
flat timing, SS and FF          setup +11.8 ps (SS func), hold +9.7 ps       FLAT PASS
                                (FF func), TNS 0 in both modes
equivalence, slice              6_final.v against RTL                        PASS
equivalence, top                no answer within 1,800 s (exit 2)            FAIL
clock report, SS / TT / FF      slice 57.1 / 42.7 / 36.1 ps, top 53.9 /      CLOCKS PASS
                                44.2 / 40.3 ps, against 60 ps (top with a
                                BUFx12 at its clock pins, see section 1)
flow gate                       both levels                                  PASS
floorplan and scan targets      both levels                                  PASS
==============================  ===========================================  ==========

The top's equivalence gave no answer: the synthesis stages that the
equivalence job takes as hints name the slice without defining it, so none
was read (the log says "tve_slice is defined nowhere" for every stage), and
the search without them ran out of its budget on the four copies of the key
and epoch registers. Because ``make checks`` stopped there, the flow gate,
the clock report and the floorplan check were run by hand on the same build
folder once the levels' runs had started, and passed. The script was mended
in commit 4da7a38, which appends the black boxes' ports to each stage, and on
the same netlist the proof then ended in 11 s::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 14
    INFO eqcheck exit 0 after 11 s
    EQUIVALENCE PASS tve_top

A second whole ``make signoff`` at the mended commit has not been run.

3 Figures
=========

The figures below come from the slice's ``report.json`` and from the top's
partial run. TNS is 0 in every mode and corner at both levels, since no
slack is negative. The top's figures come from a layout whose constraints
assumed a BUFx12 at the clock pins.

=============================  ========================  ========================
Figure                         tve_slice                 tve_top
=============================  ========================  ========================
setup, func SS / TT / FF       +17.1 / +198.8 / +239.4   +23.0 / +106.1 / +156.9
setup, shift SS / TT / FF      +9,337 / +9,519 / +9,559  +107.9 / +282.9 / +372.2
hold, func SS / TT / FF        +29.6 / +18.9 / +10.5     +30.3 / +17.8 / +11.5
hold, shift SS / TT / FF       +29.6 / +18.9 / +10.5     +30.3 / +17.8 / +11.5
static IR drop, VDD / VSS      0.538% / 0.644%           VDD 0.99%, VSS 1.31%
power on the workload          65.6 mW (28.3 memories)   329.1 mW (283.7 macros)
coverage, lines / branches     100% / 100%               not run
mutants, all / control         100% / 95.0%              not run
clock-pin slew at TT           29.6 ps                   35.8 ps
placed cells, utilization      64,221, 64.5%             66,083 (own)
throughput, latency            1000 per 1000, 148 cyc.   not run
revocation, worst count        3 cycles                  not run
router and drc violations      0, 0                      0, not run
=============================  ========================  ========================

Spares: the slice holds 2.79% of its instances in spares with the farthest
cell 15.9 um from a group, the top 4.01% and 16.8 um (floorplan check).
