# ============================================================================
# share_integrator.tcl
# One copy of the unchanged integrator registers
# ============================================================================

# Each register below is the same code in both units and reads nothing that
# changed. The current unit's copy is removed and its wire driven by the
# release 1.0 register, which gives both the same power-up value.
set shared {
    phase_gain mesh_rd_en mesh_rd_addr read_delay
    word_valid word_column operand word_row_start word_odd
    product_valid product_low product_high product_row_start product_odd
    full_valid product full_row_start full_odd
    step_valid step step_row_start step_odd
    pair_valid pair_first pair_both pair_row_start pair_odd
    column_sum running_sum half_word
    write_valid integ_done phase_wdata write_addr
}

yosys opt_clean

foreach name $shared {
    yosys delete w:new_unit.$name %ci1:+\[Q\] w:new_unit.$name %d
    yosys connect -set new_unit.$name old_unit.$name
}

# Tile number bits of phase_tuser
yosys delete c:\$driver\$new_unit.phase_tuser?8:1?
yosys connect -set new_unit.phase_tuser\[8:1\] old_unit.phase_tuser\[8:1\]
yosys check -assert

# integ_done takes any value in every cycle. The stream logic that it starts
# is then checked for any sequence, which includes the real one.
yosys delete w:old_unit.integ_done %ci1:+\[Q\] w:old_unit.integ_done %d
yosys setundef -undriven -anyseq
yosys check -assert
