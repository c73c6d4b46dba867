# ----------------------------------------------------------------------------
# final_prepare.tcl  M8 and M9 resistance for the final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the supply straps there
# stop the final report's grid analysis (PSM-0021). The values are the
# extraction rules' figures for the two layers.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
