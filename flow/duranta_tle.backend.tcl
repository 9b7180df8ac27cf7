# duranta_tle: partition views, clock tree, repair and routing settings

# Settings that the layout tool of the day adds to the top's steps
if {[info exists ::env(PNR_TOP_HOOKS)] && $::env(PNR_TOP_HOOKS) ne ""} {
    source $::env(PNR_TOP_HOOKS)
}
proc top_step_options {step} {
    if {[info procs ::tool_top_step_options] eq ""} { return {} }
    ::tool_top_step_options $step
}

# Each corner takes the partition's own view of that corner, while the
# landing SRAMs have their typical view at both
proc read_top_libraries {} {
    define_corners slow fast
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIB_SLOW)] { read_liberty -corner slow $lib }
    foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIB_FAST)] { read_liberty -corner fast $lib }
}

# Port buffers
set port_buffer_cell BUFx4_ASAP7_75t_R

# Clock tree: BUFx12-class cells, wires priced on M5. The skew bound keeps
# the port registers inside sign-off's 30 ps of the mean.
set clock_root_cell BUFx24_ASAP7_75t_R
set clock_cells {BUFx12f_ASAP7_75t_R}
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 30
set sram_clock_cell BUFx12f_ASAP7_75t_R

# Repair margins in ps. Setup keeps more in hand than in the partition,
# because flat timing reads paths into and out of the partitions up to 80 ps
# worse than their views do. Every input port needs hold delay, since its
# budget counts from the mean clock arrival and the derates part early and
# late clocks by some 50 ps at this insertion delay.
set setup_margin 100
set hold_margin 10
set hold_cells */HB*xp67_ASAP7_75t_R

# Cells that a grade keeps out of hold repair, and lets back in after it
proc keep_from_hold_repair {} {
    if {[info exists ::hold_avoid_cells]} { set_dont_use [get_lib_cells $::hold_avoid_cells] }
}
proc release_after_hold_repair {} {
    if {[info exists ::hold_avoid_cells]} {
        unset_dont_use [get_lib_cells $::hold_avoid_cells]
        set_dont_use $::env(DONT_USE)
    }
}
set hold_buffer_percent 40
set eco_setup_margin 20
set eco_hold_margin 10

# Mean register arrival of release 1.0 at SS and FF (ps), which the parent's
# clocking of the ports assumes; the last repair adds root delay to meet it
set clock_arrival_targets {slow 498.5 fast 283.1}
set clock_delay_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# The last repair removes hold cells whose paths keep the hold margin at SS
# and at FF without them
set hold_spare_removal 1

# Extraction gives the vias the platform's resistance, as sign-off's does,
# and the last one runs on the final DEF in OpenROAD. The layout tool's own
# extraction read the clock at the far partitions up to 10 ps early.
set extraction_via_resistance 1
set final_extraction_from_def 1

# Routing: signals on M2 to M7, the clock from M4 up
set clock_layers M4-M7
set routing_adjustments {}

# The cell that drives a pin's net, or NULL
proc driver_of_net {net} {
    if {$net eq "NULL"} { return "NULL" }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return "NULL"
}

# The group gates with their enable flop and the cells between the two
proc group_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^u_gate(\d)/} [$inst getName] -> group]} continue
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set between {}
        set driver [driver_of_net [[$inst findITerm ENA] getNet]]
        while {$driver ne "NULL" && ![[$driver getMaster] isSequential]} {
            lappend between $driver
            set input "NULL"
            foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
            set driver [driver_of_net $input]
        }
        dict set gates $group [list $inst $driver $between]
    }
    return $gates
}

# True where a clock pin's net comes from the port through buffers and
# inverters alone
proc ungated_clock {iterm port} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}] }
        set driver [driver_of_net $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Clock arrival at a pin, midway between early and late
proc clock_pin_arrival {iterm scene} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    sta::with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return none }
    format %.1f [expr {($early + $late) / 2}]
}

