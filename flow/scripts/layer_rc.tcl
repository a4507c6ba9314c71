# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Raise the Metal5 capacitance to what extraction gives on this floorplan. The
# platform's 0.086 fF/um is about half the extracted figure on the long Metal5
# runs along the band (0.167 fF/um median, 0.236 at the 90th percentile over
# 583 nets of route-2), so repair after global routing missed their slew.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.4E-04
