.. ===========================================================================
.. verification.rst
.. What was verified, how, and what is still open
.. ===========================================================================

##########################################
TVE verification
##########################################

The design is verified by a self-checking top-level testbench written from the
specification, by unit tests of the slice, the register crossing and the top,
by two Murphi models of the protocol, by a Python reference model, and by the
project's own checks of the netlists and layouts. Sign-off (``signoff``)
judges the bench, coverage, mutants, gate simulation, equivalence, timing and
layout. This document says what each part covers and what it leaves out.

1 Reference model
=================

``model/tve_model.py`` holds SM4 with its key expansion, the B0 and B1 blocks,
the tag, the verdict checks, the ordering rules and the register map. Its 37
tests (``python3 -m pytest -q model``) compare SM4 with the example of
GB/T 32907-2016, with its million-iteration value, and with the
``cryptography`` package's SM4 on 200 random pairs, and the tag with that
package's CBC-MAC. ``tests/cases/gen_cases.py`` writes the vectors that the
testbench reads, and CI checks that they are current.

2 Testbench
===========

``tb/tve_tb.sv`` drives ``tve_top`` through its ports only and checks every
verdict against its own SystemVerilog model (``tb/tve_tb_pkg.sv``), which is
checked in every run against the reference vectors. Valid/ready stability is
asserted on both ports, ring frames are checked for form and pass-through
order, and every run has a watchdog. The twelve runs are listed below.

==============  ==================================================================
Run             What it checks
==============  ==================================================================
workload        one request a cycle, prints ``FIGURE tokens_per_kcycle``, activity for power
latency         requests one at a time, prints ``FIGURE latency_cycles``, at most 160
rekey           rekey of the domain that carries all traffic, last key write delayed
revoke          epoch bumps in an open window, with ``verdict_ready`` low and at full rate of one domain
backpressure    random valid and ready on both ports
errors          every reject code, including opcode 3, range edges and zero length
registers       every register, refused writes, W1C, unknown addresses
reset_core      core reset alone in mid-traffic, access outstanding, spread over slots
reset_ring      ring reset alone at every phase of a crossing transfer
reset_both      both resets at their minimum lengths
random_start    random start state, nothing presented before reset acts
rekey_load      rekey under full load of another domain, hold buffer full behind a window, refusal probe
==============  ==================================================================

The bench's figures are listed below. They come from the function runs in
``build/h_bench/top`` and ``build/h_bench/slice``, which print the same values.

=======================  =====  ===================  ===============================
Figure                   Value  Limit                Printed by
=======================  =====  ===================  ===============================
tokens_per_kcycle        1000   at least 1000        workload
latency_cycles           148    at most 160          latency
revocation_worst_cycles  3      at most 8            revoke, errors, rekey_load, random_start
=======================  =====  ===================  ===============================

The 8-cycle revocation bound is an immediate assertion in
``rtl/top/tve_release.v``, counted from the epoch write's decode inside the
core. The bench checks the same bound from the ring side, as 11 core cycles
from the ring edge that samples the write, plus 2 cycles of margin. Every run
in which an epoch write meets held requests of its domain also prints the
worst count from cycle 0 to the block of release. Release counts as blocked
from the cycle after the last verdict of an earlier request of that domain
that was first presented with a code other than 0x40. The revoke run ends with
six bumps of a domain that carries every request, so that such a verdict is
first presented in every cycle around each write and the block is seen to the
cycle. The bench sees the ring edge and not cycle 0, so the count from the edge
is reduced by the crossing latency of 3 core cycles (specification, section
9.2). Release was blocked at most 6 core cycles after the ring edge in every
run, which gives 3. Where the crossing takes fewer than 3 cycles, the count
from cycle 0 is larger by the difference, and the ring-side check covers it.

2.1 Slice bench
---------------

The top's ports do not show a slice's link ports, and sign-off's design check
rejects a bench that reaches inside the design. ``tb/tve_slice_tb.sv``
therefore drives one ``tve_slice`` at its own ports, as sections 3 to 6 of the
interface specification give them, and takes the top's part. It sends a token
only with a dispatch credit, returns a replay credit as each replayed token is
sent again, keeps new tokens of a domain back while the domain is rekeyed, and
offers key commands on the config port. It is the extra bench of
``signoff/tve_slice.toml``, with the runs ``+seed=1`` and ``+seed=2``, and
counts for coverage and mutants but not at a release. Its checks are listed
below.

