Run rc-fit: per-layer RC fitted to extraction of route-2
========================================================

The per-layer RC in ``flow/layer_rc.tcl`` was fitted to the route-2 database (commit 5b36133). The global-routed database ``build/route/global.odb`` gave the global-route guides, and ``build/route/route.spef``, the OpenRCX extraction of ``build/route/route.odb`` written by the detailed-route stage, gave the extracted parasitics. Both were copied to ``build/rcfit/`` and read from there with ``make -f flow/rc.mk rc-fit`` and then ``rc-check``, the copies being passed in ``RC_GLOBAL_DB``, ``RC_ROUTED_DB`` and ``RC_SPEF``. Every figure below is at SS with the flow constraints.

The fit has two steps. First, each layer's length in the estimate is measured net by net with a unit capacitance on that layer alone, so the fit uses exactly the lengths that ``estimate_parasitics -global_routing`` sees. The extracted total capacitance and resistance of 48,209 signal nets are then fitted by least squares to those lengths and to the V1 and V2 counts. The 2,898 nets of the 1,000 worst setup paths weigh as much as all other nets together. M1 has no length in the estimate (0.007 um over the whole block), so it keeps the platform's figures. V3 and above are too few to fit (8,000 of 260,000 cuts) and keep theirs. Second, every fitted value is multiplied by one scale, chosen from two trial checks (scale 1.00 and 1.10) as the least mean error that keeps every path within 8%. It came out at 1.05.

The fitted resistances come close to the extraction rules' wire resistances (29.7, 31.3, 18.0, 19.0, 11.9 and 12.5 ohm/um on M2 to M7). V1 and V2 come out above the platform's 17 ohm because they also carry the pin access and M1 wiring that the global routes leave out. The scale is needed because net by net the unscaled fit matches total C and R (1% and 4% high on the worst-path nets), yet the estimated tree still gives about 2% less path delay than the extracted network.

.. list-table:: Layer values, platform against fitted (route-2, scale 1.05)
   :header-rows: 1

   * - Layer
     - R before (ohm/um)
     - R after (ohm/um)
     - C before (fF/um)
     - C after (fF/um)
   * - M2
     - 46.2
     - 38.0
     - 0.185
     - 0.129
   * - M3
     - 36.3
     - 33.3
     - 0.154
     - 0.158
   * - M4
     - 20.3
     - 23.2
     - 0.189
     - 0.143
   * - M5
     - 19.3
     - 19.6
     - 0.172
     - 0.167
   * - M6
     - 11.9
     - 11.3
     - 0.176
     - 0.123
   * - M7
     - 12.5
     - 12.9
     - 0.147
     - 0.153
   * - V1 (ohm)
     - 17.2
     - 24.7
     -
     -
   * - V2 (ohm)
     - 17.2
     - 28.7
     -
     -
   * - signal wire
     - 32.3
     - 36.7
     - 0.173
     - 0.149
   * - clock wire
     - 19.3 (M5)
     - 40.9
     - 0.172 (M5)
     - 0.136

``make rc-check`` on the fitted file::

    rc check: 1000 paths compared, 0 not found again in the estimate
    rc check: path delay error mean 1.67% (signed -0.85%), worst +7.85%, 0 paths over 10%
    rc check: arrival error mean 0.88% (signed -0.33%), worst +4.63%
    rc check: PASS

The check takes the 1,000 worst setup paths on the extracted parasitics, one per endpoint, and finds each again on the estimate through the same pins and transitions. Path delay runs from the launching clock pin, or from the input port, to the endpoint. The error is taken against the extracted delay.

.. list-table:: Path delay error over the 1,000 worst setup paths
   :header-rows: 1

   * - RC file
     - Mean (%)
     - Signed mean (%)
     - Worst (%)
     - Paths over 10%
     - Result
   * - platform values
     - 2.76
     - +2.51
     - +10.57
     - 1
     - fail
   * - fit on all nets alike
     - 3.41
     - -3.21
     - -9.31
     - 0
     - fail
   * - worst-path nets weighted, scale 1.00
     - 2.62
     - -2.32
     - -9.18
     - 0
     - pass
   * - worst-path nets weighted, scale 1.10
     - 1.66
     - +0.63
     - +10.56
     - 1
     - fail
   * - worst-path nets weighted, scale 1.05 (delivered)
     - 1.67
     - -0.85
     - +7.85
     - 0
     - pass

The platform values overestimate wire capacitance by 28% over all signal nets and 15% on the worst-path nets, but the path delay is only 2.5% high on average. The one path over the limit is ``scan_in[14]`` to ``u_line_buffer.prefetch_data[2][10]$_DFFE_PP_/SI``. A plain fit over all nets is dominated by short nets, so it lands 3.2% low on the worst paths and misses the mean limit. Two further trials on an earlier weighting of the same fit (worst-path nets counted 20 times) separated the two parameters. Capacitance alone scaled by 1.10 gave 1.71% mean and 8.77% worst, and resistance alone scaled by 1.25 gave 1.48% mean but 10.63% worst. The common scale was kept because it moves the mean as well and holds the worst path further from the limit.

The remaining spread comes from a few long wires that the guides do not follow closely. The worst paths are the buffered scan outputs (``u_line_receive.trailer_index[7]`` to ``scan_out[6]``, +7.9%, and ``u_line_buffer.prefetch_data[2][53]`` to ``scan_out[13]``, -6.7%) and the fan-out of ``u_line_buffer.read_valid`` into ``u_local_transmit.outstanding`` (+6.9%). The estimate from guides cannot see the detours, the pin access or the coupling of the routed wire, and it runs each guide through the centres of its routing tiles.

The check fails as it should on bad inputs. The platform file fails on one path, and the 1.10 trial fails on one path. A missing database, a SPEF older than the routed database, and a SPEF cut short (44,724 of 49,433 drivers left without parasitics) each stop the check with an error.

Not checked: the fitted file has not yet been through a full flow run, so its effect on placement, repair, the clock tree and global routing is not measured. ``build/route/global.odb`` of route-2 was repaired with the platform values, and the check must be run again on the next route. The global routes put 67% of the clock length on M2 and M3, under the clock's own minimum layer (M4), and the clock wire now takes the clock nets' own fit instead of M5. The check covers SS only and reads coupling capacitance as grounded, as ``read_spef`` does by default.

The check was then run with the fitted file on route-4, a later clean build that had been placed and routed with the platform values and was not used in the fit (``make rc-check`` with its databases)::

    rc check: 1000 paths compared, 0 not found again in the estimate
    rc check: path delay error mean 2.63% (signed -1.84%), worst +8.27%, 0 paths over 10%
    rc check: arrival error mean 1.61% (signed -1.40%), worst -4.10%
    rc check: PASS

Route-5 is the first build that places, builds the tree and routes with the fitted file. Its tree stage estimated the mean register clock arrival at SS at 880 ps, against 701 ps in route-4 with the clock wires on M5, because the clock wire now takes the clock nets' own fit.

On route-5, the first build placed and routed with the fitted file, the check fails on three paths::

    rc check: path delay error mean 2.60% (signed -0.55%), worst -10.78%, 3 paths over 10%
    rc check: FAIL: 3 paths over 10%, worst -10.78%

Two run from ``u_local_buffer.head_slot[1]`` through the descriptor select into the head descriptor's length and info registers (-10.8% and -10.1%, both with more than 88 ps of slack), and one from the core reset synchronizer to a descriptor clock gate's enable (+10.2%). The mean stays within 3%. The fit is not redone in this record.
