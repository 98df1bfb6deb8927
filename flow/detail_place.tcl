# SUPPLIES
# Repair buffers added since global placement have no supply nets until they are connected here.
global_connect
