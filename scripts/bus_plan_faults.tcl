# Bus plan faults

read_db $::env(TOP_DB)
set block [ord::get_db_block]

# Reconnect a pin to another net
proc reconnect {block inst_name pin_name net_name} {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "bus plan faults: $inst_name/$pin_name or $net_name not found"
  }
  $iterm disconnect
  $iterm connect $net
  puts "bus plan faults: $inst_name/$pin_name now on $net_name"
}

# Damage one case
switch $::env(FAULT) {
  credit_gate {
    # Feed the credit gate from a register outside its station
    set gate [[[[$block findInst u_engine0] findITerm eg_credit] getNet] getFirstOutput]
    set input [lindex [lmap iterm [[$gate getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set other [[[$block findInst u_engine3] findITerm eg_valid] getNet]
    $input disconnect
    $input connect $other
    puts "bus plan faults: [[$gate getInst] getName]/[[$input getMTerm] getName] now on [$other getName]"
  }
  clock_gate {
    # Clock a register of another scope from an egress clock gate
    set gate [$block findInst clock_gate_copy_90]
    set gated_clock [[$gate findITerm GCLK] getNet]
    foreach inst [$block getInsts] {
      if {[string match u_egress3/* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect $gated_clock
        puts "bus plan faults: [$inst getName]/CLK now on [$gated_clock getName]"
        break
      }
    }
  }
  default {
    error "bus plan faults: no case $::env(FAULT)"
  }
}
write_db $::env(FAULT_DB)
