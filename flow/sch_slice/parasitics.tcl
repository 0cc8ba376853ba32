# Wire parasitics: the platform's layers, then wire estimates scaled to extraction

source $::env(PLATFORM_DIR)/setRC.tcl

# Placement estimates against the extracted routed slice (make slice-rc-correlation): signal
# wires had 1.50 times the estimated resistance and 1.09 times the capacitance, clock wires
# 1.48 times the resistance and 0.94 times the capacitance of M5. The estimates are scaled so
# that repair before routing aims at the routed figures.
set_wire_rc -signal -resistance [expr {3.23151e-2 * 1.50}] -capacitance [expr {1.73323e-1 * 1.09}]
set_wire_rc -clock -resistance [expr {1.93005e-2 * 1.48}] -capacitance [expr {1.71593e-1 * 0.94}]
