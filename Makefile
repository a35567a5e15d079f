# Hardened partitions from RTL through placement. Each level runs in its own
# ORFS work area, build/<level>/, and ORFS restarts a level from the first
# stage whose inputs changed.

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

.PHONY: all synth floorplan place
.PHONY: $(LEVELS:%=%-synth) $(LEVELS:%=%-floorplan) $(LEVELS:%=%-place)

all: place

synth: $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
place: $(LEVELS:%=%-place)

$(LEVELS:%=%-synth): %-synth:
	$(ORFS) synth

$(LEVELS:%=%-floorplan): %-floorplan: %-synth
	$(MAKE) --no-print-directory build/$*/floorplan.tcl
	$(ORFS) floorplan

$(LEVELS:%=%-place): %-place: %-floorplan
	$(ORFS) place

# outline, macros and pins from the synthesized area
.SECONDEXPANSION:
build/%/floorplan.tcl: build/$$*/reports/asap7/$$*/base/synth_stat.txt flow/scripts/floorplan.py
	python3 flow/scripts/floorplan.py $* $< build/$*

include flow/huaihe_vrf/top.mk
include mk/scan.mk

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
ci: ci-function ci-flow ci-early
	@echo "ci: 8 passed, 0 failed (four-state reset, lock, function on RTL, flow check, floorplan check, early vrf_slice, vrf_mask, huaihe_vrf)"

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
