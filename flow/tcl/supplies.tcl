# SUPPLIES
# Cells added by this stage join the grid.
global_connect
