# Floorplan procedures: outline, macro rows, pins and row cuts

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Round up to a multiple of step, in whole database units so that no float error creeps in
proc snap_up {value step} {
    set grid [dbu $step]
    return [um [expr {(([dbu $value] + $grid - 1) / $grid) * $grid}]]
}

proc snap_down {value step} {
    set grid [dbu $step]
    return [um [expr {([dbu $value] / $grid) * $grid}]]
}

proc macro_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# The one macro whose instance name matches the pattern
proc find_macro {pattern} {
    set found {}
    foreach inst [macro_insts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Standard-cell area of the netlist in um2, with every flop counted at the size of its scan twin,
# since the swap follows the floorplan
proc cell_area_after_scan {} {
    set area 0.0
    set db [ord::get_db]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set twin [scan_twin_name [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc macro_area {} {
    set area 0.0
    foreach inst [macro_insts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

# Core of the given utilization and aspect (width over height). Taps are counted at one per
# tap_pitch um of row on every row, and the core is taken as the die.
proc size_outline {cell_area macro_area utilization aspect width_step height_step tap_area tap_pitch} {
    set row_height 0.27
    set height 0.0
    set width 0.0
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    # Taps depend on the outline, so settle it in a few rounds
    for {set round 0} {$round < 4} {incr round} {
        set height [snap_up [expr {sqrt($core_area / $aspect)}] $height_step]
        set width [snap_up [expr {$height * $aspect}] $width_step]
        set taps [expr {($height / $row_height) * ceil($width / $tap_pitch)}]
        set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    }
    return [list $width $height]
}

# Place a row of macros along the south edge of the core, flush to it, west to east.
# Each entry is {macro pattern orientation} or {gap width}; gaps marked as channels grow
# in proportion to share out the width left over.
proc place_macro_row {entries core_width} {
    set fixed 0.0
    set channels 0.0
    foreach entry $entries {
        lassign $entry kind what
        switch $kind {
            macro {
                set inst [find_macro $what]
                set fixed [expr {$fixed + [um [[$inst getMaster] getWidth]]}]
            }
            gap {
                set fixed [expr {$fixed + $what}]
            }
            channel {
                set channels [expr {$channels + $what}]
            }
        }
    }
    set spare [expr {$core_width - $fixed - $channels}]
    if {$spare < 0} {
        error "floorplan: the macro row needs [expr {$fixed + $channels}] um of $core_width"
    }
    set stretch [expr {($channels + $spare) / $channels}]

    set x 0.0
    set placed {}
    foreach entry $entries {
        lassign $entry kind what orientation
        switch $kind {
            macro {
                set inst [find_macro $what]
                set x [snap_down $x 0.054]
                place_macro -macro_name [$inst getName] -location [list $x 0] -orientation $orientation -exact
                $inst setPlacementStatus FIRM
                lappend placed [list [$inst getName] $orientation $x]
                set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
            }
            gap {
                set x [expr {$x + $what}]
            }
            channel {
                set x [expr {$x + $what * $stretch}]
            }
        }
    }
    return $placed
}

# Pins by group: each entry is {edge from to ports}, with from and to as shares of the edge
proc place_pin_groups {groups width height} {
    foreach group $groups {
        lassign $group edge from to patterns
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        if {![llength $names]} {
            error "floorplan: no port matches $patterns"
        }
        set length [expr {$edge eq "top" || $edge eq "bottom" ? $width : $height}]
        set begin [format %.3f [expr {$from * $length}]]
        set end [format %.3f [expr {$to * $length}]]
        set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
    }
}

# Fraction of the core area taken by standard cells, taps and macros
proc core_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [expr {$used / $core_area}]
}

# A buffer of its own on each output port whose name matches, between the port's logic and its
# pin, named port_buffer_PORT; the placement and later repairs keep it (flow_keep_port_buffers)
proc buffer_output_ports {patterns master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "buffer_output_ports: no cell $master_name"
    }
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        set net [$bterm getNet]
        if {!$matched || $net eq "NULL"} {
            continue
        }
        set name [string map {[ _ ] _} [$bterm getName]]
        set inst [odb::dbInst_create $block $master "port_buffer_$name"]
        set port_net [odb::dbNet_create $block "port_net_$name"]
        $bterm disconnect
        $bterm connect $port_net
        # The logic's net may bear the port's name, which a netlist written from the DEF would join
        # to the port again: it is renamed
        $net rename "port_drive_$name"
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $port_net
        incr count
    }
    connect_supplies
    puts "flow: $count output port buffers of $master_name"
    return $count
}

# Shift in um that puts a block flipped in x back on the vertical tracks of a layer
proc flip_shift {width layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || $grid eq ""} {
        error "flip_shift: no track grid on $layer_name"
    }
    lassign [$grid getGridPatternX 0] origin count step
    set left [expr {(2 * $origin - [dbu $width]) % $step}]
    if {$left < 0} {
        incr left $step
    }
    return [um $left]
}

# Placement regions over boxes of the core, each holding the registers whose instance names match
# its patterns and the combinational cells of their fan-in cones. Only register names survive
# synthesis, so a register's cone stands for its module's logic; a cell in the cones of two regions
# stays free, as do all other cells. Every pattern must match a register, or be
# "pins:INSTANCE:PINS": the cells that drive those input pins of a hardened block, back to registers.
# Each region is {name x0 y0 x1 y1 patterns}, in um.
proc place_regions {regions} {
    set block [ord::get_db_block]
    set owner [dict create]
    set registers [dict create]
    foreach region $regions {
        lassign $region name x0 y0 x1 y1 patterns
        set matched [dict create]
        set found {}
        set seeds {}
        # A pattern "pins:INSTANCE:PINS" takes no registers but the cells that drive those pins of a
        # hardened block
        foreach pattern $patterns {
            if {[string match "pins:*" $pattern]} {
                lassign [split $pattern :] - inst_name pin_pattern
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL" || $inst eq ""} {
                    error "floorplan: region $name: no instance $inst_name"
                }
                foreach iterm [$inst getITerms] {
                    if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm isInputSignal]} {
                        lappend seeds $iterm
                        dict incr matched $pattern
                    }
                }
            }
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isSequential] || [$master isBlock]} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    lappend found $inst
                    dict incr matched $pattern
                    break
                }
            }
        }
        foreach pattern $patterns {
            if {![dict exists $matched $pattern]} {
                error "floorplan: region $name: no register matches $pattern"
            }
        }
        dict set registers $name $found
        foreach inst [fanin_cone $found $seeds] {
            set key [$inst getName]
            if {[dict exists $owner $key] && [lindex [dict get $owner $key] 0] ne $name} {
                dict set owner $key [list shared $inst]
            } else {
                dict set owner $key [list $name $inst]
            }
        }
    }

    set counts [dict create]
    foreach region $regions {
        lassign $region name x0 y0 x1 y1 patterns
        set box [odb::dbRegion_create $block $name]
        odb::dbBox_create $box [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        set group [odb::dbGroup_create $box $name]
        dict set counts $name [list [llength [dict get $registers $name]] 0]
        foreach inst [dict get $registers $name] {
            $group addInst $inst
        }
        dict set groups $name $group
    }
    dict for {key item} $owner {
        lassign $item name inst
        if {$name eq "shared"} {
            continue
        }
        [dict get $groups $name] addInst $inst
        lassign [dict get $counts $name] held cells
        dict set counts $name [list $held [expr {$cells + 1}]]
    }
    return $counts
}

