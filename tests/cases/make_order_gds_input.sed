# The top's GDS stream no longer waits for the partition's GDS
/^\$(FLOW_BUILD)\/remap_engine\/final.gds: \$(FLOW_BUILD)\/remap_channel\/final.gds/d
