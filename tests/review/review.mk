# Review tests

.PHONY: review-tests review-tests-netlist

REVIEW_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

# Run the directed tests of the review findings on the RTL
review-tests:
	FLOW_HOME=$(FLOW_HOME) bash tests/review/run.sh

# Run the core reset test on the synthesized netlist
review-tests-netlist:
	FLOW_HOME=$(FLOW_HOME) REVIEW_NETLIST=$(REVIEW_NETLIST) bash tests/review/run.sh
