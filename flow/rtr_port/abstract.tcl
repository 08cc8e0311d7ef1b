# Early partition abstract

foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# Read the functional constraints without port drivers, which would count in
# every arc of the model
set abstract_view 1
read_sdc $::env(PROJECT_ROOT)/constraints/rtr_port/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the slow-corner timing view and the LEF abstract
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name rtr_port_slow $::env(ABSTRACT_DIR)/rtr_port_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/rtr_port.lef
puts "abstract: rtr_port.lef and rtr_port_slow.lib from [file tail $::env(ABSTRACT_ODB)]"
