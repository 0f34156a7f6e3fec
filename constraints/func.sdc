# Functional mode of the 1.125 GHz grade.
set sdc_grade demosaic
set sdc_mode func
source constraints/demosaic.sdc
