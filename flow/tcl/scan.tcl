# SCAN REPLACEMENT
# Flops are swapped for scan flops before the power grid exists, since scan_replace
# fails on this kit once the grid is built. The chains are stitched after placement.
set_dft_config -max_chains [brx_setting scan_chains] -clock_mixing clock_mix
scan_replace
