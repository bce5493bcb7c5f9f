.. ===========================================================================
.. R23_reset_handshake.rst
.. Reset handshake, shift constraints and X check, both steppings rebuilt
.. ===========================================================================

R23: reset handshake, shift constraints and X check with traffic, both steppings rebuilt
==========================================================================================

Two of the project's own checks were weaker than the requirements. The flat
timing in shift left out every register behind a clock gate, since the
constraints held each gate's SE at 1 and the timer then passes no clock edge
through the gate. The X check held every input idle, and with traffic a
four-state simulation of the top netlist showed ``ring_out_valid`` unknown
from the first ring access and ``req_ready`` and ``verdict_valid`` unknown
once requests started. This run mends both, rebuilds both steppings and
signs off all four levels again, in the working build folder.

1 Causes and fixes
==================

* **Shift constraints.** Both levels' constraints now hold every clock gate's
  SE at 0 in shift (commit 999641b), which mends the flat timing, sign-off's
  own shift timing and the hand-off shift SDC at once (the slice's hand-off
  SDC now holds 126 gate pins). The flat timing counts, per corner and mode,
  the register clock pins that a clock edge reaches, and fails when any is
  left out (commit 1223eec).
* **Reset handshake.** Its state registers take no reset, because the
  machine must run while the core is in reset. Two changes give an unknown
  start a known value before the reset ends, without changing any reachable
  state: ``flush`` is now set by the core reset directly (commit 2f31552),
  and after three cycles of core reset with the ring stop acknowledged the
  next state is set to HOLD outright (commit 5ed8a39). The second alone did
  not act in the netlist, whose flush logic kept an unknown state unknown.
  ``make handshake-proof`` proves both with the model checker: HOLD is the
  state wherever it is set outright, from a start of zeros with both clocks
  free, and flush's rule equals the old one from any start state; a claim
  after two cycles is refuted.
* **X check.** The benches now drive traffic after the resets (commit
  abaf4bc): at the top a node-1 read of ID 17 ring cycles after both pins
  rise, node-1 writes and reads, a domain keyed over the ring and 32
  requests; at the slice a domain keyed over the config link and 32 tokens
  with a rekey in flight. Each runs at 64:16, 127:25 and 97:19 core:ring
  reset cycles.

2 How it ran
============

The layouts were built in the working build folder (THREADS=8 for the flow)
and each level's sign-off was run by ``make signoff-LEVEL``, whose output is
``build/signoff_LEVEL.log``. The A1 levels ran from the A1 tree of the
sources named below; the A1 top's tree stood at ``build/a1b/tree`` (make
``A1_DIR=build/a1b``), so that the A1 slice's run, still going in
``build/a1/tree``, was not disturbed when the tree was made again.

=========================  =============  ===========================================
Step                       Sources        Result
=========================  =============  ===========================================
build of both steppings    abaf4bc        slice layouts of this run; top replaced
``tve_slice`` sign-off     abaf4bc        SIGNOFF PASS, 28 passed (03:51 to 04:58)
top ECO (tree buffers)     0111050        A0 top of this run
A1 ECO of both levels      0111050        A1 slice of this run (equal to the first)
``tve_top`` sign-off       0111050        SIGNOFF PASS, 29 passed (05:03 to 06:26)
``tve_slice_a1`` sign-off  0111050        third run going at this record's commit
A1 top ECO (sticky bit)    eec8325        A1 top of this run
``tve_top_a1`` sign-off    8bb846a        second run stopped after 17 passes (above)
=========================  =============  ===========================================

The A1 slice's run was stopped twice by a guard that ends a run when the
machine's available memory falls below 1.5 GB, so that the kernel does not
stop a top's run instead: at 05:15, beside the A0 top's run and an own
clock report, and at 07:25, beside the A1 top's run and an own flat timing.
Its third run started at 08:01 with 8 jobs and nothing but own checks
beside it. The first run of ``tve_top_a1`` (from 06:30) failed its frozen
check: A0's nets whose M1 pins gained or moved a V1 via have other names on
the new placement, so the exceptions in ``signoff/tve_top_a1.toml`` named 22
nets that no longer change and missed 20 that do. The list was made again
from the check's own start and final layouts and confirmed by a frozen check
alone (five names were taken out after it). The second run, from 06:56 with
10 jobs, passed 17 checks (lock, size, design, structure, crossings, equiv,
frozen, placement, lvs, rtl, parasitics, electrical, slack, corners, grid,
bench, coverage) and was stopped at 08:00, because its levels check, which
comes last, reads the A1 slice's report, and that run could not end first.

3 Layout changes of the top
===========================

