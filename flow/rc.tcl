# Resistance of M2 to M7 then scaled by scripts/rc_path_fit.py (make rc-path-fit) to the path wire delay
# of the 1,000 worst setup paths of the layout of commit 57bdbf1; capacitance as the net fit gives it.
# Written by scripts/rc_fit.py (make rc-fit) from the layout of commit 57bdbf1 and its sign-off parasitics. Change the fit, not this file.
# Per-layer resistance (kohm/um) and capacitance (fF/um) fitted to sign-off's extraction of this block,
# over the nets of flow/rc_fit.csv.gz. M1 carries no routed wire and keeps the platform's starting values.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.00000E-10
set_layer_rc -layer M2 -resistance 3.54811E-02 -capacitance 1.40194E-01
set_layer_rc -layer M3 -resistance 2.12123E-02 -capacitance 1.46720E-01
set_layer_rc -layer M4 -resistance 1.61913E-02 -capacitance 1.59657E-01
set_layer_rc -layer M5 -resistance 1.78824E-02 -capacitance 1.57891E-01
set_layer_rc -layer M6 -resistance 1.28154E-02 -capacitance 1.56382E-01
set_layer_rc -layer M7 -resistance 1.40616E-02 -capacitance 1.58825E-01

# power only; the platform gives none, which stops the grid's drop analysis
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03

# wires before layer assignment, the mean of M2 to M7 weighted by their routed length
set_wire_rc -signal -resistance 2.01085E-02 -capacitance 1.53018E-01

# The clock tree routes on M4 and above, mostly M4 and M5, whose resistance is 40% of the platform's
# clock estimate.
set_wire_rc -clock -layers {M4 M5}

# vias, as sign-off sets them
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 1.72E-02
set_layer_rc -via V3 -resistance 1.72E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03
