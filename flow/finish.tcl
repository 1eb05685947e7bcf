# Final report preparation

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero and the grid analysis refuses.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
