# Sign-off of the compact derivative of the 1.125 GHz grade (core clock
# 889 ps): the specification's limits for the derivative, the configuration
# that every level shares and that of revision 3.
include = ["signoff/demosaic_compact.limits.toml", "signoff/common.toml", "signoff/rev3.toml"]

[vars]
grade = "demosaic_compact"
sdc_dir = "constraints"
