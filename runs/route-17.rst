Run route-17: the first build with the hold fit, the trunk fit and low hold margins
====================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit b0e9c22, with the ECO stage of commit 5ed424a, which routes the whole block again as before (run eco-2); the later commit changes nothing else that the build reads. Against route-16 the build has five changes, all from the analysis of route-16's databases (run hold-1) and the trial of run cts-2:

* the FF scene's per-layer values fitted on the nets of the 1,000 worst FF hold paths, scaled by 0.65 (``flow/layer_rc_ff.tcl``, route-16 data);
* the trunk and spine nets estimated as placed wires with their own R and C (``flow/trunk_rc.tcl``, route-16 data);
* repair after the tree on a trial global route;
* hold repair with one cell, BUFx2 in RVT, the allowed buffer with the most delay per area at FF;
* hold margins of 12 ps at the tree and 15 ps at global route, against 20 and 35 ps.

Stages
------

Stage slack (setup at SS, hold at FF)::

    timing cts before repair ss setup worst -21.1 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing cts before repair ff hold worst -62.3 ps at u_local_buffer.u_channel_low/bank[0].u_sram.macro/wd_in[0]
    [INFO RSZ-0046] Found 1316 endpoints with hold violations.
    timing cts ss setup worst 35.7 ps at u_local_transmit.gap_count[1]$_SDFFE_PP1P_/D
    timing cts ff hold worst 9.4 ps at u_local_buffer.staging_data[156]$_DFFE_PP_/SI
    hold buffers cts 2251
    timing global_route before repair ss setup worst 10.3 ps at u_line_buffer.descriptor[21].u_clock_gate.gate/ENA
    timing global_route before repair ff hold worst 4.6 ps at u_control_registers.read_select[2]$_SDFF_PP0_/D
    [INFO RSZ-0046] Found 473 endpoints with hold violations.
    timing global_route ss setup worst 44.2 ps at u_line_buffer.descriptor[25].u_clock_gate.gate/ENA
    timing global_route ff hold worst 14.7 ps at u_local_buffer.descriptor[29].info[3]$_DFF_P_/SI
    hold buffers global_route 2717
    detailed route: 0 violations
    timing detail_route ss setup worst 16.5 ps at u_line_buffer.store_start[1]$_DFFE_PP_/D
    timing detail_route ff hold worst -23.8 ps at scan_out[20]
    [INFO RSZ-0046] Found 27 endpoints with hold violations.
    eco: 48 cells new or changed

Hold buffers
------------

The tree stage inserted 2,251 hold buffers, the global-route stage 466 more and the ECO 31, against 6,791, 8,733 and none in route-16. By endpoint, traced back to the launching flop on route-17's global routes (buffers counted on every endpoint behind them):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Route-16: buffered (buffers)
     - Route-17: buffered (buffers)
   * - SI, link inside one leaf (6,370)
     - 6,170 (10,615)
     - 74 (74)
   * - SI, link between leaves (1,560)
     - 1,198 (3,219)
     - 888 (1,289)
   * - SI from a scan-in port (21)
     - 3 (16)
     - 3 (14)
   * - D pins (7,951)
     - 297 (363)
     - 137 (141)

By the classes of ``make hold-buffers`` at global route: 1,314 on scan inputs, 979 on logic, 264 at macros, 131 on D pins and 29 shared (2,717, 198.1 um2). The links inside one leaf kept 14.3 to 35 ps of FF hold on route-17's global routes (median 17.5 ps) and 13.9 ps and more extracted (median 19.1 ps), so at the 15 ps margin nearly all of them went without a buffer.

Losses
------

