# huaihe_vrf top level

export DESIGN_NAME = huaihe_vrf
export DESIGN_NICKNAME = huaihe_vrf
export PLATFORM = asap7
export NUM_CORES = 4

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/huaihe_vrf

# Partition views, hardened or interim
#
# interim_views.py writes the interim views from the RTL ports and the port
# budgets.
TOP_VIEWS ?= hardened
ifeq ($(TOP_VIEWS),interim)
  SLICE_LEF = $(TOP_BUILD)/interim/vrf_slice.lef
  MASK_LEF = $(TOP_BUILD)/interim/vrf_mask.lef
  SLICE_SLOW_LIB = $(TOP_BUILD)/interim/vrf_slice_slow.lib
  MASK_SLOW_LIB = $(TOP_BUILD)/interim/vrf_mask_slow.lib
  SLICE_FAST_LIB = $(TOP_BUILD)/interim/vrf_slice_fast.lib
  MASK_FAST_LIB = $(TOP_BUILD)/interim/vrf_mask_fast.lib
else
  SLICE_LEF = $(TOP_ROOT)/build/vrf_slice/results/asap7/vrf_slice/base/vrf_slice.lef
  MASK_LEF = $(TOP_ROOT)/build/vrf_mask/results/asap7/vrf_mask/base/vrf_mask.lef
  SLICE_SLOW_LIB = $(TOP_ROOT)/build/vrf_slice/views/vrf_slice_SS.lib
  MASK_SLOW_LIB = $(TOP_ROOT)/build/vrf_mask/views/vrf_mask_SS.lib
  SLICE_FAST_LIB = $(TOP_ROOT)/build/vrf_slice/views/vrf_slice_FF.lib
  MASK_FAST_LIB = $(TOP_ROOT)/build/vrf_mask/views/vrf_mask_FF.lib
endif
export ADDITIONAL_LEFS += $(SLICE_LEF) $(MASK_LEF)
export ADDITIONAL_LIBS += $(SLICE_SLOW_LIB) $(MASK_SLOW_LIB)

# synthesis
#
# The partitions are black boxes taken from their Liberty views, and none
# of their RTL is read. vrf_sram belongs to the slice alone. The stations
# and the crossbar keep their hierarchy because the floorplan finds their
# cells by instance name. The reader names each module after its instance.
export VERILOG_FILES = $(filter-out %/vrf_sram.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_KEEP_MODULES = $(foreach station,u_entry u_middle u_exit,vrf_station$$huaihe_vrf.$(station)) \
                            vrf_xbar$$huaihe_vrf.u_xbar
export SDC_FILE = $(TOP_ROOT)/flow/constraints/huaihe_vrf.flow.sdc
# Files that SDC_FILE sources count as synthesis inputs
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/clock_period.txt: \
	$(TOP_ROOT)/flow/constraints/common.sdc $(TOP_ROOT)/flow/constraints/huaihe_vrf.ports.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# ORFS ABC pass maps the whole netlist, as in the partitions
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB) $(MASK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB) $(MASK_FAST_LIB)

# floorplan
#
# floorplan.py sizes the outline and sites from the partition abstracts.
# The flops become scan flops before the placement regions take them by name.
TOP_PLAN = $(TOP_BUILD)/plan
-include $(TOP_PLAN)/floorplan.mk
export TOP_PLAN_TCL = $(TOP_PLAN)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
# Rows stop 4.32 um above and below each partition, which removes the
# strips between the slices and the north and south die edges. Cells placed
# there could reach the rest of the top only across a slice. The channel
# keeps 12 rows for its repeaters. Blockages are not used because global
# placement counts them against each region (GPL-0305).
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 4.32
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/after_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.55
# Placement is driven by wirelength, because the buffers of timing-driven
# placement join no region and end up in the free spine rows, far from the
# scheduler paths they serve. Repair buffers the placed wires.
export GPL_TIMING_DRIVEN = 0
# Routability mode is off because it inflates the crossbar cells past what
# their region holds and the placer diverges (GPL-0305). Congestion is
# judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
# Repair keeps a fifth of the slew limit in hand, because legalization
# after repair lengthens some crossbar wires.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/after_global_place.tcl
export TOP_FLOW_DIR = $(TOP_FLOW)
# Repeaters every 50 um on links between the west column, the channel and
# the spine (repeaters.tcl). At SS a BUFx4 stage over 50 um of M4 or M6
# takes about 30 ps and keeps the slew near a third of the limit.
export REPEATER_SPACING = 50
export REPEATER_CELL = BUFx4_ASAP7_75t_L

# scan chains
#
# Chains are stitched ahead of pin placement so that each scan port lands
# near the end of its chain. Chains 0 to 6 are on clk and chain 7 on ring_clk.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = clk 7 ring_clk 1
export SCAN_CHAIN_FILE = $(TOP_BUILD)/scan/chains.json

# clock tree
#
# LVT buffers only. Leaf clusters stay within 20 um, because with the stock
# clustering the registers of one station spread over 60 ps at SS. The
# slices use 10 um, since their registers span the datapath.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-sink_clustering_max_diameter 20 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
# Repair aims 60 ps above zero, because setup at the crossbar loses up to
# 56 ps between global routing and the extracted layout.
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 15

# routing
#
# Overflow left after global routing goes to the detailed router, and its
# DRC count judges it. The detailed router may take 20 iterations, because
# the last violations are M3 wires against the via stacks under the middle
# M7 straps of the spine.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/before_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_ARGS = -droute_end_iter 20 -drc_report_iter_step 4

# finishing
#
# The partition layouts go into the top GDS. The register-file macro has no
# layout in the kit, and neither have the interim partitions.
ifeq ($(TOP_VIEWS),interim)
  export GDS_ALLOW_EMPTY = vrf_slice|vrf_mask|fakeregfile_32x46
else
  export ADDITIONAL_GDS = $(TOP_ROOT)/build/vrf_slice/results/asap7/vrf_slice/base/6_final.gds \
                          $(TOP_ROOT)/build/vrf_mask/results/asap7/vrf_mask/base/6_final.gds
  export GDS_ALLOW_EMPTY = fakeregfile_32x46
endif
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/before_final_report.tcl
# The final report leaves out drop, because the flow analysis feeds the grid
# over each M9 strap and reads far below the sign-off bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
