# Hardened partitions from RTL to GDS, views and sign-off. Each level runs in
# its own ORFS work area, build/<level>/, and ORFS restarts a level from the
# first stage whose inputs changed.

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

LEVELS = vrf_slice vrf_mask

# The platform sets DONT_USE_CELLS in its own configuration, so only the
# command line can change it. Unlike the platform's list, this one allows
# clock gates and scan flops and bars DFFHQx4, which has no scan twin.
# Flops, latches and clock gates stay LVT.
SEQUENTIAL = DFF* SDF* ICG* DHL* DLL*
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* \
	$(foreach vt,R SL,$(SEQUENTIAL:%=%_ASAP7_75t_$(vt)))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$*/config.mk WORK_HOME=build/$* \
	DONT_USE_CELLS='$(DONT_USE)'

STAGES = synth floorplan place cts route gds views
.PHONY: all $(STAGES) $(foreach stage,$(STAGES) signoff,$(LEVELS:%=%-$(stage)))

all: place

$(foreach stage,$(STAGES),$(eval $(stage): $(LEVELS:%=%-$(stage))))

$(LEVELS:%=%-synth): %-synth:
	$(ORFS) synth

$(LEVELS:%=%-floorplan): %-floorplan: %-synth
	$(MAKE) --no-print-directory build/$*/floorplan.tcl
	$(ORFS) floorplan

$(LEVELS:%=%-place): %-place: %-floorplan
	$(ORFS) place

$(LEVELS:%=%-cts): %-cts: %-place
	$(ORFS) cts

# Global routing runs on its own first, so that its congestion and slack
# can be judged before the detailed router, which takes eight threads.
$(LEVELS:%=%-route): %-route: %-cts
	$(ORFS) grt
	$(ORFS) NUM_CORES=8 route


$(LEVELS:%=%-gds): %-gds: %-route
	$(ORFS) finish
	ODB=build/$*/results/asap7/$*/base/6_final.odb PNG=build/$*/$*_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl

# Abstract and timing views for the top. Each corner has a session of its
# own, since with several corners loaded every view would get the slow
# corner's clock-to-output.
$(LEVELS:%=%-views): %-views: %-gds
	for corner in SS TT FF; do \
		$(ORFS) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			VIEW_CORNER=$$corner || exit 1; \
	done

$(LEVELS:%=%-signoff): %-signoff: %-views
	$(SIGNOFF) run signoff/$*.toml -j 8 --out build/signoff/$*

# Whole sign-off: every level from RTL to GDS and the command on each, then
# the project's own checks on the final databases. It takes hours, so it
# runs outside CI; every check runs even when one before it failed.
LEVELS_ALL = $(LEVELS) huaihe_vrf
.PHONY: signoff own-checks $(LEVELS_ALL:%=%-clock-report) $(LEVELS_ALL:%=%-floorplan-check)
signoff: vrf_slice-signoff vrf_mask-signoff huaihe_vrf-signoff huaihe_vrf-eco-signoff
	$(MAKE) --no-print-directory own-checks

# The top's own checks read the ECO's database, which is the top's final one.
final = build/$(1)/results/asap7/$(1)/$(if $(filter huaihe_vrf,$(1)),eco,base)

own-checks:
	@status=0; \
	for target in fourstate eco-tests huaihe_vrf-flat-timing $(LEVELS_ALL:%=scan-shift-%) \
			$(LEVELS_ALL:%=%-clock-report) $(LEVELS_ALL:%=%-floorplan-check) vt-share; do \
		$(MAKE) --no-print-directory $$target || { echo "own-checks: $$target FAILED"; status=1; }; \
	done; \
	echo "own-checks: $$([ $$status = 0 ] && echo pass || echo FAIL)"; exit $$status

$(LEVELS_ALL:%=%-clock-report): %-clock-report:
	LEVEL=$* ODB=$(call final,$*)/6_final.odb SPEF=$(call final,$*)/6_final.spef \
		SDC=flow/constraints/$*.func.sdc LIBS="$(slow_libs)" openroad -exit -no_init scripts/clock_report.tcl

