# Channel partition, implementation flow

set sdc_mode flow
source constraints/remap_channel.shared.sdc
