Floorplan and clocking
======================

penola-fcx is placed as one flat strip, 83.4 um wide and 813.2 um long, with its long edges running north to south. The PCS interface is on the west edge and the framer interface on the east edge, each in the middle half of its edge, so both streams enter and leave the block at the middle of the strip. The line-receive buffer is split between the two ends of the strip and the local-receive buffer sits at the centre. Every buffer access is set up and finished at the middle, where the four link units, the control of both buffer managers and the SEC-DED logic are placed. The register port, the clocks, the resets and the scan ports are on the north edge.

Outline
-------

The core is sized from the cell area and the macro area at a starting utilization of 50%, macros included, and is ten times as tall as it is wide. For a core area A the width is the square root of A/10, rounded up to the site pitch of 0.054 um, and the height is A divided by the width, rounded up to the row pitch of 0.270 um. Until the first synthesis the cell area is the estimate of 8,000 um2 for about 48,000 cells. The outline is derived again from the first synthesis, with each flop counted at the area of its scan flop because the scan swap comes after the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Quantity
     - Derivation
     - Value
   * - Standard cells
     - estimate before synthesis
     - 8,000 um2
   * - SRAM macros
     - 8 x 20.33 um x 166.6 um
     - 27,096 um2
   * - Core area
     - (8,000 + 27,096) / 0.50
     - 70,192 um2
   * - Core width
     - square root of 70,192 / 10, on the site grid
     - 83.81 um
   * - Core height
     - 70,192 / 83.81, on the row grid
     - 837.54 um
   * - Die
     - core with a margin of 1.08 um on each side
     - 85.97 um x 839.70 um

The first synthesis at 40 descriptors gave 5,838 um2 of cells with the scan flops counted (run place-1). That is just under the floor below, so the macros set the width: the core is 81.216 um by 811.080 um and the die 83.376 um by 813.240 um, 9.75:1. The macro positions and channel widths in the rest of this chapter were derived for the estimate and are about 1 um narrower and 26 um shorter in the built strip, which the placement script recomputes from the same rules.

The width has a floor of 81.21 um, which holds three macros and two channels of 10 um with four sites to spare. At 10:1 the floor is reached at a core area of about 65,900 um2. If the first synthesis gives less than about 5,900 um2 of cells, the macros set the width and the strip becomes shorter than 10:1.

Outside the macros and the north band about 42,100 um2 of core remain, of which the cells take about a fifth. The rest is left for the repeaters of the long hops and for routing in the channels and at the middle.

Macro placement
---------------

The eight macros are fakeram7_2048x39. Each is 20.33 um wide and 166.6 um tall and has its signal pins on M4 along its west edge in orientation R0. Read data occupies the lower 68 um of that edge, write data the next 68 um, and address, enables and clock the top 26 um (140.6 um to 164.7 um). Wires cross a macro on M5 and above, since M1 to M4 are blocked over its whole area.

The line-receive buffer is split by slice, not by bank. The north end holds the low slices of banks 0, 1 and 2 and the south end holds their high slices. Each end has three macros side by side. Banks 0 and 1 face a shared channel and bank 2 faces a second channel. The macros at the ends are oriented so that their address ends face the middle of the strip. The bank mux and the channel registers are placed in the channels, so only 39 read bits and 39 write bits of each slice run between an end and the middle.

The local-receive pair is placed at the centre, both macros facing the channel between them. ``local_receive`` and ``local_transmit`` are placed to its west and ``line_transmit`` and ``line_receive`` to its east, with the control of both buffer managers and the two SEC-DED decoders around the pair.

Positions are the lower-left corners relative to the lower-left corner of the core, for the outline above. The floorplan script moves each macro north or south by less than 0.05 um so that its pins land on M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 13 31

   * - Macro
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - line-receive bank 0, low slice
     - 0.00
     - 658.94
     - R180
     - east, shared channel, address south
   * - line-receive bank 1, low slice
     - 31.75
     - 658.94
     - MX
     - west, shared channel, address south
   * - line-receive bank 2, low slice
     - 63.45
     - 658.94
     - MX
     - west, second channel, address south
   * - local-receive, low slice
     - 15.88
     - 335.47
     - MY
     - east, centre channel
   * - local-receive, high slice
     - 47.63
     - 335.47
     - R0
     - west, centre channel
   * - line-receive bank 0, high slice
     - 0.00
     - 0.00
     - MY
     - east, shared channel, address north
   * - line-receive bank 1, high slice
     - 31.75
     - 0.00
     - R0
     - west, shared channel, address north
   * - line-receive bank 2, high slice
     - 63.45
     - 0.00
     - R0
     - west, second channel, address north

The channels at the ends are 11.42 um (shared) and 11.37 um (second) wide, and the centre channel is 11.42 um. The pair leaves 15.88 um of cells to its west and 15.85 um to its east. Along the strip, 168.87 um of rows lie between the south macros and the pair and 156.87 um between the pair and the north macros. Each macro keeps a halo of 2 um free of cells.

North band
----------

A band of 12 um along the north edge, above the north macros, holds the port buffers of the north pins, the management-clock half of the register bridge with its synchronizers, and the entry of both clocks. Its height gives 250 M4 tracks and 187 M6 tracks for the east-to-west routing of the register port, whose pins take the west part of the edge.

The core reset enters in the band, but its synchronizer is placed at the centre of the strip, in the channel of the local-receive pair, because its loads lie along the whole strip. The placer sees only the bounding box of the reset net, which is the same wherever the driver sits, so it had put the synchronizer beside the reset pin, and the reset ran 500 um south to the buffer managers' descriptors (route-19). From the centre no load is more than half the strip away.

Pins
----

Pins are placed by interface. West and east pins are on M4 and north pins on M5, both at a track pitch of 0.048 um, and neighbouring pins are kept at least two tracks (0.096 um) apart. The scan ports are counted at the planned ``SCAN_CHAINS`` of 24.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 30 14 16

   * - Edge
     - Ports
     - Pins
     - Region
     - Pin places
     - Used
   * - west
     - PCS receive and transmit
     - 70
     - middle half, 419.9 um
     - 4,373
     - 1.6%
   * - east
     - framer receive and transmit
     - 80
     - middle half, 419.9 um
     - 4,373
     - 1.8%
   * - north
     - register port
     - 77
     - west end to 6 um short of the centre, 37.0 um
     - 385
     - 20%
   * - north
     - ``core_clk``, ``mgmt_clk``
     - 2
     - centre, 4 um
     - 41
     - 5%
   * - north
     - ``core_rst_n``, ``mgmt_rst_n``
     - 2
     - centre, 12 um
     - 125
     - 2%
   * - north
     - scan
     - 50
     - 6 um past the centre to the east end, 37.0 um
     - 385
     - 13%
   * - north
     - all
     - 131
     - whole edge, 86.0 um
     - 895
     - 15%

The south edge has no pins.

Power grid
----------

The grid is one domain with nets ``VDD`` and ``VSS``. The M9 straps are the block's supply pins and run the full length of the strip.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - east to west
     - 0.018
     - 0.270
     - rails along the cell rows
   * - M5
     - north to south
     - 0.12
     - 5.4
     - straps, also dropped onto the macros' M4 supply bars
   * - M6
     - east to west
     - 0.288
     - 5.4
     - straps
   * - M7
     - north to south
     - 0.544
     - 21.6
     - straps joining M6 to M8, which run the same way
   * - M8
     - east to west
     - 1.6
     - 21.6
     - straps
   * - M9
     - north to south
     - 1.6
     - 21.6
     - straps and supply pins

The macros' supply pins are M4 bars across their full width at a pitch of 0.768 um, so each macro is crossed by three or four M5 straps of each net (20.33 um at 5.4 um) and is fed at several hundred vias.

The static IR-drop budget is 2% of the supply on each rail. The sign-off measures it at the typical corner, where 2% of 0.70 V is 14 mV on ``VDD`` and 14 mV on ``VSS``, counted from the M9 straps. Each SRAM macro is counted at 3.5 mW, which is 28 mW and 40 mA for the eight. The cells are counted at the power of the sustained workload.

Clocks
------

``core_clk`` enters at the centre of the north edge and runs down a placed trunk on the centre line of the strip to a root at the middle. The tree fans out from the root, so both macro rows are the same distance from it to within the 12 um of the north band (the macro clock pins are 242 um north and 254 um south of the root).

Below the root a binary spine is folded onto the centre line, so every leaf of the spine has the same wire and buffers from the root. Its leaves are about 100 um apart along the strip. Each leaf drives a register tap for the registers of its band and, where they fall in the band, a port tap for the registers behind the PCS and framer inputs and a gate tap for the clock gates. The tree builder builds the tree under each tap net and each clock-gate output. Taps and gates that come out early get delay stages at their head, until every branch arrives with the latest one. Port branches aim 15 ps ahead of that target at SS (see Port budgets). The tree builder places the last buffers of a branch on the line of its parent, which left the leaf buffers of port taps on the centre line up to 95 um from registers at the west and east edges (route-8). Their clock pins then reached 77 ps of slew at TT, and their extracted arrival came out up to 70 ps earlier than the estimate that the balance had used (route-11). Before the balance, a leaf buffer more than 15 um from the centre of its registers is therefore moved there (25 buffers in route-12), and the ECO repeats the move for any buffer that repair has left far away. The stock tree builder, run from the root alone, balanced the gated branches against the registers only coarsely and left 138 ps of skew at the clock tree stage, which the spine brought to 61 ps at SS and 43 ps at FF (with estimated parasitics, on the stitched design of the landing).

The centre line crosses bank 1 of the north row for 166.6 um, where no buffer can be placed.

The trunk and spine nets are routed under twice the spacing on M2 to M7 at the default widths, the rule that the tree builder puts on the root nets of its own trees, so that no signal wire runs on the next track beside them. Without the rule, much of their extracted capacitance was coupling to whichever signal wire the router put there, which differed from net to net and from build to build: in route-14 the branches below one spine buffer came out 19 to 28 ps earlier than their global-route estimate and the others 46 to 61 ps earlier, which widened the register clock arrivals at SS from 65.0 ps estimated to 87.3 ps extracted (design review C12). Under the rule (route-16) they spread over 61.7 ps estimated and 60.3 ps extracted. The per-layer estimate takes no account of the spacing and put the trunk's wires at about 1.6 times their extracted capacitance and the mean register arrival at SS 75 ps later than extracted (736.3 against 660.9 ps in route-16, 715.4 against 678.5 ps in route-14). The stages after the tree therefore estimate the trunk and spine on values of their own, fitted to route-16's extraction (``flow/trunk_rc.tcl``), and in route-17 the mean arrival at SS was estimated 11.5 ps late (662.4 against 650.9 ps). That offset now differs by at most 20.2 ps between the outputs of the spine's leaf buffers, against 37.9 ps in route-14. The rule also moved the trunk nets nearest the root from M7 (route-14) to M5 at global routing; the worst slew at a trunk buffer's input at SS is 97.2 ps estimated and 82.4 ps extracted (``clock_trunk_3``, route-16).

Every clock gate is an ICGx5 in LVT, the clock buffers' Vt. Synthesis maps the ``clock_gate`` wrapper to ICGx1 in RVT, which took 150 ps from clock to gated clock with 23 registers on its output at SS in run route-5, and the latest branch set the target that every other branch was padded to. The clock pin load is the same at every drive. The register bridge's gates each serve registers in two clusters about 250 um apart, one in the north band and one beside the control registers. The tree builder clones such a gate beside the far cluster and leaves the clone's clock pin open (runs route-5 and route-7). A core clone gets a gate tap of its own on the nearest spine leaf, where the balance treats it as any other gate, and a management clone joins the net of the management tree whose driver is nearest. Every back-end stage stops on an open clock pin. Moving a gate to the centre of its two clusters instead left both late (route-10).

On the stitched database of route-7 the stronger gates took the target of the balance from 748.6 to 716.5 ps at SS with estimated parasitics (route-5: 879.5 ps), and route-8 came out at a mean register arrival of 705.9 ps at SS once extracted (route-5: 782 ps).

The SRAM clock pins are sinks of the register tree, not of a separate macro tree. Each macro has its own buffer beside the nearest spine leaf, shared with the few registers nearest its clock pin, since a 25 fF macro pin on a leaf net made that leaf's registers about 40 ps late. They may be clocked up to 50 ps ahead of their channel registers, which covers the macros' 50 ps hold (an estimate from the typical view) at the fast corner. At FF a channel register and one buffer reach a macro pin 48 ps after the clock edge, against 58 ps asked by the hold time and the 8 ps hold uncertainty. A lead of 10 to 50 ps therefore removes the hold buffers from about 400 macro input pins. A register that drives a macro pin without a buffer needs a lead of about 30 ps. The lead costs the write side 50 ps of setup at most, which the budget below includes.

