# ASAP7 platform settings

# Load router commands under project names
source [file join [file dirname [info script]] .. .. tools pnr_commands.tcl]

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

# Technology and placement site
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set track_script $platform_dir/openRoad/make_tracks.tcl

# Vt flavors, primary first
# The primary flavor gives the flops, clock buffers, taps and ties.
set vt_flavors {LVT SLVT}
array set vt_tag {LVT L SLVT SL RVT R}

# Standard cell views
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}

# Macros
set macro_masters {fakeram7_64x256 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Corners
# The SRAM views are typical only and serve all corners.
array set corner_process {slow SS fast FF typical TT}

proc liberty_files {corner} {
  global platform_dir vt_flavors corner_process macro_libs
  set process $corner_process($corner)
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
  }
  return [concat $files $macro_libs]
}

# Read the physical views
proc read_lefs {{extra_lefs {}}} {
  global tech_lef cell_lefs macro_lefs
  read_lef -tech $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef -library $lef
  }
}

# Read the timing views of one corner
proc read_libraries {corner {extra_libs {}}} {
  foreach lib [concat [liberty_files $corner] $extra_libs] {
    read_liberty $lib
  }
}

# Cells kept out of synthesis and repair
# Scan flops and clock gates are placed only by the scan swap and the RTL wrappers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Physical cells
set tap_master TAPCELL_ASAP7_75t_$vt_tag([lindex $vt_flavors 0])
set filler_masters {}
foreach vt $vt_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt_tag($vt)
  }
}

# Scan twins of the plain flops
array set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Layer RC
# Estimate clock wires as M5, where the trees are routed, in place of the platform value for thin layers.
proc set_layer_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
