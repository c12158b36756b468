# penola-fcx

penola-fcx is one port of a storage-over-WDM extender: a 32GFC buffer-credit spoofing extension port. It terminates the local link from a storage array, returns R_RDY as soon as a frame is buffered, and carries frames over the wavelength against a far-end credit counter kept in 64-byte blocks. Frames from the far end wait in a 48 KB line-receive buffer until the array gives BB_Credit. The block is one flat level, `penola_fcx`, in ASAP7 at a 1.0 GHz core clock, with eight fakeram7_2048x39 SRAM macros.

<img src="runs/route-13.png" alt="routed strip, north at the top" height="400">

The picture is the routed strip of run route-13, 83.4 um by 813.0 um, north at the top, layers above M4 hidden: the low slices of the line-receive buffer at the north end, the high slices at the south end, and the local-receive pair at the centre with most of the logic around it.

## Status

Run route-13, a clean build of commit 108156e, gave **SIGNOFF PASS** in `signoff run` (modes func and shift at SS, TT and FF, 28 checks passed, none open), and its scan shift, four-state reset, skew, SLVT and RC checks pass. Requirement 6 holds on it (RC check 1.74% mean, no path over 10%). It is release 1.0, and the figures below are its own. The block is still not signed off in full. Route-13 lost 35.6 ps of setup from global to detailed routing against the 30 ps margin it was built with, so requirement 7 failed on it.

The next build, route-14 (commit 87feafb), held the setup margins to the end of each stage and moved the `scan_in` port buffers into stitching. It also gave SIGNOFF PASS, and global to detailed routing lost only 18.2 ps of setup, but three of the project's checks failed on it: core clock skew at SS (86.3 ps against 80), the RC check (one path at -11.76%) and its own global-route hold loss (31.7 ps against the 30 ps margin). Nearly the same tree as route-13's came out 24 ps faster and 9 ps wider once routed, because the extracted capacitance of the trunk's nets moves from build to build (runs/route-14.rst). Route-15 raised the global-route hold margin to 35 ps and was stopped after detailed routing: its hold loss rose with the margin to 35.9 ps at the same scan link, so the stage margins stay open after three attempts, limited by the trunk's extraction. The RTL is frozen at commit 5ef7e9c (doc/specification.rst, RTL freeze), and runs/ holds the record of every run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | setup +0.017 ns at SS in func, +0.224 ns in shift; met at TT and FF | route-13, 108156e |
| Hold at FF | met | +0.009 ns in func and shift, met at every corner | route-13, 108156e |
| Management clock | 10 ns | met in both modes at every corner | route-13, 108156e |
| Scan shift | 100 MHz | met in shift at every corner | route-13, 108156e |
| Uncertainty | setup 30 ps, hold 8 ps | in the SDC of both modes; the sign-off sdc check passes | route-13, 108156e |
| Port budgets | PCS 400 ps, framer 450 ps, register port 4 ns | in the SDC from the mean clock arrival; port registers within 50 ps of it (sign-off clocks check passes) | route-13, 108156e |
| Core clock skew | 80 ps | 77.4 ps at SS, 70.4 ps at FF (scripts/clock_skew.tcl) | route-13, 108156e |
| Clock-pin slew | 60 ps at TT | worst 50.3 ps (sign-off clocks check) | route-13, 108156e |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over (sign-off electrical check) | route-13, 108156e |
| SLVT share | at most 32% of cells | 4.0% (scripts/slvt_share.tcl) | route-13, 108156e |
| Outline | strip of about 10:1, 50% start, at most 68,000 um2 | 83.376 x 812.970 um (9.75:1, 67,782 um2), 52.8% routed | route-13, 108156e |
| Pins | PCS west, framer east, middle half; register port and clocks north | checked by scripts/check_floorplan.tcl | CI, every landing |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, no net above M7 (sign-off routing) | route-13, 108156e |
| Static IR drop | 2% per rail | 1.39% on VDD, 0.81% on VSS (estimate, typical-only SRAM model, 3.5 mW per macro) | route-13, 108156e |
| Power | | 68.1 mW on the workload at TT (estimate, typical-only SRAM model) | route-13, 108156e |
| DRC, LVS | clean | 0 violations outside the rules that stock blocks break; LVS clean | route-13, 108156e |
| Scan | full scan, at most 500 flops a chain | 21 chains, at most 395 flops, ordered by clock leaf; shift check passes on the final database | route-13, 108156e |
| Throughput | 0.8 words per cycle each way | 0.891 local to line, 0.889 line to local (bench workload) | bench, every landing |
| R_RDY latency | at most 6 cycles | 5, or 6 with one ready-low cycle (bench rrdy_latency) | bench, every landing |
| Cells | about 48,000 | 38,307 after synthesis, 53,701 routed with tree, hold and repair buffers, of which 11,807 hold buffers | route-13, 108156e |
| RC fit (requirement 6) | 3% mean, 10% any path | 1.74% mean, worst -8.97%, no path over 10%, on the build made with the file, extracted at the platform's vias (route-2 fit, runs/rc-fit.rst) | route-13, 108156e |
| Stage margins (requirement 7) | each margin covers its loss over three full runs | missed in three attempts: route-13 lost 35.6 ps of global-route setup (margin 30), route-14 31.7 ps of FF hold (margin 30), route-15 35.9 ps (margin 35, no sign-off); the present margins (40 ps setup, 35 ps hold at global route) cover every loss of the four full runs route-8, route-12, route-13 and route-14 | runs/stage_slack.csv, runs/route-15.rst |

