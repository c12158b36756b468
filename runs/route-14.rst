Run route-14: stage margins held to the end of each stage
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 87feafb. Against route-13 it has three changes: hold repair at the tree and at global route keeps the stage's setup margin, the global-route setup margin is 40 ps, and scan stitching puts a buffer on every ``scan_in`` port.

Cause of route-13's global-route loss
-------------------------------------

Route-13 lost 35.6 ps of setup from global to detailed routing, against a margin of 30 ps, at the same endpoint on both sides::

    timing global_route ss setup worst 8.6 ps at u_local_transmit.gap_count[2]$_SDFFE_PP1P_/D
    timing detail_route ss setup worst -27.0 ps at u_local_transmit.gap_count[2]$_SDFFE_PP1P_/D

The path runs from ``pcs_tx_ready`` through three hold buffers, the port buffer and six cells. Read from the global-route and detailed-route path reports of route-13 (SS, ps):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Global route
     - Extracted
     - Change in slack
   * - Launch (mean register arrival)
     - 717.4
     - 703.2
     - +14.2
   * - Data, port to D pin
     - 435.4
     - 468.7
     - -33.3
   * - of which ``place5772`` and the ``OR3x1`` it drives
     - 146.1 (19.6 fF)
     - 172.9 (25.0 fF)
     - -26.8
   * - Capture clock at the register
     - 614.7
     - 598.5
     - -16.2
   * - Setup time
     - 23.3
     - 23.6
     - -0.3

Most of the loss is one net. ``place5772`` (BUFx2 in SLVT) drives three loads 102 um away, and its extracted wire is 23.0 fF and 4.0 kohm against 17.6 fF of wire on the global route, so the slew at the ``OR3x1`` rose from 85 to 111 ps and its delay from 106 to 141 ps. The RC check lists this path among its worst (-7.10%, the gap_count[0] path -8.34%). The clock parts nearly cancel.

The path started global routing's detailed stage at 8.6 ps because hold repair had spent the setup margin. Setup repair ended at +30.9 ps, and hold repair then inserted 5,113 buffers, one of them (``hold21388``, 25 ps) on this path, since ``repair_timing -hold`` keeps only the setup slack that its ``-setup_margin`` gives, and the flow gave none. The tree stage did the same (41.7 ps after setup repair, 2.5 ps after hold repair)::

    final |       0 |      34 |        2 |      0 |     0 |    +0.0% |   30.860 |   -67823.7 |        0.0 |      0 | u_line_transmit.skid_count\[1\]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 5113 hold buffers.
    timing global_route ss setup worst 8.6 ps at u_local_transmit.gap_count[2]$_SDFFE_PP1P_/D

Fix
---

Hold repair at the tree and at global route now runs with ``-setup_margin`` set to the stage's setup margin. The global-route setup margin is 40 ps, which covers route-13's 35.6 ps, the largest loss measured. Stitching now buffers each ``scan_in`` at its port, so the ECO's port-buffer pass finds nothing to do (finding C10).

Run
---

The build reached the views in about 3 hours 10 minutes at the pinned thread counts, beside a local CI run and the route-15 front end, and the sign-off took 26 minutes. Stage slack (setup at SS, hold at FF)::

    timing cts ss setup worst 37.7 ps at u_line_transmit.framer_tx_data[4]$_DFFE_PP_/D
    timing cts ff hold worst 13.9 ps at u_line_receive.counts_word[2]$_DFFE_PP_/SI
    timing global_route before repair ss setup worst 19.0 ps at u_local_transmit.gap_count[1]$_SDFFE_PP1P_/D
    timing global_route ss setup worst 39.2 ps at u_line_receive.input_entry[30]$_DFFE_PP_/D
    timing global_route ff hold worst 28.8 ps at u_local_buffer.descriptor[27].length[5]$_DFF_P_/SI
    timing detail_route ss setup worst 21.0 ps at u_line_receive.input_entry[30]$_DFFE_PP_/D
    timing detail_route ff hold worst -2.9 ps at u_line_buffer.descriptor[16].info[3]$_DFF_P_/SI
    eco: 0 input port buffers added
    eco: 31 cells new or changed
    eco detailed route: 0 violations
    timing eco after ss setup worst 16.3 ps at u_local_buffer.staging_block[1]$_DFFE_PP_/D
    timing eco after ff hold worst 9.5 ps at u_local_buffer.descriptor[21].length[0]$_DFF_P_/SI

