# Layout picture

source $::env(FLOW_ROOT)/common/platform.tcl
read_lefs
foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the whole die at the given microns per pixel
save_image -resolution $::env(RESOLUTION) $::env(PNG)
puts "picture: $::env(PNG)"
