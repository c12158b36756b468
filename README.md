# penola-fcx

penola-fcx is one port of a storage-over-WDM extender: a 32GFC buffer-credit spoofing extension port. It terminates the local link from a storage array, returns R_RDY as soon as a frame is buffered, and carries frames over the wavelength against a far-end credit counter kept in 64-byte blocks. Frames from the far end wait in a 48 KB line-receive buffer until the array gives BB_Credit. The block is one flat level, `penola_fcx`, in ASAP7 at a 1.0 GHz core clock, with eight fakeram7_2048x39 SRAM macros.

<img src="runs/route-16.png" alt="routed strip, north at the top" height="400">

The picture is the routed strip of run route-16, 83.4 um by 813.0 um, north at the top, layers above M4 hidden: the low slices of the line-receive buffer at the north end, the high slices at the south end, and the local-receive pair at the centre with most of the logic around it.

## Status

Release 1.0 is the signed-off release. Run route-16, a clean build of its commit 9b4426d, gave **SIGNOFF PASS** in `signoff run` (modes func and shift at SS, TT and FF, 28 checks passed, none open), and every check of the project's own passed on it: clock skew, SLVT share, scan shift through every chain, the four-state reset check, the RC check of requirement 6 and the stage-margin table of requirement 7 over five full runs. The picture and the table below are route-16's. `signoff run signoff/penola_fcx.toml --release` on it also gave SIGNOFF PASS with the release bars (29 checks passed, none open).

Release 1.1, which cuts the 15,524 hold buffers of release 1.0 at their cause, is open (section Release 1.1 below). Its latest build, route-18, repairs hold by endpoint class and carries 4,755 hold buffers with every stage margin covering its loss, but gave SIGNOFF FAIL on one slew pin that the ECO's full route moved over the limit, and the RC check of requirement 6 missed on one path. Route-18 is the one full build of the present flow, so requirement 7 is open for it (signoff/pending). The RTL is frozen at commit 5ef7e9c (doc/specification.rst, RTL freeze), and runs/ holds the record of every run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | setup +0.012 ns at SS in func, +0.162 ns in shift; met at TT and FF | route-16, 9b4426d |
| Hold at FF | met | +0.007 ns in func and shift, met at every corner | route-16, 9b4426d |
| Management clock | 10 ns | met in both modes at every corner | route-16, 9b4426d |
| Scan shift | 100 MHz | met in shift at every corner | route-16, 9b4426d |
| Uncertainty | setup 30 ps, hold 8 ps | in the SDC of both modes; the sign-off sdc check passes | route-16, 9b4426d |
| Port budgets | PCS 400 ps, framer 450 ps, register port 4 ns | in the SDC from the mean clock arrival; port registers within 50 ps of it, the earliest 34.7 ps ahead at SS (sign-off clocks check passes) | route-16, 9b4426d |
| Core clock skew | 80 ps | 61.3 ps at SS, 52.3 ps at FF (scripts/clock_skew.tcl) | route-16, 9b4426d |
| Clock-pin slew | 60 ps at TT | worst 49.6 ps (sign-off clocks check) | route-16, 9b4426d |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 313.9 ps at SS against 320 ps (sign-off electrical check) | route-16, 9b4426d |
| SLVT share | at most 32% of cells | 3.7% (scripts/slvt_share.tcl) | route-16, 9b4426d |
| Outline | strip of about 10:1, 50% start, at most 68,000 um2 | 83.376 x 812.970 um (9.75:1, 67,782 um2), 53.2% routed | route-16, 9b4426d |
| Pins | PCS west, framer east, middle half; register port and clocks north | checked by scripts/check_floorplan.tcl | CI, every landing |
| Signal layers | M1 to M7, M8 and M9 for power | routed on M2 to M7, no net above M7 (sign-off routing) | route-16, 9b4426d |
| Static IR drop | 2% per rail | 1.40% on VDD, 0.82% on VSS (estimate, typical-only SRAM model, 3.5 mW per macro) | route-16, 9b4426d |
| Power | | 68.2 mW on the workload at TT (estimate, typical-only SRAM model) | route-16, 9b4426d |
| DRC, LVS | clean | 0 violations outside the rules that stock blocks break; LVS clean | route-16, 9b4426d |
| Scan | full scan, at most 500 flops a chain | 21 chains, at most 395 flops, ordered by clock leaf; shift check passes on the final database | route-16, 9b4426d |
| Throughput | 0.8 words per cycle each way | 0.891 local to line, 0.889 line to local (bench workload) | bench, every landing |
| R_RDY latency | at most 6 cycles | 5, or 6 with one ready-low cycle (bench rrdy_latency) | bench, every landing |
| Cells | about 48,000 | 38,307 after synthesis, 57,395 routed with tree, hold and repair buffers, of which 15,524 hold buffers | route-16, 9b4426d |
| RC fit (requirement 6) | 3% mean, 10% any path | 1.84% mean, worst -9.58%, no path over 10%, on the build made with the file, extracted at the platform's vias (route-2 fit, runs/rc-fit.rst) | route-16, 9b4426d |
| Stage margins (requirement 7) | each margin covers its loss over three full runs | every margin of release 1.0 covers the largest loss of route-8, route-12, route-13, route-14 and route-16 (`make stage-margins` at 9b4426d); route-16 lost 19.8 ps of setup and 24.4 ps of hold at global route against margins of 40 and 35 ps. Open for the present flow, which has one full run, route-18 | runs/stage_slack.csv, route-16 |

