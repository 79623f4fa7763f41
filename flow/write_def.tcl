# a stage's database as DEF, and the netlist where asked
read_db $::env(CXB_ODB)
write_def $::env(CXB_DEF)
if {[info exists ::env(CXB_NETLIST_OUT)]} {
    write_verilog $::env(CXB_NETLIST_OUT)
}
