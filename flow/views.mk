# Qufu-FXRX hand-off views

# The views are written from the flow's final database unless VIEWS_DB names
# another, such as an ECO round's. Its GDS and chain file are found beside it.
VIEWS_DB           ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS          ?= $(basename $(VIEWS_DB)).gds
VIEWS_CHAINS       ?= $(dir $(VIEWS_DB))scan_chains.txt
VIEWS_IR           ?= $(FLOW_ROOT)/build/signoff/qufu_fxrx/ir
VIEWS_DIR          ?= $(FLOW_ROOT)/build/views
VIEWS_CORNERS      ?= ss tt ff
VIEWS_THREADS      ?= 4
VIEWS_TOLERANCE_PS ?= 2

VIEWS_SCRIPTS = $(FLOW_ROOT)/views
VIEWS_ORFS    = $(ORFS) NUM_CORES=$(VIEWS_THREADS) VIEWS_DB=$(abspath $(VIEWS_DB)) \
  VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SCRIPTS=$(VIEWS_SCRIPTS)
views_time    = /usr/bin/time -f "views: $(1) took %e s, peak %M KB"

# Stop at the first missing input
views_need = @for file in $(1); do \
  test -s $$file || { echo "views: $$file is missing"; exit 1; }; done

.PHONY: views views-sdc views-layout views-gds views-corners views-check views-check-negative
.PHONY: views-bist views-ir views-manifest

# The steps run in this order even under -j, so that only one big session
# runs at a time.
.NOTPARALLEL: views
views: views-sdc views-layout views-gds views-corners views-check views-check-negative views-bist views-ir views-manifest

# Standalone SDC of each mode, and the model's SDC without the outside driver
views-sdc:
	$(call views_need,$(addprefix $(FLOW_ROOT)/constraints/qufu_fxrx_,func.sdc shift.sdc bist.sdc common.sdc))
	python3 $(VIEWS_SCRIPTS)/view_sdc.py $(FLOW_ROOT)/constraints $(VIEWS_DIR)/sdc

# Netlist, LEF abstract and the scan chains traced in the database
views-layout:
	$(call views_need,$(VIEWS_DB) $(VIEWS_CHAINS))
	$(call views_time,layout) $(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/layout_views.tcl RUN_LOG_NAME_STEM=views_layout \
	  VIEWS_CHAINS=$(abspath $(VIEWS_CHAINS))

# The GDS, checked against the abstract and the database's date
views-gds:
	$(call views_need,$(VIEWS_GDS) $(VIEWS_DB) $(VIEWS_DIR)/lef/qufu_fxrx.lef)
	$(call views_time,gds) klayout -zz -r $(VIEWS_SCRIPTS)/gds_view.py -rd gds=$(VIEWS_GDS) -rd db=$(VIEWS_DB) \
	  -rd lef=$(VIEWS_DIR)/lef/qufu_fxrx.lef -rd out=$(VIEWS_DIR)/gds/qufu_fxrx.gds

# Extraction and timing model of each corner, one session a corner
views-corners: views-sdc
	$(call views_need,$(VIEWS_DB))
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_time,corner $$corner) $(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_SCRIPTS)/corner_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner VIEWS_CORNER=$$corner || exit 1; \
	  python3 $(VIEWS_SCRIPTS)/anchor_liberty.py $(VIEWS_DIR)/check/qufu_fxrx_$${corner}_raw.lib \
	    $(VIEWS_DIR)/check/qufu_fxrx_$${corner}_flat.tsv $(VIEWS_DIR)/sdc/qufu_fxrx_model.sdc $$corner \
	    $(VIEWS_DIR)/lib/qufu_fxrx_$$corner.lib $(VIEWS_DIR)/lib/qufu_fxrx_$${corner}_early.lib || exit 1; \
	done

