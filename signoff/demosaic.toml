# Sign-off of the 1.125 GHz grade (core clock 889 ps): the specification's limits for the
# grade, the configuration that every level shares and that of revision 3.
include = ["signoff/demosaic.limits.toml", "signoff/common.toml", "signoff/rev3.toml"]

[vars]
grade = "demosaic"
sdc_dir = "constraints"
