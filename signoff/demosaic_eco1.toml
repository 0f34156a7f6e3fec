# Outside the build since revision 3 is laid out at every level; it runs at commit 7b01b95.
# Sign-off of revision 2 of the 1.125 GHz grade (core clock 889 ps): the
# grade's limits, the configuration that every level shares and that of ECO 1.
include = ["signoff/demosaic_eco1.limits.toml", "signoff/common.toml", "signoff/eco1.toml"]

[vars]
grade = "demosaic_eco1"
base_grade = "demosaic"
sdc_dir = "constraints"
# the spare flop that ECO 1 uses for the held reset (flow/eco_spares.txt)
hold_register = "spare_c27_flop_0"
