# ============================================================================
# common.tcl                      Views and procedures of the tile stages
# ============================================================================

set tile_dir $env(TILE_DIR)
source $tile_dir/plan.tcl
source $env(PNR_STEPS)
set_thread_count $env(PNR_THREADS)

# With KIT_FAST_LIBS set, the slow and fast corners are both loaded
proc read_views {} {
    read_lef $::env(KIT_TECH_LEF)
    foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
    if {![info exists ::env(KIT_FAST_LIBS)]} {
        foreach lib $::env(KIT_LIBS) { read_liberty $lib }
        return
    }
    define_corners slow fast
    foreach lib $::env(KIT_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(KIT_FAST_LIBS) { read_liberty -corner fast $lib }
}

proc read_constraints {} {
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(TILE_SDC)

    # Scan enable is left free, so that hold repair sees the shift paths
    # from QN to SI. Its own setup is not timed: the enable is constant in
    # the mission modes and settles within the 10 ns shift clock.
    unset_case_analysis [get_ports w_scan_en]
    set_false_path -setup -from [get_ports w_scan_en]
    source $::env(KIT_RC)
    set_dont_use $::env(KIT_DONT_USE)

    # Synthesis must not pick scan flops, but once swapped in their sizes
    # and the LVT and SLVT flavours are free for repair
    unset_dont_use [get_lib_cells {*/SDFHx*_ASAP7_75t_L */SDFHx*_ASAP7_75t_SL}]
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

# Gives a buffer back to every input pin that drives anything but buffers
# and returns the count. Placement and setup repair take port buffers off
# the worst input paths (w_l0_flit_in[0] and [1]), which leaves the pin
# driving logic. The new buffer takes all of the pin's loads and stands
# at the pin; hold buffers that repair put on a pin net stay as they are.
proc buffer_bare_inputs {} {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set added 0
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set bare [lmap iterm $loads {
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            set iterm
        }]
        if {![llength $bare]} continue
        set name "input_kept_[$bterm getId]"
        set buffer [odb::dbInst_create [block] $master $name]
        set inner [odb::dbNet_create [block] ${name}_net]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $inner
            $inst setDoNotTouch $kept
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
        place_near $buffer $bterm
        incr added
    }
    return $added
}

# Clock buffers of the tree: one whose registers all stand in one VDD_ME
# region joins that region, any other stays always-on. Returns the number
# moved into a region.
proc adopt_clock_buffers {} {
    set moved 0
    foreach inst [[block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        if {[odb::dbBoolProperty_find $inst synthesized] ne "NULL"} continue
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
        set groups [clock_sink_groups $inst]
        if {[llength $groups] != 1 || [lindex $groups 0] eq ""} continue
        [[block] findGroup [lindex $groups 0]] addInst $inst
        incr moved
    }
    return $moved
}

# Groups ("" for always-on) of the clock pins behind a buffer of the tree;
# empty if it drives no clock pin
proc clock_sink_groups {inst} {
    set groups {}
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            set output [$cell getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set load [$iterm getInst]
                if {$load eq $cell} continue
                set master [$load getMaster]
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    set group [$load getGroup]
                    dict set groups [expr {$group eq "NULL" ? "" : [$group getName]}] 1
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                    lappend next $load
                }
            }
        }
        set front $next
    }
    dict keys $groups
}

