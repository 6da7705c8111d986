# Engine power grid

# Rails and straps
# The M5 and M6 straps stop at the channels, whose own straps use those layers. M7 runs over
# the whole die and carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 vias apart, because the default arrays break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Channel supply pins
# The M7 straps cross each channel and drop onto its M6 straps.
define_pdn_grid -name channel -voltage_domains CORE -macro -cells remap_channel
add_pdn_connect -grid channel -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
