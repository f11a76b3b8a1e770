source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M4 to M6, not at the platform's mean of 51 ohm/um, so the tree is estimated with M5.
set_wire_rc -clock -layer M5
