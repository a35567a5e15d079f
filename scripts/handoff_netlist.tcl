# Layout netlist of a level with its supply pins

read_db $::env(ODB)

# Fill, tap and decap cells have no signal pins and stay out, as in the
# flow's own netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap pin [$master getMTerms] {$pin getSigType}] {^(POWER|GROUND)$}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUT)
