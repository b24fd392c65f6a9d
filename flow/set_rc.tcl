# Wire parasitics for placement and repair. The platform's figures read about 11% below the kit's
# extraction (0.149 against 0.166 fF per um over 3.07 m of wire in the first routed run), and sign-off
# scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast one. Capacitance
# is therefore scaled by 1.25 for slow and 0.98 for fast, and resistance by 1.1, to avoid repairs that
# sign-off undoes and hold fixes that it finds short.
set res_scale 1.1
foreach {corner cap_scale} {slow 1.25 fast 0.98} {
  foreach {layer resistance capacitance} {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $res_scale}] -capacitance [expr {$capacitance * $cap_scale}]
  }
  set_wire_rc -corner $corner -signal -resistance [expr {2.07259E-03 * $res_scale}] -capacitance [expr {1.73072E-04 * $cap_scale}]
  set_wire_rc -corner $corner -clock -resistance [expr {2.48603E-03 * $res_scale}] -capacitance [expr {1.44812E-04 * $cap_scale}]

  set_layer_rc -corner $corner -via Via1 -resistance 2.0E-3
  set_layer_rc -corner $corner -via Via2 -resistance 2.0E-3
  set_layer_rc -corner $corner -via Via3 -resistance 2.0E-3
  set_layer_rc -corner $corner -via Via4 -resistance 2.0E-3
  set_layer_rc -corner $corner -via TopVia1 -resistance 0.4E-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 0.22E-3
}
