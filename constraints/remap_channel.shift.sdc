# Channel partition, shift mode

set sdc_mode shift
source constraints/remap_channel.shared.sdc
