# vrf_slice partition

export PLATFORM = asap7
export DESIGN_NAME = vrf_slice
export DESIGN_NICKNAME = vrf_slice
export NUM_CORES = 4

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
export SDC_FILE = flow/constraints/vrf_slice.flow.sdc
# Files that SDC_FILE sources count as synthesis inputs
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
# Spine edge pins on M4 only, because the slices south of the channel are
# mirrored about x and the slice M4 and M6 tracks start 12 and 16 nm above
# its edge. No shift puts both layers on the top tracks, and the top
# detailed router finds no path to pins off its tracks (DRT-0255).
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = flow/scripts/slice_pdn.tcl

# scan flops in place of plain ones
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl

# placement, with the scan chains stitched ahead of pin placement and the
# spine pins spread along their edge after it
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = flow/scripts/slice_pins.tcl
export SCAN_CHAINS = clk 7 ring_clk 1
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan/chains.json
export POST_DETAIL_PLACE_TCL = flow/scripts/connect_supplies.tcl
# Repair keeps part of the slew and capacitance limits in hand for the
# difference between its estimates and the routed wires. Routing across the
# macro columns lengthened some nets by a fifth, hence 25% of the slew limit.
export SLEW_MARGIN = 25
export CAP_MARGIN = 15

# clock tree
#
# LVT buffers, and no non-default rule on the trunks, because with double
# spacing the global router takes the gated branch trunks on long detours.
# Timing repair waits for cts_post.tcl, which reads the constraints again
# once the tree sets the reference of the port budgets.
# Leaf clusters stay within 10 um, because the registers span the datapath
# and wider leaves give their flops too much clock slew after routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-sink_clustering_max_diameter 10 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/slice_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
# Setup repair aims 40 ps above zero, because setup loses up to 35 ps
# between global routing and the extracted layout.
export SETUP_SLACK_MARGIN = 40
# Hold repair aims 20 ps above zero, because flat timing of the top reads
# hold inside the slice 4 to 6 ps worse than the slice alone.
export HOLD_SLACK_MARGIN = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/slice_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/slice_grt_post.tcl

# Hooks as stage inputs, because the flow does not see them
LEVEL_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(LEVEL_RESULTS)/2_1_floorplan.odb: flow/scripts/scan_replace.tcl
$(LEVEL_RESULTS)/3_1_place_gp_skip_io.odb: flow/scripts/scan_stitch.tcl
$(LEVEL_RESULTS)/3_3_place_gp.odb: flow/scripts/slice_pins.tcl
$(LEVEL_RESULTS)/4_1_cts.odb: flow/scripts/cts_pre.tcl flow/scripts/slice_cts_post.tcl \
	flow/scripts/cts_post.tcl $(LEVEL_SDC)
$(LEVEL_RESULTS)/5_1_grt.odb: flow/scripts/slice_grt.tcl flow/scripts/slice_grt_post.tcl

# views for the top, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export VIEW_SDC = flow/constraints/vrf_slice.views.sdc
export VIEW_DIR = $(WORK_HOME)/views
