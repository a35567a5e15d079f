# huaihe_vrf top level

export DESIGN_NAME = huaihe_vrf
export DESIGN_NICKNAME = huaihe_vrf
export PLATFORM = asap7
export NUM_CORES = 4

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD ?= $(TOP_ROOT)/build/huaihe_vrf

# Partition views: the hardened abstracts and timing models, or the interim
# ones that interim_views.py writes from the RTL ports and port budgets.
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

# Synthesis
#
# The partitions are black boxes, taken from their Liberty, so none of their
# RTL is read; vrf_sram belongs to the slice alone. The stations and the
# crossbar keep their hierarchy, so the floorplan finds their cells by
# instance name. The reader names each module after its instance.
export VERILOG_FILES = $(filter-out %/vrf_sram.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_KEEP_MODULES = $(foreach station,u_entry u_middle u_exit,vrf_station$$huaihe_vrf.$(station)) \
                            vrf_xbar$$huaihe_vrf.u_xbar
export SDC_FILE = $(TOP_ROOT)/flow/constraints/huaihe_vrf.flow.sdc
# SDC_FILE sources these, so they count as synthesis inputs as it does.
$(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/clock_period.txt: \
	$(TOP_ROOT)/flow/constraints/common.sdc $(TOP_ROOT)/flow/constraints/huaihe_vrf.ports.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# As in the partitions, ORFS's own ABC pass maps the whole netlist.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB) $(MASK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB) $(MASK_FAST_LIB)

# Floorplan
#
# floorplan.py sizes the outline and sites from the partitions' abstracts
# and writes them to the plan folder. The flops become scan flops before
# the placement regions take them by name.
TOP_PLAN = $(TOP_BUILD)/plan
-include $(TOP_PLAN)/floorplan.mk
export TOP_PLAN_TCL = $(TOP_PLAN)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
# The rows stop 4.32 um above and below each partition, which removes the
# strips between the slices and the die's north and south edges. Rows
# there had taken the load-return bus's hold buffers, under a slice beside
# the spine's crowded end, and their wires could leave only across the
# slice. The channel keeps 12 rows for its repeaters. Blockages over the
# strips stopped global placement (GPL-0305), which counts them against
# every region.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 4.32
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/after_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.55
# Timing-driven placement buffers nets while it places. Its buffers join no
# region, and the placer parks them in the spine's free rows, so scheduler
# paths ran out to the spine and back three times (-1.22 ns). Placement is
# driven by wirelength, and repair buffers the placed wires.
export GPL_TIMING_DRIVEN = 0
# Routability mode inflated the crossbar's cells past what its region holds
# and the placer diverged (GPL-0305), so congestion is judged at global
# routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
# Repair keeps a fifth of the slew limit in hand: after the first repair
# with none, legalization left 26 crossbar pins up to 27 ps over it.
export SLEW_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/after_global_place.tcl
export TOP_FLOW_DIR = $(TOP_FLOW)
# Links between the west column, the channel and the spine get a repeater
# every 50 um of their planned route (repeaters.tcl). At SS a BUFx4 stage
# over 50 um of M4 or M6 takes about 30 ps and keeps the slew near a third
# of the limit.
export REPEATER_SPACING = 50
export REPEATER_CELL = BUFx4_ASAP7_75t_L

# Scan chains of the top's own flops, stitched ahead of pin placement so
# that each scan port lands near its chain's end. Chains 0 to 6 are on clk
# and chain 7 on ring_clk.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = clk 7 ring_clk 1
export SCAN_CHAIN_FILE = $(TOP_BUILD)/scan/chains.json

# Clock tree
#
# LVT buffers only, as in the partitions. cts_pre.tcl builds clk's trunk
# and branches and passes the taps and the clock gates' nets to the builder
# as -clk_nets, so it makes only the leaf trees below them; ring_clk keeps
# the builder's tree. cts_post.tcl balances the branches, reads the
# constraints again, repairs setup, then hold with the kit's delay cells.
# Leaf clusters stay within 20 um, as in the slices. With the stock
# clustering the registers of one station spread over 60 ps at SS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-sink_clustering_max_diameter 20 \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
# Setup at the crossbar lost 56 ps between global routing and the
# extracted layout, so repair aims 60 ps above zero.
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 15

# Routing
#
# Overflow left after global routing goes to the detailed router, whose
# DRC count judges it. With the spine's bands its violations fell from
# 17,411 to 61 in eight iterations, the last ones M3 wires against the via
# stacks under the spine's middle M7 straps, so it may take 20.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/before_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export DETAILED_ROUTE_ARGS = -droute_end_iter 20 -drc_report_iter_step 4

# Finishing
#
# The partitions' layouts go into the top's GDS. The register-file macro
# has no layout of its own in the kit, nor have the interim partitions.
ifeq ($(TOP_VIEWS),interim)
  export GDS_ALLOW_EMPTY = vrf_slice|vrf_mask|fakeregfile_32x46
else
  export ADDITIONAL_GDS = $(TOP_ROOT)/build/vrf_slice/results/asap7/vrf_slice/base/6_final.gds \
                          $(TOP_ROOT)/build/vrf_mask/results/asap7/vrf_mask/base/6_final.gds
  export GDS_ALLOW_EMPTY = fakeregfile_32x46
endif
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/before_final_report.tcl
# The flow's own drop analysis feeds the grid over every M9 strap, which
# reads far below sign-off's bumps, so the final report leaves drop out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
