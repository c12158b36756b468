Run eco-3: the ECO routing the touched nets and their neighbours, on route-18
=============================================================================

Route-18's ECO changed 22 cells and routed the whole block again, and the new route moved an untouched scan link over the slew limit (runs/route-18.rst). Run eco-2 had routed only the changed nets on route-16 and stopped with 758 M1 and M2 spacing violations left and DRT-1231 on a pin of an untouched net. The sign-off's notes report the same stop elsewhere, cured by removing the wires of that pin's net too and routing again. This run tried both changes on route-18's routed database, alone on the machine, at eight threads, with a copy of the ECO stage of commit d607842 whose routing part was replaced:

* after ``global_route -end_incremental``, the wires of every net with a pin on a changed cell or on any cell within 2 um of one are removed (the new cells can block their pin access);
* ``detailed_route`` runs on the whole database, and when it stops on DRT-1231 the wires of that pin's net are removed and it runs again, up to four times.

The repair part was the flow's own and gave the same 22 changed cells as route-18's ECO (20 slew buffers, one hold buffer, one resized gate)::

    eco: 22 cells new or changed
    eco: 22 cells changed, 1451 nets near them, wires of 1405 removed
    [INFO DRT-0199]   Number of violations = 3495.
    [INFO DRT-0267] cpu time = 01:50:23, elapsed time = 00:14:57, memory = 25205.22 (MB), peak = 26920.29 (MB)
    [INFO DRT-0199]   Number of violations = 826.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_line_buffer.descriptor\[10\].length\[0\]$_DFF_P_/D does not have access point
    eco: wires of net5553 removed after DRT-1231 at u_line_buffer.descriptor\[10\].length\[0\]$_DFF_P_/D

The pin that stopped the router lies about 47 um from the nearest changed cell, and route-16's run stopped on the same kind of pin nearby (``descriptor[19].length[0]`` D at 20.79, 290.52 um; this one at 20.79, 304.29 um). A first attempt could not read the pin, because the stage's log file is written behind the router's output, so the run was repeated with the pin read from the standard output.

The second attempt began again from the first pass and did not converge::

    [INFO DRT-0199]   Number of violations = 4283.
    [INFO DRT-0199]   Number of violations = 1612.
    [INFO DRT-0199]   Number of violations = 1554.
    [INFO DRT-0199]   Number of violations = 782.
    [INFO DRT-0199]   Number of violations = 781.
    eco: detailed route took 77 min in 2 attempts
    eco detailed route: 781 violations
    Viol/Layer          M1     M2     M3     V3     V4
    Metal Spacing      320    424      7      0      0
    timing eco after ss setup worst 17.1 ps at u_local_transmit.gap_count[2]$_SDFFE_PP1P_/D
    timing eco after ff hold worst 7.9 ps at scan_out[20]

The router stopped improving at 781 violations and ran out its 64 passes at once. Of the 781, 735 involve a clock net (gated clocks of the descriptor registers, the tree's ``clknet`` nets, a spine net): 492 are M1 and M2 spacing between a clock net and a supply rail, 239 M1 and M2 spacing of a clock net alone, and 4 on M3 and V4. They lie mostly between y = 290 and 420 um, where the descriptor registers and their clock gates sit. A clock net with one sink near a changed cell lost its wires over its whole span, and these nets could not be routed again beside the rails between the fixed wires of their neighbours, while a full route places them clean. Eco-2's 758 M1 and M2 spacing violations were probably of the same kind, since the global router's incremental update also removes the wires of the nets it routes again; that was not checked.

The route kept every untouched net, so no slew pin was left over the limit after the repair, the scan link that route-18's full route moved included, and setup at SS (17.1 ps) and hold at FF (7.9 ps) were as after the full route (17.4 and 7.4 ps).

.. list-table::
   :header-rows: 1

   * - ECO on route-18's routed database
     - Full route (route-18)
     - Touched nets and neighbours (eco-3)
   * - Cells new or changed
     - 22
     - 22
   * - Nets routed again
     - every signal net (46,692)
     - 1,405 and one more after DRT-1231
   * - Detailed route
     - 45 min, 0 violations
     - 77 min, 781 violations
   * - Slew pins over the limit after
     - 1 (329.3 ps, found by the sign-off)
     - 0 (flow's own report on the new extraction)
   * - Setup at SS / hold at FF after
     - 17.4 / 7.4 ps
     - 17.1 / 7.9 ps
   * - Peak memory
     - 28.3 GB
     - 28.6 GB

The ECO of the flow keeps the full route. The next attempt leaves the clock nets' wires in place and removes only signal nets, and reads DRT-1231 from the router's output from the start.

Not checked
-----------

The run's database was not signed off, since it holds 781 violations. The first attempt's log shows DRT-1231 during the second pass and the repeated run at the start of the third, so the two runs did not follow the same steps exactly; why was not found. Whether the global router's incremental update removed clock nets' wires in eco-2 was not checked.