$(LEVELS_ALL:%=%-floorplan-check): %-floorplan-check:
	python3 scripts/check_floorplan.py $* $(call final,$*)/6_final.odb flow/$*/config.mk \
		--stat build/$*/reports/asap7/$*/base/synth_stat.txt

.PHONY: vt-share
vt-share:
	python3 scripts/vt_share.py $(foreach level,$(LEVELS_ALL),$(call final,$(level))/6_final.v)

# outline, macros and pins from the synthesized area
.SECONDEXPANSION:
build/%/floorplan.tcl: build/$$*/reports/asap7/$$*/base/synth_stat.txt flow/scripts/floorplan.py
	python3 flow/scripts/floorplan.py $* $< build/$*

include flow/huaihe_vrf/top.mk
include mk/scan.mk
include mk/bus_plan.mk
include mk/handoff.mk
include mk/eco.mk
# The reset-pair test comes with the ECO's patch and runs in its copy.
-include mk/reset_pairs.mk

# Checks of every landing
#
# ci runs the function checks on RTL, takes the slice through global and
# detailed placement with the flow and floorplan checks, and holds every
# level's constraints to its limits with signoff's early run. The top is
# synthesized against interim views of the partitions, which CI does not
# harden.
SIGNOFF = signoff
SLICE_RESULTS = build/vrf_slice/results/asap7/vrf_slice/base
SLICE_REPORTS = build/vrf_slice/reports/asap7/vrf_slice/base
MASK_RESULTS = build/vrf_mask/results/asap7/vrf_mask/base
slow_libs = $(shell $(ORFS_PRINT) print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
ORFS_PRINT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$*/config.mk WORK_HOME=build/$*

.PHONY: ci ci-function ci-flow ci-early fourstate lint
ci: ci-function eco-function ci-flow ci-early
	@echo "ci: 10 passed, 0 failed (four-state reset, lock, function on RTL, ECO's tests and function on its patched RTL, flow check, floorplan check, early vrf_slice, vrf_mask, huaihe_vrf)"

ci-function: fourstate
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/huaihe_vrf.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

ci-flow: vrf_slice-place
	$(MAKE) --no-print-directory vrf_slice-flow-check
	python3 scripts/check_floorplan.py vrf_slice $(SLICE_RESULTS)/3_place.odb flow/vrf_slice/config.mk --stat $(SLICE_REPORTS)/synth_stat.txt

%-flow-check:
	LIBS="$(slow_libs)" ODB=build/$*/results/asap7/$*/base/3_place.odb SDC=flow/constraints/$*.func.sdc \
		openroad -exit -no_init scripts/flow_check.tcl

ci-early: vrf_slice-place vrf_mask-synth
	$(MAKE) --no-print-directory huaihe_vrf-synth TOP_VIEWS=interim
	$(SIGNOFF) run signoff/vrf_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff/ci-early-vrf_slice
	$(SIGNOFF) run signoff/vrf_mask.toml --early $(MASK_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-vrf_mask
	$(SIGNOFF) run signoff/huaihe_vrf.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-huaihe_vrf

# Four-state reset check on RTL, or on a netlist with NETLIST=file.v
FOURSTATE_DESIGN = $(if $(NETLIST),$(NETLIST) rtl/common/vrf_sram.sv,rtl/*/*.sv)
fourstate:
	mkdir -p build/fourstate
	iverilog -g2012 -o build/fourstate/sim -s huaihe_vrf_fourstate_tb $(FOURSTATE_DESIGN) \
		models/fakeregfile_32x46.sv models/ICGx1_ASAP7_75t_L.v tb/fourstate/huaihe_vrf_fourstate_tb.sv
	vvp -n build/fourstate/sim | tee build/fourstate/run.log
	grep -q "^FOURSTATE PASS" build/fourstate/run.log

lint:
	verilator --lint-only -Wall -Wno-SYNCASYNCNET --top-module huaihe_vrf rtl/*/*.sv models/fakeregfile_32x46.sv models/ICGx1_ASAP7_75t_L.v
