# Functional ECO of release 1.0's top
#
# eco/reset_fixes.patch holds the RTL repairs and the tests that release
# 1.0's RTL fails. Make applies it to a copy of the project under
# build/eco/src, which the tests, the resynthesis and the ECO's sign-off
# configuration read. The ECO edits the base top's final database into the
# eco variant of the top's work area and never writes the base.
ECO_PATCH = eco/reset_fixes.patch
ECO_SRC = build/eco/src
ECO_RESULTS = $(TOP_WORK)/results/asap7/huaihe_vrf/eco
ECO_LOGS = $(TOP_WORK)/logs/asap7/huaihe_vrf/eco
ECO_REPORTS = $(TOP_WORK)/reports/asap7/huaihe_vrf/eco
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
ECO_SIGNOFF = build/signoff/huaihe_vrf_eco

.PHONY: eco-src eco-function eco-tests eco-synth huaihe_vrf-eco huaihe_vrf-eco-signoff
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design_json.py design.json $(ECO_SRC) build/eco/design.json

# own simulations of the patched copy
eco-tests: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) fourstate reset-pairs

eco-function: eco-tests
	$(SIGNOFF) run signoff/huaihe_vrf_eco.toml --only design,bench,coverage,mutants -j 8 --out build/signoff/ci-eco-function

# The patched RTL synthesized as the base was, for the equivalence check
eco-synth: eco-src huaihe_vrf-views
	$(ECO_ORFS) VERILOG_FILES="$$(echo $$(ls $(abspath $(ECO_SRC))/rtl/common/*.sv | grep -v /vrf_sram.sv) \
		$(abspath $(ECO_SRC))/rtl/top/*.sv)" synth

# The ECO on the base's final database: edit and place, then route the
# touched nets alone, then the flow's finish and GDS in the eco variant. The
# chain list follows the synchronizer that the ECO renames and the hold
# registers that it stitches into a ring_clk chain.
$(ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.odb \
		$(call content,eco/reset_fixes.tcl eco/route_touched.py eco/chains.py)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	ECO_INPUT=$(TOP_RESULTS)/6_final.odb ECO_OUTPUT=$(ECO_RESULTS)/5_1_eco_edit.odb \
		ECO_NETS=$(ECO_RESULTS)/5_1_eco_nets.txt ECO_CHAIN_EDIT=$(ECO_RESULTS)/5_1_eco_chain.txt \
		openroad -exit -no_init -no_splash -threads 8 eco/reset_fixes.tcl > $(ECO_LOGS)/5_1_eco_edit.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/5_1_eco_edit.log; exit 1; }
	grep "^reset_fixes:" $(ECO_LOGS)/5_1_eco_edit.log
	ECO_INPUT=$(ECO_RESULTS)/5_1_eco_edit.odb ECO_OUTPUT=$(ECO_RESULTS)/5_2_eco_route.odb \
		ECO_NETS=$(ECO_RESULTS)/5_1_eco_nets.txt ECO_DRC_REPORT=$(ECO_REPORTS)/5_2_eco_route_drc.rpt \
		NUM_CORES=8 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 DETAILED_ROUTE_ARGS="-droute_end_iter 20" \
		openroad -python -exit -no_init -threads 8 eco/route_touched.py > $(ECO_LOGS)/5_2_eco_route.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/5_2_eco_route.log; exit 1; }
	grep "^route_touched:" $(ECO_LOGS)/5_2_eco_route.log
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	python3 eco/chains.py $(TOP_WORK)/scan/chains.json $(ECO_RESULTS)/5_1_eco_chain.txt $(ECO_RESULTS)/chains.json
	cp $(ECO_RESULTS)/5_2_eco_route.odb $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish do-gds

huaihe_vrf-eco: huaihe_vrf-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_RESULTS)/6_final.gds
	ODB=$(ECO_RESULTS)/6_final.odb PNG=$(TOP_WORK)/huaihe_vrf_eco_routed.png WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl

huaihe_vrf-eco-signoff: huaihe_vrf-eco eco-synth
	python3 scripts/bump_sources.py $(ECO_RESULTS)/6_final.odb --out build/bumps/huaihe_vrf_eco.power.toml
	$(SIGNOFF) run signoff/huaihe_vrf_eco.toml -j 8 --out $(ECO_SIGNOFF)
