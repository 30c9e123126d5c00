# Qufu-FXRX physical flow through global placement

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

.PHONY: synth floorplan place bumps check-floorplan placement-image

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

# Write the bump feed points of the current floorplan into the sign-off settings
bumps: | $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/write_bumps.tcl RUN_LOG_NAME_STEM=write_bumps \
	  BUMPS_DB=$(FLOW_RESULTS)/2_floorplan.odb BUMPS_FILE=$(FLOW_ROOT)/signoff/qufu_fxrx.bumps.toml

# Hold the placed database to the floorplan and scan targets
check-floorplan: | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_BUMPS=$(FLOW_ROOT)/signoff/qufu_fxrx.bumps.toml

# Draw the placement density of the placed database
placement-image: | $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/flow/placement_image.tcl RUN_LOG_NAME_STEM=placement_image \
	  IMAGE_DB=$(FLOW_RESULTS)/3_3_place_gp.odb IMAGE_FILE=$(FLOW_REPORTS)/placement_density.png
