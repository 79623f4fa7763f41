# scan flops: every plain flop becomes its scan twin with the same drive, scan enable on SE
set db [ord::get_db]
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_twins.tcl]
set twins $::cxb_scan_twins
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name] || [string match SDF* $name]} continue
    if {![regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$} $name -> kind flavor] || ![dict exists $twins $kind]} {
        lappend left "[$inst getName] ($name)"
        continue
    }
    # the twin has two more pins, so the flop is made anew under its own name
    set twin [$db findMaster "[dict get $twins $kind]_ASAP7_75t_$flavor"]
    set inst_name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
if {[llength $left]} {
    error "scan: [llength $left] flops have no scan twin, such as [lrange $left 0 2]"
}

# Clock gates that synthesis added have SE tied low. They open with scan_en, so shift reaches the
# flops behind them. The instantiated gates take test_mode from the RTL and stay as they are.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} continue
        set tied 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} continue
    }
    $enable disconnect
    $enable connect $scan_en
    incr opened
}
puts "scan: $swapped flops swapped to scan flops, $opened inferred clock gates opened by scan_en"
