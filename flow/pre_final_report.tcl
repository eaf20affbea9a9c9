# The platform gives M8 and M9 no resistance, which stops the drop analysis;
# values from the kit's extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
