Runs route-22 and route-23: the second and third full runs of the present flow
===============================================================================

Requirement 7 asks for a table of stage losses over at least three full runs. Route-21 was the one full run made with the present estimate files, margins and flow. Route-22 and route-23 are two more, built from clean checkouts with nothing changed in the design, the estimate files, the margins or the flow's Tcl.

- Route-22: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8addaac, at the pinned thread counts (four for the stages up to global routing, eight for detailed routing and the ECO). Its flow differs from route-21's (1195612) in one comment of ``flow/scan_stitch.tcl``.
- Route-23: the same from a clean checkout of commit 7eb275b, with ``ROUTE_THREADS=12``, so detailed routing and the ECO's route ran at twelve threads. Commit 7eb275b makes that count a make variable and changes no Tcl. The stages up to global routing were run first (``make global_route``), and the rest started when route-22's ECO had finished, because two detailed routes do not fit in memory together.

Result
------

Both runs repeat route-21. The placed and stitched databases of all three are identical to the byte, as is a placement of route-21's floorplan run again at six threads. The tree stage's databases differ in the order of some records (a few bytes), but every line of the tree, global-route, detailed-route and ECO logs is the same in all three runs except run times and memory. The final DEF and netlist of route-22 are identical to route-21's, and every figure of its sign-off report is the same. Detailed routing gave the same log line for line at twelve threads as at eight. The router's own time was 53 minutes at twelve, beside route-22's sign-off, against 44 and 52 minutes at eight (route-21, route-22), and its peak 27.5 GB against 27.0.

::

    route-21  timing detail_route ss setup worst 12.1 ps at u_line_buffer.request_codeword[74]$_DFFE_PP_/D
    route-22  timing detail_route ss setup worst 12.1 ps at u_line_buffer.request_codeword[74]$_DFFE_PP_/D
    route-23  timing detail_route ss setup worst 12.1 ps at u_line_buffer.request_codeword[74]$_DFFE_PP_/D

The ECO changed the same 6 cells in all three runs, its new route had 0 violations, and its timing after the new route is the same::

    route-21  timing eco after ss setup worst 6.0 ps at u_line_buffer.request_codeword[70]$_DFFE_PP_/D
    route-22  timing eco after ss setup worst 6.0 ps at u_line_buffer.request_codeword[70]$_DFFE_PP_/D
    route-23  timing eco after ss setup worst 6.0 ps at u_line_buffer.request_codeword[70]$_DFFE_PP_/D
    route-23  timing eco after ff hold worst 12.2 ps at u_line_buffer.u_channel_low/bank[2].u_sram.macro/ce_in

The second ECO round did not run in either build.

``make stage-margins`` with ``MARGIN_RUNS`` = route-21 route-22 route-23::

    stage margins: 3 full runs of 18 recorded: route-21 route-22 route-23
    stage         check       margin  worst loss  losses by run (ps)
    place         setup        155.0       149.8  route-21 +149.8, route-22 +149.8, route-23 +149.8
    cts           setup         40.0         2.5  route-21 +2.5, route-22 +2.5, route-23 +2.5
    cts           hold          26.0         0.0  route-21 +0.0, route-22 +0.0, route-23 +0.0
    cts           leaf_hold     10.0         0.0  route-21 +0.0, route-22 +0.0, route-23 +0.0
    global_route  setup         40.0        28.1  route-21 +28.1, route-22 +28.1, route-23 +28.1
    global_route  hold          26.0        12.9  route-21 +12.9, route-22 +12.9, route-23 +12.9
    global_route  leaf_hold     10.0         1.5  route-21 +1.5, route-22 +1.5, route-23 +1.5
    detail_route  setup         15.0        10.3  route-21 +10.3, route-22 +10.3, route-23 +10.3
    detail_route  hold           8.0        -0.5  route-21 -0.5, route-22 -0.5, route-23 -0.5
    place         hold          none              hold is not timed before the clock tree
    stage margins: PASS

The table holds three full runs and every loss lies within its margin, so requirement 7 is met on the present flow. The three runs carry the same design and flow and the tools gave each the same result, so the table shows one set of losses three times. It shows that the margins cover this build's losses and that the build repeats, at any of the thread counts tried. It does not show how the losses move when the design or the estimate files change. Route-18 to route-20, built with the same estimate files and margins but an earlier flow, lost 128.6 to 197.7 ps of placement setup and 15.1 to 28.4 ps of global-route hold outside one leaf, and a change of design or files is measured again on three new runs.

Sign-off and project checks
---------------------------

Both runs gave SIGNOFF PASS with every figure of route-21's report, and ``signoff run signoff/penola_fcx.toml --release`` on route-22, in an output folder of its own, with the pending list emptied (commit 98fc886), passed with the release bars::

    route-22  SIGNOFF PASS penola_fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    route-23  SIGNOFF PASS penola_fcx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    route-22  SIGNOFF PASS penola_fcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks gave the same lines as on route-21 on both runs (skew 69.5 ps at SS and 60.4 ps at FF, SLVT 5.3%, 4,737 hold buffers, scan shift and four-state reset PASS). The RC check gave the same table::

    rc check: 1000 paths compared, 0 not found again in the estimate
    rc check: path delay error mean 2.29% (signed -2.24%), worst -9.53%, 0 paths over 10%
    rc check: PASS

``make stage-margins`` failed at the end of both runs, because each build's checkout still named route-21 alone in ``MARGIN_RUNS``. The table above was run after both rows were collected (``make stage-slack``).

Build
-----

Route-22 took 4 hours 2 minutes: 10 minutes to the end of scan stitching, 46 for the tree stage, 8 for global routing, 55 for detailed routing with its extraction, 66 for the ECO with its full route, 9 for fill, GDS and views, and 46 for the sign-off and the project's checks. Route-23 ran its stages to global routing beside route-22's (64 minutes), waited two hours for route-22's ECO to end, and then took 57 minutes for detailed routing and 58 for the ECO at twelve threads (peak 28.8 GB) and 39 for the views and the sign-off.

Route-23's detailed route ran beside route-22's sign-off and its ECO beside route-22's release sign-off (four jobs). The available memory fell to 0.2 GB in the first and to 1.7 GB in the second, out of 47 GB, so a detailed route and a sign-off should not run side by side on this machine.

Not checked
-----------

The GDS files differ from route-21's in their bytes, and ``strmcmp`` found route-22's shapes identical to route-21's. Placement at another thread count was tried at six threads only, and detailed routing at eight and twelve.
