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
     - 19.3 (M5)
     - 0.172 (M5)
     - 0.172 (M5)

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

The clock wire first took the clock nets' own fit (40.9 ohm/um, 0.136 fF/um). Route-5, the first build made with it, estimated the tree's mean register arrival at SS at 880 ps at the tree stage against 782 ps extracted, so clock wires went back to M5 (commit 24ab19f) and the file has been unchanged since. Route-5 was built with the fitted clock wire, and route-8, route-12 and route-13 with the file as it stands.

Checks on later builds
----------------------

``make rc-check`` compares the estimate on a build's global routes with the OpenRCX extraction of its detailed route. Route-4 was built with the platform values and was not used in the fit. Route-5, route-8 and route-12 were made with the fitted file.

.. list-table:: 1,000 worst setup paths at SS, estimate against extraction
   :header-rows: 1

   * - Build
     - Extraction
     - Mean (%)
     - Worst (%)
     - Paths over 10%
     - Mean register clock arrival, extracted against global routes (ps)
     - Result
   * - route-2 (fit data)
     - platform vias
     - 1.67
     - +7.85
     - 0
     - not measured
     - pass
   * - route-4
     - platform vias
     - 2.63
     - +8.27
     - 0
     - not measured
     - pass
   * - route-5
     - fitted vias
     - 2.60
     - -10.78
     - 3
     - 780.3 against 806.1
     - fail
   * - route-8
     - fitted vias
     - 3.49
     - -13.06
     - 7
     - 705.7 against 731.9
     - fail
   * - route-12
     - fitted vias
     - 1.74
     - -9.80
     - 0
     - 709.6 against 718.1
     - pass
   * - route-12
     - platform vias
     - 1.48
     - -8.70
     - 0
     - 704.6 against 718.1
     - pass
   * - route-13
     - platform vias
     - 1.74
     - -8.97
     - 0
     - 703.7 against 718.1
     - pass
   * - route-14
     - platform vias
     - 2.38
     - -11.76
     - 1
     - 678.5 against 715.4
     - fail
   * - route-16 (closure build)
     - platform vias
     - 1.84
     - -9.58
     - 0
     - 660.9 against 736.3
     - pass

The misses of route-5 and route-8 are paths through nets of 60 to 100 loads in one cluster (``u_local_buffer.head_slot[1]`` into the head descriptor registers in route-5). The detailed route takes such a net onto M2 and M3 with two to three times the V1 and V2 cuts of its global route and some length on M4, and the extracted slew at its loads came out at about twice the estimate (319 ps against 176 ps at ``_48437_/A`` in route-5). Route-12 is the first build in which repair holds every net to 16 loads (``set_max_fanout`` in the flow constraints), and none of its paths is over 10%. Its worst path, -8.70%, runs from the core reset synchronizer into a descriptor clock gate's enable, a long two-pin net whose extracted capacitance is below the per-micron fit.

Via resistance in extraction
----------------------------

``set_layer_rc -via`` writes the cut resistance into the technology of the database, and OpenRCX takes each via's resistance from there. Every build therefore extracted its own routes with the via values of the file it was made with: the most common resistor values in each SPEF are 17.2 ohm in route-4, 24.7 and 28.7 ohm in route-8 and 63.2 and 92.8 ohm in route-11. The sign-off sets the platform's values (17.2 ohm on V1 to V3) before its own extraction, so its timing was not affected, but the stage timing after routing, the ECO and the RC check compared the estimate with an extraction that carried the fitted vias. Every extraction of the flow now takes the platform's via values first (``flow/kit_vias.tcl``), and route-12 was extracted again with them for the last row above (the worst paths' extracted delay fell by 0.43% on average and 2.4% at most).

The refit to route-4 and route-5
--------------------------------

A second fit took route-4 and route-5 together and scaled groups of values from the worst paths: 0.89 on M2 and M3 resistance, 0.70 on M4 to M7 resistance, 2.36 on V1 and V2 and 1.10 on M4 to M7 capacitance. It met the limits on its own fit data (2.40% and 2.50% mean) but missed on route-11, the first build made with it, at 7.33% mean, 303 paths over 10% and -18.98% worst. The via scale of 2.36 went into route-11's own extraction (63.2 and 92.8 ohm on V1 and V2), which the detailed route's extra cuts multiplied. Extracted again with the route-2 file's vias, route-11 reads 3.00% mean against the route-2 file. The refit was withdrawn and the route-2 file restored (commit 63f9c00).

A third fit was made with every via held at the platform's value, the wire values from a least-squares fit over the nets of route-4, route-5, route-8, route-11 and route-12 (the old builds extracted again with platform vias) and four group scales held to 0.9 to 1.1. On route-12 it read 1.29% mean and -7.75% worst, and fitted without route-12 it read 1.31% and -8.52% there. It was not adopted, because no build was made with it in this round and the stage-margin table rests on builds made with the route-2 file. Its M2 resistance (49 ohm/um against the rules' 29.7) carries the pin access that the fitted vias carry in the route-2 file.

Route-13 is the first build whose own extraction took the platform's vias, and ``make rc-check`` passes on it. Route-2 is the only fit build, so route-4, route-5, route-8, route-12, route-13, route-14 and route-16 are all builds outside the fit.

Route-14 fails the check with the same file: 2.38% mean, within 3%, but one path at -11.76% (``u_line_buffer.staging_head[0]`` to ``request_codeword[54]``, whose repeater nets were extracted up to 36% above their estimate), and the mean register clock arrival 37.0 ps below its estimate, against 14.4 ps in route-13 with nearly the same tree. The trunk's nets keep the layers and lengths of their global routes, but their extracted capacitance moves from build to build (``clock_trunk_4``: 43.1 fF after detailed routing in route-13, 32.5 fF in route-14), which the per-layer fit cannot follow (runs/route-14.rst). The file was not fitted again.

Route-16, the closure build, was made with the same file and passes: 1.84% mean (signed -1.44%), worst -9.58%, no path over 10%. Its trunk and spine nets are routed under twice the spacing (design review C12), so their extracted capacitance no longer moves with the neighbouring signal wires, but the estimate takes no account of the spacing and charges them about 1.6 times their extracted capacitance (257.9 against 164.1 fF over the 19 nets). The mean register clock arrival is therefore 75.4 ps later on the global routes than extracted, against 37.0 ps in route-14. The offset is common to every branch to within about 20 ps at the spine's leaves, and the check's path delays, which count from the launching clock pin, do not include it; the clock arrival itself stays outside the fit. The worst path is -9.58%, within the limit by less than half a percent, and route-14 missed with the same file on one path, so the limit holds on two of the three latest builds (route-13 and route-16).

Route-17 was made with the same file and passes: 1.99% mean (signed -1.70%), worst -7.93%, no path over 10%, and its mean register clock arrival at SS was estimated 11.5 ps late (662.4 against 650.9 ps), since the trunk and spine now have values of their own. Those values (``flow/trunk_rc.tcl``) and the FF scene's values for the data nets (``flow/layer_rc_ff.tcl``) are fitted to route-16's extraction and recorded in run hold-1; they leave the SS values of this file, and so this check, as they were.

Not checked: the checks cover SS setup only and read coupling capacitance as grounded, as ``read_spef`` does by default.