# Combinational cells that feed the given registers' inputs, and the given input pins of other
# instances, back to registers, blocks and ports
proc fanin_cone {registers {seeds {}}} {
    set seen [dict create]
    set cone {}
    set work {}
    foreach inst $registers {
        lappend work $inst
    }
    if {[llength $seeds]} {
        lappend work [list pins $seeds]
    }
    while {[llength $work]} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[lindex $inst 0] eq "pins"} {
            set iterms [lindex $inst 1]
        } else {
            set iterms [$inst getITerms]
        }
        foreach iterm $iterms {
            if {![$iterm isInputSignal] || [$iterm isClocked]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $driver eq ""} {
                continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$source getName]]} {
                continue
            }
            dict set seen [$source getName] 1
            lappend cone $source
            lappend work $source
        }
    }
    return $cone
}

# Spans {x0 x1} in dbu of the supply wires on a vertical layer
proc supply_spans {layer} {
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    return $spans
}

# Whether x, widened by margin on each side, stays clear of every span
proc span_free {spans x margin} {
    foreach span $spans {
        lassign $span x0 x1
        if {$x + $margin > $x0 && $x - $margin < $x1} {
            return 0
        }
    }
    return 1
}

# Removes every placement region and its group; the cells keep their places
proc release_regions {} {
    set block [ord::get_db_block]
    set count 0
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
        incr count
    }
    if {$count} {
        puts "flow: $count placement regions released"
    }
}