# Counts cells in the wrong group: synthesized cells outside the group
# that the floorplan gave them, and clock buffers against the rule of
# adopt_clock_buffers. Prints the first few and returns the count.
proc check_groups {label} {
    set planned {}
    set file [open $::tile_dir/me_groups.txt]
    while {[gets $file line] >= 0} { dict set planned [lindex $line 0] [lindex $line 1] }
    close $file
    set wrong 0
    set clock_buffers 0
    foreach inst [[block] getInsts] {
        set group [$inst getGroup]
        set actual [expr {$group eq "NULL" ? "" : [$group getName]}]
        if {[odb::dbBoolProperty_find $inst synthesized] ne "NULL"} {
            set name [string map {\\ ""} [$inst getName]]
            set expected [expr {[dict exists $planned $name] ? [dict get $planned $name] : ""}]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
                  && [llength [set groups [clock_sink_groups $inst]]]} {
            incr clock_buffers
            set expected [expr {[llength $groups] == 1 ? [lindex $groups 0] : ""}]
        } else {
            continue
        }
        if {$actual ne $expected} {
            if {[incr wrong] <= 5} { puts "group: [$inst getName] in '$actual', belongs to '$expected'" }
        }
    }
    puts "group check ($label): $clock_buffers clock buffers, $wrong cells in the wrong group"
    return $wrong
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "driver_of: [$net getName] has no driver"
}

# The register that an input port feeds, through single buffers and inverters
proc register_ahead {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} { return "" }
        set load [[lindex $loads 0] getInst]
        if {[[$load getMaster] isSequential]} { return $load }
        set next ""
        foreach iterm [$load getITerms] { if {[$iterm isOutputSignal]} { set next [$iterm getNet] } }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Puts a new port cell on the row nearest its pin, for legalization to settle
proc place_near {inst bterm} {
    lassign [corners [[lindex [$bterm getBPins] 0] getBBox]] llx lly urx ury
    lassign $::plan_core core_llx core_lly core_urx core_ury
    set x [expr {max([dbu $core_llx], min(($llx + $urx) / 2, [dbu $core_urx] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([dbu $core_lly], min(($lly + $ury) / 2, [dbu $core_ury] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Flops in columns of the given width from west to east, down one column
# and up the next. points: {inst x y} in microns.
proc serpentine {points width} {
    set ordered {}
    foreach point $points {
        lassign $point inst x y
        set column [expr {int(floor($x / $width))}]
        lappend ordered [list $column [expr {$column % 2 ? $y : -$y}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $ordered]] { lindex $entry 2 }
}

proc centre {inst} {
    lassign [corners [$inst getBBox]] llx lly urx ury
    list [microns [expr {($llx + $urx) / 2}]] [microns [expr {($lly + $ury) / 2}]]
}

# Joins each flop's SI to the QN of the one before it and returns the net
# of the last QN
proc link_chain {flops} {
    set net ""
    foreach flop $flops {
        if {$net ne ""} {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $net
        }
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] "scan_q_[$flop getId]"]
            $output connect $net
        }
    }
    return $net
}

# Removes buffers that the flow added and that drive nothing, as after a
# chain is stitched again; returns the number removed
proc remove_unloaded_buffers {} {
    set removed 0
    foreach inst [[block] getInsts] {
        if {[odb::dbBoolProperty_find $inst synthesized] ne "NULL"} continue
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
    return $removed
}

# Logic that drives nothing: a repair can reconnect a gate's only load and
# leave the gate in place (an XOR2 after the tree stage's repair, run
# tile-34). Combinational cells whose every output is without a load go,
# and then those that drove only them; registers, kept wrapper cells and
# physical cells stay. Returns the names removed.
proc unloaded_logic {} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} { incr loaded }
        }
        if {$outputs && !$loaded} { lappend found $inst }
    }
    return $found
}

proc remove_dead_logic {} {
    set removed {}
    while {[llength [set dead [unloaded_logic]]]} {
        foreach inst $dead {
            lappend removed [$inst getName]
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            foreach net $nets { odb::dbNet_destroy $net }
        }
    }
    return $removed
}

# The next element of a chain behind a net: {flop inversions} for the SI
# pin of a scan flop, {port inversions} for a scan output, through buffers
# and inverters, hold cells among them. Anything else, or more than one of
# them, is an error.
proc scan_next {net} {
    set found {}
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
        set next {}
        foreach entry $front {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[string match e_scan_out* [$bterm getName]]} { lappend found [list $bterm $inversions] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list $inst $inversions] }
                    continue
                }
                # A VDD_ME chain leaves the tile through its clamp's data pin
                if {[string match AND2x2_ASAP7_75t_L $master] && [[$iterm getMTerm] getName] eq "A"} {
                    set kind BUF
                } elseif {![regexp {^(BUF|HB|INV)} $master kind]} {
                    continue
                }
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                lappend next [list [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
            }
        }
        set front $next
    }
    if {[llength $found] != 1} { return {} }
    lindex $found 0
}

