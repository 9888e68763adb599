# Supply connections

# Join the supplies of the buffers that repair has added since the power grid.
global_connect
