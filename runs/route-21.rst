Run route-21: scan links repaired at stitching, clock nets estimated on their global routes
==========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1195612, at eight threads for detailed routing and the ECO. The RTL, the testbench, the estimate files and the margins are route-20's. Scan stitching repairs setup to placement's margin after its electrical repair, and once global routes exist the clock nets below the taps are estimated from them (design review C21).

Cause
-----

Route-20 missed two stage margins of requirement 7: placement to the tree lost 197.7 ps of setup against 155 ps, and global to detailed routing lost 28.4 ps of FF hold outside one clock leaf against 26 ps. Both were traced on route-20's own databases.

The placement loss sits at ``u_line_buffer.uncorrectable_event``, 154.0 ps at placement and 68.2 ps after scan stitching. Stitching connects each link to the output of the flop before it, and its repair splits long wires and mends slew but does not time. The launching flop of the endpoint's worst path drove a 14.5 fF link after stitching, which placement had never seen. Run alone on route-20's stitched database, ``repair_timing -setup`` to placement's margin took the endpoint from 67.1 ps back to 155.2 ps with 25 buffers and 71 resized cells::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   67.094 |   -64000.0 |        0.0 |     58 | u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    final |       0 |      71 |       25 |      0 |     5 |    +0.0% |  155.161 |   -64000.0 |        0.0 |      0 | u_line_buffer.request_codeword\[74\]$_DFFE_PP_/D

The rest of the loss is the tree's. On the tree stage's database the worst launching flop hangs on tap 2, clocked at 679.7 ps at SS, and the capturing flop on tap 4 at 565.0 ps.

The hold loss is the scan link from ``u_statistics.counter[8].sum.total[30]`` to ``u_local_transmit.outstanding[0]/SI``, 28.4 ps on the global-route estimate and -2.4 ps extracted. Along its capture clock the estimate and the extraction agree to the output of ``clkbuf_3_5__f_clock_tap_4_net`` (407.7 and 406.0 ps at FF) and part at the next stage::

    21   77.3   41.7   25.8  407.7 ^ clkbuf_3_5__f_clock_tap_4_net/Y (BUFx16f_ASAP7_75t_L)
    13   13.3   11.5   30.9  438.6 ^ clkbuf_leaf_27_clock_tap_4_net/Y (BUFx16f_ASAP7_75t_L)     estimate
    21   71.7   31.5   20.7  406.0 ^ clkbuf_3_5__f_clock_tap_4_net/Y (BUFx16f_ASAP7_75t_L)
    13   13.6   13.9   65.3  471.3 ^ clkbuf_leaf_27_clock_tap_4_net/Y (BUFx16f_ASAP7_75t_L)     extracted

That net drives 21 leaf buffers. Its routed tree puts 1.0 to 1.4 kohm between the driver and each leaf input (Elmore delay 32 to 34 ps from the SPEF), while the flow estimated every clock net after the tree as a placed wire on M5's values. Compared at the input of every clock buffer, the two widest nets below tap 4 came out up to 22 ps later extracted than estimated at FF (15.2 and 12.6 ps on average over their leaf buffers), those below tap 5 up to 12 ps, and most other core clock nets within 6 ps. The same databases were timed with the clock nets below the taps on their global routes instead, at FF for hold and at SS for setup, against the extraction of the routed database:

