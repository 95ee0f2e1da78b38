# ===========================================================================
# trunk_rule.tcl : routing rule and drivers of the clock trunk nets
# ===========================================================================

# Every clock net above the leaves is routed at twice the width and spacing
# on the clock layers, for current margin over the product's life. The tree
# builder's cells stay as built: raising 253 of them to clkbuf_16 after the
# build doubled the placed skew, from 0.60 to 1.13 ns.
set ndr_layers [string map {- :} $clock_layers]
create_ndr -name $trunk_ndr -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
set trunk_nets 0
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
}
puts "CTS trunk nets with the $trunk_ndr rule: $trunk_nets"
