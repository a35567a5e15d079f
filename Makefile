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
