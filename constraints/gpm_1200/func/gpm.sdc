# Functional mode of the 1.2 GHz speed grade
#
# The grade shares every file of release 1.x's functional constraints but two:
# clocks.sdc, with core_clk at 833 ps, and crossings.sdc, whose bounds are one
# core_clk period. The port budgets are the specification's, the same times as
# release 1.x's, so at 833 ps they leave the block less of each port path.

set constraints_dir [file dirname [info script]]
set release_dir [file join $constraints_dir .. .. func]

# Load the mean-arrival procedures for port budgets
source /opt/signoff/sdc.tcl

source $constraints_dir/clocks.sdc
source $release_dir/environment.sdc
source $release_dir/test.sdc
source $release_dir/stream_ports.sdc
source $release_dir/result_ports.sdc
source $release_dir/ahb_ports.sdc
source $constraints_dir/crossings.sdc
