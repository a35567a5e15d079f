# huaihe_vrf top level: synthesis, floorplan and placement

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_WORK := $(abspath $(TOP_DIR)/../../build/huaihe_vrf)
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
TOP_SLICE_LEF = $(TOP_WORK)/../vrf_slice/results/asap7/vrf_slice/base/vrf_slice.lef
TOP_MASK_LEF = $(TOP_WORK)/../vrf_mask/results/asap7/vrf_mask/base/vrf_mask.lef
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

# The flow does not see the plan or the hooks, so a change to either
# starts the stage again.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_WORK)/plan/floorplan.tcl \
		$(TOP_DIR)/config.mk $(TOP_DIR)/macro_place.tcl $(TOP_DIR)/pdn.tcl
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_DIR)/pins.tcl $(TOP_DIR)/after_global_place.tcl
	$(TOP_ORFS) do-place

huaihe_vrf-floorplan: huaihe_vrf-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/2_floorplan.odb

huaihe_vrf-place: huaihe_vrf-floorplan
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP_RESULTS)/3_place.odb

# Timing, area and a picture of the placed top
huaihe_vrf-report: huaihe_vrf-place
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_DIR)/report.tcl \
		RUN_LOG_NAME_STEM=3_report_top
