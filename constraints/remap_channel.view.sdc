# Channel partition, timing view for the engine

set sdc_mode view
source constraints/remap_channel.shared.sdc
