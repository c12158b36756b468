Run route-3: clean build stopped at the global-route gate on a scan output
==========================================================================

``make signoff`` from a clean checkout of commit 483e3d8, which gave every tie load its own tie cell and a 20% slew margin to repair after the tree. Placement met timing, and global routing had no overflow, but the stage stopped at its gate::

    worst slack max 66.14
    Design area 33327 um^2 51% utilization.
    scan stitch: links 39330 um pin to pin, ports included, half-perimeter wire up by 34657 um
    worst slack max -1517.71
    [INFO RSZ-0038] Inserted 397 buffers in 70 nets.
    [INFO RSZ-0032] Inserted 9520 hold buffers.
    timing cts ss setup worst -47.4 ps at scan_out[19]
    Total          7168267        571195            7.97%             0 /  0 /  0
    timing global_route ss setup worst -73.5 ps at scan_out[19]
    Error: global route: timing too far off for detailed routing: core_clk setup at ss -73.5 ps

Two causes were read from the stage logs.

The chains were cut in bands across the strip and walked from north to south, so chain 19 ended about 700 um south of its port on the north edge. Its output path is wire, and it was the worst path at every stage from the tree on. The chains are now cut in columns along the strip. Each chain runs south down the west half of its column and back north up the east half, so both ends lie near the scan ports.

The stitching left its links unbuffered until the tree stage, and the slack before repair there (-1.5 ns) was their slew. The 43 slew misses found at the tree matched those of the stitched database. The stitching stage now repairs them itself and reports its slack, so that the tree stage sees only the loss of the tree.

Both fixes were tried on the placed database of route-2 before the next run:

.. list-table::
   :header-rows: 1

   * - Stitched database of route-2
     - Bands (route-3)
     - Columns
   * - worst setup at SS, placement parasitics
     - -107.1 ps at ``scan_out[19]``
     - +73.4 ps at ``u_line_buffer.uncorrectable_event``
   * - scan links, pin to pin
     - 38,980 um
     - 32,238 um
   * - slew misses repaired at stitching
     - 43 (then left to the tree stage)
     - 62
   * - scan shift check
     - pass
     - pass, 21 chains, 2,377 shift cycles

Not run on this build: detailed routing, the ECO, GDS, views and the sign-off.
