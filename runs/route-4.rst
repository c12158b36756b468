Run route-4: clean build to GDS and the first whole sign-off run
================================================================

``make signoff`` from a clean checkout of commit f04f4c3, the first build with scan chains by column, repair at stitching, the ECO stage and the crossing entries. The RTL is the one before the freeze and the per-layer RC the platform's starting set. The flow reached GDS and the hand-off views, and the sign-off ran in full in both modes at SS, TT and FF in 32 minutes at eight cores.

Stage slack from the stage reports (setup at SS, hold at FF, flow parasitics)::

    timing place ss setup worst 66.1 ps at u_line_receive.lost_add[9]$_SDFF_PP0_/D
    timing stitch ss setup worst 46.3 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing cts before repair ss setup worst -35.2 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing cts ss setup worst -7.9 ps at u_local_receive.input_buffer.entries[1][9]$_DFFE_PP_/D
    timing cts ff hold worst 11.6 ps at u_line_buffer.request_codeword[65]$_DFFE_PP_/SI
    timing global_route ss setup worst 1.8 ps at u_line_receive.input_entry[0][19]$_DFFE_PP_/D
    timing global_route ff hold worst 24.6 ps at u_line_buffer.descriptor[35].length[2]$_DFF_P_/SI
    detailed route: 0 violations
    timing detail_route ss setup worst -7.1 ps at u_line_receive.input_entry[0][19]$_DFFE_PP_/D
    timing detail_route ff hold worst 9.9 ps at u_line_buffer.u_channel_high/chip_enable[1]$_SDFF_PP0_/SI
    [INFO RSZ-0038] Inserted 23 buffers in 29 nets.
    [INFO RSZ-0099] Repairing 12 out of 12 (100.00%) violating endpoints...
    eco: 25 cells new or changed
    eco detailed route: 0 violations
    timing eco after ss setup worst 5.6 ps at u_local_receive.input_buffer.entries[1][9]$_DFFE_PP_/D
    timing eco after ff hold worst 10.0 ps at u_line_buffer.u_channel_high/chip_enable[1]$_SDFF_PP0_/SI
    final: cell 51941 macro 8 tap 12732 fill 921665
    Design area 34579 um^2 52% utilization.

The sign-off::

    SIGNOFF FAIL penola_fcx (not signed off): 20 passed; failed: gatesim, routing, power, ir, drc; open: rtl, slack, electrical, record
    OPEN  slack  fail setup/func/SS: -0.008249 ns (at least 0), pcs_rx_valid to u_local_receive.input_buffer.entries[1][9]$_DFFE_PP_/D; 17 of 16453 endpoints miss, by 0.08549 ns in all
    OPEN  electrical  fail slew/func/SS: 4 pins over; worst place5394/A 0.3557 ns (at most 0.32), output5835/A 0.335 ns (at most 0.32)
    OPEN  rtl  fail outputs: 3 of 108 outputs differ from the RTL: framer_tx_byte_enable[1..3]
               fail registers: 1813 of 7853 registers' next states differ from the RTL

gatesim, routing, power, ir and drc failed only on their pending rows, which the earlier runs had left and this run cleared: every item of those checks passed. Figures of the passing checks: static drop 1.24% on VDD and 0.73% on VSS (limit 2%), 67.9 mW on the workload at TT, 320.7 mm of wire and no open, short or rule violation, no DRC violation outside the 18 rules that stock blocks also break (56,543 markers, not judged), LVS clean with 277 ports, port registers within 18 ps of the mean clock arrival.

The project's own checks on the final database::

    clock_skew ss: 7913 registers, latency 689.5 to 747.0 ps, mean 727.0 ps, skew 57.5 ps (limit 80)
    clock_skew ff: 7913 registers, latency 472.9 to 529.5 ps, mean 504.1 ps, skew 56.6 ps (limit 80)
    slvt_share: 2161 of 51941 cells are SLVT, 4.2% (limit 32%)

Three findings followed.

The setup miss of 8 ps is on the PCS inputs, whose path to the input skid buffer also carries about ten hold buffers. The ECO had seen +5.6 ps on the same endpoint. The port budgets count from the registers' mean clock arrival, which the SDC finds when it is read, and the ECO read it before extraction, so its reference register was 14 ps early. Read again after the SPEF, the same database times -6.8 ps. The ECO and the tree, global-route and detailed-route stages now read the SDC after their parasitics.

The four slew misses are on nets that the ECO's rerouting lengthened. The ECO repairs with a 10% slew margin on its own extraction and then routes the whole block again, so a net can come out longer than the one it repaired.

The rtl check fails because this build has the RTL before the freeze, whose merged, constant and renumbered registers the check cannot pair. The frozen RTL passes it on its synthesized netlist.

Not run: requirement 6's check (the make target did not exist in this checkout) and the margin table, which needs three full runs (route-2 and route-4 so far).
