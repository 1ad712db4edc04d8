# Repair bench on the final netlist
# Sign-off runs this bench on the RTL only. Here each of its runs is simulated on the routed
# netlist with the kit's cell models (tests/cases/repair/run.sh).
.PHONY: repair-gates repair-gates-broken
repair-gates: $(FINAL_RESULTS)/6_final.v
	tests/cases/repair/run.sh $(FINAL_RESULTS)/6_final.v

# With the slave's hresetn sample flop fed a constant 1, the run reset_low must fail.
repair-gates-broken: $(FINAL_RESULTS)/6_final.v
	tests/cases/repair/run.sh --broken $(FINAL_RESULTS)/6_final.v
