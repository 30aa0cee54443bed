source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
# Chains end on a register that the reset always sets: a chain that ended on an
# unreset one drove its scan_out unknown into the clamp after each power-up
# (power-x on run t24), and so did chains that ended on a register whose
# synchronous reset waits for its enable ($_SDFFCE_, power-x on runs t34 and
# s13). Registers behind a clock gate are left out for the same reason.
scan_stitch scan_en {{clk 0 8}} {*$_DFF_P_ *$_DFFE_PP_ *$_DFFE_PN_ *$_SDFFCE_* gated} $::env(REPORTS_DIR)/scan_chains.txt

# scan outputs buffered
# Each chain's last register keeps its functional loads, and the stitch puts the
# scan_out port on that register's net, so the port gets a buffer of its own.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block $master "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
