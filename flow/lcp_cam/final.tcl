# Partition final views

source [file dirname [info script]]/setup.tcl
# Time the stage on its built tree
set clock_tree_built 1
load_stage eco

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use_cells

# Lift the placement stage's rail-end keep-outs, so that fillers close the rows there; a filler draws no current
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
source $flow_dir/common/final_steps.tcl
