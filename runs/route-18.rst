Run route-18: hold margins by endpoint class
============================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit d607842, at eight threads for detailed routing and the ECO. Against the flow of run cts-3 the one change is hold repair by endpoint class at the tree and at global route (design review C17). A scan input whose link starts on a flop of the same clock leaf net repairs to 10 ps of FF hold, and every other endpoint to 26 ps. The first pass keeps the links inside one leaf out with a false path, which is removed before the second pass. Every stage with both corners loaded now reports the worst FF hold of each class.

The build took 2 hours 54 minutes to the end of the project's checks: 37 minutes to the end of the tree stage, 6 for global routing, 49 for detailed routing with its extraction, 48 for the ECO with its full route, 6 for fill, GDS and views, 20 for the sign-off and 8 for the project's checks. The hold-buffer target is met and every margin covered its loss, but the sign-off failed on one slew pin and the RC check on one path.

Stages
------

Stage slack (setup at SS, hold at FF)::

    timing cts before repair ss setup worst -20.2 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing cts before repair ff leaf_hold worst 13.0 ps at u_register_bridge.mgmt_write_data[3]$_DFF_P_/SI
    timing cts before repair ff other_hold worst -63.6 ps at u_local_buffer.u_channel_high/bank[0].u_sram.macro/wd_in[0]
    [INFO RSZ-0046] Found 2354 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0046] Found 18 endpoints with hold violations.
    timing cts ss setup worst 37.3 ps at u_local_receive.input_buffer.entries[26]$_DFFE_PP_/D
    timing cts ff leaf_hold worst 13.0 ps at u_register_bridge.mgmt_write_data[3]$_DFF_P_/SI
    timing cts ff other_hold worst 9.6 ps at u_line_receive.output_entry[251]$_DFFE_PP_/SI
    hold buffers cts 4491
    timing global_route before repair ss setup worst 16.0 ps at u_line_buffer.descriptor[21].u_clock_gate.gate/ENA
    timing global_route before repair ff other_hold worst 9.6 ps at u_line_receive.output_entry[251]$_DFFE_PP_/SI
    [INFO RSZ-0046] Found 246 endpoints with hold violations.
    [INFO RSZ-0033] No hold violations found.
    timing global_route ss setup worst 30.9 ps at u_line_buffer.descriptor[0].u_clock_gate.gate/ENA
    timing global_route ff leaf_hold worst 13.0 ps at u_register_bridge.mgmt_write_data[3]$_DFF_P_/SI
    timing global_route ff other_hold worst 25.3 ps at u_local_transmit.rrdy_received_count[13]$_SDFFE_PP0P_/SI
    hold buffers global_route 4754
    detailed route: 0 violations
    timing detail_route ss setup worst 5.1 ps at u_line_buffer.store_start[5]$_DFFE_PP_/D
    timing detail_route ff leaf_hold worst 12.0 ps at u_register_bridge.mgmt_write_data[2]$_DFF_P_/SI
    timing detail_route ff other_hold worst 7.6 ps at u_line_buffer.descriptor[16].info[3]$_DFF_P_/SI

No link inside one leaf came below 10 ps at any stage, so the second pass buffered none of them. At the tree the first pass stopped with RSZ-0064 and left 240 endpoints of the other class between 9.6 and 26 ps, which the global-route stage repaired (246 endpoints, 263 buffers). The same repair run again by hand on the tree stage's database with its hold buffers removed reached 26.0 ps with 5,148 buffers, so where the stage's own pass stopped early is not known. The setup slack at global route fell from 41.4 ps after setup repair to 30.9 ps after hold repair, legalization and the incremental route.

Hold buffers
------------

``make hold-buffers`` on the final database: 4,755 hold buffers, 346.6 um2, 4.8% of the standard-cell area, against 15,524 (1,131.7 um2) in route-16 and 2,748 (200.3 um2) in route-17. The tree stage inserted 4,491, the global-route stage 263 and the ECO 1.

.. list-table::
   :header-rows: 1

   * - Class (``make hold-buffers``)
     - Route-16
     - Route-17
     - Route-18
   * - scan inputs
     - 11,587
     - 1,330
     - 2,408
   * - logic
     - 1,293
     - 993
     - 1,664
   * - macro inputs
     - 171
     - 264
     - 347
   * - D pins
     - 316
     - 131
     - 214
   * - shared, ports, scan enable
     - 2,157
     - 30
     - 122
   * - total
     - 15,524
     - 2,748
     - 4,755

Traced back to the launching flop on the routed database: 0 of the 6,370 links inside one leaf carry a hold buffer (route-16: 6,170 links, 10,615 buffers; route-17: 74), 1,260 of the 1,560 links between leaves carry 2,630 (route-17: 888 links, 1,289 buffers), and 191 D pins carry 224. The margin of 26 ps on the other class costs more buffers than route-17's 15 ps did on the logic and the links between leaves, and the links inside one leaf lost all of theirs.

Losses
------

.. list-table:: Losses against the margins of the build (ps)
   :header-rows: 1

   * - Stage
     - Setup margin
     - Setup lost
     - Hold margin
     - Hold lost
   * - placement
     - 155
     - 128.6
     - 
     - 
   * - tree
     - 40
     - 21.3
     - 10 inside one leaf, 26 other
     - 0.0 inside one leaf, 0.0 other
   * - global route
     - 40
     - 25.8
     - 10 inside one leaf, 26 other
     - 1.0 inside one leaf, 17.7 other
   * - detailed route and ECO
     - 15
     - 0.6
     - 8
     - -2.5

