# Sign-off of the 1.125 GHz grade (core clock 889 ps): the specification's limits for the
# grade and the configuration that every grade shares.
include = ["signoff/demosaic.limits.toml", "signoff/block.toml"]

[vars]
grade = "demosaic"
sdc_dir = "constraints"
