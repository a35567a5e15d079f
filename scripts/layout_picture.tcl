# Picture of a database, supply nets and fill hidden: openroad -no_init with
# ODB, PNG and optionally WIDTH in the environment, QT_QPA_PLATFORM=offscreen

read_db $::env(ODB)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 900}]

# The viewer runs these once its window is up, so they go in as a script.
set picture [list \
    {gui::fit} \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    "save_image -width $width $::env(PNG)"]
gui::show [join $picture "\n"] false
