# Hand-off views of every level, under build/handoff
#
# Everything is read from the final databases that make signoff left, and
# no flow stage runs here: ORFS's finish would merge the GDS again and void
# a level's sign-off. The partitions' port budget files also need the flat
# timing of make huaihe_vrf-flat-timing.
HANDOFF = build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: handoff port-budget-table
handoff:
	@LIBS_SS="$(FLAT_LIBS_SS)" LIBS_TT="$(call flat_libs,TC_NLDM_LIB_FILES)" LIBS_FF="$(FLAT_LIBS_FF)" \
		$(HANDOFF_PYTHON) scripts/handoff.py --out $(HANDOFF) --threads $(HANDOFF_THREADS)

# The port budget tables of doc/integration.rst, from the hand-off's mode
# constraints and the flat timing. RUN names the run whose databases both
# read, as in runs/runs.csv.
port-budget-table:
	@test -n "$(RUN)" || { echo "port-budget-table: give RUN, the run that flat timing read"; exit 1; }
	python3 scripts/port_budgets.py --handoff $(HANDOFF) --run "$(RUN)" --document doc/integration.rst
