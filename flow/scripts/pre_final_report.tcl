# Final report: the platform gives M8 and M9 no resistance, so take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
