# Own checks of the clock tree and of the final netlist's scan chains

.PHONY: clock-check clock-check-cts scan-check-final

CLOCK_CHECK = openroad -no_splash -exit -threads 4 scripts/check_clocks.tcl

# Clock targets on the final database
# The final stage extracts 6_final.spef from the routed layout with the platform's OpenRCX rules, and the check reads
# it when it is there. Without it the check estimates parasitics from placement and prints that it did.
clock-check: $(FINAL_RESULTS)/6_final.gds
	spef=$(FINAL_RESULTS)/6_final.spef; \
	CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$$(test -f $$spef && echo $$spef) $(CLOCK_CHECK)

# Clock targets right after the tree, with parasitics estimated from placement
clock-check-cts: $(FLOW_RESULTS)/4_cts.odb
	CLOCK_DB=$< $(CLOCK_CHECK)

# Scan shift through every chain of the final netlist
# The chains are those stitched at placement. Fill, antenna and hold cells of the final database stay in the netlist.
scan-check-final: $(FINAL_RESULTS)/6_final.gds
	python3 scripts/scan_shift.py --database $(FINAL_RESULTS)/6_final.odb --chains $(FLOW_REPORTS)/3_scan_chains.txt \
	  --work build/scan-final
