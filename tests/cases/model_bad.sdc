# ----------------------------------------------------------------------
# model_bad.sdc
# Functional constraints without their derates, for a bad model
# ----------------------------------------------------------------------

# A model written from these leaves the 5% of on-chip variation out of its
# setup and hold arcs, which the cluster cannot add back, so model_check
# must fail on it

source constraints/dsmem_func.sdc
unset_timing_derate
