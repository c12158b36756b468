Run cts-2: tree stage on a trial global route, from route-16's stitched database
================================================================================

The tree stage and the global-route stage of commit b0e9c22 were run by hand on route-16's stitched database, at four threads, to see whether repair after the tree can run on global-route parasitics and what the low hold margins cost before a whole build was started. The run used an earlier FF file, the per-layer values of flow/layer_rc.tcl scaled by 0.55 at FF, in place of the fitted ``flow/layer_rc_ff.tcl`` (scale 0.65 on the hold fit), and the hold margins of 12 ps (tree) and 15 ps (global route).

Stage slack (setup at SS, hold at FF, ps)::

    timing cts before repair ss setup worst -21.1 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing cts before repair ff hold worst -63.2 ps at u_local_buffer.u_channel_high/bank[0].u_sram.macro/wd_in[0]
    [INFO RSZ-0046] Found 1400 endpoints with hold violations.
    timing cts ss setup worst 30.9 ps at u_local_transmit.gap_count[1]$_SDFFE_PP1P_/D
    timing cts ff hold worst 9.6 ps at u_local_buffer.prefetch_data[18]$_DFFE_PP_/SI
    hold buffers cts 2388
    timing global_route before repair ss setup worst 13.5 ps at u_line_buffer.descriptor[21].u_clock_gate.gate/ENA
    timing global_route before repair ff hold worst 4.1 ps at u_control_registers.read_select[2]$_SDFF_PP0_/D
    timing global_route ss setup worst 39.2 ps at u_line_transmit.framer_tx_data[8]$_DFFE_PP_/D
    timing global_route ff hold worst 14.9 ps at u_local_buffer.descriptor[30].start[6]$_DFF_P_/SI
    hold buffers global_route 2922

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16
     - cts-2
   * - Tree to global route, setup / FF hold lost
     - 18.1 / 16.7 ps
     - 17.4 / 5.5 ps
   * - Hold buffers after the tree / after global routing
     - 6,791 / 15,524
     - 2,388 / 2,922
   * - Hold-buffer area after global routing
     - 1,131.7 um2
     - 213.0 um2
   * - Tree stage / global-route stage run time
     - 5 / 65 min
     - 19 / 10 min

By ``make hold-buffers`` classes the 2,922 are 1,453 on scan inputs, 1,021 on logic, 273 at macros, 136 on D pins and 39 shared. Hold repair on global-route parasitics is slower per buffer than on the placement estimate, so the tree stage took 14 minutes for 1,376 buffers, but the global-route stage, which had taken about an hour of hold repair in route-16, took 10 minutes.

The trial route removes the tree stage's largest loss. Its placement estimate of the clock leaves and the long links had parted from the global route by up to 43 ps (runs/hold-1.rst), and the stage now measures what the next stage measures, short of the wires that its own repair changes.

Not checked
-----------

The run stopped after global routing, so its losses to detailed routing were not measured, and its FF values are not the fitted ones. Route-17 is the whole build of the same commit.
