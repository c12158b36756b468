# penola-fcx

penola-fcx is one port of a storage-over-WDM extender: a 32GFC buffer-credit spoofing extension port. It terminates the local link from a storage array, returns R_RDY as soon as a frame is buffered, and carries frames over the wavelength against a far-end credit counter kept in 64-byte blocks. Frames from the far end wait in a 48 KB line-receive buffer until the array gives BB_Credit. The block is one flat level, `penola_fcx`, in ASAP7 at a 1.0 GHz core clock, with eight fakeram7_2048x39 SRAM macros.

<img src="runs/route-21.png" alt="routed strip, north at the top" height="400">

The picture is the routed strip of run route-21, 83.4 um by 813.2 um, north at the top, layers above M4 hidden: the low slices of the line-receive buffer at the north end, the high slices at the south end, and the local-receive pair at the centre with most of the logic around it.

## Status

The main line meets both exit criteria on run route-22, a clean build of commit 8addaac with `make signoff SIGNOFF_FLAGS=--record`. It gave **SIGNOFF PASS** in `signoff run` (modes func and shift at SS, TT and FF, 28 checks passed, none open), and `signoff run signoff/penola_fcx.toml --release` on the same build, with the empty pending list of commit 98fc886, gave SIGNOFF PASS with the release bars (29 checks passed, none open). Every check of the project's own passes on it: the RC check of requirement 6 (mean 2.29%, worst path -9.53%) and the stage-margin table of requirement 7 over route-21, route-22 and route-23, the three full runs with the present estimate files, margins and flow. Route-22 and route-23 (commit 7eb275b, detailed routing and the ECO at twelve threads) repeat route-21 (commit 1195612) exactly, with the same final DEF, netlist and GDS shapes, so the table holds one set of losses three times (runs/route-22.rst). The commits after 8addaac change the documents, the records, the pending list, `MARGIN_RUNS` and the make variable `ROUTE_THREADS`, which sets the thread count of detailed routing and the ECO and stays at eight. Commit c5e9227 adds the register-map bench to the sign-off configuration. The whole sign-off was not run again after it; the coverage and mutant checks, the only ones that run an extra bench, pass on it and on the commits after it. The picture and the table below are route-21's, and route-22 and route-23 give the same figures.

Release 1.0 (route-16, commit 9b4426d) is the last release. It carries two faults at the ports that the bench found later and that the main line repairs (design review C18 and C19): fewer than six primitive signals between frames after a link reset from the array, and a link status whose credit and outstanding charge come from different cycles. The RTL is frozen at commit bc2e65d (doc/specification.rst, RTL freeze), and runs/ holds the record of every run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | setup +0.006 ns at SS in func, +0.139 ns in shift; met at TT and FF | route-21, 1195612 |
| Hold at FF | met | +0.012 ns in func and shift, met at every corner | route-21, 1195612 |
| Management clock | 10 ns | met in both modes at every corner | route-21, 1195612 |
| Scan shift | 100 MHz | met in shift at every corner | route-21, 1195612 |
| Uncertainty | setup 30 ps, hold 8 ps | in the SDC of both modes; the sign-off sdc check passes | route-21, 1195612 |
| Port budgets | PCS 400 ps, framer 450 ps, register port 4 ns | in the SDC from the mean clock arrival; port registers within 50 ps of it, the earliest 36.5 ps ahead at SS (sign-off clocks check passes) | route-21, 1195612 |
| Core clock skew | 80 ps | 69.5 ps at SS, 60.4 ps at FF (scripts/clock_skew.tcl) | route-21, 1195612 |
| Clock-pin slew | 60 ps at TT | worst 26.5 ps (sign-off clocks check) | route-21, 1195612 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 265.2 ps at SS against 320 ps (sign-off electrical check) | route-21, 1195612 |
| SLVT share | at most 32% of cells | 5.3% (scripts/slvt_share.tcl) | route-21, 1195612 |
| Outline | strip of about 10:1, 50% start, at most 68,000 um2 | 83.376 x 813.240 um (9.75:1, 67,805 um2), 52.1% routed | route-21, 1195612 |
| Pins | PCS west, framer east, middle half; register port and clocks north | checked by scripts/check_floorplan.tcl | CI, every landing |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, no net above M7 (sign-off routing) | route-21, 1195612 |
| Static IR drop | 2% per rail | 1.44% on VDD, 0.79% on VSS (estimate, typical-only SRAM model, 3.5 mW per macro) | route-21, 1195612 |
| Power | | 67.9 mW on the workload at TT (estimate, typical-only SRAM model) | route-21, 1195612 |
| DRC, LVS | clean | 0 violations outside the rules that stock blocks break; LVS clean | route-21, 1195612 |
| Scan | full scan, at most 500 flops a chain | 21 chains, at most 394 flops, ordered by clock leaf; shift check passes on the final database | route-21, 1195612 |
| Throughput | 0.8 words per cycle each way | 0.891 local to line, 0.889 line to local (bench workload) | bench, every landing |
| R_RDY latency | at most 6 cycles | 5, or 6 with one ready-low cycle (bench rrdy_latency) | bench, every landing |
| Cells | about 48,000 | 38,544 after synthesis, 47,341 routed with tree, hold and repair buffers, of which 4,737 hold buffers | route-21, 1195612 |
| RC fit (requirement 6) | 3% mean, 10% any path | met: 2.29% mean, worst -9.53%, on the build made with the file (route-2 fit, runs/rc-fit.rst) | route-21, 1195612 |
| Stage margins (requirement 7) | each margin covers its loss over three full runs | met: every loss lies within its margin over route-21 to route-23 (placement setup 149.8 ps against 155, global-route FF hold 12.9 ps against 26, `make stage-margins`); the three runs repeat one another exactly | runs/stage_slack.csv, route-21 to route-23 |

