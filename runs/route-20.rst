Run route-20: reset synchronizer at the centre, wires split at 100 um
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c57b8c8, at eight threads for detailed routing and the ECO. The RTL, the testbench, the estimate files and the margins are route-19's. The flow holds the core reset synchronizer at the centre of the strip through global placement, and every electrical repair, from placement on, splits wires at 100 um (design review C20).

Cause
-----

Route-19 missed the RC check of requirement 6 on its mean, 3.44% against 3%. Its 1,000 worst setup paths were traced on its own databases, stage by stage, on the global-route estimate and on the extraction. The error sits in the wires, not in the cells. On the core reset fanout one 107 um hop of M3 (``net10157``, from ``wire10156`` to ``place6424``) has 3.3 kohm, 7.9 fF to ground and 15.3 fF of coupling, and its wire delay is 57.2 ps extracted against 36.8 ps estimated. The SPEF puts every one of its coupling capacitors on the hop's far node::

    *RES
    5 *42105:14 *42105:16 3337.32
    *CAP
    6 *42105:16 0.00186578
    7 *42105:14 0.00186578
    17 *39408:10 *42105:16 0.00400795
    18 *40431:10 *42105:16 0.00564644
    20 *41413:10 *42105:16 0.00380175

OpenRCX attaches a segment's coupling capacitance to the segment's far node from the driver, while the estimate spreads it along the wire. Of the 1,188 two-pin nets of route-19 with a segment over 800 ohm, 1,158 have the coupling on the far node, for nets running north and south alike. The hop then extracts slower than its estimate by about half its resistance times its coupling capacitance (25 ps on ``net10157``), which grows with the square of the hop's length.

The core reset synchronizer sat beside the reset pin on the north edge, because the placer sees only the bounding box of the reset net, the whole strip wherever the driver sits. Its fanout ran 500 um south in hops of about 100 um to the descriptors of both buffer managers. Of the 1,000 paths, 486 started at the synchronizer, estimated 4.55% low on average, and the other 514 were 2.40% off. The second class with the same cause was long single hops behind repair buffers: on the worst path, ``bb_scs_owed`` to the output buffer of local transmit (-9.72%), a 26 fF hop took 86.4 ps extracted against 45.8 ps estimated. Placement repaired without a wire limit, and the later stages split wires only above 140 um.

The fix is in how those nets are built. The synchronizer is held at the centre of the strip, in the channel of the local-receive pair, through global placement (its two flops ended at x 41.0 um, y 406.4 um and 406.6 um), and every repair splits wires at 100 um, where a hop costs about 20 ps. Repair warns that this is below the length that its own estimate finds fastest::

    [WARNING RSZ-0065] max wire length less than 152u increases wire delays.

The estimate that the warning rests on is the one that puts a long hop too fast, so the limit stands.

Build
-----

The build took 2 hours 51 minutes to the end of the project's checks, with the machine to itself: 6 minutes to the end of scan stitching, 31 for the tree stage, 6 for global routing, 45 for detailed routing with its extraction, 47 for the ECO with its full route, 6 for fill, GDS and views, and 30 for the sign-off and the project's checks. Detailed routing peaked at 26.4 GB and the ECO at 27.5 GB.

Stage slack (setup at SS, hold at FF)::

    timing place ss setup worst 154.0 ps at u_local_buffer.corrected_event$_SDFF_PP0_/D
    timing stitch ss setup worst 68.2 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing cts before repair ss setup worst -43.7 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing cts before repair ff other_hold worst -76.2 ps at u_line_buffer.u_channel_low/bank[2].u_sram.macro/we_in
    [INFO RSZ-0046] Found 2384 endpoints with hold violations.
    timing cts ss setup worst 40.3 ps at u_local_transmit.output_buffer.count[0]$_SDFF_PP0_/D
    timing cts ff leaf_hold worst 12.6 ps at u_line_buffer.descriptor[37].length[0]$_DFF_P_/SI
    timing cts ff other_hold worst 12.1 ps at u_line_buffer.u_channel_high/read_data[26]$_DFFE_PP_/SI
    hold buffers cts 4912
    timing global_route before repair ss setup worst 38.3 ps at u_local_transmit.output_buffer.count[0]$_SDFF_PP0_/D
    [INFO RSZ-0046] Found 211 endpoints with hold violations.
    timing global_route ss setup worst 43.5 ps at u_local_receive.input_buffer.entries[60]$_DFFE_PP_/D
    timing global_route ff leaf_hold worst 12.6 ps at u_line_buffer.descriptor[37].length[0]$_DFF_P_/SI
    timing global_route ff other_hold worst 26.0 ps at u_local_buffer.descriptor[34].length[4]$_DFF_P_/D
    hold buffers global_route 5106
    detailed route: 0 violations
    timing detail_route ss setup worst 34.4 ps at u_local_buffer.head_info[4]$_SDFFE_PP0P_/D
    timing detail_route ff leaf_hold worst 9.8 ps at u_line_receive.output_entry[174]$_DFFE_PP_/SI
    timing detail_route ff other_hold worst -2.4 ps at u_local_transmit.outstanding[0]$_SDFF_PP0_/SI

