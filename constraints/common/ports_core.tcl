# ==================================================================
# ports_core.tcl    Port budgets on the core clock
# ==================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------
# West: ingress
# ------------------------------------------------------------------
set west_inputs  [get_ports {in_valid in_cmd* in_queue*}]
set west_outputs [get_ports {in_ready in_full*}]

set_input_delay  {*}$outside -max 500 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 500 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs

# ------------------------------------------------------------------
# East: issue and acknowledge
# ------------------------------------------------------------------
set east_inputs  [get_ports {iss_ready ack_valid ack_tag*}]
set east_outputs [get_ports {iss_valid iss_cmd* iss_tag*}]

set_input_delay  {*}$outside -max 625 $east_inputs
set_input_delay  {*}$outside -min 0   $east_inputs
set_output_delay {*}$outside -max 625 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

# ------------------------------------------------------------------
# North: completion and error
# ------------------------------------------------------------------
set north_inputs  [get_ports cpl_ready]
set north_outputs [get_ports {cpl_valid cpl_addr* cpl_data* err_valid err_queue* err_code*}]

set_input_delay  {*}$outside -max 560 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 560 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs
