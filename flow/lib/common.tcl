set ::build_dir $::env(BUILD_DIR)
set ::block_dir $::env(BLOCK_DIR)
set ::report_dir $::build_dir/reports
file mkdir $::report_dir

source $::block_dir/setup.tcl

set ::stage_start [clock seconds]
proc log_step {name} {
    puts "FLOW-STEP [expr {[clock seconds] - $::stage_start}] s: $name"
}

proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
}

# The SRAM has only a typical view, so both corners read a copy of it; the SDC
# derates it by 10%.
proc read_corners {} {
    define_corners ss ff
    read_liberty -corner ss $::slow_lib
    read_liberty -corner ss $::sram_slow_lib
    read_liberty -corner ff $::fast_lib
    read_liberty -corner ff $::sram_fast_lib
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    read_corners
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_verilog $::build_dir/$name.v
}

# a failed check keeps the database under another name, for a look
proc check_or_keep {stage script} {
    if {[catch {uplevel 1 $script} message]} {
        write_db $::build_dir/$stage.failed.odb
        fail "$stage: $message"
    }
}

proc set_dont_use_cells {} {
    foreach pattern $::dont_use_cells {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# supply pins of every instance on the two supply nets
proc connect_supplies {} {
    add_global_connection -net $::power_net -pin_pattern {^VPWR$} -power
    add_global_connection -net $::power_net -pin_pattern {^VPB$}
    add_global_connection -net $::ground_net -pin_pattern {^VGND$} -ground
    add_global_connection -net $::ground_net -pin_pattern {^VNB$}
    add_global_connection -net $::power_net -pin_pattern {^vccd1$}
    add_global_connection -net $::ground_net -pin_pattern {^vssd1$}
    global_connect
}

# wire estimates before extraction
# The platform's per-layer values are fitted to extracted designs. The LEF's
# own values, used before, give about half the capacitance: a design at
# +0.1 ns after the tree read -1.46 ns at global route.
proc set_wire_estimates {} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

proc instances_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