Unlike route-18 and route-19, the tree stage held its own setup margin (40.3 ps against 40) and its first hold pass did not stop with RSZ-0064. Neither change was traced to its cause.

The tree stage's worst path before repair, ``transport_codeword[31]`` to ``uncorrectable_event`` in the line-receive buffer, is launched 679.7 ps and captured 565.0 ps after the clock edge on the tree stage's own database, so it pays 114.7 ps to the clock arrivals that placement, on ideal clocks, does not see. The same endpoint was 68.2 ps at scan stitching, where its output hop now runs through three buffers in place of one. The worst hold loss from global to detailed routing is a scan link between clock leaves, ``u_statistics.counter[8].sum.total[30]`` to ``u_local_transmit.outstanding[0]/SI``, at 28.4 ps on the global routes and -2.4 ps extracted. Its capture clock arrives 472.9 ps after the edge extracted against 439.7 ps estimated, while the launch moved 2.3 ps, so the loss is the error of the clock estimate between leaves.

ECO
---

The ECO repaired 2 slew pins and 14 hold endpoints and moved one clock leaf buffer to its registers (18 cells), reported its timing, and routed the whole block again::

    timing eco repaired ss setup worst 34.4 ps at u_local_buffer.head_info[4]$_SDFFE_PP0P_/D
    timing eco repaired ff hold worst 8.7 ps at u_statistics.counter[6].single.event_registered$_SDFF_PP0_/D
    eco: 18 cells new or changed
    eco: wires of 47810 nets removed
    eco detailed route: 0 violations
    timing eco after ss setup worst 25.7 ps at u_line_buffer.request_codeword[70]$_DFFE_PP_/D
    timing eco after ff hold worst 7.5 ps at u_statistics.counter[35].single.total[24]$_SDFFE_PP0P_/SI

The new route left no pin over the slew or capacitance limit, so the second round did not run, and it has still not been seen to run on a build.

RC check
--------

The RC check of requirement 6 passes on route-20::

    rc check: 1000 paths compared, 0 not found again in the estimate
    rc check: path delay error mean 2.78% (signed -2.44%), worst -7.88%, 0 paths over 10%
    rc check: arrival error mean 1.02% (signed -0.46%), worst -3.84%
    rc check: mean register clock arrival 659.2 ps extracted, 671.9 ps on the global routes (+12.7)
    rc check: PASS

The synchronizer's paths are 14 of the 1,000 (2.95% on average). The largest class is now 260 paths from the write buffer of local receive into the local-receive buffer, estimated 4.96% low on average. The worst path, ``head_slot[0]`` to ``head_info[1]`` in the local-receive buffer, is -7.88%.

Stage margins
-------------

Route-20 was built with route-19's estimate files and margins, so it is the third run of the table. Losses of ``make stage-margins`` (``MARGIN_RUNS`` = route-18 route-19 route-20)::

    stage         check       margin  worst loss  losses by run (ps)
    place         setup        155.0       197.7  route-18 +128.6, route-19 +134.8, route-20 +197.7
    cts           setup         40.0        21.3  route-18 +21.3, route-19 -7.3, route-20 +2.0
    cts           hold          26.0         0.3  route-18 +0.0, route-19 +0.0, route-20 +0.3
    cts           leaf_hold     10.0         0.0  route-18 +0.0, route-19 +0.0, route-20 +0.0
    global_route  setup         40.0        29.3  route-18 +25.8, route-19 +29.3, route-20 +9.1
    global_route  hold          26.0        28.4  route-18 +17.7, route-19 +15.1, route-20 +28.4
    global_route  leaf_hold     10.0         2.8  route-18 +1.0, route-19 +1.2, route-20 +2.8
    detail_route  setup         15.0         8.7  route-19 +2.4, route-20 +8.7
    detail_route  hold           8.0         1.2  route-19 +0.3, route-20 +1.2
    stage margins: FAIL: place setup: loss 197.7 ps over the margin of 155.0 ps; global_route hold:
    loss 28.4 ps over the margin of 26.0 ps; detail_route setup: 2 runs, at least 3 needed;
    detail_route hold: 2 runs, at least 3 needed