=================  ==========================================================================
Check              Rule
=================  ==========================================================================
exactly once       every token sent comes back once, as a verdict or as a replay token of the same beats
verdict codes      the model's code under the keys and epochs in force between sending and return
replay tokens      at most two outstanding, four beats with no verdict beat between, only of the open window's domain
replay bound       a token of the open window's domain held 160 cycles with a free replay credit and the link idle as long fails
config queue       four commands offered to an empty queue are taken on four consecutive edges
close              every commit closes within 4000 cycles, with one pulse
credits            never more than six dispatch credits, and all six back once the slice has drained
reset              no output high from the second edge of a reset, no domain keyed after it, keys kept
=================  ==========================================================================

The runs key, rekey and bump domains under full load, hold a window of the
domain that fills the ring open for 250 and 400 cycles, rekey an idle domain
with 32 writes offered back to back, and reset the slice in mid-traffic. Each
check above was seen to fail on a copy of the RTL with the matching fault
(``build/h_bench/local``).

2.2 Refusal behind a pending commit
-----------------------------------

The refusal of a key command while COMMIT_PENDING is set (interface
specification, section 8) has a probe in rekey_load. Under full load of
another domain, twenty round-key writes to rounds 31 and 15, both of which
stage 15 holds, are chained, each command's last beat sent as soon as the one
before is answered. The commit follows in the same way, and then a round-key
write of round 0 with the shared key. When that write is refused, the run
checks status 1, that REFUSED is set and stays set until it is cleared, and
that round 0 keeps its committed key, since traffic of the domain passes
afterwards. When it is accepted, the run checks the new window and commits it.
Three trials send the write and three an epoch write, which is never refused.
The refusal was not reached in ``build/h_bench/top``, and the figures below,
from that run and from the slice bench in ``build/h_bench/slice``, show why.

=====================================================  ================================  ===============
Quantity                                               Value                             Source
=====================================================  ================================  ===============
chained command answered, after its last beat          5 ring cycles                     rekey_load
chained commands' last beats, one to the next          7 ring cycles, 51 core cycles     rekey_load
the same, at the least that the ring allows            6 ring cycles, 44 core cycles     interface, 7.2
stage-15 write and commit at a full slice, to close    at most 76, mean 71 core cycles   slice bench
writes behind a commit accepted, window closed         3 of 3                            rekey_load
=====================================================  ================================  ===============

The top takes a commit once every slice has taken the command before it, and
COMMIT_PENDING lasts until every slice has applied the writes queued ahead of
the commit. The next command reaches the core at least one ring turnaround
later. A refusal therefore needs writes to wait in a slice's queue, so they
must arrive faster than they land. A write waits longest with the ring full,
when the slice skips an injection after 32 cycles and the hole reaches stage
15 about 30 cycles later, which is longer than the turnaround. Under the top's
full load the writes found idle cycles sooner: every chained command was
answered at the idle latency, so no queue filled, and each write behind a
commit found the window already closed. The run stays as a measured probe.

3 Coverage and mutants
======================

Coverage of the RTL by all runs is 98.5% of lines (1050 of 1066) and 97.9% of
branches (473 of 483) at the top, and 100% of both in the slice (307 lines and
156 branches), also without the slice bench (sign-off's coverage check in
``build/h_bench/top`` and ``build/h_bench/slice``).

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, from the RTL's text, so the draw is the one of
run R09. The results are listed below.

=========  ====================  ====================  ==================================
Level      All modules           Control logic         Run
=========  ====================  ====================  ==================================
top        30 of 30, 1 proved    19 of 20, 1 proved    ``build/h_bench/top``
slice      30 of 30              19 of 20              ``build/h_bench/slice``
slice      28 of 30 (93.3%)      18 of 20 (90.0%)      the same, top's bench alone
=========  ====================  ====================  ==================================

The last row is what holds at a release, where the slice bench does not
count. The survivors of the earlier draws and what became of them are listed
below.

