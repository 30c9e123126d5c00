# Qufu-FXRX physical flow

FLOW_MK_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_MK_DIR)/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/qufu_fxrx
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/qufu_fxrx/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/asap7/qufu_fxrx/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/qufu_fxrx/base
FLOW_THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin; without it every flop maps to DFFHQNx*.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_ROOT) -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place bumps check-floorplan check-floorplan-negative placement-image
.PHONY: place-repair cts grt grt-repair grt-reroute route route-resume route-eco final gds clock-skew layout-image ir-map regrid

# Each stage starts again from the saved database of the stage before it,
# and builds that first only when it is missing.
define flow_synth
	rm -f $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/clock_period.txt
	$(ORFS) synth
endef

define flow_floorplan
	$(ORFS) do-floorplan
endef

define flow_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
endef

define flow_place_repair
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
endef

# The tree starts from the placement after timing repair, which ORFS reads
# under the name 3_place.odb.
define flow_cts
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold
endef

# Global routing and the clock balance (flow/post_global_route.tcl),
# then the timing repair in a session of its own (flow/grt_repair.tcl)
define flow_grt
	$(ORFS) do-5_1_grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_unrepaired.odb
	$(flow_grt_repair)
endef

define flow_grt_repair
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
endef

# Detailed routing in the flow's own steps (flow/detail_route.tcl), then
# filler cells
# Route with jemalloc in place of the C library's allocator, which kept
# the router's freed memory. The first pass then fell back between its
# peaks (to 14 GB at 30%) instead of growing steadily to 36 GB, and ended
# at 6 GB instead of 34 (Debian package libjemalloc2).
ROUTE_ALLOCATOR ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

define flow_route
	test -f $(ROUTE_ALLOCATOR) || { echo "missing $(ROUTE_ALLOCATOR): install libjemalloc2"; exit 1; }
	rm -f $(FLOW_RESULTS)/5_2_route.stop
	LD_PRELOAD=$(ROUTE_ALLOCATOR) $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
endef

# Timing repair on the routed block (flow/route_eco.tcl), a session for
# each mode after an extraction session of its own
# (flow/route_eco_extract.tcl), then a global and a detailed route of
# every net (flow/route_eco_route.tcl). The route it starts from is kept as
# 5_route_pre_eco.odb, and its result replaces 5_route.odb. A 5_route.odb
# that is already the result starts again from 5_route_pre_eco.odb.
# The clock balance (mode clock, flow/route_eco.tcl) runs first, unless
# ROUTE_ECO_CLOCK=0.
ROUTE_ECO_CLOCK ?= 1
ROUTE_ECO_MODES = $(if $(filter 1,$(ROUTE_ECO_CLOCK)),clock )func shift

