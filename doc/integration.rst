Integration
===========

penola-fcx is hardened as one flat block in ASAP7 and is placed once for each of the eight ports of the extender. The eight instances share nothing. Each instance has separate clocks, resets, register port, scan ports and supply pins, and no signal runs from one instance to another. The block is a strip of 83.376 um by 813.240 um with its long edges north to south. The PCS pins are on the west edge, the framer pins on the east edge, and the register port, clocks, resets and scan ports on the north edge. The south edge has no pins. The chapter Floorplan and clocking gives the outline, the pin regions and the grid.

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

The block has no hardened block inside it, so it is timed in one piece at its own level, and there is no flat timing across a hierarchy to run here. The chip times the block either through its Liberty views or flat, with the netlist and the SPEF.

Supply
------

The block has one supply domain. Its supply pins are the ``VDD`` and ``VSS`` straps on M9, which run the full length of the strip. The grid below them, down to the cell rails and the macros' supply bars, belongs to the block.

The static IR drop inside the block is held to 2% of the supply on each rail, 14 mV at the typical 0.70 V, measured from the M9 straps with each SRAM macro counted at 3.5 mW. Drops add from level to level. The chip's grid from its supply down to these straps must stay within the chip's limit less these 2%.

Port timing
-----------

The ports are timed with a BUFx2_ASAP7_75t_R driving each input and a load of 5 fF on each output. A stronger driver or a lighter load only helps. A heavier load on an output must be timed again.

The budgets below are the share of each cycle given to the chip outside the block. They count from the mean arrival of the port's clock at the block's registers, not from the clock pin. The chip's partner registers must therefore be clocked in line with the block's registers, which lie behind the block's clock tree. The Liberty view gives the port timing from the clock pins with that insertion delay included, at each corner.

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
     - ``core_clk``
     - 0 to 4 ns
     - 0 to 4 ns
     - ``scan_enable``, ``scan_in``, ``scan_out``

With minimum delays of 0, an input must not change before the mean clock arrival at the block's registers, and an output is held until that arrival and no longer. The PCS and framer interfaces are registered at the boundary in both directions. The ready inputs (``pcs_tx_ready`` and ``framer_tx_ready``) drive only the load enables of their output registers, which fits within the same input budget.

``core_rst_n`` and ``mgmt_rst_n`` reach only the reset synchronizers and are bounded to 1 ns inside the block. They can therefore be driven from any clock domain or asynchronously.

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

The two clocks are asynchronous in function, and the block needs no phase or frequency relation between them. The only crossing between them is the register bridge inside the block. Both pins are at the centre of the north edge. The block's timing allows 30 ps of setup uncertainty and 8 ps of hold uncertainty on each clock, which must cover the jitter of the clocks delivered to its pins. Timing is signed off in both modes at SS, TT and FF.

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

The block has full scan in ``SCAN_CHAINS`` chains (24 planned, fixed at the first synthesis) of at most 500 flops each, with one clock domain in each chain.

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

In mode ``shift`` both shift and capture are timed. With ``scan_mode`` high the reset synchronizers pass the reset pins straight through, so the resets are controlled from the pins during test. In function ``scan_mode`` and ``scan_enable`` must be held at 0, ``scan_in`` is ignored and ``scan_out`` has no meaning.

Line and local link
-------------------

The line-receive buffer holds 48 KB, which keeps full rate (0.8 words per cycle) over about 1.2 km of fiber. Over a longer span frames still flow, but at most about 48 KB per round trip of the fiber (about 5 us per km each way), for example about 0.12 words per cycle over 10 km. The rate is then set by the far end's credit.

Both ends of a wavelength must use the same ``DESCRIPTORS``, because the minimum charge of a frame is derived from it. The value is fixed when the block is first synthesized, and the far end must be a block built with the same value.

The login BB_Credit that the array holds toward the block must be 3 to 6, and ``local_bb_credit`` in the control register must be set to that value (its reset value is 6). Below 3 the array stalls while an R_RDY waits behind an outgoing full-size frame. Above 6 the local-receive buffer cannot keep room for all the frames that the array may send. The BB_Credit that the array grants the block goes into ``array_bb_credit`` (reset value 8).
