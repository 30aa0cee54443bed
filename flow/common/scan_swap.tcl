# Every rising-edge flop but those named in exclude becomes SDFHx1 of its own
# flavour. SE and SI stay open until the chains are stitched.

proc scan_swap { exclude report } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set inverted 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^(DFFHQNx[123]|DFFHQx4)_ASAP7_75t_(L|R|SL)$} $master_name -> kind flavour] } {
      if { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
        lappend kept "[$inst getName] $master_name"
      }
      continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $exclude {
      if { [string match $pattern $name] } {
        set excluded 1
      }
    }
    if { $excluded } {
      lappend kept "$name $master_name"
      continue
    }

    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {CLK D} {
      set net [[$inst findITerm $pin] getNet]
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }

    # SDFHx1 has only QN: a flop with Q gets its D inverted, so QN keeps the value of Q
    if { $kind == "DFFHQx4" } {
      set q_net [[$inst findITerm Q] getNet]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] "${name}__d_inv"]
      set d_net [[$scan findITerm D] getNet]
      [$scan findITerm D] disconnect
      set inverted_net [odb::dbNet_create $block "${name}__d_n"]
      if { $d_net != "NULL" } {
        [$inverter findITerm A] connect $d_net
      }
      [$inverter findITerm Y] connect $inverted_net
      [$scan findITerm D] connect $inverted_net
      if { $q_net != "NULL" } {
        [$scan findITerm QN] connect $q_net
      }
      incr inverted
    } else {
      set qn_net [[$inst findITerm QN] getNet]
      if { $qn_net != "NULL" } {
        [$scan findITerm QN] connect $qn_net
      }
    }

    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }

  set stream [open $report w]
  puts $stream "scan flops $swapped"
  puts $stream "inverted inputs $inverted"
  puts $stream "flops kept [llength $kept]"
  foreach entry $kept {
    puts $stream "  kept $entry"
  }
  close $stream
  puts "scan_swap: $swapped flops swapped, $inverted with an inverted input, [llength $kept] kept"
}
