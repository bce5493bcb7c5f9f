.. ===========================================================================
.. interface.rst
.. TVE ports, links, register ring and ordering rules
.. ===========================================================================

###############################
TVE interface specification
###############################

This document gives what is seen at the ports of ``tve_top`` and ``tve_slice``
and at the register ring, fully enough to verify from. The function, the formats
of request, token and verdict, and the budgets are in the specification
(``doc/plan.rst``), whose section numbers are cited below.

========================
1 Transfers
========================

Every data port transfers with a valid/ready or valid-only protocol on the rising
edge of its clock. A valid/ready transfer takes place at each edge at which
valid and ready are both high. Once valid is high it stays high, with its data
unchanged, until the transfer, and valid never waits for ready. This holds in
both directions, for ``req_*``, ``verdict_*`` and the slice's ``config_key_*``.
A valid-only port transfers at each edge at which valid is high, and its
receiver must take every beat.

Every ready and valid output is low in every cycle in which its domain's
synchronised reset is asserted, and such an output's partner is ignored then.

========================
2 tve_top ports
========================

The top's ports are listed below. Budgets are for the func mode and are measured
from the clock edge at the port. Limits and constraints match the ports by these
names.

===============  ===  =====  ========  =====  ======================  ========================================
Port             Dir  Width  Clock     Side   Budget (func)           Meaning
===============  ===  =====  ========  =====  ======================  ========================================
core_clk         in   1      (clock)   south                          core clock, 680 ps
core_rst_n       in   1      (async)   south                          core reset, active low
ring_clk         in   1      (clock)   north                          register-ring clock, 5 ns
ring_rst_n       in   1      (async)   south                          ring reset, active low
req_valid        in   1      core_clk  west   270 ps input delay      request valid
req_ready        out  1      core_clk  west   270 ps output delay     request ready
req_data         in   192    core_clk  west   270 ps input delay      request (plan section 2.1)
verdict_valid    out  1      core_clk  east   340 ps output delay     verdict valid
verdict_ready    in   1      core_clk  east   340 ps input delay      verdict ready
verdict_data     out  200    core_clk  east   340 ps output delay     verdict (plan section 2.3)
ring_in_valid    in   1      ring_clk  north  2.2 ns input delay      ring beat valid
ring_in_data     in   16     ring_clk  north  2.2 ns input delay      ring beat
ring_out_valid   out  1      ring_clk  north  2.2 ns output delay     ring beat valid
ring_out_data    out  16     ring_clk  north  2.2 ns output delay     ring beat
scan_en          in   1      (static)  south                          scan enable, 1 in shift
scan_mode        in   1      (static)  south                          test mode, 1 in shift, 0 in func. It holds the slices' side-table clock gates open, and with it high the engine's function is not specified (plan section 8.5)
scan_in          in   6      (shift)   south                          chain inputs, chains of plan section 8.5
scan_out         out  6      (shift)   south                          chain outputs, tied low in the RTL
===============  ===  =====  ========  =====  ======================  ========================================

The request and verdict ports are driven and loaded as below.

=========  ====================  =======
Ports      Driver                Load
=========  ====================  =======
req_*      BUFx2_ASAP7_75t_L     2.0 fF
verdict_*  BUFx2_ASAP7_75t_L     5.0 fF
others     BUFx2_ASAP7_75t_L     2.0 fF
=========  ====================  =======

========================
3 tve_slice ports
========================

The slice has the ports below, all on its south edge. Their budgets are in the
specification, section 10, and every output is driven directly by a register.
"Pulse" means high for one cycle per event, and pulses may follow on
consecutive cycles.

