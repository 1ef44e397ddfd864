# Tamarack-ZC synthesis

# Arguments: netlist, report folder, threads and the RTL files
lassign $argv netlist report_dir threads
set rtl_files [lrange $argv 3 end]
file mkdir [file dirname $netlist] $report_dir

# Read the slow corner, standard cells first so that they set ps and fF
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL R} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Keep out flip-flops without an SDFH twin, and the small cells that the layout bars
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
}
set_thread_count $threads

# Registers stay one for one with the RTL, storing the true value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates on register enables
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Read the design
read_rtl -top tamarack_zc {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build at high effort, which met the clock by synthesis' own estimate where
# the default effort missed it by 36 ps, with a tenth fewer cells
set hints_dir [file dirname $netlist]/hints
synthesize -effort high -stages $hints_dir
write_netlist $netlist

# Keep the inner stages and the hints that guide the equivalence checker;
# the netlist is the same with or without them
write_hints $hints_dir

# Report
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20 > $report_dir/paths.txt
write_register_record $report_dir/registers.tsv
