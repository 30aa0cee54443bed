# bad case: every strategy names the CLAMP register bit, which enables no isolation cell
upf_version 2.1

# domains
create_power_domain PD_AON -elements {.}
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# supplies
# the board regulator switches VDDS, so no power switch is described
create_supply_port VDD
create_supply_port VDDS
create_supply_port VSS

create_supply_net VDD
create_supply_net VDDS
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDDS -ports VDDS
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE -primary_power_net VDDS -primary_ground_net VSS

# isolation
# every slice output is clamped to 0 in the parent domain, on VDD, by the AND2x2 cells that the RTL instantiates in u_clamp<N>_wqe, _req and _status, enabled by clamp[N]
# The flow may size a clamp or change its threshold voltage (its enable needs the drive on long nets),
# which keeps the function, so every AND2 of the kit's R, L and SL libraries is an isolation cell here.
# no cell is inserted for these strategies
# the enable is SLICE_CTRL.CLAMP[s], or scan_slice_off while scan_mode is high
set_isolation iso_slice0 -domain PD_SLICE -elements {u_slice0} -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp[0] -isolation_sense high -location parent
set_isolation iso_slice1 -domain PD_SLICE -elements {u_slice1} -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp[1] -isolation_sense high -location parent
set_isolation iso_slice2 -domain PD_SLICE -elements {u_slice2} -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp[2] -isolation_sense high -location parent
set_isolation iso_slice3 -domain PD_SLICE -elements {u_slice3} -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp[3] -isolation_sense high -location parent

use_interface_cell iso_and -domain PD_SLICE -strategy {iso_slice0 iso_slice1 iso_slice2 iso_slice3} \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# power states
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDDS -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst wqf_pst -supplies {VDD VDDS VSS}
add_pst_state all_on -pst wqf_pst -state {ON ON GND}
add_pst_state slices_off -pst wqf_pst -state {ON OFF GND}