The skew target is 80 ps over the registers of ``core_clk``. The macros are left out of the skew and of the mean arrival used for the port budgets.

``mgmt_clk`` enters beside ``core_clk`` and has a small separate tree inside the north band, where all its registers sit.

Scan chains
-----------

The chains are stitched by location after placement. The flops of each clock domain are cut into columns along the strip, one column for each chain and with equal counts, and each column into a west and an east half. A chain runs south down its west half and back north up its east half, so both of its ends lie near the north edge, where the scan ports are. The 20 core chains are about 4 um wide and run the length of the strip, and the management chain stays in the north band. Links that break the slew or load limit are buffered at stitching.

Once the tree is built, each chain is ordered again by clock leaf. A chain keeps its flops and its two ends, and its inner flops are grouped by the leaf net that clocks them, the groups in their stitched order. A link between two leaves carries the skew of two branches and the 5% derate of the part of the tree they do not share into its hold check, while a link inside a leaf carries almost none. On route-7's stitched database the regrouping took the links across leaves from 3,993 to 1,593 of 7,951. The new order is written to ``build/cts/chains.txt``, which the scan shift check reads on the final database.

Chains cut in bands across the strip put the southern chain ends about 700 um from their ports. At the port budget of 400 ps such an output path is wire, and it missed setup by 74 ps after global routing (run route-3). In columns, the worst path of the stitched database is an internal one with 46 ps to spare, and the links are 32.2 mm long in all against 39.3 mm (runs route-4 and route-3).

Signal layers
-------------

Signals are routed on M2 to M7 and clocks on M4 to M7. M1 carries only the rails, and M8 and M9 only the grid. M3, M5 and M7 run along the strip and carry the long hops between the ends and the middle, while M2, M4 and M6 cross it.

Repair holds every signal net to 16 loads and, from placement on, splits wires at 100 um. Nets of 34 to 103 loads in one cluster are routed on M2 and M3 with two to three times the cuts of their global routes, and once extracted their loads reached 400 to 515 ps of slew at SS against the 320 ps limit, about twice the estimate (route-8, route-11). They also carried the worst paths of the RC check. With the fanout limit, 11 pins were over the slew limit before the ECO of route-12 (53 in route-11), and the RC check's worst path came to -9.80%.

OpenRCX puts the coupling capacitance of each routed segment on the segment's far node, while the global-route estimate spreads it along the wire. A long hop therefore extracts slower than its estimate by about half its resistance times its coupling capacitance. In route-19 a 107 um M3 hop of the core reset fanout (3.3 kohm, 15.3 fF of coupling) came to 57.2 ps extracted against 36.8 ps estimated, and a 26 fF hop behind one repair buffer in local transmit to 86.4 ps against 45.8 ps. At 100 um such a hop costs about 20 ps, so a path of 800 ps with one of them stays within the 3% of the RC check.

Timing budgets
--------------

The budgets are for the slow corner (SS, 0.63 V, 100 C) and a cycle of 1000 ps, with the constraints' 30 ps setup uncertainty and their derates (5% late on cell and wire delays, 10% on the SRAM, whose only view is typical). Flops are counted as scan flops, since all but the reset synchronizers are swapped after synthesis, and the cells are LVT. The clock slew is 40 ps, and wires use the flow's starting per-layer RC.

.. list-table:: Flops at SS (clock slew 40 ps, data slew 40 ps, 3 fF load, no derate)
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Clock to Q (ps)
     - Setup (ps)
   * - SDFHx1_ASAP7_75t_SL
     - 63
     - 20
   * - SDFHx1_ASAP7_75t_L
     - 78
     - 25
   * - SDFHx1_ASAP7_75t_R
     - 106
     - 33

The macro has a flat access time of 218 ps and a setup and hold of 50 ps on each input in its typical view. With the 10% derate the access counts as 240 ps. Rows that rest on these figures are estimates.

