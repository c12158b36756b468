Run route-13: closure build, SIGNOFF PASS
=========================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout. The checkout was brought forward while the build ran, only ever ahead of the stages that read the changed files, so every stage ran on the content of commit 108156e: the tree and global route from 05bce7b, the detailed route from 4351638 and the ECO from 5b567e5, whose files for those stages equal 108156e's. Against route-12 it has the global-route setup and hold margins at 30 ps, the platform's via resistance in every extraction of the flow, a port buffer for every input port in the ECO, and a port lead of 15 ps that left the tree as it was. Its placement, chains and tree are those of route-12. It reached the views in 3 hours 11 minutes, most of it waiting for route-12's ECO to free the memory for the detailed route, and the sign-off took 25 minutes.

Stage slack (setup at SS, hold at FF)::

    timing cts ss setup worst 2.5 ps at u_local_receive.input_buffer.entries[59]$_DFFE_PP_/D
    timing cts ff hold worst 15.2 ps at u_line_receive.crc_type[19]$_DFFE_PP_/SI
    timing global_route before repair ss setup worst -19.8 ps at u_local_receive.input_buffer.entries[59]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 5113 hold buffers.
    timing global_route ss setup worst 8.6 ps at u_local_transmit.gap_count[2]$_SDFFE_PP1P_/D
    timing global_route ff hold worst 29.5 ps at u_line_receive.count_freed[2]$_DFF_P_/D
    timing detail_route ss setup worst -27.0 ps at u_local_transmit.gap_count[2]$_SDFFE_PP1P_/D
    timing detail_route ff hold worst 0.5 ps at u_line_buffer.descriptor[16].info[3]$_DFF_P_/SI
    eco: port buffer scan_in_20_port_buffer on scan_in[20]
    eco: 26 cells new or changed
    eco detailed route: 0 violations
    timing eco after ss setup worst 16.8 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing eco after ff hold worst 6.6 ps at scan_out[20]

Global route had no overflow. The detailed route took 60 minutes and the ECO's full re-route 53 minutes (peak 28.7 GB), both ending with 0 violations. The ECO's setup repair took the detailed route's -27.0 ps to +17.0 ps with one resized cell and two pin swaps, and it added 23 slew buffers and one hold buffer.

The sign-off::

    SIGNOFF PASS penola_fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run on the same build, ``signoff run signoff/penola_fcx.toml --release`` with its own output folder::

    SIGNOFF PASS penola_fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12
     - route-13
   * - Sign-off setup at SS / TT / FF (func)
     - +22.3 / +151.0 / +222.0 ps
     - +16.8 / +157.3 / +224.1 ps
   * - Sign-off setup at SS / TT / FF (shift)
     - +206.6 / +391.2 / +483.7 ps
     - +223.7 / +412.0 / +507.6 ps
   * - Sign-off hold at SS / TT / FF (both modes)
     - +28.0 / +17.8 / +4.1 ps
     - +36.8 / +19.3 / +8.5 ps
   * - Port buffers (sign-off electrical)
     - scan_in[20] without one
     - every port
   * - Skew at SS / FF (project script)
     - 75.7 / 69.1 ps
     - 77.4 / 70.4 ps
   * - Mean register clock arrival at SS / FF (project script)
     - 708.7 / 482.9 ps
     - 704.2 / 478.1 ps
   * - Worst clock-pin slew at TT
     - 55.9 ps
     - 50.3 ps
   * - Hold buffers, final (``make hold-buffers``)
     - 9,063 (660.7 um2)
     - 11,807 (860.7 um2, 8,975 on SI)
   * - Cells, final
     - 50,951
     - 53,701
   * - Power at TT / IR drop (estimates, typical-only SRAM view)
     - 68.1 mW / 1.38%
     - 68.1 mW / 1.39%

The project's checks passed but the stage margins: skew 77.4 ps at SS and 70.4 ps at FF, SLVT 4.0% of cells, the scan shift through all 21 chains, the four-state reset check, and the RC check of requirement 6 on this build, made with the fitted file and extracted at the platform's vias::

    rc check: path delay error mean 1.74% (signed -1.37%), worst -8.97%, 0 paths over 10%
    rc check: mean register clock arrival 703.7 ps extracted, 718.1 ps on the global routes (+14.4)
    rc check: PASS

Other figures: utilization 52.8%, 422.0 mm of wire, die 83.376 x 812.970 um (67,782 um2). The sign-off figures are in runs/signoff.csv, written by ``--record``.

The 30 ps global-route hold margin cost 2,744 hold buffers (5,113 inserted at global route against 2,369 in route-12, 200 um2 and no measurable power at TT) and took the global-route setup slack from 21.3 ps to 8.6 ps. Global to detailed routing then lost 35.6 ps of setup at ``u_local_transmit.gap_count[2]``, a register behind ``pcs_tx_ready``, against the margin of 30 ps, so the stage-margin table fails on that one entry (``make stage-margins`` over route-8, route-12 and route-13)::

    global_route  setup      30.0        35.6  route-8 +20.7, route-12 +26.6, route-13 +35.6
    stage margins: FAIL: global_route setup: loss 35.6 ps over the margin of 30.0 ps

The cause of that loss is traced in the record of route-14. Every other margin covers its loss in all three runs, and the global-route hold margin covers route-13's 29.0 ps.
