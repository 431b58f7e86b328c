# ----------------------------------------------------------------------------
# layout_settings.tcl
# Layout tool settings stored in the design
# ----------------------------------------------------------------------------

# The strip revision must keep the base revision's logic up to sizes and
# buffers. No step of either revision swaps pins, rebuilds logic or drops
# the netlist's inverters, and every port keeps its buffer.
set_opt_config -keep_logic 1 -keep_port_buffers 1
