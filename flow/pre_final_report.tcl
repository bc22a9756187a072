# M8 AND M9 RESISTANCE
# The platform leaves the two top layers without resistance, which stops the drop analysis
# (PSM-0021); these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
