# REGISTERS
# Keep every register of the source, constant and duplicate ones too, so
# that the sign-off's RTL check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers

# CONSTRAINTS
# The functional constraints source the sign-off's helpers, which gatesyn
# may read only from a folder named to it.
read_sdc -read_dir /opt/signoff /opt/signoff/sdc.tcl
