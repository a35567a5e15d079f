# vrf_slice partition, from RTL through placement

export PLATFORM = asap7
export DESIGN_NAME = vrf_slice
export DESIGN_NICKNAME = vrf_slice
export NUM_CORES = 4

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
export SDC_FILE = flow/constraints/vrf_slice.func.sdc
# SDC_FILE sources these, so they count as synthesis inputs as it does.
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/clock_period.txt: \
	flow/constraints/common.sdc flow/constraints/vrf_slice.ports.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# Adders are left to ORFS's ABC pass, which maps them for delay, rather than
# to the stock map's full and half adders or Yosys's own generic ABC run.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# register-file macro, with its typical view at both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY = fakeregfile_32x46

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, written after synthesis by flow/scripts/floorplan.py
-include $(WORK_HOME)/floorplan.mk
export IO_CONSTRAINTS = $(WORK_HOME)/floorplan.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = flow/scripts/slice_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = flow/scripts/connect_supplies.tcl
