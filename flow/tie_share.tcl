# Shared tie cells, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_group_size 8
set tie_reach [expr {50.0 * $dbu}]

proc tie_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

# Recursive bisection of nodes {x y iterm}. A group is split while it holds
# more than the size or a load lies beyond the reach from its centroid.
proc tie_bisect { nodes size reach } {
  set count [llength $nodes]
  if { $count == 1 } {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  if { $count <= $size } {
    set cx 0.0
    set cy 0.0
    foreach x $xs y $ys {
      set cx [expr {$cx + $x / $count}]
      set cy [expr {$cy + $y / $count}]
    }
    set far 0.0
    foreach x $xs y $ys {
      set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
    }
    if { $far <= $reach } {
      return [list $nodes]
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set split [expr {max(1, int(round(double($count) * ($groups / 2) / $groups)))}]
  return [concat [tie_bisect [lrange $sorted 0 [expr {$split - 1}]] $size $reach] \
    [tie_bisect [lrange $sorted $split end] $size $reach]]
}

set ties_before 0
set ties_after 0
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set master [[ord::get_db] findMaster $master_name]

  # Ties whose loads may be shared
  #
  # Flop pins share ties across the core. SRAM pins share ties only with
  # other pins of the same unturned macro, so that a tie stays at its
  # macro's pin edge. Each group of spare cells shares ties only within
  # itself, which keeps them beside it. Ties under dont_touch or fixed are
  # left as they stand, and so are the ties and loads of the metal revision
  # field, since a revision change edits exactly those nets.
  set ties {}
  set nodes [dict create]
  set kept 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] ne $master } {
      continue
    }
    incr ties_before
    set output [tie_output $inst]
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    set shared [expr {$net ne "NULL" && ![$inst isDoNotTouch] && ![$net isDoNotTouch] && ![$inst isFixed]
                      && [llength [$net getBTerms]] == 0 && ![string match *u_metal_rev* [$inst getName]]}]
    set loads {}
    set owners {}
    if { $shared } {
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] ne "INPUT" || [$iterm getInst] eq $inst } {
          continue
        }
        set load_inst [$iterm getInst]
        if { [string match *u_metal_rev* [$load_inst getName]] } {
          set shared 0
        } elseif { [regexp {^(spare_g[0-9]+)_} [$load_inst getName] -> spare_group] } {
          lappend owners $spare_group
        } elseif { ![[$load_inst getMaster] isBlock] } {
          lappend owners core
        } elseif { [$load_inst getOrient] in {R0 R180 MX MY} } {
          lappend owners [$load_inst getName]
        } else {
          # A turned macro's pins stand side by side on Metal2 across the
          # wire's direction, and a tie net joining neighbours left a notch
          # at the pins under the deck's M2.b; each keeps a tie of its own.
          lappend owners [$load_inst getName]/[[$iterm getMTerm] getName]
        }
        lappend loads $iterm
      }
    }
    set owners [lsort -unique $owners]
    if { !$shared || [llength $loads] == 0 || [llength $owners] != 1 } {
      incr kept
      continue
    }
    lappend ties $inst
    foreach iterm $loads {
      set box [$iterm getBBox]
      dict lappend nodes [lindex $owners 0] \
        [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
    }
  }

  # One tie per group, the one nearest the centroid
  set used [dict create]
  set created 0
  set groups {}
  set load_count 0
  dict for {owner owner_nodes} $nodes {
    lappend groups {*}[tie_bisect $owner_nodes $tie_group_size $tie_reach]
    incr load_count [llength $owner_nodes]
  }
  set index 0
  set shared_ties {}
  foreach group $groups {
    set cx 0.0
    set cy 0.0
    foreach node $group {
      set cx [expr {$cx + [lindex $node 0] / [llength $group]}]
      set cy [expr {$cy + [lindex $node 1] / [llength $group]}]
    }
    set best ""
    set best_distance 0
    foreach node $group {
      foreach iterm [[[lindex $node 2] getNet] getITerms] {
        set inst [$iterm getInst]
        if { [$inst getMaster] ne $master || [dict exists $used $inst] } {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if { $best eq "" || $distance < $best_distance } {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if { $best eq "" } {
      # Every tie of the group already serves another group.
      set best [odb::dbInst_create $block $master "tie_shared_${master_name}_$index"]
      [tie_output $best] connect [odb::dbNet_create $block "tie_shared_${master_name}_${index}_out"]
      incr created
    }
    dict set used $best 1
    set net [[tie_output $best] getNet]
    foreach node $group {
      set iterm [lindex $node 2]
      if { [$iterm getNet] ne $net } {
        $iterm disconnect
        $iterm connect $net
      }
    }
    lappend shared_ties $best
    set left [expr {int($cx - [$master getWidth] / 2.0)}]
    set bottom [expr {int($cy - [$master getHeight] / 2.0)}]
    $best setLocation $left $bottom
    $best setPlacementStatus PLACED
    incr index
  }

  # The design repair splits a tie net that spans a few pins into one tie
  # per pin again, so the shared nets are kept as they are. They are marked
  # only now, because a tie net of the spares feeds several groups and a pin
  # on a dont_touch net cannot be moved.
  foreach tie $shared_ties {
    [[tie_output $tie] getNet] setDoNotTouch 1
    $tie setDoNotTouch 1
  }

  # Ties left without loads
  set removed 0
  foreach inst $ties {
    if { [dict exists $used $inst] } {
      continue
    }
    set net [[tie_output $inst] getNet]
    if { [llength [$net getITerms]] > 1 } {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set shared_ties [expr {[llength $ties] - $removed + $created}]
  incr ties_after [expr {$kept + $shared_ties}]
  puts [format "Tie sharing %s: %d loads on %d ties now on %d, %d ties kept as they were" \
    $master_name $load_count [llength $ties] $shared_ties $kept]
}
puts "Tie sharing: $ties_before tie cells before, $ties_after after"
