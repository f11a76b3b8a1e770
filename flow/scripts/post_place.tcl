# Cells added since the grid was built (port, scan and repair buffers) get their supply pins connected.
global_connect
