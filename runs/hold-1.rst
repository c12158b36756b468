Run hold-1: hold buffers of route-16 by cause, and the estimate fitted for hold
==============================================================================

Route-16 (release 1.0) holds 15,524 hold buffers (1,131.7 um2, 14.3% of the standard-cell area) for 7,892 registers. This record breaks them down on route-16's own databases, measures the hold loss between stages endpoint by endpoint, and fits the two parts of the estimate that the loss came from: the short nets of the hold paths at FF, and the trunk and spine under their spacing rule. Nothing here was built. Every figure comes from route-16's tree, global-route and detailed-route databases and its route SPEF, read by throwaway scripts in OpenROAD, and from ``make hold-buffers``.

Breakdown
---------

The tree stage inserted 6,791 buffers at its 20 ps margin, the global-route stage 8,733 more at its 35 ps margin, and the ECO none (flow log, ``hold buffers`` lines). By the endpoint class of ``make hold-buffers``:

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - Final
   * - Scan inputs (SI)
     - 5,296
     - 11,587
   * - Shared by several classes
     - 526
     - 2,156
   * - Logic (clock-gate enables, synchronizer and reset paths)
     - 669
     - 1,293
   * - Flop D pins
     - 129
     - 316
   * - Macro pins
     - 170
     - 171
   * - Ports
     - 1
     - 1
   * - Total
     - 6,791 (495.1 um2)
     - 15,524 (1,131.7 um2)

Each flop input was then traced back through buffers to the flop that launches it, and a scan link was counted as inside one clock leaf when both flops hang on the same leaf buffer. Buffers are counted on every endpoint behind them, so a shared buffer counts more than once:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Buffered after the tree (buffers)
     - Buffered in the final database (buffers)
   * - SI, link inside one leaf
     - 6,370
     - 3,956 (4,206)
     - 6,170 (10,615)
   * - SI, link between leaves
     - 1,560
     - 930 (1,614)
     - 1,198 (3,219)
   * - SI from a scan-in port
     - 21
     - 2 (13)
     - 3 (16)
   * - D pins
     - 7,951
     - 127 (129)
     - 297 (363)

The flow repairs hold in one merged mode (the flow SDC, with the functional clocks and the test controls left free), so the scan links of mode shift are the same paths, and the sign-off's hold slack is the same in func and shift. Every buffer was inserted against the FF scene. With the buffers taken out and the global routes repaired around the gaps, 10,551 of the 10,615 buffers on links inside one leaf sit on links below the 35 ps margin at FF and above it at SS. Of the 3,219 on links between leaves, 1,674 sit on links below the margin at FF only and 1,287 on links below it at both corners.

FF hold slack of the scan links with no buffer, on route-16's global routes with every hold buffer removed (ps):

.. list-table::
   :header-rows: 1

   * - Links
     - Minimum
     - 10th percentile
     - Median
     - 90th percentile
     - Between 15 and 20 ps
   * - Inside one leaf (6,370)
     - 14.3
     - 16.6
     - 19.6
     - 26.9
     - 3,533
   * - Between leaves (1,560)
     - -37.7
     - 0.9
     - 18.2
     - 38.4
     - 263

On the tree stage's placement estimate the links inside one leaf lie lower still (median 18.9 ps, 3,849 between 15 and 20 ps). In the final database, the 200 links inside one leaf that kept no buffer have 31.6 ps and more (median 39.0 ps) extracted, and the 362 unbuffered links between leaves 8.3 ps and more (median 61.3 ps).

So the links inside one leaf are the class that the margins buffer without need. They have 15 to 20 ps of FF hold slack without a buffer, and they lose almost nothing between stages (next section), but both margins lie above them, so 6,170 of them carry 10,615 buffers.

Loss by endpoint
----------------

The FF hold slack of every endpoint was read on two stages' parasitics with the same netlist (hold buffers in place), and the loss is the drop from the first to the second (ps):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Tree to global route: 99th percentile / largest
     - Global to detailed route: 99th percentile / largest
   * - SI, inside one leaf
     - 1.1 / 2.8
     - 2.4 / 9.5
   * - SI, between leaves
     - 20.6 / 42.6
     - 13.2 / 37.7
   * - D pins
     - 21.3 / 42.6
     - 6.8 / 23.4

The stage margin has to cover the largest loss among the endpoints that end near the worst slack. Raising every endpoint below a margin to that margin and subtracting its own loss gives the stage's loss as the table of requirement 7 measures it. On route-16's files this is 31.0 ps at a global-route margin of 12 ps and 33.8 ps at 15 to 35 ps, set by a few links between leaves with long wires or on branches of the tree that part from their estimate. The reading puts each repaired endpoint exactly on the margin, so it errs high: at route-16's own margin of 35 ps it gives 33.8 ps, where route-16 lost 24.4 ps.