# Flow-only constraints on top of the mode's own:
# - scan_en is left free, so that shift paths get their hold repair, while
#   both sign-off modes hold it constant. Its paths into the partitions'
#   ring_clk chain cannot meet the crossing bound and stay out of setup
#   repair.
# - test_mode is left free too, with its own paths cut, because in the
#   shift mode the reset synchronizers' bypass lies on the paths from both
#   resets to the ports. The functional 2 ns reset bound then covers those
#   as well.
# - The partitions' views read their reset paths 130 ps to 170 ps shorter
#   than flat timing does, so their reset pins are held to 1.7 ns.
proc flow_constraints {} {
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
    set_false_path -setup -from [get_ports scan_en]
    set_max_delay $::partition_reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
        -to [get_pins {u_group*/rst_n u_group*/ring_rst_n}]

    # Flat timing counts port budgets from a register at the mean clock
    # arrival of both levels, which at SS lies some 60 ps before the top's
    # own reference. It read the top's own scan ports that much worse than
    # the top does (scan_out[5] setup and scan_in[7] hold), so the flow keeps
    # the difference in hand on them.
    set main [at_mean_arrival clk]
    set inputs [get_ports [lmap chain $::top_scan_chains { string cat "scan_in\[" $chain "\]" }]]
    set outputs [get_ports [lmap chain $::top_scan_chains { string cat "scan_out\[" $chain "\]" }]]
    set_input_delay {*}$main -min [expr {-$::flat_reference_offset}] $inputs
    set_output_delay {*}$main -max [expr {500 + $::flat_reference_offset}] $outputs

    # A grade may keep an offset in hand on the hold of more inputs and on the
    # setup of the partitions' chain outputs, and bound the paths from rst_n
    # to the outputs as the shift mode does
    if {[info exists ::flat_hold_inputs]} {
        set_input_delay {*}$main -min [expr {-$::flat_hold_offset}] [get_ports $::flat_hold_inputs]
    }
    if {[info exists ::partition_chain_output_offset]} {
        set outputs {}
        foreach first {9 22 35 48} {
            for {set chain $first} {$chain < $first + 12} {incr chain} { lappend outputs "scan_out\[$chain\]" }
        }
        set_output_delay {*}$main -max [expr {500 + $::partition_chain_output_offset}] [get_ports $outputs]
    }
    if {[info exists ::shift_reset_bound]} {
        set_max_delay $::shift_reset_bound -ignore_clock_latency -from [get_ports rst_n] -to [all_outputs]
    }
}
set partition_reset_bound 1700
set top_scan_chains {0 1 2 3 4 5 6 7}
set flat_reference_offset 65

# The partition's budgets want its chain inputs no earlier than the copy's
# mean register arrival and its chain 0 output to need at most 695 ps of the
# top. A top laid out without these offsets brought u_group3/scan_in[11] 19.5
# ps early at FF and needed 715.4 ps behind u_group2/scan_out[0]. The root
# delay that the eco stage adds after hold repair takes some 12 ps of the
# hold offset at FF again, and 25 ps left that pin 10.9 ps early.
set flat_hold_inputs {}
foreach first {9 22 35 48} {
    for {set chain $first} {$chain < $first + 12} {incr chain} { lappend flat_hold_inputs "scan_in\[$chain\]" }
}
set flat_hold_offset 40
set partition_chain_output_offset 25

# Fill: plain fillers, since decap cells can break spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}


# Stop when the router leaves violations: its report is empty when it closes
proc require_clean_route {report} {
    if {![file exists $report]} { error "route: no violation report $report" }
    if {[file size $report] > 0} { error "route: the router left violations, listed in $report" }
    puts "route: no violations left in $report"
}

# The speed grade's own settings, if any
grade_settings duranta_tle.backend

# Delay at the clock root that brings the mean register arrival back to the
# targets at both corners, since the parent clocks its side of the ports
# from it. A delay there moves every register, partition and SRAM alike, so
# no path inside the block changes. Each cell is timed once in place, and
# the set of up to three that comes nearest both targets is kept. Cells of
# different threshold voltage slow SS and FF in different ratios.
proc root_delay_error {now steps targets cells} {
    tcl::mathfunc::max {*}[lmap scene {slow fast} {
        set time [dict get $now $scene]
        foreach cell $cells { set time [expr {$time + [dict get $steps $cell $scene]}] }
        expr {abs($time - [dict get $targets $scene])}
    }]
}

proc insert_root_delay {cell} {
    insert_buffer -net [get_name [get_nets -of_objects [get_ports clk]]] -buffer_cell $cell \
        -location [list $::clock_root_x [expr {$::die_height - 4.0}]] -buffer_name clock_delay -net_name clock_delay
}

