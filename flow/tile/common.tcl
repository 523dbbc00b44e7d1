# ============================================================================
# common.tcl                      Views and procedures of the tile stages
# ============================================================================

set tile_dir $env(TILE_DIR)
source $tile_dir/plan.tcl
set_thread_count $env(PNR_THREADS)

proc read_views {} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
    foreach lib $::env(KIT_LIBS) { read_liberty $lib }
}

proc read_constraints {} {
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(TILE_SDC)
    source $::env(KIT_RC)
    set_dont_use $::env(KIT_DONT_USE)
}

proc block {} { ord::get_db_block }

proc read_file_or_empty {path} {
    if {![file exists $path]} { return "" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc microns {dbu} { expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])} }

# ----------------------------------------------------------------------------
# Supply regions
# ----------------------------------------------------------------------------

set me_regions {me_north me_south}

proc region_box {name} { set ::plan_$name }

proc inside {box x y} {
    lassign $box llx lly urx ury
    expr {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury}
}

# The VDD_ME region whose box holds the cell's centre, or "" for always-on
proc region_at {inst} {
    lassign [corners [$inst getBBox]] llx lly urx ury
    set x [microns [expr {($llx + $urx) / 2}]]
    set y [microns [expr {($lly + $ury) / 2}]]
    foreach name $::me_regions {
        if {[inside [region_box $name] $x $y]} { return $name }
    }
    return ""
}

# The group that a new cell joins: that of the cell driving its input, so a
# buffer keeps the supply of the logic before it. Ports of the engine
# bundles are VDD_ME, north or south.
proc driver_group {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            switch -glob -- [$bterm getName] {
                n_* { return me_north }
                s_* { return me_south }
                default { return "" }
            }
        }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set group [[$other getInst] getGroup]
            if {$group ne "NULL"} { return [$group getName] }
            return ""
        }
    }
    return ""
}

# Puts every cell that the flow added and that joined no group yet, such
# as port and repair buffers, into the group of its driver. Returns the
# number moved.
proc adopt_new_cells {} {
    set moved 0
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        if {[odb::dbBoolProperty_find $inst synthesized] ne "NULL"} continue
        set name [driver_group $inst]
        if {$name eq ""} continue
        [[block] findGroup $name] addInst $inst
        incr moved
    }
    return $moved
}

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# Joins each cell's supply pins to the nets of its region, by location for
# fixed cells and by group for the rest.
proc connect_supplies {} {
    set nets {}
    foreach name {VDD VDD_ME VSS} {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] $name]
            $net setSpecial
            $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
        }
        dict set nets $name $net
    }
    foreach inst [[block] getInsts] {
        set power [expr {[expected_region $inst] eq "" ? "VDD" : "VDD_ME"}]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER  { $iterm connect [dict get $nets $power] }
                GROUND { $iterm connect [dict get $nets VSS] }
            }
        }
        $inst setDoNotTouch $kept
    }
}

proc expected_region {inst} {
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] in $::me_regions} { return [$group getName] }
    if {[$inst isFixed]} { return [region_at $inst] }
    return ""
}

# Counts cells whose supply pins are not on their region's nets, or that
# stand outside their region; prints the first few and returns the count.
proc check_supplies {label} {
    set wrong 0
    set cells 0
    foreach inst [[block] getInsts] {
        incr cells
        set expected [expected_region $inst]
        set power [expr {$expected eq "" ? "VDD" : "VDD_ME"}]
        set fault ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
            switch [[$iterm getMTerm] getSigType] {
                POWER  { if {$name ne $power} { set fault "[[$iterm getMTerm] getName] on $name, not $power" } }
                GROUND { if {$name ne "VSS"} { set fault "ground on $name" } }
            }
        }
        if {$fault eq "" && [$inst isPlaced] && [region_at $inst] ne $expected} {
            set fault "placed in '[region_at $inst]', belongs to '$expected'"
        }
        if {$fault ne ""} {
            if {[incr wrong] <= 5} { puts "supply: [$inst getName]: $fault" }
        }
    }
    puts "supply check ($label): $cells cells, $wrong on the wrong supply or region"
    return $wrong
}

# ----------------------------------------------------------------------------
# Column packing
# ----------------------------------------------------------------------------

# Places cells FIXED in the rows between x_low and x_high, each as near as
# the rows allow to its target height, packed from x_low on, clear of the
# cells already there. pairs: {inst target_y} in microns.
proc pack_column {pairs x_low x_high} {
    set rows {}
    foreach row [[block] getRows] {
        lassign [corners [$row getBBox]] llx lly urx ury
        if {$urx <= [dbu $x_low] || $llx >= [dbu $x_high]} continue
        dict set rows $lly [list $row [expr {max($llx, [dbu $x_low])}] [expr {min($urx, [dbu $x_high])}]]
    }
    set taken {}
    foreach inst [[block] getInsts] {
        if {![$inst isPlaced]} continue
        lassign [corners [$inst getBBox]] llx lly urx ury
        if {[dict exists $rows $lly]} { dict lappend taken $lly [list $llx $urx] }
    }
    set levels [lsort -integer [dict keys $rows]]
    set site [dbu 0.054]
    foreach pair [lsort -real -index 1 $pairs] {
        lassign $pair inst target
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach y [lsort -command [list by_distance [dbu $target]] $levels] {
            lassign [dict get $rows $y] row low high
            set x [expr {$low + (($site - ($low - [lindex [$row getOrigin] 0]) % $site) % $site)}]
            set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
            while {$x + $width <= $high} {
                set clash ""
                foreach span $busy {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clash $span; break }
                }
                if {$clash eq ""} break
                set x [expr {[lindex $clash 1] + (($site - ([lindex $clash 1] - [lindex [$row getOrigin] 0]) % $site) % $site)}]
            }
            if {$x + $width <= $high} { set best [list $row $y $x]; break }
        }
        if {$best eq ""} { error "pack_column: no room for [$inst getName]" }
        lassign $best row y x
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
    }
    return [llength $pairs]
}

proc by_distance {target a b} {
    expr {abs($a - $target) < abs($b - $target) ? -1 : (abs($a - $target) > abs($b - $target) ? 1 : $a - $b)}
}

# The register behind a port, through inverters and buffers
proc register_behind {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        set next ""
        foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set next [$iterm getNet] } }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    microns [expr {([$box yMin] + [$box yMax]) / 2}]
}
