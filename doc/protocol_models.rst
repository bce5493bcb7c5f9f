.. ===========================================================================
.. protocol_models.rst
.. Murphi models of the rekey, replay and release protocol
.. ===========================================================================

###############################################
TVE protocol models
###############################################

==========
1 Overview
==========

The ordering, rekey and replay rules of the TVE are checked by two small Murphi
models in ``model/murphi``, explored exhaustively by rumur. The message model
(``tve_messages.m``) follows every request between firmware, the top and the
slices as messages, and treats a message that its receiver does not expect in
its current state as an error. The pipeline model (``tve_pipeline.m``) follows
one slice ring slot by slot and the top's return links, staging registers and
replay queue cycle by cycle, with only the stalls and bypasses that the
specification states.

Both models run at the smallest size at which requests collide. Round keys are
represented by a generation number, so a token's key reads can be compared
without computing SM4.

``make model`` runs both through ``model/murphi/run_models.sh``, which
generates each checker, compiles it with ``cc -O2 -mcx16 -lpthread`` and fails
when either model reports an error, runs past 300 s or cannot be built. With
``--faults`` it also switches each deliberate fault on in turn and fails unless
every fault is caught. The run is outside CI and needs the Debian package
rumur.

=====================
2 Properties checked
=====================

The properties below hold in both models, except where the last column names
one.

==============  ==============================================================  ========
Class           Property                                                        Model
==============  ==============================================================  ========
ownership       every held token exists exactly once between dispatch and       both
                return, in a link, slot, return message, staging register or
                replay queue entry
ownership       a hold index is allocated only when free, and released only     both
                when no copy of its token is in flight
ownership       every replay credit is held by the slice or by exactly one      message
                returned token
data            no token reads round keys of two generations                    both
data            every verdict is computed with the key set last committed in    both
                its slice
data            a killed entry is presented with the revoked code               message
order           a verdict is read only from the head entry, once it is done     both
unexpected      a key write lands outside its window, a write for a second      both
message         domain reaches a slice, a commit reaches a slice without a
                window, a close report reaches a top that is not waiting for
                one, a return names an index that is not in flight
overflow        inject buffer, config queue, verdict queue, replay queue and    both
                staging registers never overflow
deadlock        from every reachable state the system can drain to no held      both
                request, a closed window and idle firmware (rumur liveness),
                and no state is without a successor
==============  ==============================================================  ========

The order property holds by construction of the release pointer. What the
models add is that nothing can bypass it, because an index is never reused
while its token is in flight.

=================
3 Message model
=================

3.1 Contents
------------

The message model contains the top's ingress and hold-index allocation, the
distributor with its inject credits, the replay queue with parking, the status
array, one release stage and the output register, and the top's window (closed,
open, commit pending). Each slice holds its inject buffer and link as one queue,
its ring slots as a set, its ordered config queue, its replay credits, its
window and stale marks, and its round-key memory. Firmware starts a rekey,
issues its round-key writes and the commit, and may issue one epoch write. A
refused write leaves the top unchanged, so firmware retries it and the refusal
is expressed as a rule guard.

3.2 Size
--------

The model's size is listed below.

=====================================  ==========================
Quantity                               Model size
=====================================  ==========================
slices, domains, hold indices          2, 2, 2
key rounds (standing for 32)           2
rekeys and epoch bumps per run         2 and 1
ring slots, inject credits             2 and 1 per slice
replay credits                         1 per slice
replay queue                           3 (2 reserved, 1 parked)
config queue, return link              2 and 2 messages
=====================================  ==========================

3.3 Left out
------------

Request fields, the tag comparison and the verdict checks other than revocation
are left out. The revocation match is atomic, so its 8-cycle bound is left to
the RTL assertion and the testbench. The keyed flags, the register ring, both
resets and all timing are left out. A slice's ring is a set of slots without
positions, so idle memory cycles are not modelled here.

==================
4 Pipeline model
==================

4.1 Contents
------------

