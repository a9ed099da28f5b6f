# Boundary conditions and derates

# Drive every input, clocks and resets included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 5 [all_outputs]

# Limit fanout
set_max_fanout 32 [current_design]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate to 10% on the SRAMs. Their Liberty views exist only at the
# typical corner (0.7 V, 25 C), so the extra margin stands in for SS and FF.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
