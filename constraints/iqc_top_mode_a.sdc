set rate_b 0
source constraints/iqc_top_func.sdc
