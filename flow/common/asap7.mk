# LVT first, so that flops and clock buffers are LVT
ASAP7_VT := LVT RVT SLVT

# DFFHQx4 and DFFLQx4 have no scan twin, and the platform's own list would also bar the scan flops and clock gates
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
