# ==============================================================================
# power_shift.toml : power and IR on scan shift
# ==============================================================================
# Random scan data toggles half of the flops on each group's shift edge.
[power]
mode     = "shift"
workload = "+test=shift_power"

# No macro power is added to what each macro's Liberty gives, because that
# part already exceeds a tenth of the access power for every macro
# (Oarfish-NSU Specification, section 13.3). Sign-off takes only figures
# above zero in power.macro_mw, so the table is left out.
