# ==============================================================================
# power_rebuild.toml : power and IR on the sustained rebuild run
# ==============================================================================
[power]
mode     = "func"
workload = "test=workload"

# No macro power is added to what each macro's Liberty gives, because that
# part already exceeds the specification's whole figure for every macro
# (Oarfish-NSU Specification, section 13.3). Sign-off takes only figures
# above zero in power.macro_mw, so the table is left out.