The losses are those of ``make stage-margins``, from the worst slack of each class at the end of a stage to the next timing. Endpoint by endpoint, on the global routes against the route stage's extraction, the links inside one leaf lost at most 3.3 ps, the links between leaves up to 23.1 ps, the output ports up to 12.8 ps and the D pins up to 29.2 ps. The D pin that lost 29.2 ps (``u_control_registers.early_select[1]``) had 37.6 ps at global route, so it did not set the worst slack of its class. The register clock arrivals at FF still part from their global-route estimate by -17.3 to +15.9 ps from one leaf to another, which is where the links between leaves lose their hold.

ECO
---

The ECO repaired 20 slew pins, one hold endpoint and two setup endpoints on the extracted route, changed 22 cells and routed the whole block again in 45 minutes::

    timing eco before ss setup worst 5.1 ps at u_line_buffer.store_start[5]$_DFFE_PP_/D
    [INFO RSZ-0034] Found 20 slew violations.
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    eco: 22 cells new or changed
    eco: wires of 46692 nets removed
    eco detailed route: 0 violations
    timing eco after ss setup worst 17.4 ps at u_local_transmit.gap_count[2]$_SDFFE_PP1P_/D
    timing eco after ff hold worst 7.4 ps at scan_out[20]

The new route moved nets that the ECO had not touched. The scan link from ``u_line_buffer.u_channel_low/read_select[2]`` to ``u_statistics.counter[4].single.total[22]``, about 100 um long and driven by the flop's QN, came out at 20.6 fF of wire against 13.0 fF in the route stage, and its slew at SS went from 207.0 ps to 329.3 ps::

    Fanout   Cap    Slew   Delay    Time   (route stage)
         2  14.13  190.06  129.50  774.80 ^ u_line_buffer.u_channel_low/read_select[2]$_SDFF_PP0_/QN
                   207.02   31.50  806.30 ^ u_statistics.counter[4].single.total[22]$_SDFFE_PP0P_/SI
    Fanout   Cap    Slew   Delay    Time   (after the ECO)
         2  21.72  293.38  149.25  794.56 ^ u_line_buffer.u_channel_low/read_select[2]$_SDFF_PP0_/QN
                   329.29   56.04  850.60 ^ u_statistics.counter[4].single.total[22]$_SDFFE_PP0P_/SI

Sign-off and project checks
---------------------------

The sign-off took 20 minutes and failed on that pin::

    FAIL  electrical   11 of 13 items passed, 643 s
            fail slew/func/SS: 1 pins over; worst u_statistics.counter[4].single.total[22]$_SDFFE_PP0P_/SI 0.3293 ns (at most 0.32)
    SIGNOFF FAIL penola_fcx (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock skew 60.1 ps at SS and 57.5 ps at FF, SLVT 4.6% (2,143 of 46,641 cells), scan shift through all 21 chains and the four-state reset check passed. The RC check failed on one of the 1,000 paths::

    rc check: path delay error mean 1.59% (signed -0.62%), worst -10.65%, 1 paths over 10%
    rc check: mean register clock arrival 647.9 ps extracted, 658.6 ps on the global routes (+10.6)

The path from ``u_line_buffer.staging_head[0]`` to ``u_line_buffer.request_codeword[54]`` was estimated at 755.8 ps and extracted at 845.8 ps. Most of the difference lies on two nets of one long buffered hop, ``wire14404`` to ``place5636`` and ``place5635`` to the last gate, estimated at 19.2 and 17.8 fF and extracted at 24.9 and 23.7 fF, and the last gate's delay grew from 84.8 to 134.5 ps with the slew at its input. Route-14 missed with the same file in the same way (-11.76%), route-16 and route-17 passed (-9.58% and -7.93%).

.. list-table:: Route-18 against route-16 and route-17
   :header-rows: 1

   * - Figure
     - Route-16
     - Route-17
     - Route-18
   * - Sign-off
     - PASS, 28 checks
     - PASS, 28 checks
     - FAIL, electrical (1 slew pin)
   * - Hold buffers
     - 15,524, 1,131.7 um2
     - 2,748, 200.3 um2
     - 4,755, 346.6 um2
   * - Cells / design area
     - 57,395 / 35,033 um2
     - 44,648 / 34,107 um2
     - 46,641 / 34,252 um2
   * - Setup at SS, func / shift
     - +11.7 / +162.3 ps
     - +12.1 / +186.9 ps
     - +16.8 / +201.2 ps
   * - Hold at FF
     - +6.6 ps
     - +6.5 ps
     - +9.9 ps
   * - Skew at SS / FF
     - 61.3 / 52.3 ps
     - 59.9 / 55.4 ps
     - 60.1 / 57.5 ps
   * - Worst signal slew at SS
     - 313.9 ps
     - 302.8 ps
     - 329.3 ps, over the 320 ps limit
   * - Earliest core port register at SS
     - 34.7 ps ahead
     - 23.4 ps ahead
     - 23.2 ps ahead
   * - Clock-pin slew at TT
     - 49.6 ps
     - 50.2 ps
     - 50.9 ps
   * - Power at TT / IR drop on VDD (estimates)
     - 68.2 mW / 1.40%
     - 67.9 mW / 1.54%
     - 67.9 mW / 1.55%
   * - RC check mean / worst
     - 1.84% / -9.58%
     - 1.99% / -7.93%
     - 1.59% / -10.65%
   * - Run time to the end of the checks
     - 
     - about 2 h 45 min
     - 2 h 54 min

Not checked
-----------

``signoff run --release`` was not run, since the sign-off failed. The stage-margin table has one run with the present files (``MARGIN_RUNS``), and the check fails for fewer than three. Where the tree stage's first hold pass stopped, and why the route moved the scan link's wire by 7.6 fF, were not found.
