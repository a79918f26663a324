# LAYER RESISTANCE ABOVE M7
# The platform gives M8 and M9 no resistance, which stops the power-grid analysis of the final
# report (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# LOOSE POWER VIAS
source $::env(PSF_FLOW)/power_vias.tcl
remove_loose_power_vias
