read_db $::env(BUILD_DIR)/6_final.odb

# Fill, decap and tap cells carry no logic, so the netlist leaves them out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v
