# ring_in_valid asks 50 ps more setup to ring_clk than the layout does.
set case_pin ring_in_valid
set case_timing_type setup_rising
set case_shift 50