.. list-table:: Loss from the global-route estimate to extraction on route-20's databases (ps)
   :header-rows: 1

   * - Clock nets estimated
     - FF hold outside one leaf, worst / 99th percentile
     - FF hold inside one leaf, worst
     - Ports, worst
     - SS setup, worst / 99th percentile
   * - as placed wires (route-20's flow)
     - 30.8 / 12.0
     - 6.0
     - 4.2
     - 66.5 / 43.0
   * - on their global routes
     - 19.5 / 7.6
     - 5.8
     - 2.7
     - 68.8 / 44.3

On their global routes the register clocks at FF come out about 19 ps early on average (the FF values are fitted to hold paths), against 0.7 ps early for placed wires, but the offsets between leaves, which hold between registers sees, are smaller (standard deviation 5.2 against 6.7 ps). Design review C16 had moved the clock nets to placed wires after a port budget on the ``mgmt_clk`` branch lost 45.7 ps on route-17. On route-20's databases the ports lose at most 2.7 ps with the global routes.

Fix
---

Scan stitching repairs setup to ``margin(place,setup)`` after its electrical repair (flow/scan_stitch.tcl), and ``estimate_wires`` leaves the clock nets below the taps on their global routes (flow/load.tcl). The tree stage still balances on placed wires, since it has no global routes then.

The first build of the fix, at commit 23ce786, also repaired the tree stage's relinked scan links to placement's margin, on ideal clocks. It stopped in the tree stage at the first step of that repair::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -354.490 |   -80834.6 |   -17294.9 |    774 | scan_out[19]
    [CRITICAL ODB-0445] No undo_updateField support for type dbTechNonDefaultRule

The repair's journal has no undo for a non-default rule, and the trunk's spacing rule is in place by then. Which change touched the rule was not traced, nor why the scan output started at -354.5 ps on ideal clocks at that point (+224.2 ps on route-20's finished tree-stage database). That repair was taken out (commit 1195612), so the relinked links keep electrical repair only, and route-21 was built again from an empty build folder.

Build
-----

The build took 3 hours 34 minutes to the end of the project's checks, beside short analysis runs of four threads and, during the sign-off, the release sign-off: about 9 minutes to the end of scan stitching, 47 for the tree stage, 5 for global routing, 65 for detailed routing with its extraction, 45 for the ECO with its full route, 5 for fill, GDS and views, and 40 for the sign-off and the project's checks. Detailed routing and the ECO's route peaked at 27.0 and 27.4 GB.

Stage slack (setup at SS, hold at FF)::

    timing place ss setup worst 154.0 ps at u_local_buffer.corrected_event$_SDFF_PP0_/D
    timing stitch ss setup worst 155.2 ps at u_line_buffer.request_codeword[74]$_DFFE_PP_/D
    timing cts before repair ss setup worst 4.2 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing cts before repair ff leaf_hold worst 14.2 ps at u_local_buffer.u_channel_low/write_data[6]$_DFFE_PP_/SI
    timing cts before repair ff other_hold worst -57.3 ps at u_local_buffer.u_channel_low/bank[0].u_sram.macro/wd_in[0]
    timing cts ss setup worst 40.2 ps at u_line_transmit.framer_tx_data[18]$_DFFE_PP_/D
    timing cts ff leaf_hold worst 14.2 ps at u_local_buffer.u_channel_low/write_data[6]$_DFFE_PP_/SI
    timing cts ff other_hold worst 15.7 ps at u_statistics.counter[7].sum.total[8]$_SDFF_PP0_/SI
    hold buffers cts 4575
    timing global_route before repair ss setup worst 37.7 ps at u_local_receive.input_buffer.entries[59]$_DFFE_PP_/D
    timing global_route before repair ff other_hold worst 15.7 ps at u_line_buffer.u_channel_high/read_data[26]$_DFFE_PP_/SI
    timing global_route ss setup worst 40.2 ps at u_line_transmit.framer_tx_data[18]$_DFFE_PP_/D
    timing global_route ff leaf_hold worst 14.2 ps at u_local_buffer.u_channel_low/write_data[6]$_DFFE_PP_/SI
    timing global_route ff other_hold worst 24.6 ps at u_local_buffer.descriptor[22].start[5]$_DFF_P_/SI
    hold buffers global_route 4737
    detailed route: 0 violations
    timing detail_route ss setup worst 12.1 ps at u_line_buffer.request_codeword[74]$_DFFE_PP_/D
    timing detail_route ff leaf_hold worst 12.7 ps at u_line_buffer.descriptor[25].info[5]$_DFF_P_/SI
    timing detail_route ff other_hold worst 11.7 ps at u_line_buffer.u_channel_low/bank[2].u_sram.macro/ce_in

The tree stage's first hold pass reached its margin (26.0 ps) and the second found nothing to do. Legalization and the incremental route after it left the class outside one leaf at 15.7 ps, which the global-route stage repaired with 162 hold buffers to 24.6 ps. The detailed route came out with no FF hold violation before the ECO, where route-20 had -2.4 ps.

On the tree stage's database the worst path into ``uncorrectable_event`` now starts at ``transport_codeword[42]``, clocked at 686.3 ps against 571.2 ps for the capturing flop at SS, and that flop's output carries 13.1 fF (clock to output 121.8 ps), a link that the tree stage ordered by leaf.

ECO
---

The ECO repaired 2 slew pins with 3 buffers, resized 2 cells for setup and moved one clock leaf buffer to its registers (6 cells), found no hold violation, reported its timing, and routed the whole block again::

    timing eco repaired ss setup worst 16.3 ps at u_line_buffer.request_codeword[70]$_DFFE_PP_/D
    timing eco repaired ff hold worst 11.7 ps at u_line_buffer.u_channel_low/bank[2].u_sram.macro/ce_in
    eco: 6 cells new or changed
    eco: wires of 47460 nets removed
    eco detailed route: 0 violations
    timing eco after ss setup worst 6.0 ps at u_line_buffer.request_codeword[70]$_DFFE_PP_/D
    timing eco after ff hold worst 12.2 ps at u_line_buffer.u_channel_low/bank[2].u_sram.macro/ce_in

The new route moved the worst setup endpoint from 16.3 to 6.0 ps, a loss of 10.3 ps against the 15 ps margin. It left no pin over the slew or capacitance limit, so the second round did not run, and it has still not been seen to run on a build.

RC check
--------

The RC check of requirement 6 passes on route-21::

    rc check: 1000 paths compared, 0 not found again in the estimate
    rc check: path delay error mean 2.29% (signed -2.24%), worst -9.53%, 0 paths over 10%
    rc check: arrival error mean 0.69% (signed -0.18%), worst -3.87%
    rc check: mean register clock arrival 660.8 ps extracted, 675.7 ps on the global routes (+14.9)
    rc check: PASS

The largest class is still the write buffer of local receive into the local-receive buffer, 272 paths estimated 3.59% low on average. The worst paths run from ``framer_tx_ready`` to the load enable of the framer output register (-9.53% on ``framer_tx_data[3]``), with 0.47 points left to the 10% limit.

Stage margins
-------------

Route-21 is the first full run with the present flow. Route-18 to route-20 had the same estimate files and margins but a flow without the stitching repair and with the clock nets on placed wires, so they are not counted. ``make stage-margins`` (``MARGIN_RUNS`` = route-21)::

    stage margins: 1 full runs of 16 recorded: route-21
    stage         check       margin  worst loss  losses by run (ps)
    place         setup        155.0       149.8  route-21 +149.8
    cts           setup         40.0         2.5  route-21 +2.5
    cts           hold          26.0         0.0  route-21 +0.0
    cts           leaf_hold     10.0         0.0  route-21 +0.0
    global_route  setup         40.0        28.1  route-21 +28.1
    global_route  hold          26.0        12.9  route-21 +12.9
    global_route  leaf_hold     10.0         1.5  route-21 +1.5
    detail_route  setup         15.0        10.3  route-21 +10.3
    detail_route  hold           8.0        -0.5  route-21 -0.5
    stage margins: FAIL: place setup: 1 runs, at least 3 needed; cts setup: 1 runs, at least 3
    needed; ... detail_route hold: 1 runs, at least 3 needed

Every loss of route-21 lies within its margin. Requirement 7 is still missed, because the table holds one full run against the three that it asks for. The placement loss leaves 5.2 ps of its margin.

Sign-off and project checks
---------------------------

The sign-off gave SIGNOFF PASS, and ``signoff run signoff/penola_fcx.toml --release`` on the same build, in an output folder of its own, passed with the release bars::

    SIGNOFF PASS penola_fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS penola_fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the pending list was keyed to route-21 (commit dc4ccd1), ``make signoff SIGNOFF_FLAGS=--record`` in the same build folder rebuilt nothing and gave SIGNOFF PASS again (28 passed), with the same record.

The project's checks::

    clock_skew ss: 7882 registers, latency 620.0 to 689.4 ps, mean 660.8 ps, skew 69.5 ps (limit 80)
    clock_skew ff: 7882 registers, latency 417.4 to 477.8 ps, mean 447.3 ps, skew 60.4 ps (limit 80)
    slvt_share: 2511 of 47341 cells are SLVT, 5.3% (limit 32%)
    hold_buffers total       4737    345.3 um2, 4.8% of 7232.0 um2 of standard cells
    scan shift PASS
    reset x-check PASS
    rc check: PASS

Hold buffers by class (``make hold-buffers``): scan inputs 2,355, logic 1,755, macro inputs 310, D pins 164, shared 153, in all 4,737 (345.3 um2), of which the tree stage placed 4,575, global route 162 and the ECO none. Route-20 had 5,121.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-20
     - Route-21
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, func / shift
     - +25.7 / +142.4 ps
     - +6.0 / +139.3 ps
   * - Hold at FF
     - +7.5 ps
     - +12.2 ps
   * - Skew at SS / FF
     - 68.3 / 59.1 ps
     - 69.5 / 60.4 ps
   * - Worst signal slew at SS
     - 272.4 ps
     - 265.2 ps
   * - Earliest core port register at SS
     - 36.1 ps ahead of the mean
     - 36.5 ps ahead
   * - Power at TT / IR drop on VDD, VSS (estimates)
     - 67.9 mW / 1.44%, 0.84%
     - 67.9 mW / 1.44%, 0.79%
   * - Cells / design area
     - 47,714 / 34,354 um2
     - 47,341 / 34,328 um2
   * - Hold buffers
     - 5,121, 373.3 um2
     - 4,737, 345.3 um2
   * - SLVT share
     - 5.1%
     - 5.3%
   * - RC check mean / worst
     - 2.78% / -7.88%
     - 2.29% / -9.53%
   * - Placement to tree, setup loss (margin 155)
     - 197.7 ps
     - 149.8 ps
   * - Global to detailed route, FF hold loss outside one leaf (margin 26)
     - 28.4 ps
     - 12.9 ps
   * - ECO repair to new route, setup / hold loss (margins 15 / 8)
     - 8.7 / 1.2 ps
     - 10.3 / -0.5 ps
   * - Worst FF hold extracted before the ECO
     - -2.4 ps
     - +11.7 ps

Not checked
-----------

The tree stage's relinked scan links are not repaired for timing, so part of the placement loss (the 13.1 fF link above) is still a link that placement cannot see. The clock estimate was compared with extraction on route-20's databases and, through the stage losses, on route-21. The change of the tree stage's run time (50 minutes against 31 in route-20) was not traced.
