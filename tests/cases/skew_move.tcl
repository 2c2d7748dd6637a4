# Moves one input-stream register 250 um south of its clock leaf in a copy of the clock-tree
# database, so that the port-register skew check must fail on the copy.
source flow/setup.tcl
load_stage 4_cts 1
set inst [[ord::get_db_block] findInst {u_in_assembler.read_start$_SDFF_PP0_}]
if {$inst eq "NULL"} {
  error "no register to move"
}
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y - 250000}]
set ::results_dir $::env(BAD_DIR)
file mkdir $::results_dir
save_stage 4_cts
