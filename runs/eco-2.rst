Run eco-2: the ECO routing only the nets it touched, on route-16
================================================================

Route-16's ECO repaired 12 slew violations and then routed the whole block again, in 56 minutes, and its setup slack at SS went from 19.7 to 11.7 ps in the new route. Eco-1 had tried to route only the changed nets on route-5 but was killed when another build's detailed route took the memory. This run repeated it alone, on route-16's routed database, with the ECO of commit b0e9c22 at eight threads and nothing else routing.

The stage timed the routed database on the route stage's own SPEF, so the router's patches stayed in the database (eco-1), made route-16's repairs again, and then listed the nets to route: every net of a new cell, or of a cell that moved or changed master, and every net without wires. ``global_route -end_incremental`` gave them guides and ``detailed_route`` ran on the whole database::

    timing eco before ss setup worst 19.7 ps at u_line_buffer.request_codeword[66]$_DFFE_PP_/D
    timing eco before ff hold worst 8.3 ps at u_line_buffer.descriptor[16].info[3]$_DFF_P_/SI
    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0033] No hold violations found.
    eco: 12 cells new or changed
    eco: 40 nets to route, wires of 0 removed
    [INFO DRT-0199]   Number of violations = 1330.
    [INFO DRT-0267] cpu time = 01:51:58, elapsed time = 00:15:07, memory = 26794.82 (MB), peak = 28862.30 (MB)
    [INFO DRT-0199]   Number of violations = 761.
    Viol/Layer          M1     M2     M3     V4     M5
    CutSpcTbl            0      0      0      1      0
    Metal Spacing      334    424      0      0      0
    Short                0      0      1      0      1
    [INFO DRT-0267] cpu time = 01:43:41, elapsed time = 00:14:16, memory = 26992.90 (MB), peak = 28955.25 (MB)
        Completing 80% with 758 violations.
    [ERROR DRT-1231] Pin u_line_buffer.descriptor\[19\].length\[0\]$_DFF_P_/D does not have access point
    Error: eco.tcl, 172 DRT-1231

None of the 40 nets had wires left when the script came to remove them, after ``global_route -end_incremental``, so the global router's incremental update had already removed them.

.. list-table::
   :header-rows: 1

   * - ECO on route-16
     - Full re-route (route-16)
     - Touched nets only (eco-2)
   * - Cells new or changed
     - 12
     - 12
   * - Nets routed again
     - every signal net
     - 40
   * - Violations after the first pass / second pass
     - not recorded
     - 1,330 / 761
   * - Run time of the detailed route
     - 56 min to 0 violations
     - 37 min, stopped in the third pass with 758
   * - Peak memory
     - 29.6 GB
     - 29.0 GB
   * - Setup at SS after the ECO
     - 11.7 ps
     - not reached

A pass over the block took 14 to 15 minutes whether it routed 40 nets or all of them, because every worker still loads its part of the whole block (eco-1 found the same). The spacing violations on M1 (334) and M2 (424) stayed the same through the second pass, as on route-5, and were not located; where they lie, and whether the untouched wires that cross the new cells' sites are among them, is not known. The stage's answer to DRT-1231, destroying the wires of that pin's net and routing again, did not run: the error that reaches the script carries only the message number, not the pin, so the stage stopped.

The ECO of the flow routes the whole block again, as before (commit 5ed424a). Timing the routed database on the route stage's SPEF instead of a new extraction stays, since a full re-route does not need the patches either.

Not checked
-----------

Whether more passes would have reached 0 violations, and the slack that the touched-nets route would have kept, are unknown.