The links between leaves lose slack for two reasons:

* The clock. At FF the branches of the tree came out of extraction 41.6 to 66.0 ps earlier than their global-route estimate (register clock pins grouped by the tap, gate tap or macro buffer above them), so a link from one branch to another loses up to 24.4 ps on its clocks alone. Most of this is the trunk and spine, which the estimate charges at the signal wires' capacitance per um although their neighbours stand two tracks off.
* The data wire. The nets on the 1,000 worst FF hold paths (2,451 nets) are estimated above their extracted capacitance, short nets most: 0.72 times the estimate below 5 um of global route (1,870 nets), 0.92 to 0.95 from 5 to 50 um and 0.70 above 100 um, where the other signal nets come out at 0.99 to 1.03 from 5 um up. On ``u_line_buffer.word_data[41]`` (SI), the largest loss after the fits below, the launching register's output net is estimated at 14.9 fF and extracted at 9.9 fF.

Fits
----

``make trunk-fit`` (``scripts/rc_fit.py trunk``) fits one resistance and one capacitance per um to the 12 trunk and spine nets of 20 um or more in route-16 (1,542 um of global route): 20.96 ohm/um and 0.1057 fF/um, against 19.58 ohm/um and 0.1668 fF/um for M5, with the nets' own extracted capacitance 0.77 to 1.22 times the fitted value. The stages after the tree estimate these nets again as placed wires with these values (``estimate_wires`` in ``flow/load.tcl``). On route-16's global routes the mean register clock arrival at SS is then estimated at 668.8 ps against 660.9 ps extracted (736.3 ps before). The branches still part from their estimate by different amounts, since one net's two halves can have different neighbours: the branch offsets span 31.9 ps at SS (35.7 ps before) and 19.8 ps at FF (24.4 ps before). With the FF fit below, the FF estimate of every branch is 9.6 to 29.4 ps early.

``make hold-fit`` fits the per-layer values again on the nets of the 1,000 worst FF hold paths, weighted as much as all other nets, the way the setup fit of requirement 6 is made on the worst setup paths. It then reads the delays of those 1,000 paths on the estimate at two trial scales and chooses the scale of least mean error among those that estimate no path more than 8% late, since a late estimate gives an optimistic hold slack:

.. list-table::
   :header-rows: 1

   * - Scale of the hold fit
     - Mean error
     - Signed
     - Range
   * - 1.00
     - 5.20%
     - +5.13%
     - -5.05% to +33.95%
   * - 0.80
     - 3.38%
     - +2.48%
     - -15.83% to +16.22%
   * - 0.65 (chosen)
     - 3.02%
     - +0.49%
     - -23.91% to +6.17%

The result, ``flow/layer_rc_ff.tcl``, applies to the FF scene only. The FF scene times hold, and its setup paths keep more than 200 ps; the SS values and the RC check of requirement 6 are unchanged.

Loss with the fitted files
--------------------------

The same endpoint-by-endpoint reading on route-16's global routes with the two fits, against the same extraction (ps):

.. list-table::
   :header-rows: 1

   * - Global-route hold margin
     - 12
     - 15
     - 20
     - 35
   * - Endpoints below the margin, route-16's files
     - 717
     - 932
     - 4,845
     - 9,982
   * - Loss to detailed routing, route-16's files
     - 31.0
     - 33.8
     - 33.8
     - 33.8
   * - Endpoints below the margin, fitted files
     - 1,132
     - 1,366
     - 5,924
     - 10,767
   * - Loss to detailed routing, fitted files
     - 13.4
     - 13.4
     - 13.5
     - 21.3

With the fits, a margin of 15 ps covers the loss that route-16's databases give, and it lies below the links inside one leaf. The FF fit estimates hold paths earlier than before, so slightly more endpoints fall below a given margin, but the margin can be far lower. The tree stage's loss could not be measured this way: its placement estimate of the clock leaves differs from the global route's by up to 22 ps at FF on single leaves, so the tree stage now repairs on a trial global route of its own, and its loss is measured on the next build.

Not checked
-----------

These losses are predictions on one build's netlist and routes. A build made with the fitted files and the new margins has different buffers and routes, and only its own stage-slack row counts for requirement 7. The largest remaining loss (13.4 ps) is on a link between leaves with a long data wire (``u_line_buffer.word_data[41]``). Route-16's global routes, not a new build's, were used for the fits, so the fits are checked again on the first build made with them. Route-17, that build, found that ``set_layer_rc -corner ff`` reaches the clock nets as well as the data nets, which this reading did not separate: its clock nets at FF came out of extraction 22.6 ps later than estimated on average (runs/route-17.rst).