=======================================  ===================================================================
Survivor                                 Outcome
=======================================  ===================================================================
top, hold-buffer write enable at 1       caught by rekey_load, which fills the hold buffer behind a window
top, stage ``exit_valid`` reset to 1     caught by reset_core, whose resets now spread over every slot
slice, ``head_marked`` inverted          caught by latency, which now rekeys an idle domain meanwhile
slice, verdict sent twice                caught by the slice bench: a verdict for a token the slice no longer holds
slice, replay sender never starts        both mutants (``replay_busy`` never cleared, ``replay_ready`` at 0) caught by the slice bench's replay bound
slice, config queue count bit at 0       caught by rekey_load
slice, ``exit_stale`` reset to 1         survives, proved equivalent by ``tests/mutants/stale_reset_proof.py``
top, replay origin write at 1            survives, proved equivalent within the queue's bound of 32 tokens by ``tests/mutants/origin_write_proof.py``
=======================================  ===================================================================

Sign-off's own proof gave no answer on the last two, so each has a proof of
its own, run by hand with an output folder as its argument. Each also refutes
a mutant that does change an output, so the proof is seen to fail.

The slice proof reduces the RTL and the mutant to one step of logic each,
every flip-flop an input and an output, with the memories and the side table
cut out as ports. Two states are related when every register is equal, except
the stale marks, of which only stale AND valid is equal. One SAT call shows
that related states under equal inputs give equal outputs, equal memory pins
and related next states. Both copies leave reset related, so they agree in
every cycle. It proved the mutant equivalent and refuted ``exit_valid`` of
stage 1 reset to 1, in 5 minutes (``build/h_bench/proof/stale``).

The replay-queue proof runs the RTL queue and the mutant side by side from
reset, with the memories cut out so that both read the same data, and proves
by k-induction of depth 1 that outputs and memory pins are equal in every
cycle. Its invariants tie the pointers and counts together (the occupancy is
the sum of the grant and write registers, the unread entries, the read in
flight and the head registers) and the two copies' origin entries wherever a
token sits. The stuck write enable can then reach an entry that holds a token
only when all 32 entries are unread, and that entry is read in the same cycle.
The proof assumes the queue's bound of 32 tokens, which the RTL asserts in
every bench run and which follows from the two replay credits of each slice
and the 24 entries for parked requests. It passed in 15 seconds, and an origin
table written one entry late was refuted at step 4
(``build/h_bench/proof/origin_run``). A proof of the bound itself, with the
queue's tokens counted by their origin, finished neither by k-induction in 10
minutes nor by PDR in 25 minutes (11 of its 28 properties proved), so the
bound stays an assumption of this proof.

4 Unit tests
============

The unit tests below are the RTL authors' own and are not part of sign-off.

===================================  =====================================================================
Test                                 What it checks
===================================  =====================================================================
``tb/unit/tve_slice_unit_tb.sv``     keyed, error, full-load and rekey phases of one slice with real tags
``tb/unit/tve_sm4_sbox_tb.sv``       the one-hot S-box against the standard's table, all 256 inputs
``tb/unit/tve_control_tb.sv``        ring stop, crossing FIFOs and register block, 360 resets at every phase
``tb/unit/tve_top_smoke_tb.sv``      order, throughput and revocation of the top with its slices
===================================  =====================================================================

5 Own checks of netlists and layouts
====================================

These scripts cover what sign-off does not measure. Each was seen to fail on a
broken input, kept under ``tests/``.

=============================  ==========================================================  ===================
Check                          What it does                                                Make target
=============================  ==========================================================  ===================
floorplan and scan targets     utilization, outline, keep-out, pin sides, macros, layers,  CI
                               channels, spares, SLVT share, chains
flow gate                      unconstrained endpoints, unmatched constraints, illegal     ``flow-gate``
                               macros, supplies, unrouted nets, router markers, slack
scan shift                     a pattern through every chain of both levels' netlists      ``scan-shift``
X check                        four-state from unknown registers: both resets, then        ``x-check``
                               node-1 accesses, a rekey over the ring and 32 requests
                               (slice: config link and 32 tokens), at three reset
                               lengths; no control output unknown after the resets
handshake proof                the reset handshake's HOLD set outright changes no          ``handshake-proof``
                               reachable state, and flush equals its state rule
flat timing                    both levels' netlists and parasitics flat, SS and FF,       ``flat-timing``
                               func and shift, every register reached by a clock
