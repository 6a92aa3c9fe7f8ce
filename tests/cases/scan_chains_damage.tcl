# One flop takes its scan data from scan_in[5], so chain 5 forks at its
# input and the chain that held the flop ends early.
set moved ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
  set driver [[$scan_in getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm SCD] eq "NULL"} continue
  $scan_in disconnect
  $scan_in connect [[$block findBTerm "scan_in\[5\]"] getNet]
  set moved [$inst getName]
  break
}
puts "damage: $moved takes its scan data from scan_in\[5\]"