# Spans {x0 x1} in dbu along the north edge that the pin layer keeps free for the parent's access
# to the pins there, each pin widened by the clearance
proc north_pin_spans {pin_layer clearance} {
    set block [ord::get_db_block]
    set top [[$block getDieArea] yMax]
    set spans {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $pin_layer && [$box yMax] == $top} {
                    lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    return [lsort -integer -index 0 $spans]
}

# Boxes {x0 y0 x1 y1} in dbu of the pin-access band along the north edge: the whole band on each
# cover layer, and on the pin layer the band less the pins and their clearance
proc pin_band_boxes {band pin_layer cover_layers clearance} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set y0 [expr {[$die yMax] - $band}]
    set y1 [$die yMax]
    set boxes {}
    foreach layer $cover_layers {
        lappend boxes [list $layer [$die xMin] $y0 [$die xMax] $y1]
    }
    set x [$die xMin]
    foreach span [north_pin_spans $pin_layer $clearance] {
        lassign $span from to
        if {$from > $x} {
            lappend boxes [list $pin_layer $x $y0 $from $y1]
        }
        set x [expr {max($x, $to)}]
    }
    if {$x < [$die xMax]} {
        lappend boxes [list $pin_layer $x $y0 [$die xMax] $y1]
    }
    return $boxes
}

# Routing obstructions over the pin-access band, so that the block's own wires keep out of it and
# its abstract can leave it open to the parent
proc block_pin_band {band pin_layer cover_layers clearance} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set count 0
    foreach box [pin_band_boxes [dbu $band] $pin_layer $cover_layers [dbu $clearance]] {
        lassign $box layer x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
        incr count
    }
    puts "flow: pin-access band of $band um along the north edge, $count obstructions"
}

# Rewrites the obstructions of an abstract LEF: each is clipped to the die, and the pin-access band
# that the block keeps free (block_pin_band) is opened on the pin and cover layers, less the
# obstructions between the pins. The writer blocks whole layers a little past the die, which left
# the parent's router no way onto pins that lie on the edge.
proc open_pin_band {lef band pin_layer cover_layers clearance} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set top [um [$die yMax]]
    set band_bottom [expr {$top - $band}]
    set extra [dict create]
    foreach box [pin_band_boxes [dbu $band] $pin_layer $cover_layers [dbu $clearance]] {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq $pin_layer} {
            dict lappend extra $layer [list [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }

    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set out {}
    set in_obs 0
    set layer ""
    set rects 0
    foreach line $lines {
        set text [string trim $line]
        if {$text eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $text eq "END"} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^LAYER (\S+) ;} $text -> layer]} {
            lappend out $line
            if {[dict exists $extra $layer]} {
                foreach rect [dict get $extra $layer] {
                    lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
                    incr rects
                }
            }
            continue
        } elseif {$in_obs && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> x0 y0 x1 y1]} {
            set x0 [expr {max($x0, [um [$die xMin]])}]
            set y0 [expr {max($y0, [um [$die yMin]])}]
            set x1 [expr {min($x1, [um [$die xMax]])}]
            set y1 [expr {min($y1, $top)}]
            if {$layer eq $pin_layer || $layer in $cover_layers} {
                set y1 [expr {min($y1, $band_bottom)}]
            }
            if {$x1 > $x0 && $y1 > $y0} {
                lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
            }
            continue
        }
        lappend out $line
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $out "\n"]
    close $handle
    puts "flow: abstract obstructions clipped to the die, pin-access band of $band um opened, $rects obstructions between pins"
}

