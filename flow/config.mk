# Qufu-FXRX design settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR     := $(PROJECT_ROOT)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = qufu_fxrx
export DESIGN_NICKNAME = qufu_fxrx

# Sources
RTL_FILE_LIST ?= $(PROJECT_ROOT)/rtl/files.f
FLOW_SDC_FILE ?= $(PROJECT_ROOT)/constraints/qufu_fxrx_func.sdc

# Each entry of the file list counts from the project root, or else from the list's own folder.
RTL_ENTRIES := $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_FILE_LIST) 2>/dev/null)
export VERILOG_FILES := $(foreach entry,$(filter-out +% -%,$(RTL_ENTRIES)),\
  $(abspath $(firstword $(wildcard $(PROJECT_ROOT)/$(entry) $(dir $(RTL_FILE_LIST))$(entry)) $(entry))))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_SDC_FILE)
# Shift-mode hold is repaired in a session of its own after the tree.
export SHIFT_SDC_FILE ?= $(PROJECT_ROOT)/constraints/qufu_fxrx_shift.sdc
# Later stages source the SDC again after the clock tree is built, when the
# flow has already dropped SDC_FILE.
export FLOW_SDC_FILE

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
# LVT comes first so that flops and clock buffers are LVT; SLVT is left to
# the mapper for the critical cones and is counted after placement.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
# Each module is mapped on its own: flat ABC mapping of the whole block
# stops on an internal assertion (Aig_ManDupDfs), and the kept hierarchy
# gives the cell count by unit. The placer still sees a flat netlist.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 800
# Register arrays such as the write queue and the client contexts are flops
# by design; only the fourteen macros are SRAMs.
export SYNTH_MEMORY_MAX_BITS  = 32768

# Timing corners for repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The die is sized for 48% at the first placement. Placement removes the
# mapper's buffers and buffers long and loaded nets again, which added 2.8%
# to the synthesized cell area (with the scan swap) once the write queue's
# selects were registered, so the die allows for that growth.
# check_floorplan shows when it has drifted.
export FLOOR_UTILIZATION      = 48
export FLOOR_PLACEMENT_GROWTH = 3
export FLOOR_ASPECT_RATIO     = 1.5
export FLOOR_CORE_MARGIN      = 2.16
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/die_area.tcl
# Pins are placed with the floorplan, which also keeps the flow's own pin
# placer from moving them.
export FOOTPRINT_TCL          = $(FLOW_DIR)/io_pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_placement.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Routing layers
# Signals stay on M2 to M7; M8 and M9 carry the bump straps only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# Cells fill about 43% of the free core area after the placer's own
# buffering. At a target of 0.62 the placer packed the north strip and the
# west region to 55-79% and left the south-east empty; at 0.50 its routing
# overflow estimate fell from 1,347 to 772. At 0.45 the placed wirelength
# nearly doubled (2.85 m against 1.50 m) and timing repair started from
# -778 ps, so the target stays at 0.50. The strip north of the bank band,
# placed at 0.45 to 0.56, reached 0.60 to 0.78 only after the tree and its
# 16,000 hold buffers.
export PLACE_DENSITY         = 0.50
# The read control units are kept together south of the bank band
# (flow/placement_regions.tcl).
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/placement_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# Flops, latches, clock gates and a few logic cells have M2 shapes; every
# legalization keeps one site free on each side of them (flow/padding.tcl).
export CELL_PAD_M2_SITES              = 1
export PRE_DETAIL_PLACE_TCL           = $(FLOW_DIR)/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/padding.tcl
# The first resizing buffers scan_en, which the functional SDC holds constant.
export PRE_RESIZE_TCL        = $(FLOW_DIR)/resize.tcl

# Reports
# The stock stage reports take minutes at this size; the flow's own checks
# and reports replace them.
export SKIP_REPORT_METRICS = 1

# Scan
# Left out: the reset synchronizers, which clear asynchronously, and the first
# stage of every synchronizer. Patterns match instance names without escapes,
# whose hierarchy separator is / in a hierarchical netlist and . in a flat one.
export SCAN_CHAINS  = 16
export SCAN_EXCLUDE = u_core_reset_sync[./]* u_ring_reset_sync[./]* *sync_stage\[0\]*

# Clock tree
# The hooks take the SRAM clock pins off before the tree and hang them on
# the register tree after it, and split every clock gate into gates of at
# most 16 registers within 20 um (width plus height), which then drive
# their registers without a subtree.
# The builder clocks the gates about when it clocks the registers
# (-no_insertion_delay), so that an enable loses no subtree delay.
export PRE_CTS_TCL       = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL      = $(FLOW_DIR)/post_cts.tcl
export CLOCK_GATE_SINKS  = 16
export CLOCK_GATE_SPAN   = 20
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_L
# The ungated registers of each leaf and the SRAMs get one buffer more,
# which stands for the gates' own delay.
export CLOCK_UNGATED_BUFFER = BUFx4_ASAP7_75t_L
# LVT buffers, as the flops.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The port budgets follow the tree, so timing is repaired in POST_CTS_TCL,
# once the SDC has been read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired at both corners to 5 ps over the SDC. With 15 ps, the
# tree's repair found 13,544 endpoints to mend where 1,535 had negative
# slack (815 scan inputs, 664 data inputs, 56 scan enables), and added
# 14,135 buffers that crowd the route; the timing ECO after detailed
# routing mends what the extracted wires leave.
export HOLD_SLACK_MARGIN = 5

# Global route
# Layer adjustments are set in the hook, where the placer does not read them.
# The stock repair after global routing is skipped: its setup repair of
# every failing endpoint does not finish at this size. The hook after it
# balances the clock tree; a session of its own (flow/grt_repair.tcl)
# then repairs slew, setup on the worst tenth of the failing endpoints,
# and hold, with the global route's parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
# Timing-critical nets are routed on the layers of least resistance, in
# the stage's own route and in every later session that routes
# (flow/global_route.tcl).
export ENABLE_RESISTANCE_AWARE = 1
export GRT_REPAIR            ?= 1
export GRT_SETUP_TNS_PERCENT ?= 10
# The clock tree is balanced on the global route's wires first, in
# rounds: the flops into a window of CLOCK_BALANCE_WIDTH ps at SS, the
# port registers of both edges within CLOCK_BALANCE_PORT_HALF_WIDTH ps of a
# common centre, leaving room for what detailed routing adds to the
# limits of 80 ps and 30 ps. The route ECO balances again on the
# extracted wires.
export CLOCK_BALANCE_ROUNDS          ?= 2
export CLOCK_BALANCE_WIDTH           ?= 50
export CLOCK_BALANCE_PORT_HALF_WIDTH ?= 15
export CLOCK_BALANCE_ECO_WIDTH       ?= 60
# The route ECO's repair_design aims 10% under the slew limit and builds
# its buffers on a wire estimate scaled to what the extraction of the
# raised-stack route showed (flow/route_eco.tcl).
export ROUTE_ECO_SLEW_MARGIN      ?= 10
export ROUTE_ECO_REPAIR_RES_SCALE ?= 2.5
export ROUTE_ECO_REPAIR_CAP_SCALE ?= 2.0
# It leaves the nets of paths with under 20 ps of setup slack as they are,
# since its buffers on them cost setup.
export ROUTE_ECO_DESIGN_KEEP_SLACK ?= 20
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Final report
# M8 and M9 need a resistance for the drop analysis, and each corner reads
# the extracted SPEF on its own.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final_report.tcl

# Leave the drop to sign-off
# The flow's own analysis feeds each rail over all its top straps, not at
# the bumps, so it reads a smaller drop than sign-off and only adds time.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
