# Functional mode

set constraints_dir [file dirname [info script]]

# Load the mean-arrival procedures for port budgets
source /opt/signoff/sdc.tcl

source $constraints_dir/clocks.sdc
source $constraints_dir/environment.sdc
source $constraints_dir/test.sdc
source $constraints_dir/stream_ports.sdc
source $constraints_dir/result_ports.sdc
source $constraints_dir/ahb_ports.sdc
source $constraints_dir/crossings.sdc
