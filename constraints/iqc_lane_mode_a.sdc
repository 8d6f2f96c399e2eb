set smp_period 1017
set smp_setup_uncertainty 30
source constraints/iqc_lane_func.sdc
