# Sign-off of the compact derivative of the 1.125 GHz grade (core clock
# 889 ps, revision 2): the specification's limits for the derivative, the
# configuration that every level shares and that of the derivative.
include = ["signoff/demosaic_compact.limits.toml", "signoff/common.toml", "signoff/compact.toml"]

[vars]
grade = "demosaic_compact"
sdc_dir = "constraints"
