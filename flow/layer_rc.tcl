# Capacitance fitted by signoff/checks/rc_fit.py on run release-2, final layout of commit 3bc59b9, resistance from the kit
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.00000E-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.55141E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.40656E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.63040E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.52504E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.58664E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.52363E-01
set_layer_rc -layer M8 -resistance 1.00000E-02 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.00000E-02 -capacitance 1.47030E-01
set_layer_rc -via V1 -resistance 1.72000E-02
set_layer_rc -via V2 -resistance 1.72000E-02
set_layer_rc -via V3 -resistance 1.72000E-02
set_layer_rc -via V4 -resistance 1.18000E-02
set_layer_rc -via V5 -resistance 1.18000E-02
set_layer_rc -via V6 -resistance 8.20000E-03
set_layer_rc -via V7 -resistance 8.20000E-03
set_layer_rc -via V8 -resistance 6.30000E-03
set_wire_rc -signal -resistance 2.32652E-02 -capacitance 1.53582E-01
set_wire_rc -clock -layer M5