proc hold_clock_arrival {targets cells} {
    set now {}
    foreach scene {slow fast} { dict set now $scene [mean_clock_arrival clk $scene] }
    set steps {}
    foreach cell $cells {
        set inst [insert_root_delay $cell]
        foreach scene {slow fast} { dict set steps $cell $scene [expr {[mean_clock_arrival clk $scene] - [dict get $now $scene]}] }
        remove_buffers [list $inst]
        puts [format "arrival: %s adds %.1f ps at SS and %.1f ps at FF" $cell [dict get $steps $cell slow] \
            [dict get $steps $cell fast]]
    }
    set best {}
    set best_error [root_delay_error $now $steps $targets {}]
    foreach first $cells {
        foreach second [concat {{}} $cells] {
            foreach third [concat {{}} $cells] {
                set choice [concat $first $second $third]
                set error [root_delay_error $now $steps $targets $choice]
                if {$error < $best_error - 1e-6} {
                    set best_error $error
                    set best $choice
                }
            }
        }
    }
    foreach cell $best { insert_root_delay $cell }
    puts [format "arrival: mean register arrival %.1f ps at SS and %.1f ps at FF before, %.1f and %.1f with %s at the root (targets %s)" \
        [dict get $now slow] [dict get $now fast] [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] \
        [expr {[llength $best] ? [join $best ", "] : "nothing"}] $targets]
}

# Hold cells that neither corner needs. Repair names its hold cells hold<N>;
# a chain is a run of them, each driving only the next. A chain whose worst
# hold path, less the chain's own delay on it, keeps the margin at SS and at
# FF with scan_en free (both modes' paths) is removed. Each chain is timed
# again right before its removal, so that chains on one path are not all
# taken on the same reading.
proc is_hold_cell {inst} {
    expr {$inst ne "NULL" && [string match hold* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"}
}
proc cell_output {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return "NULL"
}
proc cell_input {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    return "NULL"
}
proc iterm_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc hold_chains {} {
    set chains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_hold_cell $inst]} continue
        set driver [driver_of_net [[cell_input $inst] getNet]]
        if {[is_hold_cell $driver]} continue
        set cells [list $inst]
        set tail $inst
        while {1} {
            set loads {}
            foreach iterm [[[cell_output $tail] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1 || [llength [[[cell_output $tail] getNet] getBTerms]]} break
            set next [[lindex $loads 0] getInst]
            if {![is_hold_cell $next]} break
            lappend cells $next
            set tail $next
        }
        lappend chains [list $cells [iterm_name [cell_input [lindex $cells 0]]] [iterm_name [cell_output $tail]]]
    }
    return $chains
}

# The worst hold slack through a chain less the chain's delay on that path
# (ps), or none where no hold path passes it
proc hold_chain_spare {head tail scene} {
    set ends [find_timing_paths -through [get_pins $tail] -path_delay min -scene $scene -group_path_count 1 \
        -sort_by_slack]
    if {![llength $ends]} { return none }
    set path_end [lindex $ends 0]
    set head_arrival ""
    set tail_arrival ""
    foreach point [$path_end points] {
        set name [get_full_name [$point pin]]
        if {$name eq $head} { set head_arrival [$point arrival] }
        if {$name eq $tail} { set tail_arrival [$point arrival] }
    }
    if {$head_arrival eq "" || $tail_arrival eq ""} { return none }
    expr {([$path_end slack] - ($tail_arrival - $head_arrival)) * 1e12}
}

proc remove_spare_hold_cells {margin} {
    set chains [hold_chains]
    set cells 0
    foreach chain $chains { incr cells [llength [lindex $chain 0]] }
    set removed 0
    set area 0.0
    foreach chain $chains {
        lassign $chain insts head tail
        set spare 1
        foreach scene {slow fast} {
            set value [hold_chain_spare $head $tail $scene]
            if {$value eq "none" || $value < $margin} { set spare 0; break }
        }
        if {!$spare} continue
        foreach inst $insts {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        incr removed [llength $insts]
        remove_buffers [lmap inst $insts { $inst getName }]
    }
    puts [format "hold cells: %d of %d in %d chains removed (%.1f um2), their paths keep %.0f ps of hold at SS and FF without them" \
        $removed $cells [llength $chains] $area $margin]
}
