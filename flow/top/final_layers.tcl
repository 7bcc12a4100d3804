# M8 AND M9 RESISTANCE
# The platform gives the supply mesh's layers no resistance, and the final report's drop analysis stops
# on them (PSM-0021), so they get the figures of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
