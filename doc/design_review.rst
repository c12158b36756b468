Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the requirements and the plan and worked concrete cases through it. The table keeps each fault that held, its severity, the fix that the specification now carries, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames were charged the larger of their blocks and the minimum charge, but credit came back as blocks freed. 33 minimum-size frames at 32 descriptors left 9 blocks of credit with nothing outstanding, and the line direction stopped for good.
     - high
     - The charge travels in the line header and the same charge is returned when the frame leaves the receiver's buffer. Both ends use the same descriptor count.
     - ``test=minimum_frames``; message model
   * - R2
     - The minimum charge 768/DESCRIPTORS truncated, so at 31, 35, 37 or 39 descriptors one frame more than the far end's descriptors fitted the credit.
     - medium
     - The minimum charge is ceil(768/DESCRIPTORS).
     - ``test=minimum_frames`` (assertion: outstanding frames never above DESCRIPTORS)
   * - R3
     - With login BB_Credit 7 the R_RDY room rule needed 238 free blocks after a 34-block frame was stored, so the R_RDY waited about 540 cycles and throughput fell to about 0.70 words per cycle.
     - high
     - Room for BB_Credit more full-size frames beyond the one stored, so the login BB_Credit is 3 to 6. Space is freed block by block as a frame leaves.
     - ``test=rrdy_latency``, ``test=workload``
   * - R4
     - A registered ready on ``pcs_tx`` and ``framer_tx`` told the sender a cycle late, so it either lost a word or sent at 0.5 words per cycle.
     - medium
     - Ready drives only the output register's load enable, with a two-entry skid buffer in front.
     - ``test=workload`` (random ready low, every word checked)
   * - R5
     - Six register stages on the R_RDY path left no slack, so one cycle of ``pcs_tx_ready`` low gave 7 cycles.
     - medium
     - Five stages, with frame end, room check and R_RDY request merged.
     - ``test=rrdy_latency``
   * - R6
     - A core reset at one end restarted its sequence and cumulative counts at zero and its credit at 768, so it overran the far end or the far end freed a wrong charge.
     - high
     - Restart handshake before frames flow again (chapter Line protocol).
     - ``test=core_reset``; message model
   * - R7
     - Nothing protected the line header, so one bit error in the freed count added 512 blocks of credit.
     - high
     - Header CRC. A failed header is dropped with its frame. Returns above the outstanding charge and gaps above DESCRIPTORS are rejected and counted.
     - ``test=line_errors``; message model
   * - R8
     - A synchronous reset behind a closed clock gate never reached the gated flops, so a gate simulation from a random start left descriptors valid.
     - medium
     - Clock gates are forced open in reset, and the minimum reset length includes two open cycles.
     - sign-off gate simulation from random starts and all ones; four-state reset run
   * - R9
     - ``scan_enable`` held constant in both modes was never timed, and an ICG with its test enable at 1 left shift timing blind.
     - medium
     - In shift only ``scan_mode`` is held. ``scan_enable`` has an input delay on the shift clock.
     - sign-off timing and constrained checks in mode ``shift``
   * - R10
     - The timing table used 50 ps clock to Q and 25 ps setup, below every kit flop at SS.
     - low
     - Table corrected to the kit's figures.
     - placed timing at SS
   * - S1
     - A core reset cleared the R_RDYs owed to the array, which then had no credit and never reached its next BB_SCs, so the local link hung. The block had also lost its count of the array's free buffers.
     - high
     - After every core reset the block completes a link reset (LR and LRR) with the array before frames flow, so both ends reload their login credit.
     - ``test=core_reset``
   * - S2
     - Crossed or repeated restarts granted far-end credit twice, so up to 1,068 blocks could be outstanding against 768.
     - high
     - A reset end stays silent for two keep-alive intervals, so no message from before the reset is still on the line, and a transmit side takes credit only once, from the first acknowledge that reaches it while synchronising (chapter Line protocol). The message model showed that numbered restarts alone still fail when both ends reset with a duplicate restart on the line.
     - ``test=far_end_restart``; message model
   * - S3
     - A frame cut short on the line was charged from its received length, so each such frame leaked up to 10 blocks of credit for good.
     - high
     - The charge travels in the header, is kept in the descriptor, and is returned whole whatever length arrives, at once if the frame is discarded.
     - ``test=line_errors``; message model
   * - S4
     - Fill words queued in the transmit skid buffer delayed an R_RDY to 7 or 8 cycles when the PCS took about 0.8 words per cycle.
     - medium
     - Fill words are made at the output register only when the skid buffer is empty and nothing else waits.
     - ``test=rrdy_latency``
   * - S5
     - Credit messages were sent only when no frame was ready, so a frame waiting for credit stopped the returns for the other direction.
     - high
     - A credit message goes out whenever freed charge waits and no frame can start, including when the next frame lacks credit.
     - ``test=credit_starved``; message model
   * - S6
     - The budget table had no output rows, and the clock trunk from the north edge to the middle was left out of the port paths.
     - medium
     - Port budgets count from the mean clock arrival at the registers, so the trunk's latency is common to both ends of a port path. Output rows are added to the budget table, and the port registers are held within 30 ps of the mean arrival. Finding C4 below corrects the part on the trunk's latency.
     - sign-off timing and clocks checks

