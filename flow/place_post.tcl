# After global placement

# Put the port buffers beside their pins, then lay the spare clusters around the placed logic
source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/spares.tcl
