# Static drop of the slice grid before routing, at the typical corner that
# sign-off uses for power. Cell power comes from a uniform activity
# (WQF_ACTIVITY, toggles a cycle at the inputs and registers), so the figure is
# an estimate until the workload's activity exists. The SRAMs take the power for
# IR that the specification's limits give.
set platform $::env(PLATFORM_DIR)
foreach flavour {L R SL} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_TT_nldm_*.lib*] {
    if { ![string match "*FAKE*" $file] } {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(WQF_IR_DB)
read_sdc $::env(WQF_IR_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set activity $::env(WQF_ACTIVITY)
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
report_power

set sram_watts [dict create fakeram_256x128 0.004 fakeram7_64x256 0.003]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $sram_watts $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_watts $master]
  }
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net == "VDD" ? 0.7 : 0.0 }]
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(WQF_IR_OUT)/$net.voltage.csv
}