clock report                   latency, skew, port-register spread, tree slew at SS, TT    ``clock-report``
                               and FF against 60 ps, clock sources included, on
                               sign-off's extraction (``flow/stage/rcx.tcl``)
metal gaps                     every gap under 18 nm on M1 to M3, whole GDS, inside        sign-off's drc
                               each level's sign-off (``scripts/metal_gaps.drc``)
equivalence                    last netlist of each level against its RTL                  ``equivalence``
layout XOR                     A0 against A1 on every GDS layer below V1                   ``layout-xor``
spare use                      spare cells whose pins an A1 change moved, at most 30       ``a1-spares``
A1 layout compare              cells, pins, supplies and unchanged nets of A1 against A0   ``a1-layout-check``
=============================  ==========================================================  ===================

The results of the checks of both steppings on the last layouts are given
in ``runs/R26_clock_slew_and_metal_gaps.rst``, section 3, those of the A1
top in ``runs/R27_a1_top_set_path_buffers.rst``, section 3, and those of the
A1 checks also in section 6 below.

6 Stepping A1
=============

Stepping A1 is verified on its own sources, which ``make a1-tree`` builds in
``build/a1/tree`` by applying the patches of ``eco/`` to a copy of the
committed tree. Two patches change the RTL (``a1_zero_write.patch`` and
``a1_stale_seen.patch``), one the testbench (``a1_bench.patch``) and one the
reference model's tests (``a1_model.patch``). The checks below judge A1's RTL,
the netlists resynthesized from it and the layouts that the ECO makes from
A0's. Their results are given in section 6.7.

6.1 Testbench
-------------

The bench patch adds the option ``+stepping=a0`` or ``+stepping=a1``, with A1
the default. For A1 the bench's model sets code bit 4 for a zero-length write,
the bench reads the A1 tag vectors (``tests/cases/tag_vectors_a1.hex``), and
the scoreboard judges STATUS bit 17 on every STATUS read and clear by the rule
of the interface specification, section 11.2. It takes the window of each
access from the ring edge t0 that samples its last beat, and accepts either
value only where that rule leaves the outcome open. Plain register checks of
STATUS mask bit 17, so the scoreboard alone judges it. With ``+stepping=a0``
the same bench expects A0's codes and bit 17 at 0. In the errors run, the A0
check that bit 17 stays 0 becomes a STATUS read that the scoreboard judges.

Two runs are added, whose stimulus is given in the specification, section
14.5. Each fails on A0's RTL and passes on A1's, with the failure on A0 listed
below.

==========  ======================================================  ======================================
Run         What it checks                                          Failure on A0
==========  ======================================================  ======================================
zero_write  every case of the interface specification, section      an in-range zero-length write gets
            11.1, other opcodes at length 0, and writes of each     0x00 where 0x10 is expected
            single-bit length and of 0xFFFF, 56 groups of four
            requests, so that each slice sees every case
stale_seen  STALE_SEEN after reset, after a stale-epoch verdict,    bit 17 reads 0 after the stale-epoch
            after each write of the clear table, during a held      verdict
            verdict, around t0 for a read and a clear, after
            0x20 and 0x40 verdicts only, and after each reset
==========  ======================================================  ======================================

Sign-off takes at most twelve bench runs (``signoff help function``, section
design), and A0's bench already has twelve. A1's bench therefore runs two
pairs of A0's runs in one entry each, with the option ``+then=TEST``. The
second test of an entry starts once the engine has drained, from a core reset
and with the bench's settings and watchdog as at the start of a run, so it
sees what it would see alone, apart from starting after a core reset pulse
instead of at power-up. random_start leads its pair, because its random state
exists only at the start of the simulation. A1's entries are listed below.

===============================================  ================================
Entry                                            Against A0's bench
===============================================  ================================
workload, latency, rekey, revoke                 as in A0, seeds 1 to 4
backpressure, errors, reset_core                 as in A0, seeds 5, 6 and 8
``+test=reset_ring +then=reset_both +seed=9``    two A0 runs in one entry
``+test=random_start +then=registers +seed=11``  two A0 runs in one entry
``+test=rekey_load +seed=12``                    as in A0
``+test=zero_write +seed=13``                    new
``+test=stale_seen +seed=14``                    new
===============================================  ================================

