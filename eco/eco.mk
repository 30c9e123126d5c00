# IR hot-spot ECO

ECO_DIR      := $(FLOW_ROOT)/build/eco
ECO_RESULTS   = $(ECO_DIR)/results/asap7/qufu_fxrx/ir_eco
ECO_START    ?= $(FLOW_RESULTS)/6_final.odb
ECO_REGIONS  ?= $(FLOW_ROOT)/runs/ir_virus_closed_regions.tsv
ECO_THREADS  ?= 8
ECO_CONFIG   := signoff/qufu_fxrx_eco.toml
TOGGLE_FOLDER ?= build/signoff/qufu_fxrx

# The ECO's own flow folder, so that the route and gds steps work beside it
ORFS_ECO = $(ORFS) WORK_HOME=$(ECO_DIR) FLOW_VARIANT=ir_eco NUM_CORES=$(ECO_THREADS)

.PHONY: ir-eco-straps ir-eco eco-skew toggle-rates toggle-rates-negative signoff-eco

# Add the straps to a copy of the closed database and free the nets they cut
# The copy stays as the start of the sign-off's frozen check. The hot
# regions come from a map of the virus run (make ir-map); the committed
# table is the closed database's (sign-off power and ir on the raised-stack
# route with the timing ECO). It has the same five regions over 1.92% as
# the map of that route before the timing ECO.
define eco_straps
	rm -rf $(ECO_DIR)/*/asap7/qufu_fxrx/ir_eco
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $(ECO_DIR)/closed.odb
	cp $(basename $(ECO_START)).sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/eco/ir_eco.tcl RUN_LOG_NAME_STEM=ir_eco \
	  ECO_DB=$(ECO_DIR)/closed.odb ECO_OUT=$(ECO_RESULTS)/5_4_route_eco_shift.odb ECO_REGIONS=$(ECO_REGIONS)
endef

# Reroute with the flow's route ECO step, check, write and stream the GDS
# The step routes every net again, globally and then in detail, as the
# timing ECO does, repairs in the flow's windows and fails on any
# violation that is left. The incremental route (ROUTE_ECO_FIRST_MODE=INCR, every routed
# net kept) met DRT-1231 on untouched flops in the timing ECO on the
# converged route, so it is not used here either.
ECO_ROUTE_MODE ?= ALL
define eco_run
	$(eco_straps)
	test -f $(ROUTE_ALLOCATOR) || { echo "missing $(ROUTE_ALLOCATOR): install libjemalloc2"; exit 1; }
	LD_PRELOAD=$(ROUTE_ALLOCATOR) $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_MK_DIR)/route_eco_route.tcl RUN_LOG_NAME_STEM=5_4_route_eco_route \
	  ROUTE_ECO_FIRST_MODE=$(ECO_ROUTE_MODE)
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/eco/ir_eco_finish.tcl RUN_LOG_NAME_STEM=ir_eco_finish \
	  ECO_OUT=$(ECO_DIR)/ir_eco.odb
	$(ORFS_ECO) do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/ir_eco.gds
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
endef

ir-eco-straps: | $(FLOW_RESULTS)/6_final.odb
	$(eco_straps)

ir-eco: | $(FLOW_RESULTS)/6_final.odb
	$(eco_run)

$(ECO_DIR)/ir_eco.odb: | $(FLOW_RESULTS)/6_final.odb
	$(eco_run)

# Skew and port registers of the ECO database, on the views' SS extraction
# The straps move no cell, so the closed database's SDC serves.
eco-skew: | $(ECO_DIR)/ir_eco.odb
	test -s $(VIEWS_DIR)/spef/qufu_fxrx_ss.spef || { echo "eco-skew: run make views on the ECO database first"; exit 1; }
	mkdir -p $(ECO_DIR)/skew
	ln -sf $(ECO_DIR)/ir_eco.odb $(ECO_DIR)/skew/ir_eco.odb
	ln -sf $(FLOW_RESULTS)/6_final.sdc $(ECO_DIR)/skew/ir_eco.sdc
	$(MAKE) --no-print-directory clock-skew FLOW_RESULTS=$(ECO_DIR)/skew SKEW_STAGE=ir_eco \
	  SKEW_SPEF=$(VIEWS_DIR)/spef/qufu_fxrx_ss.spef

# Measure the toggle rates of a sign-off run's virus activity
toggle-rates:
	python3 $(FLOW_ROOT)/scripts/flow/toggle_rates.py $(TOGGLE_FOLDER)

# Show that the toggle check fails on a missing file, an unparsed line, a
# missing net and a bank whose write data toggle too seldom, each in a
# damaged copy of the run's files
TOGGLE_DAMAGED = $(ECO_DIR)/toggle_negative
toggle-rates-negative:
	rm -rf $(TOGGLE_DAMAGED)
	for case in missing_file unparsed_line missing_net slow_bank; do \
	  mkdir -p $(TOGGLE_DAMAGED)/$$case/activity $(TOGGLE_DAMAGED)/$$case/power; \
	  ln -s $(abspath $(TOGGLE_FOLDER))/report.json $(TOGGLE_DAMAGED)/$$case/report.json; \
	  ln -s $(abspath $(TOGGLE_FOLDER))/power/instances.tsv $(TOGGLE_DAMAGED)/$$case/power/instances.tsv; \
	done
	sed '1000a set ::so::activity' $(TOGGLE_FOLDER)/activity/activity.tcl > $(TOGGLE_DAMAGED)/unparsed_line/activity/activity.tcl
	grep -v 'g_bank\\\[3\\\].u_bank.u_payload.u_macro.wd_in\\\[77\\\]' $(TOGGLE_FOLDER)/activity/activity.tcl \
	  > $(TOGGLE_DAMAGED)/missing_net/activity/activity.tcl
	sed '/g_bank\\\[5\\\].u_bank.u_payload.u_macro.wd_in/s/{[^ ]* /{1e+08 /' $(TOGGLE_FOLDER)/activity/activity.tcl \
	  > $(TOGGLE_DAMAGED)/slow_bank/activity/activity.tcl
	status=0; \
	for item in 'missing_file:missing activity file' 'unparsed_line:line 1001: unparsed line' \
	    'missing_net:no activity for 1 nets, first g_bank\[3\].u_bank.u_payload.u_macro.wd_in\[77\]' \
	    'slow_bank:1 of 15 buses under their floor'; do \
	  case=$${item%%:*}; message=$${item#*:}; \
	  if python3 $(FLOW_ROOT)/scripts/flow/toggle_rates.py $(TOGGLE_DAMAGED)/$$case > $(TOGGLE_DAMAGED)/$$case.log; then \
	    echo "toggle-rates-negative: $$case passed"; status=1; \
	  elif ! grep -q "FAIL: .*$$message" $(TOGGLE_DAMAGED)/$$case.log; then \
	    echo "toggle-rates-negative: $$case failed without '$$message'"; status=1; \
	  else \
	    echo "toggle-rates-negative: $$case failed: $$(tail -1 $(TOGGLE_DAMAGED)/$$case.log)"; \
	  fi; \
	done; \
	exit $$status

# Sign off the ECO database with its own configuration
signoff-eco: | $(ECO_DIR)/ir_eco.odb
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/eco
