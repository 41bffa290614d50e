# Global routing capacity by layer. The horizontal layers keep more of their
# tracks than the stock adjustment gives, because they carry the crossing
# past the reference SRAMs and the egress wires along the south strip.
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
