# Scan shift mode of the 1.25 GHz grade.
set sdc_grade demosaic_1250
set sdc_mode shift
source constraints/demosaic.sdc
