# Row ends beside the process-monitor keep-out
#
# The rows end at the keep-out's west edge, and a cell's NWell and pSD reach up to
# 0.24 um past its outline, so fill and decap cells that end within one site of the
# edge put both layers into the keep-out. Each is replaced by one-site fillers that stop
# a site short, and any other cell found there stops the run.
read_db $::env(KEEPOUT_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set keepout_size [expr {round(300.0 * $dbu)}]
set keepout_left [expr {[$core xMax] - $keepout_size}]
set keepout_bottom [$core yMin]
set keepout_top [expr {[$core yMin] + $keepout_size}]

set filler [$db findMaster sg13g2_fill_1]
set site_width [$filler getWidth]
set limit [expr {$keepout_left - $site_width}]

set removed 0
set added 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $limit || [$box xMin] >= $keepout_left} continue
    if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} continue
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        error "keepout_fillers: [$inst getName] ([$master getName]) ends within one site of the keep-out"
    }

    set orient [$inst getOrient]
    set y [$box yMin]
    set x [$box xMin]
    set supplies {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend supplies [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    incr removed

    while {$x + $site_width <= $limit} {
        set name [format "keepout_fill_%d_%d" $x $y]
        set new [odb::dbInst_create $block $filler $name]
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        foreach {pin net} $supplies {
            [$new findITerm $pin] connect $net
        }
        incr added
        set x [expr {$x + $site_width}]
    }
}
puts [format "keepout_fillers: %d fill and decap cells within %.2f um of the keep-out replaced by %d one-site fillers" \
    $removed [expr {double($site_width) / $dbu}] $added]
if {$removed == 0} {
    error "keepout_fillers: no fill or decap cell found at the keep-out's edge, so the rows or the keep-out moved"
}

write_db $::env(KEEPOUT_OUTPUT)
