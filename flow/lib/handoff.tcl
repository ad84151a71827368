source flow/lib/common.tcl

set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

proc is_routed {block} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Unannotated and partially annotated drivers that have a load, from
# report_parasitic_annotation, and the count of unloaded ones: an unread
# input port, a tie cell's unused output or an SRAM's idle read port has no
# parasitics in any extraction (439 drivers in run 21). A line of the report
# that does not parse stops the session.
proc unannotated_loaded_drivers {block} {
    set loaded [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set has_load 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set has_load 1
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set has_load 1
            }
        }
        if {!$has_load} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set loaded "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set loaded [$bterm getName] 1
            }
        }
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set section ""
    set counts [dict create]
    set listed [dict create unannotated {} partial {}]
    foreach line [split $report "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) unannotated drivers\.$} [string trim $line] match count]} {
            set section unannotated
            dict set counts $section $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} [string trim $line] match count]} {
            set section partial
            dict set counts $section $count
        } elseif {$section ne "" && [string match "  *" $line]} {
            # the unannotated loads of a partially annotated driver
            continue
        } elseif {$section ne "" && [string match " *" $line]} {
            dict lappend listed $section [string trim $line]
        } else {
            fail "unparsed line in the parasitic annotation report: $line"
        }
    }
    if {[lsort [dict keys $counts]] ne {partial unannotated}} {
        fail "unparsed parasitic annotation report: $report"
    }
    set result {}
    foreach section {unannotated partial} {
        set names [dict get $listed $section]
        if {[llength $names] != [dict get $counts $section]} {
            fail "the annotation report counts [dict get $counts $section] $section drivers and lists [llength $names]"
        }
        set count 0
        foreach name $names {
            if {[dict exists $loaded $name]} {
                incr count
            }
        }
        lappend result $count
    }
    lappend result [expr {[dict get $counts unannotated] - [lindex $result 0]}]
    return $result
}

# corner views
# The SRAM has only a typical view, kept in two renamed copies; tt reads the
# slow one. Each corner is extracted with the kit's rules for its own wire
# corner, as in sign-off's timing: maximum RC at ss, minimum at ff.
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    switch $corner {
        ss_100C_1v60 {
            set cell_lib $::slow_lib
            set sram_lib $::sram_slow_lib
            set rules $rules_dir/rules.openrcx.sky130A.max.calibre
        }
        tt_025C_1v80 {
            set cell_lib $::typical_lib
            set sram_lib $::sram_slow_lib
            set rules $rules_dir/rules.openrcx.sky130A.nom.calibre
        }
        ff_n40C_1v95 {
            set cell_lib $::fast_lib
            set sram_lib $::sram_fast_lib
            set rules $rules_dir/rules.openrcx.sky130A.min.calibre
        }
        default {
            fail "unknown corner $corner"
        }
    }
}

switch $view {
    lef {
        # abstract: pins and obstructions, every used layer blocked whole
        write_abstract_lef -bloat_occupied_layers $output
    }

    netlist {
        # netlist with supply pins and nets, for the top's LVS
        write_verilog -include_pwr_gnd $output
    }

    spef {
        # extraction needs the router's wires; there is no estimate to write
        if {![is_routed $block]} {
            fail "the database is not routed, so no SPEF is written for $corner"
        }
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $output
    }

    liberty {
        read_liberty $cell_lib
        read_liberty $sram_lib
        set ::clock_tree_built 1
        read_sdc $::env(HANDOFF_SDC)

        # parasitics of this corner
        # Only a database without wires, before routing, falls back to the
        # placement estimate, and the log says so.
        if {[info exists ::env(HANDOFF_SPEF)]} {
            read_spef $::env(HANDOFF_SPEF)

            # every driver with a load must be annotated, or the SPEF belongs
            # to another database
            lassign [unannotated_loaded_drivers $block] unannotated partial unloaded
            if {$unannotated > 0 || $partial > 0} {
                fail "$::env(HANDOFF_SPEF) leaves $unannotated loaded drivers unannotated and $partial partially"
            }
            puts "parasitics: every loaded driver annotated ($unloaded drivers without a load have none)"
        } elseif {[is_routed $block]} {
            fail "a routed database needs its SPEF for the $corner timing model"
        } else {
            puts "HANDOFF-ESTIMATE: the database is not routed; the $corner model rests on placement estimates"
            set_wire_estimates
            estimate_parasitics -placement
        }

        # timing model with the tree's own insertion delay in every arc
        write_timing_model -library_name ${::design_name}_$corner -cell_name $::design_name $output
    }

    default {
        fail "unknown view $view"
    }
}
