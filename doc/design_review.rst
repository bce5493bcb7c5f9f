.. ===========================================================================
.. design_review.rst
.. Review findings against the plan and their closure
.. ===========================================================================

#######################
TVE design review
#######################

The plan was reviewed against the requirements by reviewers who had no part in
it, and each finding below was worked as a concrete failing case. The fix is now
part of the specification (``doc/plan.rst``) and the interface specification
(``doc/interface.rst``). Bench runs are the testbench's twelve runs (workload, latency, rekey,
revoke, backpressure, errors, registers, reset_core, reset_ring, reset_both,
random_start and rekey_load), and "bench run reset" stands for the three reset
runs. Stepping A1's bench adds the runs zero_write and stale_seen (plan
section 14.5). DR-1 to DR-13 came from the first review, DR-14
to DR-18 from a second review of the plan, DR-19 to DR-27 were found while the
specification was written, and DR-28 on came from a review of stepping A1's
specification (plan section 14, interface specification section 11).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Every ring slot holds a token of one domain when its rekey starts. All
       tokens go stale, the replay queue fills within a revolution, freed slots
       take new tokens that are stale on arrival, no stage ever sees an idle
       cycle, and the key writes never land.
     - high
     - Stale tokens stop computing and leave their memory cycles to key writes,
       and the top dispatches no token of the window's domain but parks it.
     - Pipeline protocol model, which drains with every slot holding the
       rekeyed domain. Bench run rekey, on a domain carrying all traffic at
       full load.
   * - DR-2
     - The last round-key write waits for an idle cycle while the commit closes
       the window, and restarted tokens use the old round-31 key at stage 15,
       so valid tags under the new key fail.
     - high
     - The commit follows the writes through each slice's ordered config queue,
       a slice closes only when it reaches the head, and the top closes after
       all four.
     - Both protocol models, whose commit-unordered fault gives the
       counterexample. Bench run rekey with the last write delayed and new-key
       requests after the commit.
   * - DR-3
     - An epoch write during an open rekey window is refused or queued behind
       key writes, and decode, transit and an 8-cycle match already exceed the
       8-cycle revocation bound.
     - high
     - Epoch writes are never refused and have their own path to the slices.
       The budget is 1 + 2 + 3 cycles, and every release stage compares the
       bumped domain.
     - RTL assertion of the 8-cycle bound. Bench run revoke, during an open
       window and with verdict_ready low.
   * - DR-4
     - A ring reset alone sets the command FIFO's write pointer to 0 while the
       read pointer stays at 2, so the core sees six entries in a four-entry
       FIFO and replays old writes. A core reset alone re-executes two commands.
     - high
     - Either reset stops both sides of both FIFOs, the pointers are cleared
       only through the flush and acknowledge handshake, and node-1 accesses get
       status 2 meanwhile.
     - Bench run reset, each reset alone in mid-traffic and in each cycle of a
       crossing transfer, with an access in the first cycle after.
   * - DR-5
     - core_rst_n falls just before an edge at which req_valid and req_ready
       are high. The sender counts the transfer, the ingress register is reset
       at that edge, and the request is lost without the port showing it.
     - medium
     - Resets assert and release on a clock edge through the synchroniser, and
       every ready and valid output is gated by the synchronised reset.
     - Bench run reset, checking that no transfer happens while ready is low,
       that requests accepted before a reset get no verdict, and that every
       later one gets exactly one.
   * - DR-6
     - With a two-token inject buffer the worst token frees its entry 7 cycles
       after dispatch and the credit returns at cycle 9, one cycle after the
       link needed it. The rings have no spare capacity, so the cycle is lost.
     - high
     - Six inject-buffer credits per slice, sized from the credit loop.
     - Bench run workload, tokens_per_kcycle at least 1000.
   * - DR-7
     - A pass is on the verdict port with verdict_ready low when the epoch write
       arrives. Changing its code or dropping valid breaks valid/ready.
     - medium
     - A verdict is released when first presented and then stays stable. The
       kill acts only in the stages ahead of the output register.
     - Stability assertions on every port. Bench run revoke with verdict_ready
       low.
   * - DR-8
     - Two slices return stale tokens in the same cycle, and both beat-0 words
       need the one write port of the beat-0 macro.
     - medium
     - Each return link stages whole tokens, and one token per cycle is written
       to all four macros at one address.
     - Bench run rekey, with all four slices holding stale tokens.
   * - DR-9
     - With the band on the north edge, 282 nets from the band to the east
       block must cross the keep-out on M6 within 20 um, about 260 tracks and
       no room for repeaters.
     - high
     - The band runs along the south edge and meets the east block along its
       whole height on M2 to M6.
     - Floorplan check in CI, and global-route overflow of the first top
       placement.
   * - DR-10
     - At 3 to 4 W/mm2 a grid fed from bumps 50 um apart drops about 4% in the
       top, against its 1.75% share.
     - high
     - Pads at most 35 um apart on each rail with feed points on the M9 straps,
       and strap widths set by an IR run.
     - Sign-off IR check at both levels, with the feed points as sources.
   * - DR-11
     - A slice of 85 x 195 um holds 70,000 cells and 5,900 um2 of macros at 86%
       utilization, not 62%.
     - medium
     - Utilization counts cells, taps and macros over the core. The slice is
       planned at about 96 x 240 um and fixed from measured area at RTL freeze.
     - Utilization check in CI.
   * - DR-12
     - The size check passes a slice up to 1.5 times its 140,000-cell ceiling,
       while sign-off fits about 110,000 synthesized cells on this machine.
     - medium
     - A slice above 110,000 synthesized cells goes to STAGES = 8 (see DR-22).
     - Cell count of the first synthesis, recorded in runs/.
   * - DR-13
     - A dedicated A1 reject bit tied to 0 in A0 is removed from the status
       array and release path, and restoring it takes far more than 30 gates.
     - medium
     - A1 reports a zero-length write with the out-of-range bit inside the
       slice's verdict unit, through bit 35 of the registered start pages, so
       that A0's own comparator sets it. A0 ties nothing off for A1.
     - Bench run zero_write on A1. Spare-cell count of the A1 ECO and its
       equivalence to the patched RTL.
   * - DR-14
     - Four slices each return two stale tokens back to back. All four single
       staging registers are full in cycle 4, only one is written per cycle,
       and the second tokens' beat 0 overwrites the waiting ones. The lost hold
       index never returns and release stops.
     - high
     - Each return link has a two-token staging buffer, matching the slice's
       two replay credits. Returned tokens are written before parked requests,
       and the distributor stalls meanwhile.
     - Bench run rekey, with all four slices full of the window's domain and
       two credits each. Pipeline protocol model, whose single-staging fault
       switch shows the case.
   * - DR-15
     - Firmware rekeys one domain twice in a row. The second set's first write
       is accepted behind the first commit, the window closes, parked tokens
       run, and the second set overwrites keys in use.
     - high
     - Once a commit is taken, every round-key write and commit is refused,
       the same domain included, until all four slices have closed.
     - Both protocol models, whose write-behind-commit fault gives the
       counterexample. The control unit test (``tb/unit/tve_control_tb.sv``),
       which fails when the refusal behind a pending commit is removed. The
       top-level bench runs registers and rekey_load check the refusal
       whenever STATUS shows the commit pending, but in them the slices
       close within about 50 core cycles, before the next ring command
       arrives, so that state was never reached at the top level (listed as a
       weakness in ``doc/verification.rst``).
   * - DR-16
     - The command FIFO is empty with both pointers at 13. A ring reset clears
       the write pointer at once, and the reset request reaches the core later
       through its own synchroniser, so the core sees three entries and executes
       old commands. Fixed synchroniser delays in simulation hide it.
     - high
     - Both sides stop both FIFOs before any pointer is cleared, the ring side
       clears only while flush is seen, the core only after ack, and the
       handshake is inside the minimum reset length.
     - Bench run reset, a ring reset in each ring cycle of a transfer and at
       varied phases of the core clock, checking that nothing executes.
   * - DR-17
     - Four key writes fill the slices' config queues and a fifth blocks the
       shared command FIFO. An epoch write behind it waits past the 8-cycle
       bound, and a test that counts from the FIFO's output still passes.
     - high
     - The ring master keeps one request outstanding, every command leaves the
       FIFO before it is answered, and a second request is discarded, so an
       epoch write never waits behind a key write. Cycle 0 is the first
       cycle in which the write is visible in the core domain.
     - RTL assertion counted from first visibility. Bench run revoke with an
       epoch write right after a key write that waited for full queues.
   * - DR-18
     - A read is in the command FIFO when core_rst_n asserts alone. Both FIFOs
       are cleared, and the ring master, whose domain was not reset, waits for
       a response that never comes.
     - medium
     - The ring stop records the outstanding access and answers it with status
       2 when a core reset stops the ring side before its response has
       crossed. A write so answered may have taken effect.
     - Bench run reset, a core reset with a read and with a write outstanding,
       expecting exactly one status-2 response.
   * - DR-19
     - The config command goes to all four slices with one valid and the AND of
       their readies. A slice whose queue has room takes the same command again
       in every cycle that another slice's queue is full. A repeated round-key
       write after the commit reopens that slice's window, its tokens stay
       stale while the top has closed, and release stops.
     - high
     - The top counts each slice's transfer and keeps valid high only toward
       slices that have not taken the command, which is answered when all four
       have.
     - Bench run rekey with back-to-back key writes while the slices' idle
       cycles differ. Slice assertion that a commit only reaches an open
       window.
   * - DR-20
     - STATUS bit 17 reads a constant 0 in A0, so synthesis removes its read
       path and its bit in the response FIFO, and A1 cannot bring the sticky
       bit to the ring with 30 gates.
     - medium
     - A0's STATUS bit 17 is a constant 0 and A0 has no sticky flop. The
       response word's bit 17 flop is kept, because bit 17 of ID, KEY_DATA,
       EPOCH, RELEASED and SCRATCH is read through it, so A1 adds only the
       STATUS term at its input and takes the spare flop
       ``u_spare_regs0.u_flop_0`` for the bit (plan section 14.2).
     - Bench run registers, bit 17 reading 0 in A0. Bench run stale_seen on
       A1. Spare-cell count of the A1 ECO and its equivalence to the patched
       RTL.
   * - DR-21
     - The sticky bit's set term comes from the verdict output register at the
       east edge. With the register block at the band's west end it is a net of
       about 450 um, which a metal-only change must close in one 680 ps cycle
       with spare buffers only.
     - medium
     - The register block sits at the band's east end beside the east block,
       with its four A1 spare groups packed beside it. The set term is one
       NAND2 beside the output register, with two pairs of inverters on the
       net where needed (plan section 14.2).
     - A1 timing sign-off at SS. Floorplan check in CI (register block place).
   * - DR-22
     - A slice above 110,000 synthesized cells goes to STAGES = 8, which halves
       throughput to 500 verdicts per 1000 cycles against the locked goal of
       1000.
     - medium
     - None in the design. STAGES = 8 is taken only if the cell count forces
       it, and the throughput goal then stays pending with its figure.
     - Cell count of the first synthesis. Bench run workload.
   * - DR-23
     - A 28 um spare grid puts every point within 19.8 um of a group only in a
       straight line. Measured along the routing axes the worst point is 28 um
       away, and a group's own extent adds about 2 um.
     - low
     - The distance is defined as a straight line to the group's centre, and
       the coarsest grids of the specification keep the worst distance at
       18.2 um.
     - Floorplan check in CI (spare distance).
   * - DR-24
     - The plan's die of 510 x 255 um leaves 16 um for three channels and both
       side gaps, about 4 um a channel, while the plan allows 12 um. With 12 um
       channels the die must grow to about 532 x 266 um.
     - low
     - The die is derived from the slice area, a 21.6 um band and 10.8 um
       channels, about 523 x 261 um, and again at RTL freeze.
     - Floorplan check in CI (channel width, utilization).
   * - DR-25
     - The drop of a grid grows with the square of the feed pitch, so 35 um
       gives 0.49 times the drop at 50 um. From the 4% of DR-10 that is 1.96%,
       still above 1.75%.
     - low
     - Strap widths set by the first IR run close the rest. If they cannot,
       the feed pitch goes to 33 um.
     - Sign-off IR check of the top.
   * - DR-26
     - A ring reset during a rekey loses firmware's place while the core keeps
       the window open. Parked requests of the domain, and every later verdict,
       wait for a commit that never comes.
     - medium
     - STATUS shows the window, its domain and the commit state, and firmware
       finishes the rekey with the domain's round keys and a commit.
     - Bench run reset, a ring reset during a rekey followed by recovery from
       STATUS.
   * - DR-27
     - The ring has no back-pressure. Under passing traffic without gaps a read
       response, three beats for a one-beat request, cannot be inserted without
       overflowing the elastic buffer, and a master that expects a bounded
       latency times out.
     - low
     - A response is inserted only when the 8-beat buffer has room for every
       beat that can arrive meanwhile. The response latency bound holds on an
       idle ring, and the master must leave idle cycles.
     - Bench run registers with passing frames for other nodes.
   * - DR-28
     - The plan let the STALE_SEEN clear reuse A0's decode of a STATUS write
       that clears REFUSED. That net is take, write, address 8'h01 and data
       bit 16 (R09), so a write of 0x0002_0000 would not clear STALE_SEEN and
       only 0x0003_0000 would, against the interface specification's table.
       A STATUS read needs an address decode of its own in any case.
     - medium
     - The reuse is struck. The clear takes that gate's other three inputs with
       data bit 17, about 3 cells, and never data bit 16. The read decode is
       built from A0's nets for the address bits and the take (plan section
       14.2).
     - Bench run stale_seen, a write of 0x0002_0000 with REFUSED set. Unit test
       ``tb/unit/tve_reg_block_a1_tb.sv``, which fails when the clear takes
       data bit 16.
   * - DR-29
     - The patched RTL held the sticky bit in a new register of the register
       block, while A1's netlist holds it in a spare flop of another name.
       Equivalence had no rule that pairs the two, so the A1 proof could not
       close.
     - medium
     - The A1 patches keep every register name of A0's layout. The sticky
       bit's patch instantiates ``u_spare_regs0`` as ``tve_spare_group_a1``,
       whose ``u_flop_0`` takes D and drives QN through ports under its own
       name, and the zero-length patch changes only the D logic of
       ``range_start_page[35]`` and ``access_start_page[35]`` (plan section
       14).
     - A1 equivalence of each level's netlist with the patched RTL. Unit tests
       of both patches (``make a1-unit``).
   * - DR-30
     - The reference model sets STALE_SEEN when the port accepts a verdict, the
       interface specification when it is presented. With a 0x02 verdict held
       by verdict_ready low and a STATUS read completing during the hold, the
       specification gives 1 and the model 0, and likewise for a read after a
       clear during the hold. The model has no window around t0.
     - medium
     - The model's claim is limited to section 11.1 and to the end states of
       section 11.2. The bench's port scoreboard sets its own copy of the bit
       in every cycle with verdict_valid and verdict_data[193] high and
       accepts either value inside the window around t0 (plan section 14.5).
     - Bench run stale_seen, STATUS reads during a hold before and after a
       clear.
   * - DR-31
     - The stale_seen run did not pin the rule. A design that sets the bit on
       acceptance passed it, an ECO in which bit 17 also clears REFUSED passed
       the 0x0002_0000 write whenever REFUSED was 0, and no case tested the
       window around t0.
     - medium
     - The run reads STATUS during a hold before and after a clear, expecting
       1, writes 0x0002_0000 with REFUSED set, expecting REFUSED kept, and
       for a read and for a clear presents one stale verdict only in cycles
       ending before t0 and one first 3 or more core cycles after t0 (plan
       section 14.5).
     - Bench run stale_seen. Unit test ``tb/unit/tve_reg_block_a1_tb.sv``,
       which fails when bit 17 also clears REFUSED or when a clear wins over
       a set.
   * - DR-32
     - The zero_write run sent lengths 0 and 1 only and no opcode 3, so a
       length compare that left out any of bits 1 to 15, or an opcode decode
       that took opcode[0] alone, passed it.
     - medium
     - The run adds in-range writes of length 2^k for k = 0 to 15 and of
       0xFFFF, and zero-length requests of opcodes 0, 2 and 3, each in a group
       of four so that every slice sees every case (plan section 14.5).
     - Bench run zero_write. Unit test
       ``tb/unit/tve_verdict_unit_a1_tb.sv``, which fails with the length
       compare cut to bits 14:0 or the opcode decode cut to opcode[0].
   * - DR-33
     - The cell list of the zero-length check assumed true outputs of the side
       table's read register. Its flops are SDFHx1 with QN only, and length
       bits 2, 4, 6, 7, 10, 12, 13 and 15 have no inverter, so the listed
       tree cannot be wired. The inverters ahead of the two start-page
       registers were to be left with open outputs, but each drives three
       more loads (R09).
     - low
     - The tree starts with NAND2 on QN, 10 NAND2 and 5 NOR2, and the check
       takes 20 cells in all. The ECO cuts only the two registers' D pins
       from those inverters (plan section 14.1).
     - Spare-cell count of the A1 ECO. A1 equivalence of the slice with the
       patched RTL.
   * - DR-34
     - In R09 the spare groups meant for the A1 changes lay far from their
       units, and placement had removed every group's BUFx2 and the slice's
       INVx1, so the A1 cell lists counted on cells that were not there.
     - medium
     - The groups meant for one unit are packed beside it, and every spare gate
       is protected before global placement (plan section 13). Section 14.3
       marks the R09 distances and counts as such.
     - Floorplan check in CI (spare distance). Spare-cell count of the A1
       ECO.
   * - DR-35
     - 2% of the top's 28,000 estimated instances is 560 cells, 17.5 groups of
       32, so a count of 17 groups falls short.
     - low
     - The top needs at least 18 groups, and its count is set from the measured
       instances (plan section 13).
     - Floorplan check in CI (spare share), 4.0% of the top's instances in run
       R10.
   * - DR-36
     - The interface specification, section 11.2, said that a held verdict
       setting the bit in each cycle leaves the same result as setting it
       once, which is false when a clear arrives during the hold. It said
       that the bit stays set when a clear meets a presented verdict, which
       misses a bit at 0 and a 0x02 verdict first presented in the clear's own
       cycle (1 afterwards), and its "after the last clear" left out the
       clear's own cycle.
     - low
     - Reworded: the bit is 1 after a clear during a hold and after a clear
       that meets a presented verdict, and a read shows every verdict
       presented in or after the cycle of the last clear.
     - Unit test ``tb/unit/tve_reg_block_a1_tb.sv``, a set in the cycle of a
       clear with the bit at 0. Bench run stale_seen, a clear during a
       hold.
   * - DR-37
     - The plan gave the slice's verdict queue four entries, while
       ``tve_return_sender`` declares eight.
     - low
     - Plan section 5.6 gives the eight entries and says that at most four are
       held, because verdicts queue only while a four-beat replay token is
       sent.
     - Bench run rekey, which sends replay tokens while verdicts return.
