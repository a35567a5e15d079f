# huaihe_vrf top level from synthesis to GDS

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
# TOP_WORK may name another work area, for a trial beside the main one.
TOP_WORK ?= $(abspath $(TOP_DIR)/../../build/huaihe_vrf)
TOP_RESULTS = $(TOP_WORK)/results/asap7/huaihe_vrf/base

# hardened: the partitions' own abstracts and timing models
# interim: views written from the partitions' RTL ports and port budgets
TOP_VIEWS ?= hardened

# The top takes the partitions' cell choices, DONT_USE from the root Makefile.
TOP_ORFS = $(if $(DONT_USE),,$(error huaihe_vrf: DONT_USE is not set))$(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_WORK) \
	TOP_BUILD=$(TOP_WORK) TOP_VIEWS=$(TOP_VIEWS) DONT_USE_CELLS='$(DONT_USE)'

ifeq ($(TOP_VIEWS),interim)
TOP_SLICE_LEF = $(TOP_WORK)/interim/vrf_slice.lef
TOP_MASK_LEF = $(TOP_WORK)/interim/vrf_mask.lef
else
# abspath takes out the "..", since a shell test fails on a path through a
# work area that does not exist yet, as in a clean checkout.
TOP_SLICE_LEF = $(abspath $(TOP_WORK)/../vrf_slice/results/asap7/vrf_slice/base/vrf_slice.lef)
TOP_MASK_LEF = $(abspath $(TOP_WORK)/../vrf_mask/results/asap7/vrf_mask/base/vrf_mask.lef)
endif

# Interim views take a partition's outline from its own floorplan once that
# exists, and estimate it from the planned cell count before.
TOP_INTERIM = $(TOP_WORK)/interim
TOP_VIEW_TOOLS = $(TOP_DIR)/interim_views.py $(TOP_DIR)/floorplan.py

TOP_RTL_vrf_slice = rtl/slice/vrf_slice.sv
TOP_RTL_vrf_mask = rtl/mask/vrf_mask.sv

.SECONDEXPANSION:
$(TOP_INTERIM)/%.lef $(TOP_INTERIM)/%_slow.lib $(TOP_INTERIM)/%_fast.lib &: $$(TOP_RTL_$$*) flow/constraints/%.ports.sdc \
		$$(wildcard build/$$*/floorplan.mk) $(TOP_VIEW_TOOLS)
	python3 $(TOP_DIR)/interim_views.py $* --rtl $(TOP_RTL_$*) --budgets flow/constraints/$*.ports.sdc \
		$(if $(wildcard build/$*/floorplan.mk),--outline build/$*/floorplan.mk) --out $(TOP_INTERIM)

.PHONY: huaihe_vrf-views huaihe_vrf-synth huaihe_vrf-floorplan huaihe_vrf-place huaihe_vrf-report
.PHONY: huaihe_vrf-cts huaihe_vrf-grt huaihe_vrf-route huaihe_vrf-gds

ifeq ($(TOP_VIEWS),interim)
huaihe_vrf-views: $(TOP_INTERIM)/vrf_slice.lef $(TOP_INTERIM)/vrf_mask.lef
else
huaihe_vrf-views:
	@test -f $(TOP_SLICE_LEF) -a -f $(TOP_MASK_LEF) || \
		{ echo "huaihe_vrf: partition abstracts missing, harden the partitions or set TOP_VIEWS=interim"; exit 1; }
endif

$(TOP_WORK)/plan/floorplan.tcl: $(TOP_SLICE_LEF) $(TOP_MASK_LEF) $(TOP_DIR)/floorplan.py | huaihe_vrf-views
	python3 $(TOP_DIR)/floorplan.py --slice-lef $(TOP_SLICE_LEF) --mask-lef $(TOP_MASK_LEF) --out $(TOP_WORK)/plan

huaihe_vrf-synth: huaihe_vrf-views
	$(TOP_ORFS) synth

