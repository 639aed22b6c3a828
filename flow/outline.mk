# Frozen outline, written by flow/outline.tcl from the six-lane synthesis of
# commit 66afbc1 (15,761.3 um2 with the macros, 52% starting utilization, 4:1)
export DIE_AREA = 0 0 362.880 90.720
export CORE_AREA = 2.160 2.160 360.720 88.560