The workload and latency runs still print ``FIGURE tokens_per_kcycle`` and
``FIGURE latency_cycles``, which must meet A0's goals of 1000 and at most 160
cycles.

6.2 Model and unit tests
------------------------

The model patch adds tests of the zero-length table and of STALE_SEEN to the
reference model's tests. The model sets the bit when a verdict is accepted,
not when it is first presented, so its claim is limited to end states, as the
specification, section 14.5, gives it. ``make a1-unit`` runs the unit tests of
the changed verdict unit and register block and the control block's own test
on the A1 tree. These are the RTL authors' own tests and are not part of
sign-off.

6.3 Equivalence and frozen layout
---------------------------------

A1 signs off with ``signoff/tve_slice_a1.toml`` and ``signoff/tve_top_a1.toml``,
which include the same locked limits as A0 and run at the A1 tree's root
(``make signoff-a1``), so that design, bench, model and test vectors are A1's.
Sign-off's equiv check proves each A1 layout's netlist equal to the netlist
that ``make a1-synth`` resynthesizes from the patched RTL, and its rtl check
compares it with the patched Verilog. The patches keep every register name of
A0's layout, so the proofs pair each register with the cell of the same name.

Each configuration has a ``[frozen]`` table that compares A1's layout with
A0's final DEF. It keeps ports, placement, the base layers, pins, pin order,
outline and clock tree, and the wires and vias on V0 and M1. The ECO's own
nets (``a1_*``) and the A0 nets on whose M1 pins the ECO lands new V1 vias are
excepted by name with a written reason, and the layout XOR shows that
M1 itself is unchanged.

6.4 Layout XOR below V1
-----------------------

``scripts/layout_xor.py`` compares the GDS of A0 and A1 at each level on every
layer below V1 (``make layout-xor``). The layers come from the kit's KLayout
technology. V1 and every layer joined above it are left out by GDS layer
number, and every other layer, with all its datatypes, is compared, implant
and marker layers included. A layer that the kit does not name is compared
too and reported. The script exits 0 when no layer differs, 1 on a
difference and 2 when it cannot run.

Its test, ``tests/cases/layout_xor_bad`` (``make layout-xor-test``), makes
copies of a routed level at test time. The level itself and a copy with a
square added on M3 must pass, a copy with one logic cell moved by one site
must fail on the fin layer, the matched and the flat XOR must give the same
counts, and five inputs that stop the check must exit 2. The cases are listed
in ``tests/cases/layout_xor_bad/notes.rst``.

6.5 Spare cells used
--------------------

``scripts/spare_use.py`` reads A0's and A1's final netlists of a level and
counts the spare cells whose pins moved to another net, or whose output net
gained pins (``make a1-spares``). It fails when a change uses more than 30,
when any cell is added, removed or resized, and when no spare is used at all.
Other cells with a pin moved are listed. Its test,
``tests/cases/spare_use_bad/run.sh``, expects four spare gates to pass at the
limit of 30 and fail at a limit of 3, a resized logic cell to fail and two
equal netlists to fail.

``scripts/a1_compare.py`` compares A0's and A1's DEF of each level
(``make a1-layout-check``). Cells, fill, pins, supplies and every net that the
ECO's list does not name must be as in A0, and the slice's abstract must be
unchanged. Its test, ``tests/cases/a1_compare_bad``, makes three copies of
A1's slice DEF, with one cell moved, one net wired to another pin and one net
left unrouted, and each must fail. ``make a1-compare-test`` runs both tests.

6.6 Timing
----------

``make a1-timing`` times A0 and A1 of both levels at SS and FF in both modes,
on each level's netlist and extracted parasitics, the top with its stepping's
slice views. For each run it prints the worst setup and hold slack, the total
negative slack and the worst slack through the ECO's nets (``a1_*``). It
reports figures and does not fail on negative slack, so the judgement is
sign-off's slack check.

6.7 Results and open items
--------------------------

Run R26 (``runs/R26_clock_slew_and_metal_gaps.rst``) built the A1 slice,
and run R27 (``runs/R27_a1_top_set_path_buffers.rst``) rebuilt the A1 top
with its present ECO in the same build folder, ran the A1 own checks on
those layouts and signed both A1 levels off in the A1 tree of commit
ade5de2. The timing figures below are the project's own timer runs
(``make a1-timing``) on R27's build, worst slack over the level and, in the
second row, through the ECO's nets.

