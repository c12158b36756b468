Integration
===========

penola-fcx is hardened as one flat block in ASAP7 and is placed once for each of the eight ports of the extender. The eight instances share nothing. Each instance has separate clocks, resets, register port, scan ports and supply pins, and no signal runs from one instance to another. The block is a strip of 83.376 um by 812.970 um with its long edges north to south. The PCS pins are on the west edge, the framer pins on the east edge, and the register port, clocks, resets and scan ports on the north edge. The south edge has no pins. The chapter Floorplan and clocking gives the outline, the pin regions and the grid.

Figures measured on a build name their run, which is route-16 (commit 9b4426d) throughout this chapter. Route-16 is the closure build of release 1.0, and every figure of a run in this chapter is its own, read from its final database, its hand-off views and its sign-off report. The die height follows the cell area of the synthesis. The pin regions, the strap pitch and the budgets are fixed and do not depend on a run. The main line repairs two faults at the ports of release 1.0 (design review C18 and C19), which change nothing in this chapter but the figures of a build. Its build route-20 (commit c57b8c8) has the same outline width and a die 0.27 um taller (813.240 um), and its figures are in its run record and its own hand-off views.

Outline and keep-outs
---------------------

In route-16 the die is 83.376 um by 812.970 um, with the core 1.08 um inside it on every side. The LEF obstructs M1 to M9 and the Vt layers over the outline, so the chip places no cell and routes no wire over the block. Signals reach the block only at its pins on the west, east and north edges, and the chip must leave routing room up to those edges on M4 (west and east) and M5 (north).

Inside the block each SRAM macro keeps a halo of 2 um free of cells, and no macro enters the band of 12 um along the north edge, which holds the port buffers of the north pins, the management half of the register bridge and the entry of both clocks. These keep-outs are the block's own and need nothing from the chip.

Pins
----

The signal pins are 0.024 um by 0.084 um shapes at the die edge, on M4 on the west and east edges and on M5 on the north edge. Positions below are the pin centres in um from the south-west corner of the die, measured along the edge: y for the west and east pins, x for the north pins. In route-16 the PCS pins lie between y = 403.2 and 409.8 um, the framer pins between y = 402.7 and 410.3 um, the register port between x = 28.4 and 35.7 um, the resets and clocks between x = 41.6 and 43.6 um, and the scan ports between x = 47.8 and 82.6 um. The pin regions themselves are fixed (chapter Floorplan and clocking, section Pins), and a new build may place pins anywhere inside them.

.. include:: pin_table.inc

Hand-off views
--------------

``make views`` builds the hand-off views from the routed block and writes them to ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the full layout, for the chip's DRC, LVS and tape-out
   * - LEF
     - the abstract, with the outline, signal pins on M4 (west and east) and M5 (north), the ``VDD`` and ``VSS`` straps on M9, and the obstructions
   * - Liberty
     - one timing model for each of the corners SS, TT and FF, in mode ``func``
   * - netlist
     - the Verilog netlist of the routed block, scan chains included
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the block's constraints for the modes ``func`` and ``shift``

Signals of the block stay on M2 to M7, and M8 and M9 carry only its grid.

The Liberty views are written by ``flow/views.tcl``, one OpenROAD session for each corner, because with several corners loaded ``write_timing_model`` can give the fast view the slow clock to output. Each session reads the corner's Liberty and the final database, extracts the parasitics with OpenRCX and writes the corner's SPEF, and then writes the model. The constraints are read from copies of the functional SDC with every ``set_driving_cell`` left out. ``write_timing_model`` counts an input's driving cell into every arc, the clock port's included, so a model written with the drivers would carry the driver's delay in every setup, hold and clock-to-output figure. The source latency is set to zero, so the model carries the tree's own insertion delay. The route-16 views were written this way.

The block has no hardened block inside it, so it is timed in one piece at its own level, and there is no flat timing across a hierarchy to run here. The chip times the block either through its Liberty views or flat, with the netlist and the SPEF.

Flow hand-off
-------------

