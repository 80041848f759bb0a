# Layout picture of the routed block
set build $::env(BUILD_DIR)
read_db $build/final.odb
puts "picture of $build/final.odb"

# Draw cells, macros and signal routing without the power grid and fill
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / $::env(ROUTED_PICTURE_WIDTH)}]
set options {}
foreach option [list \
  [list "Nets/Power" false] \
  [list "Nets/Ground" false] \
  [list "Misc/Instances/Names" false] \
  [list "Misc/Scale bar" true]] {
  lappend options -display_option $option
}
save_image -resolution $resolution {*}$options $build/layout_routed.png
puts "wrote $build/layout_routed.png"
exit
