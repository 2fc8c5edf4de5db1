# Gate-level simulation of the final netlist

.PHONY: check-bist-gate

check-bist-gate: $(FINAL_DIR)/6_final.v
	scripts/check_gate_bist.sh $(FINAL_DIR)/6_final.v $(ECO_BUILD)/bist_gate $(ECO_SRC)
