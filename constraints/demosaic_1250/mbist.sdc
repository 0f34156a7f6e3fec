# Memory test (BIST capture) mode of the 1.25 GHz grade.
set sdc_grade demosaic_1250
set sdc_mode mbist
source constraints/demosaic.sdc