Against the margins the build was made with (ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Setup lost
     - Hold margin
     - Hold lost
   * - Tree to global route
     - 40
     - 25.4
     - 12
     - 4.8
   * - Global to detailed route
     - 40
     - 27.7
     - 15
     - 38.5

The tree stage now repairs on the parasitics of the next stage, and its hold loss fell from 16.7 ps (route-16) to 4.8 ps. The global-route hold margin was missed by 23.5 ps at one output port, ``scan_out[20]``, the end of the management domain's chain. Its launching flop and the register that the SDC takes as the port's reference (the ``mgmt_clk`` register nearest the mean arrival) sit on different branches of the ``mgmt_clk`` tree, and the reference's branch (the register nearest the mean is ``mgmt_write_data[0]`` on the estimate and ``mgmt_write_data[5]`` extracted, both on that branch), behind a repair buffer (``wire8914``) and the clone of the register bridge's clock gate with 23 loads, was estimated at 99.4 ps at FF and extracted at 147.9 ps::

    Fanout    Cap   Slew  Delay   Time   Description (global route, FF)
         2   16.6    9.7   25.3   59.7 ^ wire8914/Y (BUFx12f_ASAP7_75t_SL)
        23   15.2   23.5   34.3   93.9 ^ clone_1_u_register_bridge.request_gate.gate/GCLK (ICGx5_ASAP7_75t_L)
                   28.7    5.4   99.4 ^ u_register_bridge.mgmt_write_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    Fanout    Cap   Slew  Delay   Time   Description (extracted, FF)
         2   21.6   13.4   52.3   86.3 ^ wire8914/Y (BUFx12f_ASAP7_75t_SL)
        23   16.8   26.4   52.0  138.3 ^ clone_1_u_register_bridge.request_gate.gate/GCLK (ICGx5_ASAP7_75t_L)
                   40.4    9.7  147.9 ^ u_register_bridge.mgmt_write_data[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The FF fit was made on the nets of hold paths, but ``set_layer_rc`` sets the values of a layer for every net on it, so the clock nets at FF were estimated with the hold fit's values too, 0.65 times the fitted ones: on the core clock the register arrivals at FF came out of extraction 22.6 ps later than estimated on average, and on this branch 48.5 ps later. The worst register endpoint after detailed routing, ``u_line_receive.write_malformed`` (D) at -2.9 ps, lay 17.6 ps below the global route's worst, over the margin as well. By endpoint, on route-17's own global routes against its extraction, the links inside one leaf lost at most 2.8 ps, the links between leaves up to 19.2 ps and the D pins up to 18.0 ps.

ECO
---

The ECO found 27 hold endpoints and the slew pins below its margins on the extracted route, added 31 hold buffers (2,748 in all), changed 48 cells, and routed the block again::

    timing eco before ff hold worst -23.8 ps at scan_out[20]
    [INFO RSZ-0046] Found 27 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 31 hold buffers.
    eco: 48 cells new or changed
    eco detailed route: 0 violations
    timing eco after ss setup worst 12.1 ps at u_line_buffer.store_start[1]$_DFFE_PP_/D
    timing eco after ff hold worst 6.5 ps at u_statistics.counter[8].sum.total[7]$_SDFF_PP0_/SI
    hold buffers eco after 2748

With the clock nets estimated as placed wires on the clock wire values (as the tree stage balances them), and the data nets kept on the global routes and the FF fit, route-17's own global routes put ``scan_out[20]`` at -12.1 ps instead of +21.9 ps, and the reading of hold-1 (every endpoint below a margin raised to it, less its own loss against this build's extraction) gives a global-route loss of 21.6 ps at margins of 10 to 25 ps, set by links between leaves and D pins. The flow was changed this way after route-17, with the global-route hold margin at 22 ps (run cts-3).

Sign-off and project checks
---------------------------

The sign-off took 26 minutes::

    SIGNOFF PASS penola_fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project checks in ``make signoff`` (log)::

    clock_skew ss: 7892 registers, latency 622.6 to 682.5 ps, mean 650.1 ps, skew 59.9 ps (limit 80)
    clock_skew ff: 7892 registers, latency 421.1 to 476.5 ps, mean 442.2 ps, skew 55.4 ps (limit 80)
    slvt_share: 2144 of 44648 cells are SLVT, 4.8% (limit 32%)
    hold_buffers total       2748    200.3 um2, 2.9% of 7011.2 um2 of standard cells
    scan shift PASS
    reset x-check PASS
    rc check: path delay error mean 1.99% (signed -1.70%), worst -7.93%, 0 paths over 10%
    rc check: mean register clock arrival 650.9 ps extracted, 662.4 ps on the global routes (+11.5)
    rc check: PASS
    stage margins: FAIL: cts hold: loss 18.0 ps over the margin of 12.0 ps; global_route hold: loss 31.7 ps over the margin of 15.0 ps

The stage-margin line judged the runs then listed in ``MARGIN_RUNS`` (route-8 to route-16), which were built with route-16's files and margins, against route-17's margins. With route-17's own row the table gives the losses above; route-17 is the only full run with its files, and its global-route hold loss is over its margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16
     - route-17
   * - Hold buffers (``make hold-buffers``)
     - 15,524 (1,131.7 um2)
     - 2,748 (200.3 um2)
   * - Cells, routed / design area
     - 57,395 / 35,033 um2
     - 44,648 / 34,107 um2
   * - Sign-off setup at SS / TT / FF (func)
     - +11.7 / +172.7 / +235.9 ps
     - +12.1 / +179.6 / +243.5 ps
   * - Sign-off setup at SS / TT / FF (shift)
     - +162.3 / +378.2 / +480.3 ps
     - +186.9 / +387.2 / +498.7 ps
   * - Sign-off hold at SS / TT / FF (both modes)
     - +39.2 / +20.3 / +6.6 ps
     - +38.4 / +20.2 / +6.5 ps
   * - Skew at SS / FF (project script)
     - 61.3 / 52.3 ps
     - 59.9 / 55.4 ps
   * - Earliest core port register at SS, ahead of the mean (sign-off)
     - 34.7 ps
     - 23.4 ps
   * - Worst signal slew at SS / clock-pin slew at TT (sign-off)
     - 313.9 / 49.6 ps
     - 302.8 / 50.2 ps
   * - Mean register clock arrival at SS, extracted / global route
     - 660.9 / 736.3 ps
     - 650.9 / 662.4 ps
   * - RC check mean / worst
     - 1.84% / -9.58%
     - 1.99% / -7.93%
   * - SLVT share
     - 3.7%
     - 4.8%
   * - Power on the workload at TT / IR drop VDD, VSS (estimates, typical-only SRAM view)
     - 68.2 mW / 1.40%, 0.82%
     - 67.9 mW / 1.54%, 0.79%
   * - Run time to the views / detailed route / ECO
     - 3 h 30 min / 55 / 56 min
     - 2 h 15 min / 45 / 55 min

Nothing that the sign-off or the project checks measure got worse beyond the noise of a new build, but for three figures. The skew at FF rose by 3.1 ps and stays 24.6 ps inside its limit. The IR drop on VDD rose by 0.14 points, at a leaf buffer of ``clock_tap_3`` beside the local-receive pair. The SLVT share rose by 1.1 points because the block has 12,747 fewer cells, with nearly the same number in SLVT (2,144 against 2,136). The earliest port register moved 11.3 ps closer to the mean.

``signoff run signoff/penola_fcx.toml --release`` on this build, in an output folder of its own::

    SIGNOFF PASS penola_fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Route-17 is no release all the same, since requirement 7 does not hold on it.

The layout picture is runs/route-17.png (``scripts/layout_picture.py`` on its final DEF).

Not checked
-----------

The new flow of run cts-3 was not built past global routing, so no build of it has been signed off.
