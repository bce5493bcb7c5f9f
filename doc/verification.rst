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

=============================  ==========================================================  ================
Check                          What it does                                                Make target
=============================  ==========================================================  ================
floorplan and scan targets     utilization, outline, keep-out, pin sides, macros, layers,  CI
                               channels, spares, SLVT share, chains
flow gate                      unconstrained endpoints, unmatched constraints, illegal     ``flow-gate``
                               macros, supplies, unrouted nets, router markers, slack
scan shift                     a pattern through every chain of both levels' netlists      ``scan-shift``
X check                        no control output unknown after reset, four-state           ``x-check``
flat timing                    both levels' netlists and parasitics flat, SS and FF        ``flat-timing``
clock report                   latency, skew, port-register spread, tree slew at SS, TT    ``clock-report``
                               and FF against 60 ps
equivalence                    last netlist of each level against its RTL                  ``equivalence``
layout XOR                     A0 against A1 on every GDS layer below V1                   ``layout-xor``
spare use                      spare cells whose pins an A1 change moved, at most 30       ``a1-spares``
A1 layout compare              cells, pins, supplies and unchanged nets of A1 against A0   ``a1-layout-check``
=============================  ==========================================================  ================

Their results on the final layouts are given in ``runs/R09_signoff.rst``.

6 Known weaknesses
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
