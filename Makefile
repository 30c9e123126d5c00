# Qufu-FXRX build

SHELL := /bin/bash
CONFIG := signoff/qufu_fxrx.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include tests/review/review.mk
include tests/read_side/read_side.mk
include flow/views.mk
include eco/eco.mk
-include model/model.mk

.PHONY: all lint bench mutants function-checks early ci ci-function ci-read-side ci-flow signoff xcheck scan-sim

all: place

# Lint the RTL
# The platform's cell models come in files by cell group, not by module,
# and carry a timescale that the RTL leaves out.
CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
  AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD -Wno-SPECIFYIGN scripts/lint.vlt \
	  $(addprefix -v ,$(CELL_MODELS)) -y tb/models -f rtl/files.f --top-module qufu_fxrx

# Run the testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

# Run the mutants on the RTL
mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# Check no control output is unknown after reset
xcheck:
	bash tests/xcheck/run.sh

# Shift every scan chain of the final netlist
scan-sim:
	bash tests/scan/run.sh

# Judge the constraints and taps on the placed database
early: | $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_CORES)

# Run the testbench, the mutants and coverage together, as CI does
# Coverage joined CI at RTL freeze.
function-checks:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Checks of every landing
# The function checks, the read-side tests and the flow run side by side,
# with 14 cores between them. Each branch runs its own steps in order with
# -j 1, because the flow's stages must not share the job server.
ci:
	$(MAKE) --no-print-directory -j 3 ci-function ci-read-side ci-flow

ci-function:
	$(MAKE) --no-print-directory -j 1 function-checks SIGNOFF_CORES=6

ci-read-side:
	READ_SIDE_JOBS=4 $(MAKE) --no-print-directory -j 1 read-side-tests xcheck

ci-flow:
	$(MAKE) --no-print-directory -j 1 place check-floorplan check-floorplan-negative early FLOW_THREADS=4 SIGNOFF_CORES=4

# Full sign-off from a clean checkout, through the flow to GDS
# The route ECO and the IR hot-spot ECO run with ROUTE_VIOLATIONS_STOP=0,
# so that a route with router violations left still reaches its GDS and
# the command, whose routing and drc checks judge it. The count of each
# route is then read from its report, and any violation fails the target.
# The own checks run on the final layout after the command, and each one
# runs even when an earlier one fails, so that one run reports them all.
# Then the IR hot-spot ECO runs on the closed database, the command judges
# it with its own configuration, and the views are written from it.
signoff:
	$(MAKE) --no-print-directory gds ROUTE_VIOLATIONS_STOP=0
	status=0; \
	$(call route_count,$(FLOW_REPORTS)/5_4_route_eco.rpt,route ECO) \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory clock-skew SKEW_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory toggle-rates || status=1; \
	if $(MAKE) --no-print-directory ir-eco ROUTE_VIOLATIONS_STOP=0; then \
	  $(call route_count,$(ECO_DIR)/reports/asap7/qufu_fxrx/ir_eco/5_4_route_eco.rpt,IR hot-spot ECO) \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/eco || status=1; \
	  $(MAKE) --no-print-directory views VIEWS_DB=$(ECO_DIR)/ir_eco.odb VIEWS_IR=build/signoff/eco/ir || status=1; \
	  $(MAKE) --no-print-directory eco-skew || status=1; \
	else status=1; fi; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

# Read the router violations of a route ECO from the last count in its report
# A report without a count fails, as a count above zero does.
route_count = violations=$$(sed -n 's/^route: .*, \([0-9]*\) violations$$/\1/p' $(1) 2>/dev/null | tail -n 1); \
	if [ -z "$$violations" ]; then echo "make signoff: no count of router violations in $(1)"; status=1; \
	elif [ "$$violations" -gt 0 ]; then echo "make signoff: the $(2) left $$violations router violations"; status=1; \
	else echo "make signoff: the $(2) left no router violation"; fi;
