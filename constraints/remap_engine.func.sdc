# Engine top, func mode

set sdc_mode func
source constraints/remap_engine.shared.sdc
