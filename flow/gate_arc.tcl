# ===========================================================================
# gate_arc.tcl : the end-word gate's arc against its own budget
# ===========================================================================

# Sourced after the constraints by the routed-layout check. The end-word gate
# makes run_ready depend within the cycle on run_valid, run_data[24] and
# run_data[25] (Cavelo-SHP Interfaces, section 2.3). Both ends of that arc
# have port budgets counted from one reference register's clock pin, so the
# arc has 10 - 4.0 - 4.0 - 0.3 = 1.7 ns of setup budget at the aged slow
# corner and needs the 0.05 ns of hold uncertainty at the fast one. The
# router's timer derates that one shared latency late at the launching end
# and early at the capturing end, about 0.75 ns at the slow corner, and does
# not give it back as common path; sign-off's timer does. The arc is
# therefore put in a path group of its own and judged by its own delay,
# from the input port to run_ready, against the budget.

set gate_arc_inputs       {run_valid run_data[24] run_data[25]}
set gate_arc_output       run_ready
set gate_arc_setup_budget [setting GATE_ARC_SETUP_BUDGET 1.7]
set gate_arc_hold_need    [setting GATE_ARC_HOLD_NEED 0.05]

group_path -name end_word_gate -from [get_ports $gate_arc_inputs] -to [get_ports $gate_arc_output]

# Worst slack of the arc: the budget less the longest delay at the slow
# corner, or the shortest delay at the fast corner less the hold need. No
# path at all is an error, since the check would then judge nothing.
proc gate_arc_slack {delay scene} {
    global gate_arc_setup_budget gate_arc_hold_need
    set worst ""
    foreach path [find_timing_paths -path_group end_word_gate -path_delay $delay -scenes $scene \
                      -group_path_count 100 -endpoint_path_count 100] {
        set points [get_property $path points]
        set arc [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {$delay eq "max"} {
            set slack [expr {$gate_arc_setup_budget - $arc}]
        } else {
            set slack [expr {$arc - $gate_arc_hold_need}]
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "gate_arc: no path from [join $::gate_arc_inputs {, }] to $::gate_arc_output"
    }
    return $worst
}
