# ===========================================================================
# trunk_rule.tcl : routing rule and drivers of the clock trunk nets
# ===========================================================================

# Every clock net above the leaves is routed at twice the width and spacing
# on the clock layers, for current margin over the product's life. The tree
# builder sizes these drivers for the slew at the registers alone, and some
# left 0.47 ns on their long wires, so each becomes the strongest buffer.
set ndr_layers [string map {- :} $clock_layers]
create_ndr -name $trunk_ndr -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
set trunk_nets 0
set upsized    0
foreach entry [clock_networks {clk pclk}] {
    lassign $entry net leaf
    if {$leaf} {
        continue
    }
    assign_ndr -ndr $trunk_ndr -net [$net getName]
    # The router took wide trunk wires down to met1 and met2, where the rule
    # has no width, so the nets are held to the clock layers but for pin access.
    set_net_routing -layers $clock_layers [get_nets [$net getName]]
    incr trunk_nets
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        # Delay buffers that set a branch's latency are dont_touch and keep their size
        if {[$iterm isOutputSignal] && [regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]] &&
            [[$driver getMaster] getName] ne $trunk_cell && ![$driver isDoNotTouch]} {
            $driver swapMaster [[ord::get_db] findMaster $trunk_cell]
            incr upsized
        }
    }
}
puts "CTS trunk nets with the $trunk_ndr rule: $trunk_nets, drivers upsized: $upsized"