The paths were timed with OpenSTA on the kit's Liberty. The macro and wire rows are hand-built paths with distributed wire RC. The decoder is the project's ``secded_decoder`` with its tag check, and the credit check is a 12-bit add, compare and select written for the estimate. Both were mapped to LVT cells with Yosys and ABC, then placed and repaired with OpenROAD against a 600 ps clock, so their figures show what the logic needs rather than where a relaxed mapping lands. None of the figures comes from a placement of the block.

.. list-table:: Register and port paths at SS, 1000 ps
   :header-rows: 1
   :widths: 26 54 10 10

   * - Path
     - Delays (ps)
     - Total
     - Slack
   * - macro read to channel register (estimate)
     - 240 access, 53 AO222x2 bank mux after 50 um of M4, 31 AO22x1 load mux, 8 setup, 30 uncertainty
     - 362
     - 638
   * - channel register to macro inputs (estimate)
     - 68 clock to Q, 55 BUFx4, 25 for 60 um of M4 to three macros, 50 macro setup, 50 macro clock lead, 30 uncertainty
     - 278
     - 722
   * - channel register to middle register
     - 73 clock to Q, 218 for 400 um of M5 with four BUFx6f, 29 setup, 30 uncertainty
     - 350
     - 650
   * - SEC-DED decode
     - 593 clock to Q and logic (six XOR2 and XNOR2 levels of syndrome, column match, error flags, tag check), 19 setup, 30 uncertainty
     - 642
     - 358
   * - credit check
     - 623 clock to Q and logic (carry chain of nine MAJx2, compare, select), 16 setup, 30 uncertainty
     - 669
     - 331
   * - PCS input to first register
     - 400 input delay, 2 drive, 24 BUFx2 port buffer, 26 AO22x1 load mux, 19 setup, 30 uncertainty, 30 register offset
     - 531
     - 469
   * - ``pcs_tx_ready`` to the 34 load enables
     - 400 input delay, 2 drive, 27 BUFx2, 25 BUFx12f, 47 AO22x1, 19 setup, 30 uncertainty, 30 register offset
     - 580
     - 420
   * - framer input to first register
     - 450 input delay, 52 as for the PCS input, 19 setup, 30 uncertainty, 30 register offset
     - 581
     - 419
   * - ``framer_tx_ready`` to the 39 load enables
     - 450 input delay, 2 drive, 27 BUFx2, 26 BUFx12f, 49 AO22x1, 19 setup, 30 uncertainty, 30 register offset
     - 633
     - 367
   * - PCS output register to output
     - 400 output delay, 30 uncertainty, 30 register offset, 68 clock to Q, 40 BUFx2 into 5 fF
     - 568
     - 432
   * - framer output register to output
     - 450 output delay, 30 uncertainty, 30 register offset, 68 clock to Q, 40 BUFx2 into 5 fF
     - 618
     - 382

An output has 1000 - 400 - 30 = 570 ps on the PCS side and 1000 - 450 - 30 = 520 ps on the framer side for the clock's arrival difference, the clock to Q and the output buffer. The register port runs on the 10,000 ps management clock with 4,000 ps outside, so its paths have more than 5,000 ps of slack and are not listed.

The port budgets count from the mean arrival of their clock at the registers (``at_mean_arrival`` in the constraints). The timer gives a port path no reconvergence credit between the reference register and the port register, so besides the offset of the port register from the mean, the 5% derates on both whole clock latencies stay in the path: an input at FF asks for about a tenth of the latency (50 ps at 500 ps) of hold delay beyond the offset and the 8 ps of hold uncertainty, and a lower insertion delay lowers it. The offset is aimed within 30 ps, which the rows above include, against the sign-off check's bar of 5% of the period (50 ps at 1 GHz). A port register clocked early loses that much on its inputs and one clocked late loses it on its outputs. Without the derates an input would reach a register clocked at the mean 9.5 ps after its hold requirement at FF (minimum input delay 0, 8 ps hold uncertainty). With them, the PCS data inputs of route-5 would miss hold by 80 to 93 ps without their buffers and carry 8 to 12 hold buffers each (estimate from the final database with the buffers' own delay taken out). An output register clocked 30 ps ahead of the mean still holds its output 12 ps beyond the hold requirement at FF. Port registers are meant to be clocked between 30 ps ahead of the mean and about 10 ps after it. The sign-off allows 50 ps either way, and in route-16 the earliest is 34.7 ps ahead at SS (40.9 ps in route-13). The registers behind the inputs have taps of their own, balanced 15 ps ahead of the other branches at SS, which takes that much hold delay off each input path. Aimed 25 ps ahead, the port registers of route-12 came out between 44.8 ps ahead of the mean and 9.9 ps after it once extracted, close to the check's 50 ps at the early end and 20 ps short of their setup on the ready inputs, so the lead was cut to 15 ps.

