# Layout picture

source $::env(FLOW_ROOT)/common/platform.tcl
read_lefs
foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the die at the given microns per pixel
# Layers named in HIDE_LAYERS are left out, so that dense power straps do not cover the floorplan.
set options {}
if {[info exists ::env(HIDE_LAYERS)]} {
  foreach layer [split [string trim $::env(HIDE_LAYERS)]] {
    lappend options -display_option [list Layers/$layer false]
  }
}
if {[info exists ::env(SHOW_LAYERS)]} {
  set shown [split [string trim $::env(SHOW_LAYERS)]]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $shown} {
      lappend options -display_option [list Layers/[$layer getName] false]
    }
  }
}

# Draw a window of the die alone where AREA gives one, as x1 y1 x2 y2 in microns
if {[info exists ::env(AREA)]} {
  lappend options -area [split [string trim $::env(AREA)]]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG)
puts "picture: $::env(PNG)"
