set sdc_mode func
source constraints/demosaic.sdc
