# Clock tree settings

export PRE_CTS_TCL = $(FLOW_DIR)/before_clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/after_clock_tree.tcl

# Build the tree from strong LVT buffers. The slew aim at the sinks keeps the typical corner under 60 ps with
# room for the slow corner, and the skew limit keeps port registers near the mean arrival.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-root_buf BUFx24_ASAP7_75t_L -max_sink_slew 60 -max_skew 50

# Repair in the hook instead, after the constraints are read again with the tree's mean arrival, which the
# port budgets count from. The flow has dropped SDC_FILE by then, so the copy that the layout started
# from is named here.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# Hold margin of every repair, which covers the difference between the flow's extraction and the sign-off's
export HOLD_SLACK_MARGIN = 5

# Hold repair pads the ends that need it with the kit's RVT delay cells. They give about a quarter more delay
# than the LVT ones for the same area, at a fraction of the leakage, and the port inputs need 35 to 50 ps each.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
