# Channel partition, func mode

set sdc_mode func
source constraints/remap_channel.shared.sdc
