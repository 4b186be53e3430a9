# Design repair at placement with scan_mode free
#
# The flow's constraints hold scan_mode at 0 (flow.sdc), so that timing
# repair leaves out the reset bypass, which only scan_mode opens. Held at 0,
# the nets that scan_mode drives are constant, and design repair skips them:
# the routed top then had a NAND of scan_mode with 48 loads over 173 um, and
# the scan_mode port's own net, over the 320-ps slew limit in shift mode.
# Free it for the stock design repair of this stage; post_resize.tcl holds
# it at 0 again before timing repair, and before the stage writes its
# constraints.
unset_case_analysis [get_ports scan_mode]

# Port buffers beside their ports, before design repair
source $::env(TOP_FLOW_DIR)/port_buffers.tcl