# Read each model back in OpenSTA and hold it to the flat block's ports:
# write_timing_model's own model at the sampled inputs, without derates,
# then the delivered late and early models at every port, with them
VIEWS_CHECK = CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) CHECK_WRAPPER=$(VIEWS_DIR)/check/qufu_fxrx_top.v \
  CHECK_SDC=$(VIEWS_DIR)/sdc/qufu_fxrx_model.sdc $(call views_time,model check) sta -no_init -no_splash -exit \
  $(VIEWS_SCRIPTS)/check_model.tcl

views-check:
	$(call views_need,$(VIEWS_DIR)/netlist/qufu_fxrx.v)
	python3 $(VIEWS_SCRIPTS)/model_wrapper.py $(VIEWS_DIR)/netlist/qufu_fxrx.v $(VIEWS_DIR)/check/qufu_fxrx_top.v
	set -o pipefail; status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  CHECK_LIB=$(VIEWS_DIR)/check/qufu_fxrx_$${corner}_raw.lib CHECK_EARLY_LIB= CHECK_COLUMN=plain \
	  CHECK_FLAT=$(VIEWS_DIR)/check/qufu_fxrx_$${corner}_flat.tsv $(VIEWS_CHECK) \
	    | tee $(VIEWS_DIR)/check/qufu_fxrx_$${corner}_raw_check.log || status=1; \
	  CHECK_LIB=$(VIEWS_DIR)/lib/qufu_fxrx_$$corner.lib CHECK_EARLY_LIB=$(VIEWS_DIR)/lib/qufu_fxrx_$${corner}_early.lib \
	  CHECK_COLUMN=derated CHECK_FLAT=$(VIEWS_DIR)/check/qufu_fxrx_$${corner}_flat.tsv $(VIEWS_CHECK) \
	    | tee $(VIEWS_DIR)/check/qufu_fxrx_$${corner}_check.log || status=1; \
	done; \
	exit $$status

# Show that the check fails: the FF models against the SS block must miss
views-check-negative:
	$(call views_need,$(VIEWS_DIR)/lib/qufu_fxrx_ff.lib $(VIEWS_DIR)/check/qufu_fxrx_ss_flat.tsv)
	log=$(VIEWS_DIR)/check/negative_check.log; \
	if CHECK_LIB=$(VIEWS_DIR)/lib/qufu_fxrx_ff.lib CHECK_EARLY_LIB=$(VIEWS_DIR)/lib/qufu_fxrx_ff_early.lib \
	  CHECK_COLUMN=derated CHECK_FLAT=$(VIEWS_DIR)/check/qufu_fxrx_ss_flat.tsv $(VIEWS_CHECK) > $$log 2>&1; then \
	  echo "views-check-negative: the check passed FF models against the SS block"; exit 1; fi; \
	grep -q "^FAIL  timing model: " $$log || { echo "views-check-negative: no verdict in $$log"; exit 1; }; \
	grep "^FAIL  timing model: " $$log; \
	echo "views-check-negative: the check failed on the wrong corner"

# Memory BIST description from the RTL
views-bist:
	python3 $(VIEWS_SCRIPTS)/bist_description.py $(FLOW_ROOT)/rtl $(VIEWS_DIR)/test/qufu_fxrx_bist.txt

# Maps of the static drop under the virus, with a scale in mV and axes in um
views-ir:
	$(call views_need,$(VIEWS_IR)/VDD.voltage.csv $(VIEWS_IR)/VSS.voltage.csv)
	mkdir -p $(VIEWS_DIR)/ir
	$(call views_time,IR maps) python3 $(FLOW_ROOT)/scripts/flow/ir_map.py $(VIEWS_IR) $(VIEWS_DIR)/ir/qufu_fxrx_ir_virus --frame

# List what was written, from what, with checksums
views-manifest:
	$(call views_need,$(VIEWS_DB))
	python3 $(VIEWS_SCRIPTS)/manifest.py $(VIEWS_DIR) $(VIEWS_DB) $(VIEWS_CORNERS)
