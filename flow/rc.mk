RC_DIR := build/rcfit
RC_FIT_RUN ?= route-2
RC_GLOBAL_DB ?= build/route/global.odb
RC_ROUTED_DB ?= build/route/route.odb
RC_SPEF ?= build/route/route.spef
RC_INPUTS := RC_CHECK_GLOBAL=$(RC_GLOBAL_DB) RC_CHECK_ROUTED=$(RC_ROUTED_DB) RC_CHECK_SPEF=$(RC_SPEF)

.PHONY: rc-fit hold-fit trunk-fit rc-check

# The route databases are read as they stand and never rebuilt from here, because a new
# flow/layer_rc.tcl is itself an input of the global route.

# per-layer fit on nets, then one scale from two trial checks of the worst paths
# The trial checks are expected to miss the limits, so only their tables are used.
rc-fit:
	@mkdir -p $(RC_DIR)
	rm -f $(RC_DIR)/check_base.rpt $(RC_DIR)/check_step.rpt
	RC_FIT_GLOBAL=$(RC_GLOBAL_DB) RC_FIT_SPEF=$(RC_SPEF) RC_FIT_TABLE=$(RC_DIR)/net_lengths.csv \
		$(OPENROAD) -log $(RC_DIR)/fit.log scripts/rc_fit.tcl
	python3 scripts/rc_fit.py nets $(RC_SPEF) $(RC_DIR)/net_lengths.csv $(RC_DIR) --run $(RC_FIT_RUN)
	-$(RC_INPUTS) RC_CHECK_LAYER_RC=$(RC_DIR)/layer_rc_base.tcl RC_CHECK_REPORT=$(RC_DIR)/check_base.rpt \
		$(OPENROAD) -log $(RC_DIR)/check_base.log scripts/rc_check.tcl
	-$(RC_INPUTS) RC_CHECK_LAYER_RC=$(RC_DIR)/layer_rc_step.tcl RC_CHECK_REPORT=$(RC_DIR)/check_step.rpt \
		$(OPENROAD) -log $(RC_DIR)/check_step.log scripts/rc_check.tcl
	python3 scripts/rc_fit.py scale $(RC_DIR) flow/layer_rc.tcl

# per-layer values at FF, fitted on the nets of the worst hold paths, then one scale from two
# trial checks of those paths
HOLD_FIT_RUN ?= route-16
hold-fit:
	@mkdir -p $(RC_DIR)
	rm -f $(RC_DIR)/hold_check_base.rpt $(RC_DIR)/hold_check_step.rpt
	RC_FIT_CHECK=hold RC_FIT_GLOBAL=$(RC_GLOBAL_DB) RC_FIT_SPEF=$(RC_SPEF) RC_FIT_TABLE=$(RC_DIR)/hold_lengths.csv \
		$(OPENROAD) -log $(RC_DIR)/hold_fit.log scripts/rc_fit.tcl
	python3 scripts/rc_fit.py hold $(RC_SPEF) $(RC_DIR)/hold_lengths.csv $(RC_DIR) --run $(HOLD_FIT_RUN)
	$(RC_INPUTS) RC_CHECK_MODE=hold RC_CHECK_LAYER_RC=$(RC_DIR)/hold_rc_base.tcl \
		RC_CHECK_REPORT=$(RC_DIR)/hold_check_base.rpt $(OPENROAD) -log $(RC_DIR)/hold_check_base.log scripts/rc_check.tcl
	$(RC_INPUTS) RC_CHECK_MODE=hold RC_CHECK_LAYER_RC=$(RC_DIR)/hold_rc_step.tcl \
		RC_CHECK_REPORT=$(RC_DIR)/hold_check_step.rpt $(OPENROAD) -log $(RC_DIR)/hold_check_step.log scripts/rc_check.tcl
	python3 scripts/rc_fit.py hold-scale $(RC_DIR) flow/layer_rc_ff.tcl

# one R and C per um for the trunk and spine nets, which run under twice the spacing
TRUNK_FIT_RUN ?= route-16
trunk-fit:
	@mkdir -p $(RC_DIR)
	RC_FIT_GLOBAL=$(RC_GLOBAL_DB) RC_FIT_SPEF=$(RC_SPEF) RC_FIT_TABLE=$(RC_DIR)/net_lengths.csv \
		$(OPENROAD) -log $(RC_DIR)/fit.log scripts/rc_fit.tcl
	python3 scripts/rc_fit.py trunk $(RC_SPEF) $(RC_DIR)/net_lengths.csv flow/trunk_rc.tcl --run $(TRUNK_FIT_RUN)

# estimated path delay against extraction on the current route
rc-check:
	@mkdir -p $(RC_DIR)
	$(RC_INPUTS) RC_CHECK_REPORT=$(RC_DIR)/rc_check.rpt \
		$(OPENROAD) -log $(RC_DIR)/rc_check.log scripts/rc_check.tcl
