# =============================================================================
# final.tcl  Grid layer values ahead of the final report
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the top grid. They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
