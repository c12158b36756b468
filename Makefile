# penola-fcx build: bench, model checks, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := ci
SIGNOFF_CONFIG := signoff/penola_fcx.toml

include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include flow/rc.mk
include flow/proofs.mk

.PHONY: bench model early floorplan-check ci signoff stage-slack stage-margins

# bench, coverage and mutants on the RTL
# The goals are left to the whole sign-off, since die_area_um2 is measured on the layout.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	sh model/run.sh

# constraints and taps on the placed database
early: build/stitch/stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early build/stitch/stitch.odb

floorplan-check: build/stitch/stitch.odb
	CHECK_FLOORPLAN_ODB=build/stitch/stitch.odb openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# what every landing runs
ci: bench mutant-proofs place early stitch floorplan-check reset-check scan-check

# the whole sign-off from a clean checkout, then the project's own checks
# The own checks run whatever the verdict, and make fails if either part fails. SIGNOFF_FLAGS can
# add --record, which renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: gds views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k backend-checks scan-check reset-check rc-check stage-margins || status=1; \
	exit $$status

# stage slack of this build into runs/stage_slack.csv, after a whole sign-off run (RUN=name)
stage-slack:
	@test -n "$(RUN)" || { echo "stage-slack: give RUN=name"; exit 1; }
	python3 scripts/stage_margins.py collect $(RUN) $$(git rev-parse --short HEAD) build \
		build/signoff/penola_fcx/report.json

# every stage margin against its recorded loss, over at least three runs
# The losses are judged on the full runs built with the present estimate files (flow/layer_rc.tcl,
# flow/layer_rc_ff.tcl, flow/trunk_rc.tcl), margins and flow. Route-18 to route-20 had the same
# files and margins, but stitching left its links without timing repair and the clock nets were
# estimated as placed wires after the tree. Route-22 and route-23 repeat route-21 exactly.
MARGIN_RUNS := route-21 route-22 route-23
stage-margins:
	python3 scripts/stage_margins.py check runs/stage_slack.csv flow/margins.tcl $(MARGIN_RUNS)
