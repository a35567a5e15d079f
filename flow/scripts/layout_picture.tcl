# Picture of a routed partition, supply nets hidden

read_db $::env(RESULTS_DIR)/6_final.odb

# The viewer runs these once its window is up, so they go in as a script.
set picture [list \
  {gui::fit} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  "save_image -width 1600 $::env(PICTURE)"]
gui::show [join $picture "\n"] false