## Use

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/penola_fcx.toml --only lock,design,bench,coverage,mutants`, the abc pdr proofs that the two surviving mutants change no output (`make mutant-proofs`), synthesis and the project's Tcl stages through placement and scan stitching, `signoff run --early` on the stitched database, and the project's own floorplan, four-state reset and scan shift checks. It takes about 14 minutes. The goals are judged only by the whole sign-off, because the locked `die_area_um2` goal is measured on the layout.

`make signoff` builds from the checkout to GDS and the hand-off views (placement, scan stitching, clock tree, global and detailed routing, the ECO on the routed database, fill, GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC in build/views/) and then runs the whole sign-off and the project's own checks: clock skew, SLVT share, the hold-buffer count by endpoint class, scan shift through every chain, the four-state reset check, the RC check of requirement 6 (`make rc-check`) and the stage-margin table of requirement 7 (`make stage-margins`). It takes about two and a half hours to the views and half an hour for the sign-off at eight cores, and a detailed route needs about 29 GB of memory. `make stage-slack RUN=name` adds a finished run's stage slack to runs/stage_slack.csv, and `make stage-margins` judges the runs named in `MARGIN_RUNS` of the Makefile, those built with the present RC file. `make rc-fit` fits flow/layer_rc.tcl again to the current build. `make model` runs the Murphi models of the line protocol (outside CI; it installs the Debian package rumur).

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS signs off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, SymbiYosys with yosys-abc and Yices for the mutant proofs, Verilator, Icarus Verilog, KLayout, python3, and rumur for the models.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, reference model, array and far-end models, macro model |
| model/ | Murphi models of the line protocol |
| constraints/ | SDC by mode (func, shift) and the flow's own SDC |
| flow/ | kit set-up, ORFS synthesis settings and the project's Tcl stages |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, line protocol, floorplan, integration notes, design review |
| runs/ | table of runs and a record of each |
| tests/cases/ | benches of the project's own checks and the mutant proofs |

## Open items

- The clock trunk: its nets keep the layers and lengths of their global routes, but their extracted capacitance moves from build to build with the signal wires that the router puts beside them (`clock_trunk_4` 43.1 fF after detailed routing in route-13, 11.2 fF of it coupling to one signal net, and 32.5 fF in route-14). This moved route-14's skew to 86.3 ps at SS, its mean clock arrival 37.0 ps below the estimate, and the scan links' FF hold by up to 43 ps from global to detailed routing. A trunk under a rule of its own, wider spacing on M6 and M7 with fitted values of its own, was not tried.
- Requirement 7: the global-route margins are 40 ps for setup and 35 ps for hold, from the largest losses of full runs (route-13 35.6 ps, route-14 31.7 ps), and `make stage-margins` passes on those four runs. Route-15, built with them and stopped after detailed routing, added 3,538 hold buffers at global route and still lost 35.9 ps of hold at the scan link that the trunk's estimate misjudges, so no build has met requirement 7 with its own margins.
- Requirement 6 on route-14: 2.38% mean, one path at -11.76%, with the route-2 fit that passed on route-13.
- The RC file is the route-2 fit, whose V1 and V2 values (24.7 and 28.7 ohm) are effective rather than physical. A fit with every via at the platform's value was tried on five builds and not adopted, since no build was made with it (runs/rc-fit.rst).
- Hold buffers: 11,807 in route-13 (8,975 on scan inputs) and 11,927 in route-14, most of them set by the global-route hold margin, whose loss comes from the trunk above.
- The ECO still routes the whole block again after any repair (53 minutes in route-13 for 26 changed cells, 58 minutes in route-14 for 31). An incremental route did not finish within the memory left beside the other builds (run eco-1).
- The tree's branch balance adds whole delay stages of about 25 ps, so the port lead moves the port registers only in such steps (a lead of 15 ps gave the same tree as 25 ps). The earliest port register is 40.9 ps ahead of the mean at SS in route-13 and 44.6 ps in route-14, inside the sign-off's 50 ps.
- The outline is 812.970 um tall in the built strip, against 813.240 um in the floorplan chapter's derivation, because the die height follows the synthesized cell area.
- DESCRIPTORS at 40, the largest accepted value, leaves the block about 9,700 cells below the 48,000 estimate after synthesis (doc/specification.rst, Size).
- Two mutants survive. `make mutant-proofs` proves with abc pdr that the line-receive malformed-message queue never exceeds 3 and that the line-receive buffer never sees read_ready without read_valid, the only states in which they differ.
- The Murphi message model was cut to two runs to stay within five minutes; doc/line_protocol.rst says what it leaves out.
- The scan shift and four-state checks use plain models of the macro and of the clock gates in tests/cases, because the bench's macro model needs a package that Icarus cannot read and Yosys does not model the kit's clock gates.
- Power and IR drop rest on the macro's typical-only view and the stated 3.5 mW per macro, so they are estimates.

## Release 1.0

Release 1.0 is commit 108156e, built as run route-13 with `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, which was brought forward during the build only ahead of the stages whose files changed (runs/route-13.rst). `signoff run signoff/penola_fcx.toml --release` on route-13 gave SIGNOFF PASS with the release bars (29 checks passed, none open). The stage-margin check is the project's own and failed on route-13, as the status above says. Route-14 is not a release, because it misses the skew target. The release is rebuilt by checking out 108156e, since the flow on main has moved on (hold repair keeps the setup margin, stitching buffers the `scan_in` ports, global-route margins of 40 and 35 ps).

The hand-off is built by `make views` (and `make signoff`) into build/views/: the GDS, the abstract LEF, Liberty at SS, TT and FF (one session a corner, written without driving cells), the netlist, SPEF for each corner and the SDC by mode. Nothing generated is committed. doc/integration.rst gives the pins, clocks, port timing, supply and grid, IR drop, keep-outs, scan chains and resets for chip integration, with route-13's figures, and its flow hand-off section says what a new block must fit or measure again before it relies on the RC file (flow/layer_rc.tcl, runs/rc-fit.rst) and the stage margins (flow/margins.tcl, runs/stage_slack.csv).
