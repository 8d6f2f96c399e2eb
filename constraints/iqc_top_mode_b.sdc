set rate_b 1
source constraints/iqc_top_func.sdc