The handshake change is three registers and a few gates, but the top was
placed anew, and the flow's timing at SS moved as below.

==============================================  =================  =================
Stage, flow timing at SS (ps)                   setup WNS          hold WNS (FF)
==============================================  =================  =================
A0 top after the ECO stage, first build         -4.7               +12.3
with the SLVT clock gate of the verdict         +3.0               +12.3
register (commit 5e63a83)
with SLVT twins for tree buffers over 57 ps     +12.4              +12.3
(commit 0111050)
A1 top on the first build                       -33.9              +12.3
read gate placed by its load (5e63a83)          +2.4, then -1.6    +12.3
                                                on 0111050's A0
sticky bit's set through two gates (eec8325)    +5.9               +12.3
==============================================  =================  =================

* The worst path of the first build ran from ``verdict_ready`` into the
  enable of the verdict register's clock gate, which sits high in the core
  tree (clock at 348 ps against the ports' mean of 526 ps). The SLVT gate's
  setup time at SS is 36.8 ps against the RVT gate's 64.9 ps.
* The own clock report read 63.2 ps at SS on the two BUFx4 inputs of
  ``clknet_5_1_0_core_clk``, 170 um of wire across the band from a BUFx12,
  which the placement estimate at the clock stage put at 53.1 ps. Its SLVT
  twin reads 59.6 ps. A BUFx16f, legalised and routed again, read 87.4 ps,
  because the new route went round through the band.
* In A1 the STATUS bit 17 read gate stood 20 um from the register it drives,
  and the sticky bit's set passed an inverter, an OAI and the AOI behind the
  spare inverters. Taking the set inputs ahead of the port buffers read
  -47.6 ps (the port path itself then missed), from the hold buffer's output
  -34.4 ps, and a NOR of the first inverters -35.2 ps; none was kept.

4 Own checks
============

The own checks ran on the final layouts of each level (the A1 scripts from
the A1 tree):

===============================  ============================================  =============================================
Check                            A0                                            A1
===============================  ============================================  =============================================
scan shift, every chain          SCAN PASS, both levels                        SCAN PASS, both levels
X check, RTL and netlists        X PASS, both levels, three reset lengths      X PASS, both levels, three reset lengths
handshake proof                  hold and flush PASS, short claim refuted      (same RTL of the handshake)
flat timing, SS and FF           FLAT PASS, all 78,309 registers clocked                             FLAT PASS, all 78,309 registers clocked
equivalence, own script          EQUIVALENCE PASS, both levels                 EQUIVALENCE PASS, both levels
flow gate                        FLOW GATE FAIL on shift SDC warnings (below)                                n/a
clock report                     CLOCKS FAIL, ring clock root only             CLOCKS FAIL, ring clock root only
floorplan and scan targets       FLOORPLAN PASS, both levels                   n/a
spare use, limit 30              n/a                                           SPARE USE PASS, 21 (slice), 23 (top)
A1 layout compare                n/a                                           A1 COMPARE PASS, both levels
layout XOR below V1              n/a                                           XOR PASS, empty at both levels
A1 unit tests, own test cases    n/a                                           PASS; compare and XOR cases as expected
===============================  ============================================  =============================================

Clock report, worst tree pin against the project's 60 ps (ps):

===========================  ==========  ==========  ==========
Level, clock                 SS          TT          FF
===========================  ==========  ==========  ==========
slice (both steppings)       57.1        42.7        36.1
top core clock, A0           59.5        52.0        48.5
top core clock, A1           59.6        52.0        48.5
top ring clock root, both    84.8        58.7        45.6
===========================  ==========  ==========  ==========

Floorplan: slice spares 2.79% and 15.85 um, top 4.01% and 16.81 um, SLVT
3.05% and 4.76% of the placed cells, channels 10.8 um, 448 pins on their
sides, 6 scan chains at the top.

A1 timing, ``make a1-timing`` (worst slack, and the worst through the ECO's
nets, ps):

================  =================  =================  =======================
Level, corner     A0 setup / hold    A1 setup / hold    ECO nets setup / hold
================  =================  =================  =======================
slice, SS func    +11.8 / +29.7      +5.6 / +29.7       +62.2 / +113.8
slice, FF func    +238.7 / +10.0     +238.5 / +10.0     +368.2 / +50.4
top, SS func      +14.0 / +30.9      +13.8 / +30.9      +21.5 / +93.9
top, SS shift     +97.2 / +30.9      +43.3 / +30.9      +43.3 / +93.9
top, FF func      +144.7 / +12.3     +144.6 / +12.3     +320.8 / +43.0
================  =================  =================  =======================

Flat timing (ps, TNS 0 throughout), with the register clock pins that a
clock edge reaches:

=========  =====================  =====================  ==============  ==============
Stepping   SS func setup / hold   SS shift setup         FF func hold    FF shift hold
=========  =====================  =====================  ==============  ==============
A0         +11.8 / +19.7          +97.2                  +7.4            +7.4
A1         +5.6 / +18.6           +43.3                  +5.8            +5.8
=========  =====================  =====================  ==============  ==============

Every run read ``registers 78309 clocked 78309``.

With the constraints of commit 5ed8a39, before the shift fix, the same A0
netlists read ``FLAT_REGISTERS SS shift registers 78309 clocked 55453``, and
the check failed: 22,856 registers, the slices' side tables and the top's
verdict register, took no clock edge in shift. The count of commit 999641b,
which took ``all_registers -clock``, read 78,309 of 78,309 on that input and
so could not fail; commit 1223eec replaced it.

X check with traffic (three reset lengths each, 64:16, 127:25 and 97:19):

==============================  ================  ================  ================  ================
View                            A0 slice          A0 top            A1 slice          A1 top
==============================  ================  ================  ================  ================
RTL                             X PASS            X PASS            X PASS            X PASS
routed netlist                  X PASS            X PASS            X PASS            X PASS
top netlist of commit 5ed8a39   n/a               X FAIL            n/a               n/a
==============================  ================  ================  ================  ================

At the top each run saw 0 unknown samples over 5,669 core cycles after the
resets, 79 responses to 79 ring accesses and 32 verdicts. The failing
netlist (synthesized with the HOLD set outright but flush still taken from
the state) had ``ring_out_valid`` unknown from 175 ns, the first ring
access, to the end, no ring response, and ``req_ready`` and
``verdict_valid`` unknown once the requests began.

The handshake proof (``make handshake-proof``): hold PASS, flush PASS, and
the short claim refuted as it must be. A copy of the RTL that set HOLD after
two cycles failed the hold task, and one that left the unused state codes
out of flush failed the flush task.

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
top, func         +12.2 / +30.6     +98.5 / +18.5        +142.1 / +11.3
top, shift        +105.4 / +30.6    +286.9 / +18.5       +379.5 / +11.3
A1 top, func      +11.3 / +30.6     +98.9 / +18.5        +142.1 / +11.3
A1 top, shift     +53.1 / +30.6     +254.7 / +18.5       +362.9 / +11.3
================  ================  ===================  ===================

The A1 rows come from runs that had passed their slack check but had not
ended at this record's commit (section 2). Other figures of the A0 reports:

=============================  ================  ================
Figure                         slice             top
=============================  ================  ================
static IR, VDD / VSS           0.538% / 0.644%   0.994% / 1.309%
power (workload, TT)           65.6 mW           329.7 mW
lines / branches covered       100% / 100%       98.5% / 97.9%
mutants, all / control         100% / 95%        100% / 95%
clock pin slew at TT           29.6 ps           38.1 ps
bench: per kcycle, latency     1000, 148         1000, 148
worst revocation count         3 cycles          3 cycles
DRC markers                    0                 0
=============================  ================  ================

The A0 slice's figures equal R19's and R21's, and its picture is byte-equal to R21's. The A0
top's mutants were 30 of 30 and 19 of 20 (the ``origin_write`` survivor of
``tests/mutants/origin_write_proof.py``), and both mutants drawn in the
reset handshake were caught.

