# ----------------------------------------------------------------------
# elaborate.ys
# Flat netlist with load enables for the reset proofs
# ----------------------------------------------------------------------

# run.py fills in the fields in braces.

# Kit cells and macros
{KIT}
# RTL
read_slang --ignore-assertions {FILES} --top {TOP}
hierarchy -check -top {TOP}
proc
flatten
opt_clean

# Load enables as synthesis finds them
opt_dff -nosdff
opt_clean

write_json {JSON}
