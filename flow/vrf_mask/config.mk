# vrf_mask partition, from RTL through placement

export PLATFORM = asap7
export DESIGN_NAME = vrf_mask
export DESIGN_NICKNAME = vrf_mask
export NUM_CORES = 4

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv rtl/mask/*.sv))
export SDC_FILE = flow/constraints/vrf_mask.func.sdc
# SDC_FILE sources these, so they count as synthesis inputs as it does.
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/clock_period.txt: \
	flow/constraints/common.sdc flow/constraints/vrf_mask.ports.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# Adders are left to ORFS's ABC pass, which maps them for delay, rather than
# to the stock map's full and half adders or Yosys's own generic ABC run.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan, written after synthesis by flow/scripts/floorplan.py
-include $(WORK_HOME)/floorplan.mk
export IO_CONSTRAINTS = $(WORK_HOME)/floorplan.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PDN_TCL = flow/scripts/mask_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = flow/scripts/connect_supplies.tcl
