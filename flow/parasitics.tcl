source $::env(PLATFORM_DIR)/setRC.tcl

# Placement estimates, fitted to the extraction of the routed second pass (runs/rc_calibration.rst). The
# platform's signal resistance was a third low, and its clock values (or M5's, set here before) put 32% too much
# capacitance on the trunks, so the tree came out about 23 ps faster once extracted.
set_wire_rc -signal -resistance 4.75245E-02 -capacitance 1.70394E-01
set_wire_rc -clock -resistance 3.20821E-02 -capacitance 1.30035E-01
