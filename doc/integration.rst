.. ===========================================================================
.. integration.rst
.. Notes for placing the TVE in the NIC die
.. ===========================================================================

##########################################
TVE integration notes
##########################################

The TVE is delivered as one hard macro, ``tve_top``, which holds four placed
copies of the hardened partition ``tve_slice``. It comes in two steppings. A0
is the frozen design, and A1 is a metal-only respin of A0 with two functional
changes. Both steppings have the same outline, pins, supplies, scan chains and
view names, so the die takes A1 by exchanging the views. The ports, registers
and ordering rules are specified in ``doc/interface.rst``, and the sizes and
budgets are derived in ``doc/plan.rst``. The sign-off status of each stepping
is given in ``README.rst``, section 1.

1 Outline and pins
==================

The macro is a rectangle twice as wide as it is tall, W x H =
570.24 x 285.12 um, with its origin at the lower-left corner. The requests enter on the west
edge, the verdicts leave on the east edge and the register ring is on the
north edge. Every other pin is on the south edge. The sides and layers are
listed below. The pin positions are given by the LEF of each release and are
not repeated here. The ring clock's pin stands a few um west of the ring data
pins, in a gap between the macro's M7 supply pairs, and its wire runs 95 um
south across the keep-out to the first row. With the BUFx2 driver that the
views assume, the pin reads 74.1 ps of slew at SS (run R26) against the
macro's 60 ps on clock paths, which a stronger clock driver at the die meets
(README, known issues); a BUFx12 there met it in run R12.

=====  ===============================================  =====  ===========================================
Side   Ports                                            Layer  Stretch
=====  ===============================================  =====  ===========================================
west   ``req_valid``, ``req_ready``, ``req_data``       M4/M6  within the band along the south edge
east   ``verdict_valid``, ``verdict_ready``,            M4/M6  between the band and the keep-out
       ``verdict_data``
north  ``ring_clk``, ``ring_in_valid``,                 M7     above the keep-out
       ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
south  ``core_clk``, ``core_rst_n``, ``ring_rst_n``,    M7     under the east end of the slice row
       ``scan_en``, ``scan_mode``, ``scan_in[5:4]``,
       ``scan_out[5:4]``
south  ``scan_in[i]``, ``scan_out[i]``, i = 0 to 3      M7     under slice i
=====  ===============================================  =====  ===========================================

The port budgets and the drivers and loads that the views assume are given in
the interface specification, section 2. The slice's views are handed over for
flat analysis of the macro only, and the die never places ``tve_slice`` on its
own. The slice's signal pins are on M5 along its south edge and its supply
pins are M6 straps.

2 Fuse keep-out
===============

The die's fuse bank stands in the north-east corner of the macro, x from 0.8W
to W and y from 2H/3 to H (x 456.19 to 570.24 um, y 190.08 to 285.12 um). The
macro places no cell there and blocks M1 to M5, so the fuse bank and its own
wiring may use M1 to M5 inside that rectangle. M6 and the layers above it
belong to the macro over the keep-out as well. The register-ring pins enter
on the north edge above the keep-out and run south across it on M7 to the
east block, the top's signal wiring may use M6 there, and the M7 to M9 supply
straps cross it.

Outside the keep-out the macro uses every layer from M1 to M9. The slices
route to M6, the top's signals cross the slices on M7 only, and M8 and M9 carry
the top's feed straps over the whole outline. The die routes no signal across
the macro and meets it only at its signal pins and its M9 supply pins.

Note that the abstract covers each layer that the macro uses with one
obstruction over the whole extent of that layer's shapes, as
``flow/stage/views.tcl`` writes it. The obstructions on M1 to M5 therefore
take in the keep-out too. A die flow that places the fuse bank from the
abstract alone must cut the keep-out out of those obstructions. Where the
abstract and this section disagree, this section holds.

3 Supplies and feed points
==========================

The macro has one supply pair, VDD and VSS, with its pins on the top's M9
straps. The M9 straps run north to south in pairs every 16.2 um, each strap
1.6 um wide with 1.6 um between the two of a pair, and M8 straps of the same
pitch cross them. The static IR limit of the specification is 2.5% of the
supply on each rail, shared as 1.75% in the top and 0.75% inside each slice
(specification, section 12). Both shares are measured from the feed points,
taken as ideal sources, so the die's own drop up to its pads is outside the
macro's budget.

The die must feed each rail from pads or bumps no more than 35 um apart, each
feeding the M9 strap of its rail under it. The pattern that sign-off uses is
in ``signoff/tve_top.toml`` under ``[power]``, written by
``scripts/feed_points.py --pitch 35`` from the routed top. It takes each pad as
16 um long along its strap, with three feed points at its centre and 5.33 um
either side. Its positions are listed below, in um from the macro's origin,
with k running from 0 to 34, i from 0 to 17 and j from 0 to 8.

