# Engine top, shift mode

set sdc_mode shift
source constraints/remap_engine.shared.sdc