====================  ===  =====  ========  =====  ============================================================
Port                  Dir  Width  Clock     Side   Meaning
====================  ===  =====  ========  =====  ============================================================
core_clk              in   1      (clock)   south  core clock
core_rst_n            in   1      core_clk  south  the top's synchronised core reset, active low, registered once inside
dispatch_valid        in   1      core_clk  south  a token beat is present (valid only)
dispatch_beat         in   46     core_clk  south  token beat, four beats on consecutive cycles, beat 0 first
dispatch_credit       out  1      core_clk  south  pulse: one inject-buffer entry freed
return_valid          out  1      core_clk  south  a return beat is present (valid only)
return_kind           out  1      core_clk  south  0 verdict beat, 1 replay-token beat
return_beat           out  46     core_clk  south  return beat (section 5)
return_credit         in   1      core_clk  south  pulse: one replay credit back to the slice
config_key_valid      in   1      core_clk  south  round-key write or commit offered (valid/ready)
config_key_ready      out  1      core_clk  south  the slice's config queue takes the offer
config_key_commit     in   1      core_clk  south  0 round-key write, 1 key commit
config_key_domain     in   7      core_clk  south  domain
config_key_round      in   5      core_clk  south  round 0 to 31, ignored for a commit
config_key_data       in   32     core_clk  south  round key, ignored for a commit
config_epoch_valid    in   1      core_clk  south  epoch write (valid only, never stalled)
config_epoch_domain   in   7      core_clk  south  domain
config_epoch_value    in   12     core_clk  south  new epoch
config_epoch_ceiling  in   3      core_clk  south  new rights ceiling
config_close          out  1      core_clk  south  pulse: this slice applied a commit and closed its window
scan_en               in   1      (static)  south  scan enable
scan_mode             in   1      (static)  south  test mode, 0 in func. It holds the side-table clock gates open, and with it high the function is not specified
scan_in               in   1      (shift)   south  chain input
scan_out              out  1      (shift)   south  chain output, tied low in the RTL
====================  ===  =====  ========  =====  ============================================================

========================
4 Dispatch link
========================

The top sends a token to a slice only while it holds a dispatch credit for that
slice, and spends one per token. It starts with INJECT_DEPTH = 6 credits for
each slice after reset, and a slice returns one with each ``dispatch_credit``
pulse. A token is four beats with ``dispatch_valid`` high on consecutive cycles,
and the next token may follow at once. Beat i is token bits 183-46i down to
138-46i, which places the fields as below.

====  ===========  ======================
Beat  Beat bits    Field
====  ===========  ======================
0     45:38        hold_index[7:0]
0     37:31        domain[6:0]
0     30:19        epoch[11:0]
0     18:16        rights[2:0]
0     15:14        opcode[1:0]
0     13:0         tag[31:18]
1     45:28        tag[17:0]
1     27:0         region_page[35:8]
2     45:38        region_page[7:0]
2     37:18        region_pages[19:0]
2     17:0         address[47:30]
3     45:16        address[29:0]
3     15:0         length[15:0]
====  ===========  ======================

========================
5 Return link
========================

A slice returns one verdict beat for every token it finishes, and four replay
beats for every stale token it sends back. The beats are laid out as below.

===========  ===========  ====================================================
return_kind  Beat bits    Contents
===========  ===========  ====================================================
0            45:38        hold_index[7:0]
0            37:30        code[7:0] (plan section 4)
0            29:0         zero
1            45:0         token beats 0 to 3, exactly as dispatched, on consecutive cycles
===========  ===========  ====================================================

A replay token is never interleaved with a verdict beat. The slice starts with
two replay credits after reset and spends one for each replay token. The top
returns it with a ``return_credit`` pulse when that token leaves the replay
queue, so a link never has more than two replay tokens between the slice and the
queue.

========================
6 Config ports
========================

Round-key writes and commits reach the slices on ``config_key_*`` and enter each
slice's ordered config queue. The top offers every command to all four slices
and counts each slice's transfer on the first edge at which that slice's
``config_key_ready`` is high, keeping ``config_key_valid`` high only toward the
slices that have not yet taken it. Every slice thus takes every command exactly
once and in the same order. The top holds one command in this path, and takes
the next no earlier than the second edge after the last of the four slices has
taken the one before, so ``config_key_valid`` toward one slice rises at least
three cycles after that slice's previous transfer.

A round-key write for round r of domain d lands in stage r mod 16 at address
{r div 16, d}. A commit closes the slice's window when it reaches the head of
the queue, and the slice then pulses ``config_close`` once. The top closes its
window at the fourth close of that window.

