set sdc_mode mbist
source constraints/demosaic.sdc