Slice 0 is modelled slot by slot. Its ring has 2 x STAGES slots, each holding the
ring registers and the side-table entry of one token (hold index, domain, pass,
stale mark and the key generation of its first read). In every cycle the slot at
the start of stage k reads stage k's memory at round k (passes 1 and 3) or
k + STAGES (passes 2 and 4), unless it is empty or stale. An idle cycle lets the
head write of the config queue land when its round belongs to that stage. The
slot leaving the last stage wraps: a finished token queues its verdict, a stale
token returns or keeps its slot, and any other token starts its next pass. The
ring then advances and an empty slot at stage 0 takes the head of the inject
buffer, unless the injection is skipped to make an idle cycle.

Slice 1 is modelled at its ports. It takes dispatched tokens, marks them stale
when its window opens, and in any cycle may return a verdict beat, start a
four-beat replay token when it holds a credit, or report its close after the
commit has reached it.

The top contains ingress, the distributor (replay head first, round robin over
links with a credit and an idle dispatch link, parking with a distributor stall
when the write port is busy), four-beat dispatch links, two staging registers
for each return link, the replay queue's single write port, the status array,
release and the window rules.

4.2 Size
--------

The model's size is listed below.

=====================================  ==========================
Quantity                               Model size
=====================================  ==========================
stages, slots (slice 0)                2 and 4
key rounds (standing for 32)           4
slices                                 1 by slot, 1 at its ports
domains                                2 (only domain 0 is rekeyed)
hold indices                           3
inject depth, replay credits           2 and 2 per slice
staging registers                      2 per return link
replay queue                           5 (4 reserved, 1 parked)
config queue, verdict queue            2 and 4 entries
rekeys per run                         2
=====================================  ==========================

4.3 Cases covered
-----------------

The cases of the design review that the pipeline model exercises are listed
below with the property that would fail.

======  ===============================================  ===================================
Case    Situation in the model                           Property that fails on a fault
======  ===============================================  ===================================
DR-1    every slot holds a token of the rekeyed domain   drain (liveness), key write landing
DR-2    the last key write waits for an idle cycle       key write lands outside its window,
        while the commit is queued behind it             mixed key generations
DR-6    dispatch with four-beat links and inject         inject buffer overflow, credit
        credits returned at injection                    conservation
DR-8    both return links complete a token in one cycle  one copy of every token
DR-14   a second replay token follows back to back       staging register overwritten
        while the first waits for the write port
DR-15   a second rekey of the same domain right behind   key write lands outside its window,
        the commit                                       drain (liveness)
======  ===============================================  ===================================

4.4 Left out
------------

Slices 2 and 3 are left out, and slice 1 has no ring of its own, so two rings
never compete. Domain 1 is never rekeyed, which keeps the run under five
minutes; a rekey of each domain in turn and a refused write for another domain
are covered by the message model. Epoch writes and the revocation match, the
verdict port's back-pressure, the release pipeline, the link and credit-return
latencies, the memory read one cycle ahead and the block XOR at pass 3 are left
out. Throughput against the credit loop (DR-6) cannot be measured here and
rests on the testbench figure tokens_per_kcycle.

=============================
5 Rules decided by the models
=============================

Writing the models required the rules below, which the specification states.

1. A slice opens its window when a round-key write enters its config queue
   while closed, and marks every token of that domain in the ring and the
   inject buffer, and every arrival of that domain, before the write can land.
2. A round-key write lands only in a cycle in which the slot about to use its
   stage's memory is empty or stale. The slice skips an injection at stage 0
   when the head of its config queue is a round-key write and no other slot in
   the ring is empty or stale.
3. A commit is applied only at the head of the config queue. It closes the
   slice window and clears the marks in the inject buffer. Stale tokens in the
   ring keep their mark and restart at pass 1 at their next wrap.
4. At the wrap a stale token of the open window's domain leaves as a replay
   token only when the slice holds a replay credit, no replay token is being
   sent and the verdict queue is empty. Otherwise it keeps its slot.
5. Verdicts wait in a queue of four entries ahead of the return link, which is
   enough for the verdicts that can finish while one four-beat replay token is
   sent. A replay token's beats are never interleaved with a verdict.
