Run route-6: the SDC read after the parasitics, through global route
====================================================================

``make build/route/global.odb`` on the clean checkout of commit 539c881 that had passed the landing check, to try the stages that now read the SDC after their parasitics before a full run uses them. It has the frozen RTL, the fitted per-layer RC and the placement margin of 110 ps, as route-5 has. The run was stopped at global route by its target, not by a failure.

The tree stage came out as in route-5, whose tree read the SDC before estimating its wires::

    timing cts ss setup worst -10.3 ps at u_line_receive.input_entry[52]$_DFFE_PP_/D
    timing cts ff hold worst -38.0 ps at u_local_buffer.staging_data[175]$_DFFE_PP_/SI

Global route, where the SDC is now read again on the global-route parasitics::

    timing global_route before repair ss setup worst 12.8 ps at u_local_transmit.pcs_tx_data[19]$_DFFE_PP_/D
    timing global_route ss setup worst 3.7 ps at u_line_transmit.framer_tx_data[10]$_DFFE_PP_/D
    timing global_route ff hold worst 24.2 ps at u_line_receive.count_freed[11]$_DFF_P_/SI
    Total          7165276        595261            8.31%             0 /  0 /  0
    Design area 34890 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - After global route
     - route-5 (SDC read before the estimate)
     - route-6 (SDC read after it)
   * - setup at SS before repair
     - +28.8 ps
     - +12.8 ps
   * - setup at SS after repair
     - -8.9 ps
     - +3.7 ps
   * - hold at FF after repair
     - +24.2 ps
     - +24.2 ps

Both stages ran without error, and the reference of the port budgets now moves with the parasitics of each stage. Not run on this build: detailed routing, the ECO, GDS and the sign-off.
