Run cts-3: clock nets as placed wires, global-route hold margin of 22 ps, from route-17's stitched database
==========================================================================================================

Route-17 lost 38.5 ps of FF hold from global to detailed routing against its 15 ps margin, because the FF fit, made on the nets of hold paths, also set the clock nets' values at FF and made them up to 48.5 ps early (runs/route-17.rst). The flow now estimates every clock net as a placed wire on the clock wire values, as the tree stage balances them, and the trunk and spine on their own values; the data nets keep the global routes and the FF fit. On route-17's own databases this gives a global-route hold loss of 21.6 ps, and the global-route hold margin was set to 22 ps.

The tree and global-route stages of that flow were run by hand on route-17's stitched database, at four threads::

    timing cts before repair ff hold worst -63.6 ps at u_local_buffer.u_channel_high/bank[0].u_sram.macro/wd_in[0]
    [INFO RSZ-0046] Found 1349 endpoints with hold violations.
    timing cts ss setup worst 35.1 ps at u_line_transmit.skid_count[1]$_SDFF_PP0_/D
    timing cts ff hold worst 9.1 ps at u_line_receive.word[17]$_DFF_P_/D
    hold buffers cts 2396
    timing global_route before repair ss setup worst 13.8 ps at u_line_buffer.descriptor[21].u_clock_gate.gate/ENA
    timing global_route before repair ff hold worst 8.0 ps at u_local_buffer.descriptor[29].info[2]$_DFF_P_/SI
    [INFO RSZ-0046] Found 6603 endpoints with hold violations.
    timing global_route ss setup worst 35.5 ps at u_local_buffer.descriptor[31].u_clock_gate.gate/ENA
    timing global_route ff hold worst 21.8 ps at u_line_receive.pipe_start[2]$_SDFF_PP0_/D
    hold buffers global_route 8685

.. list-table::
   :header-rows: 1

   * - Figure
     - route-16
     - route-17
     - cts-3
   * - Global-route hold margin
     - 35 ps
     - 15 ps
     - 22 ps
   * - Tree to global route, setup / FF hold lost
     - 18.1 / 16.7 ps
     - 25.4 / 4.8 ps
     - 21.3 / 1.1 ps
   * - Hold buffers after global routing
     - 15,524
     - 2,717
     - 8,685 (633.1 um2)
   * - Global-route stage run time
     - 65 min
     - 7 min
     - 41 min

Of the 8,685, 6,716 are on scan inputs, 1,146 on logic, 284 at macros, 159 on D pins and 379 shared. At 22 ps the margin lies above the 14 to 20 ps that the links inside one leaf keep, so they are buffered again, as in route-16. The hold repair also left the setup slack at 35.5 ps, below its 40 ps margin.

So with one hold margin for every endpoint, the margin either covers the loss or lies below the links inside one leaf, and not both: the links inside one leaf lose at most 2.8 ps from global to detailed routing, and a few links between branches of the tree, output ports and D pins lose 18 to 22 ps. Taken as the next attempt: a margin for each stage and endpoint class, each set from the losses of its class.

Not checked
-----------

The run stopped after global routing, so its loss to detailed routing is the prediction on route-17's databases, not a measurement.
