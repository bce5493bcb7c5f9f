.. ===========================================================================
.. R01_slice_first_placement.rst
.. First full-size synthesis and placement of the slice
.. ===========================================================================

R01: slice, first synthesis and placement
=========================================

The slice RTL of commit e0bede0 (STAGES = 16) was synthesized at SS and
placed at full size on a 97.20 x 241.92 um outline. The flow scripts were not
yet committed; they landed in 1fd8b47 with the changes that followed.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
synthesized cells (17 macros)          52,940
registers                              13,091
spare-group cells                      about 1,770 (3.3%)
estimate in the plan                   70,000 instances
utilization at floorplan               61.9%
WNS / TNS after placement repair       +13.8 ps / 0
hold WNS (ideal clock)                 -40.3 ps, memory inputs
=====================================  ===========================

The count is 24% under the plan's estimate. STAGES stays at 16 because the
count is far below the 110,000 cells at which the slice would go to 8.

Before timing repair the worst paths were all the round's second cycle, from
one stage's S-box, L and XOR into the next stage's key register::

    u_stage[13].u_round.round_input[24] -> u_stage[14].u_round.key_state_q[29]  -18.8 ps
    u_stage[9].u_round.round_input[13]  -> u_stage[10].u_round.key_state_q[22]  -18.3 ps
    u_stage[15].u_round.round_input[24] -> u_stage[0].u_round.key_state_q[26]   -14.6 ps

Synthesis also flagged config_key_ready as combinational from a counter
(-16 ps against its output budget).

Fix. The round was split evenly over its two cycles (b07dd0e): the key cycle
now ends in a one-hot decode of each S-box input nibble, so the second cycle is
an AND-OR, L and one XOR. Every slice port was registered. The next placement
of the slice (R03) met with +41.4 ps before the clock tree.
