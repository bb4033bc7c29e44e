# one fault for each chain rule, applied to the stitched netlist

proc flop_at {k position} {
  global block chain_names
  return [$block findInst [lindex $chain_names($k) $position]]
}

proc scan_net {inst} {
  return [[$inst findITerm SI] getNet]
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc reconnect {inst net} {
  set pin [$inst findITerm SI]
  $pin disconnect
  $pin connect $net
}

proc move_port {name net} {
  global block
  set port [$block findBTerm $name]
  $port disconnect
  $port connect $net
}

# chain 3 skips its tenth flop
set dropped [flop_at 3 9]
reconnect [flop_at 3 10] [scan_net $dropped]
reconnect $dropped [output_net $dropped]

# the last flop of chain 2 moves to the end of chain 1
set moved [flop_at 2 end]
move_port "scan_out\[2\]" [output_net [flop_at 2 end-1]]
reconnect $moved [output_net [flop_at 1 end]]
move_port "scan_out\[1\]" [output_net $moved]

# a fabric flop and a core flop trade places between chains 0 and 4
set fabric [flop_at 0 50]
set core [flop_at 4 50]
set fabric_input [scan_net $fabric]
set core_input [scan_net $core]
reconnect [flop_at 0 51] [output_net $core]
reconnect [flop_at 4 51] [output_net $fabric]
reconnect $fabric $core_input
reconnect $core $fabric_input

# the first synchronizer stage of chain 0 moves to the end of the chain
set position [lsearch -regexp $chain_names(0) {_sync\.first_stage}]
set first [flop_at 0 $position]
reconnect [flop_at 0 [expr {$position + 1}]] [scan_net $first]
reconnect $first [output_net [flop_at 0 end]]
move_port "scan_out\[0\]" [output_net $first]
