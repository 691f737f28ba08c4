lassign $argv out_dir threads sdc_file design_rules synthesis_options gating_options
if {$sdc_file eq ""} {
    set sdc_file constraints/bse_func.sdc
}
set file_list $out_dir/files.f
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# slow corner: flops and clock gates in LVT, logic in LVT, RVT and SLVT
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, and the placer's scan swap needs one for every flop
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L SDF* DHLx* DLLx* *xp*_ASAP7* *x1p*_ASAP7*}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# sources
set channel [open $file_list r]
set files [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top bse {*}$files

# registers stay by name and polarity, for the register-level checks
set_design_rules -same_polarity {*}$design_rules
set_register_policy keep
set_keep_registers
set_reset_gates -where_needed

# fine clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_L {*}$gating_options

# constraints of the functional mode, without the crossing bounds
set sdc_channel [open $sdc_file r]
set sdc_text [read $sdc_channel]
close $sdc_channel
set crossings [string first "# crossings between clk_core and pclk" $sdc_text]
if {$crossings < 0} {
    error "$sdc_file has no crossing section"
}
set sdc_text [string range $sdc_text 0 [expr {$crossings - 1}]]
set sdc_channel [open $out_dir/bse_func_synth.sdc w]
puts -nonewline $sdc_channel $sdc_text
close $sdc_channel
read_sdc -read_dir /opt/signoff $out_dir/bse_func_synth.sdc

# Port budgets count from the mean clock arrival at the registers, so the tree's
# depth must not shift them: clocks are taken as ideal here.
set_clock_latency 0 [all_clocks]

# An enable behind a bounded crossing keeps its multiplexer, so the crossings are cut
# here and the two clocks taken as asynchronous.
set_clock_groups -asynchronous -group clk_core -group pclk

# The resets and test_mode reach most register enables through the reset bypass. Untimed,
# they keep those enables out of clock gates, so they are timed here alone, the resets to
# their own clocks and test_mode, static in use, to clk_core. Timed to clk_core, the bypass
# of both domains is built as a plain multiplexer that test_mode = 0 shuts, so the raw
# resets reach the synchronisers alone in functional mode.
set_input_delay 0 -clock clk_core [get_ports {core_rst_n test_mode}]
set_input_delay 0 -clock pclk [get_ports presetn]

synthesize -stages $out_dir/stages {*}$synthesis_options
write_hints $out_dir/hints

# results
write_netlist $out_dir/bse.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/setup_paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
report_estimate -path_count 10 > $out_dir/estimate.txt
