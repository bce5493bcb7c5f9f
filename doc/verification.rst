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
revoke          epoch bumps in an open window and with ``verdict_ready`` low
backpressure    random valid and ready on both ports
errors          every reject code, including opcode 3, range edges and zero length
registers       every register, refused writes, W1C, unknown addresses
reset_core      core reset alone in mid-traffic, access outstanding, spread over slots
reset_ring      ring reset alone at every phase of a crossing transfer
reset_both      both resets at their minimum lengths
random_start    random start state, nothing presented before reset acts
rekey_load      rekey under full load of another domain, hold buffer full behind a window
==============  ==================================================================

The figures of the last whole sign-off run are 1000 verdicts per 1000 cycles
and 148 cycles of uncontended latency (run R09). The 8-cycle revocation bound
is an immediate assertion in ``rtl/top/tve_release.v``, counted from the epoch
write's decode inside the core. The bench checks the same bound from the ring
side, as 11 core cycles from the ring edge that samples the write, plus 2
cycles of margin.

3 Coverage and mutants
======================

Coverage of the RTL by all runs was 98.5% of lines and 97.9% of branches at
the top, and 100% of both in the slice (sign-off's coverage check, runs R09 and
the slice's function run before it).

Sign-off's mutant check drew 30 mutants over all modules and 20 more in
control logic at each level. The last top draw before the bench's changes
caught 30 of 30 and 19 of 20, with one of each proved equivalent, and the
slice's draw of run R09 caught 93.3% and 90.0%. The survivors and what became of them are
listed below.

=======================================  ===================================================================
Survivor                                 Outcome
=======================================  ===================================================================
top, hold-buffer write enable at 1       caught by rekey_load, which fills the hold buffer behind a window
top, stage ``exit_valid`` reset to 1     caught by reset_core, whose resets now spread over every slot
slice, ``head_marked`` inverted          caught by latency, which now rekeys an idle domain meanwhile
top, replay origin write at 1            not catchable: it writes only the next free origin entry
slice, ``exit_stale`` reset to 1         not catchable: every use is masked by the slot's valid bit
slice, verdict sent twice                not catchable at the top's ports: the status array takes it twice
slice, replay sender never starts        not caught: stale tokens keep their slots, verdicts only later
slice, config queue count bit at 0       not caught: no run fills a slice's config queue to two entries
=======================================  ===================================================================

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
clock report                   latency, skew, port-register spread, tree slew              ``clock-report``
equivalence                    last netlist of each level against its RTL                  ``equivalence``
=============================  ==========================================================  ================

Their results on the final layouts are given in ``runs/R09_signoff.rst``.

6 Known weaknesses
==================

The refusal of a key write behind a pending commit (design review DR-15) is
checked by the control unit test and the protocol models, but never reached
at the top level, because the slices apply a commit within about 50 core
cycles and the next ring command comes later. The bench checks it whenever
STATUS shows the commit pending, which did not happen in any run.

The bench's revocation check counts from the ring, so it cannot see a late
kill of up to 2 cycles inside the core, which the RTL assertion covers.

The memory models are the project's own, and the memories have typical timing
only, so their paths are estimates.