The next block in this kit starts from the flow of this one. Five files carry what the flow learned here, and each was made for this block. The flow on the main line has moved on since route-16, the build that the rest of this chapter describes: the FF fit, the trunk fit, the trial global route at the tree, the hold cell and the hold margins by endpoint class below came after it. Route-17 was built with all but the last, and route-18 to route-20 with all of them (runs/route-17.rst to runs/route-20.rst). Route-20 also holds the core reset synchronizer at the centre of the strip and splits every wire at 100 um, and route-21 also repairs the scan links for setup at stitching and estimates the clock nets below the taps on their global routes.

.. list-table::
   :header-rows: 1
   :widths: 20 28 22 30

   * - File
     - Contents
     - Made from
     - Before a new block relies on it
   * - ``flow/kit_setup.tcl``
     - dont-use, clock, hold and scan cell lists, the hold repair cell (the allowed buffer with the most delay per area at FF), the SLVT cap and the layer limits, written to ``build/kit/``
     - the installed kit, at every build
     - check that the SLVT cap and the layer limits are its own targets
   * - ``flow/layer_rc.tcl``
     - per-layer and per-via R and C, and the placement estimate's signal and clock wires
     - OpenRCX extraction of route-2 (run record ``rc-fit`` in runs/)
     - fit again with ``make rc-fit`` on its own routed builds and pass ``make rc-check`` on a build made with the new file
   * - ``flow/layer_rc_ff.tcl``
     - per-layer and V1, V2 values of the FF scene, for the data nets
     - OpenRCX extraction of route-16, nets of the 1,000 worst FF hold paths (run record ``hold-1``)
     - fit again with ``make hold-fit`` on its own routed builds and measure the global-route hold loss on a build made with the new file
   * - ``flow/trunk_rc.tcl``
     - one R and C per um of the clock trunk and spine, which run under twice the spacing
     - OpenRCX extraction of route-16, its 12 trunk and spine nets of 20 um or more (run record ``hold-1``)
     - fit again with ``make trunk-fit`` once its own trunk is routed, and compare the mean clock arrival of ``make rc-check``
   * - ``flow/margins.tcl``
     - setup and hold margins of each stage, the hold margins by endpoint class (scan links inside one clock leaf, every other endpoint), slew and capacitance margins of repair
     - the stage slack losses in ``runs/stage_slack.csv``
     - record its own stage slack with ``make stage-slack RUN=name`` over at least three full runs and pass ``make stage-margins``

The kit set-up needs no fit. It reads the platform configuration and the Liberty of each Vt, only removes or tightens what the kit offers, and stops when a list comes out empty, so the kit's decks apply unchanged and a kit update shows at the next build. The SLVT cap of 32% and the layers (signals on M2 to M7, clocks on M4 to M7, M8 and M9 for the grid) are this block's targets and are changed there for a block with other targets.

