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

            # every driver must be annotated, or the SPEF belongs to another database
            sta::redirect_string_begin
            report_parasitic_annotation
            set report [sta::redirect_string_end]
            if {![regexp {Found (\d+) unannotated drivers} $report match unannotated]
                || ![regexp {Found (\d+) partially unannotated drivers} $report match partial]} {
                fail "unparsed parasitic annotation report: $report"
            }
            if {$unannotated > 0 || $partial > 0} {
                fail "$::env(HANDOFF_SPEF) leaves $unannotated drivers unannotated and $partial partially"
            }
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
