# A plain flop is added beside the scan flops, as if the swap had missed one.
set block [ord::get_db_block]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] missed_flop]
lassign [[$block getCoreArea] ll] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED
puts "plain flop: [$flop getName] added"
