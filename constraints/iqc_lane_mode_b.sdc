set smp_period 1356
set smp_setup_uncertainty 40
source constraints/iqc_lane_func.sdc
