# Abstract of the placed isb_core for the chip floorplan. Its timing views come from the
# routed block, one corner per session.
read_db $::env(CORE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(CORE_LEF)

# isb_core uses TopMetal2 only for the keep-out's obstruction, so the abstract blocks
# only that square there and the chip's TopMetal2 straps can cross the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        set keepout [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set file [open $::env(CORE_LEF)]
set text [read $file]
close $file
if {![regsub {(LAYER TopMetal2 ;\s*RECT)\s+[^;]+;} $text "\\1  $keepout ;" text]} {
    error "no TopMetal2 obstruction in the abstract"
}
set file [open $::env(CORE_LEF) w]
puts -nonewline $file $text
close $file

# Antenna values of the ports, which the abstract leaves out: the gate area that each
# input drives inside the block and the diffusion area of each output's driver, from
# the cells' LEF. Without them the chip's antenna check can't see nets across the edge.
set gate_area {}
set diff_area {}
set file [open $::env(STDCELL_LEF)]
set master ""
set pin ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
        dict set gate_area $master/$pin $area
    } elseif {[regexp {^\s+ANTENNADIFFAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
        dict set diff_area $master/$pin $area
    }
}
close $file

set antenna {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            if {[dict exists $diff_area $key]} {
                set diff [expr {$diff + [dict get $diff_area $key]}]
            }
        } elseif {[dict exists $gate_area $key]} {
            set gate [expr {$gate + [dict get $gate_area $key]}]
        }
    }
    dict set antenna [$bterm getName] [list $gate $diff]
}

set file [open $::env(CORE_LEF)]
set lines [split [read $file] "\n"]
close $file
set output {}
set pin ""
set annotated 0
foreach line $lines {
    lappend output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*DIRECTION\s} $line] && [dict exists $antenna $pin]} {
        lassign [dict get $antenna $pin] gate diff
        if {$gate > 0} {
            lappend output [format "    ANTENNAGATEAREA %.4f ;" $gate]
        }
        if {$diff > 0} {
            lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff]
        }
        incr annotated
    }
}
set file [open $::env(CORE_LEF) w]
puts -nonewline $file [join $output "\n"]
close $file
puts "abstract: antenna areas on $annotated pins"
