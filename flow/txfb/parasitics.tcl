# from IHP_rcx_patterns.rules (model 0) at slow_1p08V_125C, where sign-off
# takes maximum RC as the tables' capacitance times 1.12 and their
# resistance as it is; measured on test wires by make rc-measure
# Capacitance is ground plus coupling at the track occupancy that nets over
# 500 um see at global route, read between the table's rows at 30% and 50%: 35% on Metal1, 45% on Metal2, Metal3 and
# Metal5, 30% on Metal4. Values are per um, in kohm and pF.
set_layer_rc -layer Metal1 -resistance 6.88e-04 -capacitance 1.73e-04
set_layer_rc -layer Metal2 -resistance 4.40e-04 -capacitance 2.07e-04
set_layer_rc -layer Metal3 -resistance 4.40e-04 -capacitance 2.19e-04
set_layer_rc -layer Metal4 -resistance 4.40e-04 -capacitance 1.88e-04
set_layer_rc -layer Metal5 -resistance 4.40e-04 -capacitance 2.04e-04

# vias at the kit's 20 ohm a cut, which extraction also takes
set_layer_rc -via Via1 -resistance 2.0e-02
set_layer_rc -via Via2 -resistance 2.0e-02
set_layer_rc -via Via3 -resistance 2.0e-02
set_layer_rc -via Via4 -resistance 2.0e-02

# at global route, nets over 500 um run mostly on Metal3 to Metal5, short
# nets such as the clock leaves on Metal2 and Metal3
set_wire_rc -signal -layers {Metal3 Metal4 Metal5}
set_wire_rc -clock -layers {Metal2 Metal3}
