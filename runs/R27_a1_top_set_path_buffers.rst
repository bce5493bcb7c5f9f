.. ===========================================================================
.. R27_a1_top_set_path_buffers.rst
.. The A1 top's set-path repeaters and read gate, and its sign-off
.. ===========================================================================

R27: the A1 top's set-path repeaters and read gate, and its sign-off
=====================================================================

Run R26 left the A1 top unsigned: its electrical check failed the input
slew of one spare inverter of the ECO, and its routing check four M2
end-of-line markers at the ECO's read gate. This run found both causes,
changed the A1 top's ECO, made the A1 flow's last stage stop on such
faults, and signed both A1 levels off again. The A0 levels and the A1
slice's layout are those of R26.

1 Findings on the A1 top of R26
===============================

The build folder of R26 was used again; ``make`` redid only the stages
whose inputs changed.

Slew. The ECO's two set-path inputs, ``verdict_valid`` and
``verdict_data[193]`` (``stale_code``), each passed two spare inverters at
80% and 90% of the way to the sticky flop. Both inverters' places were
taken from ``verdict_valid``'s port buffer (``output6481``, at 568.6, 65.9
um), while ``verdict_data[193]`` is driven by ``output6384`` at (536.7,
88.8) um, which also drives 47 um of wire to its pin at (570.2, 75.5) um.
That BUFx3 drove about 250 um of wire, 61.8 fF on the flow's extraction,
and the first inverter's input read 410 ps at SS (sign-off: 407 ps) against
Liberty's 320 ps; ``verdict_valid``'s first inverter read 324 ps. The
flow's final report listed both pins under its max-slew violators, and the
stage did not stop.

Markers. ``read_word17_a1`` maps to the spare OAI22 ``u_spare_regs0.u_oai_3``
with its A2 pin left on the group's tie-low net ``_019233_``. That net's M2
stub to A2 ends 54 nm from the new net's M2 stub to A1
(``a1_read_word17_inv``), at y = 30.357 um, and the router, routing both
nets, ended with one spacing violation and three end-of-line markers that
it could not clear ("more nets than tracks").

2 Changes
=========

* ``flow/tve_top/a1_eco.tcl`` (commit 0e21b4d): each set input passes a
  spare BUFx2 at 45% of the way from its own port buffer to the flop, then
  the two inverters at 80% and 90%, all on M6-M7; the OAI22 of the read
  term takes the inverted bit on both A pins, so that its A2 leaves the tie
  net. The change uses 25 spare cells (``u_spare_grid[4].u_group.u_buf_0``
  and ``u_buf_1`` are new).
* ``flow/stage/a1_final.tcl`` (commit 0e21b4d) stops, and removes its
  database so that make runs it again, where router markers, wiring faults
  or pins of the changed nets over a slew or capacitance limit remain; a
  line of the timer's violator list that it cannot read stops it too. It
  was seen to fail twice: on this build's first A1 top ECO (with the new
  repeaters), on the three markers, and on R26's ECO script run again in a
  folder of its own, on the three markers and two pins
  (``u_spare_grid[43].u_group.u_inv_1/A`` slack -90.2 ps,
  ``u_spare_grid[43].u_group.u_inv_0/A`` -4.4 ps).
* ``signoff/tve_top_a1.toml`` (commit ade5de2): ``[frozen] except`` names
  ``_019248_``, the tie net of spare group ``u_spare_grid[4]``, which gains
  a V1 via at (466.155, 54.729) um; ``signoff run --only frozen,routing``
  on the layout of 0e21b4d named it, and passed routing.

3 Results
=========

A1 top flow (build of commit 0e21b4d): 0 router markers, 0 wiring faults,
0 changed-net pins over a limit; worst setup +18.9 ps at SS and hold +8.4
ps on the flow's own final report; the sticky flop's set path arrives 4.5
ps earlier than in R26.

