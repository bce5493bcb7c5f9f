.. ===========================================================================
.. R08_final_layouts.rst
.. Routed layouts of both levels and their sign-off timing
.. ===========================================================================

R08: both levels routed, sign-off timing
========================================

Both levels were rebuilt from synthesis of the RTL at d86d220 to GDS
(``make handoff``), and sign-off's slack, electrical, parasitics and clocks
groups were run on the final layouts. The top's ECO stage ran for real: global
route read -33.9 ps, and the ECO resized or added 500 cells and rerouted 988
nets with no router marker.

=============================================  ==============  ==============
Figure                                         tve_slice       tve_top
=============================================  ==============  ==============
cells (no fill, no taps)                       64,289          64,631
utilization                                    64.5%           70.8%
router markers / wiring faults                 0 / 0           0 / 0
global-route overflow (real tracks)            0               0
wire length (global route)                     517,367 um      805,679 um
setup WNS, func SS                             +30.5 ps        +5.9 ps
hold WNS, func FF                              +10.6 ps        +11.7 ps
setup WNS, shift SS                            +9,350 ps       +112.7 ps
port registers from the mean (limit 34 ps)     7.0 ps          7.4 ps
clock-pin slew at TT (limit 60 ps)             30.7 ps         27.0 ps
=============================================  ==============  ==============

TNS is 0 in every mode and corner at both levels. The top's worst setup path is
``u_slice0/config_key_ready`` to ``u_config_pipe.key_taken`` (+5.9 ps), which
crosses about 140 ps of wire from the farthest slice. The slice's is the round's
key cycle, ``u_stage[1]`` to ``u_stage[2].key_state_q[16]`` (+30.5 ps).

Not run in this record: the routing, drc, lvs, grid, power and ir checks of
the top, and flat timing of the routed pair (see R09 and later).
