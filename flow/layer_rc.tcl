# Fitted by signoff/checks/rc_fit.py on run release-4, capacitance on the flow's global route
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.00000E-10
set_layer_rc -layer M2 -resistance 3.25103E-02 -capacitance 1.56424E-01
set_layer_rc -layer M3 -resistance 3.34724E-02 -capacitance 1.39256E-01
set_layer_rc -layer M4 -resistance 1.89024E-02 -capacitance 1.61855E-01
set_layer_rc -layer M5 -resistance 1.94424E-02 -capacitance 1.52738E-01
set_layer_rc -layer M6 -resistance 1.21945E-02 -capacitance 1.54972E-01
set_layer_rc -layer M7 -resistance 1.30211E-02 -capacitance 1.47005E-01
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
set_wire_rc -signal -resistance 2.13170E-02 -capacitance 1.51860E-01
set_wire_rc -clock -layer M5
