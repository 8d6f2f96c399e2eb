set scan_en_free 1
source constraints/iqc_lane_shift.sdc
