# Hold cells of the final layout whose removal would keep hold met (run in openroad)

proc fail {message} {
    puts "ERROR hold_cells: $message"
    exit 1
}

proc required {path} {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    return $path
}

proc setting {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

proc untimed {value} {
    expr {![string is double -strict $value] || abs($value) > 1e20}
}

proc unite {groups_name first second} {
    upvar $groups_name groups
    set from [dict get $groups $first]
    set to [dict get $groups $second]
    if {$from eq $to} {
        return
    }
    dict for {member head} $groups {
        if {$head eq $to} {
            dict set groups $member $from
        }
    }
}

proc tally {cells names} {
    set result [dict create sram {0 0.0} other {0 0.0}]
    foreach name $names {
        lassign [dict get $cells $name] kind master area
        lassign [dict get $result $kind] count sum
        dict set result $kind [list [incr count] [expr {$sum + $area}]]
    }
    return $result
}

set root [file dirname [file dirname [file normalize [info script]]]]
foreach variable {PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($variable)]} {
        fail "$variable is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_2P_256x32_c2_bm_bist

set corner [setting HOLD_CORNER fast]
set mode [setting HOLD_MODE func]
switch $corner {
    fast {
        set cell_lib sg13g2_stdcell_fast_1p32V_m40C.lib
        set sram_lib ${macro}_fast_1p32V_m55C.lib
        set spef_name fast_1p32V_m40C.spef
    }
    slow {
        set cell_lib sg13g2_stdcell_slow_1p08V_125C.lib
        set sram_lib ${macro}_slow_1p08V_125C.lib
        set spef_name slow_1p08V_125C.spef
    }
    default {
        fail "HOLD_CORNER must be fast or slow, not '$corner'"
    }
}
if {$mode ni {func scan_shift}} {
    fail "HOLD_MODE must be func or scan_shift, not '$mode'"
}
set session "$corner $mode"

set def_file [required [setting HOLD_DEF $root/build/layout/final/sitges_trp.def]]
set spef_file [required [setting HOLD_SPEF $root/build/signoff/sitges_trp/parasitics/$spef_name]]
set sdc_file [required [setting HOLD_SDC $root/constraints/sitges_trp.sdc]]
set table_file [setting HOLD_TABLE ""]
set merge_files [setting HOLD_MERGE ""]

# Margin and setup room
# The margin is the flow's own hold margin, so that a removal keeps what the
# repair aimed at. The setup room is the one that the SRAM hold step keeps.
set config [open [required $root/flow/config.mk]]
set config_text [read $config]
close $config
if {![regexp -line {^\s*export\s+HOLD_SLACK_MARGIN\s*\??=\s*([0-9.]+)\s*$} $config_text -> margin]} {
    fail "flow/config.mk sets no HOLD_SLACK_MARGIN"
}
set setup_room [setting HOLD_SETUP_ROOM 1.0]

# Design, one corner and one mode
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram/lef/$macro.lef] {
    read_lef [required $lef]
}
read_liberty [required $platform/lib/$cell_lib]
read_liberty [required $sram/lib/$sram_lib]
read_def $def_file
read_spef $spef_file

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "HOLD session $session, [file tail $spef_file], margin $margin ns"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# Hold cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(sram_hold|hold)[0-9]+$} $name -> prefix]} {
        continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set cells $name [list [expr {$prefix eq "sram_hold" ? "sram" : "other"}] [$master getName] $area]
}
if {![dict size $cells]} {
    fail "no hold cell (sram_hold*, hold*) in $def_file"
}

# Slack, own delay and worst hold path of each cell
# The delay is the later of the rising and falling arrivals from input to
# output, so that a removal is not credited with less than it takes away.
set timing {}
dict for {name row} $cells {
    set cell [get_cells $name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        fail "$name ([lindex $row 1]) is no single-input buffer or delay cell"
    }
    set hold [get_property $outputs slack_min]
    set setup [get_property $outputs slack_max]
    set delay untimed
    foreach edge {rise fall} {
        set arrival_in [get_property $inputs arrival_min_$edge]
        set arrival_out [get_property $outputs arrival_min_$edge]
        if {[untimed $arrival_in] || [untimed $arrival_out]} {
            continue
        }
        set edge_delay [expr {$arrival_out - $arrival_in}]
        if {$delay eq "untimed" || $edge_delay > $delay} {
            set delay $edge_delay
        }
    }
    if {[untimed $setup]} {
        set setup untimed
    }
    set on_path {}
    if {[untimed $hold]} {
        set hold untimed
    } elseif {$delay eq "untimed"} {
        fail "$name has a hold slack of $hold ns but no arrival"
    } else {
        set worst [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
        if {![llength $worst]} {
            fail "$name has a hold slack of $hold ns but no hold path"
        }
        # A path from an input port starts on the port, which has no cell.
        foreach point [get_property [lindex $worst 0] points] {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] < 0} {
                continue
            }
            set other [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $cells $other] && $other ni $on_path} {
                lappend on_path $other
            }
        }
    }
    dict set timing $session $name [list $hold $delay $setup $on_path]
}

if {$table_file ne ""} {
    set stream [open $table_file w]
    puts $stream "# $session [file tail $spef_file]"
    puts $stream [join {cell kind master area_um2 hold_slack_ns delay_ns setup_slack_ns hold_cells_on_path} \t]
    dict for {name row} $cells {
        lassign [dict get $timing $session $name] hold delay setup on_path
        set listed [expr {[llength $on_path] ? [join $on_path ,] : "-"}]
        puts $stream [join [list $name {*}$row $hold $delay $setup $listed] \t]
    }
    close $stream
    puts "HOLD table of [dict size $cells] cells written to $table_file"
}

