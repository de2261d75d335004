# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {L R SL}
set sram_masters {fakeram_256x64 fakeram_256x128}

# floorplan
# the die height is a whole number of 2.16 um steps, the least common
# multiple of the 0.27 um row and the 0.048 um M4 pitch, so that the west and
# east pins of every instance in the column lie on the chip's M4 tracks.
set utilization 0.52
set utilization_band {0.51 0.53}
set aspect_ratio 2.0
set height_step 2.16
set core_margin 1.08
set macro_halo 3.0
set pilot_channel 15.0
set map_channel 12.0

# unit regions
set region_density 0.55
set region_channel 2.16
set edge_strip 4.32

# registers kept out of the unit regions, by instance name
set port_registers {
  {^u_corrector/sample_(i|q|valid)\M}
  {^u_corrector/fft_(i|q|valid)\M}
  {^u_classifier/(i|q|index|coef_i|coef_q|valid|start)_1\M}
  {^u_plc/plc_(valid|frame_start|i|q|lock|timestamp)\M}
  {^u_ncp/u_layered/ncp_(valid|data|parity_ok|block)\M}
}
set transport_registers {{^u_corrector/transport_(i|q|valid)\M}}
set feedthrough_registers {{^(ts|id)_s\M}}
set port_register_reach 5.0

# pins
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set feedthrough_layer M5
set feedthrough_pitch 0.384
set feedthrough_start 12.0
# the west and east pins lie on M4 alone: the column stacks the macro every
# 140.40 um, a whole number of M4 tracks (0.048 um) but not of M6 tracks
# (0.064 um), so M6 pins of channels 1 to 3 fell off the chip's M6 tracks and
# the chip-level route trial found no access point on them (DRT-0073).
set side_layers {M4}
set clock_pin_pitch 0.96

# power grid
set rail_width 0.018
set strap_pitch 5.4
set top_strap_width 0.544
set top_strap_pitch 10.8
set sram_strap_pitch 2.7

# scan
set core_chains 8
set chain_band 5.4

# placement
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set place_density 0.62
set routing_layers M2-M7
set clock_routing_layers M4-M7