=====================================  ====================  ====================
Quantity                               VDD                   VSS
=====================================  ====================  ====================
M9 strap centre x                      7.2 + 16.2 k          4.0 + 16.2 k
pad column x, every second strap       7.2 + 32.4 i          4.0 + 32.4 i
pad centre y                           7.92 + 31.68 j        23.76 + 31.68 j
pads                                   162                   162
feed points                            486                   486
=====================================  ====================  ====================

The rows of the two rails are half a row (15.84 um) apart, so the pads of the
two rails never stack. Neighbouring pads of one rail are 32.4 um apart across
the straps and 31.68 um apart along them. A die that places its pads
otherwise must keep the same pitch with every pad over an M9 strap of its own
rail, and the static IR run must then be repeated with the die's pattern,
which ``scripts/feed_points.py`` writes from the pitch and pad length given.

Sign-off's power estimate for the whole macro on the workload's activity is
329.1 mW, with the memories taken at the specification's figures (run R13,
the top's partial sign-off run).

4 Clocks and timing views
=========================

The macro has two clocks with no phase relation, listed below. Both clocks
must run during either reset. Outside the resets ``ring_clk`` may stop, and
core traffic goes on meanwhile. Either clock may run slower than its func
period, in any ratio, and each reset must then last at least 64 core cycles
and 16 ring cycles.

==========  ===============  ===============  ==========================================
Clock       Period (func)    Period (shift)   Domain
==========  ===============  ===============  ==========================================
core_clk    0.680 ns         10 ns            the datapath of both levels
ring_clk    5.0 ns           10 ns            the ring stop and the ring side of its FIFOs
==========  ===============  ===============  ==========================================

Setup is closed at SS and hold at FF, with 20 ps of setup and 8 ps of hold
uncertainty, a 5% derate on cells and wires and 10% on the memories, which
have typical timing only. Each level has one Liberty view for each of the
corners below.

======  ===============  =====================  ===============
Corner  Conditions       Used for               View
======  ===============  =====================  ===============
SS      0.63 V, 100 C    setup                  ``NAME_SS.lib``
TT      0.70 V, 25 C     typical analysis       ``NAME_TT.lib``
FF      0.77 V, 0 C      hold                   ``NAME_FF.lib``
======  ===============  =====================  ===============

Each Liberty view is written from the routed database with its extracted
wires in a session of its own, because a model written with several corners
loaded takes the slow corner's clock-to-output for the fast one too. The views
are written in the func mode, from the constraints without their driving
cells, and their arcs at the pins include the macro's own clock insertion
delay, against which the die balances its clock tree. The shift mode is timed
from the netlist, the SPEF and ``NAME_shift.sdc``.

The SPEF of each level is extracted with the kit's extraction rules and keeps
its coupling capacitances. ``NAME_func.sdc`` and ``NAME_shift.sdc`` each hold
the constraints of one mode, resolved on the routed level, so that any timer
reads them without the mode variable that ``constraints/NAME.sdc`` takes. Flat
timing of the macro reads the top's netlist and SPEF with the slice's netlist
and SPEF under each slice instance.

The memories are the platform's fake memories. Their timing is typical only,
and their cells in the GDS are empty, since they are abstracts with no layout.

5 Resets
========

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each is synchronised in its own domain, so the pins need no timing relation
to the clocks. The minimum lengths and the effect of each reset alone are
listed below. They are taken from the interface specification, section 9, and
from the specification, sections 8.3 and 8.4, which derive them.

==============  ======================  ==========================================================
Reset           Minimum low             Alone
==============  ======================  ==========================================================
``core_rst_n``  64 core cycles,         Every core register is cleared. Held requests are dropped
                43.5 ns                 without a verdict, no verdict is presented, no rekey window
                                        is open, no domain is keyed, and every register but ID
                                        reads 0. Memory contents are kept but unused until written.
                                        The ring stop keeps forwarding other nodes' frames. A
                                        node-1 access whose last beat is sampled at the k-th ring
                                        edge after the pin rises gets status 2 for k <= 5 and is
                                        executed for k >= 8.
``ring_rst_n``  16 ring cycles,         The ring stop returns to idle, and ``ring_out_valid`` is low
                80 ns                   while the reset lasts. Beats arriving then and the
                                        outstanding access are lost. Core state and traffic are kept. The first beat
                                        taken after the pin rises is the one sampled at the fourth
                                        ring edge (fifth with a late synchroniser).
==============  ======================  ==========================================================

Both resets together need the same lengths. A pin held low for at least two
periods of its clock but less than its minimum is still acted on, and node-1
accesses may then be answered with status 2 for at most 20 ring cycles after
the pin rises. No port accepts or offers a transfer while its domain is in
reset. After a core reset no domain is keyed, so firmware must write every
domain's round keys and commit them again before its requests can pass. A
commit uses the round keys that the memories hold, kept ones included.

In A1 a core reset also clears STALE_SEEN, and a ring reset alone keeps it
(interface specification, section 11.2).

Many registers take no reset. A gate-level simulation of the hand-off
netlists that starts with every register unknown must hold both pins low
together for their minimum lengths, after which no control output is
unknown, with traffic as without (the X check, ``make x-check-netlist``).

