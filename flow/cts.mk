# Pyrope-PREC clock tree settings

# Tree cells and limits
# The clock pins must stay under 60 ps of slew at TT, so the tree aims at 60 ps at SS, which is slower.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L -max_slew 60 -max_skew 30

# Hooks around the tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Repair after the tree
# The stock repair would time the ports against ideal clocks, so the post-tree hook repairs after it has read the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
# Setup is repaired to 10 ps above the requirement, because the repairs leave many paths just at their aim and
# the step from the estimates to extracted parasitics moves each by several ps either way.
export SETUP_SLACK_MARGIN = 10
# Every path gets 6 ps above the hold requirement, which covers the step from the global-route estimate to extracted
# parasitics. Paths from and to the ports and into the SRAMs get 14 ps more from flow/hold_margin.tcl.
export HOLD_SLACK_MARGIN = 6