## Use

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/penola_fcx.toml --only lock,design,bench,coverage,mutants`, the abc pdr proofs that the two surviving mutants change no output (`make mutant-proofs`), synthesis and the project's Tcl stages through placement and scan stitching, `signoff run --early` on the stitched database, and the project's own floorplan, four-state reset and scan shift checks. It takes about 14 minutes. The goals are judged only by the whole sign-off, because the locked `die_area_um2` goal is measured on the layout.

`make signoff` builds from the checkout to GDS and the hand-off views (placement, scan stitching, clock tree, global and detailed routing, the ECO on the routed database, fill, GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC in build/views/) and then runs the whole sign-off and the project's own checks: clock skew, SLVT share, the hold-buffer count by endpoint class, scan shift through every chain, the four-state reset check, the RC check of requirement 6 (`make rc-check`) and the stage-margin table of requirement 7 (`make stage-margins`). It took 2 hours 27 minutes to the views, 20 minutes for the sign-off and 8 for the project's checks at eight cores (route-18), and a detailed route needs about 30 GB of memory. `make stage-slack RUN=name` adds a finished run's stage slack to runs/stage_slack.csv, and `make stage-margins` judges the runs named in `MARGIN_RUNS` of the Makefile, those built with the present estimate files and margins, and fails while fewer than three are named. `make rc-fit` fits flow/layer_rc.tcl again to the current build, `make hold-fit` the FF values of flow/layer_rc_ff.tcl and `make trunk-fit` the trunk's values of flow/trunk_rc.tcl. `make model` runs the Murphi models of the line protocol (outside CI; it installs the Debian package rumur).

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

None of these fails a target of the specification in release 1.0.

- Requirement 7 on the present flow: route-18 is its one full build, and its losses lie within every margin (global-route hold 1.0 ps inside one clock leaf against 10 ps, 17.7 ps elsewhere against 26 ps; setup 25.8 ps against 40 ps), but `make stage-margins` needs three (signoff/pending).
- Route-18 gave SIGNOFF FAIL on one pin: the ECO's full route moved a 100 um scan link from 13.0 to 20.6 fF of wire and its slew at SS to 329.3 ps against the 320 ps limit (runs/route-18.rst). Route-16 and route-17 passed at 313.9 and 302.8 ps. The ECO repairs before it routes the whole block again, so a net that the repair did not touch can leave the limit in the new route.
- Requirement 6 missed on route-18 on one of the 1,000 paths (-10.65%, mean 1.59%): two nets of one long buffered hop were extracted about 30% above their estimate. It held on route-16 with 0.42 points to spare (-9.58%) and on route-17 with 2.07 (-7.93%), and route-14 missed in the same way (-11.76%). The RC file is the route-2 fit, whose V1 and V2 values (24.7 and 28.7 ohm) are effective rather than physical (runs/rc-fit.rst).
- Hold buffers: route-18 has 4,755 (346.6 um2) against route-16's 15,524 (1,131.7 um2), none of them on a link inside one leaf. The 26 ps margin of the other class costs more than route-17's 15 ps did (2,748), which its loss exceeded.
- The register clock arrivals at FF still part from their global-route estimate by -17.3 to +15.9 ps from one leaf to another (route-18), which sets the hold loss of links between leaves and so the 26 ps margin.
- The ECO still routes the whole block again after any repair (45 minutes of routing in route-18), which moves nets that it did not touch. Routing only the touched nets and the nets of their neighbours on route-18 kept every untouched net and left no slew pin over the limit, but ended with 781 violations after 77 minutes, 735 of them M1 and M2 spacing of clock nets that had lost their wires, mostly against the supply rails (run eco-3; eco-2 on route-16 was left with 758 M1 and M2 spacing violations).
- The tree's branch balance adds whole delay stages of about 25 ps, so the port lead moves the port registers only in such steps (a lead of 15 ps gave the same tree as 25 ps). The earliest port register is 34.7 ps ahead of the mean at SS in route-16 and 23.4 ps in route-17, inside the sign-off's 50 ps.
- The outline is 812.970 um tall in the built strip, against 813.240 um in the floorplan chapter's derivation, because the die height follows the synthesized cell area.
- DESCRIPTORS at 40, the largest accepted value, leaves the block about 9,700 cells below the 48,000 estimate after synthesis (doc/specification.rst, Size).
- Two mutants survive. `make mutant-proofs` proves with abc pdr that the line-receive malformed-message queue never exceeds 3 and that the line-receive buffer never sees read_ready without read_valid, the only states in which they differ.
- The Murphi message model was cut to two runs to stay within five minutes; doc/line_protocol.rst says what it leaves out.
- The scan shift and four-state checks use plain models of the macro and of the clock gates in tests/cases, because the bench's macro model needs a package that Icarus cannot read and Yosys does not model the kit's clock gates.
- Power and IR drop rest on the macro's typical-only view and the stated 3.5 mW per macro, so they are estimates.

## Release 1.0

Release 1.0 is commit 9b4426d, built as run route-16 with `make signoff SIGNOFF_FLAGS=--record` from a clean checkout (runs/route-16.rst). It gave SIGNOFF PASS (28 checks passed, none open), every project check passed on it, and runs/signoff.csv is its `--record`. `signoff run signoff/penola_fcx.toml --release` on route-16 gave SIGNOFF PASS with the release bars (29 checks passed, none open; not applicable: frozen, antenna, rebuilt, levels, faults), run in an output folder of its own. Earlier versions of this file named route-13 (commit 108156e) as release 1.0 while requirement 7 was still open on it; route-16 replaces it. The release is rebuilt from its own commit: in a clean clone, `git checkout 9b4426d` and `make signoff SIGNOFF_FLAGS=--record` with build/ empty. Later commits on main change the flow (section Release 1.1), so a build of main is not release 1.0.

The hand-off is built by `make views` (and `make signoff`) into build/views/: the GDS, the abstract LEF, Liberty at SS, TT and FF (one session a corner, written without driving cells), the netlist, SPEF for each corner and the SDC by mode. Nothing generated is committed. doc/integration.rst gives the pins, clocks, port timing, supply and grid, IR drop, keep-outs, scan chains and resets for chip integration, with route-16's figures, and its flow hand-off section says what a new block must fit or measure again before it relies on the RC file (flow/layer_rc.tcl, runs/rc-fit.rst) and the stage margins (flow/margins.tcl, runs/stage_slack.csv).

## Release 1.1 (open)

Release 1.1 keeps the RTL and the bench of release 1.0 and changes the flow so that hold repair buffers only what its losses call for. The changes, from the analysis of route-16's databases (runs/hold-1.rst) and the builds after it:

- The FF scene gets per-layer values fitted on the nets of the 1,000 worst hold paths, scaled so that none is estimated more than 8% late (flow/layer_rc_ff.tcl, `make hold-fit`). The trunk and spine get one R and C per um of their own (flow/trunk_rc.tcl, `make trunk-fit`). Both are route-16 fits. After the tree, the clock nets are estimated as placed wires and the data nets on their global routes.
- The tree stage repairs on a trial global route, so its hold loss to the global route fell from 16.7 ps (route-16) to 4.8 ps (route-17) and 0.0 ps (route-18).
- Hold repair uses one cell, the allowed buffer with the most delay per area at FF, chosen by the kit set-up (BUFx2 in RVT, 14.7 ps).
- Hold is repaired by endpoint class: scan links inside one clock leaf to 10 ps, every other endpoint to 26 ps (design review C17).
- The ECO keeps the full re-route (runs eco-2 and eco-3).

Route-17 was built before the last two estimate and margin changes (commit b0e9c22 with the ECO of 5ed424a) and route-18 with all of them (commit d607842), against release 1.0:

| Figure | Route-16 (release 1.0) | Route-17 | Route-18 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | SIGNOFF FAIL, one slew pin |
| Hold buffers (`make hold-buffers`) | 15,524, 1,131.7 um2 | 2,748, 200.3 um2 | 4,755, 346.6 um2 |
| Cells / design area | 57,395 / 35,033 um2 | 44,648 / 34,107 um2 | 46,641 / 34,252 um2 |
| Setup at SS, func / shift | +11.7 / +162.3 ps | +12.1 / +186.9 ps | +16.8 / +201.2 ps |
| Hold at FF | +6.6 ps | +6.5 ps | +9.9 ps |
| Skew at SS / FF | 61.3 / 52.3 ps | 59.9 / 55.4 ps | 60.1 / 57.5 ps |
| Worst signal slew at SS | 313.9 ps | 302.8 ps | 329.3 ps (limit 320) |
| Earliest core port register at SS | 34.7 ps ahead of the mean | 23.4 ps ahead | 23.2 ps ahead |
| Power at TT / IR drop on VDD (estimates) | 68.2 mW / 1.40% | 67.9 mW / 1.54% | 67.9 mW / 1.55% |
| RC check mean / worst | 1.84% / -9.58% | 1.99% / -7.93% | 1.59% / -10.65% (limit 10%) |
| Global-route loss, setup / FF hold | 19.8 / 24.4 ps (margins 40 / 35) | 27.7 / 38.5 ps (margins 40 / 15) | 25.8 / 1.0 inside one leaf, 17.7 other (margins 40 / 10, 26) |

Route-18 met the hold-buffer target of at most 6,000 with margins that cover their losses. Against route-16 its setup slack is better (+16.8 against +11.7 ps at SS), its earliest port register lies nearer the mean (23.2 against 34.7 ps ahead), and power fell from 68.2 to 67.9 mW. Skew at FF rose from 52.3 to 57.5 ps and the IR drop on VDD from 1.40% to 1.55%, both well inside their limits and as in route-17 (55.4 ps, 1.54%); the tree is balanced at SS, and neither rise has been traced to its cause. Its design area is 145 um2 above route-17's, nearly all of it the 2,007 more hold buffers (146.3 um2) that the 26 ps margin of the other class costs. It is no release: the ECO's full route moved one untouched scan link over the slew limit, one path of the RC check was extracted 10.65% above its estimate, and requirement 7 needs two more full runs with the same files and margins. Release 1.1 needs those three runs, each within its margins, and the closure build among them passing the sign-off, `signoff run --release` and every project check.
