# Writes a picture of a database: openroad -no_init with ODB and PNG in the
# environment and QT_QPA_PLATFORM=offscreen. The viewer runs the commands
# once its window is up, so they go in as a script.
read_db $::env(ODB)
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}]
set picture [list \
    {gui::fit} \
    {gui::set_display_controls "*" visible false} \
    {gui::set_display_controls "Layers/*" visible true} \
    {gui::set_display_controls "Instances/*" visible true} \
    {gui::set_display_controls "Shape Types/Pins" visible true} \
    {gui::set_display_controls "Misc/Instances/Names" visible true} \
    {gui::set_display_controls "Misc/Scale bar" visible true} \
    "save_image -width $width $::env(PNG)"]
gui::show [join $picture "\n"] false
