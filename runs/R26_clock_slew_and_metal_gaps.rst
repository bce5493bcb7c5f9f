.. ===========================================================================
.. R26_clock_slew_and_metal_gaps.rst
.. Clock-path slew on sign-off's extraction, and a metal gap at a slice edge
.. ===========================================================================

R26: clock-path slew on sign-off's extraction, and a metal gap at a slice edge
==============================================================================

Two kinds of fault in the layouts of commit 18daabf (run R25) were not shown
by sign-off: a 14 nm gap between two M3 edges of the top, and pins of the
top's clock trees over the constraints' 60 ps limit on clock paths
(``set_max_transition 60 -clock_path``) at SS and TT. This run found their
causes, fixed what the design can fix, and signed the levels off again on
one build folder.

1 Findings on the layouts of commit 18daabf
===========================================

The build folder was started empty from the sources of commit 18daabf.

Metal gap. ``scripts/metal_gaps.drc``, a deck written here, marks every
gap under 18 nm on M1 to M3 whatever the lengths of the facing edges. On the
merged top GDS it found one gap, two edge pairs at (143.9, 43.17 to 43.18):
a top M3 wire of net ``_027643_`` ends, with its VIA23 enclosure, at y =
43.169 um, and the M3 enclosure of a VSS via stack on the slice's lowest
rail starts at 43.183 um, 14 nm above it. The slice's outline is at 43.2 um.
The slice draws 754 shapes past its outline (supply straps to 23 nm, via
enclosures on M3 to M5 to 17 nm), and its abstract, clipped to the outline
since run R07, showed none of them, so the top's router kept its spacing from
the outline only. The flow's deck does not mark the gap: its M3.S.1 rule
drops markers that touch an edge of 36 nm or less, and its M3.S.2 rule
those that touch a longer one. On the slice alone the deck found nothing.

Clock-path slew. The clock report read the router's SPEF, which writes each
wire as a fine chain. Sign-off's extraction (OpenROAD, the platform's
pattern rules and via resistances, one corner) of the same top gave the
same totals on the ring clock's port net (11.1 fF, 1.30 kOhm) but lumps
each long segment, and the trunk nets' slews read up to 10.2 ps higher
(``clkbuf_4_1__f_core_clk/A`` 42.6 against 52.8 ps at SS). The report also
left out the clock source pins. On sign-off's SPEF, the pins over 60 ps
were:

======  ===========================================  ===========================
Corner  Pin                                          Slew (ps)
======  ===========================================  ===========================
SS      ``clkbuf_0_ring_clk/A``                      87.4
SS      ``ring_clk`` (port, BUFx2 of the SDC)        82.5
SS      ``clkbuf_6_1_0_core_clk/A``                  67.8
SS      ``clkbuf_6_2_0_core_clk/A``                  62.3
TT      ``clkbuf_0_ring_clk/A``                      62.2
TT      ``clkbuf_6_1_0_core_clk/A``                  60.3
======  ===========================================  ===========================

Both core pins hang on ``clknet_5_1_0_core_clk``, a BUFx12 (SLVT after the
ECO's swap) driving two loads 93 and 78 um away on M6, 31 fF of wire.

2 Changes
=========

* ``scripts/metal_gaps.drc`` runs inside every level's sign-off on the whole
  GDS (``[decks] own``); ``make metal-gaps-test`` shows it marks gaps of 14
  and 17 nm and not 18 or 20, where the flow's deck marks none
  (commit d501aeb).
* The views stage adds the part of each slice shape past the outline, on V2
  to M7, to the abstract as an obstruction (commit 8c9fe72). The slice's
  layout and Liberty views are unchanged.
* ``flow/stage/rcx.tcl`` extracts a routed DEF as sign-off does; its SPEF of
  the R25 top equals sign-off's past the header. The clock report uses it
  and judges the clock sources (commit d9149d9).
* The top's ECO extracts the same way and cuts every tree net whose loads
  read over 55 ps at SS with repeaters, one for each 25 um cluster of loads,
  halfway from the driver (commit 258376b). A first version that split the
  loads between the driver and a twin beside it left each 90 um branch as
  slow (65.9 and 71.5 ps) and was replaced.
* The ring clock's pin stands 5.7 um west of the ring data pins, in a gap
  between M7 supply pairs, and its port net has three times the spacing on
  M4 to M7 (commit 258376b). A fixed rule of 0.2 to 0.256 um sent the net
  round the keep-out's west edge, 150 um and 14.2 fF (109.7 ps at SS).
* The top's ECO repairs hold to 15 ps on sign-off's extraction (commit
  d4bae02): after the changes above the top alone met hold by +5.3 ps at
  FF, and the own flat timing failed the ingress port paths (-1.3 ps at SS
  on the router's SPEF, -6.0 ps on sign-off's), whose mean clock arrival
  counts the slices' registers. The A1 abstracts now follow the views stage,
  and the flow gate compares its marker report with the final stage's
  stamp instead of the ECO database's date.

3 Results on the build of commit d4bae02
========================================

The A0 slice and the A1 slice are the same layouts as in R25 (their
databases were not rebuilt after the first build, their abstracts were), and
were signed off on commit 258376b's sources, the A1 slice in the A1 tree of
that commit. The tops were rebuilt on commit d4bae02.

Clock report on sign-off's extraction (``scripts/clock_report.sh``), worst
pin over both modes:

==============  =================  =================  =================
Level           SS                 TT                 FF
==============  =================  =================  =================
A0 slice        57.2               42.9               36.4
A0 top, core    54.6               38.5               35.3
A0 top, ring    76.7 (root input)  53.0               42.6
A1 top, core    54.6               38.5               35.3
A1 top, ring    76.7 (root input)  53.0               42.6
==============  =================  =================  =================

At SS the ring clock's port reads 74.1 ps and its root buffer's input 76.7
ps (port net 10.1 fF, no coupling, straight down M7). These two pins in both
modes and both steppings are the only ones over 60 ps; they stay as known
issues in the README.

``scripts/metal_gaps.drc`` on the whole merged GDS: no gap under 18 nm at
either level of either stepping (also inside each sign-off run, below).

Sign-off, each level's run alone or beside one other slice run (the two
slices side by side at 6 jobs each, 16:34 to 17:35 and 18:29; the A0 top at
10 jobs alone, 19:23 to 20:32):