6 Scan
======

The macro has the two modes below. Capture is timed with the func
constraints.

=====  =============  ===========  ========================
Mode   ``scan_mode``  ``scan_en``  Clocks
=====  =============  ===========  ========================
func   0              0            core 680 ps, ring 5 ns
shift  1              1            both 10 ns (100 MHz)
=====  =============  ===========  ========================

``scan_mode`` must be 0 in the func mode, because it holds the slices'
side-table clock gates open, so every side-table entry is rewritten in every
cycle and the engine's function is not specified. The top's clock gate is held
open by ``scan_en``.

Every flop is a mux-D scan flop, spare flops included. Each chain holds flops
of one clock domain, so no chain needs a lockup latch. The six chains are
listed below.

=====  ==================================  ==========
Chain  Flops                               Clock
=====  ==================================  ==========
0..3   slice 0 to 3, one chain each        core_clk
4      the top's core-clock flops          core_clk
5      the top's ring-clock flops          ring_clk
=====  ==================================  ==========

The chains are stitched by place after placement, so ``scan_out`` is tied
low in the RTL and the chains exist only in the placed and routed netlists.
They invert, because the kit's scan flop has an inverted output only, and
``scripts/scan_chains.py`` gives each chain's length and inversion from the
netlist. A1 keeps every chain with the same flops in the same order, and its
test patterns must be generated again from A1's netlist, because the logic
between the flops has changed.

7 Stepping A1
=============

A1 differs from A0 only in the two changes below, which the interface
specification, section 11, specifies at the ports and registers. Every layer
below V1 is identical to A0, so only V1 and the layers above it change. Each
change uses at most 30 spare cells.

======================  ==========================  ================================================
Change                  Place                       Seen at the ports and registers
======================  ==========================  ================================================
zero-length write       verdict unit of each slice  A request with opcode 1 (write) and length 0
                                                    gets code bit 4 (out of range) as well as the
                                                    bits that A0 gives it. A not-keyed verdict stays
                                                    exactly 0x20 and a killed one exactly 0x40.
STALE_SEEN              STATUS bit 17, register     Set in every core cycle in which a verdict with
                        block of the top            code bit 1 is presented, and cleared by a STATUS
                                                    write with bit 17 set (write 1 to clear). A0
                                                    reads the bit as 0 and ignores writes to it.
======================  ==========================  ================================================

ID reads the same in both steppings. The interface specification, section
11.3, gives a probe request that tells them apart. Neither change adds a
pipeline cycle, so the latency and throughput of A0 hold for A1. A1 must be
timed with its own views, since the spare gates that join the logic change
its paths.

The spare cells of each level are mapped in ``doc/spares/tve_slice.csv`` and
``doc/spares/tve_top.csv``, written by ``make spare-map`` from A0's and A1's
layouts. Each row gives a spare cell with its group, the group's place, the
cell's type and place, and its use in A1, if any. The cells that A1 leaves
free serve later metal-only changes. The ECO scripts are part of the
repository (``eco/``, ``flow/stage/a1_*.tcl`` and ``flow/tve_*/a1_eco.tcl``).

8 Building the views
====================

Both steppings are built from the repository and the installed tools listed in
``tools/README.rst``, and no view is committed. The make targets are listed
below.

=====================  ==============================================================
Target                 Result
=====================  ==============================================================
``make handoff``       the views of both steppings
``make handoff-a0``    A0: both levels from RTL to GDS and their views, in
                       ``build/handoff/a0/``
``make handoff-a1``    A1: the metal-only ECO on A0's routed levels and its views, in
                       ``build/handoff/a1/``, with A0 built first where it is missing
``make spare-map``     ``doc/spares/tve_slice.csv`` and ``doc/spares/tve_top.csv``
``make a1-tree``       A1's sources, the committed tree with the patches of ``eco/``
                       applied, in ``build/a1/tree``
``make signoff``       both steppings from an empty build folder, then sign-off of
                       all four levels and the own checks
``make release``       the release run of each level, after ``make signoff``
``make signoff-a1``    sign-off of both A1 levels on the current build
=====================  ==============================================================

Each stepping's folder holds the files below, those named NAME once for
``tve_top`` and once for ``tve_slice``.

=================================================  ==========================================================
File                                               Contents
=================================================  ==========================================================
``NAME.gds``                                       layout, the top's with its four slice cells
``NAME.lef``                                       abstract
``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``  timing model at each corner, func mode
``NAME.v``                                         routed netlist, without fill cells and supply pins
``NAME.spef``                                      extracted parasitics
``NAME_func.sdc``, ``NAME_shift.sdc``              constraints of one mode each, resolved on the routed level
``MANIFEST.txt``                                   every file of the folder with its size and SHA-256
=================================================  ==========================================================

The hand-off target fails when a view is missing or empty. A1's folder has the
same file names as A0's, and A1's top reads A1's slice views and GDS.
