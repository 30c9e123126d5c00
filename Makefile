# Qufu-FXRX build

SHELL := /bin/bash
CONFIG := signoff/qufu_fxrx.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
-include model/model.mk

.PHONY: all lint bench mutants function-checks early ci signoff xcheck scan-sim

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

# Run the testbench and the mutants together, as CI does
function-checks:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# Checks of every landing
ci: function-checks xcheck place check-floorplan check-floorplan-negative early

# Full sign-off from a clean checkout, through the flow to GDS
signoff: gds
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)
