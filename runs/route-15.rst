Run route-15: global-route hold margin of 35 ps, stopped after detailed routing
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit b22e4d1, which differs from route-14 only in the global-route hold margin, raised from 30 to 35 ps to cover route-14's loss of 31.7 ps. Its stages up to the tree ran again and gave route-14's results. The build was stopped in the ECO to land within the session, so it has no sign-off and no row in runs/stage_slack.csv, whose rows need the sign-off report.

Stage slack (setup at SS, hold at FF)::

    hold buffers global_route before repair 6791
    timing global_route ss setup worst 36.7 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing global_route ff hold worst 33.6 ps at u_line_buffer.descriptor[9].length[3]$_DFF_P_/SI
    hold buffers global_route 15452
    timing detail_route ss setup worst 22.6 ps at u_line_buffer.uncorrectable_event$_SDFF_PP0_/D
    timing detail_route ff hold worst -2.3 ps at u_line_buffer.descriptor[16].info[3]$_DFF_P_/SI
    [INFO DRT-0199]   Number of violations = 0.
    eco: 27 cells new or changed

.. list-table::
   :header-rows: 1

   * - Figure
     - route-14 (30 ps)
     - route-15 (35 ps)
   * - Hold buffers after global route
     - 11,914
     - 15,452
   * - FF hold after global route / detailed route
     - 28.8 / -2.9 ps
     - 33.6 / -2.3 ps
   * - Global to detailed routing, FF hold lost
     - 31.7 ps
     - 35.9 ps
   * - Global to detailed routing, setup lost
     - 18.2 ps
     - 14.1 ps

The 3,538 more hold buffers raised the slack that global routing sees, but not the slack after detailed routing: the worst endpoint is again the scan link into ``u_line_buffer.descriptor[16].info[3]``, whose launching branch through ``clock_spine_5`` is estimated late (runs/route-14.rst). The loss follows the margin up, so a larger margin buys buffers and not slack. The cause is the trunk's extraction (design review C12), and the margin stays at 35 ps.

Not checked: the ECO, the views, the sign-off, the skew and the RC check of this build.
