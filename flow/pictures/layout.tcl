# Layout picture

source $::env(FLOW_ROOT)/common/platform.tcl
read_lefs
foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros and the upper signal layers
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
foreach layer $::env(LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(RESOLUTION) $::env(PNG)
puts "picture: $::env(PNG)"

