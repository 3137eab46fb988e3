# The platform gives M8 and M9, which carry the top's supply straps, no
# resistance, and the final report's IR analysis stops on that (PSM-0021).
# The figures are the sheet resistances of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
