.. ===========================================================================
.. plan.rst
.. TVE specification, floorplan and clocking
.. ===========================================================================

#####################################################
TVE capability-token validation engine: specification
#####################################################

=========
1 Design
=========

The token validation engine (TVE) checks the remote key of every RDMA request
that reaches the NIC, and the NIC has exactly one engine. A remote key holds a
protection domain (one of 128), an epoch and a 32-bit tag. The engine recomputes
the tag with SM4 under the round keys of the request's domain instead of storing
state for each region, compares it with the tag carried in the request, checks
the epoch, rights and address range, and releases one verdict for every request
in request order. It is built in ASAP7 for a core clock of 1.47 GHz (680 ps).

The block has two levels. The top, ``tve_top``, holds the ingress and the
distributor, a 256-entry hold buffer for request descriptors, a 32-token replay
queue, the status array with revocation matching, in-order release, and the stop
of the 16-bit register ring with its clock crossing. Four instances of one
hardened partition, ``tve_slice`` (``u_slice0`` to ``u_slice3``), each hold a
ring of SM4 round stages through which tokens circulate four times, the round-key
memories of every domain, and a memory with each domain's epoch and rights
ceiling.

The sizing parameter is ``STAGES`` in ``tve_slice``. It is 16, set by its
default and never overridden. A slice completes STAGES/64 tokens per cycle, so
four slices of 16 stages sustain one token per core cycle. The requirements
accept 8 to 16 stages. Section 5.7 gives the layout at 8 stages and section 9.3
what it costs.

Firmware expands every domain's key offline and writes the 32 round keys over
the register ring, followed by a key commit, in the manner of the round keys
that software expands and writes into on-chip memory in "Design of a
hardware/software co-design architecture for SM4-CCM for IoT devices",
sections 2.1 and 3. The ports, the register map and the outcome of every
collision between requests are given in the interface specification
(``doc/interface.rst``).

========================================
2 Request, token and verdict formats
========================================

2.1 Request
-----------

A request is 192 bits wide and is taken on ``req_data`` with a valid/ready
handshake. Its fields are listed below.

============  ============  ================================================
Bits          Field         Meaning
============  ============  ================================================
191:160       tag           truncated MAC of the remote key
159:153       domain        protection domain, 0 to 127
152:141       epoch         key epoch
140:138       rights        granted rights: bit 138 read, 139 write, 140 atomic
137:136       opcode        0 read, 1 write, 2 atomic, 3 reserved
135:100       region_page   region base, byte address bits 47:12
99:80         region_pages  region length in 4 KiB pages
79:32         address       access start, byte address
31:16         length        access length in bytes
15:0          queue_pair    requester queue pair, passed through unchanged
============  ============  ================================================

2.2 Token
---------

The token that the top sends to a slice is the request without queue_pair, with
the 8-bit hold index in front, 184 bits in all. Its fields, most significant
first, are listed below.

============  ============  =====
Token bits    Field         Width
============  ============  =====
183:176       hold_index    8
175:169       domain        7
168:157       epoch         12
156:154       rights        3
153:152       opcode        2
151:120       tag           32
119:84        region_page   36
83:64         region_pages  20
63:16         address       48
15:0          length        16
============  ============  =====

The token travels as four 46-bit beats on consecutive cycles, and beat i is
token bits 183-46i down to 138-46i. Beat 0 carries the hold index, domain, epoch,
rights, opcode and tag bits 31:18, so a slice can form B0 and start the first
round from beat 0 alone. The beat layout is tabulated in the interface
specification.

2.3 Verdict
-----------

A verdict is 200 bits. Bits 191:0 are the request exactly as it was taken, and
bits 199:192 are the code of section 4. Verdicts leave in request order, one per
request.

========
3 Tag
========

The tag is a truncated SM4 CBC-MAC over two blocks formatted as in CCM. SM4 is
the block cipher of GB/T 32907-2016 "Information security technology — SM4
block cipher algorithm". Its round structure is summarised in "Design of a
hardware/software co-design architecture for SM4-CCM for IoT devices",
section 1.1, and in "Design and implementation of a low-overhead SM4 algorithm
based on a RISC-V instruction extension", section 1. The CCM formatting of B0
and of the associated data follows the co-design paper, sections 1.2 and 3.

3.1 Blocks
----------

Both blocks are 128 bits, byte 0 in bits 127:120. B0 holds the CCM flags byte,
a 13-byte nonce made of the domain, epoch and rights, and a zero message length.
The flags byte 0x49 encodes associated data present, a 4-byte tag and a 2-byte
length field.

