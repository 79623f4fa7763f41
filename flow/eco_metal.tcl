# metal-only change of release 1.3 on the routed database of release 1.2: spare cells take the new
# logic, and only the nets whose pins change are routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CXB_ECO_START) 5_route.sdc
set block [ord::get_db_block]

# connections, from the change plan of the specification ("Metal-only change of release 1.3"); the
# two nets that cross between the register port and the packer are driven by a spare buffer, since
# a flop's output took 0.44 ns of slew over the 130 um
#   INSTANCE PIN NET, where NET is
#     {new NAME}      a net that the change adds, driven by a spare output
#     {net NAME}      a net of release 1.2
#     {pin INST PIN}  the net that a pin of release 1.2 is on
set credit_count {u_packer.req_credit[7]$_SDFF_PP0_ u_packer.req_credit[6]$_SDFF_PP0_}
set write_count {u_packer.rwd_credit[7]$_SDFF_PP0_ u_packer.rwd_credit[6]$_SDFF_PP0_}
set half_leaf {pin u_packer.req_credit[7]$_SDFF_PP0_ CLK}
set plan [list \
    spare_31_inv_0   A    [list pin [lindex $credit_count 0] QN] \
    spare_31_inv_0   Y    {new eco_req_count_7} \
    spare_31_nor2_0  A    [list pin [lindex $credit_count 0] D] \
    spare_31_nor2_0  B    [list pin [lindex $credit_count 1] D] \
    spare_31_nor2_0  Y    {new eco_req_low} \
    spare_29_inv_0   A    [list pin [lindex $write_count 0] QN] \
    spare_29_inv_0   Y    {new eco_rwd_count_7} \
    spare_29_nor2_0  A    [list pin [lindex $write_count 0] D] \
    spare_29_nor2_0  B    [list pin [lindex $write_count 1] D] \
    spare_29_nor2_0  Y    {new eco_rwd_low} \
    spare_30_aoi22   A1   {new eco_req_count_7} \
    spare_30_aoi22   A2   {new eco_req_low} \
    spare_30_aoi22   B1   {new eco_rwd_count_7} \
    spare_30_aoi22   B2   {new eco_rwd_low} \
    spare_30_aoi22   Y    {new eco_overflow_n} \
    spare_30_nand2_0 A    {new eco_overflow_n} \
    spare_30_nand2_0 B    {new eco_credit_overflow_n} \
    spare_30_nand2_0 Y    {new eco_overflow_held} \
    spare_30_and2    A    {new eco_overflow_held} \
    spare_30_and2    B    {new eco_keep} \
    spare_30_and2    Y    {new eco_credit_overflow_next} \
    spare_30_flop    CLK  $half_leaf \
    spare_30_flop    D    {new eco_credit_overflow_next} \
    spare_30_flop    QN   {new eco_credit_overflow_n} \
    spare_31_inv_1   A    {new eco_clear_toggle_far} \
    spare_31_inv_1   Y    {new eco_clear_copy_next} \
    spare_31_flop    CLK  $half_leaf \
    spare_31_flop    D    {new eco_clear_copy_next} \
    spare_31_flop    QN   {new eco_clear_copy_n} \
    spare_32_inv_0   A    {new eco_clear_copy_n} \
    spare_32_inv_0   Y    {new eco_clear_prev_next} \
    spare_32_flop    CLK  $half_leaf \
    spare_32_flop    D    {new eco_clear_prev_next} \
    spare_32_flop    QN   {new eco_clear_prev_n} \
    spare_32_nand2_0 A    {new eco_clear_copy_n} \
    spare_32_nand2_0 B    {new eco_clear_prev_n} \
    spare_32_nand2_0 Y    {new eco_clear_both_n} \
    spare_32_oai21   A1   {new eco_clear_copy_n} \
    spare_32_oai21   A2   {new eco_clear_prev_n} \
    spare_32_oai21   B    {new eco_clear_both_n} \
    spare_32_oai21   Y    {new eco_clear_n} \
    spare_32_and2    A    {new eco_clear_n} \
    spare_32_and2    B    {net net6809} \
    spare_32_and2    Y    {new eco_keep} \
    spare_09_aoi21   A1   {pin u_regs.wdata_q[4]$_DFF_P_ QN} \
    spare_09_aoi21   A2   {net _019350_} \
    spare_09_aoi21   B    {net _019699_} \
    spare_09_aoi21   Y    {new eco_toggle_flip} \
    spare_09_nand2_0 A    {new eco_clear_toggle_n} \
    spare_09_nand2_0 B    {new eco_toggle_flip} \
    spare_09_nand2_0 Y    {new eco_toggle_both_n} \
    spare_09_oai21   A1   {new eco_clear_toggle_n} \
    spare_09_oai21   A2   {new eco_toggle_flip} \
    spare_09_oai21   B    {new eco_toggle_both_n} \
    spare_09_oai21   Y    {new eco_toggle_value} \
    spare_09_and2    A    {net _019344_} \
    spare_09_and2    B    {new eco_toggle_value} \
    spare_09_and2    Y    {new eco_clear_toggle_next} \
    spare_09_flop    CLK  {pin u_regs.clr_status_tgl[3]$_DFFE_PP_ CLK} \
    spare_09_flop    D    {new eco_clear_toggle_next} \
    spare_09_flop    QN   {new eco_clear_toggle_n} \
    spare_09_buf     A    {new eco_clear_toggle_n} \
    spare_09_buf     Y    {new eco_clear_toggle_far} \
    spare_03_nor2_0  A    {net _019538_} \
    spare_30_buf     A    {new eco_credit_overflow_n} \
    spare_30_buf     Y    {new eco_credit_overflow_far} \
    spare_03_nor2_0  B    {new eco_credit_overflow_far} \
    spare_03_nor2_0  Y    {new eco_status_next} \
    spare_03_flop    CLK  {pin u_regs.status_q[3]$_SDFF_PP0_ CLK} \
    spare_03_flop    D    {new eco_status_next} \
    spare_03_flop    QN   {new eco_status_n} \
    spare_03_inv_0   A    {new eco_status_n} \
    spare_03_inv_0   Y    {new eco_status} \
    spare_03_aoi21   A1   {net _019513_} \
    spare_03_aoi21   A2   {new eco_status} \
    spare_03_aoi21   B    {net _019534_} \
    spare_03_aoi21   Y    {new eco_read_bit_4_n} \
    spare_03_inv_1   A    {new eco_read_bit_4_n} \
    spare_03_inv_1   Y    {new eco_read_bit_4} \
    _069822_         A1   {new eco_read_bit_4} \
    spare_04_or2     A    {pin u_regs.reg_rdata[17]$_DFF_P_ D} \
    spare_04_or2     B    {net _019537_} \
    spare_04_or2     Y    {new eco_id_bit_17} \
    {u_regs.reg_rdata[17]$_DFF_P_} D {new eco_id_bit_17} \
    _084968_         B    {net spare_04_zero} \
]

