# Change routing hook

# Give the touched nets the stage's layers, and the nets that the change file names their own
set_net_routing -layers $::eco_layers [get_nets $::eco_nets]
dict for {name range} $::eco_net_layers {
    set_net_routing -layers $range [get_nets $name]
    puts "eco: net $name on $range"
}
