# Synthesis of viola_hpr: gatesyn tools/synth.tcl, with its settings in SYNTH_* variables

set out_dir $env(SYNTH_OUT)
set top $env(SYNTH_TOP)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Slow corner, three thresholds, macros last
foreach vt {R L SL} {
    foreach group {INVBUF_%sVT_SS_nldm_220122 SIMPLE_%sVT_SS_nldm_211120 AO_%sVT_SS_nldm_211120 OA_%sVT_SS_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Cells
# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the
# x4 flops with a true output are barred. Scan flops come in later.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $env(THREADS)
source $platform/setRC.tcl

# Registers stay by name and polarity, so that the netlist pairs with the RTL
# register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n hresetn}

# Clock gates for enabled registers of 16 bits and more. Their test enables
# come out tied low and are joined to scan_en in the layout.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

# Leakage weight on the faster thresholds, to keep SLVT within a quarter of the cells
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

set rtl_options [list -top $top]
foreach include $env(SYNTH_INCLUDE) {
    lappend rtl_options -include $include
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
