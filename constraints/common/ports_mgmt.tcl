# ==================================================================
# ports_mgmt.tcl    Register port budgets on the management clock
# ==================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival mgmt_clk]

# ------------------------------------------------------------------
# South: register port
# ------------------------------------------------------------------
set south_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set south_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$outside -max 4000 $south_inputs
set_input_delay  {*}$outside -min 0    $south_inputs
set_output_delay {*}$outside -max 4000 $south_outputs
set_output_delay {*}$outside -min 0    $south_outputs