==================================  ==================  ==================
Figure                              A1 slice            A1 top
==================================  ==================  ==================
setup at SS, func (TNS)             +5.6 ps (0)         +19.2 ps (0)
setup of the ECO's own path, SS     +62.2 ps            +43.8 ps
setup at SS, shift                  +9,325.6 ps         +63.0 ps
hold at FF, func / shift            +10.0 / +10.0 ps    +17.5 / +17.5 ps
spare cells used, limit 30          21                  25
layout XOR below V1                 empty               empty
A1 layout compare                   pass                pass
scan shift, X check, equivalence    pass (R26)          pass
flat timing, SS setup / FF hold     +5.6 / +10.9 ps     (whole block)
clock report                        pass                fails (see below)
sign-off                            PASS (29 passed)    PASS (30 passed)
==================================  ==================  ==================

The A1 slice's scan shift and X checks were last run in R26 on the same
layout (its DEF and views are unchanged in R27); its equivalence was run
again in R27. Sign-off gives the A1 slice +12.5 ps of setup at SS and
+10.1 ps of hold at FF, and the A1 top +26.6 ps of setup at SS and +17.4
ps of hold at FF, both with SIGNOFF PASS.

The A1 top's clock report fails on the ring clock's port and root input at
SS only, as A0's does (README, known issues): 74.1 and 76.7 ps. Its core
tree reads 54.6, 38.5 and 35.3 ps at SS, TT and FF, on sign-off's
extraction. The routing session surrounds each held net that has a
wider rule with blockages as wide as the rule's extra spacing, removed
before the marker check, so that the ECO's wires keep the clock nets'
spacing. The ECO's last stage (``flow/stage/a1_final.tcl``) stops where a
router marker, a wiring fault or a pin of a changed net over its slew or
capacitance limit remains.

The set path of the sticky bit repeats each input with a spare BUFx2 at
45% of the way from its own port buffer and two spare inverters at 80% and
90%, routed on M6-M7 (``doc/plan.rst`` section 14.2). The next state is
formed as ``~reset & (set | (stale & ~clear))``, so that the set passes only
its NAND and the AOI into the flop. The worst input slew on the path is
200.7 ps at SS (``u_spare_grid[43].u_group.u_inv_1/A``, Liberty's limit 320
ps; sign-off's electrical check, R27). The STATUS bit 17 read gate is placed
beside the register that it drives, and takes the inverted bit on both of
its OAI22's A pins.

The unit tests of ``make a1-unit`` (verdict unit, register block and
control, each PASS), the bad-input cases of the layout compare and spare
count (``make a1-compare-test``, 7 of 7 cases as expected) and the XOR's own test
(``make layout-xor-test``, 11 passed) were run again on R23's A1 tree.

7 Known weaknesses
==================

The refusal of a key write behind a pending commit (design review DR-15) is
checked by the control unit test and the protocol models, but not reached at
the top level, where the commit closes before the next ring command arrives.
Section 2.2 gives the measured figures, and rekey_load checks the refusal
whenever it occurs.

The bench's revocation check counts from the ring, so it cannot see a late
kill of up to 2 cycles inside the core, which the RTL assertion covers.

The memory models are the project's own, and the memories have typical timing
only, so their paths are estimates.

At a release the slice's mutants are judged by the top's bench alone, which
leaves three slice survivors that only the slice's own bench kills
(``push_verdict`` with ``~take_direct`` stuck at 1, ``replay_busy`` never
cleared, ``replay_ready`` at 0; section 3). The top's bench sees no slice
port, and in its runs these mutants change no output of the top. The
release runs of R21 (A0 slice) and R22 (A1 slice) passed the release bars
with 93.3% and 90.0%.

Sign-off's DRC check sees a fixed fifth of each die's 10 um windows. Run
R22 lists the further draws made with ``--seed``; the remaining windows
have not been checked.

The handshake proof starts from zeros. A power-up state that no sequence
from zeros reaches is covered by the X check alone, which shows that the
resets bring every control output to a known value, not that HOLD set
outright equals the machine's own next state there.
