# Memory test (BIST capture) mode of the 1.125 GHz grade.
set sdc_grade demosaic
set sdc_mode mbist
source constraints/demosaic.sdc