# Content stamps
#
# Stages are redone when the content of an input changes, not its date,
# because a checkout or a copy that touches config.mk would otherwise restart
# a finished top. Each stamp holds a hash and is rewritten only when the hash
# changes. In a work area without stamps a new stamp is dated 1970 and
# triggers nothing. In one with stamps, a new input (a hook added to a
# stage) counts as a change.
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_STAMPS_OLD := $(if $(wildcard $(TOP_STAMPS)/*.sha),,-d @0)
content = $(foreach file,$(1),$(TOP_STAMPS)/$(subst /,__,$(abspath $(file))).sha)

$(TOP_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(subst __,/,$*)) || exit 1; sum=$${sum%% *}; \
	if [ ! -f $@ ]; then echo $$sum > $@; touch $(TOP_STAMPS_OLD) $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

.PHONY: FORCE
FORCE:

# Plan and hooks as stage inputs, because the flow does not see them
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/plan/floorplan.tcl \
		$(call content,$(addprefix $(TOP_DIR)/,config.mk macro_place.tcl pdn.tcl after_pdn.tcl scan_replace.tcl))
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb \
		$(call content,$(addprefix $(TOP_DIR)/,pins.tcl after_global_place.tcl repeaters.tcl scan_stitch.tcl))
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb \
		$(call content,$(addprefix $(TOP_DIR)/,cts_pre.tcl cts_post.tcl clock_tree.tcl) \
			flow/constraints/huaihe_vrf.flow.sdc flow/constraints/huaihe_vrf.ports.sdc)
	$(TOP_ORFS) do-cts

# Global routing on its own, to judge congestion and slack before the
# detailed router, which takes eight threads
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call content,$(TOP_DIR)/before_global_route.tcl)
	$(TOP_ORFS) do-grt

# Detailed routing and fill on its own, because the ECO stages below start
# again from its database when only they change
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) NUM_CORES=8 do-5_2_route do-5_3_fillcell

# Routed ECOs
#
# eco_route.tcl routes the timing ECO in a session of its own, because the
# detailed router crashes in the session that made it. route_eco.tcl then
# removes the supply via stacks that the last router violations touch.
TOP_ECO_REPORT = $(TOP_WORK)/reports/asap7/huaihe_vrf/base/5_5_eco_drc.rpt
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb \
		$(call content,$(addprefix $(TOP_DIR)/,timing_eco.tcl eco_route.tcl route_eco.tcl))
	$(TOP_ORFS) NUM_CORES=8 run RUN_SCRIPT=$(TOP_DIR)/timing_eco.tcl RUN_LOG_NAME_STEM=5_5_timing_eco \
		ECO_INPUT=$(TOP_RESULTS)/5_3_fillcell.odb ECO_OUTPUT=$(TOP_RESULTS)/5_5_timing_eco.odb
	$(TOP_ORFS) NUM_CORES=8 run RUN_SCRIPT=$(TOP_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route \
		ECO_INPUT=$(TOP_RESULTS)/5_5_timing_eco.odb ECO_OUTPUT=$(TOP_RESULTS)/5_5_eco_routed.odb \
		ECO_DRC_REPORT=$(TOP_ECO_REPORT)
	ECO_INPUT=$(TOP_RESULTS)/5_5_eco_routed.odb ECO_OUTPUT=$(TOP_RESULTS)/5_6_route_eco.odb \
		ECO_DRC_REPORT=$(TOP_ECO_REPORT) openroad -exit -no_init -no_splash $(TOP_DIR)/route_eco.tcl
	cp $(TOP_RESULTS)/5_6_route_eco.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-5_route.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(call content,$(TOP_DIR)/before_final_report.tcl)
	$(TOP_ORFS) do-finish do-gds

huaihe_vrf-floorplan: huaihe_vrf-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/2_floorplan.odb

huaihe_vrf-place: huaihe_vrf-floorplan
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/3_place.odb

huaihe_vrf-cts: huaihe_vrf-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/4_cts.odb

huaihe_vrf-grt: huaihe_vrf-cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/5_1_grt.odb

huaihe_vrf-route: huaihe_vrf-grt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/5_route.odb

# GDS and a picture of the routed top
huaihe_vrf-gds: huaihe_vrf-route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/6_final.gds
	ODB=$(TOP_RESULTS)/6_final.odb PNG=$(TOP_WORK)/huaihe_vrf_routed.png WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl

# Timing, area and a picture of the placed top
huaihe_vrf-report: huaihe_vrf-place
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/report.tcl \
		RUN_LOG_NAME_STEM=3_report_top

# Flat timing of the top with both partitions, a session per mode and
# corner. SS and FF read the same parasitics, because the kit has one set of
# extraction rules.
TOP_PRINT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_DIR)/config.mk WORK_HOME=$(TOP_WORK)
flat_libs = $(shell $(TOP_PRINT) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p') \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib
FLAT_LIBS_SS = $(call flat_libs,WC_NLDM_LIB_FILES)
FLAT_LIBS_FF = $(call flat_libs,BC_NLDM_LIB_FILES)

# The top is the ECO's, from its own sign-off run.
FLAT_TOP_SIGNOFF = build/signoff/huaihe_vrf_eco

.PHONY: huaihe_vrf-flat-timing
huaihe_vrf-flat-timing:
	@mkdir -p build/flat_timing; status=0; \
	for run in func:SS shift:SS func:FF shift:FF; do \
		mode=$${run%:*}; corner=$${run#*:}; libs="$(FLAT_LIBS_SS)"; \
		if [ $$corner = FF ]; then libs="$(FLAT_LIBS_FF)"; fi; \
		MODE=$$mode CORNER=$$corner LIBS="$$libs" HUAIHE_VRF_SIGNOFF=$(FLAT_TOP_SIGNOFF) \
			HUAIHE_VRF_RESULTS=$(call final,huaihe_vrf) sta -no_init -exit scripts/flat_timing.tcl \
			> build/flat_timing/$$mode-$$corner.log 2>&1 || status=1; \
		grep "^flat_timing: .*\(WNS\|boundaries\|PASS\|FAIL\)" build/flat_timing/$$mode-$$corner.log; \
	done; \
	exit $$status

# Bump feed points for the IR-drop check, from the routed top, into the
# committed signoff/huaihe_vrf.power.toml
.PHONY: huaihe_vrf-bumps huaihe_vrf-signoff
huaihe_vrf-bumps:
	python3 scripts/bump_sources.py $(TOP_RESULTS)/6_final.odb

# Sign-off of the top. The feed points are written afresh beside the
# committed ones, which the command's 'rebuilt' check compares.
huaihe_vrf-signoff: huaihe_vrf-gds
	python3 scripts/bump_sources.py $(TOP_RESULTS)/6_final.odb --out build/bumps/huaihe_vrf.power.toml
	$(SIGNOFF) run signoff/huaihe_vrf.toml -j 8 --out build/signoff/huaihe_vrf
