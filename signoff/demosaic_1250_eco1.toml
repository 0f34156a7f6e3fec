# Outside the build since revision 3 is laid out at every level; it runs at commit 7b01b95.
# Sign-off of revision 2 of the 1.25 GHz grade (core clock 800 ps): the
# grade's limits, the configuration that every level shares and that of ECO 1.
include = ["signoff/demosaic_1250_eco1.limits.toml", "signoff/common.toml", "signoff/eco1.toml"]

[vars]
grade = "demosaic_1250_eco1"
base_grade = "demosaic_1250"
sdc_dir = "constraints/demosaic_1250"
# the spare flop that ECO 1 uses for the held reset (flow/eco_spares.txt)
hold_register = "spare_c29_flop_0"

# The bench's workload runs clk at 889 ps unless told otherwise; power is
# judged at this grade's period.
[power]
workload = "test=workload +period_ns=0.800"
