.. ===========================================================================
.. integration.rst
.. Notes for placing the TVE in the NIC die
.. ===========================================================================

##########################################
TVE integration notes
##########################################

The TVE is handed over as one hard macro, ``tve_top``, with four placed copies
of the partition ``tve_slice`` inside it. These notes give what the die must
provide around it. The ports, registers and protocol rules are in
``doc/interface.rst``, and the sizes and budgets are derived in
``doc/plan.rst``.

1 Views
=======

The views below are built by ``make handoff`` into ``build/handoff/``. No view
is committed, and every view is rebuilt from the repository.

=======================  =============================================================
View                     Contents
=======================  =============================================================
``tve_top.gds``          layout of the top with the four slice cells, memories as abstracts
``tve_top.lef``          abstract of the top
``tve_top_SS.lib`` etc.  timing views at SS, TT and FF, each written alone
``tve_top.v``            routed netlist of the top, slices as instances
``tve_top.spef``         extracted parasitics of the top
``tve_top.sdc``          constraints of the top, func and shift modes (SIGNOFF_MODE)
``tve_slice.*``          the same views of the slice, for flat analysis
=======================  =============================================================

The memory macros are the platform's fake memories, with typical timing only.
Their paths are timed with a 10% derate, and every figure that rests on them
is an estimate.

2 Placement and outline
=======================

The macro is a rectangle twice as wide as it is tall, 570.24 x 285.12 um. The
table below gives the sides of the ports.

==============  ===============================================================
Side            Ports
==============  ===============================================================
west            ``req_valid``, ``req_ready``, ``req_data``
east            ``verdict_valid``, ``verdict_ready``, ``verdict_data``
north           ``ring_in_*``, ``ring_out_*``, ``ring_clk``, over the keep-out
south           ``core_clk``, resets, scan ports
==============  ===============================================================

The fuse bank of the die stands over the north-east corner, x 456.19 to
570.24 um and y 190.08 to 285.12 um. The macro has no cells there and blocks
M1 to M5. Die routing may cross the macro only on M8 and above, and the
slices' area only on M8 and above as well.

3 Supplies
==========

The top's grid ends on M9, with VDD and VSS straps 1.6 um wide. The die must
feed each rail from pads or bumps no more than 35 um apart, with feed points
along the M9 strap under each pad. The feed pattern that sign-off used is
listed in ``signoff/tve_top.toml`` under ``[power]``. The static drop inside
the macro is held to 1.75% of the supply in the top and 0.75% inside each
slice, which leaves the die's own grid the rest of the 2.5% of the
specification.

4 Clocks and resets
===================

``core_clk`` (680 ps) and ``ring_clk`` (5 ns) are asynchronous to each other.
The top's registers are balanced to the slices' own insertion delay, so the
core clock's insertion delay from the pin is about 450 ps at SS and 270 ps at
FF (clock report of run R08), which the die's clock tree must allow for at the request and
verdict ports. Both clocks must run during either reset. ``core_rst_n`` must be
held low for at least 64 core cycles and ``ring_rst_n`` for at least 16 ring
cycles. A reset of one domain alone is allowed, with the effects given in
``doc/plan.rst``, section 8.

5 Test
======

Scan uses mux-D flops in six chains, one per slice, one for the top's core
clock flops and one for its ring clock flops, selected by ``scan_en`` with
``scan_mode`` high. Both clocks shift at 100 MHz. The chains invert, because
the kit's scan flop has only an inverted output, and ``scripts/scan_chains.py``
gives each chain's length and inversion from the netlist.

6 Stepping A1
=============

A1 is a metal-only respin. Its two changes (a zero-length write rejected in
each slice, and a sticky stale-epoch bit in STATUS bit 17) are built from
spare cells with every layer below V1 unchanged, so the die needs no change
of its own for A1 beyond the new GDS.
