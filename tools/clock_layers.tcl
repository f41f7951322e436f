# the router's own layer range per net holds the clock nets above the leaves to the clock layers,
# since set_routing_layers -clock leaves a net within a gcell or two on its pins' layers
set trunk_nets {}
foreach name $clock_trunks {
  lappend trunk_nets [get_nets -quiet $name]
}
set_net_routing -layers $clock_trunk_layers [concat {*}$trunk_nets]
puts "hook: [llength [concat {*}$trunk_nets]] clock nets held to $clock_trunk_layers"
