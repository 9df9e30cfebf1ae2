# Layer parasitics fitted to the sign-off extraction
# Written by scripts/rc_fit.py from run 12's routed layout (6_final.def) and its typical-corner sign-off extraction; do not edit.

# Metal2: 127.2 aF/um, 0.447 ohm/um (typical)
# Metal3: 180.7 aF/um, 0.442 ohm/um (typical)
# Metal4: 160.3 aF/um, 0.437 ohm/um (typical)
# Metal5: 204.4 aF/um, 0.442 ohm/um (typical)
# each via: 94.2 aF, 20.0 ohm

# Corner slow, capacitance at 1.12 of the typical
set_layer_rc -corner slow -layer Metal2 -resistance 4.4689e-04 -capacitance 1.4244e-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.4157e-04 -capacitance 2.0238e-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.3742e-04 -capacitance 1.7951e-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.4160e-04 -capacitance 2.2888e-04
set_layer_rc -corner slow -via Via1 -resistance 2.0000e-02
set_layer_rc -corner slow -via Via2 -resistance 2.0000e-02
set_layer_rc -corner slow -via Via3 -resistance 2.0000e-02
set_layer_rc -corner slow -via Via4 -resistance 2.0000e-02
set_wire_rc -corner slow -signal -resistance 2.1355e-03 -capacitance 2.0063e-04
set_wire_rc -corner slow -clock -resistance 2.4630e-03 -capacitance 1.6987e-04

# Corner fast, capacitance at 0.88 of the typical
set_layer_rc -corner fast -layer Metal2 -resistance 4.4689e-04 -capacitance 1.1192e-04
set_layer_rc -corner fast -layer Metal3 -resistance 4.4157e-04 -capacitance 1.5901e-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.3742e-04 -capacitance 1.4105e-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.4160e-04 -capacitance 1.7983e-04
set_layer_rc -corner fast -via Via1 -resistance 2.0000e-02
set_layer_rc -corner fast -via Via2 -resistance 2.0000e-02
set_layer_rc -corner fast -via Via3 -resistance 2.0000e-02
set_layer_rc -corner fast -via Via4 -resistance 2.0000e-02
set_wire_rc -corner fast -signal -resistance 2.1355e-03 -capacitance 1.5763e-04
set_wire_rc -corner fast -clock -resistance 2.4630e-03 -capacitance 1.3347e-04
