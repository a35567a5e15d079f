# Scan shift simulation of each level's layout netlist
#
# The final database is flushed, the ECO's for the top with the ECO's chain
# list. Give SCAN_DB and SCAN_CHAINS to flush another. The top also flushes
# the partitions' chains through its ports, from the partitions' own
# databases.
SCAN_LEVELS = vrf_slice vrf_mask huaihe_vrf

.PHONY: $(SCAN_LEVELS:%=scan-shift-%)
$(SCAN_LEVELS:%=scan-shift-%): scan-shift-%:
	python3 scripts/scan_shift.py $* --db $(or $(SCAN_DB),$(call final,$*)/6_final.odb) \
		$(if $(filter huaihe_vrf,$*),--chains $(or $(SCAN_CHAINS),$(ECO_RESULTS)/chains.json))
