# Synthesis of one level: gatesyn tools/synth.tcl TOP SDC OUT_DIR
set top      [lindex $argv 0]
set sdc_file [lindex $argv 1]
set out_dir  [lindex $argv 2]
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Libraries
# The cell libraries come first, with the flops' Vt at their head, and the
# macro views last.
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -per_port

# Registers
# Registers keep the names and values of the RTL, so the equivalence job and
# sign-off's RTL check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $top -language 1364-2005 {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc_file

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