Own checks on this build (each run by its script or make target, A1 on the
A1 tree of commit ade5de2):

==================================  ==========================================
Check                               Result
==================================  ==========================================
``make a1-spares``                  slice 21, top 25 of 30: PASS
``make a1-layout-check``            A1 COMPARE PASS at both levels
``make layout-xor``                 XOR PASS (empty below V1) at both levels
``make a1-timing``, A1 top          setup +19.2 ps SS func (ECO's own paths
                                    +43.8 ps), hold +17.5 ps FF
``make equivalence-a1``             EQUIVALENCE PASS, slice and top
scan shift, A1 top                  SCAN PASS, six chains, 0 of 256 bits
                                    wrong in each
X check on the A1 top netlist       X PASS
flat timing, A1                     setup +5.6 ps SS, hold +10.9 ps FF,
                                    78,309 of 78,309 registers clocked:
                                    FLAT PASS
clock report, A1                    CLOCKS FAIL, only on the ring clock's
                                    port (74.1 ps) and root buffer input
                                    (76.7 ps) at SS, both modes, as in R26
                                    (README, known issues); core tree
                                    54.6 / 38.5 / 35.3 ps at SS / TT / FF
==================================  ==========================================

Sign-off (each run alone on the machine but for the own checks named):

================  =========  =========  ========  ==============  ========  ========================================
Level             Verdict    Setup, SS  Hold, FF  IR VDD / VSS    Power     Notes
================  =========  =========  ========  ==============  ========  ========================================
``tve_slice_a1``  PASS (29)  +12.5 ps   +10.1 ps  0.538 / 0.644%  65.6 mW   layout as R26; frozen passed
``tve_top_a1``    PASS (30)  +26.6 ps   +17.4 ps  0.913 / 1.314%  329.5 mW  coverage 98.5 / 97.9%, mutants 100 / 95%
================  =========  =========  ========  ==============  ========  ========================================

The first A1 top run (01:40 to 03:11, 10 jobs, beside the A1 top's
equivalence, scan shift and X checks) passed 27 checks, electrical and
routing among them: the worst slew on the ECO's path is 200.7 ps at SS at
``u_spare_grid[43].u_group.u_inv_1/A``, 146.1 ps at TT, against 320 ps.
Its power, ir and levels checks ended in errors, since they read the A1
slice's sign-off report in the A1 tree, and building the tree at commit
ade5de2 had emptied that tree's ``build/signoff``. The A1 slice was then
signed off in that tree (03:12 to 04:48, 12 jobs; the A1 flat timing and
clock report ran beside it for its first 20 minutes), and the A1 top was
run again after it, alone (04:49 to 06:16, 12 jobs): SIGNOFF PASS, 30
passed, the levels check reading the A1 slice's PASS. Its electrical
figures equal the first run's.

4 Open and not run
==================

* The ring clock's port and root buffer input at SS (74.1 and 76.7 ps, both
  modes, both steppings) stay over 60 ps: README, known issues.
* ``make signoff`` was not run whole. The A1 levels were signed off by
  ``signoff run`` in the A1 tree of commit ade5de2, slice before top, as
  ``make signoff-levels-a1`` orders them; the A0 levels were not run again,
  since their sources and layouts are R26's, signed off on d4bae02.
* The A1 slice's scan shift and X checks were not run again (its DEF and
  views are R26's); ``make a1-unit``, ``make a1-compare-test`` and
  ``make layout-xor-test`` were not run again.
* No release run, and no further ``--seed`` draw of the kit's deck.

5 Noticed
=========

* ``doc/spares/tve_top.csv`` had been written from the layouts of commit
  eec8325 and was not regenerated when R26 rebuilt the top. It is now
  written from this build (commit dcd42b4), and ``make spare-map-check``
  passes on both levels; the check does not compare the header's commit.
* Building the A1 tree empties its sign-off folder, so an A1 top run needs
  the A1 slice's run after the tree's last build.
