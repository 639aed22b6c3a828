# Used spares and retired cells of ECO 2
# One entry a line, "used INSTANCE" for a spare that the fix connected or
# "retired INSTANCE" for a design cell that it bypassed. ECO 2 bypasses none.
used spare_15_ao22_0
used spare_15_buf_0
used spare_15_nor2_0
used spare_17_buf_0
used spare_19_buf_0
used spare_29_ao22_0
used spare_29_aoi22_0
used spare_29_flop_0
used spare_38_inv_0
