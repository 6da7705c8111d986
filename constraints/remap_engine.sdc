# Engine top, implementation flow

set sdc_mode flow
source constraints/remap_engine.shared.sdc

# Channel outputs, hold
# Derate the channels' early delays by 0.85 rather than 0.95, so that hold repair before routing
# leaves the rd_data paths into the landing registers enough slack for the routed wires and tree.
# Placement estimates read those paths 23 ps (FF) to 36 ps (SS) better than sign-off did.
set_timing_derate -early -cell_delay 0.85 [get_lib_cells */remap_channel]