6 Not run, failed or left open
==============================

* The sign-off of both A1 levels had not ended at this record's commit:
  the A1 slice's third run was going, and the A1 top's run on the final
  frozen list (its third) waits for it, since its levels check reads the
  slice's report. Neither A1 level is signed off on R23's layouts yet.
* The flow gate failed on both levels in shift: it counted as unmatched SDC
  commands the 126 (slice) and 1 (top) STA-1521 warnings, which report the
  intended override of each clock gate's SE. The gate now leaves STA-1521
  out of that count; it had not been run again at this record's commit.

* The own clock report fails at both tops on the ring clock's root only
  (84.8 ps at SS), which stands in ``signoff/pending``; every core and slice
  tree pin is under 60 ps at SS, TT and FF.
* ``make signoff`` was not run from a new clone on these sources, and no
  release run was made. The lock guard of commit 99b57a4 therefore has
  still not run inside a whole ``make signoff``.
* DRC ran on sign-off's fixed fifth of the windows only; the ``--seed``
  draws of R22 were made on R21's top layouts, which this run replaced.
* The handshake proof starts from zeros. A power-up state that no sequence
  from zeros reaches is covered by the X check alone, which shows that the
  reset brings every control output to a known value, not that HOLD set
  outright equals the machine's own next state there.
