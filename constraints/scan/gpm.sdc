# Scan shift mode

set constraints_dir [file dirname [info script]]

# Load the mean-arrival procedures for port budgets
source /opt/signoff/sdc.tcl

source $constraints_dir/clocks.sdc
source $constraints_dir/../func/environment.sdc
source $constraints_dir/test.sdc
source $constraints_dir/ports.sdc
