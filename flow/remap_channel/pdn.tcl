# Channel power grid

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add narrow M5 straps between the wide ones
# A rail end beside a macro halo was up to 4.6 um from its nearest via, and a clock buffer
# placed there saw most of the drop. The narrow pairs halve that distance. Two sets at 10.8 um
# keep every narrow strap on an M5 track, because 5.4 um is not a whole number of tracks.
add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 0.072 -pitch 10.8 -offset 3.012
add_pdn_stripe -grid core -layer M5 -width 0.024 -spacing 0.072 -pitch 10.8 -offset 8.388

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
# The core's M5 straps cross every SRAM, and vias drop from them onto its M4 supply pins.
# The grid's halo is half a row short of the placement halo. At the full halo, the lower halo
# edge of every macro falls on a VSS rail, and that rail gets no vias across the macro's width.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -halo [lrepeat 4 [expr {$macro_halo - 0.135}]]
add_pdn_connect -grid sram -layers {M4 M5}
