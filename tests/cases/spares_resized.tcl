# one spare NAND4 of the placed slice sized up and one repair buffer put on a tie net
read_db build/ecmp_slice/place.odb
source flow/common/spares.tcl

set block [ord::get_db_block]
set nand [$block findInst ${spare_prefix}b0c0r0_nand4_0]
$nand setDoNotTouch 0
$nand swapMaster [[ord::get_db] findMaster NAND4xp75_ASAP7_75t_R]

set net [$block findNet ${spare_prefix}b0c0r1_tie_net]
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] placement_buffer_case]
[$buffer findITerm A] connect $net
check_spares case
