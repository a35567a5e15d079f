# Bus plan as built, read from the top's final database. It reads the
# database only, so it never starts a flow stage.
BUS_PLAN_DB = build/huaihe_vrf/results/asap7/huaihe_vrf/base/6_final.odb

.PHONY: bus-plan
bus-plan:
	ODB=$(BUS_PLAN_DB) OUT=doc/bus_plan_built.rst openroad -exit -no_init -no_splash -threads 1 scripts/bus_plan.tcl

# Top ports by edge and layer, for the integration notes
.PHONY: pin-table
pin-table:
	ODB=$(BUS_PLAN_DB) OUT=doc/pins_built.rst openroad -exit -no_init -no_splash -threads 1 scripts/pin_table.tcl