# Chains from w_scan_in to e_scan_out, as {index flops inversions}
proc trace_scan_chains {} {
    set chains {}
    foreach chain {0 1 2 3} {
        set in_port [[block] findBTerm "w_scan_in\[$chain\]"]
        set out_port [[block] findBTerm "e_scan_out\[$chain\]"]
        set net [$in_port getNet]
        set flops {}
        set inversions 0
        while {1} {
            set step [scan_next $net]
            if {$step eq ""} { error "scan: chain $chain breaks after [llength $flops] flops" }
            lassign $step target count
            incr inversions $count
            if {[string match *dbBTerm* $target]} {
                set end [$target getName]
                if {$end ne [$out_port getName]} { error "scan: chain $chain ends on $end" }
                break
            }
            lappend flops $target
            incr inversions
            set net [[$target findITerm QN] getNet]
            if {[llength $flops] > 20000} { error "scan: chain $chain loops" }
        }
        lappend chains [list $chain $flops $inversions]
    }
    return $chains
}

# Checks that the chains are whole, hold every scan flop once, never mix
# supplies and share one enable; returns the number of good chains.
proc check_scan_chains {} {
    set seen {}
    set good 0
    set enables {}
    foreach entry [trace_scan_chains] {
        lassign $entry chain flops inversions
        set groups {}
        foreach flop $flops {
            if {[dict exists $seen $flop]} { error "scan: [$flop getName] in two chains" }
            dict set seen $flop $chain
            set group [$flop getGroup]
            dict set groups [expr {$group eq "NULL" ? "always-on" : [$group getName]}] 1
            dict set enables [[[$flop findITerm SE] getNet] getName] 1
        }
        puts "scan: chain $chain: [llength $flops] flops, $inversions inversions, [dict keys $groups]"
        if {[dict size $groups] == 1} { incr good }
    }
    set total [llength [lmap inst [[block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue
    }]]
    if {$total != [dict size $seen]} { error "scan: [expr {$total - [dict size $seen]}] scan flops on no chain" }
    puts "scan: [dict size $seen] flops on [dict size $enables] enable nets"
    return $good
}

# Writes the chains in the DEF's SCANCHAINS section, and a plain list for
# the shift simulation. OpenROAD's DEF reader stops on a chain without a
# partition or on elements without their pins, so both are given.
proc write_scan_chains {def list} {
    set text "SCANCHAINS 4 ;\n"
    set file [open $list w]
    foreach entry [trace_scan_chains] {
        lassign $entry chain flops inversions
        puts $file "chain $chain length [llength $flops] inversions $inversions"
        append text "    - chain$chain\n"
        append text "      + PARTITION p$chain\n"
        append text "      + START PIN w_scan_in\[$chain\]\n"
        append text "      + ORDERED"
        foreach flop $flops { append text "\n        [$flop getName] ( IN SI ) ( OUT QN )" }
        append text "\n      + STOP PIN e_scan_out\[$chain\] ;\n"
    }
    close $file
    append text "END SCANCHAINS\n"
    set handle [open $def]
    set content [read $handle]
    close $handle
    set at [string first "END NETS\n" $content]
    if {$at < 0} { error "scan: no NETS section in $def" }
    set at [expr {$at + [string length "END NETS\n"]}]
    set handle [open $def w]
    puts -nonewline $handle "[string range $content 0 [expr {$at - 1}]]\n$text[string range $content $at end]"
    close $handle
}
