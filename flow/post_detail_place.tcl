# SUPPLIES OF NEW CELLS
# Port and repair buffers join the supply nets only at a global_connect, so every placed database
# gets one.
global_connect
