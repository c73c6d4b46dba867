# ----------------------------------------------------------------------------
# grt_rc.tcl  wire parasitics of the top's global route estimate
# ----------------------------------------------------------------------------
# Sourced by grt_layers.tcl, ahead of every estimate_parasitics
# -global_routing of the stage: the stock one, repair and the summary.
#
# The platform's figures were correlated on blocks of random logic. Against
# the top's extraction they read the long spine buses low: the bits of a bus
# run on neighbouring tracks, and coupling to them makes up 70 to 90% of a
# net's capacitance. Capacitance is therefore the extracted figure of the
# long nets (over 50 um) at the 90th percentile on M4 and M6, where the
# spine buses run, and at the 75th on M2, M3, M5 and M7.
#
# Resistance is the extraction rules' figure for each layer times the delay
# that OpenRCX adds by lumping the coupling of a long straight wire onto its
# far node. On two-pin nets over 80 um the extracted Elmore delay was 1.2
# (M4) to 1.56 (M5) times that of the same R and C spread evenly.
#
# set_layer_rc writes the technology layers, so 5_1_grt.odb carries these
# figures. Every later stage sources setRC.tcl again when it loads.

# Resistance in kohm/um, capacitance in fF/um
set_layer_rc -layer M2 -resistance 4.219E-02 -capacitance 1.96E-01
set_layer_rc -layer M3 -resistance 4.631E-02 -capacitance 1.55E-01
set_layer_rc -layer M4 -resistance 2.164E-02 -capacitance 2.39E-01
set_layer_rc -layer M5 -resistance 2.963E-02 -capacitance 1.78E-01
set_layer_rc -layer M6 -resistance 1.829E-02 -capacitance 2.71E-01
set_layer_rc -layer M7 -resistance 1.714E-02 -capacitance 1.78E-01
