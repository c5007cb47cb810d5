# Sized by scripts/outline.py from the synthesis statistic: macros 17977.3 um2,
# standard cells 5216.9 um2, core utilization 0.5207 (target 0.52),
# die 1.6000:1, 4968 sites by 615 rows, 2.16 um margin for pins,
# north row 1.050 um below the core edge.
set die_area {0 0 272.592 170.370}
set core_area {2.160 2.160 270.432 168.210}
