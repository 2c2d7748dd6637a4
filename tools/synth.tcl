set out $::env(SYNTH_OUT)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, standard cells first since the first file sets the units
foreach flavour $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $library/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $library/fakeram7_2048x39.lib

# DFFHQx4 has no scan twin, the rest are the platform's own bars; instantiated clock gates stay
set_dont_use {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# registers keep their names and polarity for the scan swap and the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The unit count keeps every module so that cells can be counted by module. The netlist run
# stays flat, because the constraints name flat instances.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}

read_rtl -top $::env(SYNTH_TOP) -parameter LANES=$::env(SYNTH_LANES) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

if {$by_unit} {
  synthesize
  report_cell_usage > $out/cells_by_module.txt
  exit 0
}

synthesize -stages $out/stages

write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 8 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