================  =========  =========  ========  ==============  ========  ========================================
Level             Verdict    Setup, SS  Hold, FF  IR VDD / VSS    Power     Notes
================  =========  =========  ========  ==============  ========  ========================================
``tve_slice``     PASS (28)  +17.1 ps   +10.5 ps  0.538 / 0.644%  65.6 mW   as R25
``tve_slice_a1``  PASS (29)  +12.5 ps   +10.1 ps  0.538 / 0.644%  65.6 mW   frozen passed
``tve_top``       PASS (29)  +26.6 ps   +17.4 ps  0.913 / 1.314%  329.5 mW  coverage 98.5 / 97.9%, mutants 100 / 95%
``tve_top_a1``    FAIL       n/a        n/a       n/a             n/a       electrical, routing
================  =========  =========  ========  ==============  ========  ========================================

The first A1 top run on this build (20:34) failed its frozen check, 8 of 10
items: on the rebuilt A0 top the A1 ECO lands new V1 vias on the M1 pins of
four other A0 nets of its list (``_015787_``, ``_025776_``, ``_026639_``,
``_047555_``) and no longer on ``_000552_`` and ``_000593_``, while
``[frozen] except`` still named R23's. Commit 202326b names the changed
ones, and the A1 top was run again from 20:43.

The second A1 top run's electrical check failed one pin in every mode and
corner: the input of ``u_spare_grid[43].u_group.u_inv_1``, the ECO's first
inverter on ``stale_code`` (``verdict_data[193]``), 407 ps at SS against
Liberty's 320 ps, on 55 fF of wire from the verdict port's BUFx3
(``output6384``) to the inverter, which the ECO places at 80% of the way to
the sticky flop. R25's layout passed with the same rule. No fix was made in
this run. Its routing check also fails four M2 end-of-line markers
(Lef58EolKeepOut three, Lef58SpacingEndOfLine one) between ``_019233_`` and
the ECO's ``a1_read_word17_inv`` at (345.6, 30.35) um. The run's drc check
had not ended when this record was last written.

The drc check of each run lists ``own/metal_gaps`` as passed (3 rules ran)
beside the kit's deck on the fixed fifth of the windows. On the layout of
commit 18daabf the same check, run by ``signoff run --only drc``, marked the
two edge pairs of section 1 (its run was stopped once the own deck had
reported, with the windows of the kit's deck half done).

Own checks (``make own-checks-all`` on commit 258376b's tops, run again on
the d4bae02 tops where they changed): scan shift of every chain, X check on
RTL and netlists, equivalence of both levels and both steppings, spare use
(21 and 23 of 30), A1 layout compare, XOR below V1 and the A1 timing all
pass. Flat timing across the hierarchy (router's SPEF, as the check is
defined) on d4bae02: A0 setup +11.8 ps at SS, hold +10.9 ps at FF, 78,309
registers clocked; A1 setup +5.6 ps at SS, hold +10.9 ps at FF. On sign-off's extraction of both levels the A0
flat timing reads setup +17.1 ps and hold +23.4 ps at SS, +10.5 ps at FF
(func).

4 Open and not run
==================

* ``tve_top_a1`` fails electrical (above); the A1 ECO's repeaters on the
  sticky bit's set path need placing by the wire that each drives.
* The ring clock's port and root buffer input at SS (74.1 and 76.7 ps, both
  modes, both steppings) stay over 60 ps: README, known issues. The item
  left ``signoff/pending``, whose only row it was.
* ``make signoff`` was not run whole: the levels were signed off by
  ``make signoff-LEVEL`` (A0) and by the same command in the A1 tree (A1), and
  the own checks by ``make own-checks-all`` on commit 258376b's tops, then
  by their scripts one by one on d4bae02's tops (flat timing, clock report,
  scan shift, X check on netlists, equivalence, A1 spare use, layout compare,
  XOR and timing, all passing but the clock report). The A1 unit tests,
  ``make a1-compare-test`` and ``make layout-xor-test`` were not run again.
* No release run, and no further ``--seed`` draw of the kit's deck.
