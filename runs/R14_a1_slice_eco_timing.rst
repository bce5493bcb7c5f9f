.. ===========================================================================
.. R14_a1_slice_eco_timing.rst
.. A1 slice ECO path misses setup on the rebuilt A0
.. ===========================================================================

R14: A1 slice, the ECO path misses setup on the rebuilt A0
==========================================================

The A1 ECO met timing on copies of R09's layouts (slice +14.1 ps at SS). On
A0 rebuilt at the current commit (spare groups protected and packed beside
their units), the same scripts gave the A1 slice -94.4 ps at SS func (TNS
-156.1 ps), all on the change's own path::

    read_entry[6] QN -> NAND2 (u_spare[15]) -> NOR2 (u_spare[15]) -> NAND2 (u_spare[16])
      -> NOR2, NAND2, NOR2, NOR2 (u_spare[11]) -> access_start_page[35]/D   arrival 920.7 ps

The mapper paired the length bits by bit number, so the tree's first level
joined flops about 30 um apart, and it placed every gate at the median of
its inputs and loads, which pulled the whole tree together near one group.
read_entry[6] then drove 34 um of wire (170 ps from the clock), the last
NOR2xp33 drove 35 um to the register (147.6 ps), and the path was seven gates
deep.

The mapping now orders the length bits by halving their registers' spread,
places the first level beside the length flops and each last gate beside the
register it feeds, drives the far octet through a BUFx2, builds the write
decode beside the opcode flops and forces the access start page with one
AOI22 (commit 768cd18). Equivalence of the ECO's outputs with their reference
held over all 524,288 input patterns.

============================  ================  ================
A1 slice                      before            after
============================  ================  ================
SS func setup (TNS)           -94.4 (-156.1)    +5.6 (0)
ECO path setup, SS func       -94.4             +62.2
SS shift setup                +9,225.6          +9,325.6
FF func / shift hold          +10.1 / +8.5      +10.0 / +8.6
spare cells used              20                21
============================  ================  ================

Sign-off's equiv, frozen and slack checks passed on the new A1 slice
(``--only``, so no verdict). The worst A1 slice path is now an A0 adder path
(read_entry[7] to access_end[25]), 34.2 ps in A0 and 5.6 ps in A1, since the
tree's first NAND2 adds 3.9 fF on that flop's QN. The A1 top was not changed
(22 spare cells, its change's path +44.9 ps). No whole A1 sign-off run was
made.