6. Each return link has two staging registers, one for each replay credit. The
   replay queue's write port takes one complete token a cycle, round robin over
   links with a complete token. A parked request is written only when no
   complete returned token waits, and the distributor stalls new requests until
   then while it still dispatches the replay head.
7. A slice's replay credit returns when its token leaves the replay queue, and
   an inject credit returns when a token leaves the inject buffer for the ring.
8. Once a commit is accepted the top refuses every round-key write and commit,
   same domain included, until every slice has reported its close. Firmware
   retries a refused write after the window has closed.
9. An entry is released only when its token has returned, killed entries
   included, and its hold index is reused only after the verdict is accepted at
   the port.
10. An epoch write compares its domain with every release stage ahead of the
    output register, and a verdict already presented stays unchanged.

===========
6 Results
===========

The results below were obtained with rumur 2025.02.02 on two threads, by
``model/murphi/run_models.sh OUTPUT_DIR --faults``. Times are wall-clock on a
shared machine and vary by about a third between runs.

==========================================  ==========  ==========  =========  ========
Run                                         States      Rules       Time       Result
==========================================  ==========  ==========  =========  ========
tve_messages                                2,364,404   9,872,556   85 s       no error
tve_pipeline                                1,844,388   5,634,699   133 s      no error
tve_messages, FAULT_COMMIT_UNORDERED        2,873       7,250       below 1 s  caught
tve_messages, FAULT_WRITE_BEHIND_COMMIT     35,470      111,801     1 s        caught
tve_pipeline, FAULT_COMMIT_UNORDERED        5,723       13,046      below 1 s  caught
tve_pipeline, FAULT_SINGLE_STAGING          190,113     514,336     6 s        caught
tve_pipeline, FAULT_WRITE_BEHIND_COMMIT     29,674      79,138      1 s        caught
==========================================  ==========  ==========  =========  ========

The whole run with the faults took 254 s. The fault runs use one thread, so
their search is breadth first and each counterexample is a shortest one.

Each deliberate fault is a constant in its model, 0 by default. Its
counterexample is a testbench scenario, listed below.

==================================  ====================================================
Fault constant                      Counterexample
==================================  ====================================================
FAULT_COMMIT_UNORDERED (message)    Firmware rekeys domain 0. Both slices apply the
                                    round 0 write, the round 1 write and the commit
                                    are accepted, and the commit closes the windows at
                                    once. The round 1 write then lands in slice 0 with
                                    no window open (7 steps).
FAULT_WRITE_BEHIND_COMMIT           Domain 0 is rekeyed and its commit accepted. A
(message)                           second rekey of domain 0 starts, and its round 0
                                    write is accepted behind the pending commit. Slice
                                    0 applies the commit, and the write lands with no
                                    window open (12 steps).
FAULT_COMMIT_UNORDERED (pipeline)   A token of domain 1 computes in slice 0 while
                                    domain 0 is rekeyed. Its slot keeps stage 1 busy,
                                    so the round 3 write waits. The commit closes the
                                    slice window as it enters, and the round 3 write
                                    lands one cycle later (7 cycles).
FAULT_SINGLE_STAGING (pipeline)     Domain 0 is rekeyed once, then again while slice 0
                                    holds two stale tokens and slice 1 one. Both slices
                                    send a replay token in cycles 14 to 17. In cycle 18
                                    the write port takes link 1, and beat 0 of slice
                                    0's second token overwrites its first token, still
                                    waiting in the only staging register (18 cycles).
FAULT_WRITE_BEHIND_COMMIT           A token of domain 1 delays the round 3 write of a
(pipeline)                          domain 0 rekey, so the commit waits behind it. A
                                    second rekey's round 0 write is accepted behind the
                                    commit. The commit closes slice 0, and the write
                                    lands in the next cycle with no window open
                                    (10 cycles).
==================================  ====================================================

Each counterexample is a testbench scenario. With the delivered rules the bench
expects every new-key request issued after a commit to pass (first and third
rows), every replayed token to return exactly once with release in request order
(fourth row), and the second rekey's first write to be refused with the REFUSED
bit set until all four slices have closed (second and fifth rows).