Epoch writes reach all four slices on ``config_epoch_*`` in the same cycle and
are never stalled. ``config_epoch_valid`` is high for exactly one cycle for each
epoch write. Within two cycles after that cycle the slice writes the epoch
memory word {49'b0, ceiling, epoch} at the domain and sets the domain's
epoch-written flag.

========================
7 Register ring
========================

7.1 Frames
----------

The ring moves one 16-bit beat per ring_clk cycle with a valid bit and no
back-pressure. A frame starts with a header beat, laid out as below.

======  ==========================================================
Bits    Field
======  ==========================================================
15:13   type
12:8    node, this engine is node 5'h01
7:0     register address (requests) or status (responses)
======  ==========================================================

The frame types are listed below. Data beats carry bits 31:16 first.

=======  ===============  ======  ===========================================
Type     Frame            Beats   Beats after the header
=======  ===============  ======  ===========================================
3'b001   read request     1       none
3'b010   write request    3       data[31:16], data[15:0]
3'b101   read response    3       data[31:16], data[15:0]
3'b110   write response   1       none
=======  ===============  ======  ===========================================

The other type codes are reserved and must not be sent. A header with a
reserved type passes through as a one-beat frame. The response statuses are
listed below.

======  ==============================================================
Status  Meaning
======  ==============================================================
0       ok
1       refused (KEY_CMD only, section 8)
2       core in reset, the command was not executed, or for an access outstanding at a core reset, may have been (section 9)
3       unknown address, nothing executed
======  ==============================================================

A read response whose status is not 0 carries data 0.

7.2 Timing rules
----------------

The rules for the ring port are these.

* A frame's beats are counted by ``ring_in_valid``, so idle cycles may fall
  inside a frame. A frame of type 3'b010 or 3'b101 is three beats and every
  other type one beat.
* A frame for another node, and every response frame, passes through unchanged,
  in order, with one ring_clk of latency while the elastic buffer is empty.
  Otherwise the ring stop sends a buffered beat in every cycle in which it
  sends no response beat.
* A request frame for node 1 is removed from the ring and answered by exactly one
  response frame with node 1, whose header carries the status in bits 7:0.
* A response is inserted only between two frames of the output stream, and only
  when the 8-beat elastic buffer has room for every beat that can arrive while
  it is sent. Pass-through beats arriving meanwhile wait in the buffer, in order,
  and no beat is ever dropped. Under passing traffic without gaps a response
  waits for gaps, so the ring master must leave idle cycles.
* The ring master keeps at most one request to node 1 outstanding. A node-1
  request that completes while an earlier one is unanswered is discarded
  without a response. A request is unanswered until the ring_clk edge that
  samples the last beat of its response on ``ring_out``, and the next request
  may complete at that edge.
* On an idle ring, the response header is sampled on ``ring_out`` 5 ring cycles
  after the edge that samples the request's last beat, and 6 with a late
  synchroniser. A read response's data beats follow on the next two cycles. An
  accepted KEY_CMD's response waits in addition until the top's config path has
  taken the command (section 6), and a refused one is answered at the normal
  latency.
* Bits 7:2 of a response header are 0.

========================
8 Registers
========================

The registers are 32 bits wide. Bits not listed read 0 and ignore writes. The
map is below.

====  ==========  ===========  ============================================================
Addr  Name        Access       Contents
====  ==========  ===========  ============================================================
0x00  ID          RO           32'h5456_4501
0x01  STATUS      RO, W1C      window state and sticky bits, listed below
0x02  KEY_DATA    RW           round key for the next KEY_CMD round-key write
0x03  KEY_CMD     WO, reads 0  [4:0] round, [14:8] domain, [16] commit
0x04  EPOCH       RW           [11:0] epoch, [14:12] ceiling, [22:16] domain
0x05  RELEASED    RO           verdicts accepted at the port since core reset, wrapping at 2^32
0x06  SCRATCH     RW           no function
====  ==========  ===========  ============================================================

An access to any other address gets status 3 and does nothing. A write to ID or
RELEASED is ignored and answered with status 0. Every register is in the core
domain and reads 0 after a core reset, except ID.

The STATUS fields are below.

=======  ==============  ======  ==========================================================
Bits     Field           Access  Meaning
=======  ==============  ======  ==========================================================
0        WINDOW_OPEN     RO      a rekey window is open in the top
1        COMMIT_PENDING  RO      the window's commit has been taken, waiting for four closes
14:8     WINDOW_DOMAIN   RO      the domain of the open window, or of the last window when none is open
16       REFUSED         W1C     a KEY_CMD write was refused since the bit was last cleared
17       STALE_SEEN      W1C     stepping A1 only, a verdict with the stale-epoch bit was presented since the bit was last cleared (section 11.2). In A0 it reads 0 and writes are ignored
=======  ==============  ======  ==========================================================

A KEY_CMD write with bit 16 clear is a round-key write of KEY_DATA for the given
round and domain, and with bit 16 set is a key commit of the domain (round
ignored). It is answered with status 0 once the top's config path has taken it,
which is at the earliest two core cycles after the last of the four slices has
taken the command before it, or at once with
status 1, setting REFUSED and doing nothing, in these cases:

* a round-key write or commit for another domain while a window is open,
* any round-key write or commit while COMMIT_PENDING is set,
* a commit while no window is open.

KEY_DATA keeps its value after a KEY_CMD uses it.

An EPOCH write is an epoch write of the given domain, epoch and ceiling, is never
refused, and is answered with status 0. EPOCH reads the value last written.

========================
9 Resets at the ports
========================

Each domain's synchronised reset, its effect alone and its minimum length are
given in the specification, sections 8.2 to 8.4. What the ports show is listed
below.

=====================  ======================================================================
Port group             During and after a reset
=====================  ======================================================================
req_*                  req_ready low while the core reset is asserted. A request accepted before that gets no verdict. req_ready first rises at the fifth core edge after core_rst_n rises (sixth with a late synchroniser), two cycles after the synchronised reset ends, so a request waiting at the port is taken at the sixth edge (seventh). The first request taken gets hold index 0.
verdict_*              verdict_valid low while the core reset is asserted. A verdict presented and not accepted before is dropped. No verdict of a request accepted before the reset ever appears.
ring_*                 ring_out_valid low while the ring reset is asserted. Beats arriving then, and the rest of a frame cut by the reset, are lost, and the first beat taken after the pin rises is the one sampled at the fourth ring edge (fifth with a late synchroniser). During a core reset alone the ring stop forwards other frames with no beat lost and answers node-1 requests with status 2. A node-1 request whose last beat is sampled at the k-th ring edge after core_rst_n rises gets status 2 for k <= 5 and is executed for k >= 8.
slice ports            every slice output low while the slice's reset is asserted. The top sends no beat, credit or command to a slice before the slice's reset has ended.
=====================  ======================================================================

An access outstanding when a core reset stops the ring side is answered once,
with its own response where that response has already crossed to the ring
side, and otherwise with status 2. A write answered with status 2 may have
taken effect. An access outstanding at a ring reset gets no response. In every
case the ring master gets at most one response for each request.

==================================
10 Collisions and ordering
==================================

This section gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free.

10.1 Two requests of one domain
-------------------------------

Each request is judged on its own in the slice that the distributor chose, and
the verdicts leave in request order. The two requests share only reads of the
same round-key and epoch addresses, which never conflict, and their hold indices
differ because an index is reused only after its verdict has been accepted.

10.2 A round-key write and a read at one stage memory
-----------------------------------------------------

A round-key write lands only in a cycle in which its stage's memory is not read,
because the slot due to read it is empty or stale, so the two never meet in one
cycle. Writes to one memory land in queue order. While a slice's window is open
every token of the window's domain in it is stale and reads no round keys, so
no token computes with a partly written key set.

10.3 Requests in flight when a rekey window opens
-------------------------------------------------

The window opens when the top takes the first round-key write, before that
write's response appears on the ring. For a request of the window's domain the
key that judges it is given below. "Old" is the key set before the window, or
code 0x20 if the domain was not keyed, and "new" is the key set at the commit.

=====================================================  ===============================
Request accepted at req_data                           Judged with
=====================================================  ===============================
after the response of the opening write has appeared   the new key
earlier                                                the old or the new key, order free
=====================================================  ===============================

A token whose tag was complete before the slice marked it stale is judged with
the old key, and every other token is judged with the new key, because a stale
token restarts at pass 1 after the commit. A token never mixes round keys of the
two sets.

10.4 A commit and a pending round-key write
-------------------------------------------

The commit follows the round-key writes through each slice's ordered config
queue and cannot overtake one. A slice closes only when the commit reaches the
queue head, so every write has landed before any stale token restarts, and the
top closes only after all four slices. A slice that closes earlier restarts its
own stale tokens at their next wrap, while the top still dispatches no token of
the domain until the fourth close.

10.5 A second rekey of the same domain behind a commit
------------------------------------------------------

Once the commit is taken (COMMIT_PENDING set), every round-key write and commit
is refused with status 1 and sets REFUSED, for the same domain as for any other,
until the window closes. Nothing is queued in the slices. Firmware waits for
WINDOW_OPEN to read 0 and starts again.

10.6 An epoch write and a verdict of that domain
------------------------------------------------

Let t0 be the ring_clk edge that samples the last beat of an EPOCH write for
domain d. The write reaches the core domain at most 3 core cycles after t0, and
the steps that follow are in the specification, section 7.4. For a request of
domain d the outcome is given below. A request is accepted at its handshake
edge, a verdict is first presented at the start of the first cycle in which it
is valid, and cycle n is t0 plus n core periods.

==========================  ========================  =========================================
Request accepted            Verdict first presented   Code
==========================  ========================  =========================================
before t0                   after cycle 11            exactly 0x40
before t0                   up to cycle 11            judged with the epoch and ceiling in force when checked, or 0x40
from t0 to before cycle 11  any time                  0x40, or judged with the new epoch and ceiling, order free
at or after cycle 11        any time                  judged with the new epoch and ceiling, never killed by this write
==========================  ========================  =========================================

A verdict already presented stays unchanged until accepted. A killed request
still waits for its token to return, even when the token is parked or stale
under a rekey window, and is then released with 0x40. An epoch write and a
verdict unit's read of the same domain in the same cycle return the old or the
new word, order free, because that request is killed. Two epoch writes to one
domain each kill the held requests, and the later one stays in the memories.

An epoch write is never refused and never waits for round-key writes, also
during an open window of the same domain. A round-key write answered just before
an epoch write may still be on its way to the slices when the epoch write
arrives there, and their order is free, because they write different memories.

10.7 A ring read and a ring write of one register
-------------------------------------------------

Because at most one request is outstanding, a read and a write of one register
execute in the order in which they arrive, and a read returns the value after
every earlier write. REFUSED is set only by a KEY_CMD write, so it never meets a
STATUS write in one cycle. STALE_SEEN (A1) can meet a clear in one cycle, and
section 11.2 gives the outcome. Every register read returns the register as
it stood at the start of the core cycle in which the read leaves the command
FIFO, which starts after the ring_clk edge that samples the read's header and at
most 3 core cycles after it.

10.8 Simultaneous replay returns
--------------------------------

Each return link has a two-token staging buffer, and a slice has at most two
replay tokens between itself and the queue, so no staged token is ever
overwritten. When several links hold a complete token, one token per cycle is
written to the queue, round robin among those links, and the order between
links is free. Returned tokens are written before parked requests, and because
no more returns come once the credits are spent, a parked request waits at most
8 cycles for the write port while the distributor stalls.

10.9 The replay queue head and a new request
--------------------------------------------

The distributor takes the replay queue's head first when its domain is not under
an open window. Otherwise a new request goes ahead, unless it belongs to the
window's domain, in which case it is parked. Dispatch order does not change the
verdict order.

10.10 Hold buffer, status array and side table
----------------------------------------------

The hold buffer's write at allocation and read at release never address the
same index, because an index being written is free and one being read is held.
A returned verdict and the revocation match may update one status entry in the
same cycle, and both take effect, so the entry is released with 0x40. When a
token leaves at the wrap and a new token is injected into its slot in the same
cycle, the side-table read returns the leaving token's entry.

10.11 Resets in mid-traffic and in a crossing transfer
------------------------------------------------------

A core reset in mid-traffic drops every held request and presented verdict
(section 9). A ring reset in mid-traffic leaves the core's traffic untouched.

A reset of either domain in any cycle of a command's transfer between the clocks
never makes the core execute a command twice, nor one that was not sent since
the FIFOs last ran, because both sides stop both FIFOs before any pointer is
cleared. A command that the core has already taken executes exactly once. After
a ring reset it gets no response. After a core reset it is answered with its
own response where that response has already crossed to the ring side, and
otherwise with status 2. A command still in the FIFO when either reset stops it
is not executed.

========================
11 Stepping A1
========================

Stepping A1 differs from A0 only in the rules of this section, and every other
section of this document holds for both. The implementation is given in the
specification, section 14.

11.1 Zero-length writes
-----------------------

In A1 a request with opcode 1 (write) and length 0 (request bits 31:16) gets
code bit 4, out of range, in addition to the bits that A0 gives it. A domain
that is not keyed still gets exactly 0x20, and a killed request still gets
exactly 0x40. A zero-length read, atomic or reserved opcode, and every request
whose length is 1 or more, get the same code as in A0. The cases below are for
a keyed domain, with a tag computed over the request's own fields, the
domain's epoch, rights within the ceiling and the opcode's right granted, unless
the row says otherwise.

=================================================  =======  =======
Request                                            A0 code  A1 code
=================================================  =======  =======
write, length 0, base <= address < end             0x00     0x10
write, length 0, address = end                     0x00     0x10
write, length 0, address < base                    0x10     0x10
write, length 0, epoch other than the domain's     0x02     0x12
write, length 0, write right not granted           0x08     0x18
write, length 0, wrong tag                         0x01     0x11
write, length 0, domain not keyed                  0x20     0x20
write, length 0, killed by an epoch write          0x40     0x40
read or atomic, length 0, in range                 0x00     0x00
write, length 1, in range                          0x00     0x00
=================================================  =======  =======

11.2 STALE_SEEN
---------------

STALE_SEEN (STATUS bit 17) is set at the end of every core cycle in which a
verdict is presented with the stale-epoch bit, that is with ``verdict_valid``
high and ``verdict_data[193]`` (code bit 1) high, whether or not the verdict is
accepted in that cycle. A verdict held on the port by ``verdict_ready`` low
sets it again in every cycle of the hold, so the bit is 1 after a clear during
the hold. A killed request's verdict (exactly 0x40) and a not-keyed verdict
(exactly 0x20) carry no bit 1 by the rules of the specification, section 4,
and never set it. Every other code with bit 1 does, such as 0x02, 0x03 or 0x12.

A STATUS write clears STALE_SEEN when its data bit 17 is 1 and leaves it when
bit 17 is 0, independently of REFUSED (bit 16), as shown below. The other bits
of the write are ignored, and the write is answered with status 0.

===========  =========  ==========
Write data   REFUSED    STALE_SEEN
===========  =========  ==========
0x0000_0000  kept       kept
0x0001_0000  cleared    kept
0x0002_0000  kept       cleared
0x0003_0000  cleared    cleared
===========  =========  ==========

The clear acts in the core cycle in which the write leaves the command FIFO
(cycle 0 of the specification, section 7.4). When a verdict with bit 1 is
presented in that same cycle, the bit is 1 afterwards, also when it was 0
before. A clear while such a verdict is held on the port therefore leaves the
bit 1, and firmware clears it after that verdict has been accepted.

A STATUS read returns STALE_SEEN as it stood at the start of the core cycle in
which the read leaves the command FIFO. It shows every verdict with bit 1
presented before that cycle, in or after the cycle of the last clear, and
after the last core reset. That cycle starts after the ring_clk edge t0 that
samples the read's header beat, and at most 3 core cycles after it, while the
ring master keeps one request outstanding (section 7.2). A verdict with bit 1 presented in a core cycle that
ends at or before t0 is therefore always seen, one first presented in a cycle
that starts 3 or more core cycles after t0 is never seen, and one in between
may or may not be. A clear has the same window, with t0 the edge that samples
its last data beat. A verdict presented only in core cycles that end at or
before t0 is cleared, and one presented in a cycle that starts 3 or more core
cycles after t0 sets the bit again.

The resets act on STALE_SEEN as listed below.

=================================  ===============================================================
Event                              STALE_SEEN
=================================  ===============================================================
core reset                         cleared at the first edge of the synchronised core reset and held at 0 while the reset lasts. No verdict is presented then, so none sets it.
STATUS access during a core reset  answered with status 2, a read with data 0, until node 1 serves again after core_rst_n rises (section 9). A clear then is not executed and is not needed.
after a core reset                 reads 0 until a verdict with bit 1 is presented. The first verdict follows the first accepted request by its request-to-verdict latency, long after node 1 serves again.
ring reset alone                   kept, because the register is in the core domain and a ring reset reaches only the ring stop and the ring side of the FIFOs. A clear that the core took before the ring reset executes once without a response, and one still in the FIFO is not executed, so firmware reads STATUS after a ring reset and clears again where needed.
=================================  ===============================================================

In A0, STATUS bit 17 reads 0 and a write to it is ignored.

11.3 Telling the steppings apart
--------------------------------

ID reads 32'h5456_4501 in both steppings, and no register access alone tells
them apart. Either probe below does, on a keyed domain that no epoch write
reaches meanwhile.

* A zero-length write, in range and otherwise valid, gets code 0x10 in A1 and
  0x00 in A0.
* A request whose epoch differs from the domain's, with any tag, followed by a
  STATUS read once its verdict has been presented, reads bit 17 as 1 in A1 and
  0 in A0.
