# M8 and M9 resistance for the grid's drop analysis

# The platform gives the two power layers no resistance, which stops
# the analysis. These are the extraction rules' values, in kOhm per um.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
