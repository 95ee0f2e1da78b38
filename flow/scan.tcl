# ===========================================================================
# scan.tcl : swap every flip-flop for its scan equivalent
# ===========================================================================

source flow/settings.tcl

read_db $out_dir/2_1_pdn.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# The scan cell has two more pins, which odb's swapMaster refuses, so each
# flip-flop is rebuilt under its own name with the same connections.
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix base]} {
        set twin [$db findMaster ${prefix}s$base]
        if {$twin eq "NULL"} {
            error "no scan equivalent for $name ([$inst getName])"
        }
        lappend flops [list $inst $twin]
    }
}

set swapped [dict create]
foreach entry $flops {
    lassign $entry inst twin
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr swapped [$twin getName]
}
global_connect

dict for {master count} $swapped {
    puts [format "SCAN swapped %-28s %7d" $master $count]
}
puts [format "SCAN swapped in all %16d" [llength $flops]]

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $out_dir/2_2_scan.odb
write_def $out_dir/2_2_scan.def
