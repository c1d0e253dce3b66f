# -----------------------------------------------------------------------------
# netlist_json.tcl : a mapped netlist as Yosys JSON
# -----------------------------------------------------------------------------
yosys -import

foreach lib $::env(LIBS) {
    read_liberty -lib $lib
}
read_verilog $::env(NETLIST)
hierarchy -top $::env(TOP)
flatten
write_json $::env(JSON)
