.. ===========================================================================
.. R11_top_key_broadcast.rst
.. Key handshake and broadcast registers beside each slice
.. ===========================================================================

R11: top, key handshake and broadcast registers beside each slice
=================================================================

In R08 the top's worst setup path after extraction was each slice's
``config_key_ready`` into the shared key entry of ``u_config_pipe`` (+5.9 ps),
with about 140 ps of wire from the far slice, and the top read about -32 ps
at global route before its ECO stage. A ready that crosses the band must
reach the entry's free logic, and through it every slice's valid, in one
cycle.

Two changes were made to ``rtl/top/tve_config_pipe.v``. Each slice now has an
offer flag of its own, set when a command is loaded and cleared at that
slice's take, and the entry is freed from the registered flags, one cycle
after the last take (plan section 7.1). A formal proof of the handshake (no
duplicate, no lost command, data held until taken, entry freed two cycles
after the last take) passed by k-induction at depth 12 and failed on three
broken versions; it was a scratch check and is not committed. With the
flags alone, global route still read -30.9 ps, because the worst paths
became the key and epoch registers broadcast from the east end to slice 0,
about 400 um away. The command and the second epoch stage are therefore also
registered once for each slice, in the same cycle as before, so each copy is
placed beside its slice.

=======================================  ==========  ==========  ==========
Top at SS, 4 threads                     before      flags only  both
=======================================  ==========  ==========  ==========
placement WNS                            +41.7 ps    +10.9 ps    +25.4 ps
global route WNS, before repair          n/a         n/a         -56.7 ps
global route WNS, after repair           -27.7 ps    -30.9 ps    +2.1 ps
global route TNS, after repair           -27.8 ps    -690.0 ps   0
=======================================  ==========  ==========  ==========

The "before" and "flags only" runs were builds of commit b305139 with and
without the flags; "both" is a build of commit b10b5f1's RTL with the flow of
the same day. Global-route slack moved by about 30 ps between nearly
identical RTL in these runs, so one pair does not separate the change from
placement noise, but the worst broadcast and ready paths are gone from the
report. The sign-off benches of both levels passed on the new RTL (top 16 of
16 runs, 1000 tokens per 1000 cycles, 148 cycles of latency). Detailed
routing and sign-off timing of this RTL are in the whole runs that follow.
