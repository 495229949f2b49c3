# Functional constraints with a stale port name

source constraints/func.sdc

# Load a bus that was renamed in the RTL
set_load 10 [get_ports mesh_req_flit*]