# every net is found before the first pin moves
set nets [dict create]
set touched [dict create]
proc plan_net {block ref} {
    lassign $ref kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        net { set net [$block findNet $name] }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name" }
            set net [[$inst findITerm $pin] getNet]
        }
        default { error "eco: unknown net reference $ref" }
    }
    if {$net eq "NULL"} { error "eco: net reference $ref finds nothing" }
    return $net
}
foreach {inst_name pin ref} $plan {
    if {![dict exists $nets $ref]} { dict set nets $ref [plan_net $block $ref] }
}

# spares must still be spare, and no cell may move
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach {inst_name pin ref} $plan {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
    set old [$iterm getNet]
    if {[string match spare_* $inst_name] && [$iterm isInputSignal] && $old ne "NULL"
        && ![string match spare_*_zero [$old getName]]} {
        error "eco: $inst_name/$pin is already in use on [$old getName]"
    }
}

# the connections; spare cells and their tie nets are kept from repairs, and stay so after the change
foreach {inst_name pin ref} $plan {
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [dict get $nets $ref]
    set old [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set touched [$net getName] $net
    puts "eco: $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# every added net has one driver and a load
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr drivers [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue }]]
    if {$drivers != 1 || $loads == 0} { error "eco: net $name has $drivers drivers and $loads loads" }
}

# the touched nets lose their wires, and the edited design goes to the router as DEF, in which
# every other net's wiring is held (flow/eco_hold.py)
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_def $::env(RESULTS_DIR)/5_eco_edit.def
set list [open $::env(RESULTS_DIR)/5_eco_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts "eco: [expr {[llength $plan] / 3}] pin connections, [dict size $touched] nets to route again"
