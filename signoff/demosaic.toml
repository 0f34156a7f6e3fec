# Sign-off of the 1.125 GHz grade (core clock 889 ps): the specification's limits for the
# grade, the configuration that every level shares and that of revision 1.
include = ["signoff/demosaic.limits.toml", "signoff/common.toml", "signoff/base.toml"]

[vars]
grade = "demosaic"
sdc_dir = "constraints"
