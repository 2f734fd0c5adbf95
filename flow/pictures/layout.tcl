# Layout picture

source $::env(FLOW_ROOT)/common/platform.tcl
read_lefs
foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the whole die at the given microns per pixel
# Layers named in HIDE_LAYERS are left out, so that dense power straps do not cover the floorplan.
set options {}
if {[info exists ::env(HIDE_LAYERS)]} {
  foreach layer [split [string trim $::env(HIDE_LAYERS)]] {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG)
puts "picture: $::env(PNG)"
