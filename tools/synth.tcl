# Synthesis of the block at the slow corner, for gatesyn
# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS RTL_FILES..

lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir $out_dir/reports

# libraries
# LVT comes first and alone brings the flip-flops and clock gates; SLVT adds faster logic only. The macros' Liberty is
# in ns, so it must come after the cells that set the units.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120
               INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_128x64.lef

# cells kept out
# The kit's narrow cells crowd the pins, scan flops come in at layout, and DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# Registers pair by name with the RTL, so that the netlist can be proved against it register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# clock gating
set_clock_gating -cells ICGx1_ASAP7_75t_L

# design
set_thread_count $threads
read_rtl -top $top -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
# Port budgets count from the mean clock arrival at the registers, which the layout's constraints follow once the
# tree is built. Zero latency keeps synthesis from charging an estimated tree to every port path.
set_clock_latency 0 [all_clocks]

# margin for placement
# Paths between registers are built 5% longer than the constraints' derate, for what placement and repair lose.
set_layout_estimate -figures {derate 0.05}

synthesize
write_hints $out_dir/hints
write_netlist $out_dir/$top.v

# reports
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_cell_usage > $out_dir/reports/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/reports/paths.txt
report_wns > $out_dir/reports/wns.txt
report_tns >> $out_dir/reports/wns.txt
