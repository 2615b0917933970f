# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on the straps there (PSM-0021). The values are those of
# the extraction rules, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
