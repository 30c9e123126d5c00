# Read side tests

.PHONY: read-side-tests

READ_SIDE_RTL ?= rtl

# Run the directed tests of the read side, on the RTL in READ_SIDE_RTL
read-side-tests:
	FLOW_HOME=$(FLOW_HOME) READ_SIDE_RTL=$(READ_SIDE_RTL) bash tests/read_side/run.sh
