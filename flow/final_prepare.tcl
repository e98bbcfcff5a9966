# M8 and M9 carry the grid alone, and the platform gives them no resistance, which stops the
# drop analysis (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