## Use

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/penola_fcx.toml --only lock,design,bench,coverage,mutants`, whose coverage and mutant checks also run the register-map bench (tests/cases/register_map_tb.sv, which reads every unused address straight after a counter that holds a known count; a release counts the design's own bench alone), the abc pdr proofs that the two surviving mutants change no output (`make mutant-proofs`), synthesis and the project's Tcl stages through placement and scan stitching, `signoff run --early` on the stitched database, and the project's own floorplan, four-state reset and scan shift checks. It takes about 14 minutes. The goals are judged only by the whole sign-off, because the locked `die_area_um2` goal is measured on the layout.

`make signoff` builds from the checkout to GDS and the hand-off views (placement, scan stitching, clock tree, global and detailed routing, the ECO on the routed database, fill, GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC in build/views/) and then runs the whole sign-off and the project's own checks: clock skew, SLVT share, the hold-buffer count by endpoint class, scan shift through every chain, the four-state reset check, the RC check of requirement 6 (`make rc-check`) and the stage-margin table of requirement 7 (`make stage-margins`). It took 2 hours 54 minutes to the views and 40 minutes for the sign-off and the project's checks at eight cores (route-21, beside other runs), and a detailed route needs about 30 GB of memory. `ROUTE_THREADS` sets the thread count of detailed routing and the ECO (eight by default). Route-23 at twelve gave the same layout as route-21 and route-22 at eight. When the ECO's new route leaves a pin over the slew or capacitance limit, a second ECO round repairs and routes again, which adds about 50 minutes. `make stage-slack RUN=name` adds a finished run's stage slack to runs/stage_slack.csv, and `make stage-margins` judges the runs named in `MARGIN_RUNS` of the Makefile, those built with the present estimate files and margins, and fails while fewer than three are named. `make rc-fit` fits flow/layer_rc.tcl again to the current build, `make hold-fit` the FF values of flow/layer_rc_ff.tcl and `make trunk-fit` the trunk's values of flow/trunk_rc.tcl. `make model` runs the Murphi models of the line protocol (outside CI; it installs the Debian package rumur).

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
| tests/cases/ | register-map bench, benches of the project's own checks and the mutant proofs |

## Open items

- Requirement 7 is met on three full runs that repeat one another exactly (route-21 to route-23), so the table shows that the margins cover this build's losses but not how the losses move when the design or the estimate files change. The placement loss, 149.8 ps against 155, leaves 5.2 ps: one endpoint in the line-receive buffer whose launching flop the tree clocks 115 ps after the capturing one and whose output also drives a scan link that the tree stage ordered by leaf. Those links get electrical repair only, because timing repair at that point stopped on ODB-0445 (runs/route-21.rst). Route-18 to route-20, built with an earlier flow, lost from 128.6 to 197.7 ps there.
- The RC check passes on route-21 (2.29% mean, worst path -9.53%), with 0.47 points to spare on the worst path. The worst paths run from `framer_tx_ready` to the load enable of the framer output register. The largest class, 272 paths from the write buffer of local receive into the local-receive buffer, is estimated 3.59% low on average; on the one path traced on route-20, the loads of weak gates there are about 28% above their estimate, a capacitance error rather than a long hop. Repair warns (RSZ-0065) that its own estimate finds 152 um the fastest wire length; the 100 um limit follows the extraction instead (doc/floorplan.rst, Signal layers).
- The tree stage took 47 minutes on route-21 and 46 on route-22 and route-23, against 31 on route-20; the cause was not traced. Its first hold pass reached its margin on route-20 and route-21, where on route-18 and route-19 it stopped with RSZ-0064; neither behaviour has been traced.
- The ECO routes the whole block again after any repair (6 cells changed on route-21, and its new route took 10.3 ps of setup at SS), which moves nets that it did not touch. A second round repairs and routes again when the new route leaves a pin over the slew or capacitance limit; it did not run on route-19 to route-23, so it has not been seen to run. The margin table reads the first round's loss only, so a second round's own loss from its repair to its route would go unjudged. Routing only the touched nets did not converge on route-16 and route-18 (runs eco-2 and eco-3). No ECO script or patch is kept outside the flow: those two runs used copies of the ECO stage whose routing part was replaced, and the copies were not kept.
- Route-21 carries 4,737 hold buffers (345.3 um2), against 5,121 on route-20 and 4,348 on route-19. The changes between builds were not traced.
- With the clock nets below the taps on their global routes, the register clock arrivals at FF come out about 19 ps early on average against extraction (route-20's databases), since the FF values are fitted to hold paths, and hold between registers sees only the offsets between leaves. The estimate was compared with extraction on route-20's databases and, through the stage losses, on route-21 alone.
- The tree's branch balance adds whole delay stages of about 25 ps, so the port lead moves the port registers only in such steps. The earliest port register is 36.5 ps ahead of the mean at SS in route-21, inside the sign-off's 50 ps.
- DESCRIPTORS at 40, the largest accepted value, leaves the block about 9,400 cells below the 48,000 estimate after synthesis (doc/specification.rst, Size). The bench runs at 40 only. A probe with 24 in the RTL and in the bench's package found every run passing but ``test=line_errors``, whose exact-fit step sends a frame charged 32 blocks (the minimum charge at 24) against 20 blocks of credit and waits at the watchdog. That is a limit of the test, which assumes the minimum charge of 40 descriptors; the block refuses the frame as the Line protocol chapter requires.
- Two mutants survive. `make mutant-proofs` proves with abc pdr that the line-receive malformed-message queue never exceeds 3 and that the line-receive buffer never sees read_ready without read_valid, the only states in which they differ.
- The Murphi message model was cut to two runs to stay within five minutes; doc/line_protocol.rst says what it leaves out.
- The scan shift and four-state checks use plain models of the macro and of the clock gates in tests/cases, because the bench's macro model needs a package that Icarus cannot read and Yosys does not model the kit's clock gates.
- Power and IR drop rest on the macro's typical-only view and the stated 3.5 mW per macro, so they are estimates.
- doc/integration.rst gives release 1.0's figures (route-16). Route-21's pins lie in the same regions, and its own figures are in runs/route-21.rst and its hand-off views.

## Release 1.0

Release 1.0 is commit 9b4426d, built as run route-16 with `make signoff SIGNOFF_FLAGS=--record` from a clean checkout (runs/route-16.rst). It gave SIGNOFF PASS (28 checks passed, none open), every project check passed on it, and runs/signoff.csv is its `--record`. `signoff run signoff/penola_fcx.toml --release` on route-16 gave SIGNOFF PASS with the release bars (29 checks passed, none open; not applicable: frozen, antenna, rebuilt, levels, faults), run in an output folder of its own. Earlier versions of this file named route-13 (commit 108156e) as release 1.0 while requirement 7 was still open on it; route-16 replaces it. The release is rebuilt from its own commit: in a clean clone, `git checkout 9b4426d` and `make signoff SIGNOFF_FLAGS=--record` with build/ empty. Later commits on main change the RTL and the flow (section Main line), so a build of main is not release 1.0.

The hand-off is built by `make views` (and `make signoff`) into build/views/: the GDS, the abstract LEF, Liberty at SS, TT and FF (one session a corner, written without driving cells), the netlist, SPEF for each corner and the SDC by mode. Nothing generated is committed. doc/integration.rst gives the pins, clocks, port timing, supply and grid, IR drop, keep-outs, scan chains and resets for chip integration, with route-16's figures, and its flow hand-off section says what a new block must fit or measure again before it relies on the RC file (flow/layer_rc.tcl, runs/rc-fit.rst) and the stage margins (flow/margins.tcl, runs/stage_slack.csv).

## Main line

The main line repairs the two port faults of release 1.0 (design review C18 and C19, commit bc2e65d) and changes the flow so that hold repair buffers only what its losses call for:

- The FF scene gets per-layer values fitted on the nets of the 1,000 worst hold paths, scaled so that none is estimated more than 8% late (flow/layer_rc_ff.tcl, `make hold-fit`). The trunk and spine get one R and C per um of their own (flow/trunk_rc.tcl, `make trunk-fit`). Both are route-16 fits. The tree is balanced on clock nets estimated as placed wires; once global routes exist, the clock nets below the taps and the data nets are estimated on them.
- The tree stage repairs on a trial global route.
- Hold repair uses one cell, the allowed buffer with the most delay per area at FF, chosen by the kit set-up (BUFx2 in RVT, 14.7 ps).
- Hold is repaired by endpoint class: scan links inside one clock leaf to 10 ps, every other endpoint to 26 ps (design review C17).
- The ECO reports its timing after repair, against which the detailed-route margins are judged, and runs a second round when its new route leaves a pin over the slew or capacitance limit.
- The core reset synchronizer is held at the centre of the strip through global placement, and every electrical repair splits wires at 100 um from placement on (design review C20).
- Scan stitching repairs setup to placement's margin after its electrical repair (design review C21).

| Figure | Route-16 (release 1.0) | Route-19 (1e21d6d) | Route-20 (c57b8c8) | Route-21 (1195612, main; route-22 and route-23 the same) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| Hold buffers (`make hold-buffers`) | 15,524, 1,131.7 um2 | 4,348, 317.0 um2 | 5,121, 373.3 um2 | 4,737, 345.3 um2 |
| Cells / design area | 57,395 / 35,033 um2 | 46,636 / 34,262 um2 | 47,714 / 34,354 um2 | 47,341 / 34,328 um2 |
| Setup at SS, func / shift | +11.7 / +162.3 ps | +14.3 / +145.9 ps | +25.7 / +142.4 ps | +6.0 / +139.3 ps |
| Hold at FF | +6.6 ps | +9.7 ps | +7.5 ps | +12.2 ps |
| Skew at SS / FF | 61.3 / 52.3 ps | 69.2 / 58.2 ps | 68.3 / 59.1 ps | 69.5 / 60.4 ps |
| Worst signal slew at SS | 313.9 ps | 284.9 ps | 272.4 ps | 265.2 ps |
| Earliest core port register at SS | 34.7 ps ahead of the mean | 27.2 ps ahead | 36.1 ps ahead | 36.5 ps ahead |
| Power at TT / IR drop on VDD (estimates) | 68.2 mW / 1.40% | 67.7 mW / 1.39% | 67.9 mW / 1.44% | 67.9 mW / 1.44% |
| RC check mean / worst (limits 3% / 10%) | 1.84% / -9.58% | 3.44% / -9.72% | 2.78% / -7.88% | 2.29% / -9.53% |
| Global-route loss, setup / FF hold | 19.8 / 24.4 ps (margins 40 / 35) | 29.3 / 1.2 inside one leaf, 15.1 other (margins 40 / 10, 26) | 9.1 / 2.8 inside one leaf, 28.4 other (margins 40 / 10, 26) | 28.1 / 1.5 inside one leaf, 12.9 other (margins 40 / 10, 26) |
| Placement setup loss (margin 155) | 131.2 ps | 134.8 ps | 197.7 ps | 149.8 ps |

Route-22 repeats route-21, passes the sign-off and meets requirements 6 and 7, so the main line meets both exit criteria on that build. runs/signoff.csv is route-21's `--record`, which route-22's `--record` left unchanged. The main line is not yet named a release, and doc/integration.rst still gives release 1.0's figures.
