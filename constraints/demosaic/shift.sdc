set sdc_mode shift
source constraints/demosaic.sdc
