KLAYOUT := klayout
VIEW_CORNERS := ss tt ff
VIEW_SDC := constraints/penola_fcx_func.sdc constraints/penola_fcx_shift.sdc \
            constraints/penola_fcx_common.sdc constraints/penola_fcx_crossings.sdc
SIGNOFF_LAYOUT := build/backend/signoff_layout

.PHONY: cts global_route detail_route route eco final gds views backend-checks slvt-share hold-buffers signoff-layout

cts: build/cts/cts.odb
global_route: build/route/global.odb
detail_route: build/route/route.odb
route: detail_route
eco: build/eco/eco.odb
final: build/final/final.odb
gds: build/final/final.gds
views: build/views/penola_fcx.lef $(foreach corner,$(VIEW_CORNERS),build/views/penola_fcx_$(corner).lib) \
       build/views/penola_fcx.gds build/views/sdc.stamp

# estimate values read by every stage after the tree
FLOW_RC := flow/layer_rc.tcl flow/layer_rc_ff.tcl flow/trunk_rc.tcl

# clock tree
build/cts/inputs.md5: build/stitch/stitch.odb build/stitch/chains.txt build/kit/kit.tcl flow/load.tcl flow/cts.tcl \
		$(FLOW_RC) flow/margins.tcl $(FLOW_SDC) FORCE
	$(call stamp)

build/cts/cts.odb: build/cts/inputs.md5
	$(OPENROAD) -log build/cts/cts.log flow/cts.tcl

# global route
# The stage fails on overflow, or when timing after repair is too far off for detailed routing.
build/route/global_inputs.md5: build/cts/cts.odb flow/load.tcl flow/global_route.tcl \
		$(FLOW_RC) flow/margins.tcl $(FLOW_SDC) FORCE
	$(call stamp)

build/route/global.odb: build/route/global_inputs.md5
	$(OPENROAD) -log build/route/global.log flow/global_route.tcl

# detailed route
build/route/detail_inputs.md5: build/route/global.odb flow/load.tcl flow/detail_route.tcl flow/kit_vias.tcl FORCE
	$(call stamp)

# Detailed routing and the ECO's route are most of the run, so they get eight threads, pinned like
# the other stages. ROUTE_THREADS can set another count for a run of its own.
ROUTE_THREADS ?= 8

build/route/route.odb: build/route/detail_inputs.md5
	openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/route/detail.log flow/detail_route.tcl

# ECO on the routed database: slew, hold and setup repair on extracted parasitics, then the
# block is routed again
build/eco/inputs.md5: build/route/route.odb flow/load.tcl flow/eco.tcl flow/kit_vias.tcl $(FLOW_RC) \
		flow/margins.tcl $(FLOW_SDC) FORCE
	$(call stamp)

# A second round repairs and routes again where the first round's route left a pin over the slew
# or capacitance limit.
build/eco/eco.odb: build/eco/inputs.md5
	openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/eco/eco.log flow/eco.tcl
	if grep -q '^eco: [0-9]* pins over the slew or capacitance limit after round 1' build/eco/eco.log; then \
		ECO_ROUND=2 openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/eco/eco_2.log flow/eco.tcl && \
		cp build/eco/eco_2.odb $@; \
	else \
		cp build/eco/eco_1.odb $@; \
	fi

# fill, final database and netlist
build/final/inputs.md5: build/eco/eco.odb flow/load.tcl flow/finish.tcl FORCE
	$(call stamp)

build/final/final.odb build/final/final.def build/final/final.v &: build/final/inputs.md5
	$(OPENROAD) -log build/final/finish.log flow/finish.tcl

# GDS
# The technology file lists its LEFs relative to the DEF's folder. Streamed with LEF paths that
# don't resolve, KLayout drops the signal vias with a warning only.
build/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt build/kit/kit.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir build/final \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef

# The platform ships no layout for fakeram7_2048x39, so its cell stays empty and the macro is a
# black box in the GDS. The DEF's 1 nm unit is read onto the kit's 0.25 nm grid, which KLayout
# reports as a warning of its own.
build/final/final.gds: build/final/final.def build/final/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_2048x39' $(KLAYOUT) -zz -rd design_name=penola_fcx \
		-rd in_def=build/final/final.def \
		-rd in_files="$(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)" \
		-rd seal_file= -rd layer_map= \
		-rd tech_file=build/final/klayout.lyt -rd out_file=$(@:.gds=_partial.gds) \
		-r $(FLOW_HOME)/util/def2stream.py > build/final/gds.log 2>&1 \
		|| { tail -20 build/final/gds.log; exit 1; }
	@if grep -i "warning" build/final/gds.log | grep -v "Matches GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU"; then \
		echo "gds: KLayout warned, see build/final/gds.log"; exit 1; fi
	mv $(@:.gds=_partial.gds) $@

# hand-off views, one session a corner
build/views/penola_fcx_%.lib build/views/penola_fcx_%.spef &: build/final/final.odb flow/views.tcl flow/kit_vias.tcl $(VIEW_SDC)
	@mkdir -p build/views
	VIEW_CORNER=$* $(OPENROAD) -log build/views/views_$*.log flow/views.tcl

build/views/penola_fcx.lef build/views/penola_fcx.v: build/views/penola_fcx_tt.lib

build/views/penola_fcx.gds: build/final/final.gds
	cp $< $@

build/views/sdc.stamp: $(VIEW_SDC)
	@mkdir -p build/views/sdc
	cp $^ build/views/sdc/
	touch $@

# own checks on the final layout
backend-checks: clock-skew-ss clock-skew-ff slvt-share hold-buffers

clock-skew-%: build/views/penola_fcx_%.spef build/final/final.odb
	@mkdir -p build/backend
	CHECK_CORNER=$* $(OPENROAD) -log build/backend/clock_skew_$*.log scripts/clock_skew.tcl

slvt-share: build/final/final.odb
	@mkdir -p build/backend
	$(OPENROAD) -log build/backend/slvt_share.log scripts/slvt_share.tcl

# hold buffers by endpoint class, a figure of the run records
hold-buffers: build/final/final.odb
	@mkdir -p build/backend
	HOLD_BUFFERS_ODB=build/final/final.odb $(OPENROAD) -log build/backend/hold_buffers.log scripts/hold_buffers.tcl

# layout checks of the sign-off on the final database, in a folder of their own
signoff-layout: build/final/final.odb build/final/final.gds
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing -j 4 --out $(SIGNOFF_LAYOUT)
