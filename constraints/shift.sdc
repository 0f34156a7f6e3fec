# Scan shift mode of the 1.125 GHz grade.
set sdc_grade demosaic
set sdc_mode shift
source constraints/demosaic.sdc
