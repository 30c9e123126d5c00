# Review tests

.PHONY: review-tests review-tests-netlist

REVIEW_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
REVIEW_RTL ?= rtl
REVIEW_OUT ?= build/review

# Run the directed tests of the review findings on the RTL in REVIEW_RTL
review-tests:
	FLOW_HOME=$(FLOW_HOME) REVIEW_RTL=$(REVIEW_RTL) REVIEW_OUT=$(REVIEW_OUT) bash tests/review/run.sh

# Run the core reset test on the synthesized netlist
review-tests-netlist:
	FLOW_HOME=$(FLOW_HOME) REVIEW_NETLIST=$(REVIEW_NETLIST) REVIEW_OUT=$(REVIEW_OUT) bash tests/review/run.sh
