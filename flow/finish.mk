# Finishing settings

# Final report on the extracted layout. The DEF that sign-off reads is written before extraction.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/before_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/after_final_report.tcl

# Hold ECO on sign-off's own extraction of the final DEF. Both timers read the same parasitics within 0.02 ps,
# and the margin covers the wires of the few nets that the step changes, which it can only estimate.
export SIGNOFF_HOLD_MARGIN = 2
