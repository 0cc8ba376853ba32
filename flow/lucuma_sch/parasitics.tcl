# Wire parasitics: the platform's layers, and clock wires at M5's resistance and capacitance

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and up. M5's
# figures are closer, and every stage and report from the tree on uses them.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