The setup margins now hold to the end of each stage, and global to detailed routing lost 18.2 ps of setup against 35.6 ps in route-13. The hold buffers are as many as before (6,791 after the tree and 11,914 after global route, against 6,693 and 11,806), since the tool's own count (RSZ-0032: 5,872 and 2,942) leaves out the buffers inserted before each one that it backs out. The ECO routed the block again in 58 minutes (peak 28.2 GB).

The sign-off::

    SIGNOFF PASS penola_fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three of the project's checks failed::

    clock_skew ss: 7892 registers, latency 630.1 to 716.5 ps, mean 679.8 ps, skew 86.3 ps (limit 80)
    rc check: path delay error mean 2.38% (signed -2.08%), worst -11.76%, 1 paths over 10%
    rc check: mean register clock arrival 678.5 ps extracted, 715.4 ps on the global routes (+37.0)
    global_route  hold  30.0  31.7  (route-14 against the margin it was built with)

The scan shift through all 21 chains, the four-state reset check, the SLVT share (4.0%) and the FF skew (79.2 ps) passed. The layout picture of its final database is runs/route-14.png (``scripts/layout_picture.py`` on its final DEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-13
     - route-14
   * - Sign-off setup at SS / TT / FF (func)
     - +16.8 / +157.3 / +224.1 ps
     - +16.3 / +157.2 / +228.0 ps
   * - Sign-off setup at SS / TT / FF (shift)
     - +223.7 / +412.0 / +507.6 ps
     - +166.8 / +379.1 / +485.5 ps
   * - Sign-off hold at SS / TT / FF (both modes)
     - +36.8 / +19.3 / +8.5 ps
     - +26.7 / +22.3 / +9.5 ps
   * - Setup at the end of the tree / global route
     - 2.5 / 8.6 ps
     - 37.7 / 39.2 ps
   * - Global to detailed routing, setup / FF hold lost
     - 35.6 / 29.0 ps
     - 18.2 / 31.7 ps
   * - Skew at SS / FF (project script)
     - 77.4 / 70.4 ps
     - 86.3 / 79.2 ps
   * - Mean register clock arrival at SS, extracted / global route
     - 703.7 / 718.1 ps
     - 678.5 / 715.4 ps
   * - RC check mean / worst
     - 1.74% / -8.97%
     - 2.38% / -11.76%
   * - Hold buffers, final (``make hold-buffers``)
     - 11,807 (860.7 um2)
     - 11,927 (869.5 um2, 9,064 on SI)
   * - Power at TT / IR drop on VDD (estimates, typical-only SRAM view)
     - 68.1 mW / 1.39%
     - 68.1 mW / 1.38%

Global-route hold loss
----------------------

Global to detailed routing lost 31.7 ps of FF hold, over the 30 ps margin that route-14 was built with. The worst endpoint after detailed routing is the same scan link as in route-13, from ``u_line_buffer.u_channel_high/chip_enable[1]`` to ``u_line_buffer.descriptor[16].info[3]``, which lost 43.3 ps there (+40.4 to -2.9 ps). Read from its FF hold path on the global-route estimate and on the extracted route of route-14 (ps):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Global route
     - Extracted
     - Change in slack
   * - Launch clock at ``chip_enable[1]``, through ``clock_spine_5`` and ``clock_tap_1``
     - 424.0
     - 388.4
     - -35.6
   * - Data, clock to SI (two wire buffers)
     - 86.3
     - 69.4
     - -17.0
   * - Capture clock at ``descriptor[16]``, through ``clock_spine_6`` and its clock gate
     - 489.5
     - 478.4
     - +11.1
   * - Reconvergence credit
     - 32.3
     - 30.6
     - -1.7

Both clocks share the trunk down to ``clock_spine_3``, which the estimate puts about 14 ps late on both. Below it the estimate is wrong in opposite ways on the two branches: the net of ``clock_spine_5`` is estimated at 10.7 fF against 6.2 fF extracted (42.9 against 29.2 ps of stage delay), while ``clock_spine_6`` keeps its capacitance but is extracted 7.7 ps slower. The launching branch is therefore estimated 26 ps later relative to the capturing one than it is once routed, and the scan link's two wire buffers carry nets estimated at nearly twice their extracted capacitance. Hold repair at global route sees slack that the routed block does not have. The fix that this points to is a spine whose wires the estimate predicts, such as spine nets routed on M6 and M7 under a rule of their own, and that was not tried. The margin is 35 ps in the next build instead.

Clock trunk
-----------

The tree stage built nearly the same tree as in route-13 (branch means 697.5 to 737.6 ps estimated at SS, against 697.5 to 736.2 ps), but the extracted tree came out 24 ps faster on the mean and 9 ps wider. The trunk's nets are routed on the layers and lengths of their global routes (``clock_trunk_4``: 185 um of M7 on the global route, 183 um routed), yet their extracted capacitance moves from build to build and from net to net on the same layer: ``clock_trunk_4`` was extracted at 43.1 fF in route-13 and 32.5 fF in route-14, and the net of ``clock_spine_5`` (51 um of M5 and one load) was extracted at 6.2 fF against 10.7 fF estimated, while that of ``clock_spine_6`` (101 um of M5 and two loads) matched its estimate (22.9 against 22.4 fF). A per-layer estimate cannot follow such spread, and the extraction shows its source in the neighbours that each trunk wire is given. In route-13, 26.2 fF of the 38.9 fF of wire on ``clock_trunk_4``'s net was coupling, 11.2 fF of it to one signal net (``net5714``) routed beside the trunk; in route-14 the same net carried 5.9 fF of coupling in all (route SPEF of each build)::

    *D_NET *39066 0.0388654          (route-13, clock_trunk_4_net)
    28 *20948:24 *39066:24 0.00774875
    29 *20948:24 *39066:61 0.00346941

In the SS SPEF of the hand-off views (fF, total with coupling, read by a throwaway script), coupling is most of the capacitance of the long trunk and spine nets, and it moves between two builds of the same tree:

.. list-table::
   :header-rows: 1

   * - Net
     - route-13 total / coupling
     - route-14 total / coupling
   * - ``clock_trunk_3_net``
     - 22.8 / 19.7
     - 17.3 / 13.8
   * - ``clock_trunk_4_net``
     - 39.3 / 27.0
     - 28.8 / 5.6
   * - ``clock_spine_5_net``
     - 4.1 / 0.1
     - 4.1 / 0.1
   * - ``clock_spine_6_net``
     - 16.8 / 12.6
     - 17.5 / 12.8
   * - ``clock_spine_7_net``
     - 18.1 / 13.2
     - 20.1 / 15.0 The same cause moved the skew past its limit, put the mean clock arrival 37 ps from its estimate in the RC check, and left the worst RC path (``staging_head[0]`` to ``request_codeword[54]``, through a chain of four repeaters whose nets were extracted up to 36% above their estimate) at -11.76%. A trunk under a rule of its own (wider spacing on M6 and M7) with its own fitted values was not tried in this session.

Not checked
-----------

No build has been made with the 35 ps global-route hold margin to its end. Route-15, of commit b22e4d1, was stopped after detailed routing to land within the session. The rest of route-14's figures are in runs/signoff.csv of its checkout, which is not committed, since the release build is still route-13.
