# Registers held at the block's edges during global placement

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A register's lower left corner for a point on an edge of the core or of a macro's halo, moved
# inward by inset (database units) on the given side.
proc anchor_location {inst side x y inset} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $side {
        west  { return [list [expr {$x + $inset}] [expr {$y - $height / 2}]] }
        east  { return [list [expr {$x - $inset - $width}] [expr {$y - $height / 2}]] }
        north { return [list [expr {$x - $width / 2}] [expr {$y - $inset - $height}]] }
        south { return [list [expr {$x - $width / 2}] [expr {$y + $inset}]] }
    }
    error "anchor_location: unknown side $side"
}

# Port registers beside their pins, and each SRAM's read capture registers beside its output
# pins outside the halo, held FIRM so that global placement places the logic around them.
# Returns the held instances.
proc anchor_edge_registers {inset} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inset [expr {round($inset * $dbu)}]
    set core [$block getCoreArea]
    set halo [expr {round($::macro_halo * $dbu)}]
    set anchored [dict create]
    set counts [dict create]

    # read capture registers: flops whose D input an SRAM output drives
    foreach sram [sram_insts] {
        set box [$sram getBBox]
        foreach iterm [$sram getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [box_centre [$iterm getBBox]] px py
            set distances [list west [expr {$px - [$box xMin]}] east [expr {[$box xMax] - $px}] \
                south [expr {$py - [$box yMin]}] north [expr {[$box yMax] - $py}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            # the register stands outside the edge, facing back towards the pin
            switch $edge {
                west  { set point [list [expr {[$box xMin] - $halo}] $py]; set side east }
                east  { set point [list [expr {[$box xMax] + $halo}] $py]; set side west }
                south { set point [list $px [expr {[$box yMin] - $halo}]]; set side north }
                north { set point [list $px [expr {[$box yMax] + $halo}]]; set side south }
            }
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL"} continue
                if {[dict exists $anchored $inst]} continue
                dict set anchored $inst [anchor_location $inst $side {*}$point $inset]
                dict incr counts sram_read
            }
        }
    }

    # port registers
    lassign [direct_port_registers ""] inputs outputs
    foreach {kind iterms} [list input $inputs output $outputs] {
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[dict exists $anchored $inst]} continue
            set port ""
            if {$kind eq "input"} {
                set port [driving_port [$inst findITerm D]]
                set bterm [expr {$port eq "" ? "NULL" : [$block findBTerm $port]}]
            } else {
                set bterm [port_driven_by [$inst findITerm Q]]
            }
            if {$bterm eq "NULL" || $bterm eq ""} continue
            lassign [box_centre [$bterm getBBox]] px py
            set distances [list west [expr {$px - [$core xMin]}] east [expr {[$core xMax] - $px}] \
                south [expr {$py - [$core yMin]}] north [expr {[$core yMax] - $py}]]
            set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            set px [expr {max([$core xMin], min([$core xMax], $px))}]
            set py [expr {max([$core yMin], min([$core yMax], $py))}]
            dict set anchored $inst [anchor_location $inst $side $px $py $inset]
            dict incr counts $kind
        }
    }

    dict for {inst location} $anchored {
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
    }
    puts "registers held at the edges: $counts"
    return [dict keys $anchored]
}

# The output port that a Q pin reaches through buffers only
proc port_driven_by {iterm} {
    set nets [list [$iterm getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            return $bterm
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[passing_input $inst] eq $load && [$inst findITerm GCLK] eq "NULL"} {
                lappend nets [[output_iterm $inst] getNet]
            }
        }
    }
    return ""
}

proc release_anchors {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}
