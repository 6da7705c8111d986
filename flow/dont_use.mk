# Cells kept out of synthesis and repair

# Yosys maps flops to DFFHQx4 by default, which has no scan twin. The platform sets
# DONT_USE_CELLS with '=', so the whole list goes on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