# Earlier sessions
# A removal must suit every corner and mode, so the tables of the other
# sessions are read in and every check below runs on all of them. Each table
# must hold exactly the hold cells of this layout.
foreach path $merge_files {
    set stream [open [required $path]]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {![regexp {^# (\S+ \S+) } [lindex $lines 0] -> other]} {
        fail "$path: no session line"
    }
    if {[dict exists $timing $other]} {
        fail "$path: session $other is read twice"
    }
    foreach line [lrange $lines 2 end] {
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            fail "$path: cannot parse: $line"
        }
        lassign $fields name kind master area hold delay setup on_path
        foreach value [list $hold $delay $setup] {
            if {$value ne "untimed" && ![string is double -strict $value]} {
                fail "$path: cannot parse: $line"
            }
        }
        set on_path [expr {$on_path eq "-" ? {} : [split $on_path ,]}]
        foreach cell [concat $name $on_path] {
            if {![dict exists $cells $cell]} {
                fail "$path: $cell is no hold cell of this layout"
            }
        }
        if {[lindex [dict get $cells $name] 1] ne $master} {
            fail "$path: $name is a $master, in this layout a [lindex [dict get $cells $name] 1]"
        }
        dict set timing $other $name [list $hold $delay $setup $on_path]
    }
    if {[dict size [dict get $timing $other]] != [dict size $cells]} {
        fail "$path holds [dict size [dict get $timing $other]] hold cells, the layout [dict size $cells]"
    }
}
set sessions [dict keys $timing]
puts "HOLD sessions [join $sessions {, }]"

# Each cell alone
# A cell is free when, in every session that times it, the slack through it
# exceeds its delay plus the margin.
set free {}
set untimed_cells {}
set least_setup {}
dict for {name row} $cells {
    set timed 0
    set fits 1
    set setup_min untimed
    foreach other $sessions {
        lassign [dict get $timing $other $name] hold delay setup
        if {$setup ne "untimed" && ($setup_min eq "untimed" || $setup < $setup_min)} {
            set setup_min $setup
        }
        if {$hold eq "untimed"} {
            continue
        }
        incr timed
        if {$hold - $delay <= $margin} {
            set fits 0
        }
    }
    dict set least_setup $name $setup_min
    if {!$timed} {
        lappend untimed_cells $name
    } elseif {$fits} {
        lappend free $name
    }
}

# Cells in series as one group
# Hold cells often stand in series, directly or with logic between them, and
# then share one slack. A group joins the cells that drive each other and
# those on one worst hold path in any session. Its cells leave in order of
# their delay, the shortest first, while in every session the least slack of
# the group still exceeds the delays taken out plus the margin. Cells on
# parallel paths may share a group, so this count errs low.
set groups {}
dict for {name row} $cells {
    dict set groups $name $name
}
dict for {name row} $cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            set next [[$load getInst] getName]
            if {$next ne $name && [dict exists $cells $next]} {
                unite groups $name $next
            }
        }
    }
    foreach other $sessions {
        foreach mate [lindex [dict get $timing $other $name] 3] {
            unite groups $name $mate
        }
    }
}
set members {}
dict for {name head} $groups {
    dict lappend members $head $name
}

set group_free {}
dict for {head names} $members {
    set budget {}
    foreach other $sessions {
        foreach name $names {
            set hold [lindex [dict get $timing $other $name] 0]
            if {$hold ne "untimed" && (![dict exists $budget $other] || $hold - $margin < [dict get $budget $other])} {
                dict set budget $other [expr {$hold - $margin}]
            }
        }
    }
    if {![dict size $budget]} {
        continue
    }
    set order {}
    foreach name $names {
        set delay [lindex [dict get $timing $session $name] 1]
        lappend order [list [expr {$delay eq "untimed" ? 0.0 : $delay}] $name]
    }
    foreach pair [lsort -real -index 0 [lsort -index 1 $order]] {
        set name [lindex $pair 1]
        set fits 1
        dict for {other left} $budget {
            set delay [lindex [dict get $timing $other $name] 1]
            if {$delay ne "untimed" && $delay >= $left} {
                set fits 0
            }
        }
        if {!$fits} {
            continue
        }
        dict for {other left} $budget {
            set delay [lindex [dict get $timing $other $name] 1]
            if {$delay ne "untimed"} {
                dict set budget $other [expr {$left - $delay}]
            }
        }
        lappend group_free $name
    }
}

# Setup
set tight {}
set free_tight {}
set least untimed
dict for {name setup} $least_setup {
    if {$setup eq "untimed"} {
        continue
    }
    if {$setup < $setup_room} {
        lappend tight $name
    }
    if {$name in $free} {
        if {$setup < $setup_room} {
            lappend free_tight $name
        }
        if {$least eq "untimed" || $setup < $least} {
            set least $setup
        }
    }
}

# Recoverable cells, SRAM inputs and elsewhere
set shared [dict size [dict filter $members script {head names} {expr {[llength $names] > 1}}]]
puts "HOLD [dict size $cells] hold cells, $shared groups of two or more"
set columns [list all [dict keys $cells] alone $free "in groups" $group_free untimed $untimed_cells \
    "setup<$setup_room" $tight "alone,setup<$setup_room" $free_tight]
puts -nonewline [format "%-12s" where]
foreach {title names} $columns {
    puts -nonewline [format " %18s" $title]
}
puts ""
foreach kind {sram other} {
    puts -nonewline [format "%-12s" [expr {$kind eq "sram" ? "SRAM inputs" : "elsewhere"}]]
    foreach {title names} $columns {
        lassign [dict get [tally $cells $names] $kind] count area
        puts -nonewline [format " %7d %10.1f" $count $area]
    }
    puts ""
}
puts "HOLD least setup slack of a cell that is free alone: [expr {$least eq "untimed" ? $least : [format %.3f $least]}] ns"
