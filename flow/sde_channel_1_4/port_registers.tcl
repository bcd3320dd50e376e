# PORT REGISTERS
# The first registers behind the data inputs and the last before the outputs, as the flat port
# check counts them: scan, test mode and the clock are left out, and scan pins are no data path.
proc port_register_names {} {
  set found [dict create]
  set inputs {smp_data[*] smp_valid smp_sos trig cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rst_core_n}
  set outputs {smp_ready bs_data[*] bs_valid cfg_ack cfg_rdata[*]}
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach pattern $inputs {
    foreach pin [get_fanout -from [get_ports $pattern] -endpoints_only] {
      if {[get_property $pin lib_pin_name] in {SI SE}} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $name]} { dict set found $name 1 }
    }
  }
  foreach pattern $outputs {
    foreach pin [get_fanin -to [get_ports $pattern] -startpoints_only] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $name]} { dict set found $name 1 }
    }
  }
  lsort [dict keys $found]
}
