# wire on the global routes: each layer's extracted figures, shortened by the guides' excess length
foreach {layer resistance capacitance} $::env(ROUTED_LAYER_RC) {
  set_layer_rc -layer $layer -resistance [expr {$resistance * $::env(GUIDE_LENGTH_FACTOR)}] \
    -capacitance [expr {$capacitance * $::env(GUIDE_LENGTH_FACTOR)}]
}
