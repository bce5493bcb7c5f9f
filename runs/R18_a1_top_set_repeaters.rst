.. ===========================================================================
.. R18_a1_top_set_repeaters.rst
.. A1 top: the sticky bit's set inputs through spare inverters on M6-M7
.. ===========================================================================

R18: A1 top, repeated set inputs on M6-M7
=========================================

Run R16 left the A1 top's electrical check failing on the two inputs of the
sticky stale-epoch bit's set gate, ``u_spare_regs0.u_nand_0`` (0.45 ns of
slew at SS against Liberty's 0.32 ns). This run tried the remedies below on
the A0 layouts of commit 4140882, each as a rebuild of the A1 top's ECO
stages (``make a1-top``, about 2 to 4 minutes), judged by the flow's own
timer on the flow's extraction at SS in mode func. That timer read the R16
layout's two pins at 467 and 457 ps where sign-off read 438 and 454 ps.

Cause
-----

The set gate's inputs are the nets of ``verdict_valid`` and
``verdict_data[193]``, driven by BUFx3 port buffers at the east edge, and
the gate stands beside its flop at the register block, about 225 um of wire
away. In R16's layout the branch ran mostly on M4 with many short M5 jogs:
7.2 kOhm and 45 fF on ``verdict_valid``, so the wire's resistance, not the
buffer, made the slew.

Attempts
--------

================================================  ===============  ============  ===========
Change (flow timer, SS, func)                     slew at gate     set path      port slack
                                                  A / B (ps)       setup (ps)    (ps)
================================================  ===============  ============  ===========
R16: one wire each, mostly M4                     467 / 457        met           66.0
M6-M7 asked, with a wide rule                     367 / 287        +107.9        n/a
same, wide rule on every layer                    319 / 267        +133.2        n/a
tap at the chain's BUFx4, M6-M7                   326 / 354        +176.4        9.1
one inverter pair halfway                         472 / 453        -14.2         69.6
inverters at 1/3 and 2/3 of the way               261 / 250        -74.1         72.4
inverters at 60% and 80%                          173 / 181        -39.9         62.8
inverters at 80% and 90% (adopted)                108 / 108        +19.2         57.3
================================================  ===============  ============  ===========

* The router keeps the least width for a wide rule on this kit (the cuts
  under a wide wire would have to be as wide as the metal) and writes the
  wire as taper, so the rule changed only the route; the two runs with it
  differ by their routes alone. It was dropped.
* Taken at the BUFx4 ahead of the port's buffers, the branch cut the port's
  own output slack to 9.1 ps, and with the default anchor the set gate was
  drawn to the middle of the band, leaving its output 100 um to drive
  (448 ps at ``u_spare_regs0.u_aoi_3``). The gate is now placed by its loads
  (``-anchor loads``), and the inputs come from the port's nets as before.
* On M6-M7 alone, one wire from a BUFx3 still read 330 to 350 ps. Spare
  inverters are x1 and cost 120 to 165 ps each on 50 um of wire, so they
  pay off only late on the path: with both at 80% and 90% of the way, the
  BUFx3 drives the long part and each inverter about 25 um. The worst new
  input slew is then 259 ps, at the first inverter.

The adopted change uses four more spare inverters, 26 spare cells for the
change against the limit of 30 (``make a1-spares``).

Sign-off on the adopted layout
------------------------------

``signoff run signoff/tve_top_a1.toml --only timing,electrical`` in the A1
tree, with its own ``--out``, at commit b3dbf8f with these changes in the
working tree::

    FAIL  electrical   13 of 14 items passed, 398 s
            fail pending/*: nothing fails under the pending row tve_top_a1:electrical: remove the row
    PASS  slack        36 of 36 items passed, 400 s
    figures: period_ns=0.68 setup_slack_ns=0.006897 hold_slack_ns=0.011559 ...

Every slew, capacitance and fanout item passed, and the pending row was
removed. ``--only frozen`` first failed on layer/M1 with seven changes on
A0 nets that the ECO connects (``_000511_``, ``_000593_``, ``_017376_``,
``_017429_``, ``_027352_`` and two more) and one listed net without a change
(``_015784_``). The list in ``signoff/tve_top_a1.toml`` had been written
for an earlier mapping and was never run against the layout of R16 and R17,
whose A1 top run was killed before its result; R17's log shows the same
failure. The report names five nets and counts two more; with those five,
the two other A0 nets of the ECO's list whose V1 vias moved (``_027384_``,
``net1674``) and without ``_015784_``, the check passed::

    PASS  frozen       10 of 10 items passed, 184 s
            note: layer/M1: frozen.except allows 54 changes

Committed as b3003e8. The whole A1 top run is part of run R19.
