# partition chains: scan_in[2p+1:2p] reach u_part<p> through the netlist, and its scan_out
# pins take over the port buffers of scan_out[2p+1:2p], which the RTL ties low
set block [ord::get_db_block]

proc port_driver {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "port $name has no driver"
}

set tied_nets {}
foreach inst [instances_of $partition_master] {
  regexp {u_part([0-9]+)$} [$inst getName] -> index
  foreach bit {0 1} {
    set chain_end [[$inst findITerm "scan_out\[$bit\]"] getNet]
    set buffer_input [[port_driver "scan_out\[[expr {2 * $index + $bit}]\]"] findITerm A]
    lappend tied_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $chain_end
  }
}

# tie cells left without a load
foreach net [lsort -unique $tied_nets] {
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
