# One mode's constraints of a level as sign-off reads them, written out whole

foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Port budgets count from the mean clock arrival of the built tree, so the
# written file names a reference register for each port delay.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(OUT)
