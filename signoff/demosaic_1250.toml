# Sign-off of the 1.25 GHz grade (core clock 800 ps): the specification's limits for the
# grade, the configuration that every level shares and that of revision 3.
include = ["signoff/demosaic_1250.limits.toml", "signoff/common.toml", "signoff/rev3.toml"]

[vars]
grade = "demosaic_1250"
sdc_dir = "constraints/demosaic_1250"

# The bench's workload runs clk at 889 ps unless told otherwise; power is
# judged at this grade's period.
[power]
workload = "test=workload +period_ns=0.800"