Closure findings
----------------

The closure builds found faults in the flow rather than in the plan. Each one changed the flow or the documents as below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tree builder clones a clock gate whose registers lie in two clusters, and left the clone's clock pin open, so 23 registers of the register bridge had no clock (route-5), or stopped the build on the open-clock-pin guard (route-7). Gate cloning was already off in every repair.
     - high
     - A core clone gets a gate tap on the nearest spine leaf and a management clone the nearest net of the management tree. Every back-end stage still stops on an open clock pin.
     - runs route-7, route-8 and route-11; sign-off equiv, structure and clocks pass on route-11
   * - C2
     - Synthesis maps every clock gate to ICGx1 in RVT. The register bridge's gate, 250 um from its registers, took 150 ps from clock to gated clock at SS, and the balance padded every other branch to it (mean register arrival 782 ps at SS in route-5).
     - medium
     - Clock gates take the clock buffers' Vt at ICGx5. A gate is left where placement put it, since moved to the centre of two clusters it reached both late (route-10).
     - runs route-8 and route-11 (mean register arrival at SS 705.9 and 678.2 ps)
   * - C3
     - About one hold buffer was inserted for every scan link (14,288 in route-5). Links between flops on different clock leaves carry the skew and derate of two branches, and the stage hold margins exceed the 18 ps that a link inside one leaf has.
     - medium
     - Chains are ordered again by clock leaf after the tree, keeping their flops and ends. The hold margins stay, since they are set from measured losses.
     - runs route-8 and route-11 (``make hold-buffers``: 9,345 and 9,614 against 14,288 in route-5); scan shift check
   * - C4
     - Finding S6 assumed that the trunk's latency cancels in a port path. The timer gives no reconvergence credit between the reference register and the port register, so a PCS input needed 8 to 12 hold buffers, which cost its setup (route-4, -8 ps).
     - medium
     - Registers behind the PCS and framer inputs hang on taps of their own, balanced 15 ps ahead at SS, within the 30 ps that the floorplan chapter allows. Their leaf buffers are moved to their registers before the balance (finding C8).
     - runs route-8, route-11, route-12 and route-13; sign-off clocks check passes on route-13 (earliest port register 40.9 ps ahead)
   * - C5
     - The per-layer RC fitted to one build put 3 of the 1,000 worst setup paths of the next build over 10% (route-5) and 7 in route-8, all through nets of 60 to 100 loads. A refit to two builds with group scales missed by 7.33% on the next build (route-11).
     - medium
     - Repair holds every net to 16 loads (finding C7), and the route-2 file is kept. The refit was withdrawn (RC fit record).
     - ``make rc-check``: route-12 1.48% mean, -8.70% worst, no path over 10%
   * - C6
     - Placement setup lost up to 151 ps to the tree, over its 110 ps margin.
     - low
     - The gate fix above cut the loss to 96.5 ps (route-8), and the margin is set to 155 ps from all measured losses. The global-route setup margin is set from the largest loss of full runs, 40 ps (35.6 ps in route-13). The hold margins were 35 ps (31.7 ps lost in route-14) until findings C13 to C16 changed the estimate; they are now set by endpoint class at the tree and at global route, 10 ps for scan links inside one clock leaf and 26 ps for every other endpoint (finding C17).
     - ``make stage-margins`` over the runs in ``MARGIN_RUNS`` (runs/stage_slack.csv); route-8 to route-16 passed with the earlier margins; route-21 to route-23, the three full runs with the present margins and flow, lie within every margin (the three repeat one another exactly)
   * - C7
     - Nets of 34 to 103 loads in one cluster are routed on M2 and M3 with two to three times the cuts of their global routes. Once extracted their loads reached 400 to 515 ps of slew at SS against the 320 ps limit (24 pins in route-8, 146 in route-11), and they carried the RC check's worst paths.
     - high
     - ``set_max_fanout 16`` in the flow constraints, so every repair splits such nets. Wires are also split at 100 um from placement on (finding C20).
     - runs route-12 and route-13 (11 slew pins over before route-12's ECO, against 53 in route-11); sign-off electrical check passes on route-13
   * - C8
     - The tree builder places the last buffers of a branch on the line of its parent. Port-tap leaf buffers stood on the centre line up to 95 um from registers at the edges, their clock pins reached 77 ps of slew at TT (route-8), and their extracted arrival came out up to 70 ps earlier than the estimate that the balance used (route-11).
     - medium
     - The tree stage moves a leaf buffer more than 15 um from the centre of its registers there before the balance (25 in route-12), and the ECO repeats the move.
     - runs route-12 and route-13; sign-off clocks check passes on route-13 (worst clock pin 50.3 ps at TT)
   * - C9
     - ``set_layer_rc -via`` writes the estimate's via values into the technology that OpenRCX reads, so the flow's own extraction after routing, the ECO and the RC check used the fitted vias (63.2 and 92.8 ohm in route-11) while the sign-off used the platform's 17.2 ohm.
     - medium
     - Every extraction of the flow sets the platform's via values first.
     - RC fit record (route-12 extracted again at platform vias); route-13
   * - C10
     - Stitching joins each ``scan_in`` straight to the first flop of its chain, and repair buffers only long links, so ``scan_in[20]``, whose chain starts beside its port, met logic with no buffer between (route-12; also in route-11, where it was put on the ECO).
     - low
     - Stitching puts a buffer on every ``scan_in`` at its port. The ECO still gives a buffer to any input port that drives anything but buffers, in case repair removed one.
     - runs route-13 (ECO buffer) and route-14 (stitching, 21 buffers, none added by the ECO); sign-off electrical check (port buffers)
   * - C11
     - Hold repair keeps only the setup slack that ``-setup_margin`` gives it, and the flow gave none. At the tree and at global route it spent the setup margin that setup repair had just made (route-13: 41.7 to 2.5 ps at the tree, 30.9 to 8.6 ps at global route), so the stage margins were never held and a port path started detailed routing at 8.6 ps.
     - medium
     - Hold repair runs with the stage's setup margin at the tree and at global route.
     - run route-14 (37.7 ps after the tree, 39.2 ps after global route, 18.2 ps lost to detailed routing; hold buffers as in route-13, 6,791 after the tree and 11,914 after global route against 6,693 and 11,806)
   * - C12
     - The trunk's nets keep the layers and lengths of their global routes, but their extracted capacitance moves between builds and between nets on one layer (``clock_trunk_4`` 43.1 fF in route-13 and 32.5 fF in route-14 after detailed routing), with the signal wires that the router puts beside them (11.2 fF of coupling from one net in route-13). Nearly the same tree gave 77.4 ps of skew at SS in route-13 and 86.3 ps in route-14 (limit 80), and a scan link lost 43 ps of FF hold from global to detailed routing, because its launching branch was estimated 26 ps late relative to its capturing one.
     - high
     - The tree stage puts the trunk and spine nets under twice the spacing on M2 to M7 at the default widths, the tree builder's own rule for the root nets of its trees, so that no signal wire runs on the next track. Raising the global-route hold margin to 35 ps alone had raised the loss with it (route-15). The estimate takes no account of the spacing and puts the mean register arrival 75 ps late, an offset that is now nearly the same on every branch.
     - run route-16 (register clock arrivals at SS spread over 61.7 ps estimated and 60.3 ps extracted, against 65.0 and 87.3 ps in route-14; FF hold lost from global to detailed routing 24.4 ps against the 35 ps margin; skew check 61.3 ps at SS and 52.3 ps at FF, against 86.3 and 79.2 ps; RC check passes)
   * - C13
     - Both hold margins lay above the FF hold slack that most scan links inside one clock leaf keep without a buffer (15 to 20 ps on the global-route estimate), so nearly every link was buffered: route-16 carried 15,524 hold buffers (14.3% of the standard-cell area), 10,615 of them on 6,170 links inside one leaf that lost at most 9.5 ps between stages. The margins had to cover a few links between leaves that lost up to 37.7 ps, through the clock estimate of the tree's branches and data nets estimated well above their extracted capacitance at FF.
     - medium
     - The FF scene gets its own per-layer values, fitted on the nets of the 1,000 worst hold paths and scaled so that no path is estimated more than 8% late (``make hold-fit``), and the trunk and spine get their own R and C (finding C14). Hold repair uses one cell, the allowed buffer with the most delay per area at FF (BUFx2 in RVT, 14.7 ps). Built with hold margins of 12 and 15 ps, route-17 signed off with 2,748 hold buffers, but lost 38.5 ps of FF hold at global route (finding C16). The global-route hold margin is now 22 ps, which covers the loss that route-17's databases give with the clock nets as placed wires and buffers the links inside one leaf again (8,685 at global route). One margin for every endpoint cannot both cover the links that lose 18 to 22 ps and lie below the links inside one leaf, so the margins are now set by endpoint class (finding C17).
     - runs hold-1 (breakdown and predicted losses), cts-2, route-17, cts-3 and route-18 (hold buffers, stage losses)
   * - C14
     - The global-route estimate charges the trunk and spine the signal wires' capacitance per um, although under their spacing rule no wire runs on the next track, so the mean register clock arrival was estimated 75 ps late (route-16), and the port budgets, which count from that mean, moved with it.
     - medium
     - ``make trunk-fit`` fits one R and C per um to the trunk and spine nets of 20 um or more (route-16: 0.106 fF/um against 0.167 fF/um for M5), and every stage after the tree estimates these nets again with them.
     - run hold-1 (route-16: mean arrival estimated 7.9 ps late instead of 75.4 ps); ``make rc-check`` on route-17 (662.4 ps estimated against 650.9 ps extracted, +11.5 ps)
   * - C15
     - The tree stage repaired on the placement estimate, whose clock leaves and long links parted from the global route by up to 43 ps of FF hold (route-16), so its hold margin had to lie above the links inside one leaf as well.
     - medium
     - The tree stage routes the block globally after the balance and repairs on those parasitics, then routes the changed nets again after legalization.
     - runs cts-2 and route-17 (5.5 and 4.8 ps of FF hold lost from the tree to global routing, against 16.7 ps in route-16)
   * - C16
     - ``set_layer_rc`` sets a layer's values for every net on it, so the FF fit made on hold-path nets also set the clock nets at FF, and their arrivals came out of extraction 22.6 ps later than estimated on average. On the ``mgmt_clk`` branch behind the register bridge's cloned clock gate the estimate was 48.5 ps early, and ``scan_out[20]``, whose port budget counts from a register on that branch, went from +21.9 ps at global route to -23.8 ps extracted (route-17).
     - medium
     - After the tree every clock net was estimated as a placed wire on the clock wire values, as the tree stage balances them, and the trunk and spine on their own values. The data nets keep the global routes and the FF fit. Replaced by C21 once global routes exist.
     - route-17's databases (``scan_out[20]`` estimated at -12.1 ps, global-route loss 21.6 ps); run cts-3 to global route; no full build yet
   * - C17
     - With one hold margin for every endpoint, the margin either lay above the FF hold slack that the scan links inside one clock leaf keep without a buffer, and buffered nearly all of them (run cts-3 at 22 ps: 8,685 hold buffers at global route), or lay below the loss of the other endpoints (route-17 at 15 ps: 38.5 ps lost). On route-17's databases the links inside one leaf lose at most 3.3 ps from global to detailed routing and the links between leaves, D pins and ports up to 21.6 ps, through the clock estimate between branches.
     - medium
     - Hold repair at the tree and at global route runs by endpoint class. A scan input whose link starts on a flop of the same leaf net repairs to 10 ps, every other endpoint to 26 ps. The links inside one leaf are kept out of the first pass by a false path, which is removed before the second pass and exists only during the repair. Every stage reports the worst FF hold of both classes, and the margin table judges each class against its own margin.
     - run route-18 (4,754 hold buffers after global routing; global to detailed routing lost 1.0 ps inside one leaf and 17.7 ps elsewhere)
   * - C18
     - After a link reset from the array during a frame to it, with more frames waiting in the line-receive buffer, the block sent the end of frame, nine LRR, one IDLE and the next start of frame. Local transmit counted every fill word toward the six words between frames, and LRR is a primitive sequence, not a primitive signal.
     - medium
     - Only primitive signals count toward the gap: IDLE fill words, R_RDY, BB_SCs and BB_SCr.
     - ``test=bb_credit`` (LR from the array while a frame goes to it; the array model counts only primitive signals between frames)
   * - C19
     - A read of the link status could give a far-end credit and an outstanding charge that do not add up to 768 (credit 20 and charge 714), because the outstanding charge was a register one cycle behind the credit. The same register bounded the return check.
     - low
     - The outstanding charge is 768 less the credit of the same cycle, and the return check also counts a return taken in the cycle before, which is not yet in the credit.
     - ``test=credit_starved`` (100 reads of the link status while returns arrive and frames start)
   * - C20
     - The RC check of route-19 came to a mean error of 3.44% against 3%. OpenRCX puts each routed segment's coupling capacitance on its far node (1,158 of 1,188 two-pin nets with a segment over 800 ohm), so a long hop extracts slower than its estimate. The core reset synchronizer sat beside its pin on the north edge, its fanout ran 500 um south in hops of about 100 um, and those paths were 486 of the 1,000 worst, estimated 4.55% low on average.
     - medium
     - The core reset synchronizer is held at the centre of the strip through global placement. Every electrical repair splits wires at 100 um, from placement on.
     - run route-20 (``make rc-check``: mean 2.78%, worst -7.88%; 14 of the 1,000 paths start at the synchronizer)
   * - C21
     - Route-20 lost 197.7 ps of setup from placement to the tree against a margin of 155 ps, and 28.4 ps of FF hold outside one clock leaf from global to detailed routing against 26 ps. Scan stitching put a 14.5 fF link on the output of a flop that placement had timed without it, and the endpoint went from 154.0 ps at placement to 68.2 ps after stitching. Below two taps of the tree, the clock nets estimated as placed wires came out of extraction up to 22 ps later at their leaf buffers, so one scan link between leaves went from 28.4 ps estimated to -2.4 ps extracted. On route-20's databases hold outside one leaf lost up to 30.8 ps with that estimate and up to 19.5 ps with the clock nets on their global routes, and the port endpoints of C16 lost at most 2.7 ps.
     - medium
     - Scan stitching repairs setup to placement's margin after its electrical repair. Once global routes exist, the clock nets below the taps are estimated from them, and the trunk and spine keep their own values.
     - run route-21 (placement to the tree 149.8 ps against 155; global to detailed routing, FF hold outside one leaf 12.9 ps against 26)