=======  =========  ===========================================
Block    Bits       Contents
=======  =========  ===========================================
B0       127:120    0x49
B0       119:112    {1'b0, domain}
B0       111:104    {4'b0, epoch[11:8]}
B0       103:96     epoch[7:0]
B0       95:88      {5'b0, rights}
B0       87:16      nine zero bytes
B0       15:0       message length, 0x0000
B1       127:112    associated-data length, 0x0007
B1       111:76     region_page
B1       75:56      region_pages
B1       55:0       seven zero bytes
=======  =========  ===========================================

3.2 Computation
---------------

With K the domain's key, Y = SM4(K, B0), and the tag is bits 127:96 of
SM4(K, Y xor B1). There is no payload, so no counter block is formed and the
CBC-MAC value is not encrypted with one. The tag is therefore the CBC-MAC of
CCM's formatting, not CCM's encrypted tag.

Every SM4 round i (0 to 31) computes X[i+4] = X[i] xor T(X[i+1] xor X[i+2] xor
X[i+3] xor rk[i]), where T is the S-box layer followed by L(B) = B xor (B <<< 2)
xor (B <<< 10) xor (B <<< 18) xor (B <<< 24). The output of an encryption is
(X35, X34, X33, X32), the last state in reversed word order. The reference model
is checked against the example of GB/T 32907-2016, Appendix A, given below.

==========  ====================================
Value       128 bits, hexadecimal
==========  ====================================
key         0123456789abcdeffedcba9876543210
plaintext   0123456789abcdeffedcba9876543210
ciphertext  681edf34d206965e86b3e94f536e4246
==========  ====================================

==================================
4 Verdict checks and code bits
==================================

The slice's verdict unit checks every token after its tag is computed and
returns an 8-bit code. Each failing check sets its own bit, and code 0 is a
pass. The checks and their bits are listed below.

===  ====================  ===========================================================
Bit  Name                  Set when
===  ====================  ===========================================================
0    tag mismatch          the computed tag differs from the token's tag
1    stale epoch           the token's epoch differs from the domain's epoch
2    rights above ceiling  (rights and not ceiling) is not zero
3    opcode not granted    opcode is 3, or rights[opcode] is 0
4    out of range          address < base, or address + length > end
5    domain not keyed      the domain is not keyed (the code is then exactly 0x20)
6    revoked               set by the top for a killed request (the code is then exactly 0x40)
7    reserved              never, reads 0
===  ====================  ===========================================================

For the range check, base = region_page x 4096 and end = (region_page +
region_pages) x 4096, and both sums, like address + length, are 49 bits wide, so
none of them wraps. A zero-length access at address = end passes, also when
region_pages is 0 and the address equals the base.

A domain is keyed when, since the last core reset, a key commit for it has been
applied in the slice and an epoch write for it has been applied. A token of a
domain that is not keyed gets exactly 0x20 and no other bit. The top replaces the
code of a killed request with exactly 0x40, whatever the slice returned. In
stepping A0 a write with length 0 is checked like any other access. Stepping A1
adds the zero-length write check of section 14.1.

====================================
5 Slice
====================================

5.1 Ring
--------

A slice ring has 2 x STAGES slots, 32 at 16 stages. Each stage takes two cycles
for a round. In its first cycle (A) the round key is XORed with X1 xor X2 xor X3.
In its second cycle (B) the S-box layer, L and the XOR with X0 complete the round
and the state words shift. Stage k's round-key memory is read one cycle ahead of
cycle A with an address taken from registers. A slot is tied to its ring
position, so the slot counter at stage 0 indexes the side table.

A token circulates four times, and each revolution is a pass of 16 rounds.

====  ======================  =================================================
Pass  Rounds (memory half)    Block
====  ======================  =================================================
1     0 to 15 (half 0)        B0, formed at injection from beat 0
2     16 to 31 (half 1)       B0 continued, Y at the end
3     0 to 15 (half 0)        at the wrap the state becomes reverse(Y) xor B1
4     16 to 31 (half 1)       at the end, the tag is the top word of reverse(state)
====  ======================  =================================================

The wrap from stage 15 to stage 0 is where a token leaves, is restarted or takes
its B1 XOR, and where a new token is injected into a slot that has just been
freed. The wrap and inject multiplexer chooses, for stage 0, between the wrapping
token, the pass-3 block and a token from the inject buffer.

5.2 Round-key layout
--------------------

Stage k (0 to 15) owns one fakeram7_256x32 behind ``tve_ram_256x32``. Round r of
domain d is stored in stage r mod 16 at address {r div 16, d}, so stage k holds
rk[k] at {1'b0, d} and rk[k+16] at {1'b1, d}. The memory is single-ported, so a
round-key write needs a cycle in which the stage reads nothing. That is the cycle
in which the slot that would read it is empty or carries a stale token.

5.3 Side table and inject buffer
--------------------------------

The side table has one entry per slot and holds the token fields that are not in
the ring registers: hold index, epoch, rights, opcode, tag, region fields,
address and length. The domain and a stale mark travel with the slot. The inject
buffer holds INJECT_DEPTH = 6 tokens. A token may be injected once its beat 0 has
arrived, and every freed buffer entry returns one dispatch credit to the top.

5.4 Verdict unit
----------------

After pass 4 the verdict unit reads the domain's epoch and ceiling from the
slice's fakeregfile_128x64 (``tve_rf_128x64``), where the word at the domain's
address is {49'b0, ceiling[2:0], epoch[11:0]}, runs the checks of section 4 and
sends the code on the return link. The unit keeps 128 commit-applied flags and
128 epoch-written flags, both cleared by a core reset, for the keyed test.

5.5 Config port
---------------

Round-key writes and commits enter an ordered config queue of at least four
entries. The head round-key write lands in its stage's memory in the first idle
cycle of that stage. When the queue's head is a round-key write and no ring slot
is empty or stale, the slice skips the injection at stage 0, and the empty slot
then reaches every stage within one revolution (32 cycles). Epoch writes use their own path into the epoch memory,
which has a free write port every cycle, and are never queued or stalled. The
port's window and stale-mark rules are in section 7.

5.6 Return link
---------------

A slice returns verdict beats and replay tokens on one 46-bit return link.
Verdicts wait in an eight-entry queue ahead of the link and have no other
back-pressure. They queue only while a replay token is being sent, so at most
four entries, as many as the token's beats, are ever held. A replay token is four consecutive
beats and is never interleaved with a verdict beat. The slice starts with two replay credits after reset, spends one for each
replay token and gets one back on ``return_credit``.

5.7 Layout at eight stages
--------------------------

At STAGES = 8 the ring has 16 slots and a token circulates eight times. Stage k
(0 to 7) then owns two 256x32 memories, and round r of domain d is stored in
stage r mod 8, memory (r div 8) mod 2, at address {r div 16, d}. The other rules
of this section are unchanged.

====================================
6 Top
====================================

The top's units follow the data flow from the west edge to the east edge. They
are listed below.

====================  ==========================================================
Unit                  Function
====================  ==========================================================
ingress               registers the request port, allocates the hold index from the tail pointer in request order, writes the descriptor toward the hold buffer
distributor           picks a slice round robin among those with a dispatch credit, takes the replay queue's head first unless its domain is under an open window, parks new requests of the window's domain in the replay queue
dispatch links        one 46-bit four-beat link to each slice, pipelined along the band
hold buffer           256 x 192 bits in six fakeregfile_128x64, bank = index[7], address = index[6:0], macro j of a bank holds request bits 64j+63 to 64j
status array          valid, done, killed, code[7:0] and domain[6:0] for every hold index
revocation match      compares a bumped domain with all 256 entries and sets killed in three cycles
release               presents the head entry once done, with code 0x40 if killed, from the hold buffer through the output register
replay queue          32 tokens in four fakeregfile_32x46, one beat per macro, with a two-token staging buffer on each return link
ring stop             16-bit ring node on ring_clk, with the command and response crossing FIFOs
register block        core-domain registers, the key and epoch write paths to the slices, the top's window state
====================  ==========================================================

An entry is released only after its token has returned, so a hold index is never
reused while its token is in flight, and a hold index is reused only after its
verdict has been accepted at the port. ``req_ready`` is low when all 256 entries
are held or the ingress stage ahead is stalled.

The replay queue is written one whole token per cycle, at one address in all four
macros. Staged tokens are written round robin among the links whose staging
register was complete at the start of the cycle, and a parked request is
written only when no complete returned token waits. The distributor stalls new
requests meanwhile but still dispatches the replay queue's head. Eight entries are
reserved for replay credits, two per slice, and a credit goes back to its slice
when that token leaves the queue. The other 24 entries take parked requests, and
the distributor stalls on a parked request only when those 24 are full.

====================================
7 Rekey, replay and revocation
====================================

7.1 Rekey window
----------------

Firmware rekeys a domain with 32 round-key writes followed by one key commit for
that domain. The first accepted round-key write opens the top's window for its
domain, and only one window is open at a time. The top refuses, with status 1
and the sticky REFUSED bit, each of the following:

* a round-key write or commit for another domain while a window is open,
* any round-key write or commit, the window's own domain included, once a
  commit has been accepted and until the window closes,
* a commit while no window is open.

The window closes when all four slices have reported their close. Epoch writes
are never refused. After a core reset no domain is keyed and no window is open.
A commit after fewer than 32 round-key writes is accepted and commits whatever
the memories hold, so firmware must write all 32 rounds before the commit.

An accepted round-key write or commit is held in one top entry and offered to
all four slices at once. Each slice has its own offer flag, which is set when
the command is loaded and cleared when that slice takes it, so every slice takes
every command exactly once. The entry is freed in the cycle after the last
flag has cleared, and a KEY_CMD is answered once its command has been loaded,
so a slice sees two commands at least three core cycles apart. A flag depends
on its own slice's ready alone, so a slice's ready output ends at its flag and
no longer reaches the shared entry in the same cycle. That path was the top's
worst setup path in run R08. The cycle this adds is small against the time the
ring takes to carry one KEY_CMD. The command and the second epoch stage are
registered once for each slice, in the same cycle as before, so that each copy
can be placed beside its slice and no broadcast crosses the whole band in one
cycle (run R11).

A window that is opened must be committed. Until then the domain's requests stay
parked, and because release is in order, every later verdict waits behind them.
After a ring reset has lost firmware's place, the window's domain and state are
read from STATUS and the rekey is finished with the domain's round keys and a
commit.

7.2 Stale tokens
----------------

A slice opens its own window when a round-key write for domain d enters its
config queue while its window is closed. From then on every token of d in its
ring, in its inject buffer and arriving on its link is marked stale, and no key
write lands before the marks are in place. A stale token stops computing and
reads no round keys, so its slot gives the stages idle cycles for the key
writes.

At the wrap a stale token whose domain's window is still open in the slice is
sent back to the top as a replay token if the slice holds a replay credit, is
sending no other replay token and has no verdict waiting. Otherwise it keeps
its slot for another revolution. A stale token whose window has closed restarts
at pass 1 at its next wrap, in its own slot, from B0 formed from its side-table
entry, and never restarts elsewhere in the ring.

7.3 Commit and close
--------------------

The commit travels through the slice's ordered config queue behind the round-key
writes, so it cannot overtake one. When the commit reaches the head of the queue
every write has landed, and the slice then sets the domain's commit-applied flag,
closes its window, clears the stale marks in its inject buffer and pulses
``config_close``. Its stale tokens in the ring restart at their next wrap. The top closes its window when all four slices have pulsed, and
then dispatches the tokens in the replay queue ahead of new requests.

While the top's window is open it dispatches no token of that domain. New
requests of the domain are parked in the replay queue. Because returned tokens
are only written while credits last, parked requests wait for the replay write
port for at most eight cycles.

7.4 Revocation
--------------

An epoch write updates the domain's epoch and ceiling in all four slices over its
own path and kills every held request of that domain. Cycle 0 is the core cycle
in which the write leaves the command FIFO, which is the first cycle in which it
is visible in the core domain. The ring master keeps at most one request to
this node outstanding, and every command leaves the FIFO before it is answered,
so an epoch write is never queued behind a round-key write that waits for the
slices. The steps are listed below.

=========  =======================================================================
Cycle      Step
=========  =======================================================================
0          the epoch write leaves the command FIFO
1          decode, the write is registered
2 to 3     transit to the east block and to the slices
4 to 6     the 256-entry match, killed is set on every valid entry of the domain and on every request of the domain in the ingress stages by the end of cycle 6, and the slices' epoch memories are written no later than that
from 8     no verdict of a killed request is first presented with a code other than 0x40
=========  =======================================================================

From its arrival in the east block the bumped domain is also compared in every
release stage ahead of the output register. A verdict counts as released when it
is first presented, and a verdict already presented stays unchanged until it is
accepted. A killed entry still waits for its token, and is then released with
code 0x40.

7.5 Protocol models
-------------------

The rules of this section are model-checked with two Murphi models, run at the
smallest size at which requests collide. The
message model follows every request between firmware, the top and the slices,
and a message that a state does not expect is an error. The pipeline model
follows one slice ring slot by slot and the top's return links, staging
registers and replay queue cycle by cycle. Their sizes, properties and
cut-downs are described in ``doc/protocol_models.rst``, and their results are
listed below.

================================  =========  ======  ====================
Run                               States     Time    Result
================================  =========  ======  ====================
messages                          2,364,404  85 s    no error
pipeline                          1,844,388  133 s   no error
messages, commit unordered        2,873      < 1 s   caught
messages, write behind commit     35,470     1 s     caught
pipeline, commit unordered        5,723      < 1 s   caught
pipeline, single staging          190,113    6 s     caught
pipeline, write behind commit     29,674     1 s     caught
================================  =========  ======  ====================

Both models check ownership of every token and hold index, that no token reads
round keys of two generations, order of release, conservation of credits, and
that every state can drain. With the rules of this specification neither model
finds an error. The three deliberate faults are the cases of DR-2, DR-14 and
DR-15 of the design review, and each counterexample is a bench run listed there.
With the fix of DR-1 the pipeline model drains even when every slot holds the
rekeyed domain.

Writing the models settled the rules below, which sections 5 to 7 state. The
slice skips an injection when its config queue's head is a round-key write and
no ring slot is empty or stale. A stale token of the open window's domain leaves
at the wrap only when the slice holds a replay credit, is sending no other
replay token and has no verdict waiting, and otherwise keeps its slot. A commit
clears the marks in the inject buffer, while stale tokens in the ring keep
theirs and restart at their next wrap. Verdicts wait in a four-entry queue ahead
of the return link.

To stay under five minutes the message model keeps two hold indices and drops
request sequence numbers and tag generations, and the pipeline model rekeys
only one of its two domains. Neither model covers data values, the tag, epoch
values, the register ring, resets or link latencies, so the bench covers those,
and DR-6 throughput is measured by the workload run. Liveness is checked as the
ability to drain from every state, not as fairness under sustained traffic.

=====================================
8 Clocks, resets and modes
=====================================

8.1 Clocks
----------

The two clocks have no phase relation. They are listed below.

==========  ==========  ===============  ===============  =====================================
Clock       Port        Period (func)    Period (shift)   Domain
==========  ==========  ===============  ===============  =====================================
core_clk    core_clk    0.680 ns         10 ns            all datapath, both levels
ring_clk    ring_clk    5.0 ns           10 ns            ring stop, ring side of both FIFOs
==========  ==========  ===============  ===============  =====================================

Either clock may run slower than its func period, in any ratio. Each reset then
lasts at least 64 core cycles and 16 ring cycles, and the latencies counted in
ring cycles in interface sections 7.2 and 9 hold at the func periods only.

Timing is closed at SS, 0.63 V and 100 C, and hold also at FF, with 20 ps setup
and 8 ps hold uncertainty. The memories have typical timing only and are derated
by 10%, so the 256x32 gives read data 240 ps after the clock.

Register commands cross from ring_clk to core_clk, and responses back, through
two asynchronous FIFOs with Gray-coded pointers. Paths between the domains are
limited to one period of the faster clock by ``set_max_delay
-ignore_clock_latency``, with hold checks removed, because only Gray pointers and
synchroniser inputs cross. Each signal crossing outside the FIFOs passes through
its own two-flop synchroniser (``tve_sync2``).

8.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each is sampled by a three-flop synchroniser (``tve_reset_sync``) in its own
domain, so its reset asserts and releases on a clock edge, and all logic uses the
synchronous, active-high reset that it drives, because ASAP7 scan flops have no
reset pin. Every ready and valid output is forced low while its domain's
synchronised reset is asserted, so no port accepts or offers a transfer from the
edge at which reset takes effect. The slices take the top's synchronised core
reset on their ``core_rst_n`` port and register it once more inside.

Both clocks must run during either reset. Outside the resets ``ring_clk`` may
stop. Core traffic goes on, and the ring stop resumes when the clock returns.
A pin held low for at least two periods of its clock, but less than the minimum
of section 8.4, is still acted on and the handshake still completes, but node-1
accesses after the reset may then be answered with status 2 for at most 20 ring
cycles after the pin rises. A shorter pulse may be missed.

The FIFO pointers are never cleared by a domain's own reset. On either reset both
sides first stop reading and writing both FIFOs. The core side raises ``flush``
once it has stopped, the ring side answers with ``ack`` once it has stopped and
holds its pointers at 0, and only then does the core side clear its pointers. A
ring reset that starts while the ring side is running raises ``request`` toward
the core, which starts the same sequence. Each of these three signals passes
through its own synchroniser. The FIFOs run again only when both sides are out
of reset and the handshake has completed, and each side ignores its synchronised
copies of the other side's pointers until they have settled. Every core flop that
needs a value after reset is cleared at the first edge of the synchronised reset,
and the slices' two cycles later, well within the handshake.

8.3 Reset of one domain alone
-----------------------------

The effect of each reset on its own is given below.

==========  ====================================================================
Reset       Effect
==========  ====================================================================
core alone  Every core register is cleared: no request is held, every request accepted before the reset gets no verdict, no verdict is presented, no window is open, no domain is keyed, and REFUSED, KEY_DATA, EPOCH, RELEASED and SCRATCH read 0. The first request taken after reset gets hold index 0. Memory contents (round keys, epochs, hold buffer, replay queue) are kept but unused until written. A commit after a core reset uses the round keys that the memories hold, kept ones included. The ring stop keeps forwarding other frames. A node-1 access outstanding when the ring side stops is answered once, with its own response where that response has already crossed to the ring side, and otherwise with status 2. A write answered with status 2 may have taken effect. Node-1 requests get status 2 until the core is out of reset and the handshake has completed.
ring alone  The ring stop returns to idle, with no frame in progress and an empty elastic buffer, and ``ring_out_valid`` is low while the reset lasts. Beats arriving during the reset are lost. The outstanding access and its response are lost. A command that the core had already taken executes exactly once and its response is discarded, and a command still in the FIFO is not executed. Core state (windows, keys, epochs, traffic, RELEASED, SCRATCH) is kept.
both        Both of the above. The FIFOs run again when both are out of reset.
==========  ====================================================================

8.4 Minimum reset lengths
-------------------------

Each minimum length covers the reset synchroniser, the flush and acknowledge
handshake with the other domain, and the pointer clear, at the functional
clocks. The core reset's steps are counted below in worst-case edges from the
pin falling.

============================================  ================
Step (core_rst_n)                             Worst case
============================================  ================
reset synchroniser, pin phase included        4 core edges
stop, raise flush                             1 core edge
flush synchroniser into the ring domain       3 ring edges
ring side stopped, ack raised                 1 ring edge
ack synchroniser into the core domain         3 core edges
clear and hold the core pointers              2 core edges
total                                         27.5 ns, 41 core cycles
minimum pin assertion                         64 core cycles, 43.5 ns
============================================  ================

The ring reset's steps are counted below by the ring edge, after the pin falls,
at which each is done, up to the ring side running again.

============================================  ===========
Step (ring_rst_n)                             Ring edge
============================================  ===========
synchronised reset asserted                   4
request raised                                5
core reaction, flush raised                   under 1 cycle later
flush seen in the ring domain                 8
ring side stopped, ack raised                 9
core clear, hold and release, flush lowered   under 1 cycle later
flush low seen in the ring domain             12
ring side running                             13
minimum pin assertion                         16 ring cycles, 80 ns
============================================  ===========

The core reset's 64 cycles leave about 25 core cycles (3.4 ring cycles) of
margin over the handshake, which takes 39 cycles at worst in simulation with a
late-resolving synchroniser. The ring's synchronised reset releases three to
four edges after the pin rises, so a ring pin held low for 16 cycles keeps the
ring stop in reset until the handshake has completed, with three cycles of
margin, and a node-1 access in the first ring cycle after the synchronised reset
ends is executed. In simulation the handshake fails to finish in time at 11 and
12 cycles. Both resets together need the same lengths. After the ring pin rises,
the first beat that the ring stop takes is the one sampled at the fourth ring
edge (fifth with a late synchroniser), and earlier beats are dropped.

After a core reset the core side clears and holds its pointers until its own
reset ends, and only then lowers ``flush``. The ring side resumes three ring
cycles after it sees ``flush`` low, so node 1 serves again 5 to 7 ring cycles
after ``core_rst_n`` rises, and answers with status 2 until then. A node-1
request whose last beat is sampled at the k-th ring edge after ``core_rst_n``
rises gets status 2 for k <= 5 and is executed for k >= 8.

The ingress clears its ready register with the datapath's copy of the reset,
which ends one cycle after the synchronised reset. ``req_ready`` first rises at
the fifth core edge after ``core_rst_n`` rises (sixth with a late
synchroniser), two cycles after the synchronised reset ends, so a request
waiting at the port is taken at the sixth edge (seventh).

The slice's reset follows the top's through the registers between them, at most
two core cycles. The top's pipeline from the request port to a dispatch link is
longer than that, so no beat reaches a slice that is still in reset.

8.5 Modes and scan
------------------

The block has two modes, listed below. Capture is timed with the functional
constraints.

=====  ==========  =======  ===================================================
Mode   scan_mode   scan_en  Clocks
=====  ==========  =======  ===================================================
func   0           0        core 680 ps, ring 5 ns
shift  1           1        both 10 ns
=====  ==========  =======  ===================================================

Every flop is a mux-D scan flop, and every chain holds flops of one clock
domain only, so no chain needs a lockup latch. The top's clock gate is held
open by ``scan_en``, and the slices' side-table clock gates by ``scan_mode``.
``scan_mode`` must be 0 in the func mode, because with it high every side-table
entry is rewritten in every cycle, and the engine's function is not specified
then. The spare flops are in the chains. The chains are stitched by location
after placement, and ``scan_out`` is tied low in the RTL.
The top has six chains, listed below.

=====  ================================  ==========
Chain  Flops                             Clock
=====  ================================  ==========
0..3   slice 0 to 3, one chain each      core_clk
4      top core-clock flops              core_clk
5      top ring-clock flops              ring_clk
=====  ================================  ==========

=====================================
9 Budgets
=====================================

9.1 Latency
-----------

A request that meets no contention takes 147 or 148 core cycles from its
handshake at the request port to its verdict's handshake at the verdict port.
The steps are budgeted below. The requirement is at most 160 cycles, and any
pipeline register added in closure comes out of the remaining 12.

===============================================  ======
Step                                             Cycles
===============================================  ======
request register, transit to the distributor     3
distributor and dispatch link, beat 0            3
inject into a free slot                          1
64 rounds at two cycles                          128
wrap, tag compare, epoch read and checks         3
return link and transit to the status array      5
release, hold buffer read, output register       4
total                                            147
===============================================  ======

Each round takes two cycles because the 256x32's derated 240 ps read leaves
about 380 ps for the key XOR in cycle A, and the S-box, L and X0 XOR of cycle B
are about 16 logic levels. Where cycle B does not fit, the S-box's first decode
level moves into cycle A. The wrap and inject multiplexer, the 256-entry match,
the head-of-queue status read and the 49-bit range check are pipelined in the
RTL.

9.2 Revocation
--------------

The revocation budget is six cycles to the killed bits and eight to the port
(section 7.4). The requirement counts from the epoch write reaching the core
clock. Cycle 0, the cycle in which the write is first visible in the core
domain, starts at most 3 core cycles after the ring edge that samples its last
beat. Seen from the ring, no verdict of a killed request is first
presented later than 11 core cycles after the ring_clk edge that samples the
epoch write's last beat.

9.3 Throughput
--------------

At 16 stages a slice holds 32 tokens for 128 cycles, one token every 4 cycles,
and the four slices complete one token per core cycle. The target is 1000
verdicts per 1000 core cycles in steady state with ``verdict_ready`` high. The
budget has no spare capacity anywhere, as the table below shows, so every
stall costs throughput.

==========================  ======================  ============
Resource                    Capacity per cycle      Load at 1/cycle
==========================  ======================  ============
request and verdict ports   1 token                 100%
dispatch links              4 x 1/4 token           100%
ring slots                  4 x 32 slots            100%
replay queue write port     1 token                 0% (no rekey)
==========================  ======================  ============

The inject buffer needs at least four credits. At full rate one slice's tokens
arrive on one phase of four while slots free on any phase, so a token can wait
up to 3 cycles for its slot. The credit loop, from a dispatch through the link,
the wait, the injection and the credit's return, is about 11 cycles (an
estimate), in which 2.75 tokens are sent to the slice. The buffer has six
entries to keep the loop closed with margin.

At STAGES = 8 the four slices complete half a token per cycle, so the
throughput target of 1000 cannot be met at that size.

=====================================
10 Slice port budgets
=====================================

The slice's port budgets are derived from the top's clock, a 680 ps period with
20 ps of setup uncertainty, which leaves 660 ps for every transfer between a top
register in the band and a slice register. Every slice input is captured in a
register before any logic or memory, and every slice output is driven directly
by a register. The top's registers that face a slice sit in the band under it
and are balanced to the slice's clock insertion delay, so both ends see the same
edge. The split is below.

===========================  ===============  ==================================================
Budget                       Value            Made of
===========================  ===============  ==================================================
input delay                  270 ps           top register clock to Q and up to 120 um of band wire, as at the request port, whose sender also abuts
slice input to register      390 ps           680 - 270 - 20
output delay                 340 ps           up to 120 um of band wire, the top's first staging logic and its register's setup
slice register to output     320 ps           680 - 340 - 20
===========================  ===============  ==================================================

The input delay applies to every input except ``core_clk``, the reset and scan
inputs included, and the output delay to every output. The same figures hold in
shift, where the 10 ns period leaves wide margins. The top's side gets the
larger share on the outputs because the return links and close reports enter
its staging logic in the same cycle. The clock-to-Q and wire figures are
estimates.

=====================================
11 Floorplan
=====================================

11.1 Outline
------------

The die is a rectangle twice as wide as it is tall (W = 2H). Its regions are
listed below, from west to east, with b the band's height.

==========  ========================================  ==============================================================
Region      Place                                     Contents
==========  ========================================  ==============================================================
band        x 0 to W, y 0 to b                        ingress, distributor, replay queue, dispatch and return link pipelines, ring stop, crossing FIFOs, register block
slices      four in a row, x 0 to 0.8W, y b to H      ``u_slice0`` to ``u_slice3``, west to east, all R0
east block  x 0.8W to W, y b to 2H/3                  status array, revocation match, hold buffer, release, output register
keep-out    x 0.8W to W, y 2H/3 to H                  fuse bank, no cells, M1 to M5 blocked
==========  ========================================  ==============================================================

Requests enter the band's west end and descriptors travel east along the band to
the east block, which the band meets along its full height on M2 to M6. Each
slice is fed and drained straight down into the band through its south edge.
Verdicts leave the east block on the east edge. The ring stop and the ring side
of the FIFOs sit in the band under the ring pins, and the register block at the
band's east end beside the east block (section 14).

Starting utilization is the area of standard cells, taps included, and macros
over the core area, after synthesis. The slice's size is derived from the
estimates below, and the outline is fixed again from measured area at RTL
freeze.

==================================  =====================  ==============================
Quantity                            Value                  Source
==================================  =====================  ==============================
slice instances                     70,000                 estimate
average cell area                   0.12 um2               estimate
slice cell area                     8,400 um2              estimate
16 x fakeram7_256x32                5,617.9 um2            8.36 x 42.0 um each
1 x fakeregfile_128x64              280.9 um2              8.36 x 33.6 um
slice core area at 62%              23,063 um2             (8,400 + 5,898.8) / 0.62
==================================  =====================  ==============================

The band is b = 21.6 um tall (80 rows). It holds the replay queue's
fakeregfile_32x46, 16.8 um tall, with a 1 um halo above and below, and leaves
rows for the link pipelines that pass them. The channels between slices carry
the top's supply and clock wiring and no cells, and are c = 10.8 um wide (ten
sites), within the 12 um limit. Four slices and three channels fill 0.8W, so a
slice of height h is w = 0.4(b + h) - 0.75c wide. Setting w h = 23,063 um2 gives
h = 239.45 um, which is rounded up to the 2.16 um strap period, and the width is
rounded down to whole sites. The resulting outline is given below (estimates,
before taps, which add about 0.5%).

===========================  ===============================================
Quantity                     Value
===========================  ===============================================
slice                        96.12 x 239.76 um, 23,046 um2, 62.0%
die                          522.72 x 261.36 um, 0.137 mm2
slice i origin               x = 106.92 i um, y = 21.6 um
gap from slice 3 to 0.8W     1.3 um
east block                   104.54 x 152.64 um
keep-out                     x 418.18 to 522.72 um, y 174.24 to 261.36 um
top cell and macro area      3,360 + 2,094 um2 on 27,248 um2, 20%
===========================  ===============================================

Nets from the band into the east block cross its 21.6 um west edge. About 300
nets cross there (201 for the descriptor write, 68 for the verdict beats of four
return links, 16 for the allocation, 8 for the bumped domain and a few pointers
and strobes), on the 787 horizontal M4 and M6 tracks of that edge, about 38% (an
estimate). The replay beats of the return links run west to the replay queue and
do not cross it.

11.2 Slice
----------

Inside a slice the ring is a U. Stages 0 to 7 run north along the west half and
stages 8 to 15 south along the east half, so stage 15 wraps to stage 0 at the
south end. The south block, the slice's lowest 71 um, holds the link receiver,
inject buffer, side table, wrap and inject, verdict unit, epoch memory, config
port and return link.

The 256x32 memories stand in two columns along each long edge, four rows of
42 um stacked against the slice's north edge. Row j (0 to 3, from the south)
holds stages 2j and 2j+1 on the west edge and stages 15-2j and 14-2j on the east
edge. On the west edge the even stage is in the inner column and on the east
edge the odd one, so stages 0 and 15, which meet at the wrap, both stand in
inner columns. Every pin of the memory is on M4 along its west long edge, so the
west columns are placed MY and the east columns R0, with every pin facing the
slice's centre. A 4.32 um gap separates the two columns of one edge and takes no
cells, so that the outer column's pins can escape on M5 and cross the inner
column on M5 and M6, which the memories do not block. Every macro has a 1 um
placement halo. The epoch memory stands R0 in the south-east corner, pins facing
the verdict unit.

The slice routes signals on M2 to M6. Its grid has M1 and M2 rails with M5 and M6
straps, and its supply pins are on M6. Its signal pins are on M5 along the south
edge, within the span of the band logic that serves them.

11.3 Top
--------

The top routes on M2 to M7, so its nets cross a slice only on M7, which is
vertical. The top's grid adds M7, M8 and M9 over the slices' grid. The top's
macros are placed as listed below.

======================  ==============================================  ============
Macros                  Place                                           Orientation
======================  ==============================================  ============
4 x fakeregfile_32x46   in a row along the band's south edge, between   R0
                        the ingress and the dispatch links, with a gap
                        west of each for its pins
6 x fakeregfile_128x64  two columns of three (bank 0, bank 1) at the    MY, pins
                        west side of the east block, under the          east
                        keep-out, 4.3 um apart so that the west
                        column's pins escape across the east column
                        on M5 and M6
======================  ==============================================  ============

The release logic and the output register lie east of the hold buffer, toward
the verdict pins.

The top's pins are on the sides listed below.

=============================================  =====  ===================================
Ports                                          Side   Place and layer
=============================================  =====  ===================================
req_valid, req_ready, req_data                 west   within the band, y 0 to b, M4 and M6
verdict_valid, verdict_ready, verdict_data     east   y 0 to 2H/3, M4 and M6
ring_clk, ring_in_*, ring_out_*                north  over a slice, M7
core_clk, core_rst_n, ring_rst_n, scan_*       south  M5 or M7, scan_in[i] and scan_out[i] under slice i
=============================================  =====  ===================================

The 194 request pins fit the band's 21.6 um on M4 and M6 at two tracks apart
(225 and 168 places). The ring pins reach the ring stop in the band on M7 across
a slice, about 240 um, which the ring's 2.2 ns port budget allows.

=====================================
12 Power and IR drop
=====================================

Power is estimated at 80 to 100 mW a slice, of which the memories take 26 mW
(16 x 1.5 mW and 2.0 mW), and 50 mW for the top, of which the memories take
20 mW (10 x 2.0 mW). On the 0.137 mm2 die that is about 410 mW, or 3.0 W/mm2.
Every power figure in this section is an estimate until the workload run gives
the activity.

The static IR limit of 2.5% of the supply on each rail is split between the
levels, because their drops add: 0.75% inside a slice and 1.75% in the top, which
is 5.25 mV and 12.25 mV at 0.70 V. A slice is fed over its M6 supply pins from
the top's M7 straps. The top is fed from pads no more than 35 um apart on each
rail, at feed points along the M9 strap under each pad. On the 522.72 x
261.36 um die that is 15 columns by 8 rows, 120 feed points on each rail, about
5 mA each.

At this density a grid fed from points 50 um apart drops 3 to 4%. The drop of a
uniformly loaded grid grows with the square of the feed pitch, so 35 um brings it
to about 0.49 times that, 1.5 to 2.0%. The widths of the M7 to M9 straps are set
by an IR run at the first full pass to close the rest. The feed pattern is a
requirement on the die and is repeated in the integration notes.

=====================================
13 Spare cells
=====================================

Spare groups hold at least 2% of each level's instances, with logic gates, scan
flops on every clock of the level and ties, and the flops are in the scan
chains. The groups sit on a grid of at most 28 um, so that every standard cell
lies within 20 um, in a straight line, of a group's centre. A group that falls
on a macro or its halo moves to the nearest legal site beside it. The table
below gives the coarsest grid that meets the rule at the estimated size, and a
finer grid is allowed.

==============  ===============  ==========  ======  ================
Region          Size (um)        Grid        Groups  Worst distance
==============  ===============  ==========  ======  ================
slice           96.1 x 239.8     4 x 9       36      17.9 um
band            522.7 x 21.6     19 x 1      19      17.5 um
east block      104.5 x 152.6    4 x 6       24      18.2 um
==============  ===============  ==========  ======  ================

Every group is the same, listed below, 32 cells.

=====================  =====
Cell                   Count
=====================  =====
SDFHx1 scan flop       2
NAND2xp5               4
NOR2xp33               4
INVx1                  4
AOI22xp5               4
OAI22xp5               4
BUFx2                  4
XOR2xp5                4
TIEHIx1, TIELOx1       1 each
=====================  =====

Besides the grid, each slice has four groups beside its verdict unit and the top
has groups beside the register block, for the A1 changes. At 36 + 4 groups a
slice holds 1,280 spare cells, short of the 1,400 that 2% of 70,000 requires, so
a slice needs at least 44 groups at the estimated size. The top needs at least
18 groups for its 560 and 43 for the grid, so the grid sets its count. The top's
groups hold core-clock flops, and the groups nearest the ring stop must also
hold ring-clock scan flops, so that spares sit on both clocks' leaves and in
chain 5. The counts are set again from the measured instances at the first
synthesis.

Rows stop under the slices' halo and at the keep-out, so a grid spread evenly
over the whole die height puts no band in the upper half of the 43.2 um band.
With 46 grid groups the farthest top cell lay 31.3 um from a group (run R09).
The grid therefore has its bands spread over three regions of its own: the
band (two rows of points, at 10.8 and 32.4 um), the east block below the
keep-out, and the rest. The top has 70 grid groups, 4 beside the register
block and 2 on the ring clock beside the ring stop, 76 in all. The grid
groups place on a 27.25 um grid with the farthest cell 16.8 um from a group,
and 4.0% of the top's instances are spares (run R10). The groups meant for
one unit are packed beside it, and every spare gate is protected before
global placement, since the placer otherwise removes buffers and inverters
whose outputs are open.

=====================================
14 Stepping A1
=====================================

Stepping A1 is A0 with two changes, both made from spare cells and metal
alone. Every layer below V1 stays identical to A0, and each change uses at most
30 spare cells. Neither change is in A0's RTL, and both stay out of A0 until the
fabric manager's owner approves them. A1's RTL is A0's with one patch for
each change in ``eco/``, which make applies to a copy of the committed
sources (``make a1-tree``), and A1's netlist must be equivalent to that
patched RTL. Neither change adds a pipeline cycle, so the budgets of section 9
hold for A1 unchanged. What the ports and registers show in A1 is given in the
interface specification, section 11.

The patches keep every register name that A0's layout has. A register that
A1 changes keeps its name and gets new input logic, and a spare flop that A1
takes into use is instantiated by its own instance name in the patched RTL.
Equivalence therefore pairs every register of the patched RTL with the cell of
the same name in A1's netlist. The ECO script takes those cells by name and
finds the nets and spare gates that it connects by query.

The figures marked R09 in this section were read from the R09 netlists and
layouts, timing by static timing of each level with its own parasitics and
constraints and without the sign-off derate, at SS for setup and FF for hold.
A0 is built again before the ECO, and each of these figures is read again on
the layout that the ECO starts from.

14.1 Zero-length write check
----------------------------

In A1 a write (opcode 1) whose 16-bit length is 0 sets code bit 4, out of
range, whatever its address. The term is ORed into bit 4 ahead of the
not-keyed override, so a token of a domain that is not keyed still gets exactly
0x20, and the top still replaces the code of a killed request with exactly
0x40. The other code bits, and every read, atomic and write of non-zero length,
are checked as in A0.

The verdict unit forms the term in its check cycle from the side-table entry
(opcode in bits 153:152, length in bits 15:0), because the range cycle holds
neither field. For a zero-length write it sets bit 35 of the registered region
start page and clears bit 35 of the registered access start page. The range
cycle then finds the access start below the region base, and A0's own
comparator and override produce bit 4. For every other token both registers
take their A0 values. The change is made once in ``tve_verdict_unit``, so all
four slice instances carry it. The term needs no register of its own.

The term enters at these two registers because the comparator's path into code
bit 4 is the slice's worst setup path. It had about 14 ps of setup slack into
the return link's beat register (R09), so a gate added after the comparator
would fail it. The inputs of the two start-page registers were one inverter
behind the side-table register, with 413 ps and 446 ps of setup slack and 44 ps
and 49 ps of hold slack (R09). The term's own path, about eight gates, starts
at the side-table register, which had about 470 ps before the verdict unit's
registers sample (R09). The A1 RTL patch (``eco/a1_zero_write.patch``) changes
the D logic of the existing registers ``range_start_page[35]`` and
``access_start_page[35]`` and keeps their names, so that equivalence pairs
them with the same two flops of A1's netlist.

The side-table read register (``u_side_table.read_entry``) is built of SDFHx1
flops, which have an inverted output (QN) only, and length bits 2, 4, 6, 7,
10, 12, 13 and 15 have no inverter on it (R09). The length compare therefore
starts with NAND2 gates on the QN outputs, which are all 1 for a length of 0.
The cells are listed below, 20 against the limit of 30.

==========================================  =====  ================================================
Function                                    Cells  Gates
==========================================  =====  ================================================
length equal to 0, 16 inputs                15     8 NAND2 on QN, 4 NOR2, 2 NAND2, NOR2
zero-length write                           2      NAND2 with opcode[1]'s QN, NOR2 with opcode[0]'s QN
not a zero-length write                     1      inverter
region start page bit 35 forced to 1        1      NAND2 with the QN of ``read_entry[119]``
access start page bit 35 forced to 0        1      NOR2 with the QN of ``read_entry[63]``
total                                       20     12 NAND2, 7 NOR2, inverter
==========================================  =====  ================================================

On the rebuilt A0 the mapping above missed setup by 94.4 ps at SS, because
the tree joined length flops about 30 um apart and its last NOR2xp33 drove
35 um to the register (run R14). The ECO therefore pairs the length bits by
place, puts the first level beside the length flops, drives the far octet
through a BUFx2 and forces the access start page with one AOI22 of the zero
length, the write decode and the address bit. That set is 21 cells (12 NAND2,
6 NOR2, an inverter, a BUFx2 and an AOI22), with the change's own path at
+62.2 ps and the slice at +5.6 ps of setup at SS (R14).

A0 drives each of the two start-page registers through an inverter on the
side-table bit's QN. Each of those inverters also drives three other loads
(R09), so neither is left with an open output. The ECO cuts only the two
registers' D pins from them, and the forcing gates drive those pins.

14.2 Sticky stale-epoch bit
---------------------------

STALE_SEEN is STATUS bit 17, held in the core clock's spare scan flop
``u_spare_regs0.u_flop_0`` of the top's groups beside the register block. Its
next value is given below, where ``stale_seen`` is the flop's state, ``set`` is
the verdict port's ``verdict_valid & verdict_data[193]`` and ``clear`` is a
STATUS write with bit 17 set in the cycle in which the command leaves the
command FIFO (``command_take & command_write & command_address == 8'h01 &
command_word[17]``). The clear never depends on data bit 16.

::

    stale_seen_next = ~core_reset & (set | (stale_seen & ~clear))

A set therefore wins over a clear in the same cycle, and a core reset clears
the bit. A STATUS read takes ``stale_seen`` into bit 17 of the response word in
the same cycle as the other STATUS bits. REFUSED (bit 16) keeps its own set and
clear, and a STATUS write clears each of the two bits whose data bit is 1.

A0 has no such register and reads STATUS bit 17 as a constant 0. The response
word's bit 17 register still stands in A0's netlist, because bit 17 of ID,
KEY_DATA, EPOCH, RELEASED and SCRATCH is read through it, so A1 needs only the
STATUS term at its input. The spare flop keeps its place in scan chain 4. It
has no reset pin, so its reset is a term of its D input, as for every core
register (section 8.2).

The A1 RTL patch (``eco/a1_stale_seen.patch``) takes the flop out of its
group. It instantiates ``u_spare_regs0`` as ``tve_spare_group_a1``, a copy of
the spare group in which ``u_flop_0`` takes its D input from a port and drives
its QN output to a port. The instance name is unchanged, so the layout's cell
keeps its name and equivalence pairs it with the patched RTL. The register
block computes the next value for the D port and reads the bit from the QN
port, and the top forms ``set`` from its verdict port and passes the three
signals through ``tve_control``.

The set term is taken from the verdict port's nets after the port's reset gate,
so no verdict sets the bit during a core reset. It is formed by one NAND2
beside the flop at the register block. Its two inputs come from the ports'
BUFx3 buffers at the east edge, 200 to 225 um of wire away, and the buffer
of ``verdict_data[193]`` also drives 47 um of wire to its pin. Each input
passes a spare BUFx2 at 45% of the way from its own buffer to the flop and
two spare inverters at 80% and 90%, and the whole way runs on M6-M7. As one
wire on M4 each input reached 0.45 ns of slew at the gate against Liberty's
0.32 ns (run R16); inverters earlier on the path cost more than the core
cycle allows, since a spare inverter is x1 (run R18); and with the two
inverters alone the BUFx3 of ``verdict_data[193]`` drove about 250 um of
wire, 410 ps of slew at the first inverter (run R26). The read term adds two
gates ahead of the response word register, whose input had 100 ps of setup
slack in R09 (121 ps against the crossing's 680 ps limit).

A0 decodes the clear of REFUSED in one gate whose other three inputs AND to
``command_take & command_write & command_address == 8'h01`` (R09). The clear
of STALE_SEEN takes those three nets with data bit 17, never that gate's
output, which contains data bit 16, so the clear costs about 3 cells. The read
term needs a decode of a STATUS read, which is built from A0's nets for the
address bits and for the take. The cells that the ECO maps in run R27 are
listed below, 25 against the limit of 30 (``make a1-spares``).

==========================================  =====  ================================================
Function                                    Cells  Gates
==========================================  =====  ================================================
command address equal to 8'h01              4      3 NOR2, NAND2
command data bit 17 at the read pointer     2      2 OAI22
clear, from A0's nets and data bit 17        3      NAND2, AOI22, NOR2
set, beside the flop                        1      NAND2
repeaters on the two set inputs             6      a BUFx2 and two inverters on each input
next value with core reset                  4      2 inverters, NAND2, AOI22
read term into response word bit 17         4      2 NAND2, inverter, OAI22
``u_spare_regs0.u_flop_0``                  1      SDFHx1
total                                       25
==========================================  =====  ================================================

14.3 Spare cells and layers
---------------------------

Each change takes its cells from the spare groups within 20 um of the logic
that it joins. Section 13 adds four groups beside each slice's verdict unit and
four beside the top's register block for this, packs each set beside its unit,
and protects every spare gate before global placement, so every group keeps
its 32 cells. The four groups beside a verdict unit hold 16 NAND2, 16 NOR2 and
16 inverters against the 12, 7 and 1 of section 14.1. The cells of section
14.2 fit in the four groups beside the register block, apart from the set
inputs' repeaters, which are taken from the grid groups along their way.

In the R09 layouts the groups meant for the A1 changes lay far from their
units, and the groups nearest those units were grid groups (five within 13 um
of the verdict unit's centre and four within 13 um of the register block's,
R09). Placement had also removed every group's BUFx2, and the slice's INVx1 as
well, leaving 24 cells in a slice group and 28 in a top group (R09). Section 13
now packs and protects the groups, and the spare distances and cell counts are
read again on the layout that the ECO starts from.

The ECO adds, moves, removes and resizes no cell, fill and taps included. It
cuts the spare cells' inputs from their ties and A0's nets from the pins that
the change takes over, and routes the new connections on M2 and above,
reaching the cells' M1 pins through V1 only. Antenna repairs use jumpers to
upper metal, never diodes. A layout XOR of A0 and A1 over every layer below V1
must be empty.

14.4 Stepping identification
----------------------------

ID reads 32'h5456_4501 in both steppings, and the block has no stepping field.
A field would change a constant that synthesis folded into the read
multiplexer, at a cost in gates that neither change's budget holds, and would
be a third change, which the requirements do not allow. No register access
alone tells A1 from A0, because STALE_SEEN reads 0 in both until a verdict with
the stale-epoch bit is presented, and a write of 1 to it leaves 0 in both.
Software that must know reads the stepping from the chip's identification,
outside this block, or sends a probe request as the interface specification,
section 11.3, describes.

14.5 Verification
-----------------

The testbench and its model take the stepping as an option, and A1's changes
to both come as patches in ``eco/`` like the RTL's. With A1 every run of the
testbench passes, and the workload and latency runs still print
``FIGURE tokens_per_kcycle`` and ``FIGURE latency_cycles``, which must meet
A0's goals of 1000 and at most 160 cycles.

The reference model's ``a1`` option applies section 11.1 of the interface
specification to every verdict. The model has no core cycles, and it sets
STALE_SEEN when a verdict leaves it, which is when the port accepts it, not
when the verdict is first presented. Its claim for STALE_SEEN is therefore
limited to end states: a STATUS read or clear at whose t0 (interface
specification, section 11.2) every verdict with bit 1 presented so far has
also been accepted, and after which none is presented for 3 core cycles. The
bench's port scoreboard checks every rule of section 11.2 at the cycle. It
sets its own copy of the bit in every core cycle in which ``verdict_valid``
and ``verdict_data[193]`` are both high, and takes the window of a read or a
clear from its ring edge t0. It expects the exact value where each verdict
with bit 1 was presented only in cycles that end before t0 or first in a
cycle that starts 3 or more core cycles after it, and accepts either value
otherwise.

Sign-off takes at most 12 bench runs, so in A1's bench reset_ring is
followed by reset_both and random_start by registers in one entry each, after
a core reset between them. Two runs are added, each of which fails on A0 and
passes on A1. They are
listed below. The zero_write run sends its requests in groups of four, back
to back on an idle engine, so that round-robin dispatch gives one to each
slice.

==========  ==================================================================  ===============================
Run         Stimulus and expected outcome                                       Failure on A0
==========  ==================================================================  ===============================
zero_write  Every case of the interface specification, section 11.1,            in-range zero-length writes
            zero-length requests of opcodes 0, 2 and 3 (A0's codes), and        return 0x00 where 0x10 is
            in-range writes of length 2^k for k = 0 to 15 and of 0xFFFF         expected
            (0x00), each in a group of four, so that every slice sees every
            case and each length bit alone.
stale_seen  STATUS read after a core reset (bit 17 is 0) and after a verdict    bit 17 reads 0 after the
            with bit 1 (1). Writes of 0x0001_0000 (kept), 0x0002_0000 with      stale-epoch verdict
            REFUSED set (STALE_SEEN cleared, REFUSED kept) and 0x0003_0000
            with REFUSED set (both cleared). A verdict 0x02 held with
            ``verdict_ready`` low, with STATUS reads during the hold before
            and after a clear (1 each time). For a read and for a clear, one
            verdict with bit 1 presented only in cycles ending before t0 (the
            read sees it, the clear clears it) and one first presented 3 or
            more core cycles after t0 (the read does not see it, the clear
            leaves the bit set again). Verdicts of 0x20 and 0x40 only (stays
            0), a ring reset alone (kept), a core reset (status 2 during it, 0
            after).
==========  ==================================================================  ===============================

The two patches also add unit tests of the changed RTL, run by
``make a1-unit``. ``tb/unit/tve_verdict_unit_a1_tb.sv`` checks the verdict
unit's codes for every opcode at length 0, inside the region, at its end and
below it, for writes of every single-bit length, and for random tokens.
``tb/unit/tve_reg_block_a1_tb.sv`` checks the register block and the spare
flop against the rule of section 14.2 in every core cycle, with a set in the
cycle of a clear and of a read.

Stepping A1 signs off with its own configuration, with the same limits and a
``[frozen]`` table, on its own netlists and layouts. Besides the sign-off
checks, A1 must show its netlists equivalent to the patched RTL, the scan shift
simulation passing through every chain of its netlists, the empty layout XOR of
section 14.3, and at most 30 spare cells connected by each change, counted from
the ECO's own list of connections.

=====================================
15 Measured size and frozen outline
=====================================

15.1 Measured size
------------------

The figures below come from the first synthesis of each level and from the
final layouts of runs R01, R02 and R08 (``runs/``). Cells exclude taps and fill.

==========================  ==================  ==================  ===========
Figure                      tve_slice           tve_top (own)       Run
==========================  ==================  ==================  ===========
first synthesis, cells      52,940              56,029              R01, R02
synthesis at freeze, cells  56,915              53,218              R08
placed and routed cells     64,289              64,631              R08
taps                        2,893               4,527               R08
cell area (um2)             10,541.6            10,468.3            R08
macro area (um2)            5,898.8             2,094.0             LEF
STAGES                      16                  (not applicable)
estimate in section 9       70,000              28,000
==========================  ==================  ==================  ===========

The slice is 19% under its estimate of 70,000 instances, so STAGES stays at 16
(the slice would go to 8 stages only above 110,000 synthesized cells). The top's
own logic is about twice its estimate, because the status array, the
revocation match and the release's 256-entry head read were pipelined for
680 ps, and it stands at 95% of the planned 56,000 cells. Neither level was
padded or cut to meet an estimate.

15.2 Frozen outline
-------------------

The RTL was first frozen at commit d86d220. Two changes followed for failing
checks, each with its run: more top spare groups for the spare reach (run
R10) and the key handshake and broadcast registers beside each slice for the
top's worst setup paths (run R11). The RTL of stepping A0 is frozen at commit
b10b5f1, and the outline did not change. The outline below is derived from the
measured slice area at 62% starting utilization and from the 2:1 die with the
keep-out. At the floorplan the slice held 61.7% of its core in cells (with
their scan twins), taps and macros, so its core is 105.84 x 241.92 um
(25,604.8 um2). The band was raised from 21.6 um to 43.2 um after the first top
global route overflowed at the replay queue (run R05): 1,837 nets had to pass
the four 16.8 um tall fakeregfile_32x46 through 1,131 tracks, since a slice
above leaves the top only M7.

==========================  ==========================================
Quantity                    Value
==========================  ==========================================
band height b               43.2 um
slice w x h                 105.84 x 241.92 um
channel c                   10.8 um
H = b + h                   285.12 um
W = 2H                      570.24 um
die_area_um2                162,586.8 (0.163 mm2)
4w + 3c against 0.8W        455.76 um against 456.19 um
keep-out                    x 456.19 to 570.24 um, y 190.08 to 285.12 um
slice i origin              x = 116.64 i um, y = 43.2 um
==========================  ==========================================

After routing the slice holds 64.5% of its core (hold buffers and repair add
2.6 points) and the top 70.8% counting the slices as macros.
