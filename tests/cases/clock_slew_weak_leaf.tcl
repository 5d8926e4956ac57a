# bad input for scripts/clock_tree_slew.sh: the leaf buffer of clk with the most flop clock pins
# becomes a BUFx2, so its flops see several times the slew
set block [ord::get_db_block]
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > $most} {
    set leaf $inst
    set most $flops
  }
}
if {$leaf eq ""} {
  error "no leaf buffer of clk drives a flop"
}
puts "weak leaf: [$leaf getName] ([[$leaf getMaster] getName], $most flops) becomes BUFx2_ASAP7_75t_R"
$leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
