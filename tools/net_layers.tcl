# NET LAYERS
proc restrict_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
