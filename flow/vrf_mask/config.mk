# vrf_mask partition

export PLATFORM = asap7
export DESIGN_NAME = vrf_mask
export DESIGN_NICKNAME = vrf_mask
export NUM_CORES = 4

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv rtl/mask/*.sv))
export SDC_FILE = flow/constraints/vrf_mask.flow.sdc
# Files that SDC_FILE sources count as synthesis inputs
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

# scan flops in place of plain ones
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl

# placement, with the scan chains stitched ahead of pin placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk 6 ring_clk 1
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan/chains.json
export POST_DETAIL_PLACE_TCL = flow/scripts/connect_supplies.tcl
# Repair keeps 15% of the slew and capacitance limits in hand for the
# difference between its estimates and the routed wires.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# clock tree
#
# LVT buffers, and no non-default rule on the trunks, because with double
# spacing the global router takes the gated branch trunks on long detours.
# Timing repair waits for cts_post.tcl, which reads the constraints again
# once the tree sets the reference of the port budgets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10

# Hooks as stage inputs, because the flow does not see them
LEVEL_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(LEVEL_RESULTS)/2_1_floorplan.odb: flow/scripts/scan_replace.tcl
$(LEVEL_RESULTS)/3_1_place_gp_skip_io.odb: flow/scripts/scan_stitch.tcl
$(LEVEL_RESULTS)/4_1_cts.odb: flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl $(LEVEL_SDC)

# views for the top, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEW_SDC = flow/constraints/vrf_mask.views.sdc
export VIEW_DIR = $(WORK_HOME)/views
