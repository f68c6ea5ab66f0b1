# Project checks: four-state reset simulation of the RTL, scan shift on the gate-level netlist

.PHONY: check-reset check-scan

check-reset:
	tests/reset/run.sh

# The final netlist with the chain list of the tree stage when the flow has written it, else one from the placed
# database with the list of the stitching
check-scan: $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST) $(TREE_SCAN_CHAIN_FILE),$(PLACED_DATABASE))
	FINAL_NETLIST=$(FINAL_NETLIST) PLACED_DATABASE=$(PLACED_DATABASE) \
	  SCAN_CHAIN_FILE=$(if $(wildcard $(FINAL_NETLIST)),$(TREE_SCAN_CHAIN_FILE),$(SCAN_CHAIN_FILE)) \
	  tests/scan/run.sh

# Each back-end own check once on a database that it must reject (the clock tree before repair, and copies of it)
.PHONY: check-bad-inputs
check-bad-inputs: $(BUILD)/cts/$(BLOCK)_tree.odb
	DATABASE=$< tests/own_checks/run.sh

# The equiv points check on two inputs that it must reject, with the netlist dumps of release 2.1's patch step
.PHONY: check-equiv-points-bad
check-equiv-points-bad:
	tests/own_checks/equiv_points_bad.sh
