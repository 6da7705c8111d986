# Engine top, implementation flow

set sdc_mode flow
source constraints/remap_engine.shared.sdc