define flow_route_eco
	test -f $(ROUTE_ALLOCATOR) || { echo "missing $(ROUTE_ALLOCATOR): install libjemalloc2"; exit 1; }
	cmp -s $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_route_eco.odb || \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_pre_eco.odb
	rm -f $(FLOW_RESULTS)/5_4_route_eco_clock.odb
	for mode in $(ROUTE_ECO_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/route_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_route_eco_extract_$$mode ROUTE_ECO_MODE=$$mode && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco_$$mode ROUTE_ECO_MODE=$$mode || exit 1; \
	done
	LD_PRELOAD=$(ROUTE_ALLOCATOR) $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/route_eco_route.tcl RUN_LOG_NAME_STEM=5_4_route_eco_route
	cp $(FLOW_RESULTS)/5_4_route_eco.odb $(FLOW_RESULTS)/5_route.odb
endef

# The final stages run the ECO first unless 5_route.odb is already its
# result; ROUTE_ECO=0 leaves it out.
ROUTE_ECO ?= 1

define flow_final
	if [ "$(ROUTE_ECO)" = 1 ] && ! cmp -s $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_route_eco.odb; then \
	  $(MAKE) --no-print-directory -C $(FLOW_ROOT) route-eco; fi
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
endef

define flow_gds
	$(ORFS) do-gds
endef

synth:
	$(flow_synth)

$(FLOW_RESULTS)/1_synth.odb:
	$(flow_synth)

floorplan: | $(FLOW_RESULTS)/1_synth.odb
	$(flow_floorplan)

$(FLOW_RESULTS)/2_floorplan.odb: | $(FLOW_RESULTS)/1_synth.odb
	$(flow_floorplan)

place: | $(FLOW_RESULTS)/2_floorplan.odb
	$(flow_place)

$(FLOW_RESULTS)/3_3_place_gp.odb: | $(FLOW_RESULTS)/2_floorplan.odb
	$(flow_place)

# Resizing, detailed placement and timing repair
place-repair: | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(flow_place_repair)

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(flow_place_repair)

cts: | $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	$(flow_cts)

$(FLOW_RESULTS)/4_cts.odb: | $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	$(flow_cts)

grt: | $(FLOW_RESULTS)/4_cts.odb
	$(flow_grt)

$(FLOW_RESULTS)/5_1_grt.odb: | $(FLOW_RESULTS)/4_cts.odb
	$(flow_grt)

# The repair after global routing again, from the saved route before it
grt-repair: | $(FLOW_RESULTS)/5_1_grt_unrepaired.odb
	$(flow_grt_repair)

$(FLOW_RESULTS)/5_1_grt_unrepaired.odb: | $(FLOW_RESULTS)/4_cts.odb
	$(flow_grt)

# Route a saved, repaired global route again with the full congestion
# rounds, as the stage now does after its repair
grt-reroute: | $(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_repaired.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/grt_reroute.tcl RUN_LOG_NAME_STEM=5_1_grt_reroute

# Start detailed routing only from a global route without overflow
route: | $(FLOW_RESULTS)/5_1_grt.odb
	$(flow_route)

$(FLOW_RESULTS)/5_route.odb: | $(FLOW_RESULTS)/5_1_grt.odb
	$(flow_route)

# Go on repairing a saved detailed route (ROUTE_FIRST_STEP, ROUTE_STEPS)
route-resume: | $(FLOW_RESULTS)/5_2_route.odb
	test -f $(ROUTE_ALLOCATOR) || { echo "missing $(ROUTE_ALLOCATOR): install libjemalloc2"; exit 1; }
	rm -f $(FLOW_RESULTS)/5_2_route.stop
	ROUTE_RESUME=1 LD_PRELOAD=$(ROUTE_ALLOCATOR) $(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

route-eco: | $(FLOW_RESULTS)/5_route.odb
	$(flow_route_eco)

final: | $(FLOW_RESULTS)/5_route.odb
	$(flow_final)

$(FLOW_RESULTS)/6_final.odb: | $(FLOW_RESULTS)/5_route.odb
	$(flow_final)

gds: | $(FLOW_RESULTS)/6_final.odb
	$(flow_gds)

# Check the clock skew of a saved stage, one corner a session. A stage with
# a SPEF of its own (6_final) is read with it.
SKEW_STAGE           ?= 4_cts
SKEW_LIMIT_PS        ?= 80
PORT_SPREAD_LIMIT_PS ?= 30
SKEW_SPEF            ?= $(wildcard $(FLOW_RESULTS)/$(SKEW_STAGE).spef)

clock-skew: | $(FLOW_RESULTS)/$(SKEW_STAGE).odb
	status=0; \
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew_$(SKEW_STAGE)_$$corner \
	    SKEW_CORNER=$$corner SKEW_DB=$(FLOW_RESULTS)/$(SKEW_STAGE).odb SKEW_SDC=$(FLOW_RESULTS)/$(SKEW_STAGE).sdc \
	    SKEW_SPEF='$(SKEW_SPEF)' SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) PORT_SPREAD_LIMIT_PS=$(PORT_SPREAD_LIMIT_PS) || status=1; \
	done; \
	exit $$status

# Write the bump feed points of the current floorplan into the sign-off settings
BUMPS_STAGE ?= 2_floorplan

bumps: | $(FLOW_RESULTS)/$(BUMPS_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/write_bumps.tcl RUN_LOG_NAME_STEM=write_bumps \
	  BUMPS_DB=$(FLOW_RESULTS)/$(BUMPS_STAGE).odb BUMPS_FILE=$(FLOW_ROOT)/signoff/qufu_fxrx.bumps.toml

# Rebuild the power grid of a placed or clock-tree stage with the current
# flow/pdn.tcl; the bumps must then be written again (BUMPS_STAGE)
REGRID_STAGE ?= 4_cts

regrid: | $(FLOW_RESULTS)/$(REGRID_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_MK_DIR)/regrid.tcl RUN_LOG_NAME_STEM=regrid_$(REGRID_STAGE) \
	  REGRID_STAGE=$(REGRID_STAGE)

# Hold the placed database to the floorplan and scan targets
check-floorplan: | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_BUMPS=$(FLOW_ROOT)/signoff/qufu_fxrx.bumps.toml

# Show that the floorplan check fails: on a copy of the placed database
# with too many cells, too many SLVT cells and unbalanced scan chains, it
# must fail on exactly those three targets
DAMAGED_DB = $(FLOW_RESULTS)/3_3_place_gp_damaged.odb
check-floorplan-negative: | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/damage_floorplan.tcl RUN_LOG_NAME_STEM=damage_floorplan \
	  CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb DAMAGED_DB=$(DAMAGED_DB)
	if $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_negative \
	  CHECK_DB=$(DAMAGED_DB); then \
	  echo "check-floorplan-negative: the check passed a damaged database"; exit 1; fi
	log=$(FLOW_LOGS)/check_floorplan_negative.log; status=0; \
	for item in 'FAIL  utilization ' 'FAIL  SLVT share of cells ' 'FAIL  scan chains .*more than 10% apart'; do \
	  grep -q "^$$item" $$log || { echo "check-floorplan-negative: no line '$$item'"; status=1; }; \
	done; \
	failed=$$(grep -c '^FAIL' $$log); \
	[ "$$failed" -eq 3 ] || { echo "check-floorplan-negative: $$failed failures, expected 3"; status=1; }; \
	[ $$status -eq 0 ] && echo "check-floorplan-negative: the check failed on the three damaged targets"; \
	exit $$status

.PHONY: check-floorplan-final

# Hold the final layout to the same targets, with the SDC written beside it
check-floorplan-final: | $(FLOW_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_STAGE=final CHECK_DB=$(FLOW_RESULTS)/6_final.odb CHECK_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  CHECK_BUMPS=$(FLOW_ROOT)/signoff/qufu_fxrx.bumps.toml

# Show that the final check fails: on a copy of the final database with
# signal wire on M8 and M1, a via off the pins, a cell outside the die and
# a cell in a macro halo, it must fail on exactly the outline, the halos
# and the wires
.PHONY: check-floorplan-final-negative
DAMAGED_FINAL_DB = $(FLOW_RESULTS)/6_final_damaged.odb
check-floorplan-final-negative: | $(FLOW_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/damage_floorplan_final.tcl RUN_LOG_NAME_STEM=damage_floorplan_final \
	  CHECK_DB=$(FLOW_RESULTS)/6_final.odb DAMAGED_DB=$(DAMAGED_FINAL_DB)
	if $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final_negative \
	  CHECK_STAGE=final CHECK_DB=$(DAMAGED_FINAL_DB) CHECK_SDC=$(FLOW_RESULTS)/6_final.sdc; then \
	  echo "check-floorplan-final-negative: the check passed a damaged database"; exit 1; fi
	log=$(FLOW_LOGS)/check_floorplan_final_negative.log; status=0; \
	for item in 'FAIL  utilization .*outline' 'FAIL  macro halos and keep-outs .*damage_halo in the halo' \
	  'FAIL  signal and clock wires on M2 to M7 .*wire on M8.*segment on M1.*VIA12 off its pins'; do \
	  grep -q "^$$item" $$log || { echo "check-floorplan-final-negative: no line '$$item'"; status=1; }; \
	done; \
	failed=$$(grep -c '^FAIL' $$log); \
	[ "$$failed" -eq 3 ] || { echo "check-floorplan-final-negative: $$failed failures, expected 3"; status=1; }; \
	[ $$status -eq 0 ] && echo "check-floorplan-final-negative: the check failed on the three damaged targets"; \
	rm -f $(DAMAGED_FINAL_DB); \
	exit $$status

# Draw the placement density of the placed database
placement-image: | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/placement_image.tcl RUN_LOG_NAME_STEM=placement_image \
	  IMAGE_DB=$(FLOW_RESULTS)/3_3_place_gp.odb IMAGE_FILE=$(FLOW_REPORTS)/placement_density.png

# Draw the routed layout, M3 to M6, from the GDS
LAYOUT_IMAGE ?= $(FLOW_REPORTS)/layout_routed.png
layout-image: | $(FLOW_RESULTS)/6_final.gds
	klayout -zz -r $(FLOW_ROOT)/scripts/flow/layout_image.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(LAYOUT_IMAGE) -rd layers="M3 M4 M5 M6"

# Map the static drop of a sign-off run's ir folder
IR_FOLDER ?= build/signoff/qufu_fxrx/ir
IR_MAP    ?= $(FLOW_REPORTS)/ir_virus
ir-map:
	python3 $(FLOW_ROOT)/scripts/flow/ir_map.py $(IR_FOLDER) $(IR_MAP)
