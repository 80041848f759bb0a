# Layout pictures of the placed block
set build $::env(BUILD_DIR)
set database $::env(PLACED_DB)
read_db $database
puts "picture of $database"

# Draw cells, macros, blockages and pins without the power grid
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(PICTURE_WIDTH)}]
set plain [list \
  [list "Nets/Power" false] \
  [list "Nets/Ground" false] \
  [list "Misc/Instances/Names" false] \
  [list "Misc/Instances/Blockages" true] \
  [list "Misc/Scale bar" true]]
set options {}
foreach option $plain {
  lappend options -display_option $option
}
save_image -resolution $resolution {*}$options $build/layout.png

# Add the placement density map
save_image -resolution $resolution {*}$options \
  -display_option [list "Heat Maps/Placement Density" true] $build/layout_density.png

puts "wrote $build/layout.png and $build/layout_density.png"
exit