# Names of the buffers that buffer_ports put at the input ports: the one load of each input net
proc input_port_buffers {} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            continue
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Buffers of the south edge's ports, in the spine straight above their pins. The pins lie under
# the middle slice of the bottom row, where no cell can stand, so the placer puts an input's buffer
# or an output's last driver in the nearest channel, and a long wire along the edge then breaks the
# slew limit. Straight above the pin the wire is one run of the crossing layer over the slice. An
# input's buffer is the one that buffer_ports made; an output gets a buffer here. The port nets are
# kept from repair from here on. An output's former port net, now inside the design, is renamed,
# since a net named like a port bit is taken for the port by readers of the netlist and SPEF.
# The buffers stand legal on the row's sites, clear of fixed cells and of each other, and FIRM: the
# timing-driven placement that follows then buffers each chain towards its port buffer, not towards
# the pin under the slice, and legalisation leaves them where they are.
proc place_south_port_buffers {row_y buffer_master} {
    set block [ord::get_db_block]
    set die_low [[$block getDieArea] yMin]
    set master [[ord::get_db] findMaster $buffer_master]
    set y [dbu $row_y]

    # Rows at the buffers' height: a buffer stands in the one under its pin
    set rows {}
    foreach candidate [$block getRows] {
        if {[[$candidate getBBox] yMin] == $y} {
            lappend rows $candidate
        }
    }
    if {$rows eq ""} {
        error "place_south_port_buffers: no row starts at y $row_y um"
    }

    # Fixed cells in that row (taps), as spans {x0 x1}
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < $y + [$master getHeight] && [$box yMax] > $y} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }

    # Port buffers by the x of their pins
    set wanted {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$bterm getBBox]
        if {[$box yMin] != $die_low} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set direction [$bterm getIoType]
        if {$direction eq "INPUT"} {
            set loads [$net getITerms]
            if {[llength $loads] != 1} {
                continue
            }
            set inst [[lindex $loads 0] getInst]
            if {![string match "BUF*" [[$inst getMaster] getName]]} {
                continue
            }
        } elseif {$direction eq "OUTPUT"} {
            set name [string map {[ _ ] _} [$bterm getName]]
            set inst [odb::dbInst_create $block $master "port_buffer_$name"]
            set port_net [odb::dbNet_create $block "port_net_$name"]
            $bterm disconnect
            $bterm connect $port_net
            $net rename "port_drive_$name"
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $port_net
            set net $port_net
        } else {
            continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend wanted [list $centre $inst $net]
    }

    set moved 0
    set next 0
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry centre inst net
        set width [[$inst getMaster] getWidth]
        set row ""
        foreach candidate $rows {
            set box [$candidate getBBox]
            if {$centre >= [$box xMin] && $centre < [$box xMax]} {
                set row $candidate
            }
        }
        if {$row eq ""} {
            error "place_south_port_buffers: no row above the pin of [$inst getName]"
        }
        set row_x [[$row getBBox] xMin]
        set row_end [[$row getBBox] xMax]
        set step [$row getSpacing]
        set orient [$row getOrient]
        set x [expr {$row_x + round(double($centre - $width / 2 - $row_x) / $step) * $step}]
        set x [expr {max($x, $next)}]
        # Step past any fixed cell that the buffer would overlap
        set clear 0
        while {!$clear} {
            set clear 1
            foreach span $taken {
                lassign $span x0 x1
                if {$x < $x1 && $x + $width > $x0} {
                    set x [expr {$row_x + int(ceil(double($x1 - $row_x) / $step)) * $step}]
                    set clear 0
                }
            }
        }
        if {$x + $width > $row_end} {
            error "place_south_port_buffers: no room in the row for [$inst getName]"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set next [expr {$x + $width}]
        set_dont_touch [get_nets [$net getName]]
        incr moved
    }
    global_connect
    puts "flow: $moved south port buffers in the spine at y $row_y um, fixed in place"
    return $moved
}