Requirement 7 is missed on route-20. The table holds three full runs for placement, the tree and global routing and two for the detailed route, and two margins do not cover route-20's losses.

The placement loss is taken at one endpoint, ``u_line_buffer.uncorrectable_event``, which had 155.2 ps at placement (156.5 ps in route-19). At placement its worst path starts at ``transport_codeword[61]``, whose output carries 1.2 fF (clock to output 57.5 ps). After scan stitching it starts at ``transport_codeword[51]``, whose output also drives a scan link, 14.5 fF in all (clock to output 130.8 ps at 188 ps of slew), and the endpoint came to 68.2 ps (96.2 ps in route-19, where ``transport_codeword[12]`` carried 12.1 fF). On the tree stage's database the worst launching flop, ``transport_codeword[31]``, is clocked 114.7 ps after the capturing one. Both parts depend on where scan links and clock leaves fall. Which of this run's two changes moved them was not traced.

The global-route hold loss is the scan link between clock leaves described above, whose capture clock came 33.2 ps later extracted than estimated. Route-18 found offsets of -17.3 to +15.9 ps between leaves at FF, and the 26 ps margin was set from them.

Sign-off and project checks
---------------------------

The sign-off gave SIGNOFF PASS, and ``signoff run signoff/penola_fcx.toml --release`` on the same build, in an output folder of its own, passed with the release bars::

    SIGNOFF PASS penola_fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS penola_fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks::

    clock_skew ss: 7882 registers, latency 618.3 to 686.6 ps, mean 658.9 ps, skew 68.3 ps (limit 80)
    clock_skew ff: 7882 registers, latency 416.8 to 475.9 ps, mean 445.8 ps, skew 59.1 ps (limit 80)
    slvt_share: 2453 of 47714 cells are SLVT, 5.1% (limit 32%)
    hold_buffers total       5121    373.3 um2, 5.1% of 7258.6 um2 of standard cells
    scan shift PASS
    reset x-check PASS
    rc check: PASS

Hold buffers by class (``make hold-buffers``): scan inputs 2,447, logic 1,914, macro inputs 350, D pins 231, shared 178, scan enable 1, in all 5,121 (373.3 um2), of which the tree stage placed 4,912, global route 194 and the ECO 15.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-19
     - Route-20
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, func / shift
     - +14.3 / +145.9 ps
     - +25.7 / +142.4 ps
   * - Hold at FF
     - +9.7 ps
     - +7.5 ps
   * - Skew at SS / FF
     - 69.2 / 58.2 ps
     - 68.3 / 59.1 ps
   * - Worst signal slew at SS
     - 284.9 ps
     - 272.4 ps
   * - Earliest core port register at SS
     - 27.2 ps ahead of the mean
     - 36.1 ps ahead
   * - Clock-pin slew at TT
     - 38.4 ps
     - 26.5 ps
   * - Power at TT / IR drop on VDD (estimates)
     - 67.7 mW / 1.39%
     - 67.9 mW / 1.44%
   * - Hold buffers
     - 4,348, 317.0 um2
     - 5,121, 373.3 um2
   * - Cells / design area
     - 46,636 / 34,262 um2
     - 47,714 / 34,354 um2
   * - SLVT share
     - 5.4%
     - 5.1%
   * - Wire length
     - 426,330 um
     - 411,490 um
   * - RC check mean / worst
     - 3.44% / -9.72%
     - 2.78% / -7.88% (limits 3% / 10%)

Route-20 has 1,078 more cells than route-19, of which 773 are hold buffers. The cause of the extra hold buffers was not traced.

What was not checked: the remaining error classes of the RC check were traced on one path each. The largest, from the write buffer of local receive into the local-receive buffer, is a capacitance error rather than a long hop. On ``entries[80]`` to ``store_length[1]`` the loads of weak gates (INVx1, OR5x1, OR3x1) are 13.1, 9.9 and 6.2 fF extracted against 10.2, 7.3 and 4.7 fF estimated, about 28% more, while the wire delays differ by at most 3 ps.
