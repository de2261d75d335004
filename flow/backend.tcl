# clock tree
set clock_wire_layer M5
# SLVT tree buffers, for a shorter insertion and less skew
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# The latest sink is pulled in by 24 ps on placement estimates before the
# trim, since the estimates run about 15% above the extraction there.
set clock_pull_in 24
set clock_pull_in_limit 40
set skew_trim_goal 60
set skew_trim_step 12
set skew_trim_steps 4
set skew_trim_buffer BUFx2_ASAP7_75t_SL
set hold_margin 5

# scan enable
set scan_enable_delay_cell HB4xp67_ASAP7_75t_L
set scan_enable_delay_limit 12
set scan_enable_margin 10

# routing
set routing_adjustment 0.25
set antenna_rounds 3

# repair on extracted wires
set eco_slew_margin 10
# Swaps take every path under this setup slack at SS. 7 ps leaves the
# round's small moves room.
set eco_setup_margin 7

# finishing
# the filler placer matches each gap to its neighbours' threshold implant, so
# every flavour gets its own fill.
set fill_cells {}
foreach flavor {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$flavor
  }
}
