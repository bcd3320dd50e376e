# laypnr's timing repair for the trigger delay ECO, sourced by flow/trig_delay/eco.tcl in each mode.
# -skip_cell_moves and -skip_remap keep the released cells in place and their logic as it is, and
# -hold_missed_only repairs hold only at ends that miss the margin: without it laypnr pads every
# narrowly met end of the released top (327 buffers and 140 resized cells in the first trial).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -skip_cell_moves -skip_remap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
  -skip_last_gasp -skip_cell_moves -hold_missed_only
