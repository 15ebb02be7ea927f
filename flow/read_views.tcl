# Abstract and timing model of sitges_trp read back as a chip would use them

foreach variable {VIEWS_LEFS VIEWS_BLOCK_LEF VIEWS_MODEL VIEWS_LIBS VIEWS_NETLIST VIEWS_DEF VIEWS_SDC VIEWS_TABLE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "read_views: $variable is not set"
    }
}
foreach path [list {*}$::env(VIEWS_LEFS) $::env(VIEWS_BLOCK_LEF) $::env(VIEWS_MODEL) {*}$::env(VIEWS_LIBS) \
                  $::env(VIEWS_NETLIST) $::env(VIEWS_DEF) $::env(VIEWS_SDC)] {
    if {![file isfile $path]} {
        error "read_views: $path is missing"
    }
}
set block sitges_trp
set failures 0

proc verdict {passed check detail} {
    if {$passed} {
        puts "PASS $check: $detail"
    } else {
        puts "FAIL $check: $detail"
        incr ::failures
    }
}

# Ports of the hand-off netlist
set stream [open $::env(VIEWS_NETLIST)]
set declarations {}
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\M} $line]} {
        if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;\s*$} $line -> direction range msb lsb name]} {
            error "read_views: unparsed port declaration '$line' in $::env(VIEWS_NETLIST)"
        }
        lappend declarations [list $direction [string trim $range] $name $msb $lsb]
    } elseif {[llength $declarations] && [string trim $line] ne ""} {
        break
    }
}
close $stream
if {![llength $declarations]} {
    error "read_views: $::env(VIEWS_NETLIST) declares no ports"
}
set port_bits {}
foreach declaration $declarations {
    lassign $declaration direction range name msb lsb
    if {$range eq ""} {
        lappend port_bits $name
        continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend port_bits "$name\[$bit\]"
    }
}

# Die of the final layout
set stream [open $::env(VIEWS_DEF)]
set def_units ""
set die ""
while {[gets $stream line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
    if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x1 y1 x2 y2]} {
        set die [list $x1 $y1 $x2 $y2]
        break
    }
}
close $stream
if {$def_units eq "" || $die eq ""} {
    error "read_views: no UNITS and rectangular DIEAREA in $::env(VIEWS_DEF)"
}
lassign $die x1 y1 x2 y2
set die_width [expr {double($x2 - $x1) / $def_units}]
set die_height [expr {double($y2 - $y1) / $def_units}]

# Abstract
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_lef $::env(VIEWS_BLOCK_LEF)
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
    error "read_views: $::env(VIEWS_BLOCK_LEF) holds no macro $block"
}
set lef_units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $lef_units}]
set height [expr {double([$master getHeight]) / $lef_units}]
verdict [expr {abs($width - $die_width) < 0.5 / $lef_units && abs($height - $die_height) < 0.5 / $lef_units}] \
    "abstract size" "SIZE $width BY $height, die $die_width by $die_height um"

set shaped {}
set supplies {}
foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    dict set shaped [$mterm getName] $shapes
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    }
}
set missing [lmap bit $port_bits {expr {[dict exists $shaped $bit] && [dict get $shaped $bit] > 0 ? [continue] : $bit}}]
verdict [expr {![llength $missing]}] "abstract pins" \
    "[llength $port_bits] netlist ports, [llength $missing] without a pin shape [lrange $missing 0 9]"
set extra [lmap name [dict keys $shaped] {expr {$name in $port_bits || $name in $supplies ? [continue] : $name}}]
verdict [expr {![llength $extra]}] "abstract signal pins" \
    "[llength $extra] pins that the netlist lacks [lrange $extra 0 9]"

# TopMetal2 belongs to the chip, so the abstract must neither reach it
# with a pin nor block it.
set chip_layer TopMetal2
proc box_layers {box} {
    if {[$box isVia]} {
        set via [$box getTechVia]
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return [list [[$box getTechLayer] getName]]
}
set on_chip_layer {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {$chip_layer in [box_layers $box]} {
                lappend on_chip_layer [$mterm getName]
            }
        }
    }
}
set blockages 0
foreach box [$master getObstructions] {
    if {$chip_layer in [box_layers $box]} {
        incr blockages
    }
}
verdict [expr {![llength $on_chip_layer] && $blockages == 0}] "abstract $chip_layer" \
    "[llength [lsort -unique $on_chip_layer]] pins and $blockages obstructions on it [lrange [lsort -unique $on_chip_layer] 0 9]"
if {$failures} {
    puts "FAIL abstract: $failures checks failed, the model is not timed"
    exit 1
}

# Timing model among the standard cells
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_liberty $::env(VIEWS_MODEL)
if {[get_lib_cells -quiet $block] eq ""} {
    error "read_views: $::env(VIEWS_MODEL) holds no cell $block"
}
set unmodelled [lmap bit $port_bits {expr {[get_lib_pins -quiet $block/$bit] ne "" ? [continue] : $bit}}]
verdict [expr {![llength $unmodelled]}] "model pins" \
    "[llength $unmodelled] netlist ports that the model lacks [lrange $unmodelled 0 9]"

# Chip-level user
#
# The wrapper has the block's own port names, so the block's constraints
# apply to it as they stand. They are read as for the model itself, without
# input drivers, and keep their derates, because the model's delay arcs
# carry no on-chip variation of their own while its checks do.
set wrapper [file rootname $::env(VIEWS_TABLE)]_user.v
set names [lmap declaration $declarations {lindex $declaration 2}]
set stream [open $wrapper w]
puts $stream "module ${block}_user ([join $names {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $stream "  $direction $range $name;"
}
puts $stream "  $block u_block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${block}_user

set ::env(SIGNOFF_MODE) func
set ::env(BLOCK_VIEWS) 1
read_sdc $::env(VIEWS_SDC)

# Model arcs
set partial $::env(VIEWS_TABLE).partial
set arcs_table [open $partial w]
puts $arcs_table "source model $::env(VIEWS_MODEL)"
source [file join [file dirname [info script]] port_arcs.tcl]
write_port_arcs
close $arcs_table
file rename -force $partial $::env(VIEWS_TABLE)

if {$failures} {
    exit 1
}
