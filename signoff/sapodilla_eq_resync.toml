include = ["signoff/sapodilla_eq.limits.toml", "signoff/sapodilla_eq.common.toml"]
design = "design_resync.json"
# 149,000 cells flat: every tool of the run gets three times its usual time-out.
patience = 3

# FAULTS
[[fault]]
patch = "tests/cases/fault_resync_release_1_2.patch"
fails = "bench"
