# gatesyn script: gatesyn tools/synth.tcl
# reads SYNTH_TOP, SYNTH_FILES, SYNTH_PARAMS, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS and PLATFORM_DIR
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# slow corner, three thresholds, macros last
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# cells kept out
# The small drives are barred as in the layout. Flops must have a scan twin (DFFHQN to SDFH) and
# stay RVT, and scan flops come only from the swap after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASR* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# registers as written
# The power-up rule is set outright: no power-up value is chosen, and a register stays only if its
# first value can outlast one clock of reset. Under the default rule the gated RTL kept
# u_ingress.chan_en_q[31:16], which nothing observes at 16 channels.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_power_up 1

# clock gates
# Instantiated gates stay as they are. Root-domain data registers of 32 bits and more that share an
# enable get a gate of their own. The half and quarter domains already run on gated clocks, and
# eqcheck 0.14 finds no partner for a second gate behind those, so their units keep the enable
# multiplexer. For the same reason the registers behind the RTL's own gates get none.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 32 \
    -except {u_packer u_unpacker u_rob u_regs u_wcomb.g_entry* u_wcomb.g_line*}

set rtl_options [list -top $top]
foreach {name value} $env(SYNTH_PARAMS) {
    lappend rtl_options -parameter $name=$value
}
read_rtl {*}$rtl_options $env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} { lappend gates $cell }
}
set_dont_touch $gates

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# threshold mix
set cells 0
set slvt 0
foreach line [split [read [open $out/cells.txt]] "\n"] {
    if {[regexp {^\s*(\d+)\s+[0-9.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavor]} {
        incr cells $count
        if {$flavor eq "SL"} { incr slvt $count }
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
puts [format "threshold mix: %d cells, %d SLVT (%.1f%%)" $cells $slvt $share]
if {$share > 28.0} {
    error "SLVT share [format %.1f $share]% is over 28%"
}
