source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M5, which has under half the resistance of the
# platform's clock estimate
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
