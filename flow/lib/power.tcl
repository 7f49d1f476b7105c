# Supply nets and grids

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Slice grid: M1 and M2 rails on the rows, M5 straps across rows and macros (the macros' M4 supply
# pins meet them), M6 straps on top as the block's supply pins. M7 and above stay free for the top.
proc slice_power_grid {m5_pitch m6_pitch} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins {M6}
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid sram -layers {M4 M5}

    pdngen
}

# Every instance's supply pins are on VDD or VSS, and each net is one connected grid
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                incr open
                if {$open <= 10} {
                    puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
                }
            }
        }
    }
    if {$open} {
        error "flow: $open supply pins are not connected"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# Top grid: M1 and M2 rails with M5 and M6 straps over the top's own rows, M7 straps across the
# whole die (joining each slice's M6 supply pins), then M8 and M9 for the feed from the bumps.
# M8 and M9 carry nothing else, so they take dense straps: each is {width spacing pitch offset}.
# Via arrays between M6 and M7 and between M8 and M9 take wider cut pitches, since the kit's
# spacing rules refuse pdngen's default arrays there.
proc top_power_grid {block_master m5_pitch m6_pitch m6_offset m7_pitch m8_straps m9_straps} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset 1.0
    lassign $m8_straps width spacing pitch offset
    add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
    lassign $m9_straps width spacing pitch offset
    add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.5 0.5}

    define_pdn_grid -name slice -voltage_domains CORE -macro -cells $block_master -halo {0 0 0 0}
    add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

    pdngen
}

# Every bump site's feed points (the site, and reach_x um east and west and reach_y um north and
# south of it) lie on a supply wire of the site's own net on the bump layer
proc check_bump_sites {sites layer reach_x reach_y} {
    set block [ord::get_db_block]
    set faults 0
    foreach site $sites {
        lassign $site name net_name x y
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "flow: bump site $name names no net $net_name"
        }
        foreach {dx dy} [bump_feed_offsets $reach_x $reach_y] {
            set px [dbu [expr {$x + $dx}]]
            set py [dbu [expr {$y + $dy}]]
            set found 0
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
                        && [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
                        set found 1
                    }
                }
            }
            if {!$found} {
                puts "flow: bump site $name: ([expr {$x + $dx}], [expr {$y + $dy}]) is on no $layer wire of $net_name"
                incr faults
            }
        }
    }
    puts "flow: [llength $sites] bump sites, $faults feed points off their straps"
    return $faults
}

# A bump's feed points: three columns by three rows within its pad
proc bump_feed_offsets {reach_x reach_y} {
    set offsets {}
    foreach dx [list [expr {-$reach_x}] 0 $reach_x] {
        foreach dy [list [expr {-$reach_y}] 0 $reach_y] {
            lappend offsets $dx $dy
        }
    }
    return $offsets
}
