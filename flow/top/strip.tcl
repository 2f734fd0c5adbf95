# Spine strip geometry and placement guides

# Return the lane pitch, channel, strip edges and die width in database units
proc lane_geometry {} {
  global lane_master
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set strip_bottom [$die yMin]
  set strip_top [$die yMax]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
      continue
    }
    set box [$inst getBBox]
    lappend columns [$box xMin]
    if {[$inst getOrient] eq "R0"} {
      set strip_top [expr {min($strip_top, [$box yMin])}]
    } else {
      set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    }
    set width [$box dx]
  }
  set columns [lsort -integer -unique $columns]
  set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  return [dict create pitch $pitch channel [expr {$pitch - $width}] \
    strip_bottom $strip_bottom strip_top $strip_top die_width [$die xMax]]
}

# Map a column coordinate to x
# Column coordinate u lies u lane pitches east of the west edge, less half a channel. 2 is
# the middle of the centre channel, and 0 and 4 are the die edges.
proc column_x {geometry u} {
  set x [expr {round($u * [dict get $geometry pitch] - [dict get $geometry channel] / 2.0)}]
  return [expr {min(max($x, 0), [dict get $geometry die_width])}]
}

# Draw the spine guides
# A cell goes to the first guide whose pattern it matches. A fence is a region that holds the
# flops of its unit, found by name, and the logic cone that feeds only them. The placer keeps
# all other cells out of it. A seed only starts the flops of its unit in their stretch of the
# strip, spread evenly, and the placer then moves them freely.
proc create_spine_guides {} {
  global spine_guides
  set block [ord::get_db_block]
  set geometry [lane_geometry]
  set inset [[[lindex [$block getRows] 0] getSite] getHeight]
  set y1 [expr {[dict get $geometry strip_bottom] + $inset}]
  set y2 [expr {[dict get $geometry strip_top] - $inset}]

  # Collect the named members
  array set owner {}
  set groups {}
  set seeded 0
  foreach {name spec} $spine_guides {
    set members {}
    foreach inst [$block getInsts] {
      if {[info exists owner([$inst getId])]} {
        continue
      }
      foreach pattern [dict get $spec instances] {
        if {[string match $pattern [$inst getName]]} {
          set owner([$inst getId]) $name
          lappend members $inst
          break
        }
      }
    }
    if {[dict get $spec kind] eq "fence"} {
      set region [odb::dbRegion_create $block $name]
      foreach span [dict get $spec columns] {
        lassign $span from to
        odb::dbBox_create $region [column_x $geometry $from] $y1 [column_x $geometry $to] $y2
      }
      set group [odb::dbGroup_create $region $name]
      foreach inst $members {
        $group addInst $inst
      }
      dict set groups $name $group
      continue
    }

    # Seed the members over the stretch in a grid
    lassign [lindex [dict get $spec columns] 0] from to
    set x1 [column_x $geometry $from]
    set x2 [column_x $geometry $to]
    set count [llength $members]
    set across [expr {max(1, int(ceil(sqrt($count * double($x2 - $x1) / ($y2 - $y1)))))}]
    set down [expr {max(1, int(ceil(double($count) / $across)))}]
    set index 0
    foreach inst $members {
      set x [expr {$x1 + ($index % $across + 0.5) * ($x2 - $x1) / $across}]
      set y [expr {$y1 + ($index / $across + 0.5) * ($y2 - $y1) / $down}]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      incr index
    }
    puts "guides: $name seeds $count flops"
    incr seeded $count
  }

  # Walk back from the fenced members through combinational cells
  # A cell that feeds two units stays free.
  array set cone {}
  dict for {name group} $groups {
    set queue [$group getInsts]
    while {[llength $queue] > 0} {
      set inst [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isSequential] || [$master isBlock] || [info exists owner([$source getId])]} {
            continue
          }
          set id [$source getId]
          if {![info exists cone($id)]} {
            set cone($id) $name
            lappend queue $source
          } elseif {$cone($id) ne $name && $cone($id) ne "shared"} {
            set cone($id) shared
          }
        }
      }
    }
  }
  foreach id [array names cone] {
    if {$cone($id) ne "shared"} {
      [dict get $groups $cone($id)] addInst [odb::dbInst_getInst $block $id]
    }
  }
  dict for {name group} $groups {
    puts "guides: $name fences [llength [$group getInsts]] cells"
  }
  return $seeded
}

# Give repair buffers the region of the cells that they serve
# Buffers from repair join no group, and the legalizer would push them out of the unit they
# serve. Connected buffers and inverters are taken as one tree, and a tree joins a group when
# all other cells on its nets belong to that group. A tree that reaches a lane, a port
# or another unit stays free, because its buffers belong along the route.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [$master getType] ne "CORE" ||
        [$master isSequential]} {
      continue
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        if {[$iterm isInputSignal]} {
          incr inputs
        } elseif {[$iterm isOutputSignal]} {
          incr outputs
        }
      }
    }
    if {$inputs == 1 && $outputs == 1} {
      dict set buffers [$inst getId] $inst
    }
  }

  # Extend each tree over its nets and collect the cells it reaches
  set seen {}
  set adopted 0
  dict for {id inst} $buffers {
    if {[dict exists $seen $id]} {
      continue
    }
    dict set seen $id 1
    set tree [list $inst]
    set queue [list $inst]
    set found {}
    set free 0
    while {[llength $queue] > 0} {
      set current [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$current getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set free 1
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set other_id [$neighbour getId]
          if {[dict exists $buffers $other_id]} {
            if {![dict exists $seen $other_id]} {
              dict set seen $other_id 1
              lappend tree $neighbour
              lappend queue $neighbour
            }
          } elseif {[set group [$neighbour getGroup]] ne "NULL"} {
            dict set found [$group getName] $group
          } else {
            set free 1
          }
        }
      }
    }
    if {!$free && [dict size $found] == 1} {
      set group [lindex [dict values $found] 0]
      foreach member $tree {
        $group addInst $member
      }
      incr adopted [llength $tree]
    }
  }
  puts "guides: $adopted repair buffers adopted"
}
