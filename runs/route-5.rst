Run route-5: clean build at RTL freeze with the fitted RC; a cloned clock gate
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 4cf7203, with flow/eco.tcl of commit 0dc3661 (the SDC read again after extraction) taken in before the ECO stage started. It is the first build of the frozen RTL, the first with the per-layer RC fitted to route-2, and the first with a placement setup margin of 110 ps. The flow reached GDS and the views, and the sign-off ran in full.

Stage slack (setup at SS, hold at FF, flow parasitics)::

    timing place ss setup worst 112.6 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing stitch ss setup worst 65.7 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    balance round 1: target 879.5 ps, branch means 667.4 to 879.5 ps, stage 25.0 ps, 86 branches delayed
    timing cts before repair ss setup worst -38.6 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2005 hold buffers.
    timing cts ss setup worst -10.2 ps at u_local_receive.input_buffer.entries[32]$_DFFE_PP_/D
    timing cts ff hold worst -38.0 ps at u_local_buffer.staging_data[175]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 2502 hold buffers.
    timing global_route ss setup worst -8.9 ps at u_line_receive.input_entry[54]$_DFFE_PP_/D
    timing global_route ff hold worst 24.2 ps at u_line_receive.count_freed[11]$_DFF_P_/SI
    timing detail_route ss setup worst -23.3 ps at u_line_buffer.request_codeword[52]$_DFFE_PP_/D
    timing detail_route ff hold worst 5.5 ps at u_local_buffer.staging_data[108]$_DFFE_PP_/SI
    eco: 87 cells new or changed
    timing eco after ss setup worst -24.6 ps at u_line_buffer.head_start[4]$_SDFFE_PP0P_/D
    timing eco after ff hold worst 0.6 ps at u_local_buffer.head_info[1]$_SDFFE_PP0P_/SI
    final: cell 54451 macro 8 tap 12730 fill 909072
    Design area 34893 um^2 53% utilization.

The sign-off found a fault that no stage had reported::

    FAIL  equiv  fail clocks: 23 of 7957 registers' clocks and edges differ from the synthesised netlist: u_register_bridge.mgmt_address[0], ...
    FAIL  structure  fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": clone_1_u_register_bridge.request_gate.gate.CLK
    FAIL  crossings  fail clocked/func: 23 registers whose clock pin can switch and takes no clock of the SDC: u_register_bridge.mgmt_address[0], ...
    OPEN  gatesim  fail final/test=mgmt_reset: ... BENCH ERROR at 18748.300 ns: register 002 reads 00000000, expected 00001234

repair_timing at the tree stage had cloned the register bridge's request clock gate to share out the load of its enable and left the copy's CLK pin open, so the 23 registers of the held request lost their clock and every register read came back 0. Timing could not show it, because an unclocked register is no endpoint. Gate cloning is now off in every repair, and the tree, global-route and ECO stages stop on any open clock pin (the guard fails on this run's tree database and passes on route-4's).

The fitted RC put the clock wires on the clock nets' own fit, 40.9 ohm/um against 19.3 on M5, and the tree stage then estimated the mean register arrival at 880 ps (701 ps in route-4). Hold repair at the tree stopped short with 2,005 buffers, against 8,492 in route-4, and setup at SS missed by about 9 ps at global route and 25 ps after the ECO, on the SEC-DED request path of the line-receive buffer.

The whole sign-off::

    SIGNOFF FAIL penola_fcx (not signed off): 15 passed; failed: equiv, structure, crossings, routing, drc, clocks, constrained, record; open: gatesim, rtl, power, ir, slack, electrical
    OPEN  slack  fail setup/func/SS: -0.024625 ns (at least 0), u_line_buffer.head_slot[0]$_SDFFE_PP0P_/QN to u_line_buffer.head_start[4]$_SDFFE_PP0P_/D; 12 of 16333 endpoints miss, by 0.1483 ns in all
    OPEN  electrical  fail slew/func/SS: 7 pins over; worst output5259/A 0.4227 ns (at most 0.32), place5067/A 0.4011 ns (at most 0.32)
    FAIL  clocks  fail slew/func/TT: 180.77 ps (at most 60), u_register_bridge.access_write_data[3]$_DFF_P_/CLK; 23 of 7934 pins over
    FAIL  constrained  fail clock/func: 23 register clock pins have no clock: u_register_bridge.mgmt_address[0]$_DFF_P_/CLK, ...

Apart from the cloned gate, whose 23 registers also account for the clocks, constrained, power and IR items (the workload fails on the netlist, so no activity could be taken), the rtl check now pairs every register of the frozen RTL: it fails only on those 23 clocks, with 290 registers undecided behind them, where route-4 had 1,813 registers and 3 outputs differ. routing, drc and record failed only on their pending rows. Hold is met at every corner (+0.6 ps at FF). The worst setup path is now inside the line-receive buffer, where route-4's was on the PCS inputs. Own checks: skew 66.0 ps at SS and 64.7 ps at FF, SLVT 4.1%, four-state reset check passes, scan shift fails on the management chain, which holds the unclocked registers.

The extracted mean register arrival at SS is 782 ps, against 880 ps estimated at the tree stage with the fitted clock wires, so the clock wires went back to M5 (701 ps estimated against 727 ps extracted in route-4). runs/signoff.csv written by this run's --record was not kept, because its figures come from a netlist with unclocked registers.
