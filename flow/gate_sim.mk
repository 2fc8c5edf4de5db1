# Gate-level simulation of the final netlist

.PHONY: check-bist-gate

check-bist-gate: $(PD_DIR)/6_final.v
	scripts/check_gate_bist.sh $(PD_DIR)/6_final.v $(CHECK_DIR)/bist_gate