All paths close at SS in LVT with at least 330 ps to spare, which also covers a launch-to-capture skew of up to 80 ps. The macro read takes about 360 ps and the 400 um hop to the middle about 350 ps, less than the logic rows. The decoder and the credit check are the tightest paths, at about 640 and 670 ps. Mapped without the 600 ps push they land at about 750 and 780 ps and still close. With SLVT allowed they reach about 480 and 500 ps from clock to register, and the SLVT share is best spent on them. The ports keep 367 ps or more at a 30 ps offset. They are bounded by the offset rule and by input hold rather than by setup.

Stage margins
-------------

Each stage repairs setup and hold to a margin, and the margin must cover the slack lost from the end of that stage to the next timing: placement to the tree before its repair, the tree to global route before its repair, and global to detailed routing. Detailed routing has no repair of its own, so its margins are the ECO's. The ECO repairs on the route stage's extraction, with the nets that it edits estimated, and then routes the whole block again, so its loss runs from its timing after repair to the extraction of the new route. Placement has no hold margin, because it times on ideal clocks and hold is first repaired at the tree. At the tree and at global route, hold repair is given the stage's setup margin too, so that it cannot spend it. The losses are measured on full builds made with the present estimate files, margins and flow, recorded in runs/stage_slack.csv, and judged by ``make stage-margins``. Setup is read at SS and hold at FF, as worst slack before and after.

The tree stage balances its branches on clock nets estimated as placed wires and then repairs on a trial global route. From there on every stage estimates the clock nets below the taps on their global routes, the trunk and spine on their own fitted values, and the data nets at FF on values fitted to hold paths (design review C13 to C16 and C21). Scan stitching repairs the setup of its links to placement's margin, so the placement margin covers what the tree stage adds: its clock arrivals and the links that it orders by clock leaf. Those links get electrical repair only, since timing repair at that point stops on the trunk's spacing rule (ODB-0445, no undo for a non-default rule).

Hold is repaired by endpoint class at the tree and at global route (design review C17). A scan link whose two flops hang on the same clock leaf net carries no error of the clock estimate between branches. Such links keep at least 9 ps of FF hold without a buffer and lose at most 3.3 ps from global to detailed routing, so they repair to 10 ps. Every other endpoint (links between leaves, D pins, macro inputs and ports) repairs to 26 ps, above the largest loss of that class. One margin for both classes either buffered nearly every link inside a leaf (route-16 at 35 ps: 15,524 hold buffers; run cts-3 at 22 ps: 8,685 at global route) or lay below the loss of the other class (route-17 at 15 ps: 38.5 ps lost). Every stage with both corners loaded reports the worst FF hold of each class, and the table judges each class against its own margin.

.. list-table:: Margins of flow/margins.tcl against the losses of route-21 to route-23, the full builds with them and the present flow (ps)
   :header-rows: 1

   * - Stage
     - Setup margin
     - Setup loss
     - Hold margin, inside one leaf / other
     - Hold loss, inside one leaf / other
   * - placement
     - 155
     - 149.8
     - none
     - 
   * - tree
     - 40
     - 2.5
     - 10 / 26
     - 0.0 / 0.0
   * - global route
     - 40
     - 28.1
     - 10 / 26
     - 1.5 / 12.9
   * - detailed route, ECO repair to new route
     - 15
     - 10.3
     - 8
     - -0.5

Every loss lies within its margin over the three full runs that requirement 7 asks for, and ``make stage-margins`` passes. Route-22 and route-23 repeat route-21 to the last figure, detailed routing at twelve threads included, so the table gives one loss for each stage and shows no spread between runs. Route-18 to route-20 were built with the same estimate files and margins but an earlier flow, and are not counted. The placement loss of route-21 is one endpoint in the line-receive buffer, ``uncorrectable_event``, whose launching flop the tree clocks 115 ps after the capturing one, with 5.2 ps of the margin left. Route-21 carries 4,737 hold buffers, 2,355 of them on scan inputs.