The per-layer RC comes from a least-squares fit of this block's extracted nets to their global-route lengths by layer, with one scale of 1.05 set from the delays of the 1,000 worst setup paths. Its wire values lie near the extraction rules' figures, while V1 and V2 (24.7 and 28.7 ohm against the platform's 17.2) also carry the pin access and the extra cuts that the global routes leave out. The file also writes these via values into the technology, which OpenRCX reads, so every extraction of the flow sets the platform's via values first (``flow/kit_vias.tcl``), as the sign-off does. A fit to a build extracted with its own fitted vias is partly circular. This block holds every net to 16 loads, since its nets of 60 to 100 loads were estimated at about half their extracted slew. OpenRCX puts the coupling capacitance of each routed segment on its far node, while the estimate spreads it along the wire, so a long hop is estimated fast by about half its resistance times its coupling. The flow therefore splits every wire at 100 um (``max_wire_length`` in ``flow/load.tcl``). With that and the core reset synchronizer at the centre of the strip, the mean error came from 3.44% (route-19) to 2.78% (route-20), and it is 2.29% on route-21. A block with another net mix or another tree will see other path errors, so the file is only a starting point until the new block's own fit, made on extraction at the platform's vias, holds the 1,000 worst setup paths within 3% on average and 10% on any path on a build made with it.

The stage margins are this block's measured losses. The placement setup margin covers the loss from placement to the tree before repair, which grows with the insertion delay of the tree and with how far clock gates land from their registers, and every loss moves with the estimate files and the ECO. A new block measures its own losses on builds made with the files in force, and a change of any of them calls for the table to be measured again. Hold repair is given the stage's setup margin as well, because without it the repair spends the setup slack that the margin is meant to keep. The hold margins decide the hold-buffer count. On this block the scan links inside one clock leaf keep 9 ps or more of FF hold without a buffer and lose at most 3.3 ps between stages, while links between branches of the tree, D pins, macro inputs and ports lose up to 18 to 22 ps, because the estimate gets the clock arrival of one leaf against another wrong. Estimated as placed wires, the wide nets below two taps of route-20 came out up to 22 ps late at FF, so the flow estimates the clock nets below the taps on their global routes once these exist, the trunk and spine on values of their own. One margin for both either buffers nearly every link inside a leaf (15,524 hold buffers in route-16 at 35 ps) or lies below the loss of the rest (route-17 at 15 ps lost 38.5 ps), so hold is repaired by endpoint class: 10 ps inside one leaf and 26 ps for the rest. Route-18 to route-20, built that way with the clock nets on placed wires, lost 17.7, 15.1 and 28.4 ps outside one leaf from global to detailed routing, route-20 over the 26 ps margin on one link between leaves. Route-21, with the clock nets on their global routes, lost 1.5 ps inside one leaf and 12.9 ps outside, with 4,737 hold buffers. A new block finds its own classes from its tree and measures each class's loss. Scan stitching repairs its links for setup to placement's margin, so that margin covers what the tree stage adds, its clock arrivals and the links that it orders by leaf (route-21: 149.8 ps against 155). The detailed-route margins are the ECO's, and their loss runs from the ECO's timing after repair to the extraction of its new route (route-21: 10.3 ps of setup, -0.5 ps of hold). Route-21 to route-23 are the full builds with the present files, margins and flow (``MARGIN_RUNS`` in the Makefile), and every loss lies within its margin. The three builds repeat one another exactly, so the table gives no spread of the losses between builds, and a new block measures that spread on its own builds.

Supply and power grid
---------------------

The block has one supply domain. Its supply pins are four ``VDD`` and four ``VSS`` straps on M9, 1.6 um wide, which run north to south from y = 1.071 um to 811.899 um. The grid below them, down to the cell rails and the macros' supply bars, belongs to the block. M8 straps of 1.6 um at a pitch of 21.6 um run east to west under M9 and are not pins.

.. list-table:: Supply pins on M9 in the LEF of route-16
   :header-rows: 1
   :widths: 20 80

   * - Net
     - Strap centres, x (um)
   * - ``VDD``
     - 8.28, 29.88, 51.48, 73.08
   * - ``VSS``
     - 5.08, 26.68, 48.28, 69.88

The static IR drop inside the block is held to 2% of the supply on each rail, 14 mV at the typical 0.70 V, measured from the M9 straps. Drops add from level to level, so the chip's grid from its supply down to these straps must stay within the chip's limit less these 2%. The sign-off measures the block's drop at TT on the workload's activity, with each SRAM macro counted at the power of its typical-only Liberty view plus the stated 3.5 mW. These figures are therefore estimates.

.. list-table:: Power and static IR drop of route-16 at TT (estimates, typical-only SRAM view)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Limit
   * - IR drop on ``VDD``
     - 1.40% (9.80 mV)
     - 2% (14 mV)
   * - IR drop on ``VSS``
     - 0.82% (5.71 mV)
     - 2% (14 mV)
   * - power on the workload
     - 68.2 mW, about 97 mA at 0.70 V
     -
   * - of which the eight macros
     - 50.6 mW (22.6 mW from the Liberty view, 28 mW stated)
     -

The worst drop is beside the local-receive pair, on ``VDD`` at (44.0, 329.1) um between the two macros, and on ``VSS`` at (82.1, 468.2) um near the east edge.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - everything but the register port
   * - ``mgmt_clk``
     - 100 MHz
     - 100 MHz
     - the register port and its half of the register bridge

The two clocks are asynchronous in function. ``mgmt_clk`` needs no phase relation to ``core_clk``, and its period must be at most 20 ns. After a core reset the core half of the register bridge waits a fixed 31 ``core_clk`` cycles for a request that the management half has already acknowledged to fall, and with a slower ``mgmt_clk`` the access can be repeated. The only crossing between them is the register bridge inside the block. Both clock pins are near the centre of the north edge (``core_clk`` at x = 43.644 um and ``mgmt_clk`` at x = 41.820 um in route-16). ``core_clk`` runs down a trunk on the centre line to a root at the middle of the strip and fans out from there, and ``mgmt_clk`` has a small tree in the north band. The block's timing allows 30 ps of setup uncertainty and 8 ps of hold uncertainty on each clock, which must cover the jitter of the clocks delivered to its pins. Timing is signed off in both modes at SS, TT and FF.

.. list-table:: Clock insertion delay of route-16 (ps)
   :header-rows: 1
   :widths: 14 8 18 18 18 24

   * - Clock
     - Corner
     - Pin capacitance (fF)
     - Liberty clock tree path, min to max (rise)
     - Mean arrival at the registers (sign-off)
     - Port registers from the mean, worst (sign-off)
   * - ``core_clk``
     - SS
     - 2.66
     - 553 to 633
     - 615
     - 34.7, over 270 registers
   * - ``core_clk``
     - FF
     - 3.12
     - 381 to 444
     - 418
     - 22.6
   * - ``mgmt_clk``
     - SS
     - 5.78
     - 96 to 225
     - 230
     - 102.3, over 61 registers
   * - ``mgmt_clk``
     - FF
     - 6.69
     - 59 to 166
     - 160
     - 86.1

The mean arrival is the one that the port budgets count from. The sign-off measures it with the constraints' BUFx2 driver on the clock pin, which the Liberty leaves out, and this is why the mean of ``mgmt_clk`` at SS lies above the Liberty's latest path. The port registers must lie within 5% of the period of the mean, 50 ps on ``core_clk`` and 500 ps on ``mgmt_clk``. The tree aims the ``core_clk`` port registers 15 ps ahead of the mean (chapter Floorplan and clocking, section Clocks), and in route-16 the earliest of them is 34.7 ps ahead at SS.

Port timing
-----------

The ports are timed with a BUFx2_ASAP7_75t_R driving each input and a load of 5 fF on each output. A stronger driver or a lighter load only helps. A heavier load on an output must be timed again.

The budgets below are the share of each cycle given to the chip outside the block. They count from the mean arrival of the port's clock at the block's registers, not from the clock pin. The chip's partner registers must therefore be clocked in line with the block's registers, which lie behind the block's clock tree.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Notes
   * - PCS (``pcs_*``)
     - ``core_clk``
     - 0 to 400 ps
     - 0 to 400 ps
     - west edge, middle half
   * - framer (``framer_*``)
     - ``core_clk``
     - 0 to 450 ps
     - 0 to 450 ps
     - east edge, middle half
   * - register port (``reg_*``)
     - ``mgmt_clk``
     - 0 to 4 ns
     - 0 to 4 ns
     - north edge
   * - scan in mode ``shift``
     - ``core_clk``, and ``mgmt_clk`` for the last chain
     - 0 to 4 ns
     - 0 to 4 ns
     - ``scan_enable``, ``scan_in``, ``scan_out``

With minimum delays of 0, an input must not change before the mean clock arrival at the block's registers, and an output is held until that arrival and no longer. The PCS and framer interfaces are registered at the boundary in both directions. The ready inputs (``pcs_tx_ready`` and ``framer_tx_ready``) drive only the load enables of their output registers, which fits within the same input budget.

The Liberty views give the same ports from the clock pins, with the insertion delay included. Setup and hold are counted from the clock edge at the block's pin, and a negative setup means that the data may arrive after that edge. The PCS inputs at SS, for example, must be valid from 183 ps after the edge at ``core_clk`` and held until 417 ps after it.

.. list-table:: Port arcs in the Liberty views of route-16 (ps, outputs into 5 fF)
   :header-rows: 1
   :widths: 24 10 16 16 16 18

   * - Ports
     - Pins
     - Latest setup, SS / FF
     - Longest hold, SS / FF
     - Clock to output, SS
     - Clock to output, FF
   * - PCS inputs
     - 35
     - -183 / -169
     - 417 / 317
     -
     -
   * - framer inputs
     - 40
     - -224 / -190
     - 406 / 311
     -
     -
   * - register port inputs
     - 44
     - 191 / 94
     - 90 / 78
     -
     -
   * - PCS outputs
     - 35
     -
     -
     - 746 to 831
     - 487 to 527
   * - framer outputs
     - 40
     -
     -
     - 710 to 861
     - 463 to 535
   * - register port outputs
     - 33
     -
     -
     - 344 to 628
     - 195 to 435

``core_rst_n`` and ``mgmt_rst_n`` reach only the reset synchronizers and are bounded to 1 ns inside the block. They can therefore be driven from any clock domain or asynchronously, and the Liberty gives them a setup arc only. The scan ports have no arcs in the functional views, since ``scan_mode`` and ``scan_enable`` are held at 0 there, and mode ``shift`` is timed from the netlist, the SPEF and its own SDC.

Resets
------

Both resets are active low. They are asserted asynchronously and released through a synchronizer in their own domain. Their effect ends two to three cycles of that clock after the pin rises. Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - every core register, both buffers, the configuration and the counters
   * - ``mgmt_rst_n``
     - 4 ``mgmt_clk`` cycles
     - the register bridge in both domains
   * - both
     - the longer of the two
     - both effects

While the core is in reset, ``pcs_rx_ready``, ``framer_rx_ready``, ``pcs_tx_valid`` and ``framer_tx_valid`` are low and no transfer takes place. After a core reset the block runs a link reset with the array and a line restart with the far end before frames flow again. The full effect of each reset alone, and the access allowed right after it, are given in the chapter Interface, section Resets.

Register port
-------------

The register port is a four-phase request and acknowledge on ``mgmt_clk``. The master raises ``reg_request`` with ``reg_write``, ``reg_address`` and the write data, and holds them until ``reg_acknowledge`` rises. Read data is valid while ``reg_acknowledge`` is high. The master then lowers ``reg_request`` and the block lowers ``reg_acknowledge``. An access takes about 10 ``mgmt_clk`` cycles. The registers and the protocol are specified in the chapter Interface, section Register port.

Scan
----

The block has full scan in ``SCAN_CHAINS`` = 21 chains of at most 500 flops each, with one clock domain in each chain. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 19 hold the ``core_clk`` flops and chain 20 the ``mgmt_clk`` flops. Both ends of every chain are on the north edge. The six asynchronous flops of the reset synchronizers are left out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 44

   * - Mode
     - ``scan_mode``
     - ``scan_enable``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 1.0 GHz, ``mgmt_clk`` 100 MHz
   * - ``shift``
     - 1
     - shift enable, timed on the shift clock
     - both at 100 MHz

.. list-table:: Scan chains of route-16
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chains
     - Clock
     - Flops in each
     - Ports
   * - 0 to 7
     - ``core_clk``
     - 395
     - ``scan_in[0..7]``, ``scan_out[0..7]``
   * - 8 to 19
     - ``core_clk``
     - 394
     - ``scan_in[8..19]``, ``scan_out[8..19]``
   * - 20
     - ``mgmt_clk``
     - 63
     - ``scan_in[20]``, ``scan_out[20]``

Route-16 stitched 7,951 flops, and a full load takes 395 shift cycles, 3.95 us at 100 MHz. The scan shift check passes through all 21 chains on its final database.

In mode ``shift`` both shift and capture are timed. With ``scan_mode`` high the reset synchronizers pass the reset pins straight through, so the resets are controlled from the pins during test and are held inactive while shifting. In function ``scan_mode`` and ``scan_enable`` must be held at 0, ``scan_in`` is ignored and ``scan_out`` has no meaning.

Line and local link
-------------------

The line-receive buffer holds 48 KB, which keeps full rate (0.8 words per cycle) over about 1.2 km of fiber. Over a longer span frames still flow, but at most about 48 KB per round trip of the fiber (about 5 us per km each way), for example about 0.12 words per cycle over 10 km. The rate is then set by the far end's credit.

Both ends of a wavelength must use the same ``DESCRIPTORS``, because the minimum charge of a frame is derived from it. The value is fixed at 40 with the RTL, and the far end must be a block built with the same value.

The login BB_Credit that the array holds toward the block must be 3 to 6, and ``local_bb_credit`` in the control register must be set to that value (its reset value is 6). Below 3 the array stalls while an R_RDY waits behind an outgoing full-size frame. Above 6 the local-receive buffer cannot keep room for all the frames that the array may send. The BB_Credit that the array grants the block goes into ``array_bb_credit`` (reset value 8).
