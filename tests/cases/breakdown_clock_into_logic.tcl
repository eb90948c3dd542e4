# The clk port drives a data pin of a logic cell as well as the tree
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] case_clock_and]
[$cell findITerm A] connect $clock
