set_layer_rc -layer M1 -resistance 7.0e-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.6e-02 -capacitance 1.8e-01
set_layer_rc -layer M3 -resistance 3.6e-02 -capacitance 1.5e-01
set_layer_rc -via V1 -resistance 1.7e-02
set_layer_rc -via V2 -resistance 1.7e-02
